# ---------------------------------------------------------------------------
# ir_drop.tcl   Static drop of one level's supply rails
# ---------------------------------------------------------------------------
# Run by scripts/ir_drop.py with openroad -no_init -exit. The session
# needs QT_QPA_PLATFORM=offscreen for the pictures.

proc fail {message} {
  puts "IR SESSION FAIL: $message"
  exit 1
}

proc setting {name} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

set work [setting IR_WORK]

read_db [setting IR_DATABASE]

# ---------------------------------------------------------------------------
# Layer resistance
# ---------------------------------------------------------------------------
# The Liberty holds units alone, so that OpenSTA gives no instance a power
# of its own and every current comes from the powers set below.
read_liberty [setting IR_UNITS_LIBERTY]
source [setting IR_PLATFORM_RC]

# The platform leaves M8 and M9 without resistance. The values are the
# extraction rules', in the units of the platform's other layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_debug_level PSM resistance 1

# ---------------------------------------------------------------------------
# Instance power
# ---------------------------------------------------------------------------
source [setting IR_POWERS]

# ---------------------------------------------------------------------------
# Analysis
# ---------------------------------------------------------------------------
set supply [setting IR_SUPPLY]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

foreach net {VDD VSS} {
  set sources {}
  if { [info exists ::env(IR_SOURCES_$net)] && $::env(IR_SOURCES_$net) != "" } {
    set sources [list -vsrc $::env(IR_SOURCES_$net)]
  }
  puts "IR NET $net"
  analyze_power_grid -net $net {*}$sources \
    -voltage_file $work/$net.voltage.csv -error_file $work/$net.errors.txt
}

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------
proc save_drop_pictures { work } {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/IR Drop" visible true
  gui::set_heatmap IRDrop Layer M1
  gui::set_heatmap IRDrop GridX 2
  gui::set_heatmap IRDrop GridY 2
  gui::set_heatmap IRDrop ShowLegend 1
  foreach net {VDD VSS} {
    gui::set_heatmap IRDrop Net $net
    gui::set_heatmap IRDrop rebuild
    gui::fit
    save_image -width $::env(IR_PICTURE_WIDTH) $work/$net.png
  }
}

gui::show "save_drop_pictures $work" false

puts "IR SESSION DONE"
