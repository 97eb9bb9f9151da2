# MODES
# Each configuration gives the core clock's period in ps as its variable
# core_period_ps, which the constraints read as CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

# MACROS
# The kit's views are typical only and carry the 10% derate. Our models
# replace the kit's, which are empty or have other ports, and take the
# memory-test faults that the testbench plants.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["models/vqd_fault_pkg.sv", "models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"
model = ["models/vqd_fault_pkg.sv", "models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
model = ["models/vqd_fault_pkg.sv", "models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and the chains are stitched after global placement"

# STRUCTURE
# The control registers are 32-bit words and the interface ignores the byte
# offset, so address bits 1 and 0 are never read.
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "addresses are word aligned and bits 1 and 0 are ignored, as the interface states"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n", "bist_run"]
reason = "pins that the specification calls asynchronous, each taken by a two-stage vqd_sync"

# POWER
# Each bump of the 50 um grid feeds the M9 straps of its net under its 16 um
# pad. Written by scripts/bump_sources.tcl from the floorplan.
[power]
workload = "$workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
sources.VDD = [["M9", 27.080, 18.000], ["M9", 27.080, 20.000], ["M9", 27.080, 22.000], ["M9", 27.080, 24.000], ["M9", 27.080, 26.000], ["M9", 27.080, 28.000], ["M9", 27.080, 30.000], ["M9", 27.080, 32.000], ["M9", 17.080, 18.000], ["M9", 17.080, 20.000], ["M9", 17.080, 22.000], ["M9", 17.080, 24.000], ["M9", 17.080, 26.000], ["M9", 17.080, 28.000], ["M9", 17.080, 30.000], ["M9", 17.080, 32.000], ["M9", 27.080, 118.000], ["M9", 27.080, 120.000], ["M9", 27.080, 122.000], ["M9", 27.080, 124.000], ["M9", 27.080, 126.000], ["M9", 27.080, 128.000], ["M9", 27.080, 130.000], ["M9", 27.080, 132.000], ["M9", 17.080, 118.000], ["M9", 17.080, 120.000], ["M9", 17.080, 122.000], ["M9", 17.080, 124.000], ["M9", 17.080, 126.000], ["M9", 17.080, 128.000], ["M9", 17.080, 130.000], ["M9", 17.080, 132.000], ["M9", 77.080, 68.000], ["M9", 77.080, 70.000], ["M9", 77.080, 72.000], ["M9", 77.080, 74.000], ["M9", 77.080, 76.000], ["M9", 77.080, 78.000], ["M9", 77.080, 80.000], ["M9", 77.080, 82.000], ["M9", 67.080, 68.000], ["M9", 67.080, 70.000], ["M9", 67.080, 72.000], ["M9", 67.080, 74.000], ["M9", 67.080, 76.000], ["M9", 67.080, 78.000], ["M9", 67.080, 80.000], ["M9", 67.080, 82.000], ["M9", 127.080, 18.000], ["M9", 127.080, 20.000], ["M9", 127.080, 22.000], ["M9", 127.080, 24.000], ["M9", 127.080, 26.000], ["M9", 127.080, 28.000], ["M9", 127.080, 30.000], ["M9", 127.080, 32.000], ["M9", 117.080, 18.000], ["M9", 117.080, 20.000], ["M9", 117.080, 22.000], ["M9", 117.080, 24.000], ["M9", 117.080, 26.000], ["M9", 117.080, 28.000], ["M9", 117.080, 30.000], ["M9", 117.080, 32.000], ["M9", 127.080, 118.000], ["M9", 127.080, 120.000], ["M9", 127.080, 122.000], ["M9", 127.080, 124.000], ["M9", 127.080, 126.000], ["M9", 127.080, 128.000], ["M9", 127.080, 130.000], ["M9", 127.080, 132.000], ["M9", 117.080, 118.000], ["M9", 117.080, 120.000], ["M9", 117.080, 122.000], ["M9", 117.080, 124.000], ["M9", 117.080, 126.000], ["M9", 117.080, 128.000], ["M9", 117.080, 130.000], ["M9", 117.080, 132.000], ["M9", 167.080, 68.000], ["M9", 167.080, 70.000], ["M9", 167.080, 72.000], ["M9", 167.080, 74.000], ["M9", 167.080, 76.000], ["M9", 167.080, 78.000], ["M9", 167.080, 80.000], ["M9", 167.080, 82.000]]
sources.VSS = [["M9", 32.080, 68.000], ["M9", 32.080, 70.000], ["M9", 32.080, 72.000], ["M9", 32.080, 74.000], ["M9", 32.080, 76.000], ["M9", 32.080, 78.000], ["M9", 32.080, 80.000], ["M9", 32.080, 82.000], ["M9", 22.080, 68.000], ["M9", 22.080, 70.000], ["M9", 22.080, 72.000], ["M9", 22.080, 74.000], ["M9", 22.080, 76.000], ["M9", 22.080, 78.000], ["M9", 22.080, 80.000], ["M9", 22.080, 82.000], ["M9", 82.080, 18.000], ["M9", 82.080, 20.000], ["M9", 82.080, 22.000], ["M9", 82.080, 24.000], ["M9", 82.080, 26.000], ["M9", 82.080, 28.000], ["M9", 82.080, 30.000], ["M9", 82.080, 32.000], ["M9", 72.080, 18.000], ["M9", 72.080, 20.000], ["M9", 72.080, 22.000], ["M9", 72.080, 24.000], ["M9", 72.080, 26.000], ["M9", 72.080, 28.000], ["M9", 72.080, 30.000], ["M9", 72.080, 32.000], ["M9", 82.080, 118.000], ["M9", 82.080, 120.000], ["M9", 82.080, 122.000], ["M9", 82.080, 124.000], ["M9", 82.080, 126.000], ["M9", 82.080, 128.000], ["M9", 82.080, 130.000], ["M9", 82.080, 132.000], ["M9", 72.080, 118.000], ["M9", 72.080, 120.000], ["M9", 72.080, 122.000], ["M9", 72.080, 124.000], ["M9", 72.080, 126.000], ["M9", 72.080, 128.000], ["M9", 72.080, 130.000], ["M9", 72.080, 132.000], ["M9", 132.080, 68.000], ["M9", 132.080, 70.000], ["M9", 132.080, 72.000], ["M9", 132.080, 74.000], ["M9", 132.080, 76.000], ["M9", 132.080, 78.000], ["M9", 132.080, 80.000], ["M9", 132.080, 82.000], ["M9", 122.080, 68.000], ["M9", 122.080, 70.000], ["M9", 122.080, 72.000], ["M9", 122.080, 74.000], ["M9", 122.080, 76.000], ["M9", 122.080, 78.000], ["M9", 122.080, 80.000], ["M9", 122.080, 82.000], ["M9", 172.080, 18.000], ["M9", 172.080, 20.000], ["M9", 172.080, 22.000], ["M9", 172.080, 24.000], ["M9", 172.080, 26.000], ["M9", 172.080, 28.000], ["M9", 172.080, 30.000], ["M9", 172.080, 32.000], ["M9", 172.080, 118.000], ["M9", 172.080, 120.000], ["M9", 172.080, 122.000], ["M9", 172.080, 124.000], ["M9", 172.080, 126.000], ["M9", 172.080, 128.000], ["M9", 172.080, 130.000], ["M9", 172.080, 132.000]]
