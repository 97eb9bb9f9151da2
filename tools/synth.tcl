# ARGUMENTS
lassign $argv netlist stages sdc
set sources [lrange $argv 3 end]

set_thread_count 8

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_*_SS_nldm_220122 AO_*_SS_nldm_211120 OA_*_SS_nldm_211120 SIMPLE_*_SS_nldm_211120 SEQ_*_SS_nldm_220123} {
        read_liberty [glob $lib_dir/asap7sc7p5t_[string map [list * $vt] $group].lib*]
    }
}
read_liberty [lmap macro {fakeregfile_128x64 fakeram7_256x32 fakeram7_128x64} { set x $lib_dir/$macro.lib }]

# DFFHQx4 has no scan twin, and the flop swap expects QN flops only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# REGISTERS
# Registers keep their source names and are never merged, so that the scan
# swap, the checks against the RTL and the chains see every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top gurkha_vqd {*}$sources
read_sdc -read_dir constraints -read_dir /opt/signoff $sdc

synthesize -effort high -stages $stages
report_results
report_cell_usage
write_netlist -flat $netlist
