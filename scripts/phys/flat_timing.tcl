set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_dir [file normalize $::env(FLAT_REPORTS)]
set skew_limit 0.300
set sectors {u_sector0 u_sector1 u_sector2 u_sector3}
file mkdir $report_dir

set misses 0
proc miss {message} {
  puts "flat MISS: $message"
  incr ::misses
}
proc pass {message} {
  puts "flat ok: $message"
}
proc fail {message} {
  puts "flat MISS: $message"
  puts "FLAT TIMING FAIL: $::env(FLAT_MODE) $::env(FLAT_CORNER) could not be timed"
  exit 1
}

# inputs
foreach name {FLAT_TOP_NETLIST FLAT_SECTOR_NETLIST FLAT_TOP_SPEF FLAT_SECTOR_SPEF FLAT_SDC} {
  set ::env($name) [file normalize $::env($name)]
  if {![file readable $::env($name)]} {
    fail "$name $::env($name) cannot be read"
  }
}
foreach lib $::env(FLAT_LIBS) {
  if {![file readable $lib]} {
    fail "Liberty $lib cannot be read"
  }
}
puts "flat inputs: mode $mode, corner $corner"
puts "flat inputs: top netlist $::env(FLAT_TOP_NETLIST)"
puts "flat inputs: top parasitics $::env(FLAT_TOP_SPEF)"
puts "flat inputs: sector netlist $::env(FLAT_SECTOR_NETLIST)"
puts "flat inputs: sector parasitics $::env(FLAT_SECTOR_SPEF), once for each of $sectors"
puts "flat inputs: constraints $::env(FLAT_SDC)"
puts "flat inputs: Liberty $::env(FLAT_LIBS)"

# netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_SECTOR_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design jtf_top]} {
  fail "jtf_top does not link"
}
foreach sector $sectors {
  set cell [get_cells -quiet $sector]
  if {![llength $cell] || [get_property $cell ref_name] ne "jtf_sector"} {
    fail "the top has no jtf_sector instance $sector"
  }
}
set unknown {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unknown [get_full_name $inst]
  }
}
if {[llength $unknown]} {
  fail "[llength $unknown] instances have no Liberty cell, the first [lindex $unknown 0]"
}

# parasitics: the top's own nets, then each sector's copy under its path
read_spef $::env(FLAT_TOP_SPEF)
foreach sector $sectors {
  read_spef -path $sector $::env(FLAT_SECTOR_SPEF)
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
# A driver whose net has no load has nothing to annotate: spare gates, idle
# inputs and the buffers left on them.
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    lappend unannotated $name
    continue
  }
  if {![llength $net] || $net eq "NULL"} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend unannotated $name
  }
}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "report_parasitic_annotation gave no count"
}
set channel [open $report_dir/annotation.rpt w]
puts $channel $annotation
close $channel
if {[llength $unannotated]} {
  miss "[llength $unannotated] drivers with loads have no parasitics (at most 0), the first [lindex $unannotated 0]"
} else {
  pass "every driver has parasitics"
}

# constraints of the mode, clocks propagated
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
cd $::env(PROJECT_DIR)
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  fail "read_sdc: $message"
}
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1

# slack
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    miss "$mode $corner no $check path is timed"
    continue
  }
  set end [lindex $ends 0]
  set where ", [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
  set line [format "%s %s %s WNS %.3f ns, TNS %.3f ns (at least 0)%s" $mode $corner $check $worst $total $where]
  if {$worst < 0} {
    miss $line
  } else {
    pass $line
  }
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/$check.rpt
}

# Clock skew between the top's port registers and each sector's registers:
# the widest gap between any register of the one group and any of the other,
# late arrivals at the slow corner and early ones at the fast corner.
set side [expr {$corner eq "slow" ? "max" : "min"}]
set clock_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
if {![dict size $clock_pins]} {
  fail "core_clk reaches no register"
}

proc arrival {pin} {
  set time [get_property $pin arrival_${::side}_rise]
  if {$time eq "" || ![string is double $time]} {
    fail "no $::side arrival at [get_full_name $pin]"
  }
  return $time
}

set port_registers {}
set inputs [get_ports -quiet {seg_* pt_in*}]
set outputs [get_ports -quiet {cand_* pt_out*}]
if {![llength $inputs] || ![llength $outputs]} {
  fail "the segment, pass-through or candidate ports are missing"
}
foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
set top_times {}
foreach name [dict keys $port_registers] {
  if {[string match u_sector* $name] || ![dict exists $clock_pins $name]} {
    continue
  }
  lappend top_times [arrival [dict get $clock_pins $name]]
}
if {![llength $top_times]} {
  fail "no core_clk register of the top on the segment, pass-through or candidate ports"
}
set top_first [tcl::mathfunc::min {*}$top_times]
set top_last [tcl::mathfunc::max {*}$top_times]
set channel [open $report_dir/skew.rpt w]
puts $channel [format "top port registers: %d, arrival %.3f to %.3f ns" [llength $top_times] $top_first $top_last]
foreach sector $sectors {
  set times {}
  dict for {name pin} $clock_pins {
    if {[string match $sector/* $name]} {
      lappend times [arrival $pin]
    }
  }
  if {![llength $times]} {
    fail "core_clk reaches no register of $sector"
  }
  set first [tcl::mathfunc::min {*}$times]
  set last [tcl::mathfunc::max {*}$times]
  set skew [expr {max($top_last - $first, $last - $top_first)}]
  set line [format "%s %s core_clk skew top port registers to %s %.3f ns (at most %.3f): top %.3f-%.3f ns (%d), sector %.3f-%.3f ns (%d)" \
    $mode $corner $sector $skew $skew_limit $top_first $top_last [llength $top_times] $first $last [llength $times]]
  puts $channel $line
  if {$skew > $skew_limit} {
    miss $line
  } else {
    pass $line
  }
}
close $channel

if {$misses} {
  puts "FLAT TIMING FAIL: $mode $corner, $misses misses"
  exit 1
}
puts "FLAT TIMING PASS: $mode $corner"
