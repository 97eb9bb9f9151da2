include = ["signoff/gurkha_vqd-1100.limits.toml", "signoff/gurkha_vqd.shared.toml"]
design = "build/g1100/design.json"
patience = 2

# The 1.1 GHz grade of release 3.1: release 3.0's grade, its RTL and bench
# the copies in build/g1100/src at the grade's period, laid out again with
# spare cells as the flow variant spare1100.
[vars]
workload = "test=workload"
core_period_ps = "909"

[files]
synth = "build/g1100/synth/gurkha_vqd.v"
def = "build/flow/results/asap7/gurkha_vqd/spare1100/6_final.def"
gds = "build/flow/results/asap7/gurkha_vqd/spare1100/6_final.gds"

# FROZEN
# Ports, pins, their order and the outline stay as release 3.0's grade has
# them; cells, placement and tree are new.
[frozen]
start = "build/flow/results/asap7/gurkha_vqd/g1100/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0's grade laid out again with spare cells, under the same abstract"

# FAULTS
# The bench must catch a sign memory whose clock gate is held open.
[[fault]]
name = "sign_gate_open_1100_spare"
build = "make grade-sources && sed -i 's/\\.en   (macro_access),/.en   (1'\\''b1),/' build/g1100/src/rtl/vqd_sign_ram.sv"
fails = "bench"
