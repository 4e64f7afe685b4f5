#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

UTILIZATION = (52.0, 56.0)
ASPECT = (1.4, 1.6)
TOP_LAYER = 6

# port patterns in order of precedence: edge, and the share of that edge's length they must lie in
PIN_SIDES = [
    ("rx_*", "north", 0.0, 0.5),
    ("tx_*", "north", 0.5, 1.0),
    ("band_out_*", "south", 0.0, 0.5),
    ("band_in_*", "south", 0.5, 1.0),
    ("core_*", "south", 0.0, 1.0),
    ("ring_clk", "south", 0.0, 1.0),
    ("ring_rst_n", "south", 0.0, 1.0),
    ("scan_*", "south", 0.0, 1.0),
    ("test_mode", "south", 0.0, 1.0),
    ("ring_in_*", "west", 0.0, 0.15),
    ("ring_out_*", "east", 0.0, 0.15),
]

# memory by instance name: master, orientation, and the core edge it must stand against
MEMORIES = [
    ("*analysis*", "fakeram7_128x64", "FN", "west"),
    ("*synthesis*", "fakeram7_128x64", "N", "east"),
    ("*", "fakeregfile_64x64", "N", None),
]


class Report:
    def __init__(self):
        self.failed = False

    def result(self, rule, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {rule}: {detail}")
        self.failed |= not ok


def read_lefs(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, blocks


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\s+\d+\s*;(.*?)^END \1", text,
                             re.S | re.M):
        found[match.group(1)] = [s.strip() for s in match.group(2).split(";") if s.strip().startswith("-")]
    return found


def read_def(path):
    with open(path) as text:
        text = text.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(count), float(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M)]
    parts = sections(text)
    components = {}
    for statement in parts.get("COMPONENTS", []):
        match = re.match(r"-\s+(\S+)\s+(\S+).*\+\s*(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)",
                         statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, float(x) / units, float(y) / units, orient)
        else:
            components[statement.split()[1]] = None
    pins = {}
    for statement in parts.get("PINS", []):
        name = statement.split()[1]
        layers = re.findall(r"LAYER (\S+)", statement)
        place = re.search(r"(?:PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)
        special = "+ SPECIAL" in statement
        point = (float(place.group(1)) / units, float(place.group(2)) / units) if place else None
        pins[name] = (point, layers, special)
    blockages = []
    for statement in parts.get("BLOCKAGES", []):
        match = re.search(r"PLACEMENT(.*?)RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)
        if match:
            kind = match.group(1)
            partial = re.search(r"PARTIAL\s+(\S+)", kind)
            density = float(partial.group(1)) if partial else (0.0 if "SOFT" in kind else 100.0)
            box = [float(v) / units for v in match.groups()[1:]]
            blockages.append((density, "SOFT" in kind, box))
    layers = set(re.findall(r"\b(M\d+)\b", " ".join(parts.get("SPECIALNETS", []) + parts.get("NETS", []))))
    return die, rows, components, pins, blockages, layers, parts


def layer_level(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 99


def box_of(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("def_file")
    args = parser.parse_args()

    report = Report()
    sizes, blocks = read_lefs(args.lef)
    settings = read_settings(args.settings)
    die, rows, components, pins, blockages, layers, parts = read_def(args.def_file)

    for section in ("COMPONENTS", "PINS"):
        if section not in parts:
            report.result("def", False, f"no {section} section")
    unplaced = [name for name, component in components.items() if component is None]
    unknown = sorted({c[0] for c in components.values() if c and c[0] not in sizes})
    report.result("def", not unplaced and not unknown and bool(rows),
                  f"{len(components)} components, {len(unplaced)} unplaced, masters without LEF {unknown[:5]}, "
                  f"{len(rows)} rows")
    if unknown or not rows or "COMPONENTS" not in parts:
        return 1

    # settings against the targets
    needed = ("utilization", "aspect_ratio", "macro_halo", "max_routing_layer")
    missing = [name for name in needed if name not in settings]
    if missing:
        report.result("settings", False, f"{args.settings} lacks {', '.join(missing)}")
    else:
        utilization = float(settings["utilization"])
        aspect = float(settings["aspect_ratio"])
        layer = settings["max_routing_layer"]
        ok = (UTILIZATION[0] <= utilization <= UTILIZATION[1] and ASPECT[0] <= aspect <= ASPECT[1]
              and layer_level(layer) <= TOP_LAYER and float(settings["macro_halo"]) > 0)
        report.result("settings", ok, f"utilization {utilization}, aspect {aspect}, top layer {layer}, "
                                      f"halo {settings['macro_halo']}")

    # die, core and rows
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report.result("aspect", ASPECT[0] <= aspect <= ASPECT[1], f"die {width:.3f} x {height:.3f} um, {aspect:.3f}:1")
    row_height = min(sizes[m][1] for m in {c[0] for c in components.values()} if m not in blocks)
    levels = sorted({round(r[1], 3) for r in rows})
    gaps = [b - a for a, b in zip(levels, levels[1:]) if abs(b - a - row_height) > 0.001]
    core = (min(r[0] for r in rows), levels[0], max(r[0] + r[2] * r[3] for r in rows), levels[-1] + row_height)
    report.result("rows", len(levels) % 2 == 0 and not gaps,
                  f"{len(levels)} rows of {row_height} um, {len(gaps)} gaps between them")

    area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in components.values())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    report.result("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
                  f"{utilization:.1f}% (cells, taps and macros {area:.0f} um2 over the core's {core_area:.0f} um2)")

    # memories: orientation, edge, keep-out and room for hold buffers at the pins
    halo = float(settings.get("macro_halo", 0))
    macros = {name: c for name, c in components.items() if c[0] in blocks}
    cells = [box_of(c, sizes) for c in components.values() if c[0] not in blocks]
    claimed = set()
    for pattern, master, orient, edge in MEMORIES:
        names = [n for n, c in macros.items() if c[0] == master and fnmatch.fnmatch(n, pattern) and n not in claimed]
        if len(names) != 1:
            report.result("orientation", False, f"{len(names)} instances of {master} match {pattern}")
            continue
        name = names[0]
        claimed.add(name)
        box = box_of(macros[name], sizes)
        report.result("orientation", macros[name][3] == orient, f"{name} is {macros[name][3]}, wants {orient}")
        if edge:
            gap = box[0] - core[0] if edge == "west" else core[2] - box[2]
            report.result("macro_edges", abs(gap) < 0.01, f"{name} stands {gap:.3f} um from the {edge} core edge")
        keepout = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        intruders = sum(overlap(cell, keepout) for cell in cells)
        report.result("keepout", halo > 0 and intruders == 0, f"{name}: {intruders} cells within {halo} um")
        pin_x = box[2] if macros[name][3] in ("FN", "S") else box[0]
        room = [b for density, soft, b in blockages
                if (soft or density <= 60) and b[1] < box[3] and box[1] < b[3]
                and min(abs(b[0] - pin_x), abs(b[2] - pin_x)) < halo + 1]
        report.result("hold_room", bool(room), f"{name}: {len(room)} soft or partial blockages beside its pin edge")
    strays = [n for n in macros if n not in claimed]
    report.result("orientation", not strays, f"macros outside the plan: {strays}")

    # pins
    wrong = []
    for name, (point, pin_layers, special) in pins.items():
        if special:
            continue
        rule = next((r for r in PIN_SIDES if fnmatch.fnmatch(name, r[0])), None)
        if point is None or rule is None:
            wrong.append(f"{name} {'unplaced' if point is None else 'has no rule'}")
            continue
        x, y = point
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        along = (x - die[0]) / width if side in ("north", "south") else (y - die[1]) / height
        if side != rule[1] or not rule[2] <= along <= rule[3]:
            wrong.append(f"{name} on the {side} edge at {along:.2f}")
    signal_pins = sum(not p[2] for p in pins.values())
    report.result("pins", not wrong and signal_pins > 0,
                  f"{signal_pins} signal pins, misplaced: {wrong[:6]}{' ...' if len(wrong) > 6 else ''}")

    # routing layers
    used = {layer for p in pins.values() for layer in p[1]} | layers
    high = sorted(layer for layer in used if layer_level(layer) > TOP_LAYER)
    report.result("layers", not high, f"layers in use {sorted(used, key=layer_level)}, above M{TOP_LAYER}: {high}")

    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
