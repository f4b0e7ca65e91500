#!/usr/bin/env python3
import argparse
import re
import sys

from equiv_miter import escaped, local, ports

# registers of the change alone, free in this proof
ADDED = {"status_queue_busy", "status_queue_empty", "status_pipeline_idle", "status_pipeline_idle_late"}

# the read data register, under its port's name and its own
READ_DATA = ("s_axi_rdata", "u_axi.s_axi_rdata")
READ_DATA_BITS = 32

# the AXI slave's clock net, exposed on both sides
AXI_CLOCK = "axi_clk_a"


def status_address(package):
    found = re.search(r"ADDR_STATUS\s*=\s*12'h([0-9a-fA-F]+)\s*;", open(package).read())
    if not found:
        sys.exit(f"status_miter: no ADDR_STATUS in {package}")
    return int(found.group(1), 16)


def read_data_claims(name):
    gold = local("gold", name)
    gate = local("gate", name)
    return [
        (local("equal_high", name), f"{gold}[31:12] == {gate}[31:12]"),
        (local("equal_low", name), f"{gold}[9:0] == {gate}[9:0]"),
        # After a STATUS load the gold's bits read 0 and the gate's hold idle and idle_present. Any other load gives
        # both the same value.
        (local("status_bits", name), f"status_loaded ? {gold}[11:10] == 2'b00 : {gold}[11:10] == {gate}[11:10]"),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", required=True)
    arguments = parser.parse_args()

    gold = ports(arguments.gold, "hzf_top_gold")
    gate = ports(arguments.gate, "hzf_top_gate")
    address = status_address(arguments.package)

    if gold["input"] != gate["input"]:
        differing = sorted(set(gold["input"].items()) ^ set(gate["input"].items()))
        sys.exit(f"status_miter: the copies' inputs differ: {differing[:8]}")

    common = sorted(set(gold["output"]) & set(gate["output"]))
    gold_only = sorted(set(gold["output"]) - set(gate["output"]))
    gate_only = sorted(set(gate["output"]) - set(gold["output"]))
    if gold_only:
        sys.exit(f"status_miter: outputs of the gold alone: {gold_only}")
    if set(gate_only) != ADDED:
        sys.exit(f"status_miter: the gate alone has {gate_only}, expected {sorted(ADDED)}")
    for name in gate_only:
        if name not in gate["register"]:
            sys.exit(f"status_miter: {name} of the gate alone is not a register")
    for name in common:
        if gold["output"][name] != gate["output"][name]:
            sys.exit(f"status_miter: {name} is {gold['output'][name]} bits in the gold, {gate['output'][name]} in the gate")
    for name in READ_DATA:
        if gold["output"].get(name) != READ_DATA_BITS or name not in gold["register"] or name not in gate["register"]:
            sys.exit(f"status_miter: {name} is not a {READ_DATA_BITS}-bit register on both sides")
    for name in ("u_axi.read_address_full", "u_axi.read_address", AXI_CLOCK):
        if name not in common:
            sys.exit(f"status_miter: the monitor reads {name}, which is not exposed on both sides")

    names = {}
    for prefix, side in (("in", gold["input"]), ("gold", gold["output"]), ("gate", gate["output"])):
        for name in side:
            wire = local(prefix, name)
            if wire in names:
                sys.exit(f"status_miter: {name} and {names[wire]} give the same wire {wire}")
            names[wire] = name

    registers = [name for name in common if name in gold["register"] and name in gate["register"]]
    paired = [name for name in registers if name not in READ_DATA]
    others = [name for name in common if name not in registers]
    starting = [(local("equal", name), f"{local('gold', name)} == {local('gate', name)}") for name in paired]
    for name in READ_DATA:
        starting += read_data_claims(name)
    # as in the release 2.1 miter, only the register claims start the run
    claims = starting + [(local("equal", name), f"{local('gold', name)} == {local('gate', name)}") for name in others]

    inputs = sorted(gold["input"])
    lines = ["module hzf_top_status_equiv ("]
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
    lines.append("  // set by a load of STATUS into the read data, cleared by a load of any other address")
    lines.append("  reg status_loaded = 1'b0;")
    lines.append("")
    lines.append(f"  always @(posedge {local('gold', AXI_CLOCK)}) begin")
    lines.append(f"    if ({local('gold', 'u_axi.read_address_full')}) begin")
    lines.append(f"      status_loaded <= {local('gold', 'u_axi.read_address')} == 12'h{address:03x};")
    lines.append("    end")
    lines.append("  end")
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
            handle.write(f"register free: {name} ({gate['output'][name]} bits)\n")
        for name in paired:
            handle.write(f"register pair: {name} ({gold['output'][name]} bits)\n")
        for name in READ_DATA:
            handle.write(f"register pair: {name} (bits 31:12 and 9:0; bits 11:10 unless STATUS was loaded last, "
                         f"then the gold's are 0)\n")
        for name in others:
            handle.write(f"output: {name} ({gold['output'][name]} bits)\n")
    print(f"status_miter: {len(paired)} register pairs ({sum(gold['output'][name] for name in paired)} bits) and "
          f"the read data, {len(gate_only)} registers of the change free, {len(others)} outputs and box inputs "
          f"({sum(gold['output'][name] for name in others)} bits), STATUS at 0x{address:03x}")


if __name__ == "__main__":
    main()
