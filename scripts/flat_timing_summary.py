#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
PARTITIONS = tuple(f"u_port_{number}" for number in range(8))
LEVELS = PARTITIONS + ("ffbr_top",)

INSERTION_LIMIT_PS = 590.0
PARTITION_SKEW_LIMIT_PS = 80.0
FLAT_SKEW_LIMIT_PS = 100.0

# a slack this large means that nothing was timed
UNTIMED_PS = 1.0e6

NUMBER = r"(-?\d+\.\d)"
FIGURES = {
    "title": re.compile(r"flat timing of ffbr_top, mode (\S+), corner (\S+)"),
    "constraints": re.compile(r"constraints (\S+)"),
    "netlist": re.compile(r"netlist (ffbr_port|ffbr_top) (\S+)"),
    "parasitics": re.compile(r"parasitics (\S+) (\S+)"),
    "annotation": re.compile(r"unannotated drivers (\d+), of which loaded (\d+), partly annotated (\d+)"),
    "slack": re.compile(rf"(setup|hold) slack {NUMBER} ps at (\S+)"),
    "tns": re.compile(rf"(setup|hold) tns {NUMBER} ps"),
    "failing": re.compile(r"(setup|hold) failing endpoints (\d+)"),
    "insertion": re.compile(rf"insertion core_clk {NUMBER} ps at (\S+)"),
    "least": re.compile(rf"insertion core_clk least {NUMBER} ps at (\S+)"),
    "pins": re.compile(r"clock pins core_clk (\d+) registers (\d+) memories"),
    "skew": re.compile(rf"skew core_clk (\S+) {NUMBER} ps from {NUMBER} at (\S+) to {NUMBER} at (\S+)"),
}
RUN_TIME = re.compile(r"run time (\d+) s")
END = "end of report"


class Unreadable(Exception):
    pass


def read_report(path):
    lines = path.read_text(errors="replace").splitlines()
    if not lines or lines[-1] != END:
        raise Unreadable("the report does not end with its closing line, so the session did not finish")
    if "details" not in lines:
        raise Unreadable("the report has no details line after its figures")
    found = {key: [] for key in FIGURES}
    for line in lines[:lines.index("details")]:
        if not line:
            continue
        for key, pattern in FIGURES.items():
            match = pattern.fullmatch(line)
            if match:
                found[key].append(match.groups())
                break
        else:
            raise Unreadable(f"unparsed line: {line}")
    match = RUN_TIME.fullmatch(lines[-2]) if len(lines) > 1 else None
    if not match:
        raise Unreadable("no run time before the closing line")
    found["run_time"] = [(match.group(1),)]
    for key in ("title", "constraints", "annotation", "insertion", "least", "pins", "run_time"):
        if len(found[key]) != 1:
            raise Unreadable(f"{len(found[key])} '{key}' lines where one is expected")
    for key in ("slack", "tns", "failing"):
        checks = sorted(groups[0] for groups in found[key])
        if checks != ["hold", "setup"]:
            raise Unreadable(f"'{key}' lines for {checks}, not for setup and hold")
    return found


class Summary:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def fail(self, session, text):
        self.failed += 1
        print(f"FAIL {session} {text}")

    def judge(self, session, text, good):
        if good:
            self.passed += 1
            print(f"PASS {session} {text}")
        else:
            self.fail(session, text)

    @staticmethod
    def note(session, text):
        print(f"INFO {session} {text}")


def check_session(summary, mode, corner, found):
    session = f"{mode} {corner}"
    title_mode, title_corner = found["title"][0]
    if (title_mode, title_corner) != (mode, corner):
        summary.fail(session, f"the report is of mode {title_mode}, corner {title_corner}")
        return
    constraints = found["constraints"][0][0]
    if Path(constraints).name != f"ffbr_top_{mode}.sdc":
        summary.fail(session, f"timed with {constraints}, not the {mode} constraints")

    parasitics = dict(found["parasitics"])
    for level in LEVELS:
        source = parasitics.get(level)
        if source is None:
            summary.fail(session, f"no parasitics line for {level}")
        elif source == "none":
            summary.fail(session, f"{level} timed without parasitics, so its figures are estimates")
    unannotated, loaded, partial = (int(value) for value in found["annotation"][0])
    summary.judge(session, f"parasitics: {unannotated} drivers without, {loaded} of them loaded, {partial} partly "
                  f"annotated (limit 0 loaded or partly annotated)", loaded == 0 and partial == 0)

    for check, value, endpoint in found["slack"]:
        slack = float(value)
        text = f"{check} slack {slack:.1f} ps at {endpoint}"
        if abs(slack) >= UNTIMED_PS:
            summary.fail(session, f"{text}: no path timed")
        elif check == "hold" or corner == "SS":
            summary.judge(session, f"{text} (limit >= 0)", slack >= 0.0)
        else:
            summary.note(session, f"{text} (reported, not judged)")
    for check, count in found["failing"]:
        summary.note(session, f"{check} failing endpoints {count}")

    insertion, pin = found["insertion"][0]
    insertion = float(insertion)
    text = f"core_clk insertion {insertion:.1f} ps at {pin}"
    if corner == "SS":
        summary.judge(session, f"{text} (limit <= {INSERTION_LIMIT_PS:.0f})", insertion <= INSERTION_LIMIT_PS)
    else:
        summary.note(session, f"{text} (reported, not judged)")
    registers, memories = (int(value) for value in found["pins"][0])
    if registers == 0 or memories == 0:
        summary.fail(session, f"core_clk reaches {registers} registers and {memories} memories")

    skews = {}
    for level, skew, early, early_pin, late, late_pin in found["skew"]:
        if level in skews:
            summary.fail(session, f"two skew lines for {level}")
        skews[level] = (float(skew), early_pin, late_pin)
    for level in PARTITIONS + ("flat",):
        if level not in skews:
            summary.fail(session, f"no skew line for {level}")
            continue
        skew, early_pin, late_pin = skews[level]
        limit = FLAT_SKEW_LIMIT_PS if level == "flat" else PARTITION_SKEW_LIMIT_PS
        summary.judge(session, f"core_clk skew {level} {skew:.1f} ps, {early_pin} to {late_pin} (limit <= {limit:.0f})",
                      skew <= limit)
    if "ffbr_top" in skews:
        summary.note(session, f"core_clk skew of the top's own registers {skews['ffbr_top'][0]:.1f} ps (not judged)")

    summary.note(session, f"run time {found['run_time'][0][0]} s")


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing reports against the specification's limits.")
    parser.add_argument("folder", type=Path, help="folder with one MODE_CORNER.rpt for every mode and corner")
    arguments = parser.parse_args()

    summary = Summary()
    for mode in MODES:
        for corner in CORNERS:
            session = f"{mode} {corner}"
            path = arguments.folder / f"{mode}_{corner}.rpt"
            if not path.is_file():
                summary.fail(session, f"no report {path}")
                continue
            try:
                found = read_report(path)
            except Unreadable as fault:
                summary.fail(session, f"{path}: {fault}")
                continue
            check_session(summary, mode, corner, found)

    print(f"flat timing: {summary.passed} passed, {summary.failed} failed")
    return 1 if summary.failed else 0


if __name__ == "__main__":
    sys.exit(main())
