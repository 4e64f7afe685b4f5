#!/usr/bin/env python3
"""Write a copy of design.json whose files point into a patched source tree."""
import argparse
import json
import os
import sys


def relocate(path, tree):
    moved = os.path.join(tree, path)
    return moved if os.path.exists(moved) else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the patched tree")
    parser.add_argument("tree", help="root of the patched tree, relative to the project's root")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)

    for key in ("spec", "model"):
        if design.get(key):
            design[key] = relocate(design[key], arguments.tree)
    design["files"] = [relocate(path, arguments.tree) for path in design["files"]]
    bench = design.get("bench")
    if bench:
        bench["files"] = [relocate(path, arguments.tree) for path in bench["files"]]

    missing = [path for path in design["files"] + (bench["files"] if bench else []) if not os.path.exists(path)]
    if missing:
        print("relocate_design: missing " + " ".join(missing), file=sys.stderr)
        return 1
    if not any(path.startswith(arguments.tree) for path in design["files"]):
        print("relocate_design: no file of the design lies in " + arguments.tree, file=sys.stderr)
        return 1

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
