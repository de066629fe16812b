# ==============================================================================
# shift.sdc    Scan shift mode for sign-off
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode: every flip-flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the raw resets bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]
# Shift mode: the tester holds both resets inactive, or the chains would clear
set_case_analysis 1 [get_ports {pix_rst_n rx_rst_n}]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
create_clock -name rx_clk  -period 40.0 [get_ports rx_clk]

set_clock_uncertainty -setup 0.235 [get_clocks pix_clk]
set_clock_uncertainty -hold  0.050 [get_clocks pix_clk]
set_clock_uncertainty -setup 0.300 [get_clocks rx_clk]
set_clock_uncertainty -hold  0.050 [get_clocks rx_clk]

# OCV on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Drive and load at every port
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# ------------------------------------------------------------------------------
# SRAM read data
# ------------------------------------------------------------------------------

# The SRAM views state a limit of 6.4e-14 pF on A_DOUT, meant as 64 fF, which
# no net meets. The read data is held to 64 fF, where the load tables end.
set_max_capacitance 0.064 [get_pins */A_DOUT*]

# ------------------------------------------------------------------------------
# Crossing FIFO between rx_clk and pix_clk
# ------------------------------------------------------------------------------

# No chain mixes clocks. The scan flip-flops still check hold on D in shift,
# so the write pointer into the read side keeps the bound that layout met at
# the functional periods. With the resets held, nothing crosses the other way.

# Write pointer and FIFO words into the read side
set_max_delay 7.843 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks pix_clk]
# No hold check between asynchronous clocks, write side to read side
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks pix_clk]

# ------------------------------------------------------------------------------
# Tester access at every port
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set rx_outside  [at_mean_arrival rx_clk]
set pix_outside [at_mean_arrival pix_clk]

# Chain 0 and the ingress run on rx_clk, the rest on pix_clk
set pix_inputs  {pix_rst_n}
set pix_outputs {out_tdata[*] out_tvalid out_tuser[*] out_tlast}
for {set chain 1} {$chain < 16} {incr chain} {
    lappend pix_inputs  "scan_in\[$chain\]"
    lappend pix_outputs "scan_out\[$chain\]"
}
set rx_inputs   [get_ports {in_tdata[*] in_tvalid in_tuser[*] in_tlast rx_rst_n scan_in[0]}]
set rx_outputs  [get_ports {scan_out[0]}]
set pix_inputs  [get_ports $pix_inputs]
set pix_outputs [get_ports $pix_outputs]

set_input_delay  {*}$rx_outside  -max 10.0 $rx_inputs
set_input_delay  {*}$rx_outside  -min 0.0  $rx_inputs
set_input_delay  {*}$pix_outside -max 10.0 $pix_inputs
set_input_delay  {*}$pix_outside -min 0.0  $pix_inputs
set_output_delay {*}$rx_outside  -max 10.0 $rx_outputs
set_output_delay {*}$rx_outside  -min 0.0  $rx_outputs
set_output_delay {*}$pix_outside -max 10.0 $pix_outputs
set_output_delay {*}$pix_outside -min 0.0  $pix_outputs

# Ports held by case analysis keep the tester budget too
set_input_delay  {*}$pix_outside -max 10.0 [get_ports {scan_en test_mode}]
set_input_delay  {*}$pix_outside -min 0.0  [get_ports {scan_en test_mode}]
set_input_delay  {*}$rx_outside  -max 10.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay  {*}$rx_outside  -min 0.0  -add_delay [get_ports {scan_en test_mode}]
