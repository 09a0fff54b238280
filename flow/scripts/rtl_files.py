#!/usr/bin/env python3
# ---------------------------------------------------------------
# rtl_files.py  RTL file list for synthesis from design.json
# ---------------------------------------------------------------
import json
import sys

path, key = sys.argv[1], sys.argv[2]
with open(path) as handle:
    design = json.load(handle)

# simulation models stay out of synthesis
names = [name for name in design.get(key) or [] if not name.startswith("tb/")]
print(" ".join(names))
