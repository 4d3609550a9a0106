# ---------------------------------------------------------------------------
# abstract.tcl   LEF and Liberty of a placed block, one corner
# ---------------------------------------------------------------------------
# ABSTRACT_DB names a database in RESULTS_DIR and CORNERS holds one corner.
# With ABSTRACT_SPEF the clock is propagated on the extracted wires, else
# placement estimates stand in. The views go to ABSTRACT_DIR (default
# RESULTS_DIR) as DESIGN_NAME.lef and DESIGN_NAME_CORNER.lib.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

if { [llength $::env(CORNERS)] != 1 } {
  error "abstract: give one corner a session, not $::env(CORNERS)"
}
set view_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set abstract_db [file normalize $::env(RESULTS_DIR)/$::env(ABSTRACT_DB)]
read_db $abstract_db

# The hand-off check reads these lines to tie each view to its sources
proc source_line {kind path} {
  puts [format "abstract: %s %s %d bytes %s" $kind $path [file size $path] \
    [clock format [file mtime $path] -format %Y-%m-%dT%H:%M:%S -gmt 1]]
}
source_line database $abstract_db

# write_timing_model would count the clock port's driving cell into every
# arc, so the views are written from a copy of the SDC without drivers.
set sdc_in [open $::env(SDC_FILE)]
set sdc_text [read $sdc_in]
close $sdc_in
set abstract_sdc $::env(OBJECTS_DIR)/abstract_$view_corner.sdc
set sdc_out [open $abstract_sdc w]
foreach line [split $sdc_text "\n"] {
  if { ![regexp {^\s*set_driving_cell} $line] } {
    puts $sdc_out $line
  }
}
close $sdc_out
read_sdc $abstract_sdc

source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) != "" } {
  set abstract_spef [file normalize $::env(RESULTS_DIR)/$::env(ABSTRACT_SPEF)]
  set_propagated_clock [all_clocks]
  read_spef $abstract_spef
  source_line parasitics $abstract_spef
} else {
  estimate_parasitics -placement
  puts "abstract: parasitics placement estimates"
}
foreach clock [all_clocks] {
  puts "abstract: clock [get_name $clock] [expr { [get_property $clock is_propagated] ? "propagated" : "ideal" }]"
}

# The model carries the boundary paths from the source latency onwards
set view_dir $::env(RESULTS_DIR)
if { [info exists ::env(ABSTRACT_DIR)] && $::env(ABSTRACT_DIR) != "" } {
  set view_dir $::env(ABSTRACT_DIR)
}
file mkdir $view_dir
set_clock_latency -source 0 [all_clocks]
report_clock_latency
write_timing_model -scene $view_corner $view_dir/$::env(DESIGN_NAME)_$view_corner.lib
source_line liberty [file normalize $view_dir/$::env(DESIGN_NAME)_$view_corner.lib]

if { $view_corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN_NAME).lef
  source_line lef [file normalize $view_dir/$::env(DESIGN_NAME).lef]
}
