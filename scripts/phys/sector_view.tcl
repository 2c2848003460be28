set side $::env(VIEW_SIDE)
set corner $::env(VIEW_CORNER)
set table $::env(VIEW_TABLE)

proc fail {message} {
  puts "view MISS: $message"
  puts "SECTOR VIEW FAIL: $::side $::corner could not be timed"
  exit 1
}

# inputs
set files [list VIEW_SDC $::env(VIEW_SDC)]
if {$side eq "flat"} {
  lappend files VIEW_NETLIST $::env(VIEW_NETLIST) VIEW_SPEF $::env(VIEW_SPEF)
} elseif {$side eq "view"} {
  lappend files VIEW_WRAPPER $::env(VIEW_WRAPPER) VIEW_LIB $::env(VIEW_LIB)
} else {
  fail "VIEW_SIDE is flat or view, not $side"
}
foreach lib $::env(VIEW_LIBS) {
  lappend files Liberty $lib
}
foreach {name file} $files {
  if {![file readable $file]} {
    fail "$name $file cannot be read"
  }
  puts "view inputs: $side $corner [string tolower [string map {VIEW_ {}} $name]] [file normalize $file]"
}

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# The flat side is the sector itself, not the wrapper: a net's parasitics
# belong to its driver, so under a wrapper the port would drive each input
# net and its wire in the sector's SPEF would go unread.
if {$side eq "flat"} {
  read_verilog $::env(VIEW_NETLIST)
  if {![link_design jtf_sector]} {
    fail "jtf_sector does not link"
  }
  read_spef $::env(VIEW_SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    fail "report_parasitic_annotation gave no count"
  }

  # A driver without loads has nothing to annotate: spare gates and idle inputs.
  set unannotated {}
  foreach line [split $annotation "\n"] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated]} {
    fail "[llength $unannotated] drivers with loads have no parasitics, the first [lindex $unannotated 0]"
  }
} else {
  read_liberty $::env(VIEW_LIB)
  set cells [get_lib_cells -quiet */jtf_sector]
  if {[llength $cells] != 1} {
    fail "VIEW_LIB holds no single jtf_sector cell"
  }
  read_verilog $::env(VIEW_WRAPPER)
  sta::redirect_string_begin
  set linked [link_design jtf_sector_check]
  set messages [sta::redirect_string_end]
  if {!$linked || [regexp -line {^Warning.*$} $messages warning]} {
    fail "the wrapper does not link on the view: [expr {$linked ? $warning : $messages}]"
  }
  foreach pin [get_pins u_sector/*] {
    if {![llength [get_nets -quiet -of_objects $pin]]} {
      fail "view pin [get_full_name $pin] has no port of the netlist"
    }
  }
}

# constraints as the view was written: scan controls free, no drivers, and
# port delays from the clock's edge at the pin on both sides
set ::SIGNOFF_MODE func
set ::SDC_SCAN_FREE 1
set ::SDC_NO_DRIVERS 1
sta::redirect_string_begin
set failed [catch {read_sdc $::env(VIEW_SDC)} message]
set messages [sta::redirect_string_end]
if {$failed} {
  fail "read_sdc: $message"
}
if {[regexp -line {^Warning.*$} $messages warning]} {
  fail "read_sdc: $warning"
}
set_propagated_clock [all_clocks]
set clock_port [get_ports core_clk]
puts "view inputs: $side $corner data transitions $::env(VIEW_SLEWS) ns, clock transitions $::env(VIEW_CLOCK_SLEWS) ns"

# Worst setup and hold slack of every port bit; at an output, the arrival of
# the worst path too.
proc output_arrival {port side} {
  set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return none
  }
  set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
  return [format %.4f $arrival]
}

proc figure {value} {
  if {$value eq "INF" || $value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.4f $value]
}

set channel [open $table.new w]
set inputs [lsort [lmap port [all_inputs -no_clocks] {get_full_name $port}]]
set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]
foreach data_slew $::env(VIEW_SLEWS) {
  set_input_transition $data_slew [all_inputs -no_clocks]
  foreach clock_slew $::env(VIEW_CLOCK_SLEWS) {
    set_input_transition $clock_slew $clock_port
    set slew $data_slew/$clock_slew
    foreach name $inputs {
      set port [get_ports $name]
      puts $channel [join [list $slew $name input [figure [get_property $port slack_max]] \
        [figure [get_property $port slack_min]] none none] "\t"]
    }
    foreach name $outputs {
      set port [get_ports $name]
      puts $channel [join [list $slew $name output [figure [get_property $port slack_max]] \
        [figure [get_property $port slack_min]] [output_arrival $port max] [output_arrival $port min]] "\t"]
    }
  }
}
puts $channel end
close $channel
file rename -force $table.new $table
puts "view table: $side $corner [llength $inputs] inputs and [llength $outputs] outputs at [llength $::env(VIEW_SLEWS)] data and [llength $::env(VIEW_CLOCK_SLEWS)] clock transitions, $table"
