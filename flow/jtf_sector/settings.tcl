# floorplan
set target_utilization 0.46
set core_margin_x 4.80
set core_margin_y 3.78
set site_width 0.48
set row_height 3.78
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# macros, north to south: SL0 SL1 SL2 SL3
set macro_orientations {R0 MX R0 MX}
# At 24 bins a channel of 130 um overflowed the global route at the south
# channel's mouth (306 overflows after repair, Metal3 and Metal4); 160 um
# routes clean.
set pair_channel 160.0
set macro_halo_x 10.0
set macro_halo_y 6.0
set channel_mouth 40.0
set channel_density 40

# pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_pitch_west 1.26
set pin_pitch_east 2.52

# routing
set signal_layer_bottom Metal2
set signal_layer_top Metal4
set routing_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15}

# scan
set scan_chain_count 8
set scan_chain_limit 500
set synchronizer_first_stage {\.stage1(\[|\$|$)}

# power grid
set rail_width 0.44
set strap_top_width 2.2
set strap_top_pitch 37.8
set strap_top_offset 13.6
set strap_macro_width 2.0
set strap_macro_pitch 20.0
set strap_macro_offset 8.0

# placement
# the platform's list, and the diode, which only the flow places
set dont_use_masters {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set place_density 0.60
# reset tree: eight loads a buffer, as the constraints' fanout limit
set reset_tree 1
set reset_fanout 8
set reset_leaf_master sg13g2_buf_4
set reset_branch_master sg13g2_buf_8
set reset_root_master sg13g2_buf_16
# Repair puts buffers on the straight line between driver and load, which can
# lie deep in the bay or over an SRAM, so legalization may move them far.
set legalize_reach {800 400}
# Clusters stand on even grids that end half a step from each edge, with
# their seven kinds spread 15 um either side of the grid point. A flop at the
# centre of a square of clusters lies one step plus that spread from them
# (Manhattan), which must stay under the 150 um reach with room for
# legalization.
set spare_cluster_pitch 130.0
set spare_masters {sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1}

# release 1.0's floorplan, built at NBINS 32
if {[info exists ::env(NBINS)] && $::env(NBINS) eq "32"} {
  source $::env(FLOW_DIR)/settings_n32.tcl
}
