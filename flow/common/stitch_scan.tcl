# ---------------------------------------------------------------------------
# stitch_scan.tcl   Scan chains stitched by placement
# ---------------------------------------------------------------------------
# STITCH_DB names the placed database and STITCH_OUTPUT the stitched one,
# both in RESULTS_DIR. STITCH_CHAINS lists each chain as index:clock port.
# The order goes to REPORTS_DIR/scan_chains.txt.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db [file join $::env(RESULTS_DIR) $::env(STITCH_DB)]
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set buffer_master [$db findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------
proc port_bits { block prefix } {
  set bits {}
  foreach term [$block getBTerms] {
    if { [regexp "^${prefix}\\\[(\[0-9\]+)\\\]\$" [$term getName] -> index] } {
      dict set bits $index $term
    }
  }
  return $bits
}

set inputs [port_bits $block scan_in]
set outputs [port_bits $block scan_out]

# Bits that already reach a hardened block's scan pins stay as they are
set chain_clock {}
foreach entry $::env(STITCH_CHAINS) {
  lassign [split $entry :] chain clock
  if { ![dict exists $inputs $chain] || ![dict exists $outputs $chain] } {
    error "stitch: no scan_in\[$chain\] or scan_out\[$chain\]"
  }
  dict set chain_clock $chain $clock
}
set chains [dict size $chain_clock]
if { $chains == 0 } {
  error "stitch: STITCH_CHAINS names no chain"
}

# ---------------------------------------------------------------------------
# Clock domains
# ---------------------------------------------------------------------------
# A flop's domain is the clock port that its CLK pin reaches through
# buffers, inverters and clock gates. Chains never cross domains.
proc clock_root { iterm } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    if { [llength [$net getBTerms]] } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver $term
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [regexp {^ICG} $master_name] } {
      set iterm [$inst findITerm CLK]
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master_name] } {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------
# A scan flop is any cell with SI, SE and QN pins. Every other register
# with a clock pin would be left off the chains, so it stops the run,
# unless STITCH_UNSCANNED names it (synchronizer stages).
set unscanned {}
if { [info exists ::env(STITCH_UNSCANNED)] } {
  set unscanned $::env(STITCH_UNSCANNED)
}
set domain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set listed 0
  foreach pattern $unscanned {
    if { [string match $pattern [$inst getName]] } {
      set listed 1
    }
  }
  if { $listed } {
    continue
  }
  if { [$master findMTerm SI] != "NULL" && [$master findMTerm SE] != "NULL" && [$master findMTerm QN] != "NULL" } {
    set box [$inst getBBox]
    set clock [clock_root [$inst findITerm CLK]]
    if { $clock == "" } {
      error "stitch: no clock port found behind [$inst getName]/CLK"
    }
    dict lappend domain_flops $clock [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { [$box yMin] / $row_height }]]
  } elseif { [$master isSequential] && ![$master isBlock] && ![regexp {^ICG} [$master getName]] } {
    error "stitch: [$inst getName] ([$master getName]) is a register without scan"
  }
}
dict for {clock members} $domain_flops {
  set count [llength [lsearch -all [dict values $chain_clock] $clock]]
  if { $count == 0 } {
    error "stitch: [llength $members] scan flops on $clock and no chain for it"
  }
  if { [llength $members] < $count } {
    error "stitch: [llength $members] scan flops on $clock for $count chains"
  }
}

# ---------------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------------
# The flops are cut into one vertical strip a chain, west to east, with
# equal counts. Each chain climbs the west half of its strip row by row and
# comes down the east half, so that it starts and ends at the south edge,
# where the scan pins are. Within a row the direction alternates.
proc serpentine { flops upward } {
  set ordered {}
  set sorted [lsort -integer -index 2 -increasing [lsort -integer -index 1 $flops]]
  if { !$upward } {
    set sorted [lsort -integer -index 2 -decreasing [lsort -integer -index 1 -decreasing $flops]]
  }
  set rows {}
  foreach flop $sorted {
    dict lappend rows [lindex $flop 2] $flop
  }
  set turn 0
  dict for {row members} $rows {
    if { $turn % 2 } {
      set members [lreverse $members]
    }
    lappend ordered {*}$members
    incr turn
  }
  return $ordered
}

set order {}
dict for {clock members} $domain_flops {
  set domain_chains [lsort -integer [dict keys [dict filter $chain_clock value $clock]]]
  set count [llength $domain_chains]
  set by_x [lsort -integer -index 1 $members]
  set total [llength $by_x]
  for { set strip_index 0 } { $strip_index < $count } { incr strip_index } {
    set first [expr { $strip_index * $total / $count }]
    set last [expr { ($strip_index + 1) * $total / $count - 1 }]
    set strip [lrange $by_x $first $last]
    set middle [expr { [llength $strip] / 2 }]
    set climb [serpentine [lrange $strip 0 [expr { $middle - 1 }]] 1]
    set descent [serpentine [lrange $strip $middle end] 0]
    dict set order [lindex $domain_chains $strip_index] [lmap flop [concat $climb $descent] { lindex $flop 0 }]
  }
}

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# Places a new buffer at a port's pin, from where detailed placement
# legalizes it.
proc port_buffer { term name } {
  global block buffer_master
  set box [$term getBBox]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation [$box xMin] [$box yMax]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Drivers of a net other than its ports. The RTL ties scan_out low, so each
# port starts on a tie cell, which goes once it drives nothing else.
proc remove_drivers { net } {
  foreach term [$net getITerms] {
    if { ![$term isOutputSignal] } {
      continue
    }
    set inst [$term getInst]
    $term disconnect
    set used 0
    foreach other [$inst getITerms] {
      if { [$other isOutputSignal] && [$other getNet] != "NULL" && [llength [[$other getNet] getITerms]] > 1 } {
        set used 1
      }
    }
    if { !$used } {
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        $other disconnect
        if { $other_net != "NULL" && [$other_net getSigType] ni {POWER GROUND} &&
             ![llength [$other_net getITerms]] && ![llength [$other_net getBTerms]] } {
          odb::dbNet_destroy $other_net
        }
      }
      odb::dbInst_destroy $inst
    }
  }
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------
set report {}
dict for {chain members} $order {
  set in_term [dict get $inputs $chain]
  set in_net [$in_term getNet]
  if { $in_net == "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $in_net
  }
  set in_buffer [port_buffer $in_term "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm Y] connect $previous

  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Scan loops of flops whose QN had no other load are now plain chain nets
  set out_term [dict get $outputs $chain]
  set out_net [$out_term getNet]
  remove_drivers $out_net
  set out_buffer [port_buffer $out_term "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net

  lappend report [format "%-6d %-9s %6d  %-44s %s" $chain [dict get $chain_clock $chain] [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}

# ---------------------------------------------------------------------------
# Scan enable and test mode
# ---------------------------------------------------------------------------
# Both are held constant in each mode's SDC, which hides them from
# buffer_ports and repair_design. They switch between modes, so each gets a
# port buffer and a fanout tree with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
foreach port {scan_en test_mode} {
  set term [$block findBTerm $port]
  set box [$term getBBox]
  insert_buffer -net [get_nets $port] -buffer_cell [$buffer_master getName] \
    -location [list [expr { double([$box xMin]) / $micron }] [expr { double([$box yMax]) / $micron }]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

estimate_parasitics -placement
repair_design_helper

# ---------------------------------------------------------------------------
# Legalize and save
# ---------------------------------------------------------------------------
global_connect
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

set lines [list [format "%-6s %-9s %6s  %-44s %s" "Chain" "Clock" "Flops" "First" "Last"] {*}$report]
set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

write_db [file join $::env(RESULTS_DIR) $::env(STITCH_OUTPUT)]
