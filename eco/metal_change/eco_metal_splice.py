#!/usr/bin/env python3
"""Splices the metal-only change's wiring into release 2.1's routed DEF."""
import argparse
import re
import sys


def section(text, name):
    start = re.search(r'^%s \d+ ;$' % name, text, re.M)
    end = text.index('\nEND %s' % name, start.end())
    return start.start(), start.end(), end


def entries(body):
    found = {}
    order = []
    for match in re.finditer(r'^\s*- (\S+)(.*?);\s*$', body, re.M | re.S):
        found[match.group(1)] = match.group(0).strip('\n')
        order.append(match.group(1))
    return found, order


def unescape(name):
    return name.replace('\\', '')


def cut_entry(entry, pins, vias):
    head, _, routing = entry.partition('+ ROUTED')
    for inst, pin in pins:
        pattern = r'\(\s*%s\s+%s\s*\)\s*' % (re.escape(inst), re.escape(pin))
        head, count = re.subn(pattern, '', head)
        if count != 1:
            sys.exit('splice: pin %s %s not found once in %s' % (inst, pin, entry.split()[1]))
    if not routing:
        return head.rstrip() + ' ;'
    routing = routing.rstrip().rstrip(';')
    elements = [part.strip() for part in re.split(r'\n\s*NEW\s+', routing.strip())]
    kept = []
    removed = 0
    for element in elements:
        match = re.match(r'M1 \( (-?\d+) (-?\d+) \) (\S+)$', element)
        if match and (int(match.group(1)), int(match.group(2))) in vias:
            removed += 1
            continue
        kept.append(element)
    if removed != len(vias):
        sys.exit('splice: %d of %d cut vias found in %s' % (removed, len(vias), entry.split()[1]))
    lines = ['      + ROUTED ' + kept[0]] + ['      NEW ' + element for element in kept[1:]]
    return head.rstrip() + '\n' + '\n'.join(lines) + ' ;'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--nets', required=True)
    parser.add_argument('--cuts', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    start = open(args.start).read()
    routed = open(args.routed).read()
    routed_nets = set()
    lost = {}
    for line in open(args.nets):
        fields = line.split()
        if not fields or fields[0].startswith('#'):
            continue
        if fields[0] == 'routed':
            routed_nets.add(fields[1])
        elif fields[0] == 'lost':
            lost.setdefault(fields[1], []).append((fields[2], fields[3]))
    cut_vias = {}
    for line in open(args.cuts):
        fields = line.split()
        if not fields or fields[0].startswith('#'):
            continue
        if fields[1] != 'via':
            sys.exit('splice: only vias onto Metal1 are cut, not %s' % line.strip())
        cut_vias.setdefault(fields[0], set()).add((int(fields[3]), int(fields[4])))

    # vias and wide-wire rules that the router's session added for the change
    merged = {}
    for name in ('VIAS', 'NONDEFAULTRULES'):
        start_bounds = section(start, name)
        routed_bounds = section(routed, name)
        start_items, start_item_order = entries(start[start_bounds[1]:start_bounds[2]])
        routed_items, routed_item_order = entries(routed[routed_bounds[1]:routed_bounds[2]])
        for item in routed_item_order:
            if item in start_items and routed_items[item] != start_items[item]:
                sys.exit('splice: %s %s differs between the DEFs' % (name, item))
        added = [routed_items[item] for item in routed_item_order if item not in start_items]
        merged[name] = ([start_items[item] for item in start_item_order] + added, len(added))

    nets_start = section(start, 'NETS')
    nets_routed = section(routed, 'NETS')
    start_nets, start_order = entries(start[nets_start[1]:nets_start[2]])
    routed_entries, _ = entries(routed[nets_routed[1]:nets_routed[2]])
    by_name = {unescape(name): name for name in routed_entries}
    start_by_name = {unescape(name): name for name in start_nets}

    changed = {}
    for net in routed_nets:
        if net not in by_name:
            sys.exit('splice: routed net %s missing from %s' % (net, args.routed))
        changed[net] = routed_entries[by_name[net]]
    for net, pins in lost.items():
        if net in changed:
            continue
        changed[net] = cut_entry(start_nets[start_by_name[net]], [(inst, pin) for inst, pin in pins],
                                 cut_vias.get(net, set()))
    for net in cut_vias:
        if net not in lost:
            sys.exit('splice: cut on %s, which lost no pin' % net)

    order = list(start_order)
    known = set(unescape(name) for name in order)
    for net in sorted(changed):
        if net not in known:
            order.append(by_name[net])
    body = []
    for name in order:
        plain = unescape(name)
        body.append(changed[plain] if plain in changed else start_nets[name])

    out = start
    for name, (items, added) in merged.items():
        bounds = section(out, name)
        out = out[:bounds[0]] + '%s %d ;\n' % (name, len(items)) + '\n'.join(items) + out[bounds[2]:]
    bounds = section(out, 'NETS')
    out = out[:bounds[0]] + 'NETS %d ;\n' % len(body) + '\n'.join(body) + out[bounds[2]:]
    open(args.out, 'w').write(out)
    print('splice: %d nets from the routed session, %d held nets cut, %d vias and %d rules added, %d nets in all'
          % (len(routed_nets), len([net for net in lost if net not in routed_nets]), merged['VIAS'][1],
             merged['NONDEFAULTRULES'][1], len(body)))


if __name__ == '__main__':
    main()
