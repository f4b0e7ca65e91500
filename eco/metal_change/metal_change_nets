#!/usr/bin/env python3
"""Each net of the metal-only change: its routing shapes in release 2.1's DEF and in the changed top's, how many were
kept, removed and added, and on which layers. A report beside sign-off's frozen check, with no limit of its own."""
import argparse
import collections
import re
import sys


def net_entries(path):
    text = open(path).read()
    start = re.search(r"^NETS \d+ ;$", text, re.M)
    if not start:
        sys.exit(f"FAIL metal change nets: no NETS section in {path}")
    body = text[start.end():text.index("\nEND NETS", start.end())]
    return {match.group(1).replace("\\", ""): match.group(2)
            for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S)}


def shapes(entry):
    found = []
    for line in entry.splitlines():
        line = line.strip()
        if line.startswith("+ ROUTED "):
            found.append(line[len("+ ROUTED "):])
        elif line.startswith("NEW "):
            found.append(line[len("NEW "):])
    return found


def layer(shape):
    via = re.search(r"\s(VIA\d\d|\S*[Vv][Ii][Aa]\S*)$", shape)
    return via.group(1) if via else shape.split()[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", default="build/hzf_top_1250/6_final.def")
    parser.add_argument("--changed", default="build/hzf_top_1250_eco/6_final.def")
    parser.add_argument("--nets", default="build/hzf_top_1250_eco/6_metal_nets.txt")
    arguments = parser.parse_args()

    start = net_entries(arguments.start)
    changed = net_entries(arguments.changed)
    listed = [line.split()[1] for line in open(arguments.nets) if line.split()[:1] in (["routed"], ["lost"])]
    if not listed:
        sys.exit(f"FAIL metal change nets: no net listed in {arguments.nets}")
    print(f"{'net':32} {'2.1':>5} {'2.2':>5} {'kept':>5} {'cut':>5} {'added':>5}  layers added / cut")
    totals = collections.Counter()
    for name in listed:
        if name not in changed:
            sys.exit(f"FAIL metal change nets: {name} not in {arguments.changed}")
        before = shapes(start.get(name, ""))
        after = shapes(changed[name])
        cut = [shape for shape in before if shape not in after]
        added = [shape for shape in after if shape not in before]
        kept = len(before) - len(cut)
        layers_added = ",".join(sorted({layer(shape) for shape in added})) or "-"
        layers_cut = ",".join(sorted({layer(shape) for shape in cut})) or "-"
        print(f"{name:32} {len(before):5} {len(after):5} {kept:5} {len(cut):5} {len(added):5}  {layers_added} / "
              f"{layers_cut}")
        totals["new" if not before else ("kept whole" if kept == len(before) else "cut")] += 1
    print(f"metal change nets: {len(listed)} nets, {totals['new']} new, {totals['kept whole']} with every 2.1 shape "
          f"kept, {totals['cut']} with some 2.1 shapes cut")


if __name__ == "__main__":
    main()
