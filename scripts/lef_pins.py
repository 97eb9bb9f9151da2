#!/usr/bin/env python3
import re
import sys


def fail(text):
    print(f"FAIL abstract pins: {text}")
    sys.exit(1)


def read_abstract(path):
    """Outline, origin and every pin's direction, use and shapes of a LEF macro."""
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)$(.*?)^END \1$", text, re.M | re.S)
    if len(macros) != 1:
        raise ValueError(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    outline = {}
    for key in ("SIZE", "ORIGIN"):
        found = re.search(rf"^\s*{key} (.*?) ;", body, re.M)
        outline[key] = found.group(1).split() if found else []
    if not outline["SIZE"]:
        raise ValueError(f"{path}: macro {name} has no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)$(.*?)^\s*END \1$", body, re.M | re.S):
        layer = None
        shapes = []
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(words[1:5])))
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        pins[pin] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not pins:
        raise ValueError(f"{path}: macro {name} has no pins")
    return name, outline, pins


# ABSTRACTS
if len(sys.argv) != 3:
    fail("give two LEF abstracts")
try:
    first = read_abstract(sys.argv[1])
    second = read_abstract(sys.argv[2])
except (OSError, ValueError) as error:
    fail(str(error))

# COMPARISON
faults = []
if first[0] != second[0]:
    faults.append(f"macro {first[0]} against {second[0]}")
for key in ("SIZE", "ORIGIN"):
    if first[1][key] != second[1][key]:
        faults.append(f"{key} {' '.join(first[1][key]) or 'none'} against {' '.join(second[1][key]) or 'none'}")
for pin in sorted(set(first[2]) | set(second[2])):
    if pin not in second[2]:
        faults.append(f"pin {pin} only in {sys.argv[1]}")
    elif pin not in first[2]:
        faults.append(f"pin {pin} only in {sys.argv[2]}")
    elif first[2][pin] != second[2][pin]:
        faults.append(f"pin {pin} differs in direction, use or shapes")
if faults:
    for fault in faults[:20]:
        print(f"FAIL abstract pins: {fault}")
    sys.exit(1)
shapes = sum(len(pin[2]) for pin in first[2].values())
print(f"PASS abstract pins: {len(first[2])} pins with {shapes} shapes and the outline "
      f"{' '.join(first[1]['SIZE'])} are the same in both abstracts")
