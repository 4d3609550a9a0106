# ---------------------------------------------------------------------------
# flat_timing.tcl   Flat timing of both levels at one corner
# ---------------------------------------------------------------------------
# Run by flat_timing.py in sta, which passes every input in FLAT_ variables
# and parses the results file that this session writes.

set results [open $::env(FLAT_RESULTS) w]
fconfigure $results -buffering line
puts $results "# Written by scripts/flat_timing.tcl"
puts $results "corner $::env(FLAT_CORNER)"

sta::set_thread_count $::env(FLAT_THREADS)

# Step times for the log
proc step {name} {
    puts "flat_timing: [clock format [clock seconds] -format %T] $name"
}

# The reader notes each timing group on an ASAP7 output pin, which has no
# effect on timing.
suppress_msg 1212

# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------
step libraries
foreach lib $::env(FLAT_LIBERTY) {
    read_liberty $lib
}

foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
    puts $results "netlist $netlist"
}

step link
link_design -no_black_boxes $::env(FLAT_TOP)
puts $results "linked $::env(FLAT_TOP)"

# Linking without black boxes stops on a missing module, and the leaf
# count shows what was linked.
set leaves 0
foreach inst [get_cells -hierarchical *] {
    if {![get_property $inst is_hierarchical]} {
        incr leaves
    }
}
puts $results "leaves $leaves"

# ---------------------------------------------------------------------------
# Block instances
# ---------------------------------------------------------------------------
set blocks {}
if {$::env(FLAT_BLOCK) ne ""} {
    foreach inst [get_cells -hierarchical -quiet -filter "ref_name == $::env(FLAT_BLOCK)" *] {
        lappend blocks [get_full_name $inst]
        puts $results "block $::env(FLAT_BLOCK) [get_full_name $inst]"
    }
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The session keeps '/' as its divider whatever a file's *DIVIDER says,
# since read_spef maps the file's divider itself. With '|' in the session,
# the nets of the top's kept modules (u_control_registers/_0642_) were not
# found. Nets across a block's edge are stitched from the top's part and
# each instance's part.
proc read_all_parasitics {blocks} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach inst $blocks {
        read_spef -path $inst $::env(FLAT_BLOCK_SPEF)
    }
}

step parasitics
read_all_parasitics $blocks
puts $results "spef top $::env(FLAT_TOP_SPEF)"
foreach inst $blocks {
    puts $results "spef $inst $::env(FLAT_BLOCK_SPEF)"
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The port budgets ask for the registers' mean arrival, which needs the
# propagated tree.
step constraints
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
    read_sdc $sdc
    puts $results "sdc $sdc"
}

foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock pin
        puts $results "reference $clock $pin"
    }
}

# The SDC's set_load reaches the port nets only once their parasitics are
# read again. Every part is read again, in the same order, since a port net
# may run straight into a block.
step "parasitics again"
read_all_parasitics $blocks

# Mode pins of each block, held through the top's logic. The values are
# those of the cell inputs on the pin's net inside the block.
foreach inst $blocks {
    foreach held $::env(FLAT_HELD) {
        set pin [lindex [split $held =] 0]
        set values {}
        foreach load [get_pins -quiet -of_objects [get_nets -quiet $inst/$pin]] {
            if {[get_property $load direction] eq "input"} {
                lappend values [sta::pin_sim_logic_value $load]
            }
        }
        if {![llength $values]} {
            set values none
        }
        puts $results "held $inst/$pin [join [lsort -unique $values] ,]"
    }
}

# ---------------------------------------------------------------------------
# Annotation
# ---------------------------------------------------------------------------
step annotation
report_parasitic_annotation -report_unannotated > $::env(FLAT_ANNOTATION)
puts $results "annotation $::env(FLAT_ANNOTATION)"

# Unread ports and the tree's dummy loads drive no wire, so each driver
# listed as unannotated is given with its loads, counted on the flat graph
# across the block boundary. A name not found gets -1. Drivers listed as
# partly annotated are given by name, and their loads are left out.
proc wire_loads {pin} {
    set loads 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                incr loads
            }
        }
        $edges finish
    }
    return $loads
}

set listing [open $::env(FLAT_ANNOTATION)]
set section ""
foreach line [split [read $listing] \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
    if {![regexp {^ (\S.*)$} $line -> name]} continue
    if {$section eq "unannotated"} {
        set driver [sta::find_pin $name]
        set loads [expr {$driver eq "NULL" ? -1 : [wire_loads $driver]}]
        puts $results "unannotated $name $loads"
    } else {
        puts $results "partial $name"
    }
}
close $listing

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
step slack
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set failing [sta::endpoint_violation_count $side]
    puts $results [format "slack %s %.3f %.3f %d" $check $worst $total $failing]

    set json $::env(FLAT_PATHS)_$check.json
    report_checks -path_delay $side -group_path_count $::env(FLAT_PATH_COUNT) -endpoint_path_count 1 \
        -format json > $json
    puts $results "paths $check $json"
}

# Worst paths in full, for reading
step "path reports"
set text $::env(FLAT_PATHS).txt
report_checks -path_delay max -group_path_count $::env(FLAT_PATH_COUNT) -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $text
report_checks -path_delay min -group_path_count $::env(FLAT_PATH_COUNT) -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $text

puts $results "end"
close $results
