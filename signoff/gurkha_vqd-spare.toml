include = ["signoff/gurkha_vqd.limits.toml", "signoff/gurkha_vqd.shared.toml"]
design = "build/gates/design.json"
patience = 2

# The 1.0 GHz part of release 3.1: release 2.0's RTL and bench, the patched
# copies in build/gates/src, laid out again with spare cells as the flow
# variant spare.
[vars]
workload = "test=workload"
core_period_ps = "1000"

[files]
synth = "build/gates/synth/gurkha_vqd.v"
def = "build/flow/results/asap7/gurkha_vqd/spare/6_final.def"
gds = "build/flow/results/asap7/gurkha_vqd/spare/6_final.gds"

# FROZEN
# The spare cells need a new placement, so cells, placement and tree are
# new. Chip integration keeps one abstract for both parts: ports, pins,
# their order and the outline stay as release 3.0's 1.0 GHz part has them.
[frozen]
start = "build/flow/results/asap7/gurkha_vqd/gates/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0's 1.0 GHz part laid out again with spare cells, under the same abstract"

# FAULTS
# The bench must catch a sign memory whose clock gate is held open.
[[fault]]
name = "sign_gate_open_spare"
build = "make gates-sources && sed -i 's/\\.en   (macro_access),/.en   (1'\\''b1),/' build/gates/src/rtl/vqd_sign_ram.sv"
fails = "bench"
