# ---------------------------------------------------------------------------
# design_share.tcl   Cells, core and clock arrivals of a final database
# ---------------------------------------------------------------------------
# Run by design_share.py in openroad, one corner a session. It passes the
# inputs in SHARE_ variables and parses the facts file written here.

set facts [open $::env(SHARE_FACTS) w]
fconfigure $facts -buffering line
puts $facts "# Written by scripts/design_share.tcl"
puts $facts "corner $::env(SHARE_CORNER)"

suppress_message STA 1212

# ---------------------------------------------------------------------------
# Database and libraries
# ---------------------------------------------------------------------------
foreach lib $::env(SHARE_LIBERTY) {
    read_liberty $lib
}
read_db $::env(SHARE_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
puts $facts "design [$block getName]"

# ---------------------------------------------------------------------------
# Cells by master
# ---------------------------------------------------------------------------
# Taps, fill and decap are physical, as in the flow's cell reports
set used {}
foreach inst [$block getInsts] {
    dict incr used [$inst getMaster]
}
dict for {master count} $used {
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        set kind physical
    } else {
        set kind cell
    }
    puts $facts [format "master %s %s %d %.6f" $name $kind $count $area]
}

set core [$block getCoreArea]
puts $facts [format "core %.4f %.4f" [expr {double([$core dx]) / $micron}] [expr {double([$core dy]) / $micron}]]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SHARE_RCX)
write_spef $::env(SHARE_SPEF)
read_spef $::env(SHARE_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SHARE_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------
# Register arrivals come from the helper that the SDC sources for its port
# budgets, midway between early and late, with macros left out. Macro clock
# pins are read apart, each as the mean of its early and late rise.
set clock $::env(SHARE_CLOCK)
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
if {[dict exists $registers $clock]} {
    dict for {pin corners} [dict get $registers $clock] {
        dict for {corner seconds} $corners {
            puts $facts [format "arrival register %.3f %s" [expr {$seconds * 1e12}] [get_full_name $pin]]
        }
    }
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} continue
        if {$clock ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} continue
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        puts $facts [format "arrival macro %.3f %s" [expr {($late + $early) / 2.0}] [get_full_name $pin]]
    }
}

puts $facts "end"
close $facts
