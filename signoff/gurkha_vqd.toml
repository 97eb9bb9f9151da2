include = "signoff/gurkha_vqd.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/synth/gurkha_vqd.v"
def = "build/flow/results/asap7/gurkha_vqd/base/6_final.def"
gds = "build/flow/results/asap7/gurkha_vqd/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n", "bist_run"]
modes = ["func", "bist"]
reason = "pins that the specification calls asynchronous, each taken by a two-stage vqd_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n", "bist_run"]
modes = ["shift"]
reason = "in shift the synchronizer stages take the scan chain through their scan inputs, and the tester holds these pins"
