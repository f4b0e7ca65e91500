#!/usr/bin/env python3
# deliberate test bug: one register file of a partition's placed DEF moved off its place in the macro row
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="path", default="build/hzf_part/4_place.def")
parser.add_argument("--macro", type=int, default=5, help="index of the register file in the tile store")
parser.add_argument("--dx", type=float, default=0.0, help="um east")
parser.add_argument("--dy", type=float, default=2.16, help="um north")
arguments = parser.parse_args()

with open(arguments.path) as handle:
    text = handle.read()

units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M).group(1))
pattern = (r"^(\s*- u_tile_store\.g_macro\\\[%d\\\]\.u_sram\.u_macro fakeregfile_128x64 \+ FIXED \( )(-?\d+) (-?\d+)"
           r"( \) \w+ ;)$" % arguments.macro)
text, count = re.subn(pattern, lambda match: f"{match.group(1)}{int(match.group(2)) + round(arguments.dx * units)} "
                      f"{int(match.group(3)) + round(arguments.dy * units)}{match.group(4)}", text, flags=re.M)
if count != 1:
    sys.exit(f"move_macro: {count} placements of register file {arguments.macro} in {arguments.path}")

with open(arguments.path + ".new", "w") as handle:
    handle.write(text)
os.replace(arguments.path + ".new", arguments.path)
print(f"move_macro: register file {arguments.macro} moved {arguments.dx:g} um east and {arguments.dy:g} um north")
