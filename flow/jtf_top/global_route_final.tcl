source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/routing.tcl
source $::env(FLOW_DIR)/congestion_map.tcl
set ::SDC_SCAN_FREE 1
set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/4_2_spares.odb
# test_mode low after the tree, as in the clock tree stage
set_case_analysis 0 [get_ports test_mode]
set_max_transition $repair_slew [current_design]
set block [ord::get_db_block]

set_route_capacity
# With every region's capacity true (no GRT-0114), 30 rounds left 4
# overflows where halo nets meet the north sectors' pins, whose gcell row
# lies 0.42 um outside the sectors; 60 rounds cleared them.
set route_congestion_iterations 60
source $::env(FLOW_DIR)/route_rc.tcl
set_route_rc

proc route_overflow {text} {
  set overflow -1
  foreach line [split $text "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
      set overflow $total
    }
  }
  return $overflow
}

# repair on routed lengths
# Setup repair works on every violating endpoint here. Held to five passes
# on the worst one, it left the cluster finder's E12 to E13 paths at
# -0.838 ns (runs/top-route.rst), with most gates on them still of the
# smallest drive.
utl::teeStringBegin
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $::env(BUILD_DIR)/reports/5_1_congestion_first.rpt \
  -allow_congestion -verbose
set first_overflow [route_overflow [utl::teeStringEnd]]
write_congestion_map 5_1_first
draw_congestion 5_1_first
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp -repair_tns 100 -verbose
repair_timing -hold -hold_margin $route_hold_margin
move_off_sectors
detailed_placement

# antenna diodes at the sectors
# A diode counts for a gate only from the metal layer on which it joins the
# gate's wire. The sector's own diode and driver behind a pin may join only
# through a higher metal than the top's wire to that pin, and the top's
# driver likewise, so the top's wires on the lower metals can be left to a
# gate that nothing protects. Every sector input therefore gets a diode
# just outside its pin, and every gate that a sector drives a diode beside
# it, whatever check_antennas finds.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set sector_diodes 0
proc add_sector_diode {net x y} {
  global diode_master sector_diodes
  set diode [odb::dbInst_create [ord::get_db_block] $diode_master antenna_sector_$sector_diodes]
  $diode setLocation [expr {round($x)}] [expr {round($y)}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr sector_diodes
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      add_sector_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {$load eq $iterm || ![$load isInputSignal] || [[$gate getMaster] isBlock]
            || [$gate getMaster] eq $diode_master} continue
        lassign [$gate getLocation] x y
        add_sector_diode $net $x $y
      }
    }
  }
}
puts "sector antenna diodes: $sector_diodes"
global_connect
move_off_sectors
detailed_placement
check_placement -verbose

# final global route
utl::teeStringBegin
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $::env(BUILD_DIR)/reports/5_1_congestion.rpt \
  -allow_congestion -verbose
set overflow [route_overflow [utl::teeStringEnd]]

# The new routes differ from the first, so the repair looks again, with
# the routes kept and only the changed nets routed anew.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp -repair_tns 100 -verbose
move_off_sectors
detailed_placement
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/reports/5_1_congestion_final.rpt
set incremental_overflow [route_overflow [utl::teeStringEnd]]
if {$incremental_overflow >= 0} {
  set overflow $incremental_overflow
}

# antenna diodes where the global routes need them
# The sector's abstract carries the gate and diffusion areas behind its
# pins, so the checker sees both ends of a net that crosses a sector's edge.
# Diodes go in for 30% under the limit, as in the sector, to leave room for
# the detailed router's longer wires.
set antenna_ratio_margin 30
set antenna_nets_before [check_antennas -report_file $::env(BUILD_DIR)/reports/5_1_antennas_first.rpt]
proc count_diodes {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $::diode_master} {
      incr count
    }
  }
  return $count
}
set diodes_before [count_diodes]
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_ratio_margin
set diodes [expr {[count_diodes] - $diodes_before}]
check_placement -verbose
global_connect
set antenna_nets_after [check_antennas -report_file $::env(BUILD_DIR)/reports/5_1_antennas.rpt]
estimate_parasitics -global_routing

set report $::env(BUILD_DIR)/reports/5_1_groute.txt
set channel [open $report w]
puts $channel "overflow before repair $first_overflow, after repair and diodes $overflow"
puts $channel "sector antenna diodes $sector_diodes"
puts $channel "antenna nets on the global routes $antenna_nets_before, diodes $diodes, nets left $antenna_nets_after"
foreach corner {slow fast} {
  puts $channel [format "%s: worst setup slack %.3f ns, total %.3f ns; worst hold slack %.3f ns, total %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
close $channel
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $::env(BUILD_DIR)/reports/5_1_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -digits 3 > $::env(BUILD_DIR)/reports/5_1_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(BUILD_DIR)/reports/5_1_electrical.rpt

write_db $::env(BUILD_DIR)/5_1_groute.odb
if {$overflow != 0} {
  error "global route overflow $overflow (reports/5_1_congestion.rpt)"
}
