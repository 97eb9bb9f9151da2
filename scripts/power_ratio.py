#!/usr/bin/env python3
import json
import re
import sys

RUNS = {"full": "test=workload", "idle": "test=idle", "idle_full": "test=idle_full", "partial": "test=partial"}
IDLE_RUNS = ("idle", "idle_full")
LIMITS = {"idle": 15.0, "partial": 50.0}
POWER_LINE = re.compile(r"^PASS power: total_mw (\S+) macro_mw (\S+) cells_mw \S+ annotated_pct \S+$", re.M)


def read_report(path, run):
    """Total and macro power in mW with the layout they came from, from sign-off's report.json."""
    report = json.load(open(path))
    check = report["checks"]["power"]
    if check["status"] != "pass":
        raise ValueError(f"the power check has status {check['status']}")
    total_item = next(item for item in check["items"] if item["name"] == "total")
    if f"on the run {run}," not in total_item["text"]:
        raise ValueError(f"the power check ran another workload: {total_item['text']}")
    layout = {path: digest for path, digest in report["inputs"].items() if path.endswith((".def", ".odb"))}
    figures = report["figures"]
    return float(figures["power_mw"]), float(figures["macro_power_mw"]), layout


def read_log(path):
    """Total and macro power in mW from the log of scripts/power.tcl."""
    matches = POWER_LINE.findall(open(path).read())
    if len(matches) != 1:
        raise ValueError(f"{len(matches)} passing power lines")
    total, macro = map(float, matches[0])
    return total, macro, None


if len(sys.argv) != 5:
    sys.exit("FAIL power ratio: give the full-load, input-starved idle, output-stalled idle and partial-load reports")

cells = {}
layouts = []
print(f"{'workload':<10} {'total mW':>9} {'macro mW':>9} {'cells mW':>9}  report")
for (workload, run), path in zip(RUNS.items(), sys.argv[1:]):
    try:
        total, macro, layout = read_report(path, run) if path.endswith(".json") else read_log(path)
    except (OSError, KeyError, StopIteration, ValueError, TypeError) as error:
        sys.exit(f"FAIL power ratio: cannot read {workload} power from {path}: {error!r}")
    cells[workload] = total - macro
    layouts.append(layout)
    print(f"{workload:<10} {total:>9.3f} {macro:>9.3f} {cells[workload]:>9.3f}  {path}")

if any(layout != layouts[0] for layout in layouts):
    sys.exit("FAIL power ratio: the reports come from different layouts")
if cells["full"] <= 0:
    sys.exit("FAIL power ratio: full-load standard-cell power is not positive")

print("standard-cell power is total less macro power, of logic cells only (taps, fill and decaps have no power model)")

# The worse of the two stalls, input-starved and output-stalled, is held to
# the idle target.
for workload in IDLE_RUNS:
    print(f"{workload}: standard-cell power {100.0 * cells[workload] / cells['full']:.1f}% of full load")
worst_idle = max(IDLE_RUNS, key=lambda workload: cells[workload])
failed = False
for target, limit in LIMITS.items():
    workload = worst_idle if target == "idle" else target
    ratio = 100.0 * cells[workload] / cells["full"]
    failed |= ratio > limit
    print(f"{'FAIL' if ratio > limit else 'PASS'} power ratio {target} ({workload}): standard-cell power {ratio:.1f}% of full load "
          f"({cells[workload]:.3f} of {cells['full']:.3f} mW, at most {limit:.0f}%)")
sys.exit(1 if failed else 0)
