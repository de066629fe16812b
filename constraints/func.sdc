# ==============================================================================
# func.sdc    Functional mode for sign-off
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: scan shift is off, so every flip-flop takes its D input
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in use, not their test bypass
set_case_analysis 0 [get_ports test_mode]
# Functional mode: the tester holds the scan inputs idle
set_case_analysis 0 [get_ports {scan_in[*]}]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name pix_clk -period 7.843 [get_ports pix_clk]
create_clock -name rx_clk  -period 10.0  [get_ports rx_clk]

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

# Only the FIFO words, its Gray pointers and the synchronized rx reset cross.
# The pointers pass two-stage synchronizers and a word is read only after the
# pointer that covers it, so the crossings keep a bound of one pix_clk period.

# Write pointer, FIFO words and rx reset into the read side
set_max_delay 7.843 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks pix_clk]
# No hold check between asynchronous clocks, write side to read side
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks pix_clk]

# Read pointer back into the write side
set_max_delay 7.843 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks rx_clk]
# No hold check between asynchronous clocks, read side to write side
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks rx_clk]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Both resets assert asynchronously and are released through their own
# synchronizers, so the raw ports keep a bound instead of an input delay.

# Raw resets to their synchronizers and to the test_mode bypass
set_max_delay 7.843 -ignore_clock_latency -from [get_ports {pix_rst_n rx_rst_n}]
# No hold check on an asynchronous assertion
set_false_path -hold -from [get_ports {pix_rst_n rx_rst_n}]

# ------------------------------------------------------------------------------
# Ingress and egress streams
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Port delays count from the mean register clock arrival once the tree exists.
set rx_outside  [at_mean_arrival rx_clk]
set pix_outside [at_mean_arrival pix_clk]

set_input_delay  {*}$rx_outside  -max 4.0 [get_ports {in_tdata[*] in_tvalid in_tuser[*] in_tlast}]
set_input_delay  {*}$rx_outside  -min 0.0 [get_ports {in_tdata[*] in_tvalid in_tuser[*] in_tlast}]
set_output_delay {*}$pix_outside -max 3.9 [get_ports {out_tdata[*] out_tvalid out_tuser[*] out_tlast}]
set_output_delay {*}$pix_outside -min 0.0 [get_ports {out_tdata[*] out_tvalid out_tuser[*] out_tlast}]

# ------------------------------------------------------------------------------
# Scan outputs
# ------------------------------------------------------------------------------

# In functional mode each scan output follows the register that ends its
# chain, which nothing outside reads, so it keeps a bound of one pix_clk period
set_max_delay 7.843 -to [get_ports {scan_out[*]}]
