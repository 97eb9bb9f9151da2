#!/usr/bin/env python3
"""Finds the ID read's select net of a routed netlist by its function, for the reset hold ECO."""
import argparse
import glob
import gzip
import itertools
import random
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="the base layout's final Verilog netlist")
parser.add_argument("liberty_dir", help="the kit's NLDM folder")
parser.add_argument("output", help="Tcl file of the nets found")
args = parser.parse_args()

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)")


# CELL FUNCTIONS
def cell_functions():
    functions = {}
    for path in glob.glob(f"{args.liberty_dir}/asap7sc7p5t_*_RVT_SS_nldm_*.lib*"):
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", body):
                segment = body[pin.end():pin.end() + 3000].split("pin (")[0]
                direction = re.search(r"direction\s*:\s*(\w+)", segment)
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", segment)
                if direction and direction.group(1) == "output" and function:
                    outputs[pin.group(1)] = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            functions[re.sub(r"_ASAP7_75t_\w+$", "", cell.group(1))] = outputs
    if not functions:
        sys.exit(f"FAIL eco plan: no Liberty cells in {args.liberty_dir}")
    return functions


# NETLIST
functions = cell_functions()
text = open(args.netlist).read()
instances = {}
driver = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    cell, name, body = match.groups()
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    instances[name.lstrip("\\")] = (base, pins)
    for output in functions.get(base, {}):
        if output in pins:
            driver[pins[output]] = (name.lstrip("\\"), base, output)


# REGISTERS OF THE ID READ
# Each variable is a register's true value; the netlist holds its QN.
variables = {}
for name, (base, pins) in instances.items():
    if "QN" not in pins:
        continue
    match = re.fullmatch(r"u_ctrl\.u_slave\.(req_addr|state|is_write)(?:\[(\d+)\])?\$.*", name)
    if match:
        variables[pins["QN"]] = match.group(1) + (match.group(2) or "")
    if re.fullmatch(r"u_clkrst\.cfg_rst\$.*", name):
        variables[pins["QN"]] = "cfg_rst"
needed = [f"req_addr{bit}" for bit in range(2, 16)] + ["state0", "state1", "state2", "is_write", "cfg_rst"]
missing = [name for name in needed if name not in variables.values()]
if missing:
    sys.exit(f"FAIL eco plan: registers not found: {' '.join(missing)}")


# The register captures the ID in the access's ACCEPT state (1) of a read,
# outside the cfg reset, at address 0.
def id_select(value, mask):
    select = value["state0"] & ~value["state1"] & ~value["state2"] & ~value["is_write"] & ~value["cfg_rst"]
    for bit in range(2, 16):
        select &= ~value[f"req_addr{bit}"]
    return select & mask


def cone_of_all(roots):
    order, inputs, seen = [], set(), set()
    for root in roots:
        stack = [(root, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            source = driver.get(current)
            if source is None or SEQUENTIAL.match(source[1]):
                inputs.add(current)
                continue
            name, base, output = source
            stack.append((current, True))
            for pin in set(re.findall(r"[A-Za-z_]\w*", functions[base][output])):
                if pin in instances[name][1]:
                    stack.append((instances[name][1][pin], False))
    return order, sorted(inputs)


def cone(net):
    return cone_of_all([net])


def evaluate(order, values, mask):
    values = dict(values)
    for net in order:
        name, base, output = driver[net]
        pins = instances[name][1]
        expression = functions[base][output]
        scope = {pin: values[pins[pin]] if pin in pins else 0 for pin in set(re.findall(r"[A-Za-z_]\w*", expression))}
        values[net] = eval(expression, {}, scope) & mask
    return values


# CANDIDATES
# Random words, half of them one bit away from a select, pick candidate nets
# by signature.
random.seed(1)
width = 4096
mask = (1 << width) - 1
select_point = {name: 0 for name in needed}
select_point["state0"] = 1
word = {}
for name in needed:
    bits = 0
    for index in range(width):
        draw = random.random()
        if draw < 0.3:
            bit = select_point[name]
        elif draw < 0.8:
            bit = select_point[name] ^ (random.random() < 1 / len(needed))
        else:
            bit = random.getrandbits(1)
        bits |= bit << index
    word[name] = bits
free = {net: (~word[name]) & mask for net, name in variables.items()}
target = id_select(word, mask)
every_net = [net for net, (name, base, output) in driver.items() if not SEQUENTIAL.match(base)]
order, inputs = cone_of_all(every_net)
values = {item: free[item] if item in free else random.Random(item).getrandbits(width) for item in inputs}
signature = evaluate(order, values, mask)
candidates = {True: [], False: []}
for net in every_net:
    value = signature[net]
    if value == target:
        candidates[True].append(net)
    elif value == (~target) & mask:
        candidates[False].append(net)


# PROOF
# Each candidate's cone, every register of the select enumerated together
# and every other input of the cone in an outer loop.
def patterns(count):
    size = 1 << count
    full = (1 << size) - 1
    result = []
    for index in range(count):
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        span = 2 * block
        while span < size:
            pattern |= pattern << span
            span *= 2
        result.append(pattern & full)
    return full, result


def proved(net, polarity):
    order, inputs = cone(net)
    inner = [item for item in inputs if item in variables]
    outer = [item for item in inputs if item not in variables]
    if len(outer) > 12:
        return False, f"{len(outer)} other inputs"
    full, inner_patterns = patterns(len(inner))
    for combination in itertools.product((0, 1), repeat=len(outer)):
        values = dict(zip(inner, inner_patterns))
        values.update({item: full if bit else 0 for item, bit in zip(outer, combination)})
        true_values = {variables[item]: (~values[item]) & full for item in inner}
        for name in needed:
            true_values.setdefault(name, 0)
        expected = id_select(true_values, full)
        if not polarity:
            expected = (~expected) & full
        if evaluate(order, values, full)[net] != expected:
            return False, "differs"
    return True, f"{len(inputs)} inputs, {len(outer)} outside the select"


chosen = {}
report = []
for polarity in (True, False):
    found = []
    for net in candidates[polarity]:
        result, note = proved(net, polarity)
        report.append(f"eco plan: {'select' if polarity else 'select_n'} candidate {net} "
                      f"({driver[net][1]} {driver[net][0]}): {'proved' if result else 'not proved'}, {note}")
        if result:
            found.append((len(cone(net)[0]), net))
    if not found:
        sys.exit(f"FAIL eco plan: no net proved equal to the ID select{'' if polarity else ' inverted'}")
    chosen[polarity] = min(found)[1]

with open(args.output, "w") as out:
    out.write("# Written by scripts/eco2_plan.py from the base netlist.\n")
    out.write(f"set id_select_net {{{chosen[True]}}}\n")
    out.write(f"set id_select_n_net {{{chosen[False]}}}\n")
for line in report:
    print(line)
print(f"eco plan: ID select {chosen[True]} ({driver[chosen[True]][1]}), "
      f"inverted {chosen[False]} ({driver[chosen[False]][1]})")
