include = ["signoff/gurkha_vqd.limits.toml", "signoff/gurkha_vqd.shared.toml"]
design = "build/gates/design.json"
patience = 2

# Release 2.0's RTL and bench are the patched copies that make writes to
# build/gates/src, and its layout is the flow variant gates, laid out again
# from the patched netlist.
[vars]
workload = "test=workload"
core_period_ps = "1000"

[files]
synth = "build/gates/synth/gurkha_vqd.v"
def = "build/flow/results/asap7/gurkha_vqd/gates/6_final.def"
gds = "build/flow/results/asap7/gurkha_vqd/gates/6_final.gds"

# FROZEN
# The clock structure changes, so cells, placement and tree are new. The top
# keeps the same abstract and port budgets: ports, pins, their order and the
# outline stay as release 1.1 has them.
[frozen]
start = "build/flow/results/asap7/gurkha_vqd/eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout of the gated netlist on release 1.1's floorplan, under the same abstract"

# FAULTS
# The bench must catch a sign memory whose clock gate is held open.
[[fault]]
name = "sign_gate_open"
build = "make gates-sources && sed -i 's/\\.en   (macro_access),/.en   (1'\\''b1),/' build/gates/src/rtl/vqd_sign_ram.sv"
fails = "bench"
