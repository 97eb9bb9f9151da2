#!/usr/bin/env python3
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser(description="design.json of a patched copy of the sources")
parser.add_argument("copy", help="folder of the patched copy")
parser.add_argument("--period-ps", type=int, help="a speed grade's core clock period, for the bench and the targets")
args = parser.parse_args()
copy = args.copy
design = json.load(open(os.path.join(copy, "design.json")))


def in_copy(path):
    patched = os.path.join(copy, path)
    return patched if os.path.exists(patched) else path


design["files"] = [in_copy(path) for path in design["files"]]
design["bench"]["files"] = [in_copy(path) for path in design["bench"]["files"]]
if args.period_ps:
    for clock in design["clocks"]:
        if clock["port"] == "core_clk":
            clock["period_ns"] = clock["target_ns"] = args.period_ps / 1000
json.dump(design, sys.stdout, indent=2)
print()
