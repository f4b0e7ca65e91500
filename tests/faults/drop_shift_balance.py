#!/usr/bin/env python3
# deliberate test bug: the shift balance buffers ahead of one clock mux removed from the top's routed netlist, as a
# repair step that takes out buffers on the scan clock would leave it
import collections
import os
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/hzf_top/6_final.v"
with open(path) as handle:
    text = handle.read()

buffers = {}
for match in re.finditer(r"^ (BUF\w+) (clkbuf_shift_(\w+)_\d+) \(\.A\((\S+?)\),\s*\.Y\((\S+?)\)\);\n", text, re.M):
    buffers[match.group(2)] = (match.group(3), match.group(4), match.group(5), match.group(0))
chains = collections.Counter(mux for mux, *_ in buffers.values())
if not chains:
    sys.exit(f"drop_shift_balance: no shift balance buffers in {path}")
mux, count = chains.most_common(1)[0]

# the chain's input net now drives the mux's scan clock pins
chain = [entry for entry in buffers.values() if entry[0] == mux]
inputs = {entry[1] for entry in chain}
outputs = {entry[2] for entry in chain}
first = (inputs - outputs).pop()
last = (outputs - inputs).pop()
for entry in chain:
    text = text.replace(entry[3], "", 1)
text, rewired = re.subn(rf"\(({re.escape(last)})\)", f"({first})", text)
if rewired < 1:
    sys.exit(f"drop_shift_balance: nothing reads {last}")

with open(path + ".new", "w") as handle:
    handle.write(text)
os.replace(path + ".new", path)
print(f"drop_shift_balance: {count} buffers ahead of {mux} removed, {rewired} pins moved from {last} to {first}")
