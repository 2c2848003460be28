source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/routing.tcl
set ::SDC_SCAN_FREE 1
set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/6_1_fill.odb
# test_mode low after the tree, as in the clock tree stage
set_case_analysis 0 [get_ports test_mode]
set block [ord::get_db_block]
set_route_capacity

proc timing_line {label} {
  set line $label
  foreach corner {slow fast} {
    append line [format "; %s setup %.3f (%.3f) hold %.3f (%.3f)" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  return $line
}

# timing on the extracted routed database, at each corner's RC as sign-off
# takes it (the extraction stage writes the corners' copies)
read_spef -corner slow $::env(BUILD_DIR)/6_1_fill_slow.spef
read_spef -corner fast $::env(BUILD_DIR)/6_1_fill_fast.spef
set report [open $::env(BUILD_DIR)/reports/6_eco.txt w]
puts $report [timing_line "before the ECO"]

# ECO round
# Hold and setup misses that remain on extracted wires are repaired on the
# routed database. Only the cells that the repair adds or changes move, and
# only their nets are routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}
set router_ran 0
# The router's passes in this stage end after iteration 10. In the first
# run of this stage the repairs' 26 cells left 447 violations after the
# first pass, 5 after iteration 8, and the stubborn-tiles passes then held
# at 5 for eight more iterations of about four minutes each; what is left
# at the end stands in the report of the last pass and goes to sign-off.
set eco_route_args [list -droute_end_iter 10 -drc_report_iter_step 5 -verbose 1]
set worst_setup [sta::worst_slack -corner slow -max]
set worst_hold [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]
source $::env(FLOW_DIR)/eco_clock.tcl
set clock_early [eco_port_leaves_early]
source $::env(FLOW_DIR)/eco_reset.tcl
set reset_short [eco_reset_pins_short]
if {$worst_setup < 0 || $worst_hold < 0 || $clock_early || [llength $reset_short]} {
  # Only the plain fill goes: the kit's decap cells are spacers too, and
  # remove_fillers would take all of them with it.
  set fill_removed 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr fill_removed
    }
  }
  # Repairs see the extracted wires; the nets that they split or create get
  # estimates from their placement, as in the sector's ECO.
  est::set_parasitics_src placement
  global_route -start_incremental
  est::set_parasitics_src placement
  # the clock step first, so that the repairs see the new clock arrivals
  lassign [eco_balance_port_leaves] clock_added clock_line
  puts $report $clock_line
  # the reset chains into the sectors, before the repairs (eco_reset.tcl)
  lassign [eco_reset_size_chains $reset_short] reset_sized reset_lines
  foreach line $reset_lines {
    puts $report $line
  }
  # Buffers are not removed, as in the sector's ECO: the merged net would
  # need an estimate from global routes, which a routed database loaded
  # here has only in part (RSZ-0074 on the first buffer tried).
  # The last gasp's sizing on the worst paths stays in: in the rebuilt top's
  # first ECO, without it, the repair resized 11 cells and stopped at -0.151
  # ns by its own estimate (-0.210 at sign-off).
  repair_timing -setup -setup_margin 0.1 -skip_buffer_removal -repair_tns 100
  repair_timing -hold -hold_margin $eco_hold_margin
  # Decap beside each new or changed cell makes room for the legaliser, which
  # then moves only those cells. The reset chain's cells grow by 5 to 6 um
  # in the channels between the sectors, where repeaters fill every site
  # within 30 um (the first run of the reset step stopped at DPL-0036 on
  # wire6492): decap goes up to 60 um and three rows from them, so that the
  # legaliser finds a gap nearby.
  set row_box [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
  set changed {}
  set changed_names [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getMaster] [$inst getLocation]]} {
      # room cleared on each side of such a cell (um, rows)
      if {[dict exists $eco_reset_cells $name]} {
        set reach_x [ord::microns_to_dbu 60.0]
        set reach_y [expr {3 * $row_height}]
      } else {
        set reach_x [ord::microns_to_dbu 6.0]
        set reach_y $row_height
      }
      set box [$inst getBBox]
      lappend changed [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
        [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
      dict set changed_names $name 1
    }
  }
  set decap_removed 0
  foreach decap [$block getInsts] {
    if {![string match sg13g2_decap_* [[$decap getMaster] getName]]} continue
    set other [$decap getBBox]
    foreach box $changed {
      lassign $box x0 y0 x1 y1
      if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
        odb::dbInst_destroy $decap
        incr decap_removed
        break
      }
    }
  }
  puts $report "fill cells removed $fill_removed, cells new or changed [llength $changed], decap cells cleared beside them $decap_removed"
  # Every cell that the repairs left as it was is locked, so that the
  # legaliser moves only the new and the resized ones. (Locking the resized
  # cells too left 11 of them overlapping a neighbour in the first run, and
  # the router then held at 5 shorts on their pins.)
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && ![dict exists $changed_names $name] && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  check_placement -verbose
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      if {![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
      }
      if {[dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set router_ran 1
  set last_route_report $::env(BUILD_DIR)/reports/6_eco_drc.rpt
  detailed_route {*}$eco_route_args -output_drc $last_route_report
  filler_placement $fill_masters
  global_connect
  puts $report "nets routed again [dict size $touched]"
} else {
  puts $report "no misses: the database is unchanged"
}

# Antenna rounds on what the route stage and the repairs above left, as in
# the route stage: decap beside each gate that breaks the rule makes room,
# then diodes and the router again. A diode beside one gate of a long net
# does not always protect its other gates, whose wires join the diode only
# on a higher layer, so the route stage's last check can leave nets over.
# As in the sector's antenna stage, nets within 30% of the limit get a
# diode in the same round, and no jumper moves a route.
set room_x 6.0
set antenna_ratio_margin 30
set antenna_max_rounds 4
proc antenna_gates {report} {
  set gates {}
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s+Pin:\s+(\S+)/([^/\s]+)\s} $line -> inst pin]} {
      dict set gates $inst 1
    }
  }
  close $channel
  return [dict keys $gates]
}
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set antenna_rounds 0
while {[check_antennas -report_file $::env(BUILD_DIR)/reports/6_eco_antennas_$antenna_rounds.rpt] && $antenna_rounds < $antenna_max_rounds} {
  set fill_removed 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr fill_removed
    }
  }
  set boxes {}
  foreach name [antenna_gates $::env(BUILD_DIR)/reports/6_eco_antennas_$antenna_rounds.rpt] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - [ord::microns_to_dbu $room_x]}] [expr {[$box yMin] - $row_height}] \
      [expr {[$box xMax] + [ord::microns_to_dbu $room_x]}] [expr {[$box yMax] + $row_height}]]
  }
  set removed 0
  foreach decap [$block getInsts] {
    if {![string match sg13g2_decap_* [[$decap getMaster] getName]]} continue
    set other [$decap getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
        odb::dbInst_destroy $decap
        incr removed
        break
      }
    }
  }
  puts $report "antenna round $antenna_rounds: fill cells removed $fill_removed, decap cells taken out beside [llength $boxes] gates: $removed"
  repair_antennas sg13g2_antennanp -ratio_margin $antenna_ratio_margin -diode_only
  check_placement -verbose
  global_connect
  set router_ran 1
  set last_route_report $::env(BUILD_DIR)/reports/6_eco_antenna_drc_$antenna_rounds.rpt
  detailed_route {*}$eco_route_args -output_drc $last_route_report
  filler_placement $fill_masters
  global_connect
  incr antenna_rounds
}

# Markers that the router's capped passes leave get their signal nets
# ripped up and routed again from new guides. In the first run of this
# stage one Metal3 short stayed between VSS and a net whose two cells sat
# under a TopMetal1 strap, whose via stacks leave few ways out.
proc marker_nets {report} {
  set nets [dict create]
  if {![file exists $report]} {
    return {}
  }
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*srcs:\s+(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set nets $name 1
        }
      }
    }
  }
  close $channel
  return [dict keys $nets]
}

# A marker net's cell that stands under a TopMetal1 strap can have its pins
# on both sides of a rail, where the strap's via stack fills Metal2 to
# Metal5 for 10 um. In the second run of this stage a clock leaf buffer and
# the tree buffer it drives stood so, and two reroute rounds kept a Metal2
# short to VSS. Such cells move just past the strap's nearer edge, with the
# decap beside the new place cleared and every other cell locked, and their
# nets are routed again.
set strap_gap [ord::microns_to_dbu 1.0]
proc supply_straps {} {
  set straps {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $straps
}
proc move_off_straps {names} {
  set block [ord::get_db_block]
  set straps [supply_straps]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set origin [lindex [[lindex [$block getRows] 0] getOrigin] 0]
  set moved {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER} || $inst in $moved} continue
      set box [$inst getBBox]
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        set left [expr {$x0 - $::strap_gap - ([$box xMax] - [$box xMin])}]
        set right [expr {$x1 + $::strap_gap}]
        if {abs([$box xMin] - $left) < abs($right - [$box xMin])} {
          set x [expr {$origin + int(floor(double($left - $origin) / $site)) * $site}]
        } else {
          set x [expr {$origin + int(ceil(double($right - $origin) / $site)) * $site}]
        }
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus PLACED
        lappend moved $inst
        break
      }
    }
  }
  return $moved
}

set reroute_rounds 0
while {$router_ran && [drt::detailed_route_num_drvs] > 0 && $reroute_rounds < 2} {
  set ripped {}
  set fill_removed 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr fill_removed
    }
  }
  global_route -start_incremental
  set markers [marker_nets $last_route_report]
  set moved [move_off_straps $markers]
  if {[llength $moved]} {
    set decap_removed 0
    foreach decap [$block getInsts] {
      if {![string match sg13g2_decap_* [[$decap getMaster] getName]]} continue
      set other [$decap getBBox]
      foreach inst $moved {
        set box [$inst getBBox]
        if {[$other xMax] > [$box xMin] - [ord::microns_to_dbu 6.0] && [$other xMin] < [$box xMax] + [ord::microns_to_dbu 6.0] && \
            [$other yMax] > [$box yMin] - $row_height && [$other yMin] < [$box yMax] + $row_height} {
          odb::dbInst_destroy $decap
          incr decap_removed
          break
        }
      }
    }
    set statuses [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || $inst in $moved} continue
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
    detailed_placement
    check_placement -verbose
    dict for {name status} $statuses {
      [$block findInst $name] setPlacementStatus $status
    }
    set places {}
    foreach inst $moved {
      lappend places "[$inst getName] to [format %.2f [ord::dbu_to_microns [lindex [$inst getLocation] 0]]]"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $markers} {
          lappend markers [$net getName]
        }
      }
    }
    puts $report "reroute round $reroute_rounds: cells moved off a strap [llength $moved] ([join $places {, }]), decap cleared $decap_removed"
  }
  foreach name $markers {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    lappend ripped $name
  }
  global_route -end_incremental
  puts $report "reroute round $reroute_rounds: nets ripped up [llength $ripped] ([join $ripped {, }])"
  if {![llength $ripped]} {
    filler_placement $fill_masters
    break
  }
  set last_route_report $::env(BUILD_DIR)/reports/6_eco_reroute_drc_$reroute_rounds.rpt
  detailed_route {*}$eco_route_args -output_drc $last_route_report
  filler_placement $fill_masters
  global_connect
  incr reroute_rounds
}

# The router's count exists only once it has run in this stage.
if {$router_ran} {
  puts $report "router violations [drt::detailed_route_num_drvs]"
} else {
  puts $report "router violations: the router did not run in this stage"
}
puts $report "antenna rounds $antenna_rounds, violations [check_antennas -report_file $::env(BUILD_DIR)/reports/6_antennas.rpt]"
close $report

# A net that bears an instance's name stops Verilog readers (Yosys,
# Icarus Verilog, Verilator): the clock step names each new net after its
# buffer, and the first build with it wrote clk_eco_port_delay_9 both ways.
# Such nets get "_net" appended.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# The database, DEF and netlist; the final extraction runs on them in a
# session of its own.
write_db $::env(BUILD_DIR)/6_final.odb
write_def $::env(BUILD_DIR)/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(BUILD_DIR)/6_final.v
