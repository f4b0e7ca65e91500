#!/usr/bin/env python3
# deliberate test bug: the 1.25 GHz grade's constraints left at the released grade's core period
import os
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "constraints/grade_1250.sdc"
with open(path) as handle:
    text = handle.read()

text, count = re.subn(r"^set core_period 800(\.0*)?$", "set core_period 888.8", text, flags=re.M)
if count != 1:
    sys.exit(f"grade_released_period: {count} core periods of 800 ps in {path}")

with open(path + ".new", "w") as handle:
    handle.write(text)
os.replace(path + ".new", path)
print(f"grade_released_period: {path} sets the core period to 888.8 ps")
