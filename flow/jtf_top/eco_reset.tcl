# The ECO's reset step: the core reset's repeaters into the sectors sized up.
#
# The core reset leaves its synchronizer in the die's south-west corner and
# reaches the east sectors' rst_n pins over about 5 mm of repeaters. The
# top times that pin against the sector's view, and on the closing build's
# extracted top (runs/fill-timing.rst, section The closing build) the view
# reads u_sector1/rst_n at +0.774 ns and u_sector2/rst_n at +0.985 ns where
# the flat timing of the same wires reads the sectors' reset pins at +0.397
# and +0.628 ns: the view is 0.36 to 0.38 ns optimistic on this pin. The
# kit's fill then takes up to 0.53 ns more from the flat path (0.12 ns of it
# in the top's part). The top's repair, seeing 0.8 to 1.0 ns, left buf_4
# and buf_8 repeaters, 0.25 to 0.55 ns a stage.
#
# So each sector whose rst_n reads less than eco_reset_margin in the top's
# own view gets its reset chain sized up: every buffer from that pin back to
# the first cell that is not a buffer becomes sg13g2_buf_16, and that cell
# takes its function's strongest drive. eco_reset_margin is the view's
# optimism (0.38 ns), the fill's loss on the path (0.53 ns) and 0.19 ns
# kept, so 1.1 ns. Wires and places stay: the ECO's legaliser moves only
# the resized cells, and their nets are routed again.

set eco_reset_margin 1.1
set eco_reset_buffer sg13g2_buf_16

# the sector reset pins that read less than the margin, with their slack
proc eco_reset_pins_short {} {
  set short {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/rst_n]
    set slack [get_property $pin slack_max]
    if {$slack < $::eco_reset_margin} {
      lappend short [list [get_full_name $pin] $slack]
    }
  }
  return $short
}

# the strongest cell of the same function: same name up to the drive suffix
proc eco_reset_strongest {cell} {
  if {![regexp {^(.*)_([0-9]+)$} $cell -> stem drive]} {
    return $cell
  }
  set best $cell
  foreach lib_cell [get_lib_cells */${stem}_*] {
    set name [get_name $lib_cell]
    if {[regexp "^${stem}_(\[0-9\]+)\$" $name -> other] && $other > $drive} {
      set drive $other
      set best $name
    }
  }
  return $best
}

# the driving instance of a pin's net, or "" at a port or an undriven net
proc eco_reset_driver {pin} {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach other [get_pins -of_objects $net -filter "direction==output"] {
    return [get_cells -of_objects $other]
  }
  return ""
}

# the cells that the step sized, for the ECO's decap clearing
set eco_reset_cells [dict create]

# Sizes the chains and returns the count and the report lines.
proc eco_reset_size_chains {short} {
  set lines {}
  set sized [dict create]
  foreach entry $short {
    lassign $entry pin_name slack
    set chain {}
    set cell [eco_reset_driver [get_pins $pin_name]]
    while {$cell ne ""} {
      set lib_cell [get_lib_cells -of_objects $cell]
      set cell_name [get_full_name $cell]
      if {![get_property $lib_cell is_buffer]} {
        set target [eco_reset_strongest [get_name $lib_cell]]
        if {[dict exists $sized $cell_name]} {
          lappend chain "$cell_name (sized above)"
        } elseif {$target eq [get_name $lib_cell]} {
          lappend chain "$cell_name [get_name $lib_cell] kept"
        } else {
          replace_cell $cell_name $target
          dict set sized $cell_name 1
          lappend chain "$cell_name [get_name $lib_cell]->$target"
        }
        break
      }
      if {[dict exists $sized $cell_name]} {
        lappend chain "$cell_name (sized above)"
      } elseif {[get_name $lib_cell] eq $::eco_reset_buffer} {
        lappend chain "$cell_name [get_name $lib_cell] kept"
      } else {
        replace_cell $cell_name $::eco_reset_buffer
        dict set sized $cell_name 1
        lappend chain "$cell_name [get_name $lib_cell]->$::eco_reset_buffer"
      }
      set input [get_pins -of_objects $cell -filter "direction==input"]
      set cell [eco_reset_driver $input]
    }
    lappend lines [format "reset: %s at %.3f ns (margin %.2f), chain to it: %s" $pin_name $slack $::eco_reset_margin [join $chain ", "]]
  }
  foreach entry $short {
    set pin_name [lindex $entry 0]
    lappend lines [format "reset: %s after sizing %.3f ns (estimates on the resized cells' nets)" $pin_name [get_property [get_pins $pin_name] slack_max]]
  }
  set ::eco_reset_cells $sized
  return [list [dict size $sized] $lines]
}
