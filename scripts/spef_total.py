#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

UNITS_PF = {"FF": 1.0e-3, "PF": 1.0, "NF": 1.0e3, "UF": 1.0e6}
HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
          "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*POWER_NETS",
          "*GROUND_NETS"}
LISTS = {"*NAME_MAP", "*PORTS", "*PHYSICAL_PORTS"}
NET_SECTIONS = {"*CONN", "*CAP", "*RES"}

# a net's total may differ from the sum of its entries by the rounding of the printed figures. A larger difference
# is reported, not refused, since the flow's own top-level file holds a few such nets.
RELATIVE_TOLERANCE = 1.0e-4
ABSOLUTE_TOLERANCE_PF = 1.0e-9


class Malformed(Exception):
    pass


def value_of(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Malformed(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value) or value < 0:
        raise Malformed(f"{where}: {text} is not a finite value of zero or more")
    return value


def read_spef(path):
    names = {}
    nets = {}
    scale = None
    ground = coupling = 0.0
    net = None
    section = None
    mismatches = []
    with open(path, errors="replace") as spef:
        for line_number, line in enumerate(spef, start=1):
            where = f"{path}:{line_number}"
            fields = line.split()
            if line_number == 1 and (not fields or fields[0] != "*SPEF"):
                raise Malformed(f"{where}: the file does not begin with *SPEF")
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]

            # header
            if net is None and keyword in HEADER:
                if keyword == "*C_UNIT":
                    if len(fields) != 3 or fields[2].upper() not in UNITS_PF:
                        raise Malformed(f"{where}: capacitance unit '{' '.join(fields[1:])}' not understood")
                    scale = value_of(fields[1], where) * UNITS_PF[fields[2].upper()]
                section = None
                continue
            if net is None and keyword in LISTS:
                section = keyword
                continue
            if net is None and section in LISTS and keyword != "*D_NET":
                if section == "*NAME_MAP":
                    if len(fields) != 2 or not keyword[1:].isdigit():
                        raise Malformed(f"{where}: name map line '{line.strip()}' not understood")
                    names[keyword] = fields[1]
                continue

            # nets
            if keyword == "*D_NET":
                if net is not None:
                    raise Malformed(f"{where}: *D_NET before the *END of net {net['name']}")
                if scale is None:
                    raise Malformed(f"{where}: *D_NET before *C_UNIT")
                if len(fields) != 3:
                    raise Malformed(f"{where}: *D_NET line with {len(fields)} fields")
                name = names.get(fields[1], fields[1]).replace("\\", "")
                if name in nets:
                    raise Malformed(f"{where}: net {name} a second time")
                net = {"name": name, "total": value_of(fields[2], where) * scale, "sum": 0.0, "where": where}
                section = None
                continue
            if net is None:
                raise Malformed(f"{where}: '{line.strip()}' outside a net")
            if keyword == "*END":
                difference = abs(net["total"] - net["sum"])
                if difference > RELATIVE_TOLERANCE * net["total"] + ABSOLUTE_TOLERANCE_PF:
                    mismatches.append((difference, net["name"]))
                nets[net["name"]] = net["total"]
                net = None
                section = None
                continue
            if keyword in NET_SECTIONS:
                section = keyword
                continue
            if section == "*CONN" and keyword in ("*I", "*P", "*N") and len(fields) >= 3:
                continue
            if section == "*CAP" and len(fields) in (3, 4):
                value = value_of(fields[-1], where) * scale
                if len(fields) == 3:
                    ground += value
                else:
                    coupling += value
                net["sum"] += value
                continue
            if section == "*RES" and len(fields) == 4:
                value_of(fields[3], where)
                continue
            raise Malformed(f"{where}: '{line.strip()}' not understood in net {net['name']}")

    if net is not None:
        raise Malformed(f"{path}: the file ends inside net {net['name']}, so it is cut short")
    if not nets:
        raise Malformed(f"{path}: no net")
    return nets, ground, coupling, mismatches


def main():
    parser = argparse.ArgumentParser(description="Total ground and coupling capacitance of SPEF files.")
    parser.add_argument("spef", nargs="+", type=Path)
    parser.add_argument("--same-nets", action="store_true",
                        help="fail unless every file holds the nets of the first, as extractions of one layout must")
    arguments = parser.parse_args()

    status = 0
    results = []
    for path in arguments.spef:
        try:
            nets, ground, coupling, mismatches = read_spef(path)
        except (Malformed, OSError) as error:
            print(f"spef_total: {error}")
            status = 1
            continue
        results.append((path, nets))
        print(f"{path}: nets {len(nets)}, ground {ground:.6f} pF, coupling {coupling:.6f} pF, "
              f"total {ground + coupling:.6f} pF")
        if mismatches:
            difference, name = max(mismatches)
            print(f"{path}: {len(mismatches)} nets give a total other than the sum of their entries, "
                  f"by up to {difference * 1000:.4f} fF at {name}")

    if arguments.same_nets:
        if len(results) != len(arguments.spef) or len(results) < 2:
            print("spef_total: --same-nets needs two or more files that can be read")
            return 1
        first_path, first_nets = results[0]
        for path, nets in results[1:]:
            differing = sorted(set(first_nets) ^ set(nets))
            if differing:
                count = f"{len(differing)} net" + ("s" if len(differing) > 1 else "")
                print(f"spef_total: {path} and {first_path} differ in {count}, such as {differing[0]}")
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
