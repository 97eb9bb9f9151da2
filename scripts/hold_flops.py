#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: hold_flops.py FLOPS_MAP NETLIST OUTPUT")
map_file, netlist, output = sys.argv[1:]

instances = set(re.findall(r"^\s*\w+_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\(", open(netlist).read(), re.M))

def reference(name, pin):
    if name not in instances and "\\" + name not in instances:
        sys.exit(f"FAIL hold flops: {name} is not an instance of {netlist}")
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return f"dut.{name}.{pin}"
    return f"dut.\\{name} .{pin}"

# HOLD FLOPS
# The stage's map gives each spare flop the register bit that it holds.
flops = {}
for line in open(map_file):
    if not line.strip():
        continue
    fields = line.split()
    match = re.fullmatch(r"u_clkrst\.(core|cfg)_hold\[([0-2])\]", fields[1]) if len(fields) == 2 else None
    if not match:
        sys.exit(f"FAIL hold flops: unreadable line in {map_file}: {line.strip()}")
    flops[(match.group(1), int(match.group(2)))] = fields[0]
if len(flops) != 6:
    sys.exit(f"FAIL hold flops: {map_file} names {len(flops)} of the 6 hold flops")

lines = [f"// Written by scripts/hold_flops.py from {map_file} and {netlist}.", "`define HOLD_FLOPS"]
for (domain, bit), name in sorted(flops.items()):
    upper = domain.upper()
    lines.append(f"`define {upper}_HOLD{bit}_D {reference(name, 'D')}")
    lines.append(f"`define {upper}_HOLD{bit}_QN {reference(name, 'QN')}")
    lines.append(f"`define {upper}_HOLD{bit}_NAME \"{name}\"")

# RESET REGISTERS
# Synthesis names a register bit after the RTL with $_DFF_P_ added.
for domain in ("core", "cfg"):
    upper = domain.upper()
    first = f"u_clkrst.u_{domain}_rst_sync.stage[0]$_DFF_P_"
    sync = f"u_clkrst.u_{domain}_rst_sync.stage[1]$_DFF_P_"
    registered = f"u_clkrst.{domain}_rst$_DFF_P_"
    lines.append(f"`define {upper}_SYNC0_D {reference(first, 'D')}")
    lines.append(f"`define {upper}_SYNC_D {reference(sync, 'D')}")
    lines.append(f"`define {upper}_SYNC_QN {reference(sync, 'QN')}")
    lines.append(f"`define {upper}_RST_D {reference(registered, 'D')}")
    lines.append(f"`define {upper}_RST_QN {reference(registered, 'QN')}")
    lines.append(f"`define {upper}_RST_CLK {reference(registered, 'CLK')}")

open(output, "w").write("\n".join(lines) + "\n")
print(f"hold flops: {', '.join(flops[(d, b)] for d in ('core', 'cfg') for b in range(3))} written to {output}")
