# ---------------------------------------------------------------------------
# hubnerite_dir.func.sdc   Functional mode constraints of the top
# ---------------------------------------------------------------------------
# Units are ps and fF.

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name core_clk -period 1250  [get_ports core_clk]
create_clock -name reg_clk  -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan shift is off in functional mode, so every scan mux passes its D input.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so every clock gate follows its own enable.
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Drivers, loads and derates
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Pipeline ports (core_clk)
# ---------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]

set pipe_inputs  [get_ports {pipe_req_valid* pipe_req_class* pipe_req_data* pipe_rsp_credit*}]
set pipe_outputs [get_ports {pipe_req_credit* pipe_rsp_valid* pipe_rsp_data*}]

set_input_delay  {*}$core_outside -max 500 $pipe_inputs
set_input_delay  {*}$core_outside -min 0   $pipe_inputs
set_output_delay {*}$core_outside -max 560 $pipe_outputs
set_output_delay {*}$core_outside -min 0   $pipe_outputs

# ---------------------------------------------------------------------------
# Test ports (core_clk)
# ---------------------------------------------------------------------------
# The tester drives and samples these only in shift mode. In functional mode
# they keep a fifth of the period outside, which bounds the wires between the
# west edge and the shards' scan pins.
# Chain 36 holds the reg_clk flops, so its ports belong to reg_clk.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set test_inputs  [get_ports [concat scan_en test_mode $core_scan_in]]
set test_outputs [get_ports $core_scan_out]

set_input_delay  {*}$core_outside -max 250 $test_inputs
set_input_delay  {*}$core_outside -min 0   $test_inputs
set_output_delay {*}$core_outside -max 250 $test_outputs
set_output_delay {*}$core_outside -min 0   $test_outputs

# ---------------------------------------------------------------------------
# Register port (reg_clk)
# ---------------------------------------------------------------------------
set reg_outside [at_mean_arrival reg_clk]

set csr_inputs  [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set csr_outputs [get_ports {csr_ack csr_rdata*}]

set_input_delay  {*}$reg_outside -max 5000 $csr_inputs
set_input_delay  {*}$reg_outside -min 0    $csr_inputs
set_output_delay {*}$reg_outside -max 5000 $csr_outputs
set_output_delay {*}$reg_outside -min 0    $csr_outputs

set reg_scan_in  [get_ports {scan_in[36]}]
set reg_scan_out [get_ports {scan_out[36]}]

set_input_delay  {*}$reg_outside -max 250 $reg_scan_in
set_input_delay  {*}$reg_outside -min 0   $reg_scan_in
set_output_delay {*}$reg_outside -max 250 $reg_scan_out
set_output_delay {*}$reg_outside -min 0   $reg_scan_out

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside  0 [get_ports reg_rst_n]

# The resets are asserted asynchronously and reach only the clear pins of
# their reset synchronizers. The wire is bounded by one core_clk period.
set_max_delay -ignore_clock_latency 1250 -from [get_ports {core_rst_n reg_rst_n}]
# The synchronizers take the release, so there is no removal check.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# ---------------------------------------------------------------------------
# Crossings between core_clk and reg_clk
# ---------------------------------------------------------------------------
# The clocks are asynchronous. Every crossing goes through the four-phase
# handshake of register_sync, whose data is held stable while the request
# crosses, so each path is bounded by one core_clk period.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Same bound for the acknowledge and read data going back.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The synchronizers decide the capture edge, so hold has no meaning here.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Same for the direction back to reg_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
