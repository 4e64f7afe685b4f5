#!/usr/bin/env python3
import argparse
import math
import os
import re
import statistics
import sys
from collections import defaultdict

RECONCILE_PCT = 0.5
TOP_GROUPS = 25

UNITS = {
    "port": [
        (r"u_rx_link\.", "rx_link"),
        (r"u_analysis_bank\.", "analysis_bank"),
        (r"u_coef_store\.", "coef_store"),
        (r"u_fft20\.", "fft20"),
        (r"u_ifft20\.", "ifft20"),
        (r"u_synthesis_bank\.", "synthesis_bank"),
        (r"u_tx_link\.", "tx_link"),
        (r"u_ring_node\.", "ring_node"),
        (r"u_port_ctrl\.", "port_ctrl"),
    ],
    "top": [
        (r"u_band_switch\.g_source\[\d+\]\.", "source_slots"),
        (r"u_band_switch\.g_bus\[\d+\]\.", "write_buses"),
        (r"u_band_switch\.u_tracker\.", "tracker"),
        (r"u_band_switch\.g_bank\[\d+\]\.", "map_banks"),
        (r"u_band_switch\.g_output\[\d+\]\.", "read_sections"),
        (r"u_top_ctrl\.u_ring_hop\.", "ring"),
        (r"u_top_ctrl\.", "top_ctrl"),
        (r"u_port_\d+$", "partitions"),
    ],
}

GROUPS = [
    ("clock_tree", "clock tree buffers and inverters"),
    ("clock_gates", "clock gates (ICG)"),
    ("register_clock", "register clock pins and internal"),
    ("register_data", "register data (output nets)"),
    ("combinational", "combinational"),
    ("hold_buffers", "hold buffers"),
    ("port_buffers", "port buffers"),
    ("physical", "tap and fill cells"),
]

HOLD_NAME = re.compile(r"hold\d+")
PORT_BUFFER_NAME = re.compile(r"(input|output)\d+")
PHYSICAL_MASTER = re.compile(r"(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_(R|L|SL)")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
REGISTER_SUFFIX = re.compile(r"\$_\w+$")
BIT_INDEX = re.compile(r"\[\d+\]$")
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def milliwatts(watts):
    return f"{watts * 1e3:.4f}"


def read_text(path, what):
    if not os.path.isfile(path):
        fail(f"missing {what}: {path}")
    with open(path, errors="replace") as file:
        text = file.read()
    if not text.strip():
        fail(f"empty {what}: {path}")
    return text


# report_power, as the idle ratio reads it
def read_power_report(path):
    text = read_text(path, "power report")
    if not re.search(r"^\s+Power\s+Power\s+Power\s+Power \(Watts\)$", text, re.M):
        fail(f"{path}: no power table in watts")
    rows = re.findall(rf"^Total\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+100\.0%$", text, re.M)
    if len(rows) != 1:
        fail(f"{path}: {len(rows)} total rows, one expected")
    return [float(value) for value in rows[0]]


def read_blocks_report(path):
    text = read_text(path, "blocks report")
    sums = [0.0] * 4
    count = 0
    row = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)$")
    for number, line in enumerate(text.splitlines(), 1):
        match = row.match(line)
        if match:
            sums = [total + float(value) for total, value in zip(sums, match.groups()[:4])]
            count += 1
        elif not re.match(r"^\s*(Internal\s+Switching\s+Leakage\s+Total|Power\s+Power\s+Power\s+Power \(Watts\)|-+|)\s*$",
                          line):
            fail(f"{path} line {number} not read: {line}")
    if count == 0:
        fail(f"{path} lists no block")
    return count, sums


def standard_cells(run):
    total = read_power_report(f"{run}/workload.power.rpt")
    count, blocks = read_blocks_report(f"{run}/workload.blocks.rpt")
    cells = [t - b for t, b in zip(total, blocks)]
    if min(cells[:3]) < -1e-9:
        fail(f"{run}: the blocks take more than the total")
    return cells[0] + cells[1] + cells[2]


# the instance dump of scripts/power_breakdown.tcl
class Cell:
    __slots__ = ("name", "master", "kind", "power", "library", "pins", "clock_pin", "group", "units")

    def __init__(self, name, master, kind, power, library):
        self.name = name
        self.master = master
        self.kind = kind
        self.power = power
        self.library = library
        self.pins = []
        self.clock_pin = None
        self.group = None
        self.units = None


def read_dump(path):
    text = read_text(path, "breakdown dump")
    header = {}
    clocks = {}
    ports = {}
    cells = {}
    order = []
    cell = None
    end = None
    clock_pins = 0
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        kind = fields[0] if fields else ""
        try:
            if kind == "pin" and len(fields) == 6 and cell is not None:
                name, direction, flags, clock_names, net = fields[1:]
                if direction not in ("input", "output", "bidirect", "internal") or \
                        flags not in ("data", "clock", "register_clock"):
                    raise ValueError
                cell.pins.append((name, direction, flags, [] if clock_names == "-" else clock_names.split(","),
                                  None if net == "-" else net))
            elif kind == "cell" and len(fields) == 9:
                power = [float(value) for value in fields[4:8]]
                if any(not math.isfinite(value) or value < 0 for value in power):
                    raise ValueError
                if abs(sum(power[:3]) - power[3]) > 1e-5 * power[3] + 1e-15:
                    fail(f"{path} line {number}: the total of {fields[1]} is not the sum of its parts")
                if fields[3] not in ("block", "nolib", "clock_gate", "sequential", "buffer", "inverter", "logic"):
                    raise ValueError
                if fields[1] in cells:
                    fail(f"{path} line {number}: cell {fields[1]} listed twice")
                cell = Cell(fields[1], fields[2], fields[3], power, None if fields[8] == "-" else fields[8])
                cells[cell.name] = cell
                order.append(cell)
            elif kind == "clock_pin" and len(fields) == 3 and fields[1] in cells:
                value = float(fields[2])
                if not math.isfinite(value) or value < 0:
                    raise ValueError
                cells[fields[1]].clock_pin = value
                clock_pins += 1
            elif kind == "clock" and len(fields) == 4:
                clocks[fields[1]] = (float(fields[2]), [] if fields[3] == "-" else fields[3].split(","))
            elif kind == "port" and len(fields) == 4:
                ports[fields[1]] = (fields[2], None if fields[3] == "-" else fields[3])
            elif kind == "level" and len(fields) == 4 and fields[2] == "corner":
                header["design"] = fields[1]
                header["corner"] = fields[3]
            elif kind in ("netlist", "activity") and len(fields) == 2:
                header[kind] = fields[1]
            elif kind == "end" and len(fields) == 5 and fields[2] == "cells" and fields[4] == "registers":
                end = (int(fields[1]), int(fields[3]))
            else:
                raise ValueError
        except ValueError:
            fail(f"{path} line {number} not read: {line}")
        if end is not None and kind != "end":
            fail(f"{path} line {number}: text after the end line")
    if end is None:
        fail(f"{path} has no end line, so it is truncated")
    if end[0] != len(order):
        fail(f"{path}: the end line counts {end[0]} cells, the dump holds {len(order)}")
    registers = sum(1 for c in order if c.kind == "sequential")
    if end[1] != registers or clock_pins != registers:
        fail(f"{path}: {registers} registers, {clock_pins} clock pin figures, the end line counts {end[1]}")
    for key in ("design", "corner", "netlist", "activity"):
        if key not in header:
            fail(f"{path} has no {key} line")
    return header, clocks, ports, order


# the pin activity file that the idle ratio's power session wrote
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path, scope):
    text = read_text(path, "activity file")
    record = re.compile(r"^\((\S+)((?: \((?:T0|T1|TX|TZ|TC|IG|TB) \d+\))+)\)$")
    path_names = []
    in_nets = False
    duration = None
    timescale = None
    ports = {}
    pins = {}
    scope = scope.split("/")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        match = record.match(line)
        if in_nets and match:
            toggles = re.search(r"\(TC (\d+)\)", match.group(2))
            if toggles is None:
                fail(f"{path} line {number}: no toggle count: {line}")
            name = unescape(match.group(1))
            if path_names == scope:
                ports[name] = int(toggles.group(1))
            elif path_names[:-1] == scope:
                pins[(path_names[-1], name)] = int(toggles.group(1))
            else:
                fail(f"{path} line {number}: a record outside the scope {'/'.join(scope)}")
        elif re.match(r"^\(INSTANCE (\S+)$", line):
            path_names.append(unescape(line.split()[1]))
        elif line == "(NET":
            in_nets = True
        elif line == ")":
            if in_nets:
                in_nets = False
            elif path_names:
                path_names.pop()
        elif re.match(r"^\(DURATION (\d+)\)$", line):
            duration = int(line[10:-1])
        elif re.match(r"^\(TIMESCALE 1 ?ps\)$", line):
            timescale = 1e-12
        elif re.match(r"^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\b", line):
            pass
        elif line:
            fail(f"{path} line {number} not read: {line}")
    if not duration or timescale is None:
        fail(f"{path} gives no duration or no time scale of 1 ps")
    if not pins:
        fail(f"{path} has no pin under the scope {'/'.join(scope)}")
    return duration * timescale, ports, pins


# a small reader of Liberty groups, enough for the memories' power tables
def read_liberty(path):
    text = read_text(path, "Liberty file")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[A-Za-z_][\w.\[\]!]*|' + NUMBER + r"|[{}();:,]", text)
    position = 0

    def group():
        nonlocal position
        items = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return items
            name = token
            position += 1
            if tokens[position] == ":":
                position += 1
                value = tokens[position].strip('"')
                position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                items.append((name, value))
            elif tokens[position] == "(":
                close = tokens.index(")", position)
                arguments = [t.strip('"') for t in tokens[position + 1:close] if t != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    items.append((name, arguments, group()))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    items.append((name, arguments))
            else:
                fail(f"{path}: cannot read the Liberty text near '{' '.join(tokens[position - 1:position + 4])}'")
        return items

    try:
        library = group()
    except (IndexError, ValueError):
        fail(f"{path}: the Liberty text ends early")
    return library


def memory_model(path, master):
    library = read_liberty(path)
    if len(library) != 1 or library[0][0] != "library":
        fail(f"{path}: no library group")
    attributes = {item[0]: item[1] for item in library[0][2] if len(item) == 2 and isinstance(item[1], str)}
    complex_attributes = {item[0]: item[1] for item in library[0][2] if len(item) == 2 and isinstance(item[1], list)}
    capacitance = complex_attributes.get("capacitive_load_unit")
    if attributes.get("voltage_unit") != "1V" or capacitance is None or capacitance[1].lower() not in ("pf", "ff"):
        fail(f"{path}: units other than 1V and a capacitive load unit in pF or fF")
    energy = float(capacitance[0]) * (1e-12 if capacitance[1].lower() == "pf" else 1e-15)
    leakage_unit = {"1uW": 1e-6, "1nW": 1e-9, "1mW": 1e-3, "1pW": 1e-12}.get(attributes.get("leakage_power_unit"))
    if leakage_unit is None:
        fail(f"{path}: leakage power unit {attributes.get('leakage_power_unit')} not known")
    cells = [item for item in library[0][2] if item[0] == "cell" and len(item) == 3 and item[1] == [master]]
    if len(cells) != 1:
        fail(f"{path}: no cell {master}")
    model = {"leakage": 0.0, "clock": {}, "access": {}}
    for item in cells[0][2]:
        if item[0] == "cell_leakage_power":
            model["leakage"] = float(item[1]) * leakage_unit
        elif item[0] in ("pin", "bus") and len(item) == 3:
            name = item[1][0]
            is_clock = any(sub[0] == "clock" and sub[1] == "true" for sub in item[2] if len(sub) == 2)
            tables = []
            for sub in item[2]:
                if sub[0] != "internal_power" or len(sub) != 3:
                    continue
                for edge in sub[2]:
                    if edge[0] in ("rise_power", "fall_power") and len(edge) == 3:
                        values = [v for entry in edge[2] if entry[0] == "values" for text in entry[1]
                                  for v in text.replace(",", " ").split()]
                        if not values:
                            fail(f"{path}: {master}/{name} has a power table without values")
                        tables.append(statistics.mean(float(v) for v in values) * energy)
            if tables:
                model["clock" if is_clock else "access"][name] = statistics.mean(tables)
    if not model["clock"]:
        fail(f"{path}: {master} has no clock pin with internal power")
    return model


def register_group(name):
    base = REGISTER_SUFFIX.sub("", name)
    return BIT_INDEX.sub("", base)


def classify(cell, port_nets):
    outputs = [pin for pin in cell.pins if pin[1] == "output"]
    if cell.kind == "block":
        return "block"
    if cell.kind == "nolib":
        if PHYSICAL_MASTER.fullmatch(cell.master):
            return "physical"
        return None
    if not THRESHOLD.search(cell.master):
        return None
    if cell.kind == "clock_gate":
        return "clock_gates"
    if cell.kind == "sequential":
        if not any(pin[2] == "register_clock" for pin in cell.pins) or not outputs:
            return None
        return "register"
    if any(pin[3] for pin in outputs):
        return "clock_tree"
    if HOLD_NAME.fullmatch(cell.name):
        return "hold_buffers"
    if cell.kind in ("buffer", "inverter") and (PORT_BUFFER_NAME.fullmatch(cell.name) or
                                                any(pin[4] in port_nets for pin in cell.pins)):
        return "port_buffers"
    if cell.kind in ("buffer", "inverter", "logic"):
        return "combinational"
    return None


def unit_by_name(name, patterns):
    for pattern, unit in patterns:
        if pattern.match(name):
            return unit
    return None


def attribute_units(cells, level, nets_driver, nets_loads):
    # A cell with a hierarchical or register name keeps its unit. Cells that synthesis and the flow named
    # (_123_, rebuffer12, clkbuf_leaf_3) take the units of what they feed: a clock cell shares out over the
    # register and memory clock pins below it, any other cell evenly over its loads, and a cell that feeds only
    # ports or nothing takes the units of its drivers instead.
    patterns = [(re.compile(pattern), unit) for pattern, unit in UNITS[level]]
    named = {}
    for cell in cells:
        unit = unit_by_name(cell.name, patterns)
        if unit or "." in cell.name or "$_" in cell.name:
            named[cell.name] = unit or "other"
    by_name = {cell.name: cell for cell in cells}
    sinks_memo = {}

    def clock_sinks(cell, depth=0):
        if cell.name in sinks_memo:
            return sinks_memo[cell.name]
        sinks_memo[cell.name] = {}
        counts = defaultdict(float)
        for pin in cell.pins:
            if pin[1] != "output" or pin[4] is None:
                continue
            for load_name, load_pin in nets_loads.get(pin[4], []):
                load = by_name[load_name]
                flags = next(p[2] for p in load.pins if p[0] == load_pin)
                if flags == "register_clock" or load.kind in ("sequential", "block"):
                    counts[named.get(load_name, "other")] += 1
                elif depth < 64:
                    for unit, count in clock_sinks(load, depth + 1).items():
                        counts[unit] += count
        sinks_memo[cell.name] = dict(counts)
        return sinks_memo[cell.name]

    forward_memo = {}

    def forward(cell, depth=0):
        if cell.name in named:
            return {named[cell.name]: 1.0}
        if cell.name in forward_memo:
            return forward_memo[cell.name]
        forward_memo[cell.name] = {}
        shares = defaultdict(float)
        for pin in cell.pins:
            if pin[1] != "output" or pin[4] is None:
                continue
            for load_name, _ in nets_loads.get(pin[4], []):
                if depth < 200:
                    for unit, share in forward(by_name[load_name], depth + 1).items():
                        shares[unit] += share
        total = sum(shares.values())
        forward_memo[cell.name] = {unit: share / total for unit, share in shares.items()} if total else {}
        return forward_memo[cell.name]

    backward_memo = {}

    def backward(cell, depth=0):
        if cell.name in named:
            return {named[cell.name]: 1.0}
        if cell.name in backward_memo:
            return backward_memo[cell.name]
        backward_memo[cell.name] = {}
        shares = defaultdict(float)
        for pin in cell.pins:
            if pin[1] != "input" or pin[4] is None or pin[4] not in nets_driver:
                continue
            if depth < 200:
                for unit, share in backward(by_name[nets_driver[pin[4]][0]], depth + 1).items():
                    shares[unit] += share
        total = sum(shares.values())
        backward_memo[cell.name] = {unit: share / total for unit, share in shares.items()} if total else {}
        return backward_memo[cell.name]

    sys.setrecursionlimit(20000)
    counts = defaultdict(int)
    for cell in cells:
        if cell.group in ("block", "physical"):
            cell.units = {named.get(cell.name, "other"): 1.0}
            continue
        if cell.name in named:
            cell.units = {named[cell.name]: 1.0}
            counts["name"] += 1
            continue
        if cell.group == "clock_tree":
            sinks = clock_sinks(cell)
            total = sum(sinks.values())
            if total:
                cell.units = {unit: count / total for unit, count in sinks.items()}
                counts["clock sinks"] += 1
                continue
        shares = forward(cell)
        how = "loads"
        if not shares:
            shares = backward(cell)
            how = "drivers"
        if not shares:
            shares = {"other": 1.0}
            how = "none"
        cell.units = shares
        counts[how] += 1
    return counts


def table(rows, header, aligns=None):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    aligns = aligns or ["<"] + [">"] * (len(header) - 1)
    lines = ["  ".join(f"{str(value):{align}{width}}" for value, align, width in zip(header, aligns, widths))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(f"{str(value):{align}{width}}" for value, align, width in zip(row, aligns, widths)))
    return "\n".join(lines)


def breakdown(args):
    run = args.run
    header, clocks, ports, cells = read_dump(args.dump)
    saif_path = f"{run}/workload.pins.saif"
    if os.path.abspath(header["activity"]) != os.path.abspath(saif_path):
        fail(f"{args.dump} was made from {header['activity']}, not from {saif_path}")
    report_total = read_power_report(f"{run}/workload.power.rpt")
    block_count, block_sums = read_blocks_report(f"{run}/workload.blocks.rpt")
    duration, port_toggles, pin_toggles = read_saif(saif_path, args.scope)

    # nets
    port_nets = {net for direction, net in ports.values() if net}
    nets_driver = {}
    nets_loads = defaultdict(list)
    for cell in cells:
        for name, direction, flags, clock_names, net in cell.pins:
            if net is None:
                continue
            if direction == "output":
                nets_driver[net] = (cell.name, name)
            else:
                nets_loads[net].append((cell.name, name))

    # groups
    unclassified = []
    for cell in cells:
        cell.group = classify(cell, port_nets)
        if cell.group is None:
            unclassified.append(f"{cell.name} ({cell.master}, {cell.kind})")
    if unclassified:
        fail(f"{len(unclassified)} cells not classified, such as {', '.join(unclassified[:5])}")

    # reconciliation
    sums = [sum(cell.power[i] for cell in cells) for i in range(4)]
    block_cells = [cell for cell in cells if cell.group == "block"]
    dump_blocks = [sum(cell.power[i] for cell in block_cells) for i in range(4)]
    standard = [s - b for s, b in zip(sums, dump_blocks)]
    reported_standard = [t - b for t, b in zip(report_total, block_sums)]
    print(f"{header['design']} at {header['corner']}: {len(cells)} cells from {args.dump}, activity {saif_path}, "
          f"{duration * 1e6:.3f} us")
    checks = [("total", sums[3], report_total[3]),
              ("standard cells", sum(standard[:3]), sum(reported_standard[:3])),
              ("blocks", dump_blocks[3], block_sums[3])]
    mismatches = []
    for name, ours, theirs in checks:
        difference = 100.0 * (ours - theirs) / theirs if theirs else math.inf
        print(f"reconcile {name}: {milliwatts(ours)} mW in the dump, {milliwatts(theirs)} mW reported, "
              f"{difference:+.3f}%")
        if abs(difference) > RECONCILE_PCT:
            mismatches.append(name)
    if len(block_cells) != block_count:
        mismatches.append(f"{len(block_cells)} blocks in the dump, {block_count} reported")
    if mismatches:
        fail(f"the dump does not reconcile with the reports within {RECONCILE_PCT}%: {', '.join(mismatches)}")
    figure = sum(reported_standard[:3])

    # cycles of each clock, from its pin's toggles
    cycles = {}
    for clock, (period, sources) in clocks.items():
        toggles = [port_toggles[source] for source in sources if source in port_toggles]
        if toggles:
            cycles[clock] = toggles[0] / 2.0

    # group by component
    components = defaultdict(lambda: [0.0, 0.0, 0.0])
    counts = defaultdict(int)
    for cell in cells:
        internal, switching, leakage, _ = cell.power
        if cell.group == "register":
            components["register_clock"][0] += internal
            components["register_clock"][2] += leakage
            components["register_data"][1] += switching
            counts["register_clock"] += 1
            counts["register_data"] += 1
        elif cell.group != "block":
            for i in range(3):
                components[cell.group][i] += cell.power[i]
            counts[cell.group] += 1
    rows = []
    for key, label in GROUPS:
        values = components[key]
        rows.append([label, counts[key]] + [milliwatts(v) for v in values] + [milliwatts(sum(values)),
                                                                                 f"{100 * sum(values) / figure:.1f}"])
    grouped = [sum(components[key][i] for key, _ in GROUPS) for i in range(3)]
    rows.append(["standard cells", sum(1 for c in cells if c.group != "block")] +
                [milliwatts(v) for v in grouped] + [milliwatts(sum(grouped)), f"{100 * sum(grouped) / figure:.1f}"])
    print("\nstandard-cell power by group (mW)")
    print(table(rows, ["group", "cells", "internal", "switching", "leakage", "total", "%"]))
    clock_pins = sum(cell.clock_pin for cell in cells if cell.group == "register")
    print(f"register internal power with only the clock pins toggling: {milliwatts(clock_pins)} mW")
    print(f"full-load standard-cell figure (report total less blocks): {milliwatts(figure)} mW")

    # leakage by threshold flavour
    flavours = defaultdict(lambda: [0, 0.0])
    for cell in cells:
        match = THRESHOLD.search(cell.master)
        if cell.group in ("block", "physical") or not match:
            continue
        flavours[match.group(1)][0] += 1
        flavours[match.group(1)][1] += cell.power[2]
    leakage_total = sum(value[1] for value in flavours.values())
    rows = [[f"_{flavour}", flavours[flavour][0], f"{flavours[flavour][1] * 1e6:.2f}",
             f"{100 * flavours[flavour][1] / leakage_total:.1f}" if leakage_total else "-"]
            for flavour in ("R", "L", "SL")]
    print("\nstandard-cell leakage by threshold flavour")
    print(table(rows, ["flavour", "cells", "leakage uW", "%"]))

    # memories and partitions
    kinds = defaultdict(list)
    for cell in block_cells:
        kinds[cell.master].append(cell)
    rows = []
    partitions = []
    for master, members in sorted(kinds.items()):
        if not master.startswith("fake"):
            partitions.append([master, len(members)] + [milliwatts(sum(c.power[i] for c in members)) for i in range(4)])
            continue
        if not members[0].library:
            fail(f"no Liberty file for the memory {master}")
        model = memory_model(os.path.expandvars(members[0].library), master)
        clock_energy = access_energy = 0.0
        for cell in members:
            for pin_name, direction, flags, clock_names, net in cell.pins:
                base = BIT_INDEX.sub("", pin_name)
                if base not in model["clock"] and base not in model["access"]:
                    continue
                toggles = pin_toggles.get((cell.name, pin_name))
                if toggles is None:
                    if net is None:
                        continue
                    fail(f"no activity for the memory pin {cell.name}/{pin_name} in {saif_path}")
                if base in model["clock"]:
                    clock_energy += toggles * model["clock"][base]
                else:
                    access_energy += toggles * model["access"][base]
        clock_power = clock_energy / duration
        access_power = access_energy / duration
        leakage = model["leakage"] * len(members)
        timer = [sum(c.power[i] for c in members) for i in range(4)]
        rows.append([master, len(members), milliwatts(clock_power), milliwatts(access_power), milliwatts(leakage),
                     milliwatts(clock_power + access_power + leakage), milliwatts(timer[1]), milliwatts(timer[3])])
    print("\nmemories (estimates: typical-only views, energies from the memory's Liberty and the run's activity)")
    print(table(rows, ["memory", "count", "clock edges", "accesses", "leakage", "estimate", "timer switching",
                       "timer total"]))
    if partitions:
        print("\npartition blocks (their typical timing view)")
        print(table(partitions, ["block", "count", "internal", "switching", "leakage", "total"]))

    # units
    how = attribute_units(cells, args.level, nets_driver, nets_loads)
    units = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    for cell in cells:
        if cell.group in ("block", "physical"):
            continue
        for unit, share in cell.units.items():
            for i in range(3):
                units[unit][i] += cell.power[i] * share
            units[unit][3] += share
            if cell.group == "register":
                units[unit][4] += share
    order = [unit for _, unit in UNITS[args.level]] + ["other"]
    rows = []
    for unit in order + sorted(set(units) - set(order)):
        values = units[unit]
        rows.append([unit, f"{values[3]:.0f}", f"{values[4]:.0f}"] + [milliwatts(v) for v in values[:3]] +
                    [milliwatts(sum(values[:3])), f"{100 * sum(values[:3]) / figure:.1f}"])
    unit_total = sum(sum(values[:3]) for values in units.values())
    print("\nstandard-cell power by unit (mW); cells named by the flow go by what they drive")
    print(table(rows, ["unit", "cells", "registers", "internal", "switching", "leakage", "total", "%"]))
    print("units taken by " + ", ".join(f"{key} {value}" for key, value in sorted(how.items())) + " cells")
    if abs(unit_total - sum(grouped)) > 1e-4 * sum(grouped):
        fail(f"the units hold {milliwatts(unit_total)} mW, the groups {milliwatts(sum(grouped))} mW")

    # register groups
    icg_energy = []
    for cell in cells:
        if cell.group != "clock_gates":
            continue
        clock_pin = next((pin for pin in cell.pins if pin[2] == "clock"), None)
        gated = next((pin for pin in cell.pins if pin[1] == "output"), None)
        if clock_pin is None or gated is None:
            fail(f"the clock gate {cell.name} has no clock pin or no output")
        toggles = pin_toggles.get((cell.name, clock_pin[0]), 0)
        if toggles and pin_toggles.get((cell.name, gated[0]), 0) >= 0.99 * toggles:
            icg_energy.append((cell.power[0] + cell.power[2]) / (toggles / 2.0 / duration))
    if not icg_energy:
        fail("no clock gate runs throughout the window, so a new gate's own power cannot be taken")
    gate_energy = statistics.median(icg_energy)
    by_name = {cell.name: cell for cell in cells}
    leaf_share = {}
    for cell in cells:
        if cell.group not in ("clock_tree", "clock_gates"):
            continue
        for pin in cell.pins:
            if pin[1] != "output" or pin[4] is None:
                continue
            sinks = [load for load in nets_loads.get(pin[4], [])
                     if next(p[2] for p in by_name[load[0]].pins if p[0] == load[1]) == "register_clock"]
            for load in sinks:
                leaf_share[load] = (cell.power[0] + cell.power[1] + cell.power[2]) / len(sinks)
    groups = {}
    missing = []
    for cell in cells:
        if cell.group != "register":
            continue
        unit = max(cell.units, key=cell.units.get)
        key = (unit, register_group(cell.name))
        group = groups.setdefault(key, {"flops": 0, "rates": [], "clock_pin": 0.0, "leaf": 0.0, "clocks": set(),
                                        "unknown": 0})
        group["flops"] += 1
        clock = next(pin for pin in cell.pins if pin[2] == "register_clock")
        group["clock_pin"] += cell.clock_pin
        group["leaf"] += leaf_share.get((cell.name, clock[0]), 0.0)
        group["clocks"].update(clock[3])
        toggles = [pin_toggles.get((cell.name, pin[0])) for pin in cell.pins if pin[1] == "output" and pin[4]]
        if not toggles:
            group["unknown"] += 1
            continue
        if None in toggles:
            missing.append(cell.name)
            continue
        if len(clock[3]) != 1 or clock[3][0] not in cycles:
            fail(f"the register {cell.name} has no single clock with a counted pin ({','.join(clock[3]) or 'none'})")
        group["rates"].append(max(toggles) / cycles[clock[3][0]])
    if missing:
        fail(f"{len(missing)} register outputs have no activity in {saif_path}, such as {', '.join(missing[:3])}")
    ranked = []
    for (unit, name), group in groups.items():
        if not group["rates"]:
            continue
        lower = max(group["rates"])
        upper = min(1.0, sum(group["rates"]))
        clock = sorted(group["clocks"])[0]
        gate = gate_energy * cycles[clock] / duration
        saving = (group["clock_pin"] + group["leaf"]) * (1.0 - upper) - gate
        ranked.append((saving, unit, name, group["flops"], lower, upper, group["clock_pin"], group["leaf"], clock))
    ranked.sort(reverse=True)
    unknown = sum(group["unknown"] for group in groups.values())
    rows = [[unit, name, flops, clock, f"{lower:.3f}", f"{upper:.3f}", f"{clock_pin * 1e6:.1f}", f"{leaf * 1e6:.1f}",
             f"{saving * 1e6:.1f}"] for saving, unit, name, flops, lower, upper, clock_pin, leaf, clock
            in ranked[:args.top]]
    print(f"\nregister groups by estimated saving from a gate (of {len(ranked)} groups; "
          f"a running gate taken at {gate_energy * 1e15:.1f} fJ a cycle)")
    print(table(rows, ["unit", "register", "flops", "clock", "share low", "share high", "clock pin uW",
                       "leaf uW", "saving uW"], ["<", "<", ">", "<", ">", ">", ">", ">", ">"]))
    positive = sum(entry[0] for entry in ranked if entry[0] > 0)
    print(f"sum of positive savings over every group: {milliwatts(positive)} mW "
          f"({100 * positive / figure:.1f}% of the standard cells)")
    if unknown:
        print(f"{unknown} registers with no output net are left out of the ranking")
    print(f"PASS breakdown of {header['design']}: {milliwatts(figure)} mW of standard cells, "
          f"reconciled within {RECONCILE_PCT}%")


def check(args):
    if args.baseline_mw <= 0:
        fail(f"no baseline figure for the {args.level} level")
    figure = standard_cells(args.run)
    limit = args.baseline_mw * args.target_pct / 100.0
    verdict = "PASS" if figure * 1e3 <= limit else "FAIL"
    print(f"{verdict} {args.level} standard-cell power under the workload {milliwatts(figure)} mW, "
          f"at most {limit:.4f} mW ({args.target_pct:g}% of {args.baseline_mw:.4f} mW)")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    report = commands.add_parser("breakdown")
    report.add_argument("--level", choices=sorted(UNITS), required=True)
    report.add_argument("--dump", required=True)
    report.add_argument("--run", required=True, help="the idle ratio's build folder")
    report.add_argument("--scope", required=True, help="the level's instance in the bench, with / between names")
    report.add_argument("--top", type=int, default=TOP_GROUPS)
    limit = commands.add_parser("check")
    limit.add_argument("--level", choices=sorted(UNITS), required=True)
    limit.add_argument("--run", required=True)
    limit.add_argument("--baseline-mw", type=float, required=True)
    limit.add_argument("--target-pct", type=float, default=90.0)
    args = parser.parse_args()
    try:
        if args.command == "breakdown":
            breakdown(args)
            return 0
        return 0 if check(args) else 1
    except Failure as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
