#!/usr/bin/env python3
"""Sign-off's setup (func SS) and hold (func FF) at the endpoints of the metal-only change's worst paths."""
import argparse
import os
import sys


def signoff_slacks(folder, corner, side):
    path = os.path.join(folder, "timing", "func", corner, "sta.tsv")
    if not os.path.isfile(path):
        sys.exit(f"FAIL metal change timing: no sign-off report {path}")
    worst = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            try:
                value = float(fields[-3]) * 1000.0
            except ValueError:
                sys.exit(f"FAIL metal change timing: unread line in {path}: {line.strip()}")
            endpoint = fields[-2]
            worst[endpoint] = min(value, worst.get(endpoint, value))
    if not worst:
        sys.exit(f"FAIL metal change timing: no {side} slack in {path}")
    return worst


def endpoint_name(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", default="build/hzf_top_1250_eco/6_metal_paths.rpt")
    parser.add_argument("--before", default="build/signoff/hzf_top_1250")
    parser.add_argument("--after", default="build/signoff/hzf_top_1250_eco")
    arguments = parser.parse_args()

    tables = {}
    for label, folder in (("before", arguments.before), ("after", arguments.after)):
        tables[label] = (signoff_slacks(folder, "SS", "max"), signoff_slacks(folder, "FF", "min"))

    rows = []
    with open(arguments.paths) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"FAIL metal change timing: unread line in {arguments.paths}: {line.strip()}")
            rows.append((fields[0], endpoint_name(fields[2]), endpoint_name(fields[4])))

    print("# sign-off's worst slack in ps at the endpoint of each net's worst flow path: setup func SS, hold func FF,")
    print("# release 2.1's top then the changed top; - where the endpoint has no path at that level")
    print(f"{'net':32} {'setup endpoint':44} {'2.1':>8} {'2.2':>8}   {'hold endpoint':44} {'2.1':>8} {'2.2':>8}")
    missing = 0
    worst_setup = None
    for net, setup_end, hold_end in rows:
        values = []
        for index, end in ((0, setup_end), (1, hold_end)):
            for label in ("before", "after"):
                value = tables[label][index].get(end) if end != "-" else None
                values.append("-" if value is None else f"{value:.1f}")
                if label == "after" and end != "-" and value is None:
                    missing += 1
                if label == "after" and index == 0 and value is not None:
                    worst_setup = value if worst_setup is None else min(worst_setup, value)
        print(f"{net:32} {setup_end:44} {values[0]:>8} {values[1]:>8}   {hold_end:44} {values[2]:>8} {values[3]:>8}")
    if missing:
        sys.exit(f"FAIL metal change timing: {missing} endpoints missing from sign-off's reports of the changed top")
    print(f"metal change timing: worst setup {worst_setup:.1f} ps at sign-off's func SS over the change's paths")


if __name__ == "__main__":
    main()
