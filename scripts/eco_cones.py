#!/usr/bin/env python3
"""Write the fan-in cones of new registers, taken from a synthesized netlist, as commands of a layout patch.

The cone of each named register is copied gate for gate from the netlist of the patched RTL, back to registers
and ports. Registers at the edge of a cone are found in the
layout by their name without synthesis's suffix, so the patch refers to the layout's own instances. The output
is a Tcl file of eco_flop, eco_gate and eco_leaf calls, which flow/ffbr_top/status_patch.tcl defines.
"""
import argparse
import gzip
import re
import sys

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL")


def read_liberty_outputs(paths):
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = cell.group(1)
            start = cell.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)"?', body)
            outputs[name] = {pin for pin, direction in pins if direction == "output"}
    return outputs


def read_netlist(path, top):
    text = open(path).read()
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not module:
        raise SystemExit(f"eco_cones: no module {top} in {path}")
    body = module.group(1)
    ports = set()
    for kind, declaration in re.findall(r"\b(input|output)\b([^;]*);", body):
        for name in re.findall(r"(\\\S+|[A-Za-z_]\w*)\s*(?:,|$)", declaration.strip()):
            ports.add(name)
    assigns = re.findall(r"\bassign\s+(\S+)\s*=\s*([^;]+);", body)
    if assigns:
        raise SystemExit(f"eco_cones: {len(assigns)} assign statements in {path}, which this reader does not follow")
    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", body, re.M | re.S):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "wire", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            pins[pin] = net.strip()
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def base_name(name):
    return name.split("$", 1)[0]


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", base_name(name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the layout to patch")
    parser.add_argument("--top", default="ffbr_top")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--register", action="append", required=True,
                        help="a new register, by its RTL name; a bus name takes every bit")
    parser.add_argument("--scan-flop", required=True, help="cell that every new register becomes")
    parser.add_argument("--prefix", default="eco_status")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    outputs = read_liberty_outputs(arguments.liberty)
    netlist = read_netlist(arguments.netlist, arguments.top)
    layout = read_netlist(arguments.layout, arguments.top)

    def output_pins(cell):
        if cell not in outputs:
            raise SystemExit(f"eco_cones: cell {cell} is in no Liberty file given")
        return outputs[cell]

    drivers = {}
    for name, (cell, pins) in netlist.items():
        if cell not in outputs:
            continue
        for pin, net in pins.items():
            if pin in outputs[cell]:
                drivers[net] = (name, pin)

    layout_registers = {}
    for name, (cell, _) in layout.items():
        if cell.startswith(SEQUENTIAL):
            layout_registers.setdefault(base_name(name), []).append(name)

    new = []
    for name, (cell, _) in sorted(netlist.items()):
        if cell.startswith(SEQUENTIAL) and (base_name(name) in arguments.register or bus_name(name) in arguments.register):
            new.append(name)
    found = {base_name(name) for name in new} | {bus_name(name) for name in new}
    missing = [register for register in arguments.register if register not in found]
    if missing:
        raise SystemExit("eco_cones: no register in the netlist for " + " ".join(missing))
    clashes = [name for name in new if base_name(name) in layout_registers]
    if clashes:
        raise SystemExit("eco_cones: already in the layout: " + " ".join(clashes))
    new_set = set(new)

    gate_names = {}
    net_names = {}
    lines = []
    leaves = set()

    def source(net):
        if net in ("1'b0", "1'h0"):
            return "[eco_tie 0]"
        if net in ("1'b1", "1'h1"):
            return "[eco_tie 1]"
        if net not in drivers:
            leaves.add(("port", net))
            return "[eco_port {" + net + "}]"
        instance, pin = drivers[net]
        cell, _ = netlist[instance]
        if instance in new_set:
            return net_names.setdefault(net, f"{arguments.prefix}_net_{len(net_names)}")
        if cell.startswith(SEQUENTIAL):
            matches = layout_registers.get(base_name(instance), [])
            if len(matches) != 1:
                raise SystemExit(f"eco_cones: register {instance} matches {len(matches)} registers of the layout")
            leaves.add((matches[0], pin))
            return "[eco_leaf {" + matches[0] + "} " + pin + "]"
        copy(instance)
        return net_names.setdefault(net, f"{arguments.prefix}_net_{len(net_names)}")

    def copy(instance):
        if instance in gate_names:
            return
        gate_names[instance] = f"{arguments.prefix}_{len(gate_names)}"
        cell, pins = netlist[instance]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in output_pins(cell):
                connections.append(f"{pin} " + net_names.setdefault(net, f"{arguments.prefix}_net_{len(net_names)}"))
            else:
                connections.append(f"{pin} {source(net)}")
        lines.append(f"eco_gate {gate_names[instance]} {cell} " + " ".join(connections))

    flops = []
    for name in new:
        cell, pins = netlist[name]
        if set(pins) - {"CLK", "D", "QN"}:
            raise SystemExit(f"eco_cones: register {name} ({cell}) has pins other than CLK, D and QN")
        flops.append((name, pins))

    body = []
    for name, pins in flops:
        start = len(lines)
        data = source(pins["D"])
        output = source(pins["QN"])
        cone = lines[start:]
        del lines[start:]
        body.append(f"# {base_name(name)}: {len(cone)} gates")
        body.extend(cone)
        body.append(f"eco_flop {{{name}}} {arguments.scan_flop} D {data} QN {output}")
        body.append("")

    with open(arguments.output, "w") as handle:
        handle.write(f"# generated by scripts/eco_cones.py from {arguments.netlist}; do not edit\n")
        handle.write(f"# {len(flops)} registers, {len(gate_names)} gates, {len(leaves)} leaves\n\n")
        handle.write("\n".join(body))
    print(f"eco_cones: {len(flops)} registers, {len(gate_names)} gates, {len(leaves)} leaves")
    for leaf in sorted(leaves):
        print("  leaf " + "/".join(leaf))
    return 0


if __name__ == "__main__":
    sys.exit(main())
