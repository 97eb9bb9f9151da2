#!/usr/bin/env python3
import csv
import json
import sys
from collections import defaultdict

MACROS = ("fakeregfile_128x64", "fakeram7_256x32", "fakeram7_128x64")
VT_SUFFIXES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MACRO_NAMES = {"fakeregfile_128x64": "intake FIFO", "fakeram7_256x32": "codebook banks", "fakeram7_128x64": "sign memories"}


def fail(text):
    print(f"FAIL power summary: {text}")
    sys.exit(1)


def read_run(folder):
    """Sign-off's power figures and its power by instance, in mW."""
    report = json.load(open(f"{folder}/report.json"))
    check = report["checks"]["power"]
    if check["status"] != "pass":
        raise ValueError(f"the power check has status {check['status']}")
    workload = next(item["text"] for item in check["items"] if item["name"] == "total").split("on the run ")[1].split(",")[0]
    figures = {name: float(value) for name, value in report["figures"].items() if name.endswith("_mw")}
    cells = defaultdict(float)
    macros = defaultdict(float)
    residual = 0.0
    count = 0
    with open(f"{folder}/power/instances.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            count += 1
            powers = {kind: 1e3 * float(row[f"{kind}_w"]) for kind in ("internal", "switching", "leakage", "total")}
            if row["cell"] in MACROS:
                macros[row["cell"]] += powers["total"]
                if ".g_stage[1]." in row["instance"]:
                    residual += powers["total"]
            else:
                for kind, value in powers.items():
                    cells[kind] += value
                threshold = VT_SUFFIXES.get(row["cell"].rsplit("_", 1)[-1], "other")
                cells[f"leakage_{threshold}"] += powers["leakage"]
                if row["instance"].startswith("spare_c"):
                    kind = "flop" if row["cell"].startswith("SDF") else "gate"
                    cells[f"spare_{kind}s"] += 1
                    for name in ("internal", "switching", "leakage"):
                        cells[f"spare_{kind}_{name}"] += powers[name]
    if count == 0:
        raise ValueError("the power by instance is empty")
    layout = {path: digest for path, digest in report["inputs"].items() if path.endswith((".def", ".odb"))}
    macros["residual"] = residual
    return workload, figures, cells, macros, layout


# RUNS
if len(sys.argv) < 2:
    fail("give one or more sign-off power folders")
runs = []
for folder in sys.argv[1:]:
    try:
        runs.append((folder, *read_run(folder)))
    except (OSError, KeyError, IndexError, StopIteration, ValueError, TypeError) as error:
        fail(f"cannot read {folder}: {error!r}")
if any(run[5] != runs[0][5] for run in runs):
    fail("the runs come from different layouts")

# STANDARD CELLS
# The standard-cell split comes from the power by instance; the clock
# network is sign-off's clock group, which holds the tree and its gates.
print(f"{'workload':<18} {'total':>8} {'cells':>8} {'internal':>9} {'switching':>10} {'leakage':>8} {'clock':>8} {'clock %':>8} {'macros':>8}")
for folder, workload, figures, cells, macros, _ in runs:
    standard = figures["power_mw"] - figures["macro_power_mw"]
    if abs(standard - cells["total"]) > 0.01 * max(standard, 1e-3):
        fail(f"{workload}: standard-cell power by instance {cells['total']:.3f} mW differs from the report's {standard:.3f} mW")
    print(f"{workload:<18} {figures['power_mw']:>8.2f} {standard:>8.2f} {cells['internal']:>9.2f} {cells['switching']:>10.2f} "
          f"{cells['leakage']:>8.3f} {figures['clock_power_mw']:>8.2f} {100.0 * figures['clock_power_mw'] / standard:>7.1f}% "
          f"{figures['macro_power_mw']:>8.2f}")

# LEAKAGE BY THRESHOLD
# The standard cells' leakage by the threshold of each cell's name; cells
# outside the three, such as taps and fill, go under other.
print()
print(f"{'workload':<18} " + " ".join(f"{name:>9}" for name in ("RVT uW", "LVT uW", "SLVT uW", "other uW", "all uW")))
for folder, workload, figures, cells, macros, _ in runs:
    shares = [cells[f"leakage_{name}"] for name in ("RVT", "LVT", "SLVT", "other")]
    if abs(sum(shares) - cells["leakage"]) > 1e-6:
        fail(f"{workload}: leakage by threshold does not add up")
    print(f"{workload:<18} " + " ".join(f"{1e3 * value:>9.1f}" for value in shares + [cells["leakage"]]))

# SPARE CELLS
# From release 3.1: the spare gates and ties, whose inputs are tied, draw
# leakage only; the spare flops' internal power is that of their clock pins.
# The tree's buffers that also drive them are in the clock figure above.
if any(cells["spare_flops"] or cells["spare_gates"] for _, _, _, cells, _, _ in runs):
    print()
    print(f"{'workload':<18} {'spares':>7} {'gates uW':>9} {'flops':>6} {'flop leak uW':>13} {'flop int uW':>12} {'switch uW':>10} {'all uW':>8} {'% cells':>8}")
    for folder, workload, figures, cells, macros, _ in runs:
        gates = cells["spare_gate_leakage"] + cells["spare_gate_internal"] + cells["spare_gate_switching"]
        switching = cells["spare_gate_switching"] + cells["spare_flop_switching"]
        total = gates + cells["spare_flop_leakage"] + cells["spare_flop_internal"] + cells["spare_flop_switching"]
        print(f"{workload:<18} {int(cells['spare_gates'] + cells['spare_flops']):>7} {1e3 * (gates - cells['spare_gate_switching']):>9.2f} "
              f"{int(cells['spare_flops']):>6} {1e3 * cells['spare_flop_leakage']:>13.2f} {1e3 * cells['spare_flop_internal']:>12.2f} "
              f"{1e3 * switching:>10.2f} {1e3 * total:>8.1f} {100.0 * total / cells['total']:>7.2f}%")

# MACROS
# Liberty gives each macro's internal and leakage power from its pins'
# activity. The limits add a fixed figure for each macro kind on top.
print()
print(f"{'workload':<18} " + " ".join(f"{MACRO_NAMES[macro]:>15}" for macro in MACROS) + f" {'residual banks':>15} {'all':>8} {'fixed':>8}")
for folder, workload, figures, cells, macros, _ in runs:
    liberty = sum(macros[macro] for macro in MACROS)
    fixed = figures["macro_power_mw"] - liberty
    print(f"{workload:<18} " + " ".join(f"{macros[macro]:>15.2f}" for macro in MACROS) + f" {macros['residual']:>15.3f} {liberty:>8.2f} {fixed:>8.2f}")

# MACROS AGAINST FULL LOAD
# The Liberty power of all macros in each run, and of the residual banks,
# as a share of the full-load run's.
full = next((run for run in runs if run[1] == "test=workload"), None)
if full is not None:
    print()
    full_all = sum(full[4][macro] for macro in MACROS)
    for folder, workload, figures, cells, macros, _ in runs:
        liberty = sum(macros[macro] for macro in MACROS)
        print(f"{workload:<18} macros {100.0 * liberty / full_all:6.1f}% of full load, "
              f"residual banks {100.0 * macros['residual'] / full[4]['residual']:6.1f}%")
print(f"PASS power summary: {len(runs)} runs, mW at the typical corner")
