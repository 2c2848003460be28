source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/routing.tcl
set ::SDC_SCAN_FREE 1
set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/5_1_groute.odb
set block [ord::get_db_block]
set_route_capacity

# decap
# Decap goes in before detailed routing, so that the router sees it; added
# after routing it can break Metal1 spacing to the wires. It takes every free
# site that one of its cells fits.
set_pdnsim_net_voltage -net VDD -voltage 1.08
analyze_power_grid -net VDD -corner slow
set free 0
foreach row [$block getRows] {
  incr free [$row getSiteCount]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr free -[expr {[[$inst getMaster] getWidth] / $site_width}]
  }
}
insert_decap -target_cap $free -cells {sg13g2_decap_8 7 sg13g2_decap_4 4} -net VDD
global_connect
check_placement -verbose

# detailed route on the global route's layers, with Metal1 for pin access
set route_args [list -output_drc $::env(BUILD_DIR)/reports/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Diodes for the top's own nets that still break the rule, then the router
# again: each round costs a pass of the router.
set rounds 0
while {[check_antennas -report_file $::env(BUILD_DIR)/reports/5_2_antennas_$rounds.rpt] && $rounds < 2} {
  repair_antennas sg13g2_antennanp
  check_placement -verbose
  global_connect
  detailed_route {*}$route_args
  incr rounds
}

set report [open $::env(BUILD_DIR)/reports/5_2_route.txt w]
puts $report "router violations [drt::detailed_route_num_drvs]"
puts $report "antenna rounds $rounds, violations [check_antennas -report_file $::env(BUILD_DIR)/reports/5_2_antennas.rpt]"
close $report

write_db $::env(BUILD_DIR)/5_2_route.odb
