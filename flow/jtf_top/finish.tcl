source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/routing.tcl
set ::SDC_SCAN_FREE 1
set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/5_2_route.odb

# Plain fill cells only: the decap went in before detailed routing.
filler_placement $fill_masters
check_placement -verbose
global_connect

write_db $::env(BUILD_DIR)/6_1_fill.odb
