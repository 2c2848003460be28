source $::env(COMMON_DIR)/jtf.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/measure.tcl
source $::env(FLOW_DIR)/extract.tcl

jtf_open 5_route.odb
set ::clock_tree_built 1
jtf_set_rc
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top
dict set routing_adjustments Metal3 0.10
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use [get_lib_cells [lmap name $dont_use_masters {string cat */ $name}]]
set block [ord::get_db_block]
jtf_start_figures eco

# Pins of every signal net and the master and place of every instance, to
# find what a repair touched.
proc eco_state {} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    dict set nets [$net getName] [lsort $pins]
  }
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return [dict create nets $nets insts $insts]
}

# Pins over the slew, capacitance and fanout limits at either corner. Antenna
# diodes count as loads here, although sign-off leaves them out of fanout.
proc eco_electrical_figures {stage} {
  set counts {}
  foreach {check kind} {-max_slew slew -max_capacitance capacitance -max_fanout fanout} {
    utl::teeStringBegin
    report_check_types $check -violators
    set text [utl::teeStringEnd]
    dict set counts $kind [regexp -all -line {\(VIOLATED\)$} $text]
    jtf_figure $stage ${kind}_violations [dict get $counts $kind]
  }
  return $counts
}

proc antenna_gates {report} {
  set gates {}
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s+Pin:\s+(\S+)/([^/\s]+)\s} $line -> inst pin]} {
      dict set gates [list $inst $pin] 1
    }
  }
  close $channel
  return [dict keys $gates]
}

# Decap cells that overlap a box around each given instance, so that the
# legalizer finds sites beside it.
proc clear_decap {names room_x room_rows} {
  set block [ord::get_db_block]
  set row_box [[lindex [$block getRows] 0] getBBox]
  set reach_y [expr {$room_rows * ([$row_box yMax] - [$row_box yMin])}]
  set boxes {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - [jtf_dbu $room_x]}] [expr {[$box yMin] - $reach_y}] \
      [expr {[$box xMax] + [jtf_dbu $room_x]}] [expr {[$box yMax] + $reach_y}]]
  }
  set removed 0
  foreach decap [$block getInsts] {
    if {![string match sg13g2_decap_* [[$decap getMaster] getName]]} {
      continue
    }
    set other [$decap getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
        odb::dbInst_destroy $decap
        incr removed
        break
      }
    }
  }
  return $removed
}

# SRAM input pins whose slew comes within the fraction of their limit at
# either corner, as {instance terminal} of the database
proc sram_pins_near_limit {fraction {check -max_slew}} {
  set srams {}
  foreach inst [jtf_sram_insts] {
    dict set srams [string map {\\ {}} [$inst getName]] [$inst getName]
  }
  utl::teeStringBegin
  report_check_types $check -max_count 20000 -no_line_splits
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> inst terminal limit slew]} {
      continue
    }
    if {[dict exists $srams $inst] && $slew > $fraction * $limit} {
      dict set pins [list [dict get $srams $inst] $terminal] 1
    }
  }
  return [dict keys $pins]
}

set route_args [list -output_drc reports/eco_drc.rpt -output_maze reports/eco_maze.log -drc_report_iter_step 5 -verbose 1]

jtf_mark "extraction"
jtf_extract_apart 5_route.odb reports/eco_0 {slow fast}
jtf_read_extracted reports/eco_0 {slow fast}
jtf_read_sdc
puts "routed database with extracted parasitics"
jtf_timing_figures eco_before
eco_electrical_figures eco_before
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -format full_clock_expanded > reports/eco_before_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -format full_clock_expanded > reports/eco_before_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > reports/eco_before_electrical.rpt

# Repairs see the extracted wires, and the nets that they split or create
# get estimates from their placement. The global routes that the database
# keeps do not reach every pin of a routed net, so they cannot serve.
# Buffers are not removed: a merged net's estimate misses the detours of the
# routed wires that the buffers split.
set slew_margin 10
set cap_margin 10
set setup_margin 0.05
set hold_margin 0.02
set sram_slew_fraction 0.85
# Sign-off's extraction reads the SRAM outputs' routes up to 12% heavier than
# the flow's (A_DOUT[32] of SL2: 72.36 fF against the macro's 64 fF).
set sram_load_fraction 0.80
set sram_buffer sg13g2_buf_2
set room_x 8.0
set room_rows 2
set rounds 2
set sram_buffers 0
for {set round 1} {$round <= $rounds} {incr round} {
  jtf_mark "repair round $round"
  set before [eco_state]
  est::set_parasitics_src placement
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose

  # A long wire into an SRAM pin keeps a slow edge however the driver is
  # sized, because the placement estimate of that net misses the route's
  # detour. A buffer beside the pin takes the pin off the wire.
  foreach pin [sram_pins_near_limit $sram_slew_fraction] {
    lassign $pin inst_name terminal
    set inst [$block findInst $inst_name]
    foreach candidate [get_pins -of_objects [get_cells $inst_name]] {
      if {[get_property $candidate lib_pin_name] eq $terminal} {
        set load $candidate
      }
    }
    insert_buffer -buffer_cell $sram_buffer -load_pins $load \
      -buffer_name eco_sram_buffer -net_name eco_sram_net
    set iterm [$inst findITerm $terminal]
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set height [[$buffer getMaster] getHeight]
    if {[$inst getOrient] eq "MX"} {
      set y [expr {$pin_y + [jtf_dbu 1.0]}]
    } else {
      set y [expr {$pin_y - [jtf_dbu 1.0] - $height}]
    }
    $buffer setLocation $pin_x $y
    $buffer setPlacementStatus PLACED
    puts "[$buffer getName] at [get_full_name $load]"
    incr sram_buffers
  }

  # An SRAM output near its load limit gets a buffer beside the pin, which
  # then drives the word register.
  foreach pin [sram_pins_near_limit $sram_load_fraction -max_capacitance] {
    lassign $pin inst_name terminal
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $terminal]
    if {![$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach candidate [get_pins -of_objects [get_cells $inst_name]] {
      if {[get_property $candidate lib_pin_name] eq $terminal} {
        set driver $candidate
      }
    }
    insert_buffer -buffer_cell $sram_buffer -net [get_nets -of_objects $driver] \
      -buffer_name eco_sram_output -net_name eco_sram_output_net
    set buffer ""
    foreach other [[$iterm getNet] getITerms] {
      if {[string match eco_sram_output* [[$other getInst] getName]]} {
        set buffer [$other getInst]
      }
    }
    set height [[$buffer getMaster] getHeight]
    if {[$inst getOrient] eq "MX"} {
      set y [expr {$pin_y + [jtf_dbu 1.0]}]
    } else {
      set y [expr {$pin_y - [jtf_dbu 1.0] - $height}]
    }
    $buffer setLocation $pin_x $y
    $buffer setPlacementStatus PLACED
    puts "[$buffer getName] at $inst_name/$terminal"
    incr sram_buffers
  }
  jtf_figure eco_round$round sram_buffers $sram_buffers
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -skip_last_gasp \
    -skip_buffer_removal -verbose

  # new and resized cells
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before insts $name] || [lindex [dict get $before insts $name] 0] ne [[$inst getMaster] getName]} {
      dict set changed $name 1
    }
  }
  set changed [dict keys $changed]
  jtf_figure eco_round$round changed_cells [llength $changed]
  if {![llength $changed]} {
    global_route -end_incremental
    break
  }

  # Only new and resized cells are legalized: every other placed cell is
  # locked meanwhile.
  set cleared [clear_decap $changed $room_x $room_rows]
  jtf_figure eco_round$round decap_cleared $cleared
  set movable {}
  foreach name $changed {
    dict set movable $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $legalize_reach
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # Nets whose pins changed or moved lose their wires and are routed again.
  set now [eco_state]
  set touched {}
  dict for {name pins} [dict get $now nets] {
    if {![dict exists $before nets $name] || [dict get $before nets $name] ne $pins} {
      dict set touched $name 1
    }
  }
  dict for {name place} [dict get $now insts] {
    if {[dict exists $before insts $name] && [dict get $before insts $name] eq $place} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  jtf_figure eco_round$round rerouted_nets [dict size $touched]
  global_route -end_incremental -congestion_report_file reports/eco_congestion_$round.rpt

  jtf_mark "detailed route round $round"
  detailed_route {*}$route_args

  # Rerouted nets can break the antenna rule again.
  set antenna_rounds 0
  while {[check_antennas -report_file reports/eco_antennas_${round}_$antenna_rounds.rpt] && $antenna_rounds < 3} {
    jtf_mark "antenna round $antenna_rounds"
    set gates [lmap gate [antenna_gates reports/eco_antennas_${round}_$antenna_rounds.rpt] {lindex $gate 0}]
    puts "decap cells taken out for diodes: [clear_decap $gates $room_x $room_rows]"
    repair_antennas sg13g2_antennanp
    check_placement -verbose
    global_connect
    detailed_route {*}$route_args
    incr antenna_rounds
  }
  jtf_figure eco_round$round antenna_rounds $antenna_rounds

  jtf_mark "extraction round $round"
  write_db eco_round$round.odb
  jtf_extract_apart eco_round$round.odb reports/eco_$round {slow fast}
  file delete eco_round$round.odb
  jtf_read_extracted reports/eco_$round {slow fast}
  puts "after round $round"
  jtf_timing_figures eco_round$round
  set counts [eco_electrical_figures eco_round$round]
  set clean [expr {[dict get $counts slew] == 0 && [dict get $counts capacitance] == 0}]
  foreach corner {slow fast} {
    if {[sta::worst_slack -corner $corner -max] < 0 || [sta::worst_slack -corner $corner -min] < 0} {
      set clean 0
    }
  }
  if {$clean} {
    break
  }
}

puts "after the ECO"
jtf_clock_figures eco
jtf_dout_figures eco
jtf_timing_figures eco
eco_electrical_figures eco
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -format full_clock_expanded > reports/eco_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -format full_clock_expanded > reports/eco_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > reports/eco_electrical.rpt

set violations [drt::detailed_route_num_drvs]
jtf_figure eco drc_violations $violations
jtf_figure eco antenna_violations [check_antennas -report_file reports/eco_antennas.rpt]
jtf_site_figures eco
jtf_area_figures eco
jtf_save 5_2_eco.odb
