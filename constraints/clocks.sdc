# CORE CLOCK
# 1000 ps for the 1.0 GHz part. A speed grade gives its own period in ps as
# the variable CORE_PERIOD_PS, from the environment in synthesis and layout
# and as a mode variable in sign-off. Scan shift stays at 5 ns in every grade.
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set func_period $::env(CORE_PERIOD_PS)
} elseif {[info exists ::CORE_PERIOD_PS]} {
    set func_period $::CORE_PERIOD_PS
} else {
    set func_period 1000
}
set core_period [expr {$sdc_mode eq "shift" ? 5000 : $func_period}]
create_clock -name core_clk -period $core_period [get_ports core_clk]

# CFG CLOCK
# cfg_clk is core_clk behind the gate that the registered cfg_phase opens every
# other cycle, so it is a generated clock on that gate's output. In shift mode
# scan_en holds every gate open and cfg_clk is core_clk itself.
if {$sdc_mode ne "shift"} {
    set cfg_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" u_clkrst*cfg_icg*]
    create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} \
        [get_pins -of_objects $cfg_gate -filter "direction == output"]
}

# UNCERTAINTY
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memory views are typical only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
