source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/congestion_map.tcl
load_design $::env(BUILD_DIR)/4_groute.odb

write_congestion_map 4_groute
draw_congestion 4_groute
