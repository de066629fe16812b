# ==============================================================================
# hrc_final_trial.sdc    Trial of the final revision's logic alone
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# A shorter period may be set to show the margin of every stage
set period 7.843
if {[info exists ::env(TRIAL_PERIOD)]} {
    set period $::env(TRIAL_PERIOD)
}
create_clock -name pix_clk -period $period [get_ports clk]

set_clock_uncertainty -setup 0.235 [get_clocks pix_clk]
set_clock_uncertainty -hold  0.050 [get_clocks pix_clk]

# OCV on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Boundary to the base design
# ------------------------------------------------------------------------------

set trial_inputs [get_ports {rst_n thr_* entry_* estimate* above_luma* queue_* state* side_* base_*}]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X $trial_inputs
set_load 0.015 [all_outputs]

# Every input comes from a register of the base through at most one select
# (the ratio-row bank or the write-queue control), so 1.0 ns stands for the
# clock to output and that select.
set_input_delay 1.0 -clock pix_clk $trial_inputs

# Outputs reach the egress register and the ratio-row write data
set_output_delay 0.5 -clock pix_clk [all_outputs]
