source $::env(COMMON_DIR)/jtf.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/measure.tcl
source $::env(FLOW_DIR)/extract.tcl

jtf_open 5_3_antenna.odb
set ::clock_tree_built 1
jtf_read_sdc
jtf_set_rc
set block [ord::get_db_block]
jtf_start_figures finish

# fill
# Plain fill cells only: the decap went in before detailed routing.
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_masters
check_placement -verbose
global_connect
jtf_check_supplies
jtf_check_constraints

# final checks
set decap_floor 50.0
jtf_site_figures finish
set counts [jtf_site_counts]
set share [expr {100.0 * [dict get $counts decap] / [dict get $counts free]}]
if {$share < $decap_floor} {
  jtf_fail [format "decap fills %.1f%% of the free sites, under %.0f%%" $share $decap_floor]
}
set gaps [expr {[dict get $counts free] - [dict get $counts decap] - [dict get $counts fill]}]
jtf_figure finish sites_empty $gaps
if {$gaps != 0} {
  jtf_fail "$gaps free sites hold neither fill nor decap"
}
set antennas [check_antennas -report_file reports/finish_antennas.rpt]
jtf_figure finish antenna_violations $antennas
if {$antennas} {
  jtf_fail "$antennas antenna violations (reports/finish_antennas.rpt)"
}
jtf_area_figures finish

# The database, DEF and netlist are written ahead of extraction, which drops
# the router's patches.
jtf_save 6_final.odb
write_def 6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical 6_final.v
puts "wrote 6_final.def and 6_final.v"

# extracted timing
jtf_extract 6_final {slow fast}
jtf_read_extracted 6_final {slow fast}
jtf_clock_figures finish
jtf_dout_figures finish
jtf_timing_figures finish
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -format full_clock_expanded > reports/finish_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -format full_clock_expanded > reports/finish_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > reports/finish_electrical.rpt
foreach check {max_slew max_capacitance max_fanout} {
  utl::teeStringBegin
  report_check_types -$check -violators
  jtf_figure finish ${check}_violations [regexp -all -line {\(VIOLATED\)$} [utl::teeStringEnd]]
}
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

# Skew within the sector is judged on the tree alone, without the derates.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
report_clock_latency -scenes slow
report_clock_latency -scenes fast
