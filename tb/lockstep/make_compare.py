#!/usr/bin/env python3
"""List the registers of both designs with Yosys and write the lockstep bench's comparison code."""

import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys

FLOPS = {"$dff", "$adff", "$aldff", "$sdff", "$dffe", "$adffe", "$sdffe", "$sdffce", "$dffsr", "$dffsre", "$aldffe"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr"}
SEQUENTIAL = FLOPS | LATCHES | {"$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$mem", "$mem_v2", "$meminit",
                                "$meminit_v2"}
CLOCK_PORT = re.compile(r"^(core_clk|ring_clk|rx_clk_[0-7]|tx_clk_[0-7])$")


def run_yosys(top, files, folder):
    folder.mkdir(parents=True, exist_ok=True)
    script = folder / "registers.ys"
    script.write_text(
        f"read_slang {' '.join(str(path) for path in files)} --top {top}\n"
        f"hierarchy -top {top}\n"
        f"tee -q -o {folder / 'modules.txt'} ls\n"
        "proc\n"
        "flatten\n"
        f"write_json {folder / 'netlist.json'}\n")
    log = folder / "yosys.log"
    with open(log, "w") as output:
        result = subprocess.run(["yosys", "-q", "-s", str(script)], stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = log.read_text().splitlines()[-20:]
        raise RuntimeError(f"yosys failed on {top}, see {log}\n" + "\n".join(tail))
    return folder / "netlist.json"


def unpacked_dimensions(source):
    """Count the unpacked dimensions of a declaration from its source location (file:line.column)."""
    match = re.match(r"(.*):(\d+)\.(\d+)", source or "")
    if not match:
        return None
    path = pathlib.Path(match.group(1)).resolve()
    if not path.exists():
        return None
    lines = path.read_text().splitlines()
    text = lines[int(match.group(2)) - 1][int(match.group(3)) - 1:]
    declaration = re.match(r"\w+((?:\s*\[[^\]]*\])*)", text)
    if not declaration:
        return None
    return declaration.group(1).count("[") or None


class Design:
    def __init__(self, netlist_path, top):
        self.top = top
        module = json.load(open(netlist_path))["modules"][top]
        self.cells = module["cells"]
        self.drivers = {}
        self.port_bits = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.port_bits[bit] = name
        for name, cell in self.cells.items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        if isinstance(bit, int):
                            self.drivers[bit] = name
        self.names = {}
        for name, net in module["netnames"].items():
            if not net.get("hide_name"):
                self.names[name] = net
        self.memories = module.get("memories", {})
        self.clock_cache = {}

    def clocks_of(self, bits):
        """Clock ports that reach these bits through combinational cells (a clock gate's AND, buffers)."""
        found = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.clock_cache:
                found |= self.clock_cache[bit]
                continue
            if bit in self.port_bits:
                if CLOCK_PORT.match(self.port_bits[bit]):
                    found.add(self.port_bits[bit])
                continue
            cell_name = self.drivers.get(bit)
            if cell_name is None:
                continue
            cell = self.cells[cell_name]
            if cell["type"] in SEQUENTIAL:
                continue
            for pin, direction in cell["port_directions"].items():
                if direction == "input":
                    stack.extend(b for b in cell["connections"][pin] if isinstance(b, int))
        return found

    def clock_of(self, bits, what):
        key = tuple(bits)
        if key not in self.clock_cache:
            clocks = self.clocks_of(bits)
            if len(clocks) != 1:
                raise RuntimeError(f"{self.top}: {what} is clocked by {sorted(clocks) or 'no clock port'}")
            self.clock_cache[key] = clocks
        return next(iter(self.clock_cache[key]))

    def registers(self):
        """Flops and latches by the name of the variable that they drive, memories by their name."""
        found = {}
        for cell_name, cell in self.cells.items():
            kind = cell["type"]
            if kind not in FLOPS and kind not in LATCHES:
                continue
            q = cell["connections"]["Q"]
            if cell_name.startswith("$driver$"):
                name = cell_name[len("$driver$"):]
            else:
                candidates = sorted(net_name for net_name, net in self.names.items() if net["bits"] == q)
                if not candidates:
                    raise RuntimeError(f"{self.top}: {kind} {cell_name} drives no named variable")
                name = candidates[0]
            pin = "EN" if kind in LATCHES else "CLK"
            clock = self.clock_of(cell["connections"][pin], f"{kind} {name}")
            entry = found.setdefault(name, {"kind": "latch" if kind in LATCHES else "flop", "width": 0,
                                            "clocks": set()})
            entry["width"] += len(q)
            entry["clocks"].add(clock)

        # a variable whose bits are written in more than one block comes out as slices, which join again here
        for name in [name for name in found if re.fullmatch(r".+\[\d+:\d+\]", name)]:
            base = name[:name.rindex("[")]
            entry = found.pop(name)
            whole = found.setdefault(base, {"kind": entry["kind"], "width": 0, "clocks": set()})
            if whole["kind"] != entry["kind"]:
                raise RuntimeError(f"{self.top}: the slices of {base} are of different kinds")
            whole["width"] += entry["width"]
            whole["clocks"] |= entry["clocks"]

        write_clocks = {}
        for cell_name, cell in self.cells.items():
            if cell["type"] in ("$memwr", "$memwr_v2"):
                memory = cell["parameters"]["MEMID"].lstrip("\\")
                write_clocks.setdefault(memory, set()).add(
                    self.clock_of(cell["connections"]["CLK"], f"write port of {memory}"))
        for name, memory in self.memories.items():
            if memory.get("hide_name"):
                continue
            if name not in write_clocks:
                # a memory that is never written holds constants
                continue
            found[name] = {"kind": "memory", "width": memory["width"], "size": memory["size"],
                           "offset": memory.get("start_offset", 0), "clocks": write_clocks[name],
                           "dimensions": unpacked_dimensions(memory["attributes"].get("src"))}
        for name, entry in found.items():
            if len(entry["clocks"]) != 1:
                raise RuntimeError(f"{self.top}: {name} is written on {sorted(entry['clocks'])}")
            entry["clock"] = next(iter(entry["clocks"]))
        return found


def word_registers(memory, registers):
    """Flops of the design named after a memory's words: PATH.g_a[i].word or PATH.g_a[i].g_b[j].NAME_word."""
    path, _, name = memory.rpartition(".")
    prefix = re.escape(path) + r"\." if path else ""
    pattern = re.compile(prefix + r"((?:g_\w+\[\d+\]\.)+)(?:" + re.escape(name) + r"_word|word)")
    found = {}
    for register, entry in registers.items():
        match = pattern.fullmatch(register)
        if match and entry["kind"] == "flop":
            found[register] = tuple(int(index) for index in re.findall(r"\[(\d+)\]", match.group(1)))
    return found


def map_words(memory, entry, registers):
    """Words of a memory of release 1.1 against the design's word registers, or the reasons that they do not map.

    The first index of a word register counts the memory's words as Yosys reads them, and a second index the words
    packed into one of them, since store [5][4] is read as 5 words of 128 bits."""
    found = word_registers(memory, registers)
    if not found:
        return {}, []
    failures = []
    dimensions = entry["dimensions"]
    if dimensions not in (1, 2):
        return {}, [f"memory {memory} of release 1.1 has {dimensions or 'unknown'} unpacked dimensions, "
                    f"so its {len(found)} word registers cannot be placed"]
    widths = sorted({registers[register]["width"] for register in found})
    width = entry["width"] if dimensions == 1 else max(widths, key=lambda value: sum(
        1 for register in found if registers[register]["width"] == value))
    if entry["width"] % width:
        return {}, [f"memory {memory} of release 1.1 has words of {entry['width']} bits, which its word registers "
                    f"of {width} bits do not divide"]
    rows = range(entry["offset"], entry["offset"] + entry["size"])
    columns = range(entry["width"] // width)
    expected = [(row,) for row in rows] if dimensions == 1 else [(row, column) for row in rows for column in columns]
    by_index = {}
    for register, indices in sorted(found.items()):
        by_index.setdefault(indices, []).append(register)

    words = {}
    for indices in expected:
        word = memory + "".join(f"[{index}]" for index in indices)
        candidates = by_index.get(indices, [])
        if not candidates:
            failures.append(f"word {word} of release 1.1 has no register in the design")
            continue
        if len(candidates) > 1:
            failures.append(f"word {word} of release 1.1 has {len(candidates)} registers: {' '.join(candidates)}")
            continue
        register = candidates[0]
        if registers[register]["width"] != width:
            failures.append(f"word {word} of release 1.1 has {width} bits, its register {register} "
                            f"{registers[register]['width']}")
            continue
        if registers[register]["clock"] != entry["clock"]:
            failures.append(f"word {word} of release 1.1 is written on {entry['clock']}, its register {register} "
                            f"on {registers[register]['clock']}")
            continue
        words[word] = {"kind": "word", "width": width, "clock": entry["clock"], "register": register,
                       "memory": memory}
    beyond = sorted(register for register, indices in found.items() if indices not in set(expected))
    if beyond:
        failures.append(f"memory {memory} of release 1.1 has {len(expected)} words, the design {len(found)} "
                        f"registers for them, {len(beyond)} beyond its depth: {' '.join(beyond)}")
    return (words if not failures else {}), failures


def clock_expression(clock):
    match = re.match(r"(rx_clk|tx_clk)_(\d)$", clock)
    return f"{match.group(1)}[{match.group(2)}]" if match else clock


def reference(instance, name):
    return f"{instance}.{name}"


def memory_locator(name, entry):
    old = reference("dut_old", name)
    new = reference("dut_new", name)
    dimensions = entry["dimensions"]
    if dimensions == 1:
        return [f"    for (int i = $low({old}); i <= $high({old}); i++)",
                f"      if ({old}[i] !== {new}[i])",
                f"        lockstep_mismatch($sformatf(\"{name}[%0d]\", i), \"{entry['clock']}\");"]
    if dimensions == 2:
        return [f"    for (int i = $low({old}, 1); i <= $high({old}, 1); i++)",
                f"      for (int j = $low({old}, 2); j <= $high({old}, 2); j++)",
                f"        if ({old}[i][j] !== {new}[i][j])",
                f"          lockstep_mismatch($sformatf(\"{name}[%0d][%0d]\", i, j), \"{entry['clock']}\");"]
    return [f"    lockstep_mismatch(\"{name}\", \"{entry['clock']}\");"]


def write_compare(path, registers, sources):
    clocks = sorted({entry["clock"] for entry in registers.values()})
    flops = sum(1 for entry in registers.values() if entry["kind"] in ("flop", "latch"))
    memories = sum(1 for entry in registers.values() if entry["kind"] == "memory")
    words = sum(1 for entry in registers.values() if entry["kind"] == "word")
    word_memories = len({entry["memory"] for entry in registers.values() if entry["kind"] == "word"})
    flop_bits = sum(entry["width"] for entry in registers.values() if entry["kind"] in ("flop", "latch"))
    memory_bits = sum(entry["width"] * entry["size"] for entry in registers.values() if entry["kind"] == "memory")
    word_bits = sum(entry["width"] for entry in registers.values() if entry["kind"] == "word")

    # flops, words and latches numbered by clock and edge, so that each clock owns a range of the difference vector
    ranges = {}
    named = []
    for clock in clocks:
        for edge, kinds in (("falling", ("flop", "word")), ("rising", ("latch",))):
            members = sorted(name for name, entry in registers.items()
                             if entry["clock"] == clock and entry["kind"] in kinds)
            ranges[(clock, edge)] = (len(named), len(named) + len(members))
            named += members
    memory_names = sorted(name for name, entry in registers.items() if entry["kind"] == "memory")

    lines = [f"// generated by tb/lockstep/make_compare.py from {sources}; do not edit", ""]
    lines += [f"localparam int LOCKSTEP_REGISTERS = {flops};",
              f"localparam int LOCKSTEP_REGISTER_BITS = {flop_bits};",
              f"localparam int LOCKSTEP_MEMORIES = {memories};",
              f"localparam int LOCKSTEP_MEMORY_BITS = {memory_bits};",
              f"localparam int LOCKSTEP_WORDS = {words};",
              f"localparam int LOCKSTEP_WORD_BITS = {word_bits};",
              f"localparam int LOCKSTEP_WORD_MEMORIES = {word_memories};",
              f"localparam int LOCKSTEP_CLOCKS = {len(clocks)};",
              f"localparam int LOCKSTEP_NAMED = {len(named)};", ""]
    lines.append("localparam string LOCKSTEP_NAMES [LOCKSTEP_NAMED] = '{")
    lines += [f"  \"{name}\"," for name in named[:-1]] + [f"  \"{named[-1]}\""] + ["};"]
    lines.append("localparam string LOCKSTEP_NAME_CLOCKS [LOCKSTEP_NAMED] = '{")
    lines += [f"  \"{registers[name]['clock']}\"," for name in named[:-1]]
    lines += [f"  \"{registers[named[-1]]['clock']}\""] + ["};", ""]
    lines.append("localparam string LOCKSTEP_CLOCK_NAMES [LOCKSTEP_CLOCKS] = '{"
                 + ", ".join(f"\"{clock}\"" for clock in clocks) + "};")
    lines.append("")

    # one difference bit a register, word and memory, sampled at the register's clock
    lines.append(f"logic [{len(named) - 1}:0] register_differs;")
    lines.append(f"logic [{max(len(memory_names), 1) - 1}:0] memory_differs;")
    for index, name in enumerate(named):
        lines.append(f"assign register_differs[{index}] = {reference('dut_old', name)} !== "
                     f"{reference('dut_new', registers[name].get('register', name))};")
    for index, name in enumerate(memory_names):
        lines.append(f"assign memory_differs[{index}] = {reference('dut_old', name)} != "
                     f"{reference('dut_new', name)};")
    lines.append("")

    for index, clock in enumerate(clocks):
        low, high = ranges[(clock, "falling")]
        clock_memories = [(number, name) for number, name in enumerate(memory_names)
                          if registers[name]["clock"] == clock]
        lines += [f"// flops, words and memories at the falling edge of {clock}, when they are settled",
                  f"always @(negedge {clock_expression(clock)})",
                  "  if (comparing) begin",
                  f"    compare_events[{index}]++;",
                  f"    compare_checks += {high - low + len(clock_memories)};"]
        if high > low:
            lines += [f"    if (|register_differs[{high - 1}:{low}])",
                      f"      for (int k = {low}; k < {high}; k++)",
                      "        if (register_differs[k])",
                      "          lockstep_register(k);"]
        for number, name in clock_memories:
            lines.append(f"    if (memory_differs[{number}]) begin")
            lines += ["  " + line for line in memory_locator(name, registers[name])]
            lines.append("    end")
        lines += ["  end", ""]

        low, high = ranges[(clock, "rising")]
        if high > low:
            lines += [f"// latches of {clock} at its rising edge, while they hold",
                      f"always @(posedge {clock_expression(clock)})",
                      "  if (comparing) begin",
                      f"    compare_checks += {high - low};",
                      f"    if (|register_differs[{high - 1}:{low}])",
                      f"      for (int k = {low}; k < {high}; k++)",
                      "        if (register_differs[k])",
                      "          lockstep_register(k);",
                      "  end", ""]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old-files", required=True, help="file list of the renamed release 1.1")
    parser.add_argument("--old-top", default="r11_ffbr_top")
    parser.add_argument("--old-prefix", default="r11_")
    parser.add_argument("--new-files", required=True, help="file list of the design under check")
    parser.add_argument("--new-top", default="ffbr_top")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    old_files = [pathlib.Path(line) for line in open(arguments.old_files).read().split()]
    new_files = [pathlib.Path(line) for line in open(arguments.new_files).read().split()]
    for path in old_files + new_files:
        if not path.is_file():
            sys.exit(f"make_compare: missing source {path}")

    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        old_job = pool.submit(run_yosys, arguments.old_top, old_files, out / "release_1.1")
        new_job = pool.submit(run_yosys, arguments.new_top, new_files, out / "rtl")
        try:
            old_netlist = old_job.result()
            new_netlist = new_job.result()
        except RuntimeError as error:
            sys.exit(f"make_compare: {error}")

    # the renamed copy must not reach a module of the design under check, nor the reverse
    old_modules = [line.strip() for line in open(out / "release_1.1" / "modules.txt") if line.startswith("  ")]
    new_modules = [line.strip() for line in open(out / "rtl" / "modules.txt") if line.startswith("  ")]
    stray = [name for name in old_modules if not name.lstrip("\\").startswith(arguments.old_prefix)]
    stray += [name for name in new_modules if name.lstrip("\\").startswith(arguments.old_prefix)]
    if not old_modules or not new_modules or stray:
        sys.exit(f"make_compare: the two hierarchies are not apart ({len(old_modules)} and {len(new_modules)} "
                 f"modules, shared: {' '.join(stray)})")

    try:
        old = Design(old_netlist, arguments.old_top).registers()
        new = Design(new_netlist, arguments.new_top).registers()
    except RuntimeError as error:
        sys.exit(f"make_compare: {error}")

    missing = sorted(set(old) - set(new))

    # a memory of release 1.1 that the design holds as one register a word is compared word by word
    words = {}
    word_memories = {}
    word_failures = []
    claimed = {}
    for name in [name for name in missing if old[name]["kind"] == "memory"]:
        memory_words, failures = map_words(name, old[name], new)
        for register in word_registers(name, new):
            claimed.setdefault(register, []).append(name)
        if memory_words or failures:
            missing.remove(name)
            word_failures += failures
            words.update(memory_words)
            word_memories[name] = old[name]
    for register, memories in sorted(claimed.items()):
        if len(memories) > 1:
            word_failures.append(f"register {register} of the design is named as a word of {' and '.join(memories)}")
    added = sorted(set(new) - set(old) - set(claimed))
    changed = []
    changed_names = set()
    for name in sorted(set(old) & set(new)):
        a, b = old[name], new[name]
        if (a["kind"], a["width"], a.get("size"), a["clock"]) != (b["kind"], b["width"], b.get("size"), b["clock"]):
            changed.append(f"{name}: {a['kind']} {a['width']}x{a.get('size', 1)} on {a['clock']} in release 1.1, "
                           f"{b['kind']} {b['width']}x{b.get('size', 1)} on {b['clock']} in the design")
            changed_names.add(name)
    compared = {name: old[name] for name in old if name in new and name not in changed_names}
    compared.update(words)

    report = [f"registers of release 1.1: {len(old)}", f"registers of the design: {len(new)}",
              f"compared: {len(compared) - len(words)}",
              f"compared word by word: {len(word_memories)} memories, {len(words)} words", ""]
    report.append(f"missing from the design ({len(missing)}):")
    report += [f"  {name}" for name in missing]
    report.append(f"changed in kind, width or clock ({len(changed)}):")
    report += [f"  {line}" for line in changed]
    report.append(f"words that do not map ({len(word_failures)}):")
    report += [f"  {line}" for line in word_failures]
    report.append(f"only in the design, not compared ({len(added)}):")
    report += [f"  {name} {new[name]['kind']} {new[name]['width']} bits on {new[name]['clock']}" for name in added]
    report.append("")
    report.append("compared registers (name, kind, bits, words, clock):")
    for name in sorted(compared):
        entry = compared[name]
        if entry["kind"] != "word":
            report.append(f"  {name} {entry['kind']} {entry['width']} {entry.get('size', 1)} {entry['clock']}")
    report.append("")
    report.append("compared words (word of release 1.1, register of the design, bits, clock):")
    for name in sorted(words):
        report.append(f"  {name} {words[name]['register']} {words[name]['width']} {words[name]['clock']}")
    (out / "registers.txt").write_text("\n".join(report) + "\n")

    print(f"make_compare: release 1.1 has {len(old)} registers and memories, the design {len(new)}; "
          f"{len(compared) - len(words)} compared, {len(word_memories)} held as word registers "
          f"({len(words)} words mapped), {len(missing)} missing, {len(changed)} changed, {len(added)} new")
    for name in added:
        print(f"make_compare: only in the design: {name} ({new[name]['kind']}, {new[name]['width']} bits, "
              f"{new[name]['clock']})")
    if missing or changed or word_failures:
        for name in missing:
            print(f"make_compare: FAIL register {name} of release 1.1 is missing from the design")
        for line in changed:
            print(f"make_compare: FAIL register {line}")
        for line in word_failures:
            print(f"make_compare: FAIL {line}")
        sys.exit(1)
    if not compared:
        sys.exit("make_compare: no register to compare")

    sources = f"{arguments.old_files} and {arguments.new_files}"
    write_compare(out / "lockstep_compare.svh", compared, sources)


if __name__ == "__main__":
    main()
