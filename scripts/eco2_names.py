#!/usr/bin/env python3
"""Gives the hold flops of the reset hold ECO their RTL register names in a copy of a netlist."""
import re
import sys

netlist, pairs = sys.argv[1], [line.split() for line in open(sys.argv[2]) if line.strip()]
text = open(netlist).read()
if len(pairs) != 6:
    sys.exit(f"FAIL eco names: {len(pairs)} hold flops in {sys.argv[2]}, not 6")
for flop, register in pairs:
    pattern = re.compile(rf"^(\s*SDFH\w+) {re.escape(flop)} \(", re.M)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"FAIL eco names: no single flop {flop} in {netlist}")
    text = pattern.sub(lambda match: f"{match.group(1)} \\{register}$_DFF_P_  (", text)
open(netlist, "w").write(text)
print(f"eco names: {len(pairs)} hold flops renamed in {netlist}")
