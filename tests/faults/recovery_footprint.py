#!/usr/bin/env python3
# deliberate test bug: a leakage recovery swap that also doubles one inverter's drive strength
import os
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/hzf_part_1250/6_final.v"
with open(path) as handle:
    text = handle.read()

match = re.search(r"^( +)INVx1_ASAP7_75t_(R|L|SL) (\S+) ", text, re.M)
if not match:
    sys.exit(f"recovery_footprint: no INVx1 in {path}")
text = text[:match.start()] + f"{match.group(1)}INVx2_ASAP7_75t_R {match.group(3)} " + text[match.end():]

with open(path + ".new", "w") as handle:
    handle.write(text)
os.replace(path + ".new", path)
print(f"recovery_footprint: {match.group(3)} is now an INVx2_ASAP7_75t_R in {path}")
