# ---------------------------------------------------------------------------
# hubnerite_dir.shift.sdc   Scan shift mode constraints of the top
# ---------------------------------------------------------------------------
# Units are ps and fF.

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# The tester pulses both clocks from one source in shift, so they are timed
# together here, unlike in functional mode.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk  -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan shift is on, so every scan mux passes its SI input.
set_case_analysis 1 [get_ports scan_en]
# Test mode forces every clock gate open while the chains shift.
set_case_analysis 1 [get_ports test_mode]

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
# Ports on core_clk
# ---------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]

# Chain 36 holds the reg_clk flops, so its ports belong to reg_clk.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs  [get_ports [concat {pipe_req_valid* pipe_req_class* pipe_req_data* pipe_rsp_credit*
                                     scan_en test_mode} $core_scan_in]]
set core_outputs [get_ports [concat {pipe_req_credit* pipe_rsp_valid* pipe_rsp_data*} $core_scan_out]]

set_input_delay  {*}$core_outside -max 4000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ---------------------------------------------------------------------------
# Ports on reg_clk
# ---------------------------------------------------------------------------
set reg_outside [at_mean_arrival reg_clk]

set reg_inputs  [get_ports {csr_req csr_write csr_addr* csr_wdata* scan_in[36]}]
set reg_outputs [get_ports {csr_ack csr_rdata* scan_out[36]}]

set_input_delay  {*}$reg_outside -max 4000 $reg_inputs
set_input_delay  {*}$reg_outside -min 0    $reg_inputs
set_output_delay {*}$reg_outside -max 4000 $reg_outputs
set_output_delay {*}$reg_outside -min 0    $reg_outputs

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside  0 [get_ports reg_rst_n]

# The resets are asserted asynchronously and reach only the clear pins of
# their reset synchronizers. The wire is bounded by one functional core_clk
# period, as in functional mode.
set_max_delay -ignore_clock_latency 1250 -from [get_ports {core_rst_n reg_rst_n}]
# The synchronizers take the release, so there is no removal check.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# ---------------------------------------------------------------------------
# Crossings between core_clk and reg_clk
# ---------------------------------------------------------------------------
# No chain crosses between the clocks. A crossing ends on a scan flop, whose
# D input is not selected while shifting, or on a synchronizer's first stage,
# which is in no chain, so no hold check across the clocks guards a shifted
# bit.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Same for the direction back to reg_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
