#!/usr/bin/env python3
import json
import os
import sys

copy = sys.argv[1]
design = json.load(open(os.path.join(copy, "design.json")))


def in_copy(path):
    patched = os.path.join(copy, path)
    return patched if os.path.exists(patched) else path


design["files"] = [in_copy(path) for path in design["files"]]
design["bench"]["files"] = [in_copy(path) for path in design["bench"]["files"]]
json.dump(design, sys.stdout, indent=2)
print()
