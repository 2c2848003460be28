source $::env(FLOW_DIR)/load.tcl
set ::SDC_SCAN_FREE 1
set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/$::env(EXTRACT_STAGE).odb
# test_mode low after the tree, as in the clock tree stage
set_case_analysis 0 [get_ports test_mode]

# Extraction drops the router's patches, so it runs in a session of its own
# and nothing is written back to the database.
# Parasitics at the corners' RC, as sign-off takes them and as the sector's
# extraction makes them: the platform's RC script puts 2 ohm on every cut,
# so the kit's cut resistances go back in first; the rules give nominal
# values, and each corner's SPEF is the nominal one in a scaled capacitance
# unit (maximum RC at slow, minimum at fast).
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set corner_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set tech [ord::get_db_tech]
dict for {layer ohms} $cut_resistances {
  [$tech findLayer $layer] setResistance $ohms
}
set stem $::env(BUILD_DIR)/$::env(EXTRACT_STAGE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stem.spef.new
set channel [open $stem.spef.new]
set text [read $channel]
close $channel
dict for {corner scale} $corner_capacitance_scale {
  set scaled $text
  if {![regsub {\n\*C_UNIT 1 PF\n} $scaled "\n*C_UNIT $scale PF\n" scaled]} {
    error "no capacitance unit in $stem.spef.new"
  }
  set channel [open ${stem}_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
}
read_spef -corner slow ${stem}_slow.spef
read_spef -corner fast ${stem}_fast.spef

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

# the make target last, once the corners' copies are written
file rename -force $stem.spef.new $stem.spef
