# ---------------------------------------------------------------------------
# handoff_timing.tcl   Top timing through the shard's Liberty
# ---------------------------------------------------------------------------
# Run by handoff_check.py in sta, which passes every input in HANDOFF_
# variables and parses the results file that this session writes.

set results [open $::env(HANDOFF_RESULTS) w]
fconfigure $results -buffering line
puts $results "# Written by scripts/handoff_timing.tcl"
puts $results "corner $::env(HANDOFF_CORNER)"

sta::set_thread_count $::env(HANDOFF_THREADS)
suppress_msg 1212

# ---------------------------------------------------------------------------
# Libraries and netlist
# ---------------------------------------------------------------------------
foreach lib $::env(HANDOFF_LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design -no_black_boxes $::env(HANDOFF_TOP)
puts $results "linked $::env(HANDOFF_TOP)"
puts $results "shards [llength [get_cells -quiet -filter {ref_name == hubnerite_shard} *]]"

# ---------------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------------
# As in flat timing, the SDC's port budgets need the propagated tree, and
# its set_load reaches the port nets only once the SPEF is read again.
read_spef $::env(HANDOFF_SPEF)
puts $results "spef $::env(HANDOFF_SPEF)"

# The SDC copy names the flat run's reference register of a clock where the
# top holds it, so that both runs count the port budgets from one register
proc flat_reference {clock name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "handoff_timing: no pin $name for the port budgets of $clock"
    }
    puts $::results "reference $clock $name shared"
    return [list -clock $clock -reference_pin $pin]
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
puts $results "sdc $::env(HANDOFF_SDC)"
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock pin
        puts $results "reference $clock $pin own"
    }
}
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(HANDOFF_SPEF)

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
foreach {check side} {setup max hold min} {
    puts $results [format "slack %s %.3f %d" $check [worst_slack -$side] [sta::endpoint_violation_count $side]]
    set json $::env(HANDOFF_PATHS)_$check.json
    report_checks -path_delay $side -group_path_count 1 -endpoint_path_count 1 -format json > $json
    puts $results "paths $check $json"
}
# Paths launched or captured by a shard's model
set shards [get_cells -filter {ref_name == hubnerite_shard} *]
proc boundary_paths {kind} {
    foreach {check side} {setup max hold min} {
        foreach direction {from to} {
            set json $::env(HANDOFF_PATHS)_${kind}_${direction}_$check.json
            report_checks -path_delay $side -$direction $::shards -group_path_count 1 -endpoint_path_count 1 \
                -format json > $json
            puts $::results "${kind}_paths $check $json"
        }
    }
}
boundary_paths boundary

# Register paths alone, for a corner whose port budgets count from another
# register than in flat timing
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]
foreach {check side} {setup max hold min} {
    puts $results [format "internal %s %.3f" $check [worst_slack -$side]]
    set json $::env(HANDOFF_PATHS)_internal_$check.json
    report_checks -path_delay $side -group_path_count 1 -endpoint_path_count 1 -format json > $json
    puts $results "internal_paths $check $json"
}
boundary_paths boundary_internal

report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -digits 1

puts $results "end"
close $results
