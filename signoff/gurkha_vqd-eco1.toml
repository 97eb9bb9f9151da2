include = ["signoff/gurkha_vqd.limits.toml", "signoff/gurkha_vqd.shared.toml"]
design = "build/eco/design.json"
patience = 2

# The ECO's RTL and bench are the patched copies that make writes to
# build/eco/src, and its layout is the variant eco1 on release 1.0's routed
# database.
[vars]
workload = "test=workload"
core_period_ps = "1000"

[files]
synth = "build/eco/synth/gurkha_vqd.v"
def = "build/flow/results/asap7/gurkha_vqd/eco1/6_final.def"
gds = "build/flow/results/asap7/gurkha_vqd/eco1/6_final.gds"

# FROZEN
# The ECO adds gates beside the macro enable pins and changes nothing else:
# ports, pins, outline, every placed cell and the clock tree stay as release
# 1.0 left them.
[frozen]
start = "build/flow/results/asap7/gurkha_vqd/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO on release 1.0's routed layout"

# GOALS
# Planned: an inverter of scan_en for each of the 12 macros and an AND gate
# for each of the 14 enable pins, 26 cells; repairs may add as many again.
[[goal]]
figure = "cells_added"
max = 52

# Every cell of release 1.0 stays where it is.
[[goal]]
figure = "cells_moved"
max = 0

# Fill under the new cells is taken out and put back, and no other cell of
# release 1.0 is removed.
[[goal]]
figure = "cells_removed"
max = 0

# Only the changed nets are rerouted: the 14 enable nets that now end at a
# gate, the 14 gated nets to the pins, the 12 inverted scan_en nets and the
# 12 scan_en tree nets that gained an inverter.
[[goal]]
figure = "nets_rerouted"
max = 52

# FAULTS
# The bench must catch a sign memory whose enable is not held by scan_en.
[[fault]]
name = "sign_enable_ungated"
build = "make eco-sources && sed -i 's/) & ~scan_en;/);/' build/eco/src/rtl/vqd_sign_ram.sv"
fails = "bench"
