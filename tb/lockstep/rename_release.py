#!/usr/bin/env python3
"""Copy an RTL tree with every module and package name prefixed, so that two releases elaborate side by side."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("destination")
    parser.add_argument("--prefix", default="r11_")
    arguments = parser.parse_args()

    source = pathlib.Path(arguments.source)
    destination = pathlib.Path(arguments.destination)
    files = sorted(source.rglob("*.sv"))
    if not files:
        sys.exit(f"rename_release: no .sv files under {source}")

    names = set()
    for path in files:
        names.update(re.findall(r"^\s*(?:module|package)\s+(\w+)", path.read_text(), re.M))
    if "ffbr_top" not in names:
        sys.exit(f"rename_release: {source} holds no module ffbr_top")

    # only declarations, package scopes and instantiations are renamed, since a port may share a module's name
    # (source_slot)
    alternatives = "|".join(sorted(names, key=len, reverse=True))
    declaration = re.compile(rf"^(\s*(?:module|package)\s+)({alternatives})\b", re.M)
    closing = re.compile(rf"\b(end(?:module|package)\s*:\s*)({alternatives})\b")
    scope = re.compile(rf"\b({alternatives})::")
    instance = re.compile(rf"^(\s*)({alternatives})(\s*#|\s+\w+\s*(?:\(|\[|$))", re.M)

    prefix = arguments.prefix
    for path in files:
        text = path.read_text()
        text = declaration.sub(lambda match: match.group(1) + prefix + match.group(2), text)
        text = closing.sub(lambda match: match.group(1) + prefix + match.group(2), text)
        text = scope.sub(lambda match: prefix + match.group(1) + "::", text)
        text = instance.sub(lambda match: match.group(1) + prefix + match.group(2) + match.group(3), text)
        target = destination / path.relative_to(source)
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)

    # every file of the copy, packages first, for the compiler's command line
    ordered = sorted(files, key=lambda path: (not re.search(r"^\s*package\b", path.read_text(), re.M), str(path)))
    (destination / "files.txt").write_text("".join(f"{destination / path.relative_to(source)}\n" for path in ordered))
    print(f"rename_release: {len(names)} modules and packages of {source} renamed with {prefix} in {destination}")


if __name__ == "__main__":
    main()
