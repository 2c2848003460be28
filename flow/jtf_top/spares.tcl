source $::env(FLOW_DIR)/load.tcl
load_design $::env(BUILD_DIR)/4_1_cts.odb
set block [ord::get_db_block]

# spare gates
# Clusters of every kind stand on lattice points, picked one at a time where
# they reach the most flops that no cluster reaches yet, until every flop is
# reached. The kinds stand side by side within spare_spread of the point, so
# the reach used for the search is the limit less that spread and the
# legaliser's move.
set spare_reach 150.0
set spare_spread 15.0
set spare_move 15.0
set spare_lattice 20.0
set spare_masters {sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1}
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
    lassign [[$inst findITerm CLK] getAvgXY] - x y
    lappend flops [list $x $y]
  }
}
set reach [ord::microns_to_dbu [expr {$spare_reach - $spare_spread - $spare_move}]]
set pitch [ord::microns_to_dbu $spare_lattice]
set steps [expr {$reach / $pitch}]
set reached_by [dict create]
set index 0
foreach flop $flops {
  lassign $flop x y
  set x0 [expr {($x / $pitch) * $pitch}]
  set y0 [expr {($y / $pitch) * $pitch}]
  for {set i [expr {-$steps - 1}]} {$i <= $steps + 1} {incr i} {
    for {set j [expr {-$steps - 1}]} {$j <= $steps + 1} {incr j} {
      set px [expr {$x0 + $i * $pitch}]
      set py [expr {$y0 + $j * $pitch}]
      if {abs($px - $x) + abs($py - $y) <= $reach} {
        dict lappend reached_by [list $px $py] $index
      }
    }
  }
  incr index
}
set open_flops [dict create]
for {set i 0} {$i < [llength $flops]} {incr i} {
  dict set open_flops $i 1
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
  foreach i [dict get $reached_by $best] {
    dict unset open_flops $i
  }
  dict unset reached_by $best
  lappend points $best
}

set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set cluster 0
foreach point $points {
  lassign $point x y
  set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block spare_${cluster}_low]
  [$tie findITerm L_LO] connect $tie_net
  set offset [expr {-[ord::microns_to_dbu $spare_spread]}]
  set step [expr {2 * [ord::microns_to_dbu $spare_spread] / [llength $spare_masters]}]
  foreach name $spare_masters {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $name] spare_${cluster}_[regsub {^sg13g2_} $name {}]]
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + $step}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
  }
  incr cluster
}
global_connect
move_off_sectors
detailed_placement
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
