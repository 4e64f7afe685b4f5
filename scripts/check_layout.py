#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

HOLD_AREA = {"partition": 8.0, "top": 10.0}
SLVT_SHARE = 28.0
UTILIZATION = (52.0, 56.0)
ASPECT = (1.4, 1.6)
CHANNEL = 10.0
PARTITION = "ffbr_port"

# what counts
# tap, end-cap, fill and decap cells are physical only, and blocks are not standard cells, so both are left out of
# the logic cells and of the standard-cell area. Tie cells, the clock trees and every repair buffer count. Hold
# buffers are the instances that the router's hold repair inserts, which it names hold<N> at the top of the
# hierarchy. Setup repair names its cells rebuffer<N> and remap<N>, design repair load_slew<N>, and a register of
# the RTL keeps its hierarchical name (u_fft20.g_hold[..].hold_word), so none of them can match.
PHYSICAL_NAMES = ("TAPCELL*", "FILLER*", "DECAP*")
PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ENDCAP"}
FILL_NAMES = ("FILLER*", "DECAP*")
FILL_CLASSES = {"SPACER"}
HOLD_NAME = re.compile(r"hold\d+")
BUFFER_MASTER = re.compile(r"(BUF|HB)")
SLVT_SUFFIX = "_ASAP7_75t_SL"

# a pair of blocks that face each other along less than this is a corner, not a channel
MIN_FACING = 1.0


class Report:
    def __init__(self):
        self.failed = False

    def result(self, rule, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {rule}: {detail}")
        self.failed |= not ok


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    masters[macro] = {"size": None, "class": ""}
                elif macro is None and words[0] == "SITE" and len(words) == 2:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and words[0] == "END" and words[1:2] == [site]:
                    site = None
                elif macro and words[0] == "SIZE" and masters[macro]["size"] is None:
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and not masters[macro]["class"]:
                    masters[macro]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif macro and words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    return masters, sites


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        return None, None
    statements = [s.strip() for s in match.group(2).split(";") if s.strip()]
    return int(match.group(1)), statements


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    layout = {"problems": []}
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if not units or not die:
        layout["problems"].append("no UNITS or DIEAREA statement")
        return layout
    scale = float(units.group(1))
    points = [(float(x) / scale, float(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    layout["die_points"] = points

    layout["rows"] = [(name, site, float(x) / scale, float(y) / scale, int(nx), int(ny), float(sx) / scale,
                       float(sy) / scale)
                      for name, site, x, y, nx, ny, sx, sy in re.findall(
                          r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                          r"\s+STEP\s+(\d+)\s+(\d+)\s*;", text, re.M)]

    declared, statements = section(text, "COMPONENTS")
    if statements is None:
        layout["problems"].append("no COMPONENTS section")
        return layout
    components = []
    unread = []
    for statement in statements:
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not match:
            unread.append(statement[:60])
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        if place:
            components.append((name, master, float(place.group(1)) / scale, float(place.group(2)) / scale,
                               place.group(3)))
        else:
            components.append((name, master, None, None, None))
    if unread:
        layout["problems"].append(f"unreadable component statements: {unread[:3]}")
    if declared != len(components):
        layout["problems"].append(f"COMPONENTS declares {declared}, {len(components)} read")
    layout["components"] = components
    return layout


def box_of(component, size):
    name, master, x, y, orient = component
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covered_length(intervals, low, high):
    covered = 0.0
    reach = low
    for start, end in sorted(intervals):
        start, end = max(start, reach), min(end, high)
        if end > start:
            covered += end - start
            reach = end
    return covered


def gaps_between(first, second):
    # the gap rectangle between two blocks that lie side by side or one above the other, with its width, and the
    # axis along which they face each other (0 for x, 1 for y)
    a, b = first, second
    for along, across in ((1, 0), (0, 1)):
        low, high = max(a[along], b[along]), min(a[along + 2], b[along + 2])
        if high <= low:
            continue
        if b[across] >= a[across + 2]:
            near, far = a[across + 2], b[across]
        elif a[across] >= b[across + 2]:
            near, far = b[across + 2], a[across]
        else:
            return None, "overlap"
        rectangle = [0.0] * 4
        rectangle[along], rectangle[along + 2] = low, high
        rectangle[across], rectangle[across + 2] = near, far
        return (tuple(rectangle), round(far - near, 4), along), None
    return None, None


def check_channels(report, blocks, logic_boxes):
    partitions = [b for b in blocks if b[1] == PARTITION]
    if not partitions:
        report.result("channels", False, f"no instance of {PARTITION} in the layout")
        return
    plain = []
    placed = []
    overlapping = []
    seen = set()
    for partition in partitions:
        for other in blocks:
            pair = tuple(sorted((partition[0], other[0])))
            if other is partition or pair in seen:
                continue
            seen.add(pair)
            gap, problem = gaps_between(partition[2], other[2])
            if problem == "overlap":
                overlapping.append(pair)
            if gap is None:
                continue
            rectangle, width, along = gap

            # blocks between the two shadow part of the gap, and a gap shadowed all along is no channel
            shadows = [(b[2][along], b[2][along + 2]) for b in blocks
                       if b is not partition and b is not other and overlaps(b[2], rectangle)]
            facing = rectangle[along + 2] - rectangle[along]
            free = facing - covered_length(shadows, rectangle[along], rectangle[along + 2])
            if free < MIN_FACING:
                continue

            # a gap that holds logic cells is a placement area, such as the switch band, and not a plain channel
            cells = sum(overlaps(box, rectangle) for box in logic_boxes)
            (placed if cells else plain).append((width, pair, cells))

    wide = sorted((c for c in plain if c[0] > CHANNEL), reverse=True)
    between_partitions = [c for c in plain if all(name in {p[0] for p in partitions} for name in c[1])]
    widest = max(plain, default=None)
    detail = (f"{len(plain)} plain channels ({len(between_partitions)} between partitions), widest "
              + (f"{widest[0]:.3f} um ({widest[1][0]} to {widest[1][1]})" if widest else "none")
              + f", limit {CHANNEL:g} um")
    if wide:
        detail += "; over the limit: " + ", ".join(f"{w:.3f} um {a} to {b}" for w, (a, b), _ in wide[:6])
    if not between_partitions:
        detail += "; no plain channel between two partitions was found"
    if overlapping:
        detail += f"; overlapping blocks: {overlapping[:4]}"
    if placed:
        widest_area = max(placed)
        detail += (f"; {len(placed)} placement areas between blocks, widest {widest_area[0]:.3f} um "
                   f"({widest_area[1][0]} to {widest_area[1][1]}, {widest_area[2]} logic cells)")
    report.result("channels", bool(between_partitions) and not wide and not overlapping, detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", choices=sorted(HOLD_AREA), required=True)
    parser.add_argument("def_file")
    args = parser.parse_args()

    report = Report()
    try:
        masters, sites = read_lefs(args.lef)
        layout = read_def(args.def_file)
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        report.result("inputs", False, f"cannot read the inputs: {error}")
        return 1
    if layout["problems"]:
        report.result("def", False, f"{args.def_file}: {'; '.join(layout['problems'])}")
        return 1

    # sort the instances
    components = layout["components"]
    unplaced = [c[0] for c in components if c[2] is None]
    unknown = sorted({c[1] for c in components if c[1] not in masters or masters[c[1]]["size"] is None})
    blocks, logic, physical = [], [], []
    for component in components:
        if component[2] is None or component[1] in unknown:
            continue
        master = masters[component[1]]
        kind = master["class"].split()
        if kind[:1] == ["BLOCK"]:
            blocks.append((component[0], component[1], box_of(component, master["size"])))
        elif any(fnmatch.fnmatch(component[1], p) for p in PHYSICAL_NAMES) or PHYSICAL_CLASSES & set(kind):
            physical.append(component)
        else:
            logic.append(component)
    ok = not unplaced and not unknown and bool(logic)
    report.result("def", ok, f"{len(components)} components: {len(logic)} logic cells, {len(physical)} physical "
                             f"cells, {len(blocks)} blocks, unplaced {unplaced[:5]}, masters without LEF "
                             f"{unknown[:5]}")
    if not ok:
        return 1

    def area(master):
        width, height = masters[master]["size"]
        return width * height

    # hold buffers
    cell_area = sum(area(c[1]) for c in logic)
    hold = [c for c in logic if HOLD_NAME.fullmatch(c[0])]
    strays = [f"{c[0]} ({c[1]})" for c in hold if not BUFFER_MASTER.match(c[1])]
    hold_area = sum(area(c[1]) for c in hold)
    share = 100.0 * hold_area / cell_area
    limit = HOLD_AREA[args.level]
    if not hold:
        report.result("hold_area", False, f"no instance is named hold<N>, so no hold buffer can be told apart "
                                          f"among {len(logic)} logic cells")
    else:
        report.result("hold_area", share < limit and not strays,
                      f"{len(hold)} hold buffers of {hold_area:.2f} um2 are {share:.2f}% of {cell_area:.2f} um2 "
                      f"of standard cells, limit under {limit:g}%"
                      + (f"; named as hold buffers but not buffers: {strays[:5]}" if strays else ""))

    # threshold flavours
    slvt = sum(c[1].endswith(SLVT_SUFFIX) for c in logic)
    slvt_share = 100.0 * slvt / len(logic)
    report.result("slvt", slvt_share <= SLVT_SHARE,
                  f"{slvt} of {len(logic)} logic cells are SLVT, {slvt_share:.2f}%, limit {SLVT_SHARE:g}%")

    die = layout["die_points"]
    xs, ys = [p[0] for p in die], [p[1] for p in die]
    outline = (min(xs), min(ys), max(xs), max(ys))
    rectangle = len(die) == 2 or (len(die) == 4 and len(set(xs)) == 2 and len(set(ys)) == 2)

    if args.level == "partition":
        # utilization over the core rows, counting cells, taps and memories as the floorplan check does
        rows = layout["rows"]
        missing_sites = sorted({r[1] for r in rows if r[1] not in sites})
        if not rows or missing_sites:
            report.result("utilization", False, f"{len(rows)} rows, sites without LEF {missing_sites}")
        else:
            boxes = []
            for name, site, x, y, nx, ny, step_x, step_y in rows:
                width, height = sites[site]
                boxes.append((x, y, x + (nx - 1) * step_x + width, y + (ny - 1) * step_y + height))
            core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
                    max(b[3] for b in boxes))
            core_area = (core[2] - core[0]) * (core[3] - core[1])
            fill = [c for c in physical if any(fnmatch.fnmatch(c[1], p) for p in FILL_NAMES)
                    or FILL_CLASSES & set(masters[c[1]]["class"].split())]
            placed_area = (cell_area + sum(area(c[1]) for c in physical) - sum(area(c[1]) for c in fill)
                           + sum((b[2][2] - b[2][0]) * (b[2][3] - b[2][1]) for b in blocks))
            utilization = 100.0 * placed_area / core_area
            report.result("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
                          f"{utilization:.1f}% ({placed_area:.0f} um2 of cells, taps and memories over the core's "
                          f"{core_area:.0f} um2), band {UTILIZATION[0]:g} to {UTILIZATION[1]:g}%")

        width, height = outline[2] - outline[0], outline[3] - outline[1]
        aspect = width / height if height > 0 else 0.0
        report.result("outline", rectangle and ASPECT[0] <= aspect <= ASPECT[1],
                      f"die {width:.3f} x {height:.3f} um, {aspect:.3f}:1"
                      f"{'' if rectangle else f', not a rectangle ({len(die)} corners)'}, "
                      f"band {ASPECT[0]:g} to {ASPECT[1]:g}")
    else:
        logic_boxes = [box_of(c, masters[c[1]]["size"]) for c in logic]
        check_channels(report, blocks, logic_boxes)

    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
