#!/usr/bin/env python3
# deliberate test bug: three of every four VDD straps on M5 missing from the partition's routed DEF
import re
import sys

path = "build/hzf_part/6_final.def"
with open(path) as handle:
    lines = handle.read().split("\n")

# the straps of VDD, by their x
start = lines.index(next(line for line in lines if line.startswith("SPECIALNETS")))
net = None
straps = {}
for number in range(start, len(lines)):
    line = lines[number]
    if line.startswith("END SPECIALNETS"):
        break
    found = re.match(r"\s*- (\S+) ", line)
    if found:
        net = found.group(1)
    strap = re.match(r"\s*NEW M5 120 \+ SHAPE STRIPE \( (\d+) \d+ \) \( \1 \d+ \)$", line)
    if net == "VDD" and strap:
        straps.setdefault(int(strap.group(1)), []).append(number)

# Every fourth column stays. With fewer, rail pieces beside the macro row are cut off and the analysis stops on
# connectivity instead of giving a drop (seen with one column in five and in eight).
columns = sorted(straps)
removed = {number for index, x in enumerate(columns) if index % 4 for number in straps[x]}
if len(columns) < 8 or not removed:
    sys.exit(f"sparse_part_straps: {len(columns)} VDD strap columns on M5 in {path}")
with open(path, "w") as handle:
    handle.write("\n".join(line for number, line in enumerate(lines) if number not in removed))
print(f"sparse_part_straps: {len(removed)} of the VDD strap segments on M5 removed, {len(columns)} columns")
