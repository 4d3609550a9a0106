# ---------------------------------------------------------------------------
# restitch_scan.tcl   Scan chains reordered by clock leaf
# ---------------------------------------------------------------------------
# Sourced on a database whose clock tree is built. Each chain that
# STITCH_CHAINS names keeps its flops, but they are taken leaf by leaf:
# flops on one leaf net see the same clock edge, so only the steps between
# leaves can miss hold in shift. Leaves follow one another by nearest
# centroid from the chain's scan_in buffer, and the flops of a leaf by
# nearest neighbour. Buffers on the old chain nets are removed, and
# repair_design buffers the new ones.

set restitch_block [ord::get_db_block]

proc restitch_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc restitch_distance { from to } {
  return [expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }]
}

# The next chain element behind a net: a flop's SI pin or the scan_out
# buffer's input, found through any repair buffers, which are collected
proc restitch_next { net buffers_name } {
  upvar $buffers_name buffers
  set found {}
  set front [list $net {}]
  for { set depth 0 } { $depth < 64 && [llength $front] } { incr depth } {
    set next_front {}
    foreach {current path} $front {
      foreach term [$current getITerms] {
        set inst [$term getInst]
        set pin [[$term getMTerm] getName]
        if { $pin == "SI" || ([regexp {^scan_out_buffer_} [$inst getName]] && $pin == "A") } {
          lappend found [list $inst $path]
        } elseif { [regexp {^BUF} [[$inst getMaster] getName]] && $pin == "A" } {
          lappend next_front [[$inst findITerm Y] getNet] [concat $path [list $inst]]
        }
      }
    }
    set front $next_front
  }
  if { [llength $found] != 1 } {
    error "restitch: net [$net getName] reaches [llength $found] scan inputs"
  }
  lassign [lindex $found 0] element path
  lappend buffers {*}$path
  return $element
}

set restitch_report {}
foreach entry $::env(STITCH_CHAINS) {
  lassign [split $entry :] chain clock
  set in_buffer [$restitch_block findInst "scan_in_buffer_$chain"]
  set out_buffer [$restitch_block findInst "scan_out_buffer_$chain"]
  if { $in_buffer == "NULL" || $out_buffer == "NULL" } {
    error "restitch: chain $chain has no scan_in or scan_out buffer"
  }

  # Walk the chain as stitched
  set buffers {}
  set members {}
  set element [restitch_next [[$in_buffer findITerm Y] getNet] buffers]
  while { $element != $out_buffer } {
    lappend members $element
    if { [llength $members] > 100000 } {
      error "restitch: chain $chain does not reach its scan_out buffer"
    }
    set element [restitch_next [[$element findITerm QN] getNet] buffers]
  }

  # Flops by clock leaf net
  set leaves {}
  foreach flop $members {
    set clock_net [[$flop findITerm CLK] getNet]
    if { $clock_net == "NULL" } {
      error "restitch: [$flop getName] has no clock"
    }
    dict lappend leaves [$clock_net getName] $flop
  }

  # Leaves by nearest centroid, flops by nearest neighbour
  set here [restitch_centre $in_buffer]
  set order {}
  set remaining [dict keys $leaves]
  set centroids {}
  foreach leaf $remaining {
    set sum_x 0
    set sum_y 0
    set flops [dict get $leaves $leaf]
    foreach flop $flops {
      lassign [restitch_centre $flop] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    dict set centroids $leaf [list [expr { $sum_x / [llength $flops] }] [expr { $sum_y / [llength $flops] }]]
  }
  while { [llength $remaining] } {
    set best_index 0
    set best_distance -1
    set index 0
    foreach leaf $remaining {
      set distance [restitch_distance $here [dict get $centroids $leaf]]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best_distance $distance
        set best_index $index
      }
      incr index
    }
    set flops [dict get $leaves [lindex $remaining $best_index]]
    set remaining [lreplace $remaining $best_index $best_index]
    while { [llength $flops] } {
      set best_index 0
      set best_distance -1
      set index 0
      foreach flop $flops {
        set distance [restitch_distance $here [restitch_centre $flop]]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best_distance $distance
          set best_index $index
        }
        incr index
      }
      set flop [lindex $flops $best_index]
      set flops [lreplace $flops $best_index $best_index]
      lappend order $flop
      set here [restitch_centre $flop]
    }
  }
  if { [llength $order] != [llength $members] } {
    error "restitch: chain $chain lost flops ([llength $order] of [llength $members])"
  }

  # Stitch in the new order
  set previous [[$in_buffer findITerm Y] getNet]
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set out_input [$out_buffer findITerm A]
  $out_input disconnect
  $out_input connect $previous

  # Chain buffers that now drive nothing
  set removed 0
  set changed 1
  while { $changed } {
    set changed 0
    foreach buffer [lsort -unique $buffers] {
      if { [lsearch -exact $buffers $buffer] < 0 } {
        continue
      }
      set output_net [[$buffer findITerm Y] getNet]
      if { $output_net != "NULL" && ([llength [$output_net getITerms]] > 1 || [llength [$output_net getBTerms]]) } {
        continue
      }
      foreach term [$buffer getITerms] {
        if { [$term getNet] != "NULL" && [[$term getNet] getSigType] ni {POWER GROUND} } {
          $term disconnect
        }
      }
      odb::dbInst_destroy $buffer
      if { $output_net != "NULL" } {
        odb::dbNet_destroy $output_net
      }
      set buffers [lsearch -all -inline -not -exact $buffers $buffer]
      incr removed
      set changed 1
    }
  }

  lappend restitch_report [format "%-6d %-9s %6d %7d %8d" $chain $clock [llength $order] [dict size $leaves] \
    $removed]
}

set restitch_lines [list [format "%-6s %-9s %6s %7s %8s" "Chain" "Clock" "Flops" "Leaves" "Removed"] {*}$restitch_report]
set restitch_file [open $::env(REPORTS_DIR)/scan_chains_cts.txt w]
puts $restitch_file [join $restitch_lines "\n"]
close $restitch_file
puts [join $restitch_lines "\n"]
