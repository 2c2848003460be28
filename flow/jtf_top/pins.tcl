source $::env(FLOW_DIR)/load.tcl
load_design $::env(BUILD_DIR)/2_2_macros.odb

set block [ord::get_db_block]
set outlines [dict map {side box} [sector_outlines] {lmap value $box {ord::dbu_to_microns $value}}]
lassign [dict get $outlines sw] west_x south_y column_end south_top
lassign [dict get $outlines nw] - north_y - north_top
lassign [dict get $outlines ne] east_x - - -
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set channel_y [expr {($south_top + $north_y) / 2}]

proc bus {name from to} {
  set bits {}
  for {set i $from} {$i <= $to} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Each group of pins stays together and in bit order, over the part of the
# edge where its register or its sector is.
proc pin_group {side from to names} {
  set_io_pin_constraint -group -order -region $side:[format %.2f $from]-[format %.2f $to] -pin_names $names
}

proc lanes {sector} {
  concat [bus seg_phi [expr {36 * $sector}] [expr {36 * $sector + 35}]] \
    [bus seg_valid [expr {4 * $sector}] [expr {4 * $sector + 3}]]
}

# West: segment lanes next to the sector they feed, or at the end of the
# strip they take east; the pass-through bus and core_clk at the mouth of the
# horizontal channel.
pin_group left 80 [expr {$south_y - 40}] [lanes 2]
pin_group left [expr {$south_y + 300}] [expr {$south_top - 300}] [lanes 3]
pin_group left [expr {$channel_y - 100}] [expr {$channel_y - 2}] [concat [bus pt_in 0 79] core_rst_n]
pin_group left [expr {$channel_y - 2}] [expr {$channel_y + 2}] core_clk
pin_group left [expr {$channel_y + 2}] [expr {$channel_y + 100}] [concat seg_frame [bus pt_in 80 159]]
pin_group left [expr {$north_y + 300}] [expr {$north_top - 300}] [lanes 0]
pin_group left [expr {$north_top + 20}] [expr {$die_height - 80}] [lanes 1]

# East: the pass-through bus leaves where it crosses, candidates low on the
# edge beside the south strip.
pin_group right [expr {$channel_y - 100}] [expr {$channel_y + 100}] [bus pt_out 0 159]
pin_group right [expr {$south_y + 100}] [expr {$south_y + 400}] [concat [bus cand_data 0 95] cand_frame]

# South: scan chains beside the sectors they reach; JTAG, test controls and
# the AHB-Lite port west of the cluster block, beside the control logic.
pin_group bottom 100 380 [concat [bus scan_in 24 31] [bus scan_out 24 31] [bus scan_in 0 7] [bus scan_out 0 7]]
pin_group bottom 400 650 [concat {tck trst_n tms tdi tdo test_mode scan_en} [bus scan_in 32 39] [bus scan_out 32 39]]

# The AHB-Lite pins stand ten tracks apart from 670 um on: packed as a group,
# three or more shared a gcell at the edge, which holds two vertical routes.
set ahb_pins [concat {fab_clk fab_rst_n ahb_hsel ahb_hready ahb_hwrite} [bus ahb_htrans 0 1] [bus ahb_hsize 0 2] \
  [bus ahb_haddr 0 16] [bus ahb_hwdata 0 31] {ahb_hreadyout ahb_hresp} [bus ahb_hrdata 0 31]]
set x 670.08
foreach name $ahb_pins {
  place_pin -pin_name $name -layer Metal2 -location [list $x 0.36] -pin_size {0.20 0.72}
  set x [expr {$x + 10 * $x_pitch}]
}
pin_group bottom [expr {$die_width - 600}] [expr {$die_width - 200}] \
  [concat [bus scan_in 8 15] [bus scan_out 8 15] [bus scan_in 16 23] [bus scan_out 16 23]]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks -corner_avoidance 60

set report [open $::env(BUILD_DIR)/reports/2_3_pins.txt w]
set counts [dict create]
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  set side [expr {$x <= 1 ? "west" : $x >= $die_width - 1 ? "east" : $y <= 1 ? "south" : $y >= $die_height - 1 ? "north" : "inside"}]
  dict incr counts $side
}
dict for {side count} $counts {
  puts $report "$side $count"
}
close $report

write_db $::env(BUILD_DIR)/2_3_pins.odb
