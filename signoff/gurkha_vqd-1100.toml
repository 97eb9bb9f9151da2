include = ["signoff/gurkha_vqd-1100.limits.toml", "signoff/gurkha_vqd.shared.toml"]
design = "build/g1100/design.json"
patience = 2

# The 1.1 GHz speed grade of release 2.0. Its RTL and bench are the copies
# that make writes to build/g1100/src, whose design.json runs the bench at
# the grade's period, and its layout is the flow variant g1100. The
# constraints take the period from core_period_ps.
[vars]
workload = "test=workload"
core_period_ps = "909"

[files]
synth = "build/g1100/synth/gurkha_vqd.v"
def = "build/flow/results/asap7/gurkha_vqd/g1100/6_final.def"
gds = "build/flow/results/asap7/gurkha_vqd/g1100/6_final.gds"

# FROZEN
# Both grades share one abstract, so that chip integration picks one GDS per
# part: ports, pins, their order and the outline stay as release 2.0 has
# them. Cells, placement and tree are new, laid out for the shorter period.
[frozen]
start = "build/flow/results/asap7/gurkha_vqd/gates/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout of release 2.0's function for a 909 ps clock, under release 2.0's abstract"

# FAULTS
# The bench must catch a sign memory whose clock gate is held open.
[[fault]]
name = "sign_gate_open_1100"
build = "make grade-sources && sed -i 's/\\.en   (macro_access),/.en   (1'\\''b1),/' build/g1100/src/rtl/vqd_sign_ram.sv"
fails = "bench"
