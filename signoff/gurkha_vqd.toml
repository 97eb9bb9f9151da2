include = ["signoff/gurkha_vqd.limits.toml", "signoff/gurkha_vqd.shared.toml"]
design = "design.json"
patience = 2

# The bench run whose activity gives power; the idle and partial-load runs
# take its place with -D workload=... Each run prints the window of its
# steady state, and power is taken inside it.
[vars]
workload = "test=workload"
core_period_ps = "1000"

[files]
synth = "build/synth/gurkha_vqd.v"
def = "build/flow/results/asap7/gurkha_vqd/base/6_final.def"
gds = "build/flow/results/asap7/gurkha_vqd/base/6_final.gds"

# FAULTS
# The floorplan check must catch a FIFO macro whose pins face the core's edge.
[[fault]]
name = "fifo_pins_west"
patch = "tests/cases/check_floorplan/fifo_pins_west.patch"
build = "make place"
command = "make check-floorplan"
says = "FAIL pin-edge"
