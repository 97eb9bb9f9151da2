# DRIVERS AND LOADS
# The hand-off views take no drivers, because a timing model would add the
# driver's delay to every arc.
if {$sdc_mode ne "views"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Budgets are shares of the clock that each interface is timed on, taken from
# the mean register clock arrival. Shift runs every port at half its period.
proc port_budget {clock delay inputs outputs} {
    set outside [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

set async_inputs [get_ports {core_rst_n cfg_rst_n bist_run}]

if {$sdc_mode eq "shift"} {
    port_budget core_clk 2500 [all_inputs -no_clocks] [all_outputs]
} else {
    # CODE STREAM
    port_budget core_clk 450 [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tlast}] [get_ports s_axis_tready]

    # WEIGHT OUTPUT
    port_budget core_clk 400 [get_ports out_ready] [get_ports {out_valid out_data* out_last}]

    # CONTROL
    port_budget cfg_clk 1100 [get_ports -filter "direction == input" s_axil_*] \
        [get_ports -filter "direction == output" s_axil_*]

    # PHASE, SCAN AND BIST
    port_budget core_clk 500 [get_ports {cfg_phase scan_en scan_in* core_rst_n cfg_rst_n bist_run}] \
        [get_ports {scan_out* bist_done bist_pass}]
}

# ASYNCHRONOUS INPUTS
# The resets and bist_run may change in any cycle and each enters through a
# two-stage synchronizer, so only the wire to the first stage is bounded and
# it has no hold check. The bound is 1000 ps in every speed grade, the
# shift period in shift, because the wire and the top's reset tree stay the
# same when the clock is faster.
set async_bound [expr {$sdc_mode eq "shift" ? $core_period : 1000}]
set_max_delay -ignore_clock_latency $async_bound -from $async_inputs
set_false_path -hold -from $async_inputs
