#!/usr/bin/env python3
# deliberate test bug: a SPEF whose capacitance unit reads 1 FF where its values are in PF
import os
import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()

text, count = re.subn(r"^\*C_UNIT 1 PF$", "*C_UNIT 1 FF", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"spef_unit_scaled: no capacitance unit of 1 PF in {path}")

with open(path + ".new", "w") as handle:
    handle.write(text)
os.replace(path + ".new", path)
print(f"spef_unit_scaled: {path} reads its capacitances in FF")
