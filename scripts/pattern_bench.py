#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# pattern_bench.py    Scan patterns and planted faults on the chip netlist
# ------------------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import os
import random
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl
import simulation_files as sim

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = "pattern_bench"
CHAINS = 16
SHIFT_CYCLES = 874
MISMATCH_LINES = 100000

# Tester pins in the harness's order
DRIVEN_PINS = [f"link_in_data[{bit}]" for bit in range(16)] + \
    ["link_in_fs", "field_marker", "spi_cs_n"] + [f"spi_io[{bit}]" for bit in range(4)]
STROBED_PINS = [f"link_out_data[{bit}]" for bit in range(16)] + ["link_out_fs", "irq"]
HOLDS = {"test_mode": "1", "rst_n": "1", "core_clk": "0", "link_in_clk": "0", "spi_sclk": "0"}
FORMAT = ["format", "kerrville_xpt-patterns", "2"]

# Pattern kinds in the order that the file keeps
KINDS = ("chain_test", "capture", "reset")


class PatternError(ValueError):
    pass


# ------------------------------------------------------------------------------
# Pattern file
# ------------------------------------------------------------------------------

class Pattern:
    def __init__(self, number, kind):
        self.number = number
        self.kind = kind
        self.load = [None] * CHAINS
        self.unload = [None] * CHAINS
        self.capture_in = None
        self.capture_out = None


class PatternFile:
    """Reads the header at once and the patterns one by one, in file order."""

    def __init__(self, path):
        self.path = path
        self.handle = open(path)
        self.line_number = 0
        self.comments = []
        self.netlist = ""
        self.shift_cycles = 0
        self.chains = {}
        self.inputs = []
        self.outputs = []
        self.holds = {}
        self.count = None
        self.pending = None
        self.read_header()

    def fail(self, message):
        raise PatternError(f"{self.path} line {self.line_number}: {message}")

    def next_line(self):
        if self.pending is not None:
            line, self.pending = self.pending, None
            return line
        for line in self.handle:
            self.line_number += 1
            line = line.rstrip("\n")
            if line.startswith("#"):
                self.comments.append(line)
                continue
            if not line.strip():
                continue
            return line.split(" ")
        return None

    def read_header(self):
        fields = self.next_line()
        if fields != FORMAT:
            found = " ".join(fields)[:60] if fields else "nothing"
            self.fail(f"the format line reads '{found}', where '{' '.join(FORMAT)}' is expected")
        while True:
            fields = self.next_line()
            if fields is None:
                self.fail("the file ends in its header")
            key = fields[0]
            if key == "netlist" and len(fields) == 2:
                self.netlist = fields[1]
            elif key == "shift_cycles" and len(fields) == 2:
                self.shift_cycles = int(fields[1])
            elif key == "chains" and len(fields) == 2:
                if int(fields[1]) != CHAINS:
                    self.fail(f"{fields[1]} chains, where the chip has {CHAINS}")
            elif key == "chain" and len(fields) == 5:
                self.chains[int(fields[1])] = (int(fields[2]), fields[3], fields[4])
            elif key in ("inputs", "outputs") and len(fields) >= 2:
                ports = fields[2:]
                if len(ports) != int(fields[1]):
                    self.fail(f"{key} counts {fields[1]} ports and lists {len(ports)}")
                setattr(self, key, ports)
            elif key == "hold" and len(fields) == 3 and fields[2] in ("0", "1"):
                self.holds[fields[1]] = fields[2]
            elif key == "patterns" and len(fields) == 2:
                self.count = int(fields[1])
                break
            else:
                self.fail(f"unexpected header line '{' '.join(fields)[:60]}'")

        if self.shift_cycles != SHIFT_CYCLES:
            self.fail(f"shift_cycles {self.shift_cycles}, where the protocol has {SHIFT_CYCLES}")
        if sorted(self.chains) != list(range(CHAINS)):
            self.fail("the chain lines do not name chains 0 to 15 once each")
        for chain, (length, scan_in, scan_out) in self.chains.items():
            if scan_in not in DRIVEN_PINS[:16] or scan_out not in STROBED_PINS[:16]:
                self.fail(f"chain {chain} runs from {scan_in} to {scan_out}, not a link_in_data"
                          f" to a link_out_data port")
            if not 0 < length <= SHIFT_CYCLES:
                self.fail(f"chain {chain} has {length} flops")
        for port in self.inputs:
            if port not in DRIVEN_PINS:
                self.fail(f"capture input {port} is not a tester-driven pin")
        for port in self.outputs:
            if port not in STROBED_PINS:
                self.fail(f"strobed output {port} is not a strobed pin")
        if self.holds != HOLDS:
            self.fail(f"holds {self.holds} differ from the test protocol's {HOLDS}")
        if self.count < 1:
            self.fail("no pattern")

    def patterns(self):
        expected = 0
        stage = 0
        while True:
            fields = self.next_line()
            if fields is None:
                break
            if fields[0] != "pattern" or len(fields) != 3:
                self.fail(f"expected a pattern line, found '{' '.join(fields)[:60]}'")
            number, kind = int(fields[1]), fields[2]
            if number != expected:
                self.fail(f"pattern {number} follows pattern {expected - 1}")
            if kind not in KINDS:
                self.fail(f"pattern {number} is of unknown kind {kind}")
            if number == 0 and kind != "chain_test":
                self.fail(f"pattern 0 is a {kind} pattern, where the file must open with a chain test")
            if KINDS.index(kind) < stage:
                self.fail(f"pattern {number} is a {kind} pattern after the {KINDS[stage]} patterns;"
                          f" chain tests, captures and resets must follow in that order")
            stage = KINDS.index(kind)
            yield self.read_pattern(Pattern(number, kind))
            expected += 1
        if expected != self.count:
            self.fail(f"{expected} patterns, where the header counts {self.count}")
        self.handle.close()

    def read_pattern(self, pattern):
        while True:
            fields = self.next_line()
            if fields is None:
                self.fail(f"pattern {pattern.number} has no end line")
            key = fields[0]
            if key == "end" and len(fields) == 1:
                break
            if key in ("load", "unload") and len(fields) == 3:
                chain, bits = int(fields[1]), fields[2]
                allowed = "01" if key == "load" else "01X"
                if not 0 <= chain < CHAINS or len(bits) != SHIFT_CYCLES or set(bits) - set(allowed):
                    self.fail(f"pattern {pattern.number}: bad {key} line for chain {fields[1]}")
                getattr(pattern, key)[chain] = bits
            elif key in ("capture_in", "capture_out") and len(fields) == 2 and pattern.kind != "chain_test":
                bits = fields[1]
                width = len(self.inputs) if key == "capture_in" else len(self.outputs)
                allowed = "01" if key == "capture_in" else "01X"
                if len(bits) != width or set(bits) - set(allowed):
                    self.fail(f"pattern {pattern.number}: bad {key} line")
                setattr(pattern, key, bits)
            else:
                self.fail(f"pattern {pattern.number}: unexpected line '{' '.join(fields)[:60]}'")

        if None in pattern.load or None in pattern.unload:
            self.fail(f"pattern {pattern.number} lacks a load or unload line")
        if pattern.kind != "chain_test" and (pattern.capture_in is None or pattern.capture_out is None):
            self.fail(f"pattern {pattern.number} lacks its capture_in or capture_out line")
        if pattern.kind == "chain_test":
            flush = "".join("1" if bit % 4 >= 2 else "0" for bit in range(SHIFT_CYCLES))
            if any(bits != flush for bits in pattern.load):
                self.fail(f"chain test {pattern.number} does not load 0011 repeated")
        # Past a chain's last flop the unload shows the next load, which the
        # bench may not apply as the tester does, so those bits must be masked.
        for chain, bits in enumerate(pattern.unload):
            length = self.chains[chain][0]
            unmasked = [bit for bit in range(length, SHIFT_CYCLES) if bits[bit] != "X"]
            if unmasked:
                self.fail(f"pattern {pattern.number}: chain {chain} unload bit {unmasked[0]},"
                          f" past the chain's end, is not masked")
        return pattern


# ------------------------------------------------------------------------------
# Pattern selection
# ------------------------------------------------------------------------------

def parse_selection(text, count):
    chosen = set()
    for item in text.split(","):
        item = item.strip()
        if not item:
            continue
        if item == "all":
            chosen.update(range(count))
        elif item.startswith("first:"):
            chosen.update(range(min(count, int(item[6:]))))
        elif item.startswith("last:"):
            chosen.update(range(max(0, count - int(item[5:])), count))
        elif re.fullmatch(r"\d+-\d+", item):
            first, last = (int(value) for value in item.split("-"))
            chosen.update(range(first, last + 1))
        elif re.fullmatch(r"\d+", item):
            chosen.add(int(item))
        else:
            raise ValueError(f"selection item '{item}' is not first:N, last:N, A-B, K or all")
    outside = [number for number in chosen if number >= count]
    if outside:
        raise ValueError(f"pattern {min(outside)} is past the file's {count} patterns")
    return sorted(chosen)


def blocks_of(numbers):
    blocks = []
    for number in numbers:
        if blocks and number == blocks[-1][1] + 1:
            blocks[-1][1] = number
        else:
            blocks.append([number, number])
    return blocks


def describe_blocks(numbers):
    return ", ".join(f"{first}" if first == last else f"{first}-{last}" for first, last in blocks_of(numbers))


def describe_kinds(kinds):
    names = {"chain_test": "chain test", "capture": "capture", "reset": "reset"}
    counts = [(kinds.count(kind), names[kind]) for kind in KINDS]
    return ", ".join(f"{count} {name}{'' if count == 1 else 's'}" for count, name in counts)


# ------------------------------------------------------------------------------
# Netlist scan chains
# ------------------------------------------------------------------------------

def read_design(path, liberty):
    cells = {}
    for library in liberty:
        nl.read_liberty(library, cells)
    design = nl.read_verilog(path)
    if design.top != "kerrville_xpt":
        raise ValueError(f"{path} holds module {design.top}, not kerrville_xpt")
    return design, cells


def trace_chains(design, cells):
    """Length and inversion of each chain, traced from its link_out_data pad
    back to its link_in_data pad through the output select, flops, lockup
    latches, buffers and inverters, and the cell pins that the bits pass."""
    drivers = nl.Drivers(design, cells)
    pad_core = {}
    for instance in design.instances:
        if instance.master == "sg13g2_IOPadOut16mA":
            pad_core[instance.pins.get("pad")] = instance.pins.get("c2p")
        elif instance.master == "sg13g2_IOPadIn":
            pad_core[instance.pins.get("p2c")] = instance.pins.get("pad")

    inversions = 0
    path = set()

    def through_buffers(net):
        nonlocal inversions
        for _ in range(100):
            found = drivers.driver.get(drivers.resolve(net))
            if found is None:
                return None, net
            instance, pin = found
            cell = cells[instance.master]
            if not instance.master.startswith("sg13g2_IOPad"):
                path.add((instance.name, pin))
            follow = cell.follower_input(pin)
            if follow and not cell.clock_gate:
                inversions += cell.functions[pin].lstrip().startswith("!")
                if not instance.master.startswith("sg13g2_IOPad"):
                    path.add((instance.name, follow))
                net = instance.pins.get(follow, "")
                continue
            return instance, net
        return None, net

    chains = {}
    for chain in range(CHAINS):
        port = f"link_out_data[{chain}]"
        inversions = 0
        select, _ = through_buffers(pad_core.get(port, ""))
        if select is None or not select.master.startswith("sg13g2_mux2"):
            raise ValueError(f"{port} is not driven through an output select")
        path.add((select.name, "A1"))
        element, net = through_buffers(select.pins["A1"])
        flops = 0
        while element is not None:
            if element.master.startswith("sg13g2_sdfrbpq"):
                flops += 1
                path.add((element.name, "SCD"))
                element, net = through_buffers(element.pins["SCD"])
            elif element.master.startswith("sg13g2_dllrq"):
                path.update({(element.name, "D"), (element.name, "GATE_N")})
                element, net = through_buffers(element.pins["D"])
            elif element.master == "sg13g2_IOPadIn":
                break
            else:
                raise ValueError(f"chain {chain} meets {element.master} {element.name}")
            if flops > 4 * SHIFT_CYCLES:
                raise ValueError(f"chain {chain} does not end")
        # The input pad's core pin repeats the pad, so the trace ends on the port
        scan_in = net if element is None else element.pins.get("pad")
        if scan_in != f"link_in_data[{chain}]":
            raise ValueError(f"chain {chain} starts at {scan_in}, not link_in_data[{chain}]")
        chains[chain] = (flops, inversions % 2 == 1)
    return chains, path


# ------------------------------------------------------------------------------
# prepare
# ------------------------------------------------------------------------------

def prepare(arguments):
    if not os.path.isfile(arguments.netlist):
        raise ValueError(f"no netlist {arguments.netlist}")
    if arguments.only:
        wanted = arguments.only
    else:
        wanted = "first:64,last:16" + (f",{arguments.select}" if arguments.select else "")
    patterns = PatternFile(arguments.patterns)
    chosen = parse_selection(wanted, patterns.count)

    problems = []
    if arguments.liberty:
        design, cells = read_design(arguments.netlist, arguments.liberty)
        traced, _ = trace_chains(design, cells)
        for chain, (length, _, _) in sorted(patterns.chains.items()):
            if traced[chain][0] != length:
                problems.append(f"chain {chain}: {length} flops in the pattern file,"
                                f" {traced[chain][0]} in the netlist")
    if problems:
        raise PatternError("; ".join(problems))

    wanted_numbers = set(chosen)
    kept = (pattern for pattern in patterns.patterns() if pattern.number in wanted_numbers)
    write_bench(arguments.out, arguments.netlist, arguments.patterns, patterns, kept)
    note = ""
    if os.path.abspath(patterns.netlist) != os.path.abspath(arguments.netlist):
        note = f"; the patterns were made on {patterns.netlist}"
    print(f"{CHECK}: {len(chosen)} of {patterns.count} patterns ({describe_blocks(chosen)})"
          f" on {arguments.netlist}{note}")
    return 0


def write_bench(out, netlist, source, patterns, kept):
    """Memory files, settings and file list of one harness run over the
    patterns kept, in file order."""
    os.makedirs(out, exist_ok=True)
    names = {key: os.path.join(os.path.abspath(out), f"{key}.mem")
             for key in ("load", "unload", "capture_in", "capture_out", "number", "chain_test", "reset")}
    handles = {key: open(path, "w") for key, path in names.items()}
    numbers = []
    kinds = []
    for pattern in kept:
        numbers.append(pattern.number)
        kinds.append(pattern.kind)
        # The harness's bit c is chain c, and $readmemb reads the last
        # character into bit 0.
        for bit in range(SHIFT_CYCLES):
            handles["load"].write("".join(pattern.load[chain][bit] for chain in reversed(range(CHAINS))) + "\n")
            handles["unload"].write("".join(pattern.unload[chain][bit] for chain in reversed(range(CHAINS)))
                                    .replace("X", "x") + "\n")
        capture_in = pattern.capture_in or "0" * len(patterns.inputs)
        capture_out = pattern.capture_out or "X" * len(patterns.outputs)
        handles["capture_in"].write(capture_in[::-1] + "\n")
        handles["capture_out"].write(capture_out[::-1].replace("X", "x") + "\n")
        handles["number"].write(f"{pattern.number:08x}\n")
        handles["chain_test"].write(("1" if pattern.kind == "chain_test" else "0") + "\n")
        handles["reset"].write(("1" if pattern.kind == "reset" else "0") + "\n")
    for handle in handles.values():
        handle.close()

    def int_array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    settings = os.path.join(out, "settings.sv")
    scan_in = [DRIVEN_PINS.index(patterns.chains[chain][1]) for chain in range(CHAINS)]
    scan_out = [STROBED_PINS.index(patterns.chains[chain][2]) for chain in range(CHAINS)]
    with open(settings, "w") as handle:
        handle.write(f"// Generated by scripts/pattern_bench.py from {source}\n")
        handle.write("package pattern_bench_settings;\n")
        rows = [
            ("int", "PATTERNS", len(numbers)),
            ("int", "SHIFT_CYCLES", SHIFT_CYCLES),
            ("int", "INPUTS", len(patterns.inputs)),
            ("int", "OUTPUTS", len(patterns.outputs)),
            ("longint", "MISMATCH_LINES", MISMATCH_LINES),
            ("int", "INPUT_PIN [INPUTS]", int_array(DRIVEN_PINS.index(port) for port in patterns.inputs)),
            ("int", "OUTPUT_PIN [OUTPUTS]", int_array(STROBED_PINS.index(port) for port in patterns.outputs)),
            ("int", "SCAN_IN [16]", int_array(scan_in)),
            ("int", "SCAN_OUT [16]", int_array(scan_out)),
        ]
        rows += [("bit", f"HOLD_{pin.upper()}", f"1'b{value}") for pin, value in patterns.holds.items()]
        rows += [("string", f"{key.upper()}_FILE", f'"{path}"') for key, path in names.items()]
        for kind, name, value in rows:
            handle.write(f"  localparam {kind:<7} {name:<20} = {value};\n")
        handle.write("endpackage\n")

    with open(os.path.join(out, "settings.json"), "w") as handle:
        json.dump({"netlist": netlist, "patterns": source, "count": patterns.count,
                   "selected": numbers, "kinds": kinds, "engine_netlist": patterns.netlist}, handle)
    files = sim.kit_models() + [netlist, settings, os.path.join(HERE, "pattern_bench.sv")]
    sim.write_file_list(os.path.join(out, "files.f"), files)


# ------------------------------------------------------------------------------
# evaluate
# ------------------------------------------------------------------------------

MISMATCH_LINE = re.compile(r"^MISMATCH (\d+) (\S+) ([01]) (\S+)$", re.M)
PATTERN_LINE = re.compile(r"^PATTERN (\d+) strobes (\d+) masked (\d+) mismatches (\d+)$", re.M)
DONE_LINE = re.compile(r"^DONE patterns (\d+) strobes (\d+) masked (\d+) mismatches (\d+)$", re.M)


def read_run(log):
    """Per-pattern results of one harness run, as far as the log goes."""
    text = open(log, errors="replace").read()
    results = {}
    for number, strobes, masked, mismatches in PATTERN_LINE.findall(text):
        results[int(number)] = {"strobes": int(strobes), "masked": int(masked),
                                "mismatches": int(mismatches), "seen": []}
    for number, kind, expected, seen in MISMATCH_LINE.findall(text):
        results.setdefault(int(number), {"strobes": 0, "masked": 0, "mismatches": 0, "seen": []})
        results[int(number)]["seen"].append((kind, expected, seen))
    done = DONE_LINE.search(text)
    return results, done, "MISMATCH lines end here" in text


def evaluate(arguments):
    try:
        settings = json.load(open(os.path.join(os.path.dirname(arguments.log), "settings.json")))
        results, done, truncated = read_run(arguments.log)
    except (OSError, ValueError) as error:
        print(f"FAIL  {CHECK}: cannot read the run ({error})")
        return 2

    selected = settings["selected"]
    missing = [number for number in selected if number not in results]
    strobes = sum(result["strobes"] for result in results.values())
    masked = sum(result["masked"] for result in results.values())
    mismatches = sum(result["mismatches"] for result in results.values())
    failing = [number for number in selected if results.get(number, {}).get("mismatches")]

    print(f"{'patterns':<12} {len(selected)} of {settings['count']} selected ({describe_blocks(selected)}),"
          f" {len(selected) - len(missing)} compared")
    print(f"{'kinds':<12} {describe_kinds(settings['kinds'])}")
    print(f"{'netlist':<12} {settings['netlist']}")
    print(f"{'strobes':<12} {strobes} compared, {masked} masked")
    print(f"{'mismatches':<12} {mismatches} in {len(failing)} patterns")
    shown = 0
    for number in failing:
        result = results[number]
        print(f"  pattern {number}: {result['mismatches']} mismatches")
        for kind, expected, seen in result["seen"][:8]:
            print(f"    {kind:<24} expected {expected} seen {seen}")
        shown += 1
        if shown == 10:
            print(f"  and {len(failing) - shown} more failing patterns")
            break
    if truncated:
        print(f"  the log lists the first {MISMATCH_LINES} mismatches only")

    if mismatches:
        print(f"FAIL  {CHECK}: {mismatches} mismatches in {len(failing)} of {len(selected)} patterns,"
              f" first in pattern {failing[0] if failing else '?'}")
        return 1
    if arguments.status != 0 or done is None or missing:
        reason = f"the simulation ended with status {arguments.status}" if arguments.status else \
            "the harness gave no done line" if done is None else \
            f"{len(missing)} selected patterns were not compared, first {missing[0]}"
        print(f"FAIL  {CHECK}: {reason}")
        return 2
    if int(done.group(1)) != len(selected) or int(done.group(4)) != 0:
        print(f"FAIL  {CHECK}: the done line disagrees with the pattern lines")
        return 1
    print(f"PASS  {CHECK}: {len(selected)} patterns, {strobes} strobes compared and {masked} masked,"
          f" no mismatch")
    return 0


# ------------------------------------------------------------------------------
# Chain test file
# ------------------------------------------------------------------------------

def write_chain_test(arguments):
    design, cells = read_design(arguments.netlist, arguments.liberty)
    traced, _ = trace_chains(design, cells)
    lengths = {chain: length for chain, (length, _) in traced.items()}
    flush = "".join("1" if bit % 4 >= 2 else "0" for bit in range(SHIFT_CYCLES))
    lines = [
        f"# Generated by scripts/pattern_bench.py chain-test from {arguments.netlist}",
        " ".join(FORMAT),
        f"netlist {arguments.netlist}",
        f"shift_cycles {SHIFT_CYCLES}",
        f"chains {CHAINS}",
    ]
    lines += [f"chain {chain} {lengths[chain]} link_in_data[{chain}] link_out_data[{chain}]" for chain in range(CHAINS)]
    lines.append(f"inputs {len(DRIVEN_PINS)} " + " ".join(DRIVEN_PINS))
    lines.append(f"outputs {len(STROBED_PINS)} " + " ".join(STROBED_PINS))
    lines += [f"hold {pin} {value}" for pin, value in HOLDS.items()]
    lines += ["patterns 1", "pattern 0 chain_test"]
    lines += [f"load {chain} {flush}" for chain in range(CHAINS)]
    # Unload bit j shows the bit loaded at shift edge 874 - L + j
    for chain in range(CHAINS):
        length, inverted = traced[chain]
        unload = flush[SHIFT_CYCLES - length:]
        if inverted:
            unload = unload.translate(str.maketrans("01", "10"))
        unload += "X" * (SHIFT_CYCLES - length)
        lines.append(f"unload {chain} {unload}")
    lines.append("end")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{CHECK}: chain test for chains of {min(lengths.values())} to {max(lengths.values())} flops"
          f" written to {arguments.output}")
    return 0


# ------------------------------------------------------------------------------
# Fault list
# ------------------------------------------------------------------------------

class Fault:
    def __init__(self, fields):
        self.id = int(fields[0])
        self.kind = fields[1]
        self.instance = fields[2]
        self.pin = fields[3]
        self.value = {"sa0": "0", "sa1": "1"}[fields[4]]
        self.representative = int(fields[5])
        self.shift = fields[6] == "1"
        self.pattern = None if fields[7] == "-" else int(fields[7])
        self.count = None if fields[8] == "-" else int(fields[8])
        self.observations = [] if fields[9] == "-" else fields[9].split(",")

    def name(self):
        return f"{self.instance}/{self.pin} sa{self.value}"


def read_faults(path):
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split(" ")
            try:
                if len(fields) != 10 or fields[6] not in ("0", "1"):
                    raise KeyError(line)
                fault = Fault(fields)
            except (KeyError, ValueError):
                raise PatternError(f"{path} line {number}: not a fault line '{line[:80]}'")
            if fault.kind == "DS" and (fault.pattern is None or not fault.count or not fault.observations):
                raise PatternError(f"{path} line {number}: detected fault {fault.id} without pattern,"
                                   f" count or observations")
            faults.append(fault)
    return faults


# ------------------------------------------------------------------------------
# Faulty netlists
# ------------------------------------------------------------------------------

INSTANCE_HEAD = re.compile(r"^ *([A-Za-z_][\w$]*) +(\\\S+ |[A-Za-z_][\w$]*) *\(", re.M)
PIN_HEAD = re.compile(r"\.([A-Za-z_]\w*)\s*\(")


def skip_escaped(text, position):
    while position < len(text) and not text[position].isspace():
        position += 1
    return position


def pin_connections(text, start):
    """Pin connections of the instance whose port list opens at start, as
    pin -> (first, last) character span of the connected expression."""
    connections = {}
    depth = 0
    position = start
    while position < len(text):
        character = text[position]
        if character == "\\":
            position = skip_escaped(text, position)
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                return connections, position
        elif character == "." and depth == 1:
            match = PIN_HEAD.match(text, position)
            if match:
                first = match.end()
                level = 1
                cursor = first
                while level:
                    if text[cursor] == "\\":
                        cursor = skip_escaped(text, cursor)
                        continue
                    level += {"(": 1, ")": -1}.get(text[cursor], 0)
                    cursor += 1
                connections[match.group(1)] = (first, cursor - 1)
                position = cursor
                continue
        position += 1
    raise ValueError("an instance's port list does not close")


class NetlistText:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.heads = {}
        for match in INSTANCE_HEAD.finditer(self.text):
            name = match.group(2).strip().lstrip("\\")
            self.heads[name] = (match.group(1), match.end() - 1)
        self.end = self.text.rfind("endmodule")

    def plant(self, fault, cells):
        """Netlist text with the fault planted, and a line that says what changed."""
        if fault.instance not in self.heads:
            raise ValueError(f"instance {fault.instance} is not in {self.path}")
        master, start = self.heads[fault.instance]
        cell = cells.get(master)
        connections, _ = pin_connections(self.text, start)
        if fault.pin not in connections:
            raise ValueError(f"{master} {fault.instance} has no connection on pin {fault.pin}")
        first, last = connections[fault.pin]
        net = self.text[first:last]
        constant = f"1'b{fault.value}"
        if cell is not None and fault.pin in cell.outputs:
            if not net.strip():
                raise ValueError(f"output {fault.instance}/{fault.pin} drives no net")
            text = self.text[:first] + self.text[last:self.end] + \
                f"assign {net.strip()} = {constant};\n" + self.text[self.end:]
            return text, f"output {fault.pin} of {master} {fault.instance} left open, net {net.strip()} driven to {constant}"
        if cell is None or fault.pin not in cell.inputs:
            raise ValueError(f"{fault.pin} is not a pin of {master}")
        text = self.text[:first] + constant + self.text[last:]
        return text, f"input {fault.pin} of {master} {fault.instance} tied to {constant}, was {net.strip() or 'open'}"


def confirm_input_plant(original, planted_path, fault):
    """The planted netlist differs from the original in that one pin only, so
    the net's other loads still see the net."""
    changed = nl.read_verilog(planted_path)
    before = {instance.name: instance.pins for instance in original.instances}
    after = {instance.name: instance.pins for instance in changed.instances}
    if set(before) != set(after):
        return "the planted netlist has other instances"
    differences = [(name, pin) for name, pins in before.items() for pin in set(pins) | set(after[name])
                   if pins.get(pin) != after[name].get(pin)]
    if differences != [(fault.instance, fault.pin)]:
        return f"the planted netlist differs in {differences[:4]}"
    net = before[fault.instance][fault.pin]
    loads_before = sum(1 for pins in before.values() for value in pins.values() if value == net)
    loads_after = sum(1 for pins in after.values() for value in pins.values() if value == net)
    if loads_after != loads_before - 1:
        return f"net {net} has {loads_after} connections after planting, {loads_before} before"
    return (f"only {fault.instance}/{fault.pin} changed, to {after[fault.instance][fault.pin]};"
            f" net {net} keeps its other {loads_after} connections")


# ------------------------------------------------------------------------------
# Planted-fault check
# ------------------------------------------------------------------------------

class Case:
    def __init__(self, name, fault, selected):
        self.name = name
        self.fault = fault
        self.selected = selected
        self.folder = ""
        self.netlist = ""
        self.note = ""
        self.status = None
        self.seconds = 0.0
        self.verdict = ""
        self.cause = ""


def run_case(case, command):
    started = time.time()
    files = os.path.join(case.folder, "files.f")
    words = [word.replace("@FILES@", files) for word in shlex.split(command)]
    with open(os.path.join(case.folder, "simulation.log"), "w") as log:
        case.status = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT).returncode
    case.seconds = time.time() - started
    return case


def judge(case, good):
    """Compares one planted run with what the fault list names."""
    try:
        results, done, _ = read_run(os.path.join(case.folder, "simulation.log"))
    except OSError as error:
        return "no run", f"cannot read the log ({error})"
    if case.status != 0 or done is None:
        return "no run", f"the simulation ended with status {case.status} and {'a' if done else 'no'} done line"
    missing = [number for number in case.selected if number not in results]
    if missing:
        return "no run", f"pattern {missing[0]} was not compared"

    fault = case.fault
    failing = [number for number in case.selected if results[number]["mismatches"]]
    if fault is None or fault.kind != "DS":
        if failing:
            first = results[failing[0]]
            kind, expected, seen = first["seen"][0]
            return "DIFFERS", (f"fails pattern {failing[0]} with {first['mismatches']} strobes, first {kind}"
                               f" expected {expected} seen {seen}")
        return "agrees", f"no failure in {len(case.selected)} patterns"

    early = [number for number in failing if number < fault.pattern]
    if early:
        first = results[early[0]]
        kind, expected, seen = first["seen"][0]
        cause = f"fails earlier, in pattern {early[0]} ({first['mismatches']} strobes, first {kind} seen {seen})"
        if good.get(early[0], {}).get("mismatches"):
            cause += "; the fault-free netlist fails that pattern too"
        return "DIFFERS", cause
    named = results[fault.pattern]
    seen_list = [kind for kind, _, _ in named["seen"]]
    unknown = [kind for kind, _, seen in named["seen"] if seen not in "01"]
    if not named["mismatches"]:
        return "DIFFERS", f"pattern {fault.pattern} passes, so the bench does not detect the fault there"
    problems = []
    if named["mismatches"] != fault.count:
        problems.append(f"{named['mismatches']} failing strobes, the fault list {fault.count}")
    if seen_list[:32] != fault.observations[:32]:
        extra = [kind for kind in seen_list[:32] if kind not in fault.observations]
        lacking = [kind for kind in fault.observations if kind not in seen_list]
        problems.append("strobes differ" + (f", bench only {','.join(extra[:4])}" if extra else "")
                        + (f", list only {','.join(lacking[:4])}" if lacking else ""))
    if unknown:
        problems.append(f"unknown seen at {len(unknown)} strobes, first {unknown[0]}")
    if good.get(fault.pattern, {}).get("mismatches"):
        problems.append("the fault-free netlist fails this pattern too")
    if problems:
        return "DIFFERS", "; ".join(problems)
    return "agrees", f"fails pattern {fault.pattern} at the {fault.count} named strobes"


def reset_patterns(path):
    """Numbers of the reset patterns, from the pattern lines alone."""
    numbers = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("pattern ") and line.rstrip("\n").endswith(" reset"):
                numbers.add(int(line.split(" ")[1]))
    return numbers


def plant(arguments):
    command = os.environ.get("BENCH_SIMULATION", "")
    if "@FILES@" not in command:
        print(f"FAIL  {CHECK}: BENCH_SIMULATION must hold the simulation command with @FILES@")
        return 2
    patterns = PatternFile(arguments.patterns)
    count = patterns.count
    faults = read_faults(arguments.faults)
    os.makedirs(arguments.out, exist_ok=True)
    random_draw = random.Random(arguments.seed)

    # Fault draw
    detected = [fault for fault in faults if fault.kind == "DS"]
    beyond = [fault for fault in detected if fault.pattern >= count]
    if beyond:
        print(f"FAIL  {CHECK}: fault {beyond[0].id} is named in pattern {beyond[0].pattern}, and"
              f" {arguments.patterns} has {count} patterns, so the two files are not of one run")
        return 2
    shifting = [fault for fault in detected if fault.shift]
    candidates = [fault for fault in detected if not fault.shift]
    reach = arguments.reach
    if arguments.short:
        reach = arguments.short - 1
        candidates = [fault for fault in candidates if fault.pattern <= reach]
    wanted = arguments.short_faults if arguments.short else arguments.detected
    print(f"fault list     {len(faults)} faults, {len(detected)} detected by simulation (DS)")
    print(f"shift faults   {len(shifting)} DS faults with shift 1 are left out: they fail first in a shift,"
          f" which the fault simulator does not model")
    redundant = [fault for fault in faults if fault.kind == "UR"]
    wanted_redundant = 1 if arguments.short else arguments.redundant
    if arguments.pick:
        # Named faults in place of the draw, to look into one disagreement
        by_id = {fault.id: fault for fault in faults}
        picked = [by_id[int(number)] for number in arguments.pick.split(",")]
        chosen = [fault for fault in picked if fault.kind == "DS"]
        chosen_redundant = [fault for fault in picked if fault.kind != "DS"]
    else:
        if len(candidates) < wanted:
            print(f"FAIL  {CHECK}: {len(candidates)} DS faults with shift 0 to draw from, {wanted} wanted")
            return 2
        if len(redundant) < wanted_redundant:
            print(f"FAIL  {CHECK}: {len(redundant)} redundant (UR) faults in the list, {wanted_redundant} wanted")
            return 2
        chosen = sorted(random_draw.sample(candidates, wanted), key=lambda fault: fault.id)
        chosen_redundant = sorted(random_draw.sample(redundant, wanted_redundant), key=lambda fault: fault.id)

        # The reset pattern's faults sit in the fan-in of the clears, so they carry shift 1
        # and need a draw of their own
        if not arguments.short and arguments.reset_faults:
            resets = reset_patterns(arguments.patterns)
            pool = [fault for fault in detected if fault.pattern in resets]
            print(f"reset faults   {len(pool)} DS faults named in the reset patterns {sorted(resets)}")
            if len(pool) < arguments.reset_faults:
                print(f"FAIL  {CHECK}: {len(pool)} faults named in a reset pattern, {arguments.reset_faults} wanted")
                return 2
            chosen = sorted(chosen + random_draw.sample(pool, arguments.reset_faults), key=lambda fault: fault.id)

    # Pattern ranges: from pattern 0 up to the named pattern, or a block
    # before it when that pattern lies beyond the reach
    cases = []
    first_block = list(range(min(count, (reach if arguments.short else 63) + 1)))
    for fault in chosen:
        if fault.pattern <= reach:
            selected = list(range(fault.pattern + 1))
        else:
            selected = list(range(max(0, fault.pattern - arguments.block + 1), fault.pattern + 1))
        cases.append(Case(f"fault_{fault.id}", fault, selected))
    for fault in chosen_redundant:
        cases.append(Case(f"redundant_{fault.id}", fault, first_block))
    for case in cases:
        if case.selected[0] > 0:
            print(f"block start    fault {case.fault.id} is named in pattern {case.fault.pattern}, past pattern"
                  f" {reach}, so its run starts at pattern {case.selected[0]} with an unchecked load")
    union = sorted(set(first_block).union(*(case.selected for case in cases)))
    good = Case("fault_free", None, union)

    # Shift flags on the scan path, which the netlist shows without simulation
    original, cells = read_design(arguments.netlist, arguments.liberty)
    _, scan_path = trace_chains(original, cells)
    problems = []
    unflagged = [fault for fault in faults if (fault.instance, fault.pin) in scan_path and not fault.shift]
    print(f"shift flags    {len(unflagged)} faults on the traced scan paths ({len(scan_path)} pins) carry shift 0")
    if unflagged:
        for fault in unflagged[:6]:
            print(f"               {fault.id} {fault.kind} {fault.name()} named in pattern {fault.pattern}")
        problems.append(f"{len(unflagged)} faults on a scan path carry shift 0, first {unflagged[0].id}"
                        f" ({unflagged[0].name()})")

    # Planting
    source = NetlistText(arguments.netlist)
    confirmed = {}
    for case in cases + [good]:
        case.folder = os.path.join(os.path.abspath(arguments.out), case.name)
        os.makedirs(case.folder, exist_ok=True)
        netlist_path = arguments.netlist
        if case.fault is not None:
            try:
                text, case.note = source.plant(case.fault, cells)
            except ValueError as error:
                case.verdict, case.cause = "DIFFERS", f"cannot plant: {error}"
                continue
            netlist_path = os.path.join(case.folder, "netlist.v")
            with open(netlist_path, "w") as handle:
                handle.write(text)
            pin_kind = "input" if case.note.startswith("input") else "output"
            if pin_kind == "input" and "input" not in confirmed:
                confirmed["input"] = confirm_input_plant(original, netlist_path, case.fault)
                print(f"plant check    {confirmed['input']}")
                if not confirmed["input"].startswith("only"):
                    problems.append(confirmed["input"])
        case.netlist = netlist_path
    if "input" not in confirmed:
        problems.append("no input-pin fault was planted, so the planting was not confirmed")

    # One pass over the pattern file for every run's memory files
    needed = set(union)
    kept = {pattern.number: pattern for pattern in patterns.patterns() if pattern.number in needed}
    for case in [good] + cases:
        if not case.verdict:
            write_bench(case.folder, case.netlist, arguments.patterns, patterns,
                        [kept[number] for number in case.selected])

    # Runs, side by side
    runnable = [case for case in [good] + cases if not case.verdict]
    print(f"runs           {len(runnable)} simulations, {arguments.threads} at a time")
    started = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        list(pool.map(lambda case: run_case(case, command), runnable))
    print(f"run time       {time.time() - started:.0f} s")

    good.verdict, good.cause = judge(good, {})
    good_results = {}
    if good.verdict != "no run":
        good_results = read_run(os.path.join(good.folder, "simulation.log"))[0]
    for case in cases:
        if not case.verdict:
            case.verdict, case.cause = judge(case, good_results)

    print()
    print(f"{'case':<16} {'class':<5} {'patterns':<11} {'named':>6} {'count':>6} {'time':>6}  result")
    for case in [good] + cases:
        fault = case.fault
        named = "-" if fault is None or fault.pattern is None else str(fault.pattern)
        expected = "-" if fault is None or fault.count is None else str(fault.count)
        label = "free" if fault is None else fault.kind
        print(f"{case.name:<16} {label:<5} {describe_blocks(case.selected):<11} {named:>6} {expected:>6}"
              f" {case.seconds:>5.0f}s  {case.verdict}: {case.cause}")
        if fault is not None:
            print(f"{'':<16} {fault.name()}")
    print()

    unrun = [case for case in [good] + cases if case.verdict == "no run"]
    differing = [case for case in [good] + cases if case.verdict == "DIFFERS"]
    detected_agree = sum(1 for case in cases if case.fault.kind == "DS" and case.verdict == "agrees")
    summary = (f"{detected_agree} of {len(chosen)} detected faults fail as named,"
               f" {sum(1 for case in cases if case.fault.kind != 'DS' and case.verdict == 'agrees')}"
               f" of {len(chosen_redundant)} redundant faults pass, fault-free netlist {good.verdict}")
    if differing or problems:
        for problem in problems:
            print(f"problem: {problem}")
        print(f"FAIL  {CHECK} planted faults: {summary}")
        return 1
    if unrun:
        print(f"FAIL  {CHECK} planted faults: {len(unrun)} runs did not complete, first {unrun[0].name}")
        return 2
    print(f"PASS  {CHECK} planted faults: {summary}")
    return 0


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("prepare")
    step.add_argument("--out", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--patterns", required=True)
    step.add_argument("--select", default="", help="patterns run besides the first 64 and last 16")
    step.add_argument("--only", default="", help="exactly these patterns")
    step.add_argument("--liberty", action="append", default=[])
    step.set_defaults(run=prepare)

    step = steps.add_parser("evaluate")
    step.add_argument("--log", required=True)
    step.add_argument("--status", type=int, required=True)
    step.set_defaults(run=evaluate)

    step = steps.add_parser("chain-test")
    step.add_argument("--netlist", required=True)
    step.add_argument("--output", required=True)
    step.add_argument("--liberty", action="append", required=True)
    step.set_defaults(run=write_chain_test)

    step = steps.add_parser("plant")
    step.add_argument("--out", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--patterns", required=True)
    step.add_argument("--faults", required=True)
    step.add_argument("--liberty", action="append", required=True)
    step.add_argument("--seed", type=int, default=1)
    step.add_argument("--detected", type=int, default=20)
    step.add_argument("--redundant", type=int, default=2)
    step.add_argument("--reset-faults", type=int, default=2, help="detected faults drawn from the reset patterns")
    step.add_argument("--reach", type=int, default=128, help="last pattern run from pattern 0")
    step.add_argument("--block", type=int, default=32, help="patterns run up to a named pattern past the reach")
    step.add_argument("--short", type=int, default=0, help="patterns of the short run, 0 for the full check")
    step.add_argument("--short-faults", type=int, default=4)
    step.add_argument("--threads", type=int, default=4)
    step.add_argument("--pick", default="", help="fault ids run in place of the draw")
    step.set_defaults(run=plant)

    arguments = parser.parse_args()
    if arguments.step == "evaluate":
        return evaluate(arguments)
    try:
        return arguments.run(arguments)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL  {CHECK}: cannot {arguments.step.replace('-', ' ')} ({error})")
        return 2


if __name__ == "__main__":
    sys.exit(main())
