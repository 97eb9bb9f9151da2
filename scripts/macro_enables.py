#!/usr/bin/env python3
import argparse
import re
import sys

MACRO_LINE = re.compile(r"^MACRO (\S+) enable_cycles (\d+) reads (\d+) writes (\d+)$")
SHIFT_LINE = re.compile(r"^SHIFT MACRO (\S+) edges (\d+) enabled (\d+) unknown (\d+)$")
CLOCK_LINE = re.compile(r"^MACRO CLOCK (\S+) (\S+) edges (\d+) idle (\d+) unknown (\d+) shift (\d+)$")

# Macro roles by instance path, in the order of the table
ROLES = [
    ("fifo", re.compile(r"\.u_intake\.u_fifo_\w+\.u_macro$")),
    ("stage1", re.compile(r"\.u_gather\.g_stage\[0\]\.g_bank\[\d\]\.u_ram\.u_macro$")),
    ("residual", re.compile(r"\.u_gather\.g_stage\[1\]\.g_bank\[\d\]\.u_ram\.u_macro$")),
    ("sign", re.compile(r"\.u_signflip\.u_sign\d\.u_macro$")),
]
COUNTS = {"fifo": 2, "stage1": 4, "residual": 4, "sign": 2}
PINS = {"fifo": ("wclk", "rclk"), "stage1": ("clk",), "residual": ("clk",), "sign": ("clk",)}


def read_case(path):
    """Beats in, output beats and stage count of each tensor of a bench case."""
    words = [int(line, 16) for line in open(path) if line.strip() and not line.startswith("//")]
    tensors = []
    for index in range(words[0]):
        row = words[5 + 8 * index: 13 + 8 * index]
        tensors.append({"two_stage": bool(row[1] & 1), "beats_in": row[5], "beats_out": row[7]})
    return tensors


def read_macros(path, text, prefix, line_format, problems):
    """Counts of each macro from the lines that start with prefix, by role."""
    macros = {}
    for line in text.splitlines():
        if not line.startswith(prefix) or line.startswith("MACRO CLOCK "):
            continue
        match = line_format.match(line)
        if not match:
            problems.append(f"{path}: unparsed line: {line}")
            continue
        path_name = match.group(1)
        role = next((role for role, pattern in ROLES if pattern.search(path_name)), None)
        if role is None:
            problems.append(f"{path}: no role for macro {path_name}")
            continue
        macros[path_name] = (role, *map(int, match.groups()[1:]))
    for role, count in COUNTS.items():
        found = sum(1 for entry in macros.values() if entry[0] == role)
        if found != count:
            problems.append(f"{path}: {found} {role} macros in its {prefix} lines, expected {count}")
    return macros


def bench_passed(text):
    return re.search(r"^BENCH PASS$", text, re.M) and not re.search(r"^BENCH FAIL", text, re.M)


def read_log(path, problems):
    text = open(path).read()
    if not bench_passed(text):
        problems.append(f"{path}: the bench run did not pass")
    return read_macros(path, text, "MACRO", MACRO_LINE, problems)


def check_run(name, log, case, problems):
    macros = read_log(log, problems)
    tensors = read_case(case)
    single_stage = not any(tensor["two_stage"] for tensor in tensors)

    # Each code is one lookup in its stage, and each 64-weight block reads one
    # sign word, two output beats of 32 weights.
    expected_reads = {
        "stage1": sum(tensor["beats_in"] * (4 if tensor["two_stage"] else 8) for tensor in tensors),
        "residual": sum(tensor["beats_in"] * 4 for tensor in tensors if tensor["two_stage"]),
        "sign": sum(tensor["beats_out"] for tensor in tensors) // 2,
    }
    beats_in = sum(tensor["beats_in"] for tensor in tensors)

    print(f"\n{name}: {log}, {beats_in} beats in, {'single-stage' if single_stage else 'two-stage'}")
    print(f"{'macro':<58} {'enable':>7} {'reads':>7} {'writes':>7}  verdict")
    reads_by_role = {role: 0 for role in COUNTS}
    order = [role for role, _ in ROLES]
    for path_name, (role, enables, reads, writes) in sorted(macros.items(), key=lambda item: (order.index(item[1][0]), item[0])):
        reads_by_role[role] += reads
        faults = []
        if role == "fifo":
            # One enable cycle can carry a read and a write on the two ports.
            if not max(reads, writes) <= enables <= reads + writes:
                faults.append("enable cycles outside the accesses")
            if reads != writes or writes > beats_in:
                faults.append("reads differ from writes or exceed the beats")
        elif enables != reads + writes:
            faults.append(f"{enables - reads - writes} enable cycles without an access")
        if role == "residual" and single_stage and enables:
            faults.append("residual bank enabled in a single-stage run")
        problems.extend(f"{name}: {path_name}: {fault}" for fault in faults)
        short = path_name.split(".dut.")[-1]
        print(f"{short:<58} {enables:>7} {reads:>7} {writes:>7}  {'; '.join(faults) or 'ok'}")

    for role, expected in expected_reads.items():
        verdict = "ok" if reads_by_role[role] == expected else "MISMATCH"
        print(f"{role} reads {reads_by_role[role]}, lookups {expected}: {verdict}")
        if reads_by_role[role] != expected:
            problems.append(f"{name}: {role} macros read {reads_by_role[role]} times for {expected} lookups")
    return single_stage


def check_shift(log, problems):
    """Scan shift: no macro may be enabled, or possibly enabled, in the window."""
    text = open(log).read()
    if not re.search(r"^PASS scan shift", text, re.M):
        problems.append(f"{log}: the scan shift did not pass")
    macros = read_macros(log, text, "SHIFT MACRO", SHIFT_LINE, problems)

    print(f"\nscan shift: {log}")
    print(f"{'macro':<58} {'edges':>7} {'enabled':>7} {'unknown':>7}  verdict")
    order = [role for role, _ in ROLES]
    for path_name, (role, edges, enabled, unknown) in sorted(macros.items(), key=lambda item: (order.index(item[1][0]), item[0])):
        faults = []
        if edges == 0:
            faults.append("no clock edge in the shift window")
        if enabled:
            faults.append(f"enabled on {enabled} shift edges")
        if unknown:
            faults.append(f"enable unknown on {unknown} shift edges")
        problems.extend(f"shift: {path_name}: {fault}" for fault in faults)
        short = path_name.split(".dut.")[-1]
        print(f"{short:<58} {edges:>7} {enabled:>7} {unknown:>7}  {'; '.join(faults) or 'ok'}")


def check_clocks(name, log, single_stage, problems):
    """Edges at each macro clock pin in the run's window: none without an access."""
    text = open(log).read()
    if not bench_passed(text):
        problems.append(f"{name}: {log}: the bench run did not pass")
    pins = {}
    for line in text.splitlines():
        if not line.startswith("MACRO CLOCK"):
            continue
        match = CLOCK_LINE.match(line)
        if not match:
            problems.append(f"{name}: unparsed line: {line}")
            continue
        path_name, pin = match.group(1), match.group(2)
        role = next((role for role, pattern in ROLES if pattern.search(path_name)), None)
        if role is None or pin not in PINS[role]:
            problems.append(f"{name}: no macro clock pin {pin} of {path_name} is expected")
            continue
        if (path_name, pin) in pins:
            problems.append(f"{name}: two lines for {path_name} {pin}")
        pins[(path_name, pin)] = (role, *map(int, match.groups()[2:]))
    for role, count in COUNTS.items():
        for pin in PINS[role]:
            found = sum(1 for (_, seen), entry in pins.items() if entry[0] == role and seen == pin)
            if found != count:
                problems.append(f"{name}: {found} {role} {pin} pins in its MACRO CLOCK lines, expected {count}")

    print(f"\n{name} macro clocks: {log}{', single-stage' if single_stage else ''}")
    print(f"{'macro pin':<63} {'edges':>7} {'idle':>7} {'unknown':>7} {'shift':>7}  verdict")
    order = [role for role, _ in ROLES]
    for (path_name, pin), (role, edges, idle, unknown, shift) in sorted(
            pins.items(), key=lambda item: (order.index(item[1][0]), item[0])):
        faults = []
        if idle:
            faults.append(f"{idle} clock edges without an access")
        if unknown:
            faults.append(f"{unknown} clock edges with the enable unknown")
        if role == "residual" and single_stage and edges + shift:
            faults.append(f"residual bank clocked {edges + shift} times in a single-stage run")
        problems.extend(f"{name}: {path_name} {pin}: {fault}" for fault in faults)
        short = f"{path_name.split('.dut.')[-1]} {pin}"
        print(f"{short:<63} {edges:>7} {idle:>7} {unknown:>7} {shift:>7}  {'; '.join(faults) or 'ok'}")


parser = argparse.ArgumentParser()
parser.add_argument("--run", nargs=3, action="append", default=[], metavar=("NAME", "LOG", "CASE"))
parser.add_argument("--shift", metavar="LOG", help="scan shift log, whose macros must stay disabled in the window")
parser.add_argument("--clocks", nargs=2, action="append", default=[], metavar=("NAME", "LOG"),
                    help="bench run whose macro clock pins may have no edge without an access")
parser.add_argument("--single-stage", action="append", default=[], metavar="NAME",
                    help="a --clocks run of single-stage tensors, whose residual banks get no clock edge")
arguments = parser.parse_args()
if not arguments.run and not arguments.shift and not arguments.clocks:
    parser.error("give --run, --shift, --clocks or more than one")

problems = []
single_stage_runs = 0
for name, log, case in arguments.run:
    try:
        single_stage_runs += check_run(name, log, case, problems)
    except (OSError, ValueError, IndexError) as error:
        problems.append(f"{name}: cannot read {log} or {case}: {error}")
if arguments.run and not single_stage_runs:
    problems.append("no single-stage run was given")
if arguments.shift:
    try:
        check_shift(arguments.shift, problems)
    except OSError as error:
        problems.append(f"shift: cannot read {arguments.shift}: {error}")

clock_names = [name for name, _ in arguments.clocks]
for name, log in arguments.clocks:
    try:
        check_clocks(name, log, name in arguments.single_stage, problems)
    except OSError as error:
        problems.append(f"{name}: cannot read {log}: {error}")
for name in arguments.single_stage:
    if name not in clock_names:
        problems.append(f"single-stage run {name} is not among the --clocks runs")
if arguments.clocks and not arguments.single_stage:
    problems.append("no single-stage run was named among the --clocks runs")

print()
for problem in problems:
    print(f"FAIL {problem}")
verdict = "FAIL" if problems else "PASS"
checked = ([f"{len(arguments.run)} runs"] if arguments.run else []) + (["the scan shift window"] if arguments.shift else []) \
    + ([f"the macro clocks of {len(arguments.clocks)} runs"] if arguments.clocks else [])
print(f"{verdict} macro enables: {' and '.join(checked)}, {len(problems)} faults")
sys.exit(1 if problems else 0)
