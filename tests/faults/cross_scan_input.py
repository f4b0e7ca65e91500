#!/usr/bin/env python3
# deliberate test bug: chain 3 of the partition's routed netlist takes its scan input from scan_in[4]
import os
import re
import sys

path = "build/hzf_part/6_final.v"
with open(path) as handle:
    text = handle.read()

text, count = re.subn(r"\.(\w+)\(scan_in\[3\]\)", r".\1(scan_in[4])", text)
if count != 1:
    sys.exit(f"cross_scan_input: scan_in[3] is read by {count} pins in {path}, expected 1")

with open(path + ".new", "w") as handle:
    handle.write(text)
os.replace(path + ".new", path)
print("cross_scan_input: the pin on scan_in[3] now reads scan_in[4]")
