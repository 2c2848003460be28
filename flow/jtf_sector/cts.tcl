source $::env(COMMON_DIR)/jtf.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/measure.tcl

jtf_open 3_place.odb
jtf_read_sdc
jtf_set_rc
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top
set_dont_use [get_lib_cells [lmap name $dont_use_masters {string cat */ $name}]]
set block [ord::get_db_block]
jtf_start_figures cts

# port buffers
# Every port meets a buffer, not logic. The input's antenna diode, a load of
# the port net, is moved along by buffer_ports and goes back to the port net,
# beside the new buffer's input.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || [string match sram_diode_* [$inst getName]]} {
    continue
  }
  set diode [$inst findITerm A]
  set net [$diode getNet]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set buffer [[$net getFirstOutput] getInst]
  set port_net [[$buffer findITerm A] getNet]
  if {![llength [$port_net getBTerms]]} {
    jtf_fail "diode [$inst getName] is neither on a port net nor behind a port buffer"
  }
  $diode disconnect
  $diode connect $port_net
  incr moved
}
puts "port diodes moved back to their port nets: $moved"
detailed_placement -max_displacement $legalize_reach

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own and balances it against
# the registers only in steps of a whole buffer, with no common path to the
# word registers. The SRAM clock pins are taken off core_clk here and hung on
# the register tree next to their word registers afterwards.
set clock_net [$block findNet core_clk]
set sram_clock_pins {}
foreach inst [jtf_sram_insts] {
  foreach terminal {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $terminal]
    if {[$iterm getNet] ne $clock_net} {
      jtf_fail "[$inst getName]/$terminal is not on core_clk"
    }
    $iterm disconnect
    dict lappend sram_clock_pins [$inst getName] $iterm
  }
}

# clock tree
# IHP's Liberty fanout limit of 8 holds on the clock nets too. Dummy loads
# bought no skew here and crowded the channel mouths.
set cluster_size 8
set cluster_diameter 60
set buffer_distance 200
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter -distance_between_buffers $buffer_distance \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -repair_clock_nets -dont_use_dummy_load

# The tree, net by net from the root: buffers of the tree, and for each net
# its loads that are registers (dummy loads, buffers with no output net, are
# left out).
proc tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set queue [list [$block findNet core_clk]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set buffers {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {$output ne "NULL" && [[$inst getMaster] getName] ne $::env(SRAM_NAME)} {
        if {[$output getNet] ne "NULL"} {
          lappend buffers $inst
          lappend queue [$output getNet]
        }
      } else {
        lappend sinks $iterm
      }
    }
    dict set nets [$net getName] [list $net $buffers $sinks]
  }
  return $nets
}

# One level short
# The builder hangs a few registers straight on a buffer of its last tree
# level, beside that level's leaf buffers, so they are clocked a whole stage
# early. Each such group gets a leaf buffer of its own, a copy of a sibling.
set short 0
dict for {name entry} [tree_nets] {
  lassign $entry net buffers sinks
  if {![llength $buffers] || ![llength $sinks] || [$net getName] eq "core_clk"} {
    continue
  }
  set master [[lindex $buffers 0] getMaster]
  set buffer [odb::dbInst_create $block $master clkbuf_short_$short]
  set leaf [odb::dbNet_create $block clknet_short_$short]
  $leaf setSigType CLOCK
  set x 0
  set y 0
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $leaf
    lassign [$iterm getAvgXY] found sink_x sink_y
    set x [expr {$x + $sink_x / [llength $sinks]}]
    set y [expr {$y + $sink_y / [llength $sinks]}]
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  incr short
}
puts "leaf buffers added under the last tree level: $short"

# SRAM clock pins back on the tree
# Each SRAM gets a leaf buffer of its own beside its clock pins, a sibling of
# the leaf buffer that clocks the nearest word register whose parent net has
# room, so that both pins and those registers share the tree down to the
# last stage.
set word_registers [jtf_word_registers]
set fanout_limit 8
foreach inst [jtf_sram_insts] {
  regexp {([0-9]+)} [$inst getName] -> superlayer
  set pins [dict get $sram_clock_pins [$inst getName]]
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set ranked {}
  foreach name [dict get $word_registers $superlayer] {
    set register [$block findInst $name]
    lassign [[$register findITerm CLK] getAvgXY] found x y
    lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $register]
  }
  set parent_net ""
  foreach candidate [lsort -integer -index 0 $ranked] {
    set register [lindex $candidate 1]
    set leaf [[[$register findITerm CLK] getNet] getFirstOutput]
    set net [[[$leaf getInst] findITerm A] getNet]
    if {[llength [$net getITerms]] - 1 < $fanout_limit} {
      set parent_net $net
      break
    }
  }
  if {$parent_net eq ""} {
    jtf_fail "no clock net above the word registers of [$inst getName] has room for another leaf"
  }
  set buffer [odb::dbInst_create $block [[$leaf getInst] getMaster] clkbuf_sram$superlayer]
  set net [odb::dbNet_create $block clknet_sram$superlayer]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm X] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  set orientation [$inst getOrient]
  set y [expr {$orientation eq "MX" ? $pin_y + [jtf_dbu 1.0] : $pin_y - [jtf_dbu 1.0] - [[$buffer getMaster] getHeight]}]
  $buffer setLocation $pin_x $y
  $buffer setPlacementStatus PLACED
  puts "clkbuf_sram$superlayer under [$parent_net getName], beside [$register getName]"
}
global_connect
detailed_placement -max_displacement $legalize_reach

# Port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
jtf_read_sdc
estimate_parasitics -placement

puts "after the tree"
jtf_clock_figures cts_tree
jtf_dout_figures cts_tree
jtf_timing_figures cts_tree

# electrical repair, then timing, setup and hold at both corners
# Setup is repaired with margin, because it reads worse at global route.
repair_design -verbose
estimate_parasitics -placement
set setup_margin 0.4
set hold_margin 0.05
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -skip_last_gasp -verbose
detailed_placement -max_displacement $legalize_reach
check_placement -verbose
global_connect
jtf_check_supplies
jtf_check_constraints

estimate_parasitics -placement
puts "after repair"
jtf_clock_figures cts
jtf_dout_figures cts
jtf_timing_figures cts
jtf_area_figures cts
report_clock_latency
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -format full_clock_expanded > reports/cts_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -format full_clock_expanded > reports/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > reports/cts_electrical.rpt

jtf_save 4_cts.odb
