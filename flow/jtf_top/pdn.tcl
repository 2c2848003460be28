source $::env(FLOW_DIR)/load.tcl
load_design $::env(BUILD_DIR)/2_4_scan.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set outlines [sector_outlines]
set channel_west [ord::dbu_to_microns [lindex [dict get $outlines sw] 2]]
set channel_east [ord::dbu_to_microns [lindex [dict get $outlines se] 0]]
set channel_x [expr {($channel_west + $channel_east) / 2}]
set sector_gap 4.0

# The top's TopMetal1 straps stay off the sectors, whose own TopMetal1 straps
# are their supply pins.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "jtf_sector"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal1] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Ring at the die edge, TopMetal2 on the north and south sides and TopMetal1
# on the west and east. TopMetal2 straps cross the die and the sectors; the
# TopMetal1 straps are cut by the sectors and stand in the strips, with one
# pair in each side strip and none in the vertical channel.
define_pdn_grid -name core -voltage_domains CORE
set ring_offset_x [expr {$core_x - $ring_edge - 2 * $ring_width - $ring_spacing}]
set ring_offset_y [expr {$core_y - $ring_edge - 2 * $ring_width - $ring_spacing}]
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets [list $ring_offset_x $ring_offset_y $ring_offset_x $ring_offset_y]
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# pdngen measures an offset to the centre line of the first strap
set tm1_offset [expr {fmod($channel_east + $sector_gap + $strap_width / 2 - $core_x, $strap_pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $tm1_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2}] -extend_to_core_ring

# The drop analysis takes the sectors' TopMetal1 pins as points, not as
# wires, so the middle of the die is fed from the ring only through the
# TopMetal2 straps and the TopMetal1 beside the sectors. The straps are 20 um
# wide, and each side strip has a second pair (runs/top-rebuild.rst).
set west_pair [expr {[ord::dbu_to_microns [lindex [dict get $outlines sw] 0]] - 35.0}]
set east_pair [expr {[ord::dbu_to_microns [lindex [dict get $outlines se] 2]] + 20.0}]
foreach centre [list $west_pair $east_pair] {
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -number_of_straps 1 -offset [expr {$centre - $core_x}] -extend_to_core_ring
}

# The rows in the vertical channel take their supply from one narrow pair in
# its middle: a strap's via stacks block Metal2 to Metal5 under all its width.
set pair [expr {2 * $channel_strap_width + $channel_strap_spacing}]
add_pdn_stripe -grid core -layer TopMetal1 -width $channel_strap_width -spacing $channel_strap_spacing \
  -pitch [expr {2 * $pair}] -number_of_straps 1 -offset [expr {$channel_x - $pair / 2 + $channel_strap_width / 2 - $core_x}] \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The sectors' supply pins are TopMetal1 straps: the TopMetal2 straps that
# cross them land on them.
define_pdn_grid -name sector -macro -cells jtf_sector -grid_over_pg_pins
add_pdn_connect -grid sector -layers {TopMetal1 TopMetal2}

pdngen

# Five taps per rail on the TopMetal2 ring: three on the north side at a
# quarter, half and three quarters of the width, two on the south side at a
# third and two thirds, each on the middle of its ring line.
set tap_layer [[ord::get_db_tech] findLayer TopMetal2]
set report [open $::env(BUILD_DIR)/reports/2_5_pdn.txt w]
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  set lines {}
  foreach wire [$supply getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tap_layer && [$box getDX] > ([$die xMax] - [$die xMin]) / 2} {
        lappend lines [list [$box yMin] [$box yMax]]
      }
    }
  }
  set lines [lsort -integer -index 0 $lines]
  lassign [lindex $lines 0] south_low south_high
  lassign [lindex $lines end] north_low north_high
  set bterm [odb::dbBTerm_create $supply $net]
  $bterm setSigType [$supply getSigType]
  $bterm setIoType INOUT
  foreach {fraction low high} [list 0.25 $north_low $north_high 0.5 $north_low $north_high \
    0.75 $north_low $north_high [expr {1.0 / 3}] $south_low $south_high [expr {2.0 / 3}] $south_low $south_high] {
    set x [ord::microns_to_dbu [expr {$fraction * $die_width}]]
    set half [expr {($high - $low) / 2}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $tap_layer [expr {$x - $half}] $low [expr {$x + $half}] $high
    $pin setPlacementStatus FIRM
    puts $report [format "%s TopMetal2 %.2f %.2f" $net [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {($low + $high) / 2}]]]
  }
}
close $report

write_db $::env(BUILD_DIR)/2_5_pdn.odb
