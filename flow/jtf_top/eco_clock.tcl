# The ECO's clock step: port-register leaves raised on extracted wires.
#
# The tree stage balances on placement estimates, which read the west tap's
# leaves 0.12 to 0.27 ns late against extraction (runs/top-clock.rst), and
# the flat check allows 0.3 ns between any of the top's port registers and
# any register of a sector. On the extracted database each port-register
# leaf that arrives more than eco_port_tolerance before the sectors' mean
# register arrival (their clock pins' arrival and the views' latency) gets
# buffers at its driver's input, one a round, as in the tree stage. The new
# nets carry no parasitics until the final extraction; they join the
# driver's input pin, where the old net's wire ended, so their own wire is
# a few microns. Late leaves are left as they are.
source $::env(FLOW_DIR)/clock_balance.tcl

set eco_port_tolerance 0.10
set eco_port_rounds 8

proc eco_sector_register_arrival {} {
  set latency [view_latency $::env(SECTOR_SLOW_LIB)]
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend arrivals [expr {[get_property [get_pins [$inst getName]/core_clk] arrival_max_rise] + $latency}]
    }
  }
  if {![llength $arrivals]} {
    error "no sector clock pin"
  }
  return $arrivals
}

# Returns a report line; the buffers are left PLACED where their drivers
# stand, for the ECO's legaliser.
proc eco_balance_port_leaves {} {
  set sectors [eco_sector_register_arrival]
  set sum 0.0
  foreach value $sectors {
    set sum [expr {$sum + $value}]
  }
  set target [expr {$sum / [llength $sectors]}]
  lassign [balance_port_leaves $target $::eco_port_tolerance $::eco_port_rounds sg13g2_buf_2 clk_eco_port_delay {}] \
    added before after
  return [list $added [format \
    "clock: sectors' registers %.3f to %.3f ns (pins and the views' latency), port registers %.3f to %.3f ns, %d buffers at early port leaves (tolerance %.2f ns), then %.3f to %.3f ns" \
    [tcl::mathfunc::min {*}$sectors] [tcl::mathfunc::max {*}$sectors] {*}$before $added $::eco_port_tolerance {*}$after]]
}

# whether any port register arrives earlier than the step's target allows
proc eco_port_leaves_early {} {
  set sectors [eco_sector_register_arrival]
  set sum 0.0
  foreach value $sectors {
    set sum [expr {$sum + $value}]
  }
  set target [expr {$sum / [llength $sectors]}]
  lassign [clock_arrival_range [port_register_clock_pins]] first -
  expr {$first < $target - $::eco_port_tolerance}
}
