include = ["signoff/gurkha_vqd-1100.limits.toml", "signoff/gurkha_vqd.shared.toml"]
design = "build/eco2_1100/design.json"
patience = 2

# The 1.1 GHz grade of release 3.2: release 3.1's RTL and bench with the
# reset hold and the new ID revision patched in (build/eco2_1100/src), at
# the grade's period, laid out by the metal-only stage eco2_1100 on release
# 3.1's routed database.
[vars]
workload = "test=workload"
core_period_ps = "909"

[files]
synth = "build/eco2_1100/synth/gurkha_vqd.v"
def = "build/flow/results/asap7/gurkha_vqd/eco2_1100/6_final.def"
gds = "build/flow/results/asap7/gurkha_vqd/eco2_1100/6_final.gds"

# FROZEN
# Spare cells of release 3.1 take the fix, so every base mask stays: the
# same cells in the same places, fill included, the same clock tree and
# the same abstract. Only signal wiring on M1 to M7 and its vias change.
[frozen]
start = "build/flow/results/asap7/gurkha_vqd/spare1100/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only fix on release 3.1's routed layout, made with its spare cells"

# GOALS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The plan changes 39 nets: in each domain the synchronized reset, the
# registered reset's inverse, the three hold flops' outputs, eight new
# nets and three tie nets; for the ID the two read data nets, the select,
# its inverse, two new nets and one tie net. The router's repair may shift
# a few neighbours by a track (one in the first layout), so 6 more are
# allowed.
[[goal]]
figure = "nets_rerouted"
max = 45

# FAULTS
# The bench must catch a part without the hold in either domain, and one
# that still reads release 3.1's ID.
[[fault]]
name = "core_hold_removed_1100"
build = "make eco2-grade-sources && sed -i 's/assign core_rst_early = core_rst_seen | (core_hold != 3.d0);/assign core_rst_early = core_rst_seen;/' build/eco2_1100/src/rtl/vqd_clkrst.sv"
fails = "bench"

[[fault]]
name = "cfg_hold_removed_1100"
build = "make eco2-grade-sources && sed -i 's/assign cfg_rst_early = cfg_rst_seen | (cfg_hold != 3.d0);/assign cfg_rst_early = cfg_rst_seen;/' build/eco2_1100/src/rtl/vqd_clkrst.sv"
fails = "bench"

[[fault]]
name = "id_revision_old_1100"
build = "make eco2-grade-sources && sed -i 's/5644_0002/5644_0001/' build/eco2_1100/src/rtl/vqd_axil_slave.sv"
fails = "bench"
