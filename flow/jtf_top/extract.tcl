source $::env(FLOW_DIR)/load.tcl
set ::SDC_SCAN_FREE 1
set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/$::env(EXTRACT_STAGE).odb
# test_mode low after the tree, as in the clock tree stage
set_case_analysis 0 [get_ports test_mode]

# Extraction drops the router's patches, so it runs in a session of its own
# and nothing is written back to the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/$::env(EXTRACT_STAGE).spef
read_spef -corner slow $::env(BUILD_DIR)/$::env(EXTRACT_STAGE).spef
read_spef -corner fast $::env(BUILD_DIR)/$::env(EXTRACT_STAGE).spef

set name $::env(EXTRACT_STAGE)
set channel [open $::env(BUILD_DIR)/reports/${name}_timing.txt w]
foreach corner {slow fast} {
  puts $channel [format "%s: worst setup slack %.3f ns, total %.3f ns; worst hold slack %.3f ns, total %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
close $channel
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $::env(BUILD_DIR)/reports/${name}_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -digits 3 > $::env(BUILD_DIR)/reports/${name}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(BUILD_DIR)/reports/${name}_electrical.rpt
report_clock_skew > $::env(BUILD_DIR)/reports/${name}_skew.rpt
