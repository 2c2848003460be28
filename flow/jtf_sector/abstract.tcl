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
set tree_built [expr {[[ord::get_db_block] findInst clkbuf_0_core_clk] ne "NULL"}]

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

# Port delays count from the clock's edge at the pin rather than from a
# register, so that the margins below can be set on them. The view itself
# ignores port delays.
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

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
} else {
  # An estimate builds the SDC's output load into its networks, and the
  # view's tables would count it again on top of the load that the top gives.
  set_load 0.0 [all_outputs]
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

write_timing_model -library_name jtf_sector_$corner views/jtf_sector_$corner.lib
puts "wrote views/jtf_sector_$corner.lib"

# Margins with the derates, over the top's slews
# write_timing_model leaves the derates out of the setup and hold values of
# the inputs and takes them at an ideal input slew, and it gives each output
# one clock-to-output value for setup and hold alike. Each input's margins are therefore measured here with the SDC's derates at
# several data and clock slews, and each output gets a second arc of its
# earliest arrival, which the top applies in hold analysis.
set data_slews {0.05 0.2 0.5 1.0 1.5}
set clock_slews {0.05 0.15 0.3}
set period [get_property [get_clocks core_clk] period]
set clock_port [get_ports core_clk]
set data_ports [all_inputs -no_clocks]
set_input_delay 0.0 -clock core_clk $data_ports
set_clock_uncertainty 0.0 [get_clocks core_clk]

proc finite {value} {
  if {$value eq "" || $value eq "INF" || abs($value) > 1e20} {
    return ""
  }
  return $value
}

set margins {}
foreach data_slew $data_slews {
  set_input_transition $data_slew $data_ports
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    foreach port $data_ports {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set setup [finite [get_property $port slack_max_$edge]]
        set hold [finite [get_property $port slack_min_$edge]]
        dict lappend margins [list $name setup $edge] [expr {$setup eq "" ? "" : $period - $setup}]
        dict lappend margins [list $name hold $edge] [expr {$hold eq "" ? "" : -$hold}]
      }
    }
  }
}

# Clock-to-output arrivals are taken without derates, which the top applies
# to the view's arcs, and at the first clock slew of 0, the one at which
# write_timing_model made its tables.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_load 0.0 [all_outputs]
set arrivals {}
foreach clock_slew [concat 0.0 $clock_slews] {
  set_input_transition $clock_slew $clock_port
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach side {max min} {
        set ends [find_timing_paths -${edge}_to $port -path_delay $side]
        set arrival ""
        if {[llength $ends]} {
          set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
        }
        dict lappend arrivals [list $name $side $edge] $arrival
      }
    }
  }
}

proc numbers {values} {
  return [join [lmap value $values {format %.5f $value}] ", "]
}

proc table_lines {name template index_1 index_2 rows} {
  set indent "        "
  set lines [list "$indent$name\($template\) \{" "$indent  index_1(\"[numbers $index_1]\");" \
    "$indent  index_2(\"[numbers $index_2]\");"]
  set text [join [lmap row $rows {string cat \" [numbers $row] \"}] ", "]
  lappend lines "$indent  values($text);" "$indent\}"
  return $lines
}

# A 1-D table of the view as written: {index values}
proc table_of {group name} {
  set text [join $group "\n"]
  set pattern [string map [list NAME $name] {NAME\([^)]*\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\);}]
  if {![regexp $pattern $text -> index values]} {
    jtf_fail "no 1-D table $name in the view's arc: [lindex $group 1]"
  }
  return [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
}

proc rewrite_group {pin group} {
  set head {}
  foreach line $group {
    if {[regexp {^\s*(related_pin|timing_type|timing_sense)\s*:} $line]} {
      lappend head $line
    }
  }
  regexp {timing_type : (\w+);} [join $group] -> type
  set open "      timing() \{"
  set close "      \}"

  if {$type in {setup_rising hold_rising}} {
    set check [expr {$type eq "setup_rising" ? "setup" : "hold"}]
    set lines [concat [list $open] $head]
    foreach edge {rise fall} {
      set key [list $pin $check $edge]
      set values [expr {[dict exists $::margins $key] ? [dict get $::margins $key] : ""}]
      set written [regexp "${edge}_constraint" [join $group]]
      if {$written != ([llength $values] && "" ni $values)} {
        jtf_fail "$pin $check $edge: the view's arc and the measured margins disagree on whether a path exists"
      }
      if {!$written} {
        continue
      }
      dict set ::used $key 1
      set rows {}
      for {set row 0} {$row < [llength $::data_slews]} {incr row} {
        lappend rows [lrange $values [expr {$row * [llength $::clock_slews]}] [expr {($row + 1) * [llength $::clock_slews] - 1}]]
      }
      set lines [concat $lines [table_lines ${edge}_constraint check_transition $::data_slews $::clock_slews $rows]]
    }
    return [concat $lines [list $close]]
  }

  if {$type eq "rising_edge"} {
    set lines {}
    foreach side {max min} {
      lappend lines $open {*}$head
      # OpenSTA takes two arcs of one type between the same pins as one
      # unless their sdf_cond differs; it does not evaluate sdf_cond.
      if {$side eq "min"} {
        lappend lines "        min_delay_flag : true;" "        sdf_cond : \"min_delay\";"
      }
      foreach edge {rise fall} {
        set found [dict get $::arrivals [list $pin $side $edge]]
        set written [dict get $::arrivals [list $pin max $edge]]
        if {"" in $found || "" in $written} {
          jtf_fail "$pin $side $edge: no clock-to-output path at every clock slew"
        }
        lassign [table_of $group cell_$edge] loads delays
        lassign [table_of $group ${edge}_transition] loads slews
        set delay_rows {}
        set slew_rows {}
        foreach arrival [lrange $found 1 end] {
          set shift [expr {$arrival - [lindex $written 0]}]
          lappend delay_rows [lmap delay $delays {expr {$delay + $shift}}]
          lappend slew_rows $slews
        }
        set lines [concat $lines [table_lines cell_$edge clock_load $::clock_slews $loads $delay_rows] \
          [table_lines ${edge}_transition clock_load $::clock_slews $loads $slew_rows]]
      }
      lappend lines $close
    }
    dict set ::used [list $pin output] 1
    return $lines
  }
  return $group
}

set file views/jtf_sector_$corner.lib
set channel [open $file]
set text [read $channel]
close $channel
set written {}
set pin ""
set group {}
set depth 0
set templates 0
set used {}
foreach line [split [string trimright $text "\n"] "\n"] {
  if {$depth > 0} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      set written [concat $written [rewrite_group $pin $group]]
    }
    continue
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*timing\(\) \{\s*$} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {!$templates && [regexp {^  (type|cell) ?\(} $line]} {
    lappend written "  lu_table_template(check_transition) \{" \
      "    variable_1 : constrained_pin_transition;" "    variable_2 : related_pin_transition;" \
      "    index_1(\"[numbers $data_slews]\");" "    index_2(\"[numbers $clock_slews]\");" "  \}" \
      "  lu_table_template(clock_load) \{" "    variable_1 : input_net_transition;" \
      "    variable_2 : total_output_net_capacitance;" "    index_1(\"[numbers $clock_slews]\");" \
      "    index_2(\"[numbers {0.001 0.01 0.1}]\");" "  \}"
    set templates 1
  }
  lappend written $line
}
dict for {key values} $margins {
  if {[llength $values] && "" ni $values && ![dict exists $used $key]} {
    jtf_fail "[join $key] has margins but no arc in the view"
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {"" ni [dict get $arrivals [list $name max rise]] && ![dict exists $used [list $name output]]} {
    jtf_fail "$name has clock-to-output paths but no arc in the view"
  }
}
set channel [open $file w]
puts $channel [join $written "\n"]
close $channel
puts "views/jtf_sector_$corner.lib: margins of [llength [all_inputs -no_clocks]] inputs at [llength $data_slews] data and [llength $clock_slews] clock slews, earliest arrivals of [llength [all_outputs]] outputs"
