# Figures that the stages after placement print and keep in
# reports/STAGE_figures.txt, one "figure STAGE NAME VALUE" a line.

proc jtf_figure {stage name value} {
  set line "figure $stage $name $value"
  puts $line
  set channel [open reports/${stage}_figures.txt a]
  puts $channel $line
  close $channel
}

proc jtf_start_figures {stage} {
  file delete reports/${stage}_figures.txt
}

proc jtf_mark {step} {
  puts "step $step at [clock format [clock seconds] -format %H:%M:%S]"
}

# Every register clock pin and both clock pins of each SRAM. STA counts A_CLK
# as a register clock pin but not A_BIST_CLK, which only has checks.
proc jtf_clock_sinks {} {
  set names {}
  foreach pin [all_registers -clock_pins] {
    dict set names [get_full_name $pin] 1
  }
  foreach inst [jtf_sram_insts] {
    foreach terminal {A_CLK A_BIST_CLK} {
      dict set names [get_full_name [get_pins "[$inst getName]/$terminal"]] 1
    }
  }
  return [dict keys $names]
}

# The word registers of each SRAM: the flops whose D pin is on one of its
# A_DOUT nets, by superlayer.
proc jtf_word_registers {} {
  set found {}
  foreach inst [jtf_sram_insts] {
    regexp {([0-9]+)} [$inst getName] -> superlayer
    foreach iterm [$inst getITerms] {
      if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D"} {
          dict lappend found $superlayer [[$load getInst] getName]
        }
      }
    }
  }
  return $found
}

# Clock arrival at every sink. The slow figure is the late arrival, which is
# the slowest of the loaded corners, and the fast one the early arrival.
proc jtf_clock_figures {stage} {
  set slow {}
  set fast {}
  set slew {}
  foreach name [jtf_clock_sinks] {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    dict set slow $name [get_property $pin arrival_max_rise]
    dict set fast $name [get_property $pin arrival_min_rise]
    dict set slew $name [get_property $pin slew_max_rise]
  }
  foreach corner {slow fast} {
    set ranked [lsort -real -stride 2 -index 1 [set $corner]]
    lassign [lrange $ranked 0 1] first_pin first
    lassign [lrange $ranked end-1 end] last_pin last
    jtf_figure $stage core_clk_insertion_min_${corner}_ns [format %.3f $first]
    jtf_figure $stage core_clk_insertion_max_${corner}_ns [format %.3f $last]
    jtf_figure $stage core_clk_skew_${corner}_ns [format %.3f [expr {$last - $first}]]
    puts "  earliest $first_pin, latest $last_pin"
  }
  set ranked [lsort -real -stride 2 -index 1 $slew]
  jtf_figure $stage core_clk_pin_slew_max_slow_ns [format %.3f [lindex $ranked end]]
  puts "  slowest edge at [lindex $ranked end-1]"

  # SRAM clock pins against their own word registers at the slow corner
  dict for {superlayer registers} [jtf_word_registers] {
    set arrivals [lmap inst $registers {dict get $slow [get_full_name [get_pins $inst/CLK]]}]
    set sram [lindex [jtf_sram_insts] $superlayer]
    set clock_pins [lmap terminal {A_CLK A_BIST_CLK} {dict get $slow [get_full_name [get_pins "[$sram getName]/$terminal"]]}]
    jtf_figure $stage sram${superlayer}_clock_pins_ns [format %.3f/%.3f {*}$clock_pins]
    jtf_figure $stage sram${superlayer}_word_registers_ns [format %.3f-%.3f \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

# Setup slack of the SRAM read: DOUT into the word registers.
proc jtf_dout_figures {stage} {
  set worst 1e9
  set worst_pin ""
  foreach registers [dict values [jtf_word_registers]] {
    foreach inst $registers {
      set slack [get_property [get_pins $inst/D] slack_max]
      if {$slack < $worst} {
        set worst $slack
        set worst_pin $inst/D
      }
    }
  }
  jtf_figure $stage dout_setup_slack_ns [format %.3f $worst]
  puts "  at $worst_pin"
}

proc jtf_timing_figures {stage} {
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      jtf_figure $stage wns_${check}_${corner}_ns [format %.3f [sta::worst_slack -corner $corner -$side]]
      jtf_figure $stage tns_${check}_${corner}_ns [format %.3f [sta::total_negative_slack -corner $corner -$side]]
    }
  }
}

# Standard cells other than fill and decap, and the macros, over the core.
proc jtf_area_figures {stage} {
  set block [ord::get_db_block]
  set cells 0.0
  set macros 0.0
  set decap 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[string match sg13g2_decap_* [$master getName]]} {
      set decap [expr {$decap + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  jtf_figure $stage instances [llength [$block getInsts]]
  jtf_figure $stage cell_area_um2 [format %.0f [expr {$cells / $dbu2}]]
  jtf_figure $stage utilization_pct [format %.2f [expr {100 * ($cells + $macros) / $core_area}]]
}

# Row sites by use: sites under a hard placement blockage hold no cell, and
# free sites are those that no cell but fill or decap takes.
proc jtf_site_counts {} {
  set block [ord::get_db_block]
  set hard {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      lappend hard [$blockage getBBox]
    }
  }
  set total 0
  set blocked 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    incr total [$row getSiteCount]
    foreach other $hard {
      set x0 [expr {max([$box xMin], [$other xMin])}]
      set x1 [expr {min([$box xMax], [$other xMax])}]
      if {$x1 > $x0 && [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
        # a site that the blockage only touches is lost as well
        set first [expr {($x0 - [$box xMin]) / $site_width}]
        set last [expr {($x1 - [$box xMin] + $site_width - 1) / $site_width}]
        incr blocked [expr {$last - $first}]
      }
    }
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set used 0
  set decap 0
  set fill 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set sites [expr {[$master getWidth] / $site_width}]
    if {[string match sg13g2_decap_* [$master getName]]} {
      incr decap $sites
    } elseif {[$master isFiller]} {
      incr fill $sites
    } else {
      incr used $sites
    }
  }
  return [dict create total $total blocked $blocked used $used decap $decap fill $fill \
    free [expr {$total - $blocked - $used}]]
}

proc jtf_site_figures {stage} {
  set counts [jtf_site_counts]
  dict for {name value} $counts {
    jtf_figure $stage sites_$name $value
  }
  jtf_figure $stage decap_share_pct [format %.1f [expr {100.0 * [dict get $counts decap] / [dict get $counts free]}]]
}
