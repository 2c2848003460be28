# scan chains of the top's own flops
# Chains 32 to 39 at the south edge. A chain holds flops of one clock and
# edge only, since the kit has no lockup latch in this flow: each clock gets
# chains in proportion to its flops, and falling-edge flops lead their clock's
# chain so that every bit moves one place an edge pair. Flops are ordered
# along a serpentine of horizontal bands, and no chain ends on the first
# stage of a synchronizer.
set block [ord::get_db_block]
set first_top_chain 32
set top_chain_count 8
set scan_chain_limit 500
set band 40.0
set synchronizer_first_stage {\.stage1(\\?\[|\$|$)}
# The top's constraints time each chain's ports against its chain's clock
# in shift, and name these chains so.
set constrained_chain_clocks {32 core_clk 33 core_clk 34 core_clk 35 core_clk 36 core_clk 37 core_clk 38 fab_clk 39 tck}

proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [list [[lindex $ports 0] getName] $inverted]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set master [[$driver getInst] getMaster]
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return {}
    }
    if {[string match sg13g2_inv* [$master getName]]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf* [$master getName]]} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# the top's own scan flops by clock and edge, sector flops being inside the macros
set groups [dict create]
set unclocked {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] eq "NULL" || [[$inst getMaster] isBlock]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {![llength $source]} {
    lappend unclocked [$inst getName]
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {int([ord::dbu_to_microns $y] / $band)}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend groups [lindex $source 0] [list [lindex $source 1] $row $key [$inst getName] $inst]
}
if {[llength $unclocked]} {
  error "scan flops with no clock port behind buffers: [llength $unclocked], the first [lindex $unclocked 0]"
}

# one chain for each clock, then the rest to the clock whose chains are longest
if {[dict size $groups] > $top_chain_count} {
  error "[dict size $groups] clocks need more than $top_chain_count chains"
}
set shares [dict create]
dict for {clock flops} $groups {
  dict set shares $clock 1
}
for {set given [dict size $groups]} {$given < $top_chain_count} {incr given} {
  set longest ""
  set longest_length 0
  dict for {clock flops} $groups {
    set length [expr {double([llength $flops]) / [dict get $shares $clock]}]
    if {$length > $longest_length} {
      set longest $clock
      set longest_length $length
    }
  }
  dict incr shares $longest
}

set scan_enable [[$block findBTerm scan_en] getNet]

# Each chain port gets a buffer of its own beside the pin, as the other
# switching ports got from buffer_ports: that ran before the chains existed,
# when these scan_in ports had no load and the scan_out ports a tie. The
# legaliser puts the buffers on rows after the stitching.
set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set core_box [$block getCoreArea]
proc port_buffer {name port input output} {
  set inst [odb::dbInst_create [ord::get_db_block] $::port_buffer_master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set pin [$port getBBox]
  set x [expr {max([$::core_box xMin], min([$::core_box xMax] - [$::port_buffer_master getWidth], \
    ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$::core_box yMin], min([$::core_box yMax] - [$::port_buffer_master getHeight], \
    ([$pin yMin] + [$pin yMax]) / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
set port_buffers 0
set report [open $::env(BUILD_DIR)/reports/scan_chains.txt w]
set chain $first_top_chain
set chain_lengths {}
foreach clock [lsort [dict keys $groups]] {
  # falling edge first, then the serpentine
  set flops [lsort -integer -decreasing -index 0 \
    [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 3 [dict get $groups $clock]]]]]
  set pieces [dict get $shares $clock]
  set length [expr {int(ceil(double([llength $flops]) / $pieces))}]
  if {$length > $scan_chain_limit} {
    error "$clock needs chains of $length flops, over $scan_chain_limit"
  }
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set members [lmap item [lrange $flops [expr {$piece * $length}] [expr {($piece + 1) * $length - 1}]] {lindex $item 4}]
    set keep [llength $members]
    while {$keep > 0 && [regexp $synchronizer_first_stage [[lindex $members [expr {$keep - 1}]] getName]]} {
      incr keep -1
    }
    if {$keep == 0} {
      error "chain $chain holds synchronizer first stages only"
    }
    if {$keep < [llength $members]} {
      set members [concat [lreplace $members [expr {$keep - 1}] [expr {$keep - 1}]] [lindex $members [expr {$keep - 1}]]]
    }
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {[$port getNet] eq "NULL"} {
      $port connect [odb::dbNet_create $block "scan_in_${chain}_port"]
    }
    set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    port_buffer "scan_in_${chain}_buffer" $port [$port getNet] $previous
    incr port_buffers
    foreach inst $members {
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
        $q connect $net
      }
      set previous [$q getNet]
      puts $report "$chain $clock [$inst getName]"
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
    $port disconnect
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
    set port_net [odb::dbNet_create $block "scan_out_${chain}_port"]
    $port connect $port_net
    port_buffer "scan_out_${chain}_buffer" $port $previous $port_net
    incr port_buffers
    if {[dict get $constrained_chain_clocks $chain] ne $clock} {
      error "chain $chain comes out on $clock, and the constraints time its ports against [dict get $constrained_chain_clocks $chain]"
    }
    lappend chain_lengths "$chain:$clock:[llength $members]"
    incr chain
  }
}
close $report
puts "top scan chains $chain_lengths, port buffers $port_buffers"
