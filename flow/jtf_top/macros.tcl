source $::env(FLOW_DIR)/load.tcl
load_design $::env(BUILD_DIR)/2_1_floorplan.odb

proc snap {value pitch} {
  expr {floor($value / $pitch + 1e-6) * $pitch}
}

set block [ord::get_db_block]
set sector [[ord::get_db] findMaster jtf_sector]
set sector_width [ord::dbu_to_microns [$sector getWidth]]
set sector_height [ord::dbu_to_microns [$sector getHeight]]

# columns and rows of the 2 x 2 arrangement
set west_x [snap $west_strip $x_pitch]
set east_x [expr {$west_x + $sector_width + [snap $vertical_channel $x_pitch]}]
set south_y [snap $south_strip $y_pitch]
set north_y [expr {$south_y + $sector_height + [snap $horizontal_channel $y_pitch]}]

# Clockwise in ring order. The west pair keeps R0 and the east pair turns
# R180, so the SRAM columns stand at the die's west and east sides and every
# map and clock edge faces the vertical channel. A sector's ring index is the
# number in its instance name.
set places {
  0 west_x north_y R0
  1 east_x north_y R180
  2 east_x south_y R180
  3 west_x south_y R0
}
set sectors [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sector} continue
  set name [$inst getName]
  if {![regexp {(\d+)} $name -> index] || [dict exists $sectors $index]} {
    error "cannot tell the ring index of sector instance $name"
  }
  dict set sectors $index $inst
}
if {[lsort [dict keys $sectors]] ne {0 1 2 3}} {
  error "expected four jtf_sector instances numbered 0 to 3"
}
foreach {index column row orientation} $places {
  set inst [dict get $sectors $index]
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu [set $column]] [ord::microns_to_dbu [set $row]]
  $inst setPlacementStatus FIRM
}

# Rows stop short of a sector, so that its edge pins keep their access.
# Above and below a sector the gap is two rows: with one, the last rail lay
# 4.6 um from the north sectors' edge, and where a TopMetal1 strap crosses
# it the strap's via stack closed every layer under the halo pins there,
# which the global router could only pass by an edge of no capacity.
cut_rows -halo_width_x 4.0 -halo_width_y 8.0

# The vertical channel keeps every row when channel_rows is "all" (24 bins,
# buses on 53% of its tracks): with rows only beside the sectors' map and
# clock pins, the buses' repeaters piled up at the channel's foot, where the
# buses turn into the cluster finder. With "pins" (32 bins, 70%) it keeps
# rows only there and where it crosses the horizontal channel, because the
# rails' via stacks would take tracks that the buses need.
proc clear_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set left [ord::microns_to_dbu $x0]
  set right [ord::microns_to_dbu $x1]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [ord::microns_to_dbu $y0] || [$box yMin] >= [ord::microns_to_dbu $y1]} continue
    if {[$box xMax] <= $left || [$box xMin] >= $right} continue
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x [$box xMin]
    set row_end [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set before [expr {($left - $row_x) / $width}]
    if {$before > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient HORIZONTAL $before $width
    }
    set start [expr {$row_x + (($right - $row_x + $width - 1) / $width) * $width}]
    set after [expr {($row_end - $start) / $width}]
    if {$after > 0} {
      odb::dbRow_create $block ${name}_e $site $start $row_y $orient HORIZONTAL $after $width
    }
  }
}
set channel_west [expr {$west_x + $sector_width}]
set bands {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sector} continue
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if {![string match map_* [[$iterm getMTerm] getName]] && [[$iterm getMTerm] getName] ne "core_clk"} continue
    set box [$iterm getBBox]
    lappend low [ord::dbu_to_microns [$box yMin]]
    lappend high [ord::dbu_to_microns [$box yMax]]
  }
  lappend bands [list [expr {[tcl::mathfunc::min {*}$low] - 100}] [expr {[tcl::mathfunc::max {*}$high] + 100}]]
}
if {$channel_rows eq "all"} {
  set bands [list [list $south_y [expr {$north_y + $sector_height}]]]
}
foreach {bottom top} [list $south_y [expr {$south_y + $sector_height}] $north_y [expr {$north_y + $sector_height}]] {
  set keep [lsort -real -index 0 [lmap band $bands {
    expr {[lindex $band 0] < $top && [lindex $band 1] > $bottom ? $band : [continue]}
  }]]
  set from $bottom
  foreach band $keep {
    if {[lindex $band 0] > $from} {
      clear_rows $channel_west $from $east_x [lindex $band 0]
    }
    set from [expr {max($from, [lindex $band 1])}]
  }
  if {$from < $top} {
    clear_rows $channel_west $from $east_x $top
  }
}

set report [open $::env(BUILD_DIR)/reports/2_2_macros.txt w]
foreach inst [lsort [$block getInsts]] {
  if {[[$inst getMaster] getName] ne "jtf_sector"} continue
  set box [$inst getBBox]
  puts $report [format "%s %s at %.2f %.2f to %.2f %.2f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $report

write_db $::env(BUILD_DIR)/2_2_macros.odb
