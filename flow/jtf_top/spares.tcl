source $::env(FLOW_DIR)/load.tcl
load_design $::env(BUILD_DIR)/4_1_cts.odb
set block [ord::get_db_block]

# spare gates
# Clusters of every kind stand on lattice points, picked one at a time where
# they reach the most flops that no cluster reaches yet, until every flop is
# reached. The kinds stand side by side within spare_spread of the point, so
# the reach used for the search is the limit less that spread and a margin
# for the cells that a later repair moves.
set spare_reach 150.0
set spare_spread 15.0
set spare_margin 10.0
set spare_lattice 20.0
set spare_masters {sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1}
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
    lassign [[$inst findITerm CLK] getAvgXY] - x y
    lappend flops [list $x $y]
  }
}
set reach [ord::microns_to_dbu [expr {$spare_reach - $spare_spread - $spare_margin}]]
set pitch [ord::microns_to_dbu $spare_lattice]
set steps [expr {$reach / $pitch}]

# No point lies where its cluster cannot stand: off the core, over a sector
# or over the channel mouth's placement blockage, each widened by the
# kinds' spread. A point in the mouth had its gates moved 88 um by the
# legaliser, and a flop was left 176.8 um from a spare.
set core [$block getCoreArea]
set widen [ord::microns_to_dbu $spare_spread]
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keep_out [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend keep_out [$blockage getBBox]
}
# and only where a row runs under the point and the spread on either side
# (the vertical channel has no rows between its foot and 869 um)
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc spare_point_free {px py} {
  upvar #0 keep_out keep_out widen widen core core row_spans row_spans row_height row_height
  if {$px < [$core xMin] + $widen || $px > [$core xMax] - $widen || $py < [$core yMin] || $py > [$core yMax]} {
    return 0
  }
  set row_y [expr {[$core yMin] + (($py - [$core yMin]) / $row_height) * $row_height}]
  if {![dict exists $row_spans $row_y]} {
    return 0
  }
  set under 0
  foreach span [dict get $row_spans $row_y] {
    lassign $span x0 x1
    if {$px - $widen >= $x0 && $px + $widen <= $x1} {
      set under 1
    }
  }
  if {!$under} {
    return 0
  }
  foreach box $keep_out {
    if {$px >= [$box xMin] - $widen && $px <= [$box xMax] + $widen \
        && $row_y + $row_height > [$box yMin] && $row_y < [$box yMax]} {
      return 0
    }
  }
  return 1
}

# lattice points that cover the given flops, picked greedily
proc spare_cover {indices} {
  upvar #0 flops flops pitch pitch steps steps reach reach
  set reached_by [dict create]
  foreach index $indices {
    lassign [lindex $flops $index] x y
    set x0 [expr {($x / $pitch) * $pitch}]
    set y0 [expr {($y / $pitch) * $pitch}]
    for {set i [expr {-$steps - 1}]} {$i <= $steps + 1} {incr i} {
      for {set j [expr {-$steps - 1}]} {$j <= $steps + 1} {incr j} {
        set px [expr {$x0 + $i * $pitch}]
        set py [expr {$y0 + $j * $pitch}]
        if {abs($px - $x) + abs($py - $y) <= $reach && [spare_point_free $px $py]} {
          dict lappend reached_by [list $px $py] $index
        }
      }
    }
  }
  set open_flops [dict create]
  foreach index $indices {
    dict set open_flops $index 1
  }
  set points {}
  while {[dict size $open_flops]} {
    set best ""
    set best_count 0
    dict for {point reached} $reached_by {
      set count 0
      foreach i $reached {
        if {[dict exists $open_flops $i]} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $point
        set best_count $count
      }
    }
    if {$best eq ""} {
      error "[dict size $open_flops] flops have no free lattice point within reach"
    }
    foreach i [dict get $reached_by $best] {
      dict unset open_flops $i
    }
    dict unset reached_by $best
    lappend points $best
  }
  return $points
}

# one cluster of every kind and its tie cell at each point, side by side in
# the row under the point on the site grid, and held there: the legaliser
# moves the cells around them instead, since where the rows are full it had
# moved a cluster's gates up to 177 um away from its point
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set cluster 0
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
proc spare_row {px py} {
  upvar #0 block block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$py >= [$box yMin] && $py < [$box yMax] && $px >= [$box xMin] && $px < [$box xMax]} {
      return $row
    }
  }
  return ""
}
set spare_rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      dict lappend spare_rows [$row_box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}
proc spare_taken {row_y} {
  if {[dict exists $::spare_rows $row_y]} {
    return [dict get $::spare_rows $row_y]
  }
  return {}
}
proc spare_place {points} {
  upvar #0 block block tie_master tie_master cluster cluster spare_masters spare_masters site_width site_width
  foreach point $points {
    lassign $point px py
    set row [spare_row $px $py]
    if {$row eq ""} {
      error "no row under the spare point [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]"
    }
    lassign [$row getOrigin] row_x row_y
    set masters [list $tie_master]
    set width 0
    foreach name $spare_masters {
      lappend masters [[ord::get_db] findMaster $name]
    }
    foreach master $masters {
      incr width [$master getWidth]
    }
    set x [expr {$row_x + (($px - $width / 2 - $row_x) / $site_width) * $site_width}]
    set row_end [[$row getBBox] xMax]
    set x [expr {min(max($x, $row_x), $row_x + (($row_end - $width - $row_x) / $site_width) * $site_width)}]
    # clear of the clusters and fixed cells already in the row
    set moved 1
    while {$moved} {
      set moved 0
      foreach taken [spare_taken $row_y] {
        lassign $taken x0 x1
        if {$x < $x1 && $x + $width > $x0} {
          set x [expr {$row_x + (($x1 - $row_x + $site_width - 1) / $site_width) * $site_width}]
          set moved 1
        }
      }
    }
    if {$x + $width > $row_end} {
      error "no room in the row for the spare cluster at [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]"
    }
    dict lappend ::spare_rows $row_y [list $x [expr {$x + $width}]]
    set tie_net [odb::dbNet_create $block spare_${cluster}_low]
    foreach master $masters {
      if {$master eq $tie_master} {
        set inst [odb::dbInst_create $block $master spare_${cluster}_tie]
        [$inst findITerm L_LO] connect $tie_net
      } else {
        set inst [odb::dbInst_create $block $master spare_${cluster}_[regsub {^sg13g2_} [$master getName] {}]]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            $iterm connect $tie_net
          }
        }
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
    }
    incr cluster
  }
}

# spares of each kind, after legalisation
proc spare_kinds {} {
  upvar #0 block block
  set kinds [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_[0-9]+_(.*)$} [$inst getName] -> kind] && $kind ne "tie"} {
      lassign [$inst getLocation] x y
      dict lappend kinds $kind [list $x $y]
    }
  }
  return $kinds
}

# the flops that some kind does not reach, after legalisation
proc spare_unreached {} {
  upvar #0 flops flops spare_reach spare_reach
  set limit [ord::microns_to_dbu $spare_reach]
  set kinds [spare_kinds]
  set missed {}
  set index 0
  foreach flop $flops {
    lassign $flop x y
    dict for {kind places} $kinds {
      set nearest -1
      foreach place $places {
        lassign $place px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $limit} {
        lappend missed $index
        break
      }
    }
    incr index
  }
  return $missed
}

# Should the legaliser still leave a flop out of reach, that flop gets a
# cluster of its own, for at most three rounds.
set indices {}
for {set i 0} {$i < [llength $flops]} {incr i} {
  lappend indices $i
}
for {set round 1} {$round <= 3} {incr round} {
  spare_place [spare_cover $indices]
  global_connect
  detailed_placement
  set indices [spare_unreached]
  puts "spare round $round: $cluster clusters, [llength $indices] flops out of reach"
  if {![llength $indices]} break
}
set_dont_touch [get_cells spare_*]
check_placement -verbose

# every flop against the nearest spare of each kind, after legalisation
set kinds [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_(.*)$} [$inst getName] -> kind] && $kind ne "tie"} {
    lassign [$inst getLocation] x y
    dict lappend kinds $kind [list $x $y]
  }
}
set worst 0
set spares 0
dict for {kind places} $kinds {
  incr spares [llength $places]
  foreach flop $flops {
    lassign $flop x y
    set nearest -1
    foreach place $places {
      lassign $place px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    set worst [expr {max($worst, $nearest)}]
  }
}
set instances [llength [$block getInsts]]
set report [open $::env(BUILD_DIR)/reports/4_2_spares.txt w]
puts $report [format "spare clusters %d, spare gates %d of %d instances (%.2f%%)" $cluster $spares $instances \
  [expr {100.0 * $spares / $instances}]]
puts $report [format "farthest flop from a spare of some kind %.1f um (Manhattan), limit %.1f um" \
  [ord::dbu_to_microns $worst] $spare_reach]
close $report
if {$worst > [ord::microns_to_dbu $spare_reach]} {
  error [format "a flop lies %.1f um from its nearest spare of some kind" [ord::dbu_to_microns $worst]]
}

write_db $::env(BUILD_DIR)/4_2_spares.odb
