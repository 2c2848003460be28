set level $::env(LAYOUT_LEVEL)
set mode $::env(LAYOUT_MODE)
set corner $::env(LAYOUT_CORNER)
set database [file normalize $::env(LAYOUT_DB)]
set report_dir [file normalize $::env(LAYOUT_REPORTS)]
set physical [expr {[info exists ::env(LAYOUT_PHYSICAL)] && $::env(LAYOUT_PHYSICAL) eq "1"}]
file mkdir $report_dir

# targets
set utilization_start_pct 46.0
set skew_limit 0.150
set spare_reach_um 150.0
set spare_share_pct {1.0 2.0}
set decap_share_pct 50.0
set chain_limit 500

set misses 0
proc miss {message} {
  puts "layout MISS: $message"
  incr ::misses
}
proc pass {message} {
  puts "layout ok: $message"
}
proc report {message} {
  puts "layout figure: $message"
}
proc fail {message} {
  puts "layout MISS: $message"
  puts "LAYOUT CHECK FAIL: $::level $::mode $::corner could not be checked"
  exit 1
}

# views and database
if {![file readable $database]} {
  fail "database $database cannot be read"
}
foreach lib $::env(LAYOUT_LIBS) {
  if {![file readable $lib]} {
    fail "Liberty $lib cannot be read"
  }
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}
puts "layout inputs: $level $mode $corner, database $database"
puts "layout inputs: Liberty $::env(LAYOUT_LIBS)"
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc is_fill {master} {
  return [expr {[$master isFiller] || [string match sg13g2_fill_* [$master getName]]}]
}
proc is_decap {master} {
  return [string match sg13g2_decap_* [$master getName]]
}
proc is_antenna {master} {
  return [string match sg13g2_antenna* [$master getName]]
}
proc is_flop {master} {
  return [regexp {^sg13g2_s?df} [$master getName]]
}

if {$physical} {

  # utilization: standard cells and macros over the core
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_fill $master] || [is_decap $master]} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  if {$core_area <= 0 || $cell_area <= 0} {
    fail "no core or no standard cells in $database"
  }
  set final_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  report [format "%s utilization %.2f%% final (cells %.0f um2, macros %.0f um2, core %.1f x %.1f um), no limit after placement" \
    $level $final_pct $cell_area $macro_area [um [$core dx]] [um [$core dy]]]
  if {$level eq "sector"} {
    set property [odb::dbDoubleProperty_find $block start_utilization]
    if {$property eq "NULL"} {
      miss "sector utilization at the start of placement is not recorded in the database (target $utilization_start_pct%)"
    } else {
      set start_pct [expr {100.0 * [$property getValue]}]
      set line [format "sector utilization %.2f%% at the start of placement (target %.1f%% within 1.0)" $start_pct $utilization_start_pct]
      if {abs($start_pct - $utilization_start_pct) > 1.0} {
        miss $line
      } else {
        pass $line
      }
    }
  }

  # no clock gates: the design has none (review row C5), so every gating
  # cell of the library in the final database is a miss
  set gates {}
  foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]} {
      lappend gates [$inst getName]
    }
  }
  set line "$level clock gates [llength $gates] (at most 0)"
  if {[llength $gates]} {
    miss "$line, the first [lindex $gates 0]"
  } else {
    pass $line
  }

  # placed standard cells, the figure that the README sets against the
  # requirements' estimated counts: every standard cell but fill and decap,
  # diodes and spares included; the sectors and SRAMs are blocks
  set counts [dict create cells 0 diodes 0 spares 0 fill 0 decap 0 blocks 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr counts blocks
    } elseif {[is_fill $master]} {
      dict incr counts fill
    } elseif {[is_decap $master]} {
      dict incr counts decap
    } else {
      dict incr counts cells
      if {[is_antenna $master]} {
        dict incr counts diodes
      }
      if {[string match spare_* [$inst getName]]} {
        dict incr counts spares
      }
    }
  }
  report [format "%s placed standard cells %d (%d diodes, %d spare cells and ties); not counted: %d fill, %d decap, %d blocks" \
    $level [dict get $counts cells] [dict get $counts diodes] [dict get $counts spares] \
    [dict get $counts fill] [dict get $counts decap] [dict get $counts blocks]]

  # spare gates: tied off, their share, and the reach from every flop
  set spares {}
  set tie_nets {}
  set logic_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_fill $master] || [is_decap $master] || [is_antenna $master]} {
      continue
    }
    incr logic_count
    if {[string match spare_* [$inst getName]] && ![string match sg13g2_tie* [$master getName]]} {
      lappend spares $inst
    }
  }
  set kinds {}
  set untied {}
  foreach inst $spares {
    set box [$inst getBBox]
    dict lappend kinds [[$inst getMaster] getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      set tied 0
      if {$net ne "NULL"} {
        if {[$net getSigType] in {POWER GROUND}} {
          set tied 1
        }
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {![llength $spares]} {
    miss "$level has no spare gates (instances spare_*), so no flop is within $spare_reach_um um of one"
  } else {
    set share [expr {100.0 * [llength $spares] / $logic_count}]
    set line [format "%s spare gates %d of %d kinds, %.2f%% of %d instances (about 1.5%%, held to %.1f-%.1f%%)" \
      $level [llength $spares] [dict size $kinds] $share $logic_count {*}$spare_share_pct]
    if {$share < [lindex $spare_share_pct 0] || $share > [lindex $spare_share_pct 1]} {
      miss $line
    } else {
      pass $line
    }
    if {[llength $untied]} {
      miss "$level [llength $untied] spare inputs not tied off (at most 0), the first [lindex $untied 0]"
    } else {
      pass "$level every spare input tied off"
    }
    set worst 0
    set worst_at ""
    set flops 0
    foreach inst [$block getInsts] {
      if {![is_flop [$inst getMaster]]} {
        continue
      }
      incr flops
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict for {kind points} $kinds {
        set nearest -1
        foreach point $points {
          set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
          if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
          }
        }
        if {$nearest > $worst} {
          set worst $nearest
          set worst_at "[$inst getName] to $kind"
        }
      }
    }
    set line [format "%s spare reach %.1f um, the farthest flop of %d from a spare of each kind (at most %.0f, Manhattan), %s" \
      $level [um $worst] $flops $spare_reach_um $worst_at]
    if {!$flops} {
      miss "$level has no flops"
    } elseif {[um $worst] > $spare_reach_um} {
      miss $line
    } else {
      pass $line
    }
  }

  # decap: sites free after routing are row sites that no logic cell, macro
  # or hard placement blockage covers
  set rows [$block getRows]
  if {![llength $rows]} {
    fail "$database has no rows"
  }
  set covers {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend covers [$blockage getBBox]
    }
  }
  set by_row {}
  set decap_sites 0
  set site_width [[[lindex $rows 0] getSite] getWidth]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      lappend covers $box
    } elseif {[is_decap $master]} {
      incr decap_sites [expr {[$master getWidth] / $site_width}]
    } elseif {![is_fill $master]} {
      dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set row_sites 0
  set covered_sites 0
  foreach row $rows {
    set box [$row getBBox]
    set origin [$box xMin]
    set width [[$row getSite] getWidth]
    incr row_sites [$row getSiteCount]
    set spans {}
    if {[dict exists $by_row [$box yMin]]} {
      set spans [dict get $by_row [$box yMin]]
    }
    foreach other $covers {
      if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin] && [$other xMin] < [$box xMax] && [$other xMax] > [$box xMin]} {
        lappend spans [list [expr {max([$other xMin], $origin)}] [expr {min([$other xMax], [$box xMax])}]]
      }
    }
    set reach $origin
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      set first [expr {max($reach, $origin + (($low - $origin) / $width) * $width)}]
      set last [expr {$origin + (($high - $origin + $width - 1) / $width) * $width}]
      if {$last > $first} {
        incr covered_sites [expr {($last - $first) / $width}]
        set reach $last
      }
    }
  }
  set free_sites [expr {$row_sites - $covered_sites}]
  if {$free_sites <= 0} {
    miss "$level has no free sites to count decap against"
  } else {
    set share [expr {100.0 * $decap_sites / $free_sites}]
    set line [format "%s decap %.1f%% of the sites free after routing (%d of %d, at least %.0f%%)" \
      $level $share $decap_sites $free_sites $decap_share_pct]
    if {$share < $decap_share_pct} {
      miss $line
    } else {
      pass $line
    }
  }

  # scan chains from scan_in[i] to scan_out[i], through buffers, inverters
  # and lockup latches; a chain through a sector adds that sector's own
  # chain length
  set sector_chains {}
  if {[info exists ::env(LAYOUT_SECTOR_CHAINS)] && [file readable $::env(LAYOUT_SECTOR_CHAINS)]} {
    set channel [open $::env(LAYOUT_SECTOR_CHAINS)]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^chain (\d+) (\d+)$} $line -> index length]} {
        dict set sector_chains $index $length
      }
    }
    close $channel
  }
  proc next_stops {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list block $inst $pin]
        }
      } elseif {$pin eq "SCD"} {
        lappend found [list flop $inst Q]
      } elseif {$depth < 16 && $pin in {A D} && [regexp {^sg13g2_(buf|dlygate|inv|dllr)} [$master getName] -> type]} {
        set out [$inst findITerm [dict get {buf X dlygate X inv Y dllr Q} $type]]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend found {*}[next_stops [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] ""]
      }
    }
    return $found
  }
  set chained {}
  set lengths {}
  set chain_file [open $report_dir/chains.txt w]
  set inputs {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      dict set inputs $index $bterm
    }
  }
  foreach index [lsort -integer [dict keys $inputs]] {
    set net [[dict get $inputs $index] getNet]
    set length 0
    set ended ""
    set steps 0
    set problem ""
    set last ""
    while {$net ne "NULL" && $problem eq "" && [incr steps] < 100000} {
      set stops [next_stops $net]
      set onward [lsearch -all -inline -not -index 0 $stops port]
      set ports [lsearch -all -inline -index 0 $stops port]
      foreach port $ports {
        if {[lindex $port 1] eq "scan_out\[$index\]"} {
          set ended [lindex $port 1]
        }
      }
      if {[llength $onward] > 1} {
        set problem "forks at net [$net getName] into [join [lmap stop [lrange $onward 0 1] {[lindex $stop 1] getName}] { and }]"
        break
      }
      if {![llength $onward]} {
        break
      }
      lassign [lindex $onward 0] kind inst out
      if {$kind eq "block"} {
        if {![regexp {^scan_in\[(\d+)\]$} $out -> inner]} {
          set problem "enters [$inst getName] at $out"
          break
        }
        if {![dict exists $sector_chains $inner]} {
          set problem "passes [$inst getName] chain $inner, whose length is not known"
          break
        }
        incr length [dict get $sector_chains $inner]
        set out "scan_out\[$inner\]"
      } elseif {$kind eq "flop"} {
        if {[dict exists $chained [$inst getName]]} {
          set problem "loops at [$inst getName]"
          break
        }
        dict set chained [$inst getName] $index
        set last [$inst getName]
        incr length
      }
      set iterm [$inst findITerm $out]
      if {$iterm eq "NULL"} {
        set problem "has no pin $out on [$inst getName]"
        break
      }
      set net [$iterm getNet]
    }
    puts $chain_file "chain $index $length"
    set line "$level scan chain $index holds $length flops (at most $chain_limit)"
    if {$problem ne ""} {
      miss "$level scan chain $index $problem"
    } elseif {$length == 0} {
      miss "$level scan chain $index reaches no flop"
    } elseif {$ended ne "scan_out\[$index\]"} {
      miss "$line, but ends at $last, not at scan_out\[$index\]"
    } elseif {$length > $chain_limit} {
      miss $line
    } else {
      pass $line
    }
    lappend lengths $length
  }
  close $chain_file
  if {![llength $lengths]} {
    miss "$level has no scan_in ports"
  }
  set loose {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]] && ![dict exists $chained [$inst getName]]} {
      lappend loose [$inst getName]
    }
  }
  if {[llength $loose]} {
    miss "$level [llength $loose] scan flops in no chain (at most 0), the first [lindex $loose 0]"
  } else {
    pass "$level every scan flop in a chain"
  }
}

# parasitics: extracted where a SPEF of this database is given, else
# estimated from placement
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  if {![file readable $::env(LAYOUT_SPEF)]} {
    fail "parasitics $::env(LAYOUT_SPEF) cannot be read"
  }
  read_spef $::env(LAYOUT_SPEF)
  set wires "extracted ([file normalize $::env(LAYOUT_SPEF)])"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from placement"
}
puts "layout inputs: wires $wires"

# Constraints of the mode. Every set_max_transition that names clock paths
# is kept, so that the clock slew is held to it below.
set clock_path_limits {}
rename ::set_max_transition ::phys_set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_path_limits $args
  }
  uplevel 1 [list ::phys_set_max_transition {*}$args]
}
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set sdc [file normalize $::env(LAYOUT_SDC)]
puts "layout inputs: constraints $sdc"
cd $::env(PROJECT_DIR)
if {[catch {read_sdc $sdc} message]} {
  fail "read_sdc $sdc: $message"
}
set_propagated_clock [all_clocks]

# Clock tree: insertion and skew at every sink, late arrivals at the slow
# corner and early ones at the fast corner. A sink behind an inverter sees
# the source's rise as its own fall, so the earlier of its two edges counts.
set side [expr {$corner eq "slow" ? "max" : "min"}]
set sram_pins [get_pins -quiet */A_BIST_CLK]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [concat [all_registers -clock $name -clock_pins] $sram_pins]
  set times {}
  set buffers 0
  foreach pin $sinks {
    set edges {}
    foreach edge {rise fall} {
      set time [get_property $pin arrival_${side}_$edge]
      if {[string is double -strict $time] && abs($time) < 1e6} {
        lappend edges $time
      }
    }
    if {![llength $edges]} {
      continue
    }
    set time [tcl::mathfunc::min {*}$edges]
    lappend times [list $time [get_full_name $pin]]
  }
  if {![llength $times]} {
    if {$level eq "sector" || $name eq "core_clk"} {
      miss "$level $mode $corner $name reaches no register"
    }
    continue
  }
  foreach pin [get_fanout -from [get_property $clock sources] -flat] {
    if {[llength [get_ports -quiet [get_full_name $pin]]] || [get_property $pin direction] ne "output"} {
      continue
    }
    if {[string match sg13g2_buf* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr buffers
    }
  }
  set times [lsort -real -index 0 $times]
  lassign [lindex $times 0] first first_pin
  lassign [lindex $times end] last last_pin
  set skew [expr {$last - $first}]
  report [format "%s %s %s %s insertion %.3f-%.3f ns over %d sinks, %d tree buffers, %s wires (no limit)" \
    $level $mode $corner $name $first $last [llength $times] $buffers $wires]
  set line [format "%s %s %s %s skew %.3f ns, %s to %s" $level $mode $corner $name $skew $first_pin $last_pin]
  if {$level eq "sector"} {
    set line [format "%s (at most %.3f, %s)" $line $skew_limit [lindex $wires 0]]
    if {$skew > $skew_limit} {
      miss $line
    } else {
      pass $line
    }
  } else {
    report "$line (no limit within the top; the skew to the sectors is judged in flat timing)"
  }
}

# clock slew at every pin of each clock's tree, against the SDC's
# clock-path limits
set clock_slew {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst 0.0
  set worst_pin ""
  set pins {}
  foreach pin [get_fanout -from [get_property $clock sources] -flat] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set slew [expr {max([get_property $pin slew_${side}_rise], [get_property $pin slew_${side}_fall])}]
    lappend pins [list $slew [get_full_name $pin]]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  dict set clock_slew $name $pins
  report [format "%s %s %s %s clock slew %.3f ns at worst over %d tree pins, at %s" $level $mode $corner $name $worst [llength $pins] $worst_pin]
}
if {![llength $clock_path_limits]} {
  report "$level $mode $corner clock slew: the SDC sets no clock-path transition limit"
}
foreach call $clock_path_limits {
  set value ""
  set objects ""
  set words $call
  while {[llength $words]} {
    set words [lassign $words word]
    if {[string match -* $word]} {
      continue
    }
    if {$value eq ""} {
      set value $word
    } else {
      set objects $word
    }
  }
  if {![string is double -strict $value]} {
    fail "set_max_transition $call: no limit read"
  }
  set names {}
  foreach object $objects {
    if {[catch {get_name $object} label]} {
      set label ""
    }
    if {[lsearch -exact [dict keys $clock_slew] $label] >= 0} {
      lappend names $label
    }
  }
  if {![llength $names]} {
    set names [dict keys $clock_slew]
  }
  foreach name $names {
    set over {}
    foreach item [dict get $clock_slew $name] {
      if {[lindex $item 0] > $value} {
        lappend over $item
      }
    }
    set pins [dict get $clock_slew $name]
    if {![llength $pins]} {
      miss "$level $mode $corner $name clock slew: no tree pins found for the SDC's limit of $value ns"
      continue
    }
    set worst [lindex [lsort -real -index 0 $pins] end]
    set line [format "%s %s %s %s clock slew %.3f ns at %s (at most %s, set_max_transition -clock_path), %d pins over" \
      $level $mode $corner $name [lindex $worst 0] [lindex $worst 1] $value [llength $over]]
    if {[llength $over]} {
      miss $line
    } else {
      pass $line
    }
  }
}

if {$misses} {
  puts "LAYOUT CHECK FAIL: $level $mode $corner, $misses misses"
  exit 1
}
puts "LAYOUT CHECK PASS: $level $mode $corner"
