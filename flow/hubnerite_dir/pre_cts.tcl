# ---------------------------------------------------------------------------
# pre_cts.tcl   Shard clock gates and clock wire estimate
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Shard clock gates
# ---------------------------------------------------------------------------
# The tree must reach a shard's clock pin earlier than the top's registers
# by the shard's own insertion delay, so the shard's pin gate is clocked
# early. Each pin gate is moved beside its shard's clock pin, so that the
# gated branch to the shard is short and the tree builder can start it
# late, and is legalized from there.
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc is_register { cell } {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$cell getMaster] getName]]
}

# Cells from a pin gate's ENA back to the pin_enable OR, and the gates that
# drive only that OR. The shard's release registers stay in the hub: beside
# the far shards they stretched the register tree, and the port registers
# of pipeline 0 were clocked 128 ps after the mean (run 18, third attempt).
proc enable_logic { block gate index } {
  set cells {}
  set net [[$gate findITerm ENA] getNet]
  set enable_net [$block findNet "u_clock_control.g_shard\\\[$index\\\].pin_enable"]
  if { $enable_net == "NULL" } {
    error "pre_cts: no net pin_enable for shard $index"
  }
  while { $net != $enable_net } {
    set driver [net_driver $net]
    if { $driver == "NULL" || ![string match "BUF*" [[$driver getMaster] getName]] } {
      error "pre_cts: the enable of [$gate getName] does not reach pin_enable through buffers"
    }
    lappend cells $driver
    set net [[lindex [$driver getITerms] 0] getNet]
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  set or_cell [net_driver $enable_net]
  if { $or_cell == "NULL" || [is_register $or_cell] } {
    error "pre_cts: pin_enable of shard $index has no gate driving it"
  }
  lappend cells $or_cell
  foreach iterm [$or_cell getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set input_net [$iterm getNet]
    set input_driver [net_driver $input_net]
    if { $input_driver != "NULL" && ![is_register $input_driver] && [llength [$input_net getITerms]] == 2
         && ![string match "BUF*" [[$input_driver getMaster] getName]] } {
      lappend cells $input_driver
    }
  }
  return $cells
}

# The OR that makes pin_enable also feeds the slice gate in the hub,
# through the OR with the shard's requests. A copy of it, and of the gates
# that drive only it, stays where it was placed and feeds every load of
# pin_enable but the pin gate's branch, so that neither gate's enable
# crosses between the hub and the shard twice.
proc split_enable { block gate index } {
  set enable_net [$block findNet "u_clock_control.g_shard\\\[$index\\\].pin_enable"]
  set or_cell [net_driver $enable_net]

  # The pin gate's branch: its ENA, or the first buffer towards it
  set branch [$gate findITerm ENA]
  while { [$branch getNet] != $enable_net } {
    set driver [net_driver [$branch getNet]]
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set branch $iterm
      }
    }
  }

  set copy_net [odb::dbNet_create $block "pin_enable_hub_net_$index"]
  set or_copy [odb::dbInst_create $block [$or_cell getMaster] "pin_enable_hub_$index"]
  $or_copy setLocation {*}[$or_cell getLocation]
  $or_copy setPlacementStatus PLACED
  set feeder 0
  foreach iterm [$or_cell getITerms] {
    set copy_iterm [$or_copy findITerm [[$iterm getMTerm] getName]]
    if { [$iterm isOutputSignal] } {
      $copy_iterm connect $copy_net
      continue
    }
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set input_net [$iterm getNet]
    set input_driver [net_driver $input_net]
    if { $input_driver != "NULL" && ![is_register $input_driver] && [llength [$input_net getITerms]] == 2
         && ![string match "BUF*" [[$input_driver getMaster] getName]] } {
      set feeder_net [odb::dbNet_create $block "pin_enable_hub_net_${index}_$feeder"]
      set feeder_copy [odb::dbInst_create $block [$input_driver getMaster] "pin_enable_hub_${index}_$feeder"]
      $feeder_copy setLocation {*}[$input_driver getLocation]
      $feeder_copy setPlacementStatus PLACED
      foreach feeder_iterm [$input_driver getITerms] {
        set feeder_copy_iterm [$feeder_copy findITerm [[$feeder_iterm getMTerm] getName]]
        if { [$feeder_iterm isOutputSignal] } {
          $feeder_copy_iterm connect $feeder_net
        } elseif { [$feeder_iterm isInputSignal] && [$feeder_iterm getNet] != "NULL" } {
          $feeder_copy_iterm connect [$feeder_iterm getNet]
        }
      }
      $copy_iterm connect $feeder_net
      incr feeder
    } else {
      $copy_iterm connect $input_net
    }
  }

  set loads 0
  foreach iterm [$enable_net getITerms] {
    if { [$iterm isInputSignal] && $iterm != $branch } {
      $iterm disconnect
      $iterm connect $copy_net
      incr loads
    }
  }
  if { $loads == 0 } {
    error "pre_cts: pin_enable of shard $index has no load beside the pin gate's branch"
  }
  return [expr { 1 + $feeder }]
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set moved 0
set followed 0
set copied 0
foreach gate [$block getInsts] {
  if { ![regexp {^u_clock_control\.g_shard\\\[(\d+)\\\]\.u_pin_gate\.gate$} [$gate getName] -> index] } {
    continue
  }
  set shard [$block findInst "u_shard$index"]
  if { $shard == "NULL" } {
    error "pre_cts: no shard u_shard$index for [$gate getName]"
  }
  set pin [[$shard findITerm core_clk] getBBox]
  set outline [$shard getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set y [expr { [$outline yMin] - 2 * $micron }]
  if { [$pin yMin] > ([$outline yMin] + [$outline yMax]) / 2 } {
    set y [expr { [$outline yMax] + 2 * $micron }]
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr moved

  # The gate's enable logic goes with it: the OR of the shard's busy and
  # the hub's requests, and the buffers behind it. Left where global
  # placement put them, in the hub, busy ran from shard 7 down to the OR
  # and back up to the gate, and the enable missed the gate's early edge
  # by 105 ps at global route (run 18).
  incr copied [split_enable $block $gate $index]
  set followers [enable_logic $block $gate $index]
  foreach cell $followers {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  incr followed [llength $followers]
}
if { $moved != 8 } {
  error "pre_cts: moved $moved shard pin gates, expected 8"
}
source $::env(FLOW_COMMON)/connect_supply.tcl
detailed_placement
check_placement
puts "pre_cts: $moved shard pin gates placed at their shards' clock pins, with $followed cells of their enable logic;\
 $copied cells copied for the slice gates"

# ---------------------------------------------------------------------------
# Clock wires
# ---------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um and 0.145 fF/um. Run 19's
# routed clock nets lay 23% on M2, 23% on M3, 29% on M4 and 20% on M5.
# layer_rc_fit.tcl gives the tree the per-layer values fitted on the signal
# nets, averaged over that mix (23.6 ohm/um, 0.187 fF/um), where runs 15 to
# 19 took M5's (19.3 ohm/um, 0.172 fF/um). Clock nets themselves extract
# lower: run 20 read them at 1/1.22 of global route's estimate.
source $::env(TOP_FLOW_DIR)/layer_rc_fit.tcl
