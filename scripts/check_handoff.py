#!/usr/bin/env python3
import argparse
import os
import re
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")


class Report:
    def __init__(self):
        self.failed = 0
        self.views = 0

    def result(self, view, problem, detail):
        self.views += 1
        if problem:
            self.failed += 1
            print(f"FAIL {view}: {problem}")
        else:
            print(f"PASS {view}: {detail}")


def read_text(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def check_gds(path, level):
    try:
        import klayout.db
    except ImportError:
        return "the klayout module is missing, so the GDS can't be read", None
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return f"can't be read ({error})", None
    tops = sorted(cell.name for cell in layout.top_cells())
    if tops != [level]:
        return f"top cells {' '.join(tops) or 'none'}, where {level} alone is wanted", None
    return None, f"top cell {level}, {layout.cells()} cells"


def check_lef(text, level):
    macro = re.search(rf"^MACRO {level}\n(.*?)^END {level}\b", text, re.S | re.M)
    if not macro:
        return f"no MACRO {level}", None
    body = macro.group(1)
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M)
    uses = {name: re.search(r"USE (\w+)", pin) for name, pin in pins}
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        found = uses.get(supply)
        if not found or found.group(1) != use:
            return f"no {supply} pin with USE {use}", None
    if not re.search(r"^  OBS\b", body, re.M):
        return "no obstructions", None
    signals = len(pins) - 2
    if signals <= 0:
        return "no signal pins", None
    return None, f"{signals} signal pins, VDD, VSS and obstructions"


# a view without its library name, so that the corners can be compared
def timing_tables(text):
    return re.sub(r"^\s*library\s*\(.*$", "", text, count=1, flags=re.M)


def check_liberty(text, level, corner):
    if not re.search(rf"^\s*library\s*\(\s*\"?{level}_{corner}\"?\s*\)", text, re.M):
        return f"no library {level}_{corner}", None
    if not re.search(rf"^\s*cell\s*\(\s*\"?{level}\"?\s*\)", text, re.M):
        return f"no cell {level}", None
    arcs = len(re.findall(r"^\s*timing\s*\(", text, re.M))
    if arcs == 0:
        return "no timing arcs", None
    return None, f"cell {level}, {arcs} timing groups"


def check_verilog(text, level, supplies):
    if not re.search(rf"^module {level}\s*\(", text, re.M):
        return f"no module {level}", None
    instances = len(re.findall(r"^\s*\w+\s+\S+\s*\(\.", text, re.M))
    if instances == 0:
        return "no instances", None
    if supplies:
        if not re.search(r"^\s*inout\s+VDD\s*;", text, re.M) or not re.search(r"^\s*inout\s+VSS\s*;", text, re.M):
            return "no VDD and VSS ports", None
        connected = len(re.findall(r"\.VDD\(VDD\)", text))
        if connected == 0:
            return "no supply connections", None
        return None, f"{instances} instances, {connected} VDD connections"
    return None, f"{instances} instances"


def check_spef(text, level):
    design = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', text, re.M)
    if not design or design.group(1) != level:
        return f"design {design.group(1) if design else 'not named'}, where {level} is wanted", None
    nets = len(re.findall(r"^\*D_NET ", text, re.M))
    if nets == 0:
        return "no nets", None
    return None, f"{nets} nets"


def check_sdc(text, level):
    if not re.match(r"set_units -time \w+ -capacitance \w+\n", text):
        return "no units on its first line", None
    if not re.search(rf"^current_design {level}$", text, re.M):
        return f"no current_design {level}", None
    if re.search(r"^\s*source\b", text, re.M):
        return "still sources another file", None
    clocks = len(re.findall(r"^create_clock ", text, re.M))
    if clocks == 0:
        return "no clocks", None
    return None, f"{clocks} clocks"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("folder")
    arguments = parser.parse_args()
    level = arguments.level
    report = Report()

    views = [f"{level}.gds", f"{level}.lef"]
    views += [f"{level}_{corner}.lib" for corner in CORNERS]
    views += [f"{level}.v", f"{level}_pg.v", f"{level}.spef"]
    views += [f"{level}_{mode}.sdc" for mode in MODES]

    tables = {}
    for view in views:
        path = os.path.join(arguments.folder, view)
        if not os.path.isfile(path):
            report.result(view, "missing", None)
            continue
        if os.path.getsize(path) == 0:
            report.result(view, "empty", None)
            continue
        if view.endswith(".gds"):
            report.result(view, *check_gds(path, level))
            continue
        text = read_text(path)
        if view.endswith(".lef"):
            problem, detail = check_lef(text, level)
        elif view.endswith(".lib"):
            corner = view[len(level) + 1:-len(".lib")]
            problem, detail = check_liberty(text, level, corner)
            if not problem:
                tables[corner] = timing_tables(text)
                same = [other for other in tables if other != corner and tables[other] == tables[corner]]
                if same:
                    problem = f"the same timing as the {same[0]} view"
        elif view.endswith("_pg.v"):
            problem, detail = check_verilog(text, level, True)
        elif view.endswith(".v"):
            problem, detail = check_verilog(text, level, False)
        elif view.endswith(".spef"):
            problem, detail = check_spef(text, level)
        else:
            problem, detail = check_sdc(text, level)
        report.result(view, problem, detail)

    print(f"{level}: {report.views} views, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
