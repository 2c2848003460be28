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

  # write_abstract_lef gives the pins no antenna figures, so the top's
  # checker would see no gate behind an input and no diffusion behind an
  # output. Each pin gets the gate area of every cell input on its net inside
  # the sector and the diffusion area of its driver and diodes, from the
  # kit's LEF views.
  set cell_antenna [dict create]
  foreach lef [list $::env(SC_LEF) $::env(SRAM_LEF)] {
    set channel [open $lef]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
        continue
      }
      if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
        continue
      }
      if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+(\S+)\s+LAYER} $line -> kind area]} {
        set key [list $master $pin $kind]
        if {![dict exists $cell_antenna $key] || [dict get $cell_antenna $key] < $area} {
          dict set cell_antenna $key $area
        }
      }
    }
    close $channel
  }
  set pin_antenna [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set gate 0.0
    set diffusion 0.0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      foreach kind {GATE DIFF} {
        set key [list [$master getName] [[$iterm getMTerm] getName] $kind]
        if {![dict exists $cell_antenna $key]} continue
        if {$kind eq "GATE" && [$iterm isInputSignal]} {
          set gate [expr {$gate + [dict get $cell_antenna $key]}]
        } elseif {$kind eq "DIFF"} {
          set diffusion [expr {$diffusion + [dict get $cell_antenna $key]}]
        }
      }
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    dict set pin_antenna [$bterm getName] [list $gate $diffusion $layer]
  }
  set channel [open views/jtf_sector.lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set channel [open views/jtf_sector.lef w]
  set pin ""
  set annotated 0
  foreach line $lines {
    puts $channel $line
    if {[regexp {^  PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^    USE SIGNAL ;} $line] && [dict exists $pin_antenna $pin]} {
      lassign [dict get $pin_antenna $pin] gate diffusion layer
      if {$diffusion > 0} {
        puts $channel [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diffusion $layer]
      }
      if {$gate > 0} {
        puts $channel "    ANTENNAMODEL OXIDE1 ;"
        puts $channel [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate $layer]
      }
      incr annotated
    }
  }
  close $channel
  puts "wrote views/jtf_sector.lef, antenna figures on $annotated pins"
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
