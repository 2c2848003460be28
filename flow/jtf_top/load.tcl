set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/settings.tcl

# views: the slow corner for setup, the fast one for hold
define_corners slow fast
read_liberty -corner slow $::env(STD_SLOW_LIB)
read_liberty -corner slow $::env(SECTOR_SLOW_LIB)
read_liberty -corner fast $::env(STD_FAST_LIB)
read_liberty -corner fast $::env(SECTOR_FAST_LIB)

proc load_design {input} {
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    read_lef $::env(SECTOR_LEF)
    read_verilog $input
    link_design jtf_top
  }
  read_sdc $::env(SDC_FILE)
  # The kit's Liberty limits fanout to 8, which repair honours only when it is set.
  set_max_fanout 8 [current_design]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_corner_rc
}

# Estimates at each corner's RC. Placement estimates from the platform's
# values gave 22% less wire capacitance than extraction of the routed top
# (58 sampled nets of the first final database), sign-off scales extracted
# capacitance by 1.12 at slow and 0.88 at fast, and the cuts get the kit's
# resistances in place of the platform's 2 ohm. The values are the
# platform's setRC.tcl, in kohm and pF per um.
set estimate_wire_scale 1.22
set estimate_corner_scale {slow 1.12 fast 0.88}
set estimate_layers {
  Metal1 {8.54576E-03 1e-10} Metal2 {2.53519E-03 1.69121E-04} Metal3 {1.54329E-03 1.82832E-04}
  Metal4 {6.31424E-04 1.66454E-04} Metal5 {6.84051E-04 8.57431E-05}
}
set estimate_wires {signal {2.07259E-03 1.73072E-04} clock {2.48603E-03 1.44812E-04}}
set estimate_cuts {Via1 0.020 Via2 0.020 Via3 0.020 Via4 0.020 TopVia1 0.004 TopVia2 0.0022}
proc set_corner_rc {} {
  dict for {corner scale} $::estimate_corner_scale {
    set factor [expr {$scale * $::estimate_wire_scale}]
    dict for {layer values} $::estimate_layers {
      lassign $values resistance capacitance
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    }
    dict for {kind values} $::estimate_wires {
      lassign $values resistance capacitance
      set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    }
    dict for {cut resistance} $::estimate_cuts {
      set_layer_rc -corner $corner -via $cut -resistance $resistance
    }
  }
}

# Buffers that repair puts on nets crossing a sector land on it: each moves
# just past the nearest edge of that sector, where the legaliser finds rows.
proc move_off_sectors {} {
  set block [ord::get_db_block]
  set sectors {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sectors [$inst getBBox]
    }
  }
  set step [ord::microns_to_dbu 5.0]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    foreach box $sectors {
      if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
      set moves [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] - x y
      $inst setLocation $x $y
      incr moved
      break
    }
  }
  return $moved
}

# The sectors' outlines in database units, by their place on the die: sw,
# nw, ne and se, each as {x0 y0 x1 y1}.
proc sector_outlines {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set outlines [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set north [expr {[$box yMin] + [$box yMax] > [$die yMin] + [$die yMax]}]
    set east [expr {[$box xMin] + [$box xMax] > [$die xMin] + [$die xMax]}]
    set side [expr {$north ? "n" : "s"}][expr {$east ? "e" : "w"}]
    dict set outlines $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $outlines
}

