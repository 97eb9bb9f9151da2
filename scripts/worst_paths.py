#!/usr/bin/env python3
import sys

FIELDS = ["mode", "corner", "check", "class", "slack", "data", "depth", "cell", "wire", "macro",
          "start", "end", "endpoints", "untimed", "tied", "near"]
HEADER = ["check", "corner", "mode", "class", "slack ps", "data ps", "depth", "cell %", "wire %", "macro %",
          "near", "start", "end"]


def fail(text):
    print(f"FAIL worst paths: {text}")
    sys.exit(1)


# READ THE SESSIONS
rows = []
for name in sys.argv[1:]:
    try:
        lines = open(name).read().splitlines()
    except OSError as error:
        fail(f"{name} can't be read ({error.strerror})")
    if not lines:
        fail(f"{name} holds no rows")
    for number, line in enumerate(lines, 1):
        values = line.split("\t")
        if len(values) != len(FIELDS):
            fail(f"{name}:{number} has {len(values)} fields, not {len(FIELDS)}")
        row = dict(zip(FIELDS, values))
        if row["slack"] != "no path":
            try:
                float(row["slack"])
            except ValueError:
                fail(f"{name}:{number} has the slack {row['slack']!r}")
        rows.append(row)

# Every session must report the same classes, in the same order.
sessions = {}
for row in rows:
    sessions.setdefault((row["mode"], row["corner"], row["check"]), []).append(row["class"])
orders = {tuple(classes) for classes in sessions.values()}
if len(orders) != 1:
    fail("the sessions report different classes")
order = {name: index for index, name in enumerate(orders.pop())}

# ONE LINE PER CLASS
# Modes whose rows agree in every field share one line.
lines = []
seen = {}
for row in rows:
    key = tuple(row[field] for field in FIELDS if field != "mode")
    if key in seen:
        seen[key][2] += ", " + row["mode"]
        continue
    line = [row["check"], row["corner"], row["mode"], row["class"], row["slack"], row["data"], row["depth"],
            row["cell"], row["wire"], row["macro"], row["near"], row["start"], row["end"]]
    seen[key] = line
    lines.append(line)

lines.sort(key=lambda line: (line[0] != "setup", line[1] != "SS", order[line[3]]))
widths = [max(len(line[column]) for line in lines + [HEADER]) for column in range(len(HEADER))]
for line in [HEADER] + lines:
    print("  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip())
