source $::env(FLOW_DIR)/load.tcl
set ::SDC_SCAN_FREE 1
load_design $::env(BUILD_DIR)/2_5_pdn.odb
set_max_transition $repair_slew [current_design]

set block [ord::get_db_block]
set core [$block getCoreArea]
set gap [ord::microns_to_dbu 4.0]
set outlines [sector_outlines]
lassign [dict get $outlines sw] west_edge south_edge - -
lassign [dict get $outlines ne] - - east_edge north_edge

# ports at the input and the output register stages
buffer_ports -buffer_cell sg13g2_buf_4

# Cells go to strips by connectivity. The west strip takes the input cone
# of the segment and pass-through pins up to and including their first
# registers, the east strip the output cone of the pass-through pins back to
# their last registers. The cluster block below the vertical channel takes
# the sequential input cone of the candidate pins back to the sectors' map
# pins: map receive, start counts, selection and the candidate register. The
# rest, AHB-Lite slave, config link, TAP and BIST, goes to the south strip
# west of it, beside the JTAG, test and AHB-Lite pins.
#
# The candidate register stays with the cluster block rather than in the east
# strip: half of the candidates reach it straight from the E14 selection
# logic, so the 1.5 mm to the east edge would fall inside an E14 path. Placed
# next to the logic, it leaves that distance to the output path, which has
# 4.75 ns of its own.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set fanout_limit 32
proc cone {start direction {through 0}} {
  upvar registers registers fanout_limit fanout_limit
  set found [dict create]
  set nets $start
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$direction eq "forward"} {
        set pins [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $pins] > $fanout_limit} continue
      } else {
        set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
      }
      foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $found $name] || [get_property $cell is_macro]} continue
        dict set found $name 1
        if {[dict exists $registers $name]} {
          if {$direction eq "forward" && [get_property $pin lib_pin_name] ni {D SCD}} {
            dict unset found $name
            continue
          }
          if {!$through} continue
          set inputs [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
        } else {
          set side [expr {$direction eq "forward" ? "output" : "input"}]
          set inputs [get_pins -quiet -of_objects $cell -filter "direction == $side"]
        }
        foreach other $inputs {
          set other_net [get_nets -quiet -of_objects $other]
          if {$other_net ne ""} {
            lappend next $other_net
          }
        }
      }
    }
    set nets $next
  }
  dict keys $found
}
proc port_nets {patterns} {
  set nets {}
  foreach port [get_ports $patterns] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    lappend nets [get_nets [$net getName]]
  }
  return $nets
}
set strip_cells [dict create]
dict set strip_cells west [cone [port_nets {seg_* pt_in*}] forward]
dict set strip_cells east [cone [port_nets pt_out*] backward]
dict set strip_cells cluster [cone [port_nets cand_*] backward 1]

set assigned [dict create]
foreach strip {west east cluster} {
  foreach name [dict get $strip_cells $strip] {
    set inst [[sta::sta_to_db_inst [get_cells $name]] getName]
    if {![dict exists $assigned $inst]} {
      dict set assigned $inst $strip
    }
  }
}
# The lanes of the two east sectors leave the west strip at its ends, so
# that they run east in the north and south strips and keep the horizontal
# channel for the pass-through bus: their input buffers stand in the strip's
# corners, by their pins. The registers of sector 1's lanes stay there too.
# Those of sector 2 stand in the east strip's south corner, so that the
# lanes cross the south strip at its foot, where the router has no shorter
# way up the vertical channel, whose tracks the maps need. A west cell
# belongs to the sector that its output cone reaches through the west cells.
proc sector_of {inst depth} {
  upvar assigned assigned
  set reached {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set other [$load getInst]
      if {$other eq $inst || ![$load isInputSignal]} continue
      if {[[$other getMaster] isBlock]} {
        lappend reached [$other getName]
      } elseif {$depth > 0 && [dict exists $assigned [$other getName]] && [dict get $assigned [$other getName]] eq "west"} {
        lappend reached {*}[sector_of $other [expr {$depth - 1}]]
      }
    }
  }
  lsort -unique $reached
}
set corner_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict for {side outline} $outlines {
      if {[lindex $outline 0] == [$box xMin] && [lindex $outline 1] == [$box yMin]} {
        dict set corner_of [$inst getName] $side
      }
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $assigned $name] || [dict get $assigned $name] ne "west"} continue
  set sides [lsort -unique [lmap sector [sector_of $inst 3] {dict get $corner_of $sector}]]
  if {$sides eq "ne"} {
    dict set assigned $name west_north
  } elseif {$sides eq "se"} {
    dict set assigned $name west_south
    if {[$inst findITerm CLK] ne "NULL"} {
      dict set assigned $name east_south
    }
  }
}

# a tie cell stands with the cell it ties
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set other [[$load getInst] getName]
      if {$load ne $iterm && [dict exists $assigned $other]} {
        dict set assigned [$inst getName] [dict get $assigned $other]
      }
    }
  }
}

# The control block takes the registers of the control units and their
# logic. A cell that none of the strips claims (port buffers of the scan and
# test pins, logic between the units and the sectors) goes to the strip
# nearest the middle of the ports and sector pins that it joins, rather than
# to a strip that neither end is in.
set control_nets {}
foreach cell [all_registers -cells] {
  if {![string match u_control.* [get_full_name $cell]]} continue
  set name [[sta::sta_to_db_inst $cell] getName]
  if {![dict exists $assigned $name]} {
    dict set assigned $name control
  }
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend control_nets $net
    }
  }
}
foreach name [cone $control_nets backward] {
  set inst [[sta::sta_to_db_inst [get_cells $name]] getName]
  if {![dict exists $assigned $inst]} {
    dict set assigned $inst control
  }
}

proc fixed_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach other [$net getITerms] {
      if {![[[$other getInst] getMaster] isBlock]} continue
      set box [$other getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
set nearest {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $assigned [$inst getName]]} continue
  dict set assigned [$inst getName] control
  lappend nearest $inst
}

set area [dict create west 0 west_north 0 west_south 0 east 0 east_south 0 cluster 0 control 0]
set cells [dict create west 0 west_north 0 west_south 0 east 0 east_south 0 cluster 0 control 0]
set nearest_count 0

# Strips around the sectors, as placement regions. The cluster block is as
# wide as its cells need at the cluster density, centred on the vertical
# channel. The north strip east of its corner, the south strip east of the
# cluster block and the channels hold no region: they take only the buffers
# that repair puts on the nets passing through them.
set channel_x [expr {([lindex [dict get $outlines sw] 2] + [lindex [dict get $outlines se] 0]) / 2}]
set south_top [expr {$south_edge - $gap}]
set cluster_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [dict get $assigned [$inst getName]] eq "cluster"} {
    set cluster_area [expr {$cluster_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set cluster_width [expr {$cluster_area / $cluster_density / ($south_top - [$core yMin])}]
set cluster_west [expr {max([$core xMin], round($channel_x - $cluster_width / 2))}]
set cluster_east [expr {min([$core xMax], round($channel_x + $cluster_width / 2))}]
set strips [dict create \
  west [list [$core xMin] $south_edge [expr {$west_edge - $gap}] $north_edge] \
  west_north [list [$core xMin] [expr {$north_edge + $gap}] [expr {$west_edge - $gap}] [$core yMax]] \
  west_south [list [$core xMin] [$core yMin] [expr {$west_edge - $gap}] $south_top] \
  east [list [expr {$east_edge + $gap}] $south_edge [$core xMax] $north_edge] \
  east_south [list [expr {$east_edge + $gap}] [$core yMin] [$core xMax] $south_top] \
  cluster [list $cluster_west [$core yMin] $cluster_east $south_top] \
  control [list $west_edge [$core yMin] [expr {$cluster_west - $gap}] $south_top]]

# Region edges lie on the sites and rows, or the legaliser finds no place
# for cells at a cut site.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set site_height [$site getHeight]
proc on_grid {value origin pitch up} {
  set steps [expr {double($value - $origin) / $pitch}]
  expr {$origin + $pitch * int($up ? ceil($steps) : floor($steps))}
}
dict for {strip box} $strips {
  lassign $box x0 y0 x1 y1
  dict set strips $strip [list [on_grid $x0 [$core xMin] $site_width 1] [on_grid $y0 [$core yMin] $site_height 1] \
    [on_grid $x1 [$core xMin] $site_width 0] [on_grid $y1 [$core yMin] $site_height 0]]
}

foreach inst $nearest {
  set centre [fixed_centre $inst]
  if {![llength $centre]} continue
  lassign $centre x y
  set best ""
  dict for {strip box} $strips {
    lassign $box x0 y0 x1 y1
    set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $strip
      set best_distance $distance
    }
  }
  dict set assigned [$inst getName] $best
  incr nearest_count
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set strip [dict get $assigned [$inst getName]]
  dict incr cells $strip
  dict set area $strip [expr {[dict get $area $strip] + double([$master getWidth]) * [$master getHeight]}]
}

# The four map buses turn out of the vertical channel into the cluster
# block: the rows below the channel's mouth are to hold none of the
# placed logic, so that the buses find horizontal tracks there. The region
# keeps three boxes around that space, but the global placer sees only
# their bounding box (below).
lassign [dict get $strips cluster] x0 y0 x1 y1
set mouth_west [on_grid [expr {[lindex [dict get $outlines sw] 2] - [ord::microns_to_dbu $mouth_width]}] [$core xMin] $site_width 0]
set mouth_east [on_grid [expr {[lindex [dict get $outlines se] 0] + [ord::microns_to_dbu $mouth_width]}] [$core xMin] $site_width 1]
set mouth_south [on_grid [expr {$y1 - [ord::microns_to_dbu $mouth_depth]}] [$core yMin] $site_height 0]
set boxes [dict create]
dict for {strip box} $strips {
  dict set boxes $strip [list $box]
}
dict set boxes cluster [list [list $x0 $y0 $mouth_west $y1] [list $mouth_east $y0 $x1 $y1] \
  [list $mouth_west $y0 $mouth_east $mouth_south]]

set report [open $::env(BUILD_DIR)/reports/3_1_strips.txt w]
foreach strip {west west_north west_south east east_south cluster control} {
  set region [odb::dbRegion_create $block $strip]
  foreach box [dict get $boxes $strip] {
    odb::dbBox_create $region {*}$box
  }
  dict set groups $strip [odb::dbGroup_create $region $strip]
  lassign [dict get $strips $strip] x0 y0 x1 y1
  set strip_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  puts $report [format "%-8s %6d cells %9.0f um2 in %9.0f um2 (%.1f%%), x %.1f to %.1f, y %.1f to %.1f" $strip \
    [dict get $cells $strip] [expr {[dict get $area $strip] / 1e6}] [expr {$strip_area / 1e6}] \
    [expr {100.0 * [dict get $area $strip] / $strip_area}] \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  [dict get $groups [dict get $assigned [$inst getName]]] addInst $inst
}
puts $report "placed by their ports and sector pins: $nearest_count cells"
puts $report [format "mouth    x %.1f to %.1f, y %.1f to %.1f" [ord::dbu_to_microns $mouth_west] \
  [ord::dbu_to_microns $mouth_east] [ord::dbu_to_microns $mouth_south] [ord::dbu_to_microns $y1]]

close $report

# Placement is wirelength-driven: its timing-driven mode repairs the
# high-fanout test nets inside the placer and then diverges. Those nets are
# buffered after it, on placed cells.
global_placement -density $place_density

# The placer sees a region as its bounding box, so it spreads the cluster
# finder over the mouth as well, at the strip's density. Legalized out of
# the mouth in one step, those cells piled up at 90 to 100% of the rows
# around it, and the global route overflowed there (770 overflows, most of
# them within 200 um of the mouth, after 30 congestion iterations). Here
# the rows level with the mouth close up instead: in that band, each half
# of the strip between its end and the channel's centre is compressed into
# the part between its end and the mouth's edge, so that every cell keeps
# its order and the band's density rises evenly (by a fifth at 32 bins, a
# seventh at 24).
lassign [dict get $strips cluster] x0 y0 x1 y1
set spread_moved 0
set spread_max 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} continue
  set box [$inst getBBox]
  set width [$master getWidth]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {$cy < $mouth_south || $cy > $y1 || $cx < $x0 || $cx > $x1} continue
  if {$cx < $channel_x} {
    set new_cx [expr {$x0 + ($cx - $x0) * double($mouth_west - $x0) / ($channel_x - $x0)}]
    set new_x [expr {min(round($new_cx - $width / 2.0), $mouth_west - $width)}]
  } else {
    set new_cx [expr {$x1 - ($x1 - $cx) * double($x1 - $mouth_east) / ($x1 - $channel_x)}]
    set new_x [expr {max(round($new_cx - $width / 2.0), $mouth_east)}]
  }
  set shift [expr {abs($new_x - [$box xMin])}]
  $inst setLocation $new_x [$box yMin]
  incr spread_moved
  set spread_max [expr {max($spread_max, $shift)}]
}
puts [format "mouth band: %d cells moved, at most %.1f um" $spread_moved [ord::dbu_to_microns $spread_max]]

# No placement blockage over the mouth. One that kept every cell out through
# every later legalization (commit 356ec7b) made the legaliser put the
# repeaters of the map buses, which repair strings down the channel, in the
# rows just below it: the rows there reached 80 to 120% of their area at
# global route, and the detailed router was left with 2,559 violations
# after seven iterations, nine tenths of them in those rows
# (runs/top-c7.rst). With the band closed up and no blockage, the mouth
# holds only the repeaters, 45 to 90% of the rows at the channel's foot,
# and the rows below it 40 to 77%.

estimate_parasitics -placement
repair_design
move_off_sectors

write_db $::env(BUILD_DIR)/3_1_gpl.odb
