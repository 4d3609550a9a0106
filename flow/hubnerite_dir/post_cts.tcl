# ---------------------------------------------------------------------------
# post_cts.tcl   Timing repair on the built clock tree
# ---------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which exists only now, so
# the flow's SDC is read again with the tree marked as built. The register
# nearest the mean is chosen on the estimated wires. The flow's SDC leaves
# scan_en and test_mode free, as in placement, so that the repairs below
# and at global route see their nets: with the functional SDC read here,
# test_mode stayed held at 0 and the clock gates' SE pins kept slews of
# 0.63 ns (run 09).
set ::clock_tree_built 1

# ---------------------------------------------------------------------------
# Clock net rules
# ---------------------------------------------------------------------------
# The tree builder gives its upper nets a rule of double spacing, but no
# estimate knows it: the tree, the repairs and global route all count those
# nets at the default spacing. Extraction of run 19 read them at about half
# the estimated capacitance (core_clk 8.8 fF against 17.8), while the nets
# that the long-wire repair added after the rule had none and agreed with
# their estimate. Branches behind rule nets came out up to 68 ps earlier at
# FF than on global route's parasitics, those behind the repair's nets 14 ps,
# and the registers on the second kind missed hold by up to 39.1 ps. The
# rule is taken off every clock net, so that all of them route at the
# spacing that the estimates assume (run 20: hold at FF -12.3 ps routed,
# against -39.1 ps in run 19, before the repair stage).
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "post_cts: double spacing taken off $ruled clock nets"

estimate_parasitics -placement
read_sdc $::env(TOP_FLOW_SDC)

# scan_en and test_mode are static in functional operation and change only
# around shift, at 100 MHz, where the shift SDC times them. Against the
# 1.25 ns clock, the scan_en tree to 8,000 flops reads 2.2 ns of setup miss
# (run 09's routed top), which setup repair would chase. Their nets stay
# free for the slew and capacitance repair and for hold on the scan paths,
# which start at flops, not at these ports.
set_false_path -from [get_ports {scan_en test_mode}]
report_clock_latency -include_internal_latency

# ---------------------------------------------------------------------------
# Leaf buffers
# ---------------------------------------------------------------------------
# The tree builder clusters registers only in trees of over 200 sinks, so a
# gated tree's leaf buffer stays at its branch point and takes registers by
# count, some 40 to 60 um away (64 ps of clock slew at TT, run 11). Each
# register moves to the nearest leaf buffer of its tree and depth, and each
# leaf buffer to the middle of its registers. A long-wire repair here, after
# the tree was balanced, put up to six buffers into some branches and none
# into others, and port registers 103 ps off the mean at SS (run 15).
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc leaf_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Driving gate or port of a clock buffer, and the buffers down to it
proc leaf_tree { buffer } {
  set depth 0
  set inst $buffer
  while { [regexp {^BUF} [[$inst getMaster] getName]] } {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if { $driver == "NULL" } {
      return "port/$depth"
    }
    set inst [$driver getInst]
    incr depth
  }
  return "[$inst getName]/$depth"
}

# Leaf buffers that drive registers only, grouped by tree and depth
set leaf_groups {}
foreach inst [$block getInsts] {
  if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if { $net == "NULL" || [$net getSigType] ne "CLOCK" } {
    continue
  }
  set registers {}
  set other 0
  foreach term [$net getITerms] {
    if { $term == [$inst findITerm Y] } {
      continue
    }
    set master [[$term getInst] getMaster]
    if { [$master isSequential] && ![string match ICG* [$master getName]] } {
      lappend registers $term
    } elseif { ![string match clkload* [[$term getInst] getName]] } {
      set other 1
    }
  }
  if { $other || ![llength $registers] } {
    continue
  }
  dict lappend leaf_groups [leaf_tree $inst] $inst
}

# Registers to the nearest leaf buffer
set rehung 0
dict for {tree leaves} $leaf_groups {
  if { [llength $leaves] < 2 } {
    continue
  }
  set places {}
  foreach leaf $leaves {
    lappend places [leaf_centre $leaf]
  }
  foreach leaf $leaves {
    lassign [leaf_centre $leaf] own_x own_y
    set net [[$leaf findITerm Y] getNet]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if { $inst == $leaf || ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]] } {
        continue
      }
      lassign [leaf_centre $inst] x y
      set best_distance [expr { abs($x - $own_x) + abs($y - $own_y) }]
      set best $leaf
      foreach other $leaves place $places {
        set distance [expr { abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]) }]
        if { $distance < $best_distance - 5 * $micron } {
          set best_distance $distance
          set best $other
        }
      }
      if { $best != $leaf } {
        $term disconnect
        $term connect [[$best findITerm Y] getNet]
        incr rehung
      }
    }
  }
}

# A register that the builder left alone in its cluster hangs on the branch
# buffer above the leaf buffers, a stage early, and goes to the nearest leaf
# buffer.
set lifted 0
set leaf_keys {}
set leaf_names {}
dict for {tree leaves} $leaf_groups {
  foreach leaf $leaves {
    dict set leaf_names [$leaf getName] 1
  }
  regexp {^(.*)/(\d+)$} $tree -> root depth
  dict set leaf_keys "$root/[expr { $depth - 1 }]" $leaves
}
foreach inst [$block getInsts] {
  if { ![regexp {^BUF} [[$inst getMaster] getName]] || [dict exists $leaf_names [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if { $net == "NULL" || [$net getSigType] ne "CLOCK" } {
    continue
  }
  set key [leaf_tree $inst]
  if { ![dict exists $leaf_keys $key] } {
    continue
  }
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if { ![$master isSequential] || [string match ICG* [$master getName]] } {
      continue
    }
    lassign [leaf_centre [$term getInst]] x y
    set best_distance -1
    foreach leaf [dict get $leaf_keys $key] {
      lassign [leaf_centre $leaf] leaf_x leaf_y
      set distance [expr { abs($x - $leaf_x) + abs($y - $leaf_y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best_distance $distance
        set best $leaf
      }
    }
    $term disconnect
    $term connect [[$best findITerm Y] getNet]
    incr lifted
  }
}

# Leaf buffers and their dummy loads to their registers
set moved 0
dict for {tree leaves} $leaf_groups {
  foreach leaf $leaves {
    set net [[$leaf findITerm Y] getNet]
    set xs {}
    set ys {}
    set dummies {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if { $inst == $leaf } {
        continue
      }
      if { [string match clkload* [$inst getName]] } {
        lappend dummies $inst
        continue
      }
      lassign [leaf_centre $inst] x y
      lappend xs $x
      lappend ys $y
    }
    if { ![llength $xs] } {
      continue
    }
    set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
    set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
    foreach inst [list $leaf {*}$dummies] {
      set box [$inst getBBox]
      $inst setLocation [expr { $x - [$box getDX] / 2 }] [expr { $y - [$box getDY] / 2 }]
      $inst setPlacementStatus PLACED
    }
    incr moved
  }
}
detailed_placement
puts "post_cts: $rehung registers moved to a nearer leaf, $lifted from branch buffers to leaves, $moved leaf buffers placed at their registers"

# ---------------------------------------------------------------------------
# Scan chains by clock leaf
# ---------------------------------------------------------------------------
# Chains stitched by location alone put neighbours on leaves up to 120 ps
# apart, which gave 1,225 hold misses on SI pins at FF.
source $::env(FLOW_COMMON)/restitch_scan.tcl
estimate_parasitics -placement
repair_design_helper

# ---------------------------------------------------------------------------
# Setup
# ---------------------------------------------------------------------------
repair_timing_helper -setup

# ---------------------------------------------------------------------------
# Hold
# ---------------------------------------------------------------------------
# The platform bars the HB delay cells with every *xp* cell. One HB cell
# does the work of three or four buffers on a hold path.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
estimate_parasitics -placement
repair_timing_helper -hold
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ---------------------------------------------------------------------------
# Legalize
# ---------------------------------------------------------------------------
source $::env(FLOW_COMMON)/connect_supply.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
