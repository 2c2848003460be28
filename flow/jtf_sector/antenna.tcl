# Antenna closure on the routed and repaired sector.
#
# The ECO's antenna rounds add a diode at each violating gate and route
# again; the new routes then push a neighbouring net of the same bus over
# the limit. In the run recorded in runs/sector-route.rst the collar's word
# inputs of superlayer 0 (ratios of 250 to 450 on Metal3, against 200) moved
# from word[37] to word[38] and on to word[45] and word[46] over three
# rounds. This stage repairs with a ratio margin, so that nets within 30% of
# the limit get a diode in the same round, and with diodes only, so that no
# jumper moves a route.

source $::env(COMMON_DIR)/jtf.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/measure.tcl

jtf_open 5_2_eco.odb
set ::clock_tree_built 1
jtf_read_sdc
jtf_set_rc
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top
dict set routing_adjustments Metal3 0.10
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
jtf_start_figures antenna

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

# Decap cells beside the given instances, so that a diode finds a site next
# to its gate.
proc clear_decap {names room_x room_rows} {
  set block [ord::get_db_block]
  set row_box [[lindex [$block getRows] 0] getBBox]
  set reach_y [expr {$room_rows * ([$row_box yMax] - [$row_box yMin])}]
  set removed 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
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
  return $removed
}

set route_args [list -output_drc reports/antenna_drc.rpt -drc_report_iter_step 5 -verbose 1]
set ratio_margin 30
set max_rounds 4
set round 0
set violations [check_antennas -report_file reports/antenna_0.rpt]
jtf_figure antenna violations_before $violations
while {$violations && $round < $max_rounds} {
  incr round
  jtf_mark "antenna round $round"
  set gates [antenna_gates reports/antenna_[expr {$round - 1}].rpt]
  jtf_figure antenna round${round}_decap_cleared [clear_decap $gates 8.0 2]
  repair_antennas sg13g2_antennanp -ratio_margin $ratio_margin -diode_only
  check_placement -verbose
  global_connect
  detailed_route {*}$route_args
  set violations [check_antennas -report_file reports/antenna_$round.rpt]
  jtf_figure antenna round${round}_violations $violations
}
jtf_figure antenna rounds $round
jtf_figure antenna antenna_violations $violations
if {$violations} {
  jtf_fail "$violations antenna violations after $round rounds (reports/antenna_$round.rpt)"
}
# The router's count exists only once it has run here; the ECO stage
# judged the routing it handed on.
if {$round > 0} {
  set drc [drt::detailed_route_num_drvs]
  jtf_figure antenna drc_violations $drc
  if {$drc} {
    jtf_fail "$drc routing violations (reports/antenna_drc.rpt)"
  }
}
jtf_site_figures antenna
jtf_save 5_3_antenna.odb
