# Holds the placed sector and the flow's settings to the floorplan and scan
# targets. Run in openroad from the build folder; CHECK_DB and CHECK_SETTINGS
# name another database or settings file.
source $::env(COMMON_DIR)/jtf.tcl

set database 3_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
set settings $::env(FLOW_DIR)/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  set settings $::env(CHECK_SETTINGS)
}
source $settings
puts "check settings $settings"
puts "check database $database"

# targets
set target_utilization_pct 46.0
set utilization_tolerance_pct 1.0
set aspect_limit 1.05
set orientations {R0 MX R0 MX}
# 160 um channels at the default NBINS, release 1.0's 130 um at 32
set channel_target 160.0
if {[info exists ::env(NBINS)] && $::env(NBINS) eq "32"} {
  set channel_target 130.0
}
set channel_tolerance 10.0
set keepout_min 5.0
set chain_target 8
set chain_max 500
set layer_bottom Metal1
set layer_top Metal4

set misses 0
proc miss {message} {
  puts "check MISS: $message"
  incr ::misses
}
proc pass {message} {
  puts "check ok: $message"
}

# settings against targets
if {abs(100 * $target_utilization - $target_utilization_pct) > 1e-6} {
  miss "settings target_utilization $target_utilization, target [expr {$target_utilization_pct / 100}]"
}
if {$macro_orientations ne $orientations} {
  miss "settings macro_orientations $macro_orientations, planned $orientations"
}
if {abs($pair_channel - $channel_target) > $channel_tolerance} {
  miss "settings pair_channel $pair_channel um, about $channel_target planned"
}
if {$scan_chain_count != $chain_target} {
  miss "settings scan_chain_count $scan_chain_count, target $chain_target"
}
if {$scan_chain_limit > $chain_max} {
  miss "settings scan_chain_limit $scan_chain_limit over $chain_max"
}
set stack {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set allowed [lrange $stack [lsearch $stack $layer_bottom] [lsearch $stack $layer_top]]
if {$signal_layer_bottom ni $allowed || $signal_layer_top ni $allowed || $signal_layer_top ne $layer_top} {
  miss "settings route signals on $signal_layer_bottom-$signal_layer_top, target $layer_bottom-$layer_top"
} else {
  pass "signals on $signal_layer_bottom-$signal_layer_top"
}
if {$macro_halo_x < $keepout_min || $macro_halo_y < $keepout_min} {
  miss "settings macro halo $macro_halo_x x $macro_halo_y um under $keepout_min"
}

jtf_open $database
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [jtf_um [$core dx]]
set core_height [jtf_um [$core dy]]

# utilization at the start of placement, recorded by the placement stage
set property [odb::dbDoubleProperty_find $block start_utilization]
if {$property eq "NULL"} {
  miss "the database has no start utilization"
} else {
  set start [expr {100 * [$property getValue]}]
  if {abs($start - $target_utilization_pct) > $utilization_tolerance_pct} {
    miss [format "start utilization %.2f%%, target %.1f%% within %.1f" $start $target_utilization_pct $utilization_tolerance_pct]
  } else {
    pass [format "start utilization %.2f%% (target %.1f%% within %.1f)" $start $target_utilization_pct $utilization_tolerance_pct]
  }
}
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
if {$aspect > $aspect_limit} {
  miss [format "core %.1f x %.1f um is not near-square" $core_width $core_height]
} else {
  pass [format "core %.1f x %.1f um" $core_width $core_height]
}

# macros: one west column, north to south SL0 to SL3, facing pairs
set srams {}
foreach inst [jtf_sram_insts] {
  regexp {([0-9]+)} [$inst getName] -> superlayer
  dict set srams $superlayer $inst
}
if {[lsort -integer [dict keys $srams]] ne {0 1 2 3}} {
  miss "SRAMs found for superlayers [dict keys $srams]"
} else {
  set previous_bottom [$core yMax]
  foreach superlayer {0 1 2 3} {
    set inst [dict get $srams $superlayer]
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ne [lindex $orientations $superlayer]} {
      miss "$name is [$inst getOrient], planned [lindex $orientations $superlayer]"
    }
    if {[$box xMin] != [$core xMin]} {
      miss "$name is not flush with the west core edge"
    }
    if {[$box yMax] > $previous_bottom} {
      miss "$name is out of the north-to-south order"
    }
    if {![$inst isFixed]} {
      miss "$name is not fixed"
    }
    set previous_bottom [$box yMin]
  }
  foreach {upper lower} {0 1 2 3} {
    set gap [jtf_um [expr {[[[dict get $srams $upper] getBBox] yMin] - [[[dict get $srams $lower] getBBox] yMax]}]]
    if {abs($gap - $channel_target) > $channel_tolerance} {
      miss [format "channel SL%d-SL%d %.1f um, about %.0f planned" $upper $lower $gap $channel_target]
    } else {
      pass [format "channel SL%d-SL%d %.1f um" $upper $lower $gap]
    }
  }
  set northmost [[[dict get $srams 0] getBBox] yMax]
  set southmost [[[dict get $srams 3] getBBox] yMin]
  if {$northmost != [$core yMax] || $southmost != [$core yMin]} {
    miss "the SRAM column is not flush with the north and south core edges"
  } else {
    pass "SRAMs R0/MX/R0/MX in a west column, flush with the core edges"
  }

  # keep-outs: no standard cell inside a macro's halo
  set intruders {}
  set halo_x [jtf_dbu $keepout_min]
  set halo_y [jtf_dbu $keepout_min]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach sram [dict values $srams] {
      set keep [$sram getBBox]
      if {[$box xMin] < [$keep xMax] + $halo_x && [$keep xMin] - $halo_x < [$box xMax] &&
          [$box yMin] < [$keep yMax] + $halo_y && [$keep yMin] - $halo_y < [$box yMax]} {
        lappend intruders [$inst getName]
      }
    }
  }
  if {[llength $intruders]} {
    miss "[llength $intruders] cells within $keepout_min um of an SRAM, the first [lindex $intruders 0]"
  } else {
    pass "no cell within $keepout_min um of an SRAM"
  }
}

# pins: side and layer
set die [$block getDieArea]
set west_prefixes {seg_ load_ bist_ rst_n scan_ test_mode}
set east_prefixes {map_ core_clk}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach prefix $west_prefixes {
    if {[string match $prefix* $name]} {
      set side west
    }
  }
  foreach prefix $east_prefixes {
    if {[string match $prefix* $name]} {
      set side east
    }
  }
  if {[string match halo_prev_* $name]} {
    set side south
  }
  if {[string match halo_next_* $name]} {
    set side north
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend wrong "$name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set found ""
  if {[$box xMin] == [$die xMin]} {
    set found west
  } elseif {[$box xMax] == [$die xMax]} {
    set found east
  } elseif {[$box yMin] == [$die yMin]} {
    set found south
  } elseif {[$box yMax] == [$die yMax]} {
    set found north
  }
  set expected_layer [expr {$side in {west east} ? "Metal3" : "Metal2"}]
  if {$found ne $side || $layer ne $expected_layer} {
    lappend wrong "$name on $found $layer, planned $side $expected_layer"
  }
}
if {[llength $wrong]} {
  miss "[llength $wrong] pins off their side or layer, the first: [lrange $wrong 0 2]"
} else {
  pass "every pin on its side and layer"
}

# supply pins on TopMetal1
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    miss "no $net pin"
    continue
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[lsort -unique $layers] ne "TopMetal1"} {
    miss "$net pins on [lsort -unique $layers]"
  } else {
    pass "$net pins on TopMetal1"
  }
}

# scan chains, traced from each scan input through the SCD pins and through
# any buffers that repair put on the way
proc chain_loads {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $depth < 8} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[chain_loads $out [expr {$depth + 1}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName]]
  }
  return $found
}

set chained {}
set lengths {}
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  incr chains
  set net [$bterm getNet]
  set length 0
  set last ""
  set ends_at_port 0
  while {$net ne "NULL"} {
    set loads [chain_loads $net]
    set flops_here [lsearch -all -inline -index 0 $loads flop]
    if {[llength $flops_here] > 1} {
      miss "chain $index forks after [expr {$last eq {} ? {its input} : $last}]"
      break
    }
    if {[lsearch -exact $loads [list port "scan_out\[$index\]"]] >= 0} {
      set ends_at_port 1
    }
    if {![llength $flops_here]} {
      break
    }
    set inst [lindex $flops_here 0 1]
    if {[dict exists $chained [$inst getName]]} {
      miss "chain $index loops at [$inst getName]"
      break
    }
    dict set chained [$inst getName] $index
    incr length
    set last [$inst getName]
    set net [[$inst findITerm Q] getNet]
  }
  if {!$ends_at_port} {
    miss "chain $index does not reach scan_out\[$index\]"
  }
  if {$length > $chain_max} {
    miss "chain $index holds $length flops, over $chain_max"
  }
  if {$last ne "" && [regexp $synchronizer_first_stage $last]} {
    miss "chain $index ends on the synchronizer stage $last"
  }
  lappend lengths $length
}
set flops 0
set loose {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![$inst isDoNotTouch]} {
    incr flops
    if {![dict exists $chained [$inst getName]]} {
      lappend loose [$inst getName]
    }
  }
}
if {$chains != $chain_target} {
  miss "$chains scan inputs, target $chain_target"
}
if {[llength $loose]} {
  miss "[llength $loose] scan flops in no chain, the first [lindex $loose 0]"
}
puts "check chains: $lengths ($flops scan flops)"
if {$chains == $chain_target && ![llength $loose] && [tcl::mathfunc::max {*}$lengths] <= $chain_max} {
  pass "$chains chains of at most [tcl::mathfunc::max {*}$lengths] flops"
}

# spare gates: every flop within reach of each kind (Manhattan distance)
set spare_reach_target 150.0
set kinds {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_(.+)$} [$inst getName] -> kind] && $kind ne "tie"} {
    set box [$inst getBBox]
    dict lappend kinds $kind [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set spare_count 0
dict for {kind points} $kinds {
  incr spare_count [llength $points]
}
set worst 0.0
set worst_flop ""
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {kind points} $kinds {
    set nearest 1e12
    foreach point $points {
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_flop "[$inst getName] to $kind"
    }
  }
}
set worst [jtf_um $worst]
set share [expr {100.0 * $spare_count / [llength [$block getInsts]]}]
if {![dict size $kinds]} {
  miss "no spare gates"
} elseif {$worst > $spare_reach_target} {
  miss [format "a flop lies %.1f um from the nearest spare (%s)" $worst $worst_flop]
} else {
  pass [format "%d spare gates of %d kinds (%.2f%% of instances), every flop within %.1f um of each" \
    $spare_count [dict size $kinds] $share $worst]
}

# no clock gates: every register loads through an enable
set gates {}
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    lappend gates [$inst getName]
  }
}
if {[llength $gates]} {
  miss "[llength $gates] clock-gate cells, the first [lindex $gates 0]"
} else {
  pass "no clock-gate cell"
}

if {$misses} {
  puts "FLOORPLAN CHECK FAIL: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
