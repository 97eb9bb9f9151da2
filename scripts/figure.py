#!/usr/bin/env python3
import re
import sys

log, name = sys.argv[1], sys.argv[2]
try:
    text = open(log).read()
except OSError as error:
    sys.exit(f"FAIL figure {name}: {error}")

# The figure counts only from a run that passed.
passed = re.search(r"^BENCH PASS$", text, re.M) and not re.search(r"^BENCH FAIL", text, re.M)
values = re.findall(rf"^FIGURE {re.escape(name)} (\S+)$", text, re.M)
if not passed or len(values) != 1:
    sys.exit(f"FAIL figure {name}: {len(values)} values in {log}{'' if passed else ', from a run that did not pass'}")
print(values[0])
