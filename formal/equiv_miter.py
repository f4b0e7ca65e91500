#!/usr/bin/env python3
import argparse
import json
import re
import sys


def slices(wire, width, count, step):
    return "{" + ", ".join(f"&{wire}[{die * step + width - 1}:{die * step}]" for die in reversed(range(count))) + "}"


# registers of the grade alone, each as a function of registers that both copies have
INVARIANTS = {
    "u_output.credit_held": lambda gate: f"{gate('u_output.credit')} != 8'd0",
    "u_output.queue_nonempty": lambda gate: f"{gate('u_output.queue_count')} != 8'd0",
    "u_counters.kept_low_full": lambda gate: slices(gate("u_counters.kept_count"), 16, 4, 32),
    "u_counters.dropped_low_full": lambda gate: slices(gate("u_counters.dropped_count"), 16, 4, 32),
}


def ports(path, module):
    design = json.load(open(path))["modules"][module]
    found = {"input": {}, "output": {}}
    for name, port in design["ports"].items():
        if port["direction"] not in found:
            sys.exit(f"equiv_miter: {module} has an inout port {name}")
        found[port["direction"]][name] = len(port["bits"])

    # a register left out of the claims would be free in the induction
    outputs = {bit for name in found["output"] for bit in design["ports"][name]["bits"]}
    registered = set()
    for cell_name, cell in design["cells"].items():
        if cell["type"] != "$dff":
            if "ff" in cell["type"] or "latch" in cell["type"]:
                sys.exit(f"equiv_miter: {module} has a register cell of type {cell['type']} ({cell_name})")
            continue
        if any(bit not in outputs for bit in cell["connections"]["Q"]):
            sys.exit(f"equiv_miter: register {cell_name} of {module} is not exposed")
        registered.update(cell["connections"]["Q"])
    found["register"] = {name for name in found["output"]
                         if all(bit in registered for bit in design["ports"][name]["bits"])}
    return found


def local(prefix, name):
    return prefix + "_" + re.sub(r"[^A-Za-z0-9_]", "_", name)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", required=True)
    arguments = parser.parse_args()

    gold = ports(arguments.gold, "hzf_top_gold")
    gate = ports(arguments.gate, "hzf_top_gate")

    if gold["input"] != gate["input"]:
        differing = sorted(set(gold["input"].items()) ^ set(gate["input"].items()))
        sys.exit(f"equiv_miter: the copies' inputs differ: {differing[:8]}")

    common = sorted(set(gold["output"]) & set(gate["output"]))
    gold_only = sorted(set(gold["output"]) - set(gate["output"]))
    gate_only = sorted(set(gate["output"]) - set(gold["output"]))
    if gold_only:
        sys.exit(f"equiv_miter: outputs of the gold alone: {gold_only}")
    unknown = [name for name in gate_only if name not in INVARIANTS]
    if unknown:
        sys.exit(f"equiv_miter: registers of the grade with no invariant: {unknown}")
    for name in common:
        if gold["output"][name] != gate["output"][name]:
            sys.exit(f"equiv_miter: {name} is {gold['output'][name]} bits in the gold, {gate['output'][name]} in the gate")

    names = {}
    for prefix, side in (("in", gold["input"]), ("gold", gold["output"]), ("gate", gate["output"])):
        for name in side:
            wire = local(prefix, name)
            if wire in names:
                sys.exit(f"equiv_miter: {name} and {names[wire]} give the same wire {wire}")
            names[wire] = name

    def gate_wire(name):
        if name not in gate["output"]:
            sys.exit(f"equiv_miter: an invariant reads {name}, which the gate does not have")
        return local("gate", name)

    for name in gate_only:
        if name not in gate["register"]:
            sys.exit(f"equiv_miter: {name} of the gate alone is not a register")
    registers = [name for name in common if name in gold["register"] and name in gate["register"]]
    others = [name for name in common if name not in registers]
    starting = [(local("equal", name), f"{local('gold', name)} == {local('gate', name)}") for name in registers]
    starting += [(local("invariant", name), f"{local('gate', name)} == ({INVARIANTS[name](gate_wire)})")
                 for name in gate_only]
    # Only the register claims start the run, so every other claim is checked in the first cycle as well, from any
    # state in which the registers match.
    claims = starting + [(local("equal", name), f"{local('gold', name)} == {local('gate', name)}") for name in others]

    inputs = sorted(gold["input"])
    lines = ["module hzf_top_equiv ("]
    lines.append(",\n".join(f"  input wire [{gold['input'][name] - 1}:0] {local('in', name)}" for name in inputs))
    lines.append(");")
    lines.append("")
    for prefix, side in (("gold", gold), ("gate", gate)):
        for name, width in sorted(side["output"].items()):
            lines.append(f"  wire [{width - 1}:0] {local(prefix, name)};")
    lines.append("")
    for prefix, side in (("gold", gold), ("gate", gate)):
        connections = [f"    .{escaped(name)}({local('in', name)})" for name in sorted(side["input"])]
        connections += [f"    .{escaped(name)}({local(prefix, name)})" for name in sorted(side["output"])]
        lines.append(f"  hzf_top_{prefix} {prefix} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")
    lines.append("  always @* begin")
    lines.append("    if ($initstate) begin")
    for label, claim in starting:
        lines.append(f"      assume_{label}: assume ({claim});")
    lines.append("    end")
    for label, claim in claims:
        lines.append(f"    {label}: assert ({claim});")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(arguments.list, "w") as handle:
        handle.write(f"inputs shared: {len(inputs)} ({sum(gold['input'][name] for name in inputs)} bits)\n")
        for name in gate_only:
            handle.write(f"register invariant: {name} == {INVARIANTS[name](lambda wire: wire)}\n")
        for name in registers:
            handle.write(f"register pair: {name} ({gold['output'][name]} bits)\n")
        for name in others:
            handle.write(f"output: {name} ({gold['output'][name]} bits)\n")
    print(f"equiv_miter: {len(registers)} register pairs ({sum(gold['output'][name] for name in registers)} bits), "
          f"invariants of {', '.join(gate_only) or 'none'}, {len(others)} outputs and box inputs "
          f"({sum(gold['output'][name] for name in others)} bits)")


if __name__ == "__main__":
    main()
