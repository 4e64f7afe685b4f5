#!/usr/bin/env python3
import argparse


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    boxes = args.reference + ".boxes"
    constants = ", ".join(f"{name}: 0" for name in args.constant)
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, boxes])}",
        f"  - {quoted([args.netlist, boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.liberty)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        # the clocks are asynchronous, so glitches and crossings are left to the crossing check
        "control_rule: off",
        f"constants: {{{constants}}}" if constants else None,
        f"hints: {quoted([args.stages])}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    print("\n".join(line for line in lines if line is not None))


if __name__ == "__main__":
    main()
