#!/usr/bin/env python3
# deliberate test bug: the compact partition's routed DEF with every eighth standard cell taken out, as a core sized
# too large for its cells
import os
import re
import sys

path = "build/hzf_part_compact/6_final.def"
with open(path) as handle:
    text = handle.read()

start = re.search(r"^COMPONENTS (\d+) ;$", text, re.M)
end = text.index("\nEND COMPONENTS", start.end())
entries = text[start.end():end].split(";")
kept = []
cells = 0
for entry in entries:
    match = re.match(r"\s*- (\S+) (\S+) ", entry)
    if match and "_ASAP7_75t_" in match.group(2) and not match.group(2).startswith(("TAPCELL", "FILLER", "DECAP")):
        cells += 1
        if cells % 8 == 0:
            continue
    kept.append(entry)
removed = len(entries) - len(kept)
if removed < 1000:
    sys.exit(f"compact_cells_removed: only {removed} cells in {path}")
text = text[:start.start()] + f"COMPONENTS {int(start.group(1)) - removed} ;" + ";".join(kept) + text[end:]

with open(path + ".new", "w") as handle:
    handle.write(text)
os.replace(path + ".new", path)
print(f"compact_cells_removed: {removed} of {cells} cells taken out")
