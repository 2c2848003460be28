source $::env(COMMON_DIR)/jtf.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/measure.tcl

jtf_open 4_cts.odb
set ::clock_tree_built 1
jtf_read_sdc
jtf_set_rc
set_dont_use [get_lib_cells [lmap name $dont_use_masters {string cat */ $name}]]
set block [ord::get_db_block]
jtf_start_figures groute
jtf_start_figures route

# Signals and the clock route on Metal2 to Metal4 in global routing, and the
# detailed router may use Metal1 for pin access as well.
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top
# The clock tree's buffers at the SRAM channel mouths need more of the Metal3
# tracks there than the placement's setting leaves: at 0.15 the mouths
# overflowed by 28 to 44 edges, and at 0.10 not at all.
dict set routing_adjustments Metal3 0.10
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc route_overflow {text} {
  set overflow -1
  foreach line [split $text "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
      set overflow $total
    }
  }
  return $overflow
}

jtf_mark "global route"
utl::teeStringBegin
global_route -congestion_iterations 30 -congestion_report_file reports/route_congestion.rpt -allow_congestion -verbose
set first_overflow [route_overflow [utl::teeStringEnd]]
estimate_parasitics -global_routing
puts "global route before repair"
jtf_figure groute overflow_first $first_overflow
jtf_timing_figures groute_first

jtf_mark "repair on routed lengths"
# Nets that leave one SRAM channel for the other run around the column, which
# only the routed estimate sees. Incremental routing after repair stalled on
# this design, so the nets are routed again from the start.
# The margins leave room for the detailed router's detours and for the
# antenna diodes' load; the hold margin covers the step from the routed
# estimate to extracted wires.
set slew_margin 30
set cap_margin 20
set setup_margin 0.05
set hold_margin 0.10
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -skip_last_gasp -verbose
detailed_placement -max_displacement $legalize_reach
check_placement -verbose
utl::teeStringBegin
global_route -congestion_iterations 30 -congestion_report_file reports/route_congestion_repaired.rpt -allow_congestion -verbose
set overflow [route_overflow [utl::teeStringEnd]]

# The new routes differ from the first, so the electrical repair looks again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
detailed_placement -max_displacement $legalize_reach
global_route -end_incremental -congestion_report_file reports/route_congestion_final.rpt

jtf_mark "antenna repair on the global routes"
# The margin leaves room for the detailed router's longer wires.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

estimate_parasitics -global_routing
puts "global route after repair"
jtf_figure groute overflow $overflow
jtf_clock_figures groute
jtf_dout_figures groute
jtf_timing_figures groute
jtf_area_figures groute
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -format full_clock_expanded > reports/groute_repaired_setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > reports/groute_electrical.rpt
jtf_save 5_1_groute.odb

# Detailed routing starts only from a global route without overflow and with
# timing nearly met.
set setup_floor -0.10
set hold_floor -0.02
if {$overflow != 0} {
  jtf_fail "global route overflow $overflow (reports/route_congestion_repaired.rpt)"
}
foreach corner {slow fast} {
  if {[sta::worst_slack -corner $corner -max] < $setup_floor || [sta::worst_slack -corner $corner -min] < $hold_floor} {
    jtf_fail "timing at $corner after global route is not near closure (reports/groute_repaired_setup_paths.rpt)"
  }
}

jtf_mark "decap"
# Decap goes in before detailed routing, so the router sees it; added after
# routing it can break Metal1 spacing to the wires. The Liberty gives the
# cells no capacitance, so they are counted in sites, and the target asks for
# every free site that takes one.
set_pdnsim_net_voltage -net VDD -voltage 1.08
analyze_power_grid -net VDD -corner slow
set counts [jtf_site_counts]
insert_decap -target_cap [dict get $counts free] -cells {sg13g2_decap_8 7 sg13g2_decap_4 4} -net VDD
global_connect
check_placement -verbose
jtf_site_figures route_decap

jtf_mark "detailed route"
set route_args [list -output_drc reports/route_drc.rpt -output_maze reports/route_maze.log -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Diodes that the routed wires still need, then the router again. Decap
# beside each gate that breaks the rule makes room first: with every site
# taken, a diode moves routed cells, which costs the router a full pass, and
# decap put back after routing finds few sites clear of the wires. On
# detailed routes the repair takes one iteration a round.
set room_x 6.0
set room_rows 1
proc antenna_gates {report} {
  set gates {}
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s+Pin:\s+(\S+)/([^/\s]+)\s} $line -> inst pin]} {
      dict set gates [list $inst $pin] 1
    }
  }
  close $channel
  return [dict keys $gates]
}
set rounds 0
while {[check_antennas -report_file reports/route_antennas_$rounds.rpt] && $rounds < 3} {
  jtf_mark "antenna round $rounds"
  set row_box [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
  set removed 0
  foreach gate [antenna_gates reports/route_antennas_$rounds.rpt] {
    lassign $gate name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set reach_y [expr {$room_rows * $row_height}]
    if {[[$inst getMaster] isBlock]} {
      # an SRAM pin: the nearest rows lie beyond the macro halo
      set box [[$inst findITerm $pin] getBBox]
      set reach_y [expr {$reach_y + [jtf_dbu $macro_halo_y]}]
    }
    set x0 [expr {[$box xMin] - [jtf_dbu $room_x]}]
    set x1 [expr {[$box xMax] + [jtf_dbu $room_x]}]
    set y0 [expr {[$box yMin] - $reach_y}]
    set y1 [expr {[$box yMax] + $reach_y}]
    foreach decap [$block getInsts] {
      if {![string match sg13g2_decap_* [[$decap getMaster] getName]]} {
        continue
      }
      set other [$decap getBBox]
      if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
        odb::dbInst_destroy $decap
        incr removed
      }
    }
  }
  puts "decap cells taken out for diodes: $removed"
  repair_antennas sg13g2_antennanp
  check_placement -verbose
  global_connect
  detailed_route {*}$route_args
  incr rounds
}

set violations [drt::detailed_route_num_drvs]
jtf_figure route drc_violations $violations
jtf_figure route antenna_rounds $rounds
jtf_figure route antenna_violations [check_antennas -report_file reports/route_antennas.rpt]
jtf_site_figures route
jtf_area_figures route
jtf_save 5_route.odb

