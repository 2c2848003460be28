# Hand-off views of jtf_top from the final database: the abstract LEF and a
# Liberty timing model for the corner in VIEW_CORNER. One corner a session:
# with several loaded, every model would carry the slow corner's
# clock-to-output and hide hold misses in the chip.
set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)
set libraries [dict create \
  slow [list $::env(STD_SLOW_LIB) $::env(SECTOR_SLOW_LIB)] \
  typ [list $::env(STD_TYP_LIB) $::env(SECTOR_TYP_LIB)] \
  fast [list $::env(STD_FAST_LIB) $::env(SECTOR_FAST_LIB)]]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SECTOR_LEF)
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $::env(BUILD_DIR)/6_final.odb
file mkdir $::env(BUILD_DIR)/views

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/views/jtf_top.lef
  puts "wrote views/jtf_top.lef"
}

# The model is written from the constraints without their input drivers,
# which write_timing_model would count into every arc; the chip gives its
# own drivers. The copy is made here from the project's SDC.
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set kept {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    lappend kept $line
  }
}
set copy $::env(BUILD_DIR)/views/jtf_top_no_drivers.sdc
set sink [open $copy w]
puts $sink [join $kept "\n"]
close $sink
set ::clock_tree_built 1
read_sdc $copy
file delete $copy
# the function's mode: scan and test off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
# the corner's extracted parasitics (its RC scale, as sign-off takes it)
read_spef $::env(BUILD_DIR)/6_final_$corner.spef

write_timing_model -library_name jtf_top_$corner $::env(BUILD_DIR)/views/jtf_top_$corner.lib
puts "wrote views/jtf_top_$corner.lib"
