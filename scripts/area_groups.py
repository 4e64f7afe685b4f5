#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_layout  # noqa: E402

UNITS = ["u_rx_link", "u_analysis_bank", "u_coef_store", "u_fft20", "u_ifft20", "u_synthesis_bank", "u_tx_link",
         "u_ring_node", "u_port_ctrl"]

SEQUENTIAL_MASTER = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)")
GATE_MASTER = re.compile(r"ICG")
GATE_COPY = re.compile(r"(.+)_leaf_\d+")
REGISTER_SUFFIX = re.compile(r"\$_\w+$")
BIT_INDEX = re.compile(r"\[\d+\]$")
INDEX = re.compile(r"\[\d+\]")
SIZE = re.compile(r"^(.*?)(\d+|xp\d+)(f?)_ASAP7_75t_(R|L|SL)$")
NUMBER = r"[-+]?\d+(?:\.\d+)?"

# the recovery's own summary lines in the route log
RECOVERY_CHANGES = re.compile(r"^power recovery: (\d+) cells changed, (\d+) of them taken back")
RECOVERY_AREA = re.compile(rf"^power recovery: .* cell area ({NUMBER}) um2 before, ({NUMBER}) after$")

GROUPS = [
    ("root_gates", "root clock gates"),
    ("leaf_gates", "leaf clock gates"),
    ("gate_copies", "leaf gate copies"),
    ("enable_logic", "enable logic (feeds gate enables only)"),
    ("new_registers", "registers added since the reference"),
    ("hold_buffers", "hold buffers"),
    ("clock_tree", "clock tree buffers and inverters"),
] + [(unit, f"{unit} logic") for unit in UNITS] + [("rest", "rest (top-level cells)")]


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_text(path, what):
    if not os.path.isfile(path):
        fail(f"missing {what}: {path}")
    with open(path, errors="replace") as file:
        text = file.read()
    if not text.strip():
        fail(f"empty {what}: {path}")
    return text


def table(rows, header, aligns=None):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    aligns = aligns or ["<"] + [">"] * (len(header) - 1)
    lines = ["  ".join(f"{str(value):{align}{width}}" for value, align, width in zip(header, aligns, widths))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(f"{str(value):{align}{width}}" for value, align, width in zip(row, aligns, widths)))
    return "\n".join(lines)


# pin directions of every master, by pin name without its bit index
def read_pin_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif macro and words[0] == "PIN" and len(words) > 1:
                    pin = BIT_INDEX.sub("", words[1])
                elif macro and pin and words[0] == "DIRECTION" and len(words) > 1:
                    directions[macro][pin] = words[1].lower()
                elif macro and words[0] == "END" and words[1:2] == [macro]:
                    macro = pin = None
    return directions


# the routed netlist as write_verilog gives it: one flat module of ports, wires and instances
class Cell:
    __slots__ = ("name", "master", "inputs", "outputs", "group", "units")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.inputs = []
        self.outputs = []
        self.group = None
        self.units = None


def net_name(text):
    text = text.strip()
    return text[1:].rstrip() if text.startswith("\\") else text


CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s*|[\w\[\]$.]*)\s*\)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)$")
INSTANCE = re.compile(r"^([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)$", re.S)


def read_netlist(path, directions, flops_only=False):
    text = read_text(path, "netlist")
    ports = {}
    cells = {}
    module = None
    ended = False
    line = 1
    for statement in text.split(";"):
        start = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        body = " ".join(statement.split())
        if not body:
            continue
        if ended:
            fail(f"{path} line {start}: text after endmodule: {body[:60]}")
        if module is None:
            match = re.match(r"^module\s+(\S+)\s*\((.*)\)$", body)
            if not match:
                fail(f"{path} line {start} not read: {body[:60]}")
            module = match.group(1)
            continue
        if body.startswith("endmodule"):
            ended = True
            rest = body[len("endmodule"):].strip()
            if rest:
                fail(f"{path} line {start}: text after endmodule: {rest[:60]}")
            continue
        match = DECLARATION.match(body)
        if match:
            kind, high, low, name = match.groups()
            if kind != "wire":
                if high is None:
                    ports[net_name(name)] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{net_name(name)}[{bit}]"] = kind
            continue
        match = INSTANCE.match(body)
        if not match:
            fail(f"{path} line {start} not read: {body[:80]}")
        master, name, connections = match.groups()
        name = net_name(name)
        if name in cells:
            fail(f"{path} line {start}: instance {name} listed twice")
        if CONNECTION.sub("", connections).replace(",", "").strip():
            fail(f"{path} line {start}: connections of {name} not read: {connections[:80]}")
        cell = Cell(name, master)
        cells[name] = cell
        if flops_only:
            continue
        pins = directions.get(master)
        if pins is None:
            fail(f"{path} line {start}: master {master} of {name} has no LEF")
        for pin, value in CONNECTION.findall(connections):
            if pin not in pins:
                fail(f"{path} line {start}: {master} has no pin {pin} in its LEF")
            nets = [net_name(n) for n in value.strip("{}").split(",")] if value.startswith("{") else [net_name(value)]
            for net in nets:
                if not net:
                    continue
                if pins[pin] == "output":
                    cell.outputs.append((pin, net))
                else:
                    cell.inputs.append((pin, net))
    if module is None or not ended:
        fail(f"{path} has no whole module, so it is truncated")
    return module, ports, cells


def read_flop_names(path):
    _, _, cells = read_netlist(path, {}, flops_only=True)
    names = {REGISTER_SUFFIX.sub("", c.name) for c in cells.values() if SEQUENTIAL_MASTER.match(c.master)}
    if not names:
        fail(f"{path} holds no register")
    return names


def register_name(name):
    return BIT_INDEX.sub("", REGISTER_SUFFIX.sub("", name))


def unit_of(name):
    head = name.split(".", 1)[0]
    return head if head in UNITS else None


def recovery_pattern(before, after):
    # one size down of the same kind and flavour, or the same cell in RVT
    first, second = SIZE.match(before), SIZE.match(after)
    if not first or not second or first.group(1) != second.group(1):
        return False
    if first.group(2) == second.group(2):
        return first.group(4) != "R" and second.group(4) == "R"

    def drive(text):
        return float("0." + text[2:]) if text.startswith("xp") else float(text)
    return first.group(4) == second.group(4) and drive(second.group(2)) < drive(first.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True, help="the netlist whose register names count as old")
    parser.add_argument("--before", help="the route stage's netlist from before the power recovery")
    parser.add_argument("--log", required=True, help="the route stage's log")
    parser.add_argument("--no-recovery", action="store_true", help="the route stage of this build ran no recovery")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--settings", required=True, help="the layout settings that name the root gates")
    parser.add_argument("--gates", help="write one line a clock gate to this file")
    args = parser.parse_args()
    try:
        run(args)
        return 0
    except Failure as error:
        print(f"FAIL {error}")
        return 1


def run(args):
    for path in args.lef:
        read_text(path, "LEF")
    masters, sites = check_layout.read_lefs(args.lef)
    directions = read_pin_directions(args.lef)

    # the layout check's figures, from the same placed layout
    read_text(args.def_file, "DEF")
    layout = check_layout.read_def(args.def_file)
    if layout["problems"]:
        fail(f"{args.def_file}: {'; '.join(layout['problems'])}")
    standard_area, utilization = layout_figures(layout, masters, sites)

    module, ports, cells = read_netlist(args.netlist, directions)
    print(f"{module}: {len(cells)} instances in {args.netlist}, placed in {args.def_file}")

    # the netlist and the layout must hold the same instances on the same masters
    placed = {c[0].replace("\\", ""): c[1] for c in layout["components"]}
    missing = sorted(set(placed) - set(cells))
    extra = sorted(set(cells) - set(placed))
    changed = sorted(n for n in set(cells) & set(placed) if cells[n].master != placed[n])
    if missing or extra or changed:
        fail(f"the netlist and the layout differ: {len(missing)} placed only ({', '.join(missing[:3])}), "
             f"{len(extra)} in the netlist only ({', '.join(extra[:3])}), {len(changed)} on other masters "
             f"({', '.join(changed[:3])})")

    def area(cell):
        width, height = masters[cell.master]["size"]
        return width * height

    def kind_of(cell):
        kind = masters[cell.master]["class"].split()
        if kind[:1] == ["BLOCK"]:
            return "block"
        if matches(cell.master, check_layout.PHYSICAL_NAMES) or check_layout.PHYSICAL_CLASSES & set(kind):
            return "physical"
        return "standard"

    # nets
    drivers = {}
    loads = defaultdict(list)
    for cell in cells.values():
        for pin, net in cell.outputs:
            drivers[net] = (cell.name, pin)
        for pin, net in cell.inputs:
            loads[net].append((cell.name, pin))
    for clock in args.clock:
        if ports.get(clock) != "input":
            fail(f"{args.netlist} has no input port {clock}")

    def is_register(cell):
        return bool(SEQUENTIAL_MASTER.match(cell.master))

    def is_gate(cell):
        return bool(GATE_MASTER.match(cell.master))

    # clock network: from the clock ports through gates and any other cell to register and memory clock pins, with
    # the gate above each net
    gate_above = {clock: None for clock in args.clock}
    clock_cells = set()
    parent_gate = {}
    queue = list(args.clock)
    while queue:
        net = queue.pop()
        for name, pin in loads.get(net, []):
            cell = cells[name]
            if is_gate(cell):
                if pin != "CLK":
                    continue
                parent_gate[name] = gate_above[net]
                above = name
            elif is_register(cell) or kind_of(cell) == "block":
                continue
            else:
                clock_cells.add(name)
                above = gate_above[net]
            for _, output in cell.outputs:
                if output not in gate_above:
                    gate_above[output] = above
                    queue.append(output)

    # root gates, as the layout settings name them
    settings = read_text(args.settings, "layout settings")
    match = re.search(r"^set root_gates \{([^{}]*)\}\s*$", settings, re.M)
    if not match or not match.group(1).split():
        fail(f"{args.settings} sets no root_gates")
    root_gates = set(match.group(1).split())
    strays = sorted(root_gates - set(parent_gate))
    if strays:
        fail(f"root gates of {args.settings} that are no clock gates of the netlist: {', '.join(strays)}")

    gates = [c for c in cells.values() if is_gate(c)]
    unclocked = [g.name for g in gates if g.name not in parent_gate]
    if unclocked:
        fail(f"{len(unclocked)} clock gates have no clock from {', '.join(args.clock)}, such as {unclocked[0]}")
    odd_clock = sorted(cells[n].master for n in clock_cells
                       if not re.match(r"(BUF|INV|CKINV|HB)", cells[n].master))
    if odd_clock:
        print(f"clock network cells that are not buffers or inverters: {len(odd_clock)} ({', '.join(odd_clock[:5])})")

    # gate clusters: each gate below a root gate, with the copies that share its enable
    gate_names = {g.name for g in gates}
    originals = {}
    for gate in gates:
        match = GATE_COPY.fullmatch(gate.name)
        originals[gate.name] = match.group(1) if match and match.group(1) in gate_names else gate.name

    # enable logic: the combinational fan-in of the enable pins, down to registers, memories, gates and ports,
    # less every cell with a load outside that fan-in and the enable pins
    enable_nets = {}
    for gate in gates:
        net = next((n for p, n in gate.inputs if p == "ENA"), None)
        if net is None:
            fail(f"the clock gate {gate.name} has no enable net")
        enable_nets.setdefault(net, set()).add(originals[gate.name])
    cone = set()
    queue = list(enable_nets)
    seen = set(queue)
    while queue:
        net = queue.pop()
        if net not in drivers:
            continue
        cell = cells[drivers[net][0]]
        if is_register(cell) or is_gate(cell) or kind_of(cell) != "standard" or cell.name in clock_cells:
            continue
        cone.add(cell.name)
        for _, source in cell.inputs:
            if source not in seen:
                seen.add(source)
                queue.append(source)
    exclusive = set(cone)
    changed = True
    while changed:
        changed = False
        for name in list(exclusive):
            for _, net in cells[name].outputs:
                if net in ports or any(not (load in exclusive or (pin == "ENA" and is_gate(cells[load])))
                                       for load, pin in loads.get(net, [])):
                    exclusive.discard(name)
                    changed = True
                    break

    # registers that the reference does not hold
    reference = read_flop_names(args.reference)
    current = {REGISTER_SUFFIX.sub("", c.name) for c in cells.values() if is_register(c)}
    new_registers = {c.name for c in cells.values() if is_register(c) and REGISTER_SUFFIX.sub("", c.name) not in reference}
    gone = sorted(reference - current)

    # groups
    physical = defaultdict(lambda: [0, 0.0])
    blocks = []
    standard = []
    for cell in cells.values():
        kind = kind_of(cell)
        if kind == "block":
            blocks.append(cell)
            continue
        if kind == "physical":
            label = ("tap and end cells" if cell.master.startswith("TAPCELL") else
                     "decap cells" if cell.master.startswith("DECAP") else "fill cells")
            physical[label][0] += 1
            physical[label][1] += area(cell)
            continue
        standard.append(cell)
        if check_layout.HOLD_NAME.fullmatch(cell.name):
            cell.group = "hold_buffers"
        elif is_gate(cell):
            cell.group = ("root_gates" if cell.name in root_gates else
                          "gate_copies" if originals[cell.name] != cell.name else "leaf_gates")
        elif cell.name in clock_cells:
            cell.group = "clock_tree"
        elif cell.name in exclusive:
            cell.group = "enable_logic"
        elif cell.name in new_registers:
            cell.group = "new_registers"
    attribute_units(cells, standard, drivers, loads)
    for cell in standard:
        if cell.group is None:
            cell.group = "units"

    groups = defaultdict(lambda: [0, 0.0])
    for cell in standard:
        if cell.group != "units":
            groups[cell.group][0] += 1
            groups[cell.group][1] += area(cell)
            continue
        for unit, share in cell.units.items():
            groups[unit][0] += share
            groups[unit][1] += area(cell) * share
    grouped = sum(value[1] for value in groups.values())
    rows = [[label, f"{groups[key][0]:.1f}" if key in UNITS or key == "rest" else groups[key][0],
             f"{groups[key][1]:.2f}", f"{100 * groups[key][1] / standard_area:.2f}"] for key, label in GROUPS]
    rows.append(["standard cells", len(standard), f"{grouped:.2f}", f"{100 * grouped / standard_area:.2f}"])
    print("\nstandard-cell area by group (um2); cells named by the flow or synthesis are shared out over the units "
          "they feed")
    print(table(rows, ["group", "cells", "area", "%"]))
    shared = [cells[n] for n in cone - exclusive]
    print(f"enable fan-in down to registers, memories, gates and ports: {len(cone)} cells; {len(shared)} of them "
          f"({sum(area(c) for c in shared):.2f} um2) also feed other logic and stay in their groups")
    unknown = set(groups) - {key for key, _ in GROUPS}
    if unknown:
        fail(f"cells in groups outside the table: {', '.join(sorted(unknown))}")

    rows = [[label, count, f"{value:.2f}"] for label, (count, value) in sorted(physical.items())]
    rows += [[f"{master} (memory)", sum(1 for b in blocks if b.master == master),
              f"{sum(area(b) for b in blocks if b.master == master):.2f}"] for master in sorted({b.master for b in blocks})]
    print("\nleft out of the standard-cell area (um2)")
    print(table(rows, ["cells", "count", "area"]))
    print(f"utilization as the layout check takes it (cells, taps and memories over the core): {utilization:.2f}%")

    # new registers
    names = defaultdict(int)
    for name in new_registers:
        names[register_name(name)] += 1
    print(f"\nregisters that {args.reference} does not hold: {len(new_registers)} flops"
          + "".join(f"\n  {name} ({count} bits)" for name, count in sorted(names.items())))
    if gone:
        print(f"registers of the reference that this netlist does not hold: {len(gone)}, such as {', '.join(gone[:4])}")

    gate_groups(cells, gates, originals, exclusive, enable_nets, loads, clock_cells, area, args.gates)
    recovery(args, cells, masters, kind_of)

    if abs(grouped - standard_area) > 0.005:
        fail(f"the groups hold {grouped:.2f} um2, the layout check counts {standard_area:.2f} um2 of standard cells")
    print(f"PASS area groups of {module}: {grouped:.2f} um2 of standard cells, the layout check's figure is "
          f"{standard_area:.2f} um2")


def matches(master, patterns):
    return any(fnmatch.fnmatch(master, pattern) for pattern in patterns)


def layout_figures(layout, masters, sites):
    # standard-cell area and utilization counted as the layout check counts them
    components = layout["components"]
    unplaced = [c[0] for c in components if c[2] is None]
    unknown = sorted({c[1] for c in components if c[1] not in masters or masters[c[1]]["size"] is None})
    if unplaced or unknown:
        fail(f"unplaced components {unplaced[:3]}, masters without LEF {unknown[:3]}")

    def area(master):
        width, height = masters[master]["size"]
        return width * height
    cell_area = physical_area = fill_area = block_area = 0.0
    for component in components:
        master = component[1]
        kind = masters[master]["class"].split()
        if kind[:1] == ["BLOCK"]:
            box = check_layout.box_of(component, masters[master]["size"])
            block_area += (box[2] - box[0]) * (box[3] - box[1])
        elif matches(master, check_layout.PHYSICAL_NAMES) or check_layout.PHYSICAL_CLASSES & set(kind):
            physical_area += area(master)
            if matches(master, check_layout.FILL_NAMES) or check_layout.FILL_CLASSES & set(kind):
                fill_area += area(master)
        else:
            cell_area += area(master)

    rows = layout["rows"]
    missing_sites = sorted({r[1] for r in rows if r[1] not in sites})
    if not rows or missing_sites:
        fail(f"{len(rows)} rows in the layout, sites without LEF {missing_sites}")
    boxes = []
    for name, site, x, y, nx, ny, step_x, step_y in rows:
        width, height = sites[site]
        boxes.append((x, y, x + (nx - 1) * step_x + width, y + (ny - 1) * step_y + height))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placed_area = cell_area + physical_area - fill_area + block_area
    return cell_area, 100.0 * placed_area / core_area


def attribute_units(cells, standard, drivers, loads):
    # A cell with a unit's hierarchical name keeps its unit, and any other hierarchical or register name goes to
    # the rest. Cells that synthesis and the flow named (_123_, rebuffer12, input7) take the units of what they feed,
    # evenly over their loads, and a cell that feeds only ports or nothing takes the units of its drivers instead.
    named = {}
    for cell in standard:
        unit = unit_of(cell.name)
        if unit or "." in cell.name or "$_" in cell.name:
            named[cell.name] = unit or "rest"
    sys.setrecursionlimit(40000)
    forward_memo = {}

    def forward(name, depth=0):
        if name in named:
            return {named[name]: 1.0}
        if name in forward_memo:
            return forward_memo[name]
        forward_memo[name] = {}
        shares = defaultdict(float)
        for _, net in cells[name].outputs:
            for load, _ in loads.get(net, []):
                if depth < 400:
                    for unit, share in forward(load, depth + 1).items():
                        shares[unit] += share
        total = sum(shares.values())
        forward_memo[name] = {unit: share / total for unit, share in shares.items()} if total else {}
        return forward_memo[name]

    backward_memo = {}

    def backward(name, depth=0):
        if name in named:
            return {named[name]: 1.0}
        if name in backward_memo:
            return backward_memo[name]
        backward_memo[name] = {}
        shares = defaultdict(float)
        for _, net in cells[name].inputs:
            if net in drivers and depth < 400:
                for unit, share in backward(drivers[net][0], depth + 1).items():
                    shares[unit] += share
        total = sum(shares.values())
        backward_memo[name] = {unit: share / total for unit, share in shares.items()} if total else {}
        return backward_memo[name]

    # memories and physical cells keep their own names, so a load on a memory pin goes to its unit
    for cell in cells.values():
        if cell.name not in named and unit_of(cell.name) and cell not in standard:
            named[cell.name] = unit_of(cell.name)
    for cell in standard:
        if cell.group is not None:
            continue
        if cell.name in named:
            cell.units = {named[cell.name]: 1.0}
            continue
        cell.units = forward(cell.name) or backward(cell.name) or {"rest": 1.0}


def gate_groups(cells, gates, originals, exclusive, enable_nets, loads, clock_cells, area, details):
    # each enable cell is shared evenly over the gates whose enables it reaches
    reach_memo = {}

    def reach(name):
        if name in reach_memo:
            return reach_memo[name]
        reach_memo[name] = set()
        found = set()
        for _, net in cells[name].outputs:
            found |= enable_nets.get(net, set())
            for load, _ in loads.get(net, []):
                if load in exclusive:
                    found |= reach(load)
        reach_memo[name] = found
        return found
    enable_area = defaultdict(float)
    for name in exclusive:
        targets = reach(name)
        for target in targets:
            enable_area[target] += area(cells[name]) / len(targets)

    # registers below each gate, through the clock cells
    def registers_below(gate):
        found = []
        queue = [n for p, n in gate.outputs]
        seen = set(queue)
        while queue:
            net = queue.pop()
            for load, pin in loads.get(net, []):
                cell = cells[load]
                if SEQUENTIAL_MASTER.match(cell.master):
                    found.append(cell.name)
                elif load in clock_cells:
                    for _, output in cell.outputs:
                        if output not in seen:
                            seen.add(output)
                            queue.append(output)
        return found

    clusters = defaultdict(list)
    for gate in gates:
        clusters[originals[gate.name]].append(gate)
    lines = []
    summary = defaultdict(lambda: [0, 0, 0, 0.0, 0.0])
    for original, members in sorted(clusters.items()):
        registers = [r for g in members for r in registers_below(g)]
        group = INDEX.sub("[*]", original.rsplit(".u_icg", 1)[0])
        gate_area = sum(area(g) for g in members)
        row = summary[group]
        row[0] += 1
        row[1] += len(members) - 1
        row[2] += len(registers)
        row[3] += gate_area
        row[4] += enable_area[original]
        names = sorted({register_name(r) for r in registers})
        lines.append(f"{original} {len(members)} {len(registers)} {gate_area:.4f} {enable_area[original]:.4f} "
                     + (",".join(names) or "-"))
    rows = [[group, gates_, copies, registers, f"{gate_area:.2f}", f"{enable:.2f}", f"{gate_area + enable:.2f}"]
            for group, (gates_, copies, registers, gate_area, enable) in sorted(summary.items())]
    totals = [sum(row[i] for row in summary.values()) for i in range(5)]
    rows.append(["all gates", totals[0], totals[1], totals[2], f"{totals[3]:.2f}", f"{totals[4]:.2f}",
                 f"{totals[3] + totals[4]:.2f}"])
    print("\nclock gates by group, with their copies and the enable logic that serves them alone (um2)")
    print(table(rows, ["gate", "gates", "copies", "registers", "gate area", "enable area", "total"],
                ["<", ">", ">", ">", ">", ">", ">"]))
    if details:
        with open(details, "w") as file:
            file.write("gate cells registers gate_area enable_area register_groups\n")
            file.write("\n".join(lines) + "\n")


def recovery(args, cells, masters, kind_of):
    def area(master):
        width, height = masters[master]["size"]
        return width * height

    log = read_text(args.log, "route log")
    changes = [RECOVERY_CHANGES.match(line) for line in log.splitlines()]
    changes = [m for m in changes if m]
    areas = [m for m in (RECOVERY_AREA.match(line) for line in log.splitlines()) if m]
    if args.no_recovery:
        if changes or areas:
            fail(f"{args.log} reports a power recovery, while --no-recovery was given")
        print(f"\npower recovery: none in this build ({args.log} has no recovery line)")
        return
    if len(changes) != 1 or len(areas) != 1:
        fail(f"{args.log}: {len(changes)} recovery change lines and {len(areas)} recovery area lines, one each "
             f"expected")
    # the first figure counts the cells left changed, after those taken back
    kept, restored = int(changes[0].group(1)), int(changes[0].group(2))
    if not args.before:
        fail(f"{args.log} reports a power recovery, and no netlist from before it was given")
    before_area, after_area = float(areas[0].group(1)), float(areas[0].group(2))

    _, _, before = read_netlist(args.before, {}, flops_only=True)
    resized = defaultdict(lambda: [0, 0.0])
    added = [0, 0.0]
    removed = [0, 0.0]
    for name, cell in cells.items():
        if kind_of(cell) != "standard":
            continue
        old = before.get(name)
        if old is None:
            added[0] += 1
            added[1] += area(cell.master)
        elif old.master != cell.master:
            if old.master not in masters:
                fail(f"{args.before}: master {old.master} of {name} has no LEF")
            key = "recovery" if recovery_pattern(old.master, cell.master) else "other"
            resized[key][0] += 1
            resized[key][1] += area(cell.master) - area(old.master)
    for name, old in before.items():
        if name in cells:
            continue
        if old.master not in masters:
            fail(f"{args.before}: master {old.master} of {name} has no LEF")
        if kind_of(old) == "standard":
            removed[0] += 1
            removed[1] -= area(old.master)
    rows = [["one size down or to RVT, as the recovery changes cells", resized["recovery"][0],
             f"{resized['recovery'][1]:+.2f}"],
            ["other changes of master", resized["other"][0], f"{resized['other'][1]:+.2f}"],
            ["instances added", added[0], f"{added[1]:+.2f}"],
            ["instances removed", removed[0], f"{removed[1]:+.2f}"]]
    print(f"\nstandard cells changed from {args.before} to the routed netlist, by instance name and master (um2)")
    print(table(rows, ["change", "cells", "area"]))
    print(f"power recovery in {args.log}: {kept} cells left changed, {restored} taken back, cell area "
          f"{before_area:.1f} um2 before and {after_area:.1f} after ({after_area - before_area:+.1f})")


if __name__ == "__main__":
    sys.exit(main())
