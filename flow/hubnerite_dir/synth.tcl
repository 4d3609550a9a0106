# ---------------------------------------------------------------------------
# synth.tcl   Top synthesis with flops stored inverted
# ---------------------------------------------------------------------------
# ASAP7's flops have only QN, so dfflibmap puts an inverter behind each
# one, and ABC cannot fold it where the flop drives a port, a kept unit or
# a shard. Flops stored inverted give the true value at QN, and the
# inverter moves ahead of D, into logic that ABC maps anyway.

set flop_invert_map [file join [file dirname [file normalize [info script]]] flop_invert.v]

# The step runs inside dfflibmap's name, since ORFS has no hook before flop
# mapping. yosys -import skips a command that already exists.
proc dfflibmap { args } {
  global flop_invert_map

  # Single clock flops with no asynchronous reset. The reset branches, the
  # synchronizers and the register port's crossing keep their polarity.
  set flops {t:$_DFF_P_ t:$_DFFE_PP_ t:$_DFFE_PN_ t:$_SDFF_* t:$_SDFFE_* t:$_SDFFCE_*}

  # The crossing's read data keeps its polarity too. No reset sets it, and
  # stored inverted it started at the opposite value to the RTL's in the
  # rtl check, which then paired few of the top's registers. The queues'
  # data words have no reset either, and pair when inverted.
  set unreset {control_registers*/c:access_rdata* c:u_control_registers.access_rdata* %u}
  select -assert-count 32 {*}$unreset

  select -set inverted {*}$flops %u %u %u %u %u a:keep %d \
    c:*first_stage* %d c:*_sync.data_out* %d c:u_register_sync.* %d c:u_register_port.* %d \
    {*}$unreset %d
  set names [tee -q -s result.string select -list @inverted]
  puts "Flops stored inverted: [llength [split [string trim $names] \n]]"

  # Inverted storage
  dfflegalize -cell {$_DFF_P_} x @inverted
  techmap -map $flop_invert_map @inverted
  chtype -map {$__DFF_P_INVERTED} {$_DFF_P_}
  select -clear

  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
