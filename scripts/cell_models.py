#!/usr/bin/env python3
import re
import sys
from pathlib import Path

model_dir, output = Path(sys.argv[1]), Path(sys.argv[2])
sources = sorted(model_dir.glob("asap7sc7p5t_*_RVT_*.v"))
if not sources:
    sys.exit(f"FAIL cell models: no RVT model files in {model_dir}")

# The kit models only the RVT cells. The LVT and SLVT cells have the same
# logic, so their modules are the RVT ones renamed, and each primitive that
# the files repeat is written once.
primitives = {}
modules = []
for source in sources:
    text = source.read_text()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
        primitives.setdefault(match.group(1), match.group(0))
    modules += re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M)

with output.open("w") as out:
    out.write("// Written by scripts/cell_models.py from the kit's RVT models.\n`timescale 1ns/10ps\n")
    for body in primitives.values():
        out.write(body + "\n\n")
    for vt in ("R", "L", "SL"):
        for body in modules:
            out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", body) + "\n\n")
print(f"cell models: {len(modules)} cells in three thresholds, {len(primitives)} primitives, in {output}")
