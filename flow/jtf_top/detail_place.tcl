source $::env(FLOW_DIR)/load.tcl
set ::SDC_SCAN_FREE 1
load_design $::env(BUILD_DIR)/3_1_gpl.odb
set_max_transition $repair_slew [current_design]

# The strips held global placement. The legaliser fails on regions as full
# as the cluster block (DPL-0017), so it works without them and moves each
# cell by 30 um at most.
set block [ord::get_db_block]
set places [dict create]
foreach region [$block getRegions] {
  set boxes [$region getBoundaries]
  dict set places [$region getName] [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
    [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# legal placement, setup repair on it, and a second legalisation
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
move_off_sectors
detailed_placement

# Setup repair strings rows of sg13g2_buf_1 along short wires, up to 26 in
# series on one critical path (2.8 ns). Chains of four or more go; repair
# then rebuffers their nets for slew and resizes gates, without new chains.
proc chain_head {inst} {
  set net [[$inst findITerm A] getNet]
  if {[llength [$net getITerms]] != 2} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
      return 0
    }
  }
  return 1
}
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]] || ![chain_head $inst]} continue
  set chain [list [$inst getName]]
  set current $inst
  while {1} {
    set loads [lmap iterm [[[$current findITerm X] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
    }]
    if {[llength $loads] != 1 || ![string match rebuffer* [[lindex $loads 0] getName]]} break
    set current [lindex $loads 0]
    lappend chain [$current getName]
  }
  if {[llength $chain] >= 4} {
    lappend chained {*}$chain
  }
}
if {[llength $chained]} {
  remove_buffers {*}$chained
}
estimate_parasitics -placement
repair_design
move_off_sectors
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffering
detailed_placement
optimize_mirroring
check_placement -verbose

source $::env(FLOW_DIR)/scan_stitch.tcl
# the chain ports' buffers onto rows
detailed_placement

# A chain's last flop drives its scan_out buffer on the south edge, up to
# 4 mm away: unrepaired, that net put 1 pF on the Q of pt_out[20] at NBINS
# 24, 0.84 ns short to its port. So the chain nets get repair too.
estimate_parasitics -placement
repair_design
move_off_sectors
detailed_placement
check_placement -verbose

# utilization of each strip, block and channel, by cell centres
set core [$block getCoreArea]
set outlines [sector_outlines]
lassign [dict get $outlines sw] west_edge south_edge column_end south_top
lassign [dict get $outlines ne] east_edge north_bottom east_end north_edge
dict set places north [list [$core xMin] $north_edge [$core xMax] [$core yMax]]
dict set places south_east [list [lindex [dict get $places cluster] 2] [$core yMin] [$core xMax] $south_edge]
dict set places vertical_channel [list $column_end $south_edge $east_edge $north_edge]
dict set places horizontal_channel [list $west_edge $south_top $east_end $north_bottom]
foreach place [dict keys $places] {
  dict set cells $place 0
  dict set area $place 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  dict for {place box} $places {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict incr cells $place
      dict set area $place [expr {[dict get $area $place] + double([$master getWidth]) * [$master getHeight]}]
      break
    }
  }
}
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict for {place limits} $places {
    lassign $limits x0 y0 x1 y1
    set width [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$width > 0 && $height > 0} {
      set before [expr {[dict exists $rows $place] ? [dict get $rows $place] : 0}]
      dict set rows $place [expr {$before + double($width) * $height}]
    }
  }
}
set report [open $::env(BUILD_DIR)/reports/3_2_place.txt w]
puts $report "place               cells   cell um2    row um2  utilization"
dict for {place count} $cells {
  set row_area [expr {[dict exists $rows $place] ? [dict get $rows $place] : 0}]
  puts $report [format "%-18s %6d %10.0f %10.0f  %6.1f%%" $place $count [expr {[dict get $area $place] / 1e6}] \
    [expr {$row_area / 1e6}] [expr {$row_area > 0 ? 100.0 * [dict get $area $place] / $row_area : 0}]]
}
close $report

write_db $::env(BUILD_DIR)/3_2_place.odb
