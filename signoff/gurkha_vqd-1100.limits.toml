# gurkha-vqd slice, 1.1 GHz speed grade: the specification's limits
# The grade keeps the block's ports, pins, outline, layers and supply, and
# every target of the 1.0 GHz part. The top's port delays are times on its
# own wires and in its neighbours, so they stay in picoseconds as they are,
# and the block takes the whole of the shorter cycle.
kind = "block"
kit = "asap7"
cells = 100000                  # twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.4               # 3% at 1.25 times full-load power; static drop is linear in current

[routing]
top_layer = "M7"                # signal on M1 to M7
top_supply_layer = "M9"         # power on M8 and M9

[power]
macro_mw.fakeram7_256x32 = 1.65     # codebook banks, enabled every cycle for IR, 1.5 mW at 1.0 GHz scaled with the clock
macro_mw.fakeram7_128x64 = 2.2      # sign memories, 2.0 mW at 1.0 GHz
macro_mw.fakeregfile_128x64 = 2.2   # intake FIFO, 2.0 mW at 1.0 GHz

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 0.909               # 1.1 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func", "bist"]
period_ns = 1.818               # core_clk divided by two
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                 # scan shift at 200 MHz, as in the 1.0 GHz part
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = "s_axis_*"               # west edge, code stream
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "out_*"                  # east edge, engine abuts
modes = ["func", "bist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axil_*"               # south edge, control on cfg_clk
modes = ["func", "bist"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# GOALS
[[goal]]
figure = "bench_conflict_free_wpc"   # FIGURE conflict_free_wpc
min = 32

[[goal]]
figure = "bench_sustained_wpc"       # FIGURE sustained_wpc, uniformly random two-stage codes
min = 24

[[goal]]
figure = "bench_latency_cycles"      # FIGURE latency_cycles, code accept to output, no conflicts
max = 20

[[goal]]
figure = "bench_partial_wpc"         # FIGURE partial_wpc, single-stage tensors at full input rate
min = 16

# OUTLINE
# The outline of the 1.0 GHz part: core 176.526 x 147.150 um, die
# 178.752 x 149.310 um, so that both grades share one abstract.
[[goal]]
figure = "die_area_um2"
min = 26680
max = 26700
