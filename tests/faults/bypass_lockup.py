#!/usr/bin/env python3
# deliberate test bug: the first lockup latch of the top's placed netlist bypassed, so its hop between two clock
# roots goes straight from flop to flop
import os
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/hzf_top/4_place.v"
with open(path) as handle:
    text = handle.read()

latch = re.search(r"^ DLL\w+ (scan_lockup_\w+) \(\.CLK\([^)]*\),\s*\.D\(([^)]*)\),\s*\.Q\(([^)]*)\)\);", text, re.M)
if not latch:
    sys.exit(f"bypass_lockup: no lockup latch in {path}")
name, data, output = latch.groups()

# every reader of the latch's output reads its input instead
body = text[:latch.start()] + "@LATCH@" + text[latch.end():]
body, count = re.subn(rf"\(({re.escape(output)})\)", f"({data})", body)
if count < 1:
    sys.exit(f"bypass_lockup: nothing reads {output}")
text = body.replace("@LATCH@", latch.group(0))

with open(path + ".new", "w") as handle:
    handle.write(text)
os.replace(path + ".new", path)
print(f"bypass_lockup: {count} readers of {name} moved to its input {data}")
