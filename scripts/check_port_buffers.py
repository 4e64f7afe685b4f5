#!/usr/bin/env python3
import argparse
import re
import sys


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL input: {error}")
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"FAIL input: {path} has no COMPONENTS section")
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.M):
        components[name] = master
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"FAIL input: {path} has no PINS section")
    for name, net, direction in re.findall(r"^\s*- (\S+) \+ NET (\S+).*?\+ DIRECTION (\w+)", section.group(1), re.M | re.S):
        pins[name] = (net, direction)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"FAIL input: {path} has no NETS section")
    for block in re.split(r"\n\s*- ", "\n" + section.group(1))[1:]:
        header = block.split("+", 1)[0]
        fields = header.split(None, 1)
        if not fields:
            continue
        nets[fields[0]] = re.findall(r"\( (\S+) (\S+) \)", header)
    return components, pins, nets


def buffered(connections, components, port):
    for instance, pin in connections:
        if instance != "PIN" and components.get(instance, "").startswith("BUF"):
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", default="ffbr_port", help="master of the hardened partition")
    parser.add_argument("top", help="final DEF of the top")
    args = parser.parse_args()

    components, pins, nets = read_def(args.top)
    failed = 0
    straight = 0
    checked = 0
    for port, (net, direction) in sorted(pins.items()):
        if port in ("VDD", "VSS") or net in ("VDD", "VSS"):
            continue
        connections = [c for c in nets.get(net, []) if c[0] != "PIN"]
        if not connections:
            continue
        checked += 1
        if buffered(connections, components, port):
            continue
        # a port without a buffer of its own must be a bare wire to one partition pin, whose own sign-off judges the
        # partition's side
        if len(connections) == 1 and components.get(connections[0][0]) == args.block:
            straight += 1
            continue
        print(f"FAIL {port}: meets {', '.join(f'{i}/{p}' for i, p in connections)} with no buffer")
        failed += 1
    if checked == 0:
        print("FAIL no port of the top meets a cell")
        failed += 1
    print(f"{checked} ports checked: {checked - straight - failed} with a buffer at the top, {straight} straight to "
          f"one partition pin, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
