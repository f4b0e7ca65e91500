#!/usr/bin/env python3
# deliberate test bug: the compact partition's west end macro moved 1.08 um west, its halo out of the core
import os
import re
import sys

path = "build/hzf_part_compact/4_place.def"
with open(path) as handle:
    text = handle.read()

units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M).group(1))
pattern = r"^(\s*- u_tile_store\.g_macro\\\[0\\\]\.u_sram\.u_macro fakeregfile_128x64 \+ FIXED \( )(-?\d+)( -?\d+ \) \w+ ;)$"
text, count = re.subn(pattern, lambda match: f"{match.group(1)}{int(match.group(2)) - round(1.08 * units)}{match.group(3)}",
                      text, flags=re.M)
if count != 1:
    sys.exit(f"compact_row_end: {count} placements of register file 0 in {path}")

with open(path + ".new", "w") as handle:
    handle.write(text)
os.replace(path + ".new", path)
print("compact_row_end: register file 0 moved 1.08 um west")
