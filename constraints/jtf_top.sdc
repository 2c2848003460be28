# mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE ne ""} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift bist}} {
  error "jtf_top.sdc: unknown mode $mode"
}

# The flow leaves scan_en and test_mode free, so that placement buffers and
# times their nets; the sign-off modes hold them by case analysis.
set scan_free 0
if {[info exists ::env(SDC_SCAN_FREE)] && $::env(SDC_SCAN_FREE) eq "1"} {
  set scan_free 1
}
if {[info exists ::SDC_SCAN_FREE] && $::SDC_SCAN_FREE eq "1"} {
  set scan_free 1
}

# clocks
# BIST runs on core_clk through the functional clock ports with test_mode low,
# so bist is timed exactly as func.
if {$mode eq "shift"} {
  set core_period 40.0
  set fab_period 40.0
  set tck_period 40.0
  set core_setup 1.2
  set fab_setup 1.2
  set tck_setup 1.2
} else {
  set core_period 8.3166
  set fab_period 20.0
  set tck_period 40.0
  set core_setup 0.25
  set fab_setup 0.6
  set tck_setup 1.2
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup $core_setup [get_clocks core_clk]
set_clock_uncertainty -setup $fab_setup [get_clocks fab_clk]
set_clock_uncertainty -setup $tck_setup [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fab_clk tck}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {core_clk fab_clk tck}]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# electrical
set_max_fanout 8 [current_design]

# mode selection
if {!$scan_free && $mode eq "shift"} {
  # shift: every scan flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
  # shift: the reset synchronizers are bypassed for the whole pattern
  set_case_analysis 1 [get_ports test_mode]
} elseif {!$scan_free} {
  # func and bist: scan flops take their functional input
  set_case_analysis 0 [get_ports scan_en]
  # func and bist: the reset synchronizers drive their domains
  set_case_analysis 0 [get_ports test_mode]
}

# boundary drive and load
set data_inputs [get_ports -filter "direction == input" {seg_* pt_in* ahb_* tms tdi scan_en test_mode scan_in* core_rst_n fab_rst_n trst_n}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk fab_clk tck}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]
set tck_outside [at_mean_arrival tck]

# segments and pass-through bus
set_input_delay {*}$core_outside -max 3.7 [get_ports {seg_phi* seg_valid* seg_frame}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {seg_phi* seg_valid* seg_frame}]
set_input_delay {*}$core_outside -max 4.2 [get_ports pt_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports pt_in*]
set_output_delay {*}$core_outside -max 4.2 [get_ports pt_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports pt_out*]

# candidates
set_output_delay {*}$core_outside -max 3.3 [get_ports {cand_data* cand_frame}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {cand_data* cand_frame}]

# AHB-Lite
set_input_delay {*}$fab_outside -max 10.0 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fab_outside -min 0.0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fab_outside -max 10.0 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fab_outside -min 0.0 [get_ports -filter "direction == output" ahb_*]

# JTAG
# The tester drives tms and tdi from the falling edge of tck and samples tdo
# at the rising edge, as IEEE 1149.1 has it; 4 ns covers the board both ways.
set_input_delay {*}$tck_outside -clock_fall -max 4.0 [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -clock_fall -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -max 4.0 [get_ports tdo]
set_output_delay {*}$tck_outside -min 0.0 [get_ports tdo]

# scan and test
# The tester launches scan data and the test controls 4 ns after its shift
# clock edge and samples scan_out 4 ns before the next, a tenth of tck each.
set_input_delay {*}$tck_outside -max 4.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$tck_outside -min 0.0 [get_ports {scan_en test_mode}]
# In shift the tester drives the three clocks from one source, so each
# chain's ports are timed against the clock of that chain's flops, whose
# first and last flops sit as far down its tree as the rest: chains 0 to 31
# run through the sectors on core_clk, and the top's chains are 32 to 37 on
# core_clk, 38 on fab_clk and 39 on tck (the top's scan stitching stops if
# its chains come out otherwise). The flow, which leaves scan_en free, times
# them so too, so that it repairs hold from the scan inputs, and at the
# func periods it moves their setup budgets back by the difference to the
# 40 ns shift period. In func and bist the chain ports idle on tck, bounded
# below with the other crossings.
proc scan_ports {direction first last} {
  set ports {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend ports "${direction}\[$chain\]"
  }
  return [get_ports $ports]
}
if {$mode eq "shift" || $scan_free} {
  set scan_chain_budgets [list [list 0 37 $core_outside $core_period] [list 38 38 $fab_outside $fab_period] \
    [list 39 39 $tck_outside $tck_period]]
} else {
  set scan_chain_budgets [list [list 0 39 $tck_outside 40.0]]
}
foreach budget $scan_chain_budgets {
  lassign $budget first last outside period
  set shift_delay [expr {4.0 - (40.0 - $period)}]
  set_input_delay {*}$outside -max $shift_delay [scan_ports scan_in $first $last]
  set_input_delay {*}$outside -min 0.0 [scan_ports scan_in $first $last]
  set_output_delay {*}$outside -max $shift_delay [scan_ports scan_out $first $last]
  set_output_delay {*}$outside -min 0.0 [scan_ports scan_out $first $last]
}

# resets
# Each reset is asserted asynchronously and released through its two-flop
# synchronizer. The pin gets its domain's clock at zero delay only so that
# it is timed at all: its path to the clear pins, and in shift through the
# bypass to every register of the domain, keeps a bound of nearly one period
# of that clock and no hold check.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_max_delay [expr {0.96 * $core_period}] -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay {*}$fab_outside 0.0 [get_ports fab_rst_n]
set_max_delay [expr {0.96 * $fab_period}] -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]
set_input_delay {*}$tck_outside 0.0 [get_ports trst_n]
set_max_delay [expr {0.96 * $tck_period}] -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# clock domain crossings
# In func and bist the three clocks are asynchronous. Every crossing ends in
# a two-flop synchronizer or in a register that a synchronized signal
# qualifies, so hold is not checked and setup is bounded instead. In shift
# the tester drives all three clocks from one source, and the chains are
# timed as synchronous paths with their lockup latches.
if {$mode ne "shift"} {
  # link request, CONTROL.run and the held payload into the core: one core
  # period keeps the payload ahead of the request that qualifies it
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
  # acknowledge, full, ready, thresholds and BIST state back to the fabric:
  # one core period, the launch clock's, is the most their synchronizers need
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
  # BIST request from the TAP, a level held for the whole run behind a
  # two-flop synchronizer, and with test_mode low the idle scan inputs: half
  # a tck period bounds them
  set_max_delay 20.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
  # BIST done and running to the TAP, and the idle scan outputs: the TAP
  # shows the fail bits only behind done, two tck edges later, so half a tck
  # period bounds them
  set_max_delay 20.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
} elseif {!$scan_free} {
  # In shift every path between clocks ends at a functional D input, which
  # the scan flops' muxes ignore while scan_en is high, because the scan
  # stitching at both levels keeps each chain on one clock. The kit's D
  # checks carry no scan-enable condition, so the timer would still check
  # them: one shift period bounds them, and hold is not checked.
  foreach launch {core_clk fab_clk tck} {
    foreach capture {core_clk fab_clk tck} {
      if {$launch ne $capture} {
        set_max_delay 40.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
      }
    }
  }
}
