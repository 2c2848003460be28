# The global router leaves its use and capacity of every gcell in the
# database. A gcell's use counts its blocked tracks too, so the sectors read
# full and are left out, as is a layer that is full in a gcell where no net
# has a guide on it (the via stacks under the TopMetal1 straps).
proc sector_overlap {sectors x0 y0 x1 y1} {
  foreach box $sectors {
    lassign $box sx0 sy0 sx1 sy1
    if {$x0 >= $sx0 && $x1 <= $sx1 && $y0 >= $sy0 && $y1 <= $sy1} {
      return whole
    }
    if {$x0 < $sx1 && $x1 > $sx0 && $y0 < $sy1 && $y1 > $sy0} {
      return part
    }
  }
  return none
}

# the first 15 windows of a list, none within 6 gcells of one listed before
proc list_windows {report windows xs ys} {
  set listed {}
  foreach window $windows {
    lassign $window ratio cells i j
    set near 0
    foreach other $listed {
      if {abs([lindex $other 0] - $i) < 6 && abs([lindex $other 1] - $j) < 6} {
        set near 1
      }
    }
    if {$near} continue
    lappend listed [list $i $j]
    puts $report [format "x %7.1f to %7.1f, y %7.1f to %7.1f  %5.1f%%  %5.1f%%" \
      [ord::dbu_to_microns [lindex $xs $i]] [ord::dbu_to_microns [lindex $xs [expr {$i + 3}]]] \
      [ord::dbu_to_microns [lindex $ys $j]] [ord::dbu_to_microns [lindex $ys [expr {$j + 3}]]] \
      [expr {100 * $ratio}] [expr {100 * $cells}]]
    if {[llength $listed] == 15} break
  }
}

proc write_congestion_map {name} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  set xs [concat [$grid getGridX] [$die xMax]]
  set ys [concat [$grid getGridY] [$die yMax]]
  set columns [expr {[llength $xs] - 1}]
  set rows [expr {[llength $ys] - 1}]
  set sectors [dict values [sector_outlines]]

  # cell area by gcell, from each cell's centre
  set cell_area [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set i [expr {max(0, min($columns - 1, [lsearch -sorted -integer -bisect $xs $x]))}]
    set j [expr {max(0, min($rows - 1, [lsearch -sorted -integer -bisect $ys $y]))}]
    dict set cell_area $i,$j [expr {([dict exists $cell_area $i,$j] ? [dict get $cell_area $i,$j] : 0.0) \
      + double([$master getWidth]) * [$master getHeight]}]
  }

  # layers on which a net has a guide, by gcell
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      set i0 [lsearch -sorted -integer -bisect $xs [$box xMin]]
      set i1 [lsearch -sorted -integer -bisect $xs [expr {[$box xMax] - 1}]]
      set j0 [lsearch -sorted -integer -bisect $ys [$box yMin]]
      set j1 [lsearch -sorted -integer -bisect $ys [expr {[$box yMax] - 1}]]
      for {set i $i0} {$i <= $i1} {incr i} {
        for {set j $j0} {$j <= $j1} {incr j} {
          set routed($layer,$i,$j) 1
        }
      }
    }
  }

  # use over capacity of each gcell, horizontal (Metal3, Metal5) and vertical
  # (Metal2, Metal4)
  set horizontal [lmap layer_name {Metal3 Metal5} {$tech findLayer $layer_name}]
  set vertical [lmap layer_name {Metal2 Metal4} {$tech findLayer $layer_name}]
  set map [open $::env(BUILD_DIR)/reports/${name}_congestion_map.txt w]
  puts $map "# x0 y0 x1 y1 (um), horizontal use capacity, vertical use capacity, cell area share"
  set share [dict create]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set x0 [lindex $xs $i]
      set y0 [lindex $ys $j]
      set x1 [lindex $xs [expr {$i + 1}]]
      set y1 [lindex $ys [expr {$j + 1}]]
      set overlap [sector_overlap $sectors $x0 $y0 $x1 $y1]
      if {$overlap eq "whole"} continue
      set figures {}
      foreach layers [list $horizontal $vertical] {
        set use 0
        set capacity 0
        foreach layer $layers {
          set layer_use [$grid getUsage $layer $i $j]
          set layer_capacity [$grid getCapacity $layer $i $j]
          if {$layer_use >= $layer_capacity && ![info exists routed([$layer getName],$i,$j)]} continue
          set use [expr {$use + $layer_use}]
          set capacity [expr {$capacity + $layer_capacity}]
        }
        lappend figures $use $capacity
      }
      lassign $figures horizontal_use horizontal_capacity vertical_use vertical_capacity
      if {$horizontal_capacity == 0 && $vertical_capacity == 0} continue
      set cells [expr {([dict exists $cell_area $i,$j] ? [dict get $cell_area $i,$j] : 0.0) / (double($x1 - $x0) * ($y1 - $y0))}]
      set ratio [expr {max($horizontal_capacity > 0 ? $horizontal_use / $horizontal_capacity : 0, \
        $vertical_capacity > 0 ? $vertical_use / $vertical_capacity : 0)}]
      if {$overlap eq "none"} {
        dict set share $i,$j [list $ratio $cells]
      }
      puts $map [format "%.2f %.2f %.2f %.2f %g %g %g %g %.3f" [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
        [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] {*}$figures $cells]
    }
  }
  close $map

  # Hotspots: windows of 3 x 3 gcells (about 22 um, the size of the window
  # where release 1.0's detailed router stalled) by their mean use, with the
  # share of their area that cells fill. Gcells that a sector's edge cuts take
  # part in no window.
  set windows {}
  for {set i 0} {$i < $columns - 2} {incr i} {
    for {set j 0} {$j < $rows - 2} {incr j} {
      set sum 0.0
      set cells 0.0
      set count 0
      for {set di 0} {$di < 3} {incr di} {
        for {set dj 0} {$dj < 3} {incr dj} {
          set key [expr {$i + $di}],[expr {$j + $dj}]
          if {![dict exists $share $key]} continue
          lassign [dict get $share $key] ratio area
          set sum [expr {$sum + $ratio}]
          set cells [expr {$cells + $area}]
          incr count
        }
      }
      if {$count < 9} continue
      lappend windows [list [expr {$sum / 9}] [expr {$cells / 9}] $i $j]
    }
  }
  set windows [lsort -real -decreasing -index 0 $windows]
  set report [open $::env(BUILD_DIR)/reports/${name}_hotspots.txt w]
  set counts [dict create 0.8 0 0.9 0 1.0 0]
  dict for {key figures} $share {
    foreach limit {0.8 0.9 1.0} {
      if {[lindex $figures 0] >= $limit} {
        dict incr counts $limit
      }
    }
  }
  puts $report "gcells clear of the sectors [dict size $share]: use at least 80% [dict get $counts 0.8], 90% [dict get $counts 0.9], 100% [dict get $counts 1.0]"
  puts $report "window (um)                               use   cells"
  list_windows $report $windows $xs $ys

  # Where the detailed router has neither free tracks nor room between the
  # cells: windows at 90% use or more, by the share that cells fill.
  puts $report "crowded windows (use at least 90%) by cells"
  set crowded [lsort -real -decreasing -index 1 [lmap window $windows {
    expr {[lindex $window 0] >= 0.9 ? $window : [continue]}
  }]]
  list_windows $report $crowded $xs $ys
  set count [llength [lmap window $crowded {expr {[lindex $window 1] >= 0.9 ? 1 : [continue]}}]]
  puts $report "windows, overlapping, at 90% use or more with cells on 90% of their area or more: $count"
  close $report
}

# the placed cells with the gcells that are at least 70% used
proc draw_congestion {name} {
  write_def $::env(BUILD_DIR)/$name.def
  exec klayout -zz -rd def=$::env(BUILD_DIR)/$name.def -rd map=$::env(BUILD_DIR)/reports/${name}_congestion_map.txt \
    -rd out=$::env(BUILD_DIR)/jtf_top_${name}_congestion.png -rd width=800 -rd height=834 \
    -rd lefs=[join [list $::env(TECH_LEF) $::env(SC_LEF) $::env(SECTOR_LEF)] ,] -r $::env(FLOW_DIR)/congestion_picture.py
}
