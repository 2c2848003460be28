source $::env(COMMON_DIR)/jtf.tcl
source $::env(FLOW_DIR)/extract.tcl

# One corner a session: with several loaded, every view would carry the slow
# corner's clock-to-output and hide hold misses at the top.
set corner $::env(ABSTRACT_CORNER)
set libraries [dict create \
  slow [list $::env(STD_SLOW_LIB) $::env(SRAM_SLOW_LIB)] \
  typ [list $::env(STD_TYP_LIB) $::env(SRAM_TYP_LIB)] \
  fast [list $::env(STD_FAST_LIB) $::env(SRAM_FAST_LIB)]]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $::env(ABSTRACT_SOURCE)

# Once the tree is built, the view carries its latency.
if {[[ord::get_db_block] findInst clkbuf_0_core_clk] ne "NULL"} {
  set ::clock_tree_built 1
}

# The abstract goes out ahead of extraction, which drops the router's patches.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers views/jtf_sector.lef
  puts "wrote views/jtf_sector.lef"
}

# The view is written without input drivers, which write_timing_model would
# count into every arc.
set ::SDC_NO_DRIVERS 1
jtf_read_sdc
jtf_set_rc

# A routed database is extracted at the corner's RC, and the SPEF goes out
# with the view.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  jtf_extract views/jtf_sector $corner
  jtf_read_extracted views/jtf_sector $corner
  file delete views/jtf_sector.spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name jtf_sector_$corner views/jtf_sector_$corner.lib
puts "wrote views/jtf_sector_$corner.lib"
