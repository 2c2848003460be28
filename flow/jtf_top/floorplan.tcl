source $::env(FLOW_DIR)/load.tcl
load_design $::env(BUILD_DIR)/1_synth.v

# Yosys buffers go: placement buffers the nets that need it.
remove_buffers

# one tie cell for each constant input, since a shared one would span the die
repair_tie_fanout */sg13g2_tiehi/L_HI
repair_tie_fanout */sg13g2_tielo/L_LO

proc snap {value pitch} {
  expr {floor($value / $pitch + 1e-6) * $pitch}
}

# die from the sector outline, the two channels and the four strips
set sector [[ord::get_db] findMaster jtf_sector]
set sector_width [ord::dbu_to_microns [$sector getWidth]]
set sector_height [ord::dbu_to_microns [$sector getHeight]]
set die_width [expr {[snap $west_strip $x_pitch] + 2 * $sector_width + [snap $vertical_channel $x_pitch] + [snap $east_strip $x_pitch]}]
set die_height [expr {[snap $south_strip $y_pitch] + 2 * $sector_height + [snap $horizontal_channel $y_pitch] + [snap $north_strip $y_pitch]}]
set margin_x [snap $core_margin $x_pitch]
set margin_y [snap $core_margin $row_height]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set report [open $::env(BUILD_DIR)/reports/2_1_floorplan.txt w]
puts $report [format "sector %.2f x %.2f um" $sector_width $sector_height]
puts $report [format "die %.2f x %.2f um = %.2f + 2 x %.2f + %.2f + %.2f by %.2f + 2 x %.2f + %.2f + %.2f" \
  $die_width $die_height [snap $west_strip $x_pitch] $sector_width [snap $vertical_channel $x_pitch] [snap $east_strip $x_pitch] \
  [snap $south_strip $y_pitch] $sector_height [snap $horizontal_channel $y_pitch] [snap $north_strip $y_pitch]]
puts $report [format "instances %d, cells of the top %d" [llength [get_cells *]] [expr {[llength [get_cells *]] - 4}]]
close $report

write_db $::env(BUILD_DIR)/2_1_floorplan.odb
