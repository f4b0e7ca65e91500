#!/opt/eda/bin/python3
"""Draws the metal-only change of the grade's top: the die, the partitions and macros, the spare groups, the spares
that the change uses and the wiring of every net that it routed, from the changed top's DEF."""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def section(text, name):
    match = re.search(r"^%s \d+ ;$" % name, text, re.M)
    if not match:
        sys.exit(f"change map: no {name} section")
    return text[match.end():text.index("\nEND " + name, match.end())]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default="build/hzf_top_1250_eco/6_final.def")
    parser.add_argument("--nets", default="build/hzf_top_1250_eco/6_metal_nets.txt")
    parser.add_argument("--settings", default="flow/hzf_top_1250_eco.settings.tcl")
    parser.add_argument("--lef", nargs="+", default=["build/hzf_part_1250/6_final.lef"],
                        help="LEF files that give the sizes of the blocks and macros")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    text = open(arguments.def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text,
                                               re.M).groups()]
    routed = [line.split()[1] for line in open(arguments.nets) if line.split()[:1] in (["routed"], ["lost"])]
    if not routed:
        sys.exit("change map: no routed net listed")
    settings = open(arguments.settings).read()
    body = settings[settings.index("set metal_change {"):]
    used = sorted({line.split()[0] for line in body[:body.index("}")].splitlines()[1:]
                   if line.split() and line.split()[0].startswith("spare_")})

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("hzf_top")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(
        ["outline", "block", "region", "spare", "used", "M1", "M2", "M3", "M4"])}
    top.shapes(layers["outline"]).insert(db.Box(*die))

    # partitions, macros and the spare groups' boxes
    sizes = {}
    for path in arguments.lef:
        lef = open(path).read()
        for macro, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef, re.M | re.S):
            sizes[macro] = (round(float(width) * units), round(float(height) * units))
    components = section(text, "COMPONENTS")
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        if master in sizes:
            width, height = sizes[master]
            if match.group(5) in ("W", "E", "FW", "FE"):
                width, height = height, width
            top.shapes(layers["block"]).insert(db.Box(x, y, x + width, y + height))
        elif name.replace("\\", "") in used:
            top.shapes(layers["used"]).insert(db.Box(x - 1500, y - 1500, x + 1500, y + 1500))
        elif name.startswith("spare_"):
            top.shapes(layers["spare"]).insert(db.Box(x - 400, y - 400, x + 400, y + 400))
    for match in re.finditer(r"- spare_\w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "REGIONS")):
        top.shapes(layers["region"]).insert(db.Box(*[int(value) for value in match.groups()]))

    # the routed nets' wires, widened for the picture
    nets = section(text, "NETS")
    drawn = 0
    for name in routed:
        entry = re.search(r"^\s*- %s (.*?);\s*$" % re.escape(name).replace("\\[", "\\\\\\[").replace("\\]", "\\\\\\]"),
                          nets, re.M | re.S)
        if not entry:
            entry = re.search(r"^\s*- %s (.*?);\s*$" % re.escape(name), nets, re.M | re.S)
        if not entry:
            sys.exit(f"change map: net {name} not in {arguments.def_path}")
        for layer, x1, y1, x2, y2 in re.findall(r"(M[1-4]) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)",
                                                  entry.group(1)):
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            box = db.Box(min(x1, x2) - 300, min(y1, y2) - 300, max(x1, x2) + 300, max(y1, y2) + 300)
            top.shapes(layers[layer]).insert(box)
            drawn += 1
    if not drawn:
        sys.exit("change map: no wire drawn")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    colours = {"outline": 0x000000, "block": 0xb0b0b0, "region": 0x4060ff, "spare": 0x808080, "used": 0xd00000,
               "M1": 0x00a000, "M2": 0x00a0a0, "M3": 0xe08000, "M4": 0xa000c0}
    for name, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 1 if name in ("outline", "region", "block") else 0
        properties.width = 2 if name in ("outline", "region") else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.out, arguments.width, height)
    print(f"change map: {len(routed)} nets, {drawn} wires, {len(used)} spares used, {arguments.out}")


if __name__ == "__main__":
    main()
