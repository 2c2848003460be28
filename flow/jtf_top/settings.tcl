# floorplan: strips around the 2 x 2 sectors, and the channels between them
set west_strip 150.0
set east_strip 160.0
set south_strip 300.0
set north_strip 140.0
set vertical_channel 60.0
set horizontal_channel 60.0
set core_margin 52.0
set channel_rows all

# routing grid of Metal1 to Metal5, on which the sectors and pins are put
set x_pitch 0.48
set y_pitch 0.42
set row_height 3.78
set signal_layers Metal2-Metal5

# power: ring at the die edge, straps across the die and in the strips
set ring_width 20.0
set ring_spacing 5.0
set ring_edge 5.0
set strap_width 10.0
set tm2_strap_width 20.0
set strap_spacing 5.0
set strap_pitch 100.0
set channel_strap_width 2.0
set channel_strap_spacing 2.0

# placement: the repairs hold slews well under the library's 2.5 ns, which
# weak gates on the cluster block's long nets reach. The limit was 0.75 ns
# on the platform's wire estimates; on the corner-scaled ones, a third
# higher in capacitance, 1.0 ns asks for the same repeaters, where 0.75 ns
# put 528 in the vertical channel (364 cells before) and overflowed the
# global router at the channels' cross.
set place_density 0.45
set strip_density 0.60
set repair_slew 1.0

# The cluster block is wire-bound: at 74% its rows overflowed the router on
# every layer, so it is sized for about half that before repair. At NBINS 24
# the map receivers and repeaters packed the rows beside the channel's mouth
# full, with the router's tracks there 90% used or more; a lower density, a
# narrower mouth for the 132 map wires, a lower placement target and rows
# for the repeaters along the whole vertical channel spread them
# (runs/top-floorplan-24.rst).
set cluster_density 0.34
set mouth_width 100.0
set mouth_depth 90.0

# release 1.0's floorplan, built at NBINS 32
if {[info exists ::env(NBINS)] && $::env(NBINS) eq "32"} {
  source $::env(FLOW_DIR)/settings_n32.tcl
}
