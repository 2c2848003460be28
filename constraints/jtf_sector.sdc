# mode and switches
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE ne ""} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift bist}} {
  error "jtf_sector.sdc: unknown mode $mode"
}

# The flow leaves scan_en free, so that the shift paths get hold repair at the
# functional period; the sign-off modes hold it by case analysis.
set scan_free 0
if {[info exists ::env(SDC_SCAN_FREE)] && $::env(SDC_SCAN_FREE) eq "1"} {
  set scan_free 1
}
if {[info exists ::SDC_SCAN_FREE] && $::SDC_SCAN_FREE eq "1"} {
  set scan_free 1
}

# Timing views of the block are written without input drivers, because
# write_timing_model would count the driving cell into every arc.
set with_drivers 1
if {[info exists ::env(SDC_NO_DRIVERS)] && $::env(SDC_NO_DRIVERS) eq "1"} {
  set with_drivers 0
}
if {[info exists ::SDC_NO_DRIVERS] && $::SDC_NO_DRIVERS eq "1"} {
  set with_drivers 0
}

# core_clk
if {$mode eq "shift"} {
  set period 40.0
  set setup_uncertainty 1.2
} else {
  set period 8.3166
  set setup_uncertainty 0.25
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# electrical
set_max_fanout 8 [current_design]

# mode selection
if {!$scan_free} {
  # test_mode has no load in the sector (no reset synchronizer or clock gate),
  # so only scan_en is held
  if {$mode eq "shift"} {
    # shift: every scan flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]
  } else {
    # func and bist: scan flops take their functional input
    set_case_analysis 0 [get_ports scan_en]
  }
}
if {$mode eq "bist"} {
  # bist_en high holds A_MEN, A_WEN and A_REN of every SRAM low through the
  # address select, so the macros' conditional checks on the functional port
  # drop out and the A_BIST_* setup and hold arcs are the ones timed.
  set_case_analysis 1 [get_ports bist_en]
}

# boundary load and drive
set_load 0.020 [all_outputs]
if {$with_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {seg_* load_* halo_*_in* bist_* scan_* test_mode rst_n} -filter "direction == input"]
  # the top's clock trunk ends in a large buffer at the sector's clock pin
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports core_clk]
}

# Port budgets count from the mean clock arrival at the sector's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# top segment register in the west strip, then the strip and the west channel
set segment_in [expr {0.35 * $period}]
# load distributor register in the south strip, routed up the west strip
set load_in [expr {0.35 * $period}]
# BIST controller register in the south strip, routed up the west strip
set bist_in [expr {0.35 * $period}]
# top reset synchronizer in the west strip, one buffered net to four sectors;
# the sector's own reset tree of about 3,000 loads needs the rest
set reset_in [expr {0.25 * $period}]
# scan and test inputs straight from the top's pins; the scan enable tree of
# about 3,000 loads needs most of the cycle
set test_in [expr {0.10 * $period}]
# neighbour's road registers, straight out of its pins and across one channel;
# with the neighbour's output budget the pair leaves the top 0.1 of the
# period for the wire between the pins
set halo_in [expr {0.50 * $period}]

# neighbour's edge-bin match and map register, after its own halo input budget
set halo_out [expr {0.60 * $period}]
# top map receive register in the south strip, down the vertical channel
set map_out [expr {0.50 * $period}]
# load distributor offer register, which takes load_ready with its own logic
set ready_out [expr {0.45 * $period}]
# BIST controller status register in the south strip
set fail_out [expr {0.50 * $period}]
# scan outputs to the top's pins, routed like the BIST outputs
set test_out [expr {0.50 * $period}]

# segment, load, BIST, reset and test inputs
set_input_delay {*}$outside -max $segment_in [get_ports {seg_phi* seg_valid* seg_frame}]
set_input_delay {*}$outside -min 0.0 [get_ports {seg_phi* seg_valid* seg_frame}]
set_input_delay {*}$outside -max $load_in [get_ports {load_valid load_kind load_sl* load_addr* load_half load_data*}]
set_input_delay {*}$outside -min 0.0 [get_ports {load_valid load_kind load_sl* load_addr* load_half load_data*}]
set_input_delay {*}$outside -max $bist_in [get_ports {bist_en bist_addr* bist_men bist_wen bist_ren bist_data bist_check bist_expect}]
set_input_delay {*}$outside -min 0.0 [get_ports {bist_en bist_addr* bist_men bist_wen bist_ren bist_data bist_check bist_expect}]
set_input_delay {*}$outside -max $reset_in [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$outside -max $test_in [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode scan_in*}]

# halo inputs
set_input_delay {*}$outside -max $halo_in [get_ports {halo_prev_in* halo_next_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {halo_prev_in* halo_next_in*}]

# halo, map, load, BIST and test outputs
set_output_delay {*}$outside -max $halo_out [get_ports {halo_prev_out* halo_next_out*}]
set_output_delay {*}$outside -min 0.0 [get_ports {halo_prev_out* halo_next_out*}]
set_output_delay {*}$outside -max $map_out [get_ports {map_beat* map_frame}]
set_output_delay {*}$outside -min 0.0 [get_ports {map_beat* map_frame}]
set_output_delay {*}$outside -max $ready_out [get_ports load_ready]
set_output_delay {*}$outside -min 0.0 [get_ports load_ready]
set_output_delay {*}$outside -max $fail_out [get_ports bist_fail*]
set_output_delay {*}$outside -min 0.0 [get_ports bist_fail*]
set_output_delay {*}$outside -max $test_out [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
