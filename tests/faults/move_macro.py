#!/usr/bin/env python3
# deliberate test bug: one register file of the partition's placed DEF moved two rows up, off the macro row
import os
import re
import sys

path = "build/hzf_part/4_place.def"
with open(path) as handle:
    text = handle.read()

units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M).group(1))
pattern = r"^(\s*- u_tile_store\.g_macro\\\[5\\\]\.u_sram\.u_macro fakeregfile_128x64 \+ FIXED \( -?\d+ )(-?\d+)( \) \w+ ;)$"
text, count = re.subn(pattern, lambda match: f"{match.group(1)}{int(match.group(2)) + round(2.16 * units)}{match.group(3)}",
                      text, flags=re.M)
if count != 1:
    sys.exit(f"move_macro: {count} placements of register file 5 in {path}")

with open(path + ".new", "w") as handle:
    handle.write(text)
os.replace(path + ".new", path)
print("move_macro: register file 5 moved 2.16 um up")
