# ==============================================================================
# timing.tcl    Slack of the synthesized trial, ideal clock, no wires
# ==============================================================================

read_liberty $::env(SLOW_LIB)
read_verilog $::env(NETLIST)
link_design hrc_final_trial
read_sdc $::env(SDC_FILE)

# Without parasitics or a wire load model, nets carry their pin loads only
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -digits 3

# ------------------------------------------------------------------------------
# Worst setup slack of each stage
# ------------------------------------------------------------------------------

set stages {
    slope_delay     {u_luma_slope.slope_stage*}
    candidate       {u_luma_propagate.candidate* u_luma_propagate.level_history*}
    row_loop        {u_luma_propagate.out_luma* u_luma_propagate.carry*}
    extrapolate_1   {u_extrapolate.*_1*}
    extrapolate_2   {u_extrapolate.estimate_2*}
    extrapolate_3   {u_extrapolate.out_linear*}
}
foreach {stage patterns} $stages {
    set endpoints {}
    foreach pattern $patterns {
        foreach cell [get_cells $pattern] {
            lappend endpoints [get_pins -of_objects $cell -filter "direction == input && name == D"]
        }
    }
    set slacks {}
    foreach path [find_timing_paths -to $endpoints -path_delay max] {
        lappend slacks [get_property $path slack]
    }
    if {[llength $slacks] == 0} {
        error "stage $stage has no timed endpoint"
    }
    puts [format "stage %-16s %7.3f ns" $stage [tcl::mathfunc::min {*}$slacks]]
}
set select [find_timing_paths -to [get_ports {result_*}] -path_delay max]
puts [format "stage %-16s %7.3f ns" output_select [get_property [lindex $select 0] slack]]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
