source $::env(COMMON_DIR)/jtf.tcl
source $::env(FLOW_DIR)/settings.tcl

jtf_open 2_5_pdn.odb
jtf_read_sdc
jtf_set_rc
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use [get_lib_cells [lmap name $dont_use_masters {string cat */ $name}]]
set block [ord::get_db_block]

# Utilization at the start, before placement adds buffers, is kept in the
# database for the floorplan check.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set start_utilization [expr {$area / ([$core dx] * double([$core dy]))}]
odb::dbDoubleProperty_create $block start_utilization $start_utilization
puts [format "start utilization %.2f%%" [expr {100 * $start_utilization}]]

# global placement
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# The channel blockages only thin out global placement. The detailed placer
# reads any blockage that is not soft as solid, so they go now.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# channel bridges
# A net with pins in both channels would take a Steiner trunk straight across
# the SRAM column, where Metal1 to Metal4 are blocked, and the global router
# finds no way around from there. Each channel's loads of such a net get a
# buffer at the channel's mouth instead, so the net runs along the column's
# east edge.
set srams {}
foreach inst [jtf_sram_insts] {
  regexp {([0-9]+)} [$inst getName] -> superlayer
  dict set srams $superlayer $inst
}
set column_right [expr {[jtf_um [[[dict get $srams 0] getBBox] xMax]] + $macro_halo_x}]
set channels {}
foreach {upper lower} {0 1 2 3} {
  lappend channels [list [jtf_um [[[dict get $srams $lower] getBBox] yMax]] [jtf_um [[[dict get $srams $upper] getBBox] yMin]]]
}
proc channel_of {x y} {
  if {$x >= $::column_right} {
    return -1
  }
  set index 0
  foreach channel $::channels {
    lassign $channel bottom top
    if {$y >= $bottom && $y <= $top} {
      return $index
    }
    incr index
  }
  return -1
}
set bridges 0
proc bridge_channels {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getName] eq "core_clk" || [$net isDoNotTouch]} {
      continue
    }
    set source -1
    set groups {}
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set channel [channel_of [jtf_um [$box xMin]] [jtf_um [$box yMin]]]
      if {[$bterm getIoType] eq "INPUT"} {
        set source $channel
      }
    }
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set channel [channel_of [jtf_um $x] [jtf_um $y]]
      if {[$iterm isOutputSignal]} {
        set source $channel
      } elseif {$channel >= 0} {
        dict lappend groups $channel $iterm
      }
    }
    set far [lsearch -all -inline -not -exact [dict keys $groups] $source]
    if {[dict size $groups] < 2 && ($source < 0 || ![llength $far])} {
      continue
    }
    incr nets
    foreach channel $far {
      lassign [lindex $::channels $channel] bottom top
      set y [expr {$bottom + $::macro_halo_y + ($::bridges % 24 + 0.5) * ($top - $bottom - 2 * $::macro_halo_y) / 24}]
      set x [expr {$::column_right + 4.0 + 6.0 * (($::bridges / 24) % 4)}]
      set buffer [odb::dbInst_create $block $master bridge_$::bridges]
      set bridged [odb::dbNet_create $block bridge_${::bridges}_net]
      foreach iterm [dict get $groups $channel] {
        $iterm disconnect
        $iterm connect $bridged
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $bridged
      $buffer setLocation [jtf_dbu $x] [jtf_dbu $y]
      $buffer setPlacementStatus PLACED
      incr ::bridges
    }
  }
  global_connect
  puts "channel bridges on $nets nets, $::bridges in all"
}

# scan chains
# Flops are ordered along a serpentine of horizontal bands from south to north
# and cut into chains of equal length. A chain must not end on a synchronizer's
# first stage, so such a flop is moved back from the chain's end.
set band 40.0
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] eq "NULL"} {
    continue
  }
  if {[$inst isDoNotTouch]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {int([jtf_um $y] / $band)}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key [$inst getName] $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]
set count [llength $flops]
set length [expr {int(ceil(double($count) / $scan_chain_count))}]
if {$length > $scan_chain_limit} {
  jtf_fail "$count flops need chains of $length, over $scan_chain_limit"
}
set scan_enable [[$block findBTerm scan_en] getNet]
set chain_lengths {}
set report [open reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lmap item [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {lindex $item 3}]
  set keep [llength $members]
  while {$keep > 0 && [regexp $synchronizer_first_stage [[lindex $members [expr {$keep - 1}]] getName]]} {
    incr keep -1
  }
  if {$keep > 0 && $keep < [llength $members]} {
    set members [concat [lreplace $members [expr {$keep - 1}] [expr {$keep - 1}]] [lindex $members [expr {$keep - 1}]]]
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
      $q connect $net
    }
    set previous [$q getNet]
    puts $report "$chain [$inst getName]"
  }

  # The RTL ties the scan output low; the tie gives way to the chain's last flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  foreach iterm [$old getITerms] {
    set driver [$iterm getInst]
    if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      odb::dbInst_destroy $driver
    } else {
      $iterm disconnect
    }
  }
  $port connect $previous
  odb::dbNet_destroy $old
  lappend chain_lengths [llength $members]
}
close $report
puts "scan chains $chain_lengths, [llength $flops] flops"

# reset tree
# rst_n reaches every flop's RESET_B through a tree built here rather than by
# repair. Sinks are grouped by recursive bisection, eight to a buffer, within
# their own channel or the area east of the column; a channel's subtree meets
# the root at the channel's mouth, so no branch crosses the SRAM column. The
# tree is kept from repair and resizing.
proc reset_groups {items limit} {
  set count [llength $items]
  if {$count <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set items [lsort -real -index $axis $items]
  set groups [expr {int(ceil(double($count) / $limit))}]
  set split [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  return [concat [reset_groups [lrange $items 0 [expr {$split - 1}]] $limit] [reset_groups [lrange $items $split end] $limit]]
}

proc reset_buffer {master_name name loads x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm X] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  $buffer setLocation [jtf_dbu $x] [jtf_dbu $y]
  $buffer setPlacementStatus PLACED
  lappend ::reset_tree_insts $buffer
  incr ::reset_buffers
  return [list $x $y [$buffer findITerm A]]
}

proc tcl::mathfunc::sum {args} {
  return [tcl::mathop::+ 0.0 {*}$args]
}

proc reset_level {items limit master prefix} {
  set level {}
  foreach group [reset_groups $items $limit] {
    set x [expr {[tcl::mathfunc::sum {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
    set y [expr {[tcl::mathfunc::sum {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    lappend level [reset_buffer $master ${prefix}_[llength $level] [lmap item $group {lindex $item 2}] $x $y]
  }
  return $level
}

if {$reset_tree} {
  set reset_port [$block findBTerm rst_n]
  set reset_net [$reset_port getNet]

  # The timing-driven placer has buffered the net already. Its buffers go,
  # and their loads become the tree's sinks.
  set sinks {}
  set old_buffers {}
  set nets [list $reset_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
        lappend old_buffers $inst
      } elseif {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        jtf_fail "inverter [$inst getName] on the reset net"
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach inst $old_buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  foreach iterm $sinks {
    $iterm connect $reset_net
  }
  puts "reset tree: [llength $old_buffers] placer buffers taken out"

  set regions {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    dict lappend regions [channel_of [jtf_um $x] [jtf_um $y]] [list [jtf_um $x] [jtf_um $y] $iterm]
  }
  set reset_buffers 0
  set reset_tree_insts {}
  set reset_tops {}
  set channel_count [llength [lsearch -all -not -exact [dict keys $regions] -1]]
  foreach region [lsort -integer [dict keys $regions]] {
    set items [dict get $regions $region]
    set name [expr {$region < 0 ? "east" : "channel$region"}]
    set room [expr {$region < 0 ? $reset_fanout - $channel_count : 1}]
    set depth 0
    while {$depth == 0 || [llength $items] > $room} {
      set master [expr {$depth == 0 ? $reset_leaf_master : $reset_branch_master}]
      set items [reset_level $items $reset_fanout $master reset_${name}_$depth]
      incr depth
    }

    # a channel's top buffer stands at its mouth
    if {$region >= 0} {
      lassign [lindex $::channels $region] bottom top
      set x [expr {$column_right + 30.0}]
      set y [expr {($bottom + $top) / 2}]
      set buffer [[lindex $items 0 2] getInst]
      $buffer setLocation [jtf_dbu $x] [jtf_dbu $y]
      set items [list [list $x $y [lindex $items 0 2]]]
    }
    set reset_tops [concat $reset_tops $items]
  }
  if {[llength $reset_tops] > $reset_fanout} {
    jtf_fail "the reset tree has [llength $reset_tops] branches under its root, over $reset_fanout"
  }
  set box [$reset_port getBBox]
  set root_x [expr {max([jtf_um [$box xMin]], [jtf_um [$core xMin]]) + 2.0}]
  set root_y [jtf_um [$box yMin]]
  reset_buffer $reset_root_master reset_root [lmap item $reset_tops {lindex $item 2}] $root_x $root_y
  set root [[ord::get_db_block] findInst reset_root]
  [$root findITerm A] connect $reset_net
  global_connect
  foreach buffer $reset_tree_insts {
    $buffer setDoNotTouch 1
    [[$buffer findITerm X] getNet] setDoNotTouch 1
  }
  puts "reset tree: $reset_buffers buffers, [llength $reset_tops] branches under the root, sinks by region [dict map {region items} $regions {llength $items}]"
}

bridge_channels

# spare gates
# Clusters of every kind stand on an even grid east of the SRAM column and
# on the centre line of each channel, so that every flop is within reach of
# each kind. Their inputs are tied low and they are kept from repair.
set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend keepouts [list [jtf_um [$box xMin]] [jtf_um [$box yMin]] [jtf_um [$box xMax]] [jtf_um [$box yMax]]]
  }
}
proc spare_grid {low high pitch} {
  set count [expr {int(ceil(($high - $low) / $pitch))}]
  set step [expr {($high - $low) / $count}]
  set places {}
  for {set i 0} {$i < $count} {incr i} {
    lappend places [expr {$low + $step * ($i + 0.5)}]
  }
  return $places
}
set columns [spare_grid $column_right [jtf_um [$core xMax]] $spare_cluster_pitch]
set channel_columns [spare_grid [jtf_um [$core xMin]] $column_right $spare_cluster_pitch]
set points {}
foreach y [spare_grid [jtf_um [$core yMin]] [jtf_um [$core yMax]] $spare_cluster_pitch] {
  foreach x $columns {
    set blocked 0
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set blocked 1
      }
    }
    if {!$blocked} {
      lappend points [list $x $y]
    }
  }
}
foreach {upper lower} {0 1 2 3} {
  set y [expr {([jtf_um [[[dict get $srams $upper] getBBox] yMin]] + [jtf_um [[[dict get $srams $lower] getBBox] yMax]]) / 2}]
  foreach x $channel_columns {
    lappend points [list $x $y]
  }
}
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set cluster 0
set spares {}
foreach point $points {
  lassign $point x y
  set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie]
  $tie setLocation [jtf_dbu $x] [jtf_dbu $y]
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block spare_${cluster}_low]
  [$tie findITerm L_LO] connect $tie_net
  lappend spares $tie
  set offset -20.0
  foreach name $spare_masters {
    set master [[ord::get_db] findMaster $name]
    set inst [odb::dbInst_create $block $master spare_${cluster}_[regsub {^sg13g2_} $name {}]]
    set offset [expr {$offset + 5.0}]
    $inst setLocation [jtf_dbu [expr {$x + $offset}]] [jtf_dbu $y]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
    lappend spares $inst
  }
  incr cluster
}
global_connect
set_dont_touch [get_cells spare_*]
puts "spare clusters $cluster, spare cells [llength $spares]"

# repair and legalization
# Buffers from repair land on the straight line between their pins, so the
# bridges are looked for again once they are legal.
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $legalize_reach
bridge_channels
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -verbose

# antenna protection at the inputs
# The top sees only the abstract, which carries no antenna figures, so every
# data input gets a diode beside its pin inside the sector.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "core_clk"} {
    continue
  }
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $diode_width)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  set diode [odb::dbInst_create $block $diode_master "antenna_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
puts "input diodes $diodes"

# antenna protection at the SRAM inputs
# The SRAM's own wire behind each input pin already takes part of the
# gate's ratio, and the macro's gate is seen by the checkers only through
# its abstract, so every data, address and control input gets a diode
# beside its pin. The legalization below moves it out of the macro's halo
# to the nearest free site. The clock pins are left to the tree.
set sram_diodes 0
foreach inst [jtf_sram_insts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"
        || [$mterm getName] in {A_CLK A_BIST_CLK}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      jtf_fail "[$inst getName]/[$mterm getName] has no pin shape"
    }
    set diode [odb::dbInst_create $block $diode_master \
      "sram_diode_[$inst getName]_[regsub -all {[^A-Za-z0-9]+} [$mterm getName] _]"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr sram_diodes
  }
}
global_connect
puts "SRAM input diodes $sram_diodes"

detailed_placement -max_displacement $legalize_reach
bridge_channels
detailed_placement -max_displacement $legalize_reach
check_placement -verbose
global_connect
jtf_check_supplies
jtf_check_constraints

# placed timing at the slow corner with OCV and uncertainty
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -max
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -format full_clock_expanded > reports/place_setup_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -sort_by_slack \
  -format end > reports/place_setup_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > reports/place_electrical.rpt
report_design_area

jtf_save 3_place.odb
write_def 3_place.def
