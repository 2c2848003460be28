source $::env(COMMON_DIR)/jtf.tcl
source $::env(FLOW_DIR)/settings.tcl

jtf_open 2_2_macros.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [jtf_um [$die xMax]]
set die_height [jtf_um [$die yMax]]
set core [$block getCoreArea]

proc bits {name high {low 0}} {
  set names {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# west and east pins on Metal3 tracks (0.42 um), centred on y
proc place_column {names x y_centre pitch} {
  set y [expr {$y_centre - $pitch * ([llength $names] - 1) / 2.0}]
  foreach name $names {
    set track_y [expr {round($y / 0.42) * 0.42}]
    place_pin -pin_name $name -layer $::pin_layer_horizontal -location [list $x $track_y] \
      -pin_size {0.80 0.26} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

# north and south pins on Metal2 tracks (0.48 um), left to right
proc place_row {names x_first y pitch} {
  set x $x_first
  foreach name $names {
    set track_x [expr {round($x / 0.48) * 0.48}]
    place_pin -pin_name $name -layer $::pin_layer_vertical -location [list $track_x $y] \
      -pin_size {0.26 0.80} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# channel ends on the west edge
set srams {}
foreach inst [jtf_sram_insts] {
  regexp {([0-9]+)} [$inst getName] -> superlayer
  dict set srams $superlayer $inst
}
set channel_north [expr {([jtf_um [[[dict get $srams 0] getBBox] yMin]] + [jtf_um [[[dict get $srams 1] getBBox] yMax]]) / 2}]
set channel_south [expr {([jtf_um [[[dict get $srams 2] getBBox] yMin]] + [jtf_um [[[dict get $srams 3] getBBox] yMax]]) / 2}]

# SL0 and SL1 segments, the frame, the reset, the load port and BIST enter the
# north channel. Load and BIST share one end because bist_en gates the table
# writes combinationally on its way to every A_MEN; split over both channels,
# that path crossed the SRAM column twice.
set north_pins [concat [bits seg_phi 17] [bits seg_valid 1] seg_frame rst_n \
  load_valid load_ready load_kind [bits load_sl 1] [bits load_addr 8] load_half [bits load_data 31] \
  bist_en [bits bist_addr 8] bist_men bist_wen bist_ren bist_data bist_check bist_expect [bits bist_fail 3]]
place_column $north_pins 0 $channel_north $pin_pitch_west

# SL2 and SL3 segments and test enter the south channel
set south_pins [concat [bits seg_phi 35 18] [bits seg_valid 3 2] \
  scan_en test_mode [bits scan_in 7] [bits scan_out 7]]
place_column $south_pins 0 $channel_south $pin_pitch_west

# map and clock on the east edge, the clock in the middle of the map pins
set map_width [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {map_beat\[*}]]
set map_half [expr {($map_width + 1) / 2}]
set map_pins [concat [bits map_beat [expr {$map_half - 1}]] core_clk map_frame [bits map_beat [expr {$map_width - 1}] $map_half]]
place_column $map_pins $die_width [expr {$die_height / 2}] $pin_pitch_east

# Halo pins over the road array, one group of twelve for each curvature column.
# halo_prev_in[k] on the south edge lies under halo_next_out[k] on the north
# edge, and halo_prev_out[j] under halo_next_in[j], so sectors stacked in one
# orientation meet straight across the channel.
set array_left [expr {[jtf_um [[[dict get $srams 0] getBBox] xMax]] + $macro_halo_x + 20.0}]
set array_right [expr {[jtf_um [$core xMax]] - 20.0}]
set north_halo {}
set south_halo {}
for {set curvature 0} {$curvature < 16} {incr curvature} {
  for {set superlayer 0} {$superlayer < 4} {incr superlayer} {
    set bit [expr {4 * $curvature + $superlayer}]
    lappend north_halo "halo_next_out\[$bit\]" "halo_next_out\[[expr {64 + $bit}]\]" "halo_next_in\[$bit\]"
    lappend south_halo "halo_prev_in\[$bit\]" "halo_prev_in\[[expr {64 + $bit}]\]" "halo_prev_out\[$bit\]"
  }
}
set halo_pitch [expr {floor(($array_right - $array_left) / [llength $north_halo] / 0.48) * 0.48}]
set halo_first [expr {($array_left + $array_right - $halo_pitch * ([llength $north_halo] - 1)) / 2}]
place_row $north_halo $halo_first $die_height $halo_pitch
place_row $south_halo $halo_first 0 $halo_pitch
puts [format "halo pins from x %.2f at a pitch of %.2f um" $halo_first $halo_pitch]

# every port placed, on its side
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  jtf_fail "ports without a pin: [lrange $unplaced 0 9]"
}

jtf_save 2_3_pins.odb
