# ---------------------------------------------------------------------------
# eco_pin_wires.tcl   Kept wires that end on a pin at a gcell line
# ---------------------------------------------------------------------------
# Detailed route leaves a wire cut in two where it crossed a worker's edge,
# which lies on a gcell line. When the cut lies on a pin, a worker of the
# repair's route whose edge is that line takes the cut for the wire's end
# on the pin, finds none of the pin's access points inside its box, and
# stops with DRT-1231. In run 17, net8346 reached the SE pin of
# g_pipeline[0].u_ingress.g_class[0].u_queue/g_entry[1].stored_data[2] on
# M2 along y 73.935 um and was cut at x 144.780 um (gcell line 254), 21 nm
# short of its access point at 144.801 um. Such nets are rerouted whole.
# Needs block and touched_nets, and adds the nets it finds to touched_nets.

set grid [$block getGCellGrid]
array unset grid_x
array unset grid_y
foreach x [$grid getGridX] {
  set grid_x($x) 1
}
foreach y [$grid getGridY] {
  set grid_y($y) 1
}

set cut_nets {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $touched_nets [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }

  # Points of the wire on a gcell line
  set on_line {}
  $decoder begin $wire
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT } {
      continue
    }
    lassign [$decoder getPoint] x y
    if { [info exists grid_x($x)] || [info exists grid_y($y)] } {
      lappend on_line [list [[$decoder getLayer] getName] $x $y]
    }
  }
  if { [llength $on_line] == 0 } {
    continue
  }

  # Those points that lie on a pin of the net, on the pin's layer
  set pin_point ""
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set layer_name [$layer getName]
      foreach point $on_line {
        lassign $point point_layer x y
        if { $point_layer eq $layer_name
             && $x >= [$rect xMin] && $x <= [$rect xMax]
             && $y >= [$rect yMin] && $y <= [$rect yMax] } {
          set pin_point "[$iterm getName] $point_layer ($x, $y)"
          break
        }
      }
      if { $pin_point ne "" } {
        break
      }
    }
    if { $pin_point ne "" } {
      break
    }
  }
  if { $pin_point ne "" } {
    dict set cut_nets [$net getName] $pin_point
    dict set touched_nets [$net getName] $net
  }
}

dict for {name pin_point} $cut_nets {
  puts "eco: kept wire of $name cut on a gcell line at pin $pin_point, rerouted"
}
puts "eco: [dict size $cut_nets] kept nets cut on a gcell line at a pin"
