# routing: a tenth of each layer kept back, but none of the vertical layers
# inside the vertical channel and its two ends
set route_adjustments {Metal2 0.0 Metal3 0.1 Metal4 0.0 Metal5 0.1}
set route_strip_adjustment 0.1
# distance of those regions from the die's edges and the east sectors (um)
set route_region_edge_gap 10.0
set route_slew_margin 30
set route_cap_margin 20
# The rebuilt top read +0.056 ns of setup slack at the end of the global
# route stage and -0.477 ns once routed and extracted, on the cluster
# finder's lane select. The repair on routed lengths keeps 0.3 ns of that
# gap back; the rest is left to the ECO on extracted wires, since a larger
# margin repairs most of the crowded cluster block.
set route_setup_margin 0.3
set route_hold_margin 0.10
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set eco_hold_margin 0.02

# Routing layers and their capacity. The vertical channel's buses need every
# Metal2 and Metal4 track there and where they leave it at its ends, and
# straight bus wires route at full use, so only the die west and east of
# the channel keeps back a share of the vertical layers.
proc set_route_capacity {} {
  set_routing_layers -signal $::signal_layers -clock $::signal_layers
  foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set outlines [sector_outlines]
  lassign [dict get $outlines sw] - - column_end -
  lassign [dict get $outlines se] column_east south_edge - -
  lassign [dict get $outlines ne] - - east_strip -
  # A region's border gcells get part of its reduction, and on an edge that
  # has no capacity the router wraps the result to 65,5xx tracks (GRT-0114).
  # With the final sector's outline, a region from the east sectors' west
  # edge to the die's east edge wrapped 444 edges of one column, a false
  # vertical route the height of the die. The east regions now end away
  # from the sectors and the die's edges: one over the south strip from
  # inside the channel's mouth, one over the whole east strip. Where two
  # regions meet, the border gcells are reduced twice: a border across the
  # foot of the east strip left 2 vertical tracks a gcell where every east
  # port's wire turns north (196 overflows), so the two meet on a vertical
  # border, which crosses no vertical route.
  set gap [ord::microns_to_dbu $::route_region_edge_gap]
  set x0 [expr {[$die xMin] + $gap}]
  set x1 [expr {[$die xMax] - $gap}]
  set y1 [expr {[$die yMax] - $gap}]
  set south_top [expr {$south_edge - $gap}]
  set strip_west [expr {$east_strip + $gap / 2}]
  set boxes [list \
    [list $x0 [$die yMin] $column_end $y1] \
    [list [expr {$column_east + $gap}] [$die yMin] $strip_west $south_top] \
    [list $strip_west [$die yMin] $x1 $y1]]
  foreach box $boxes {
    set microns [lmap value $box {ord::dbu_to_microns $value}]
    foreach layer {Metal2 Metal4} {
      set_global_routing_region_adjustment $microns -layer $layer -adjustment $::route_strip_adjustment
    }
  }
}
