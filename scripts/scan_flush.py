#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_flush.py    Shift simulation through all 16 scan chains
# ------------------------------------------------------------------------------

import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl
import simulation_files as sim

HERE = os.path.dirname(os.path.abspath(__file__))
CHAINS = 16
MARGIN = 32


def scan_bit(cycle, chain, flush):
    if cycle < flush:
        return "1" if cycle % 4 >= 2 else "0"
    return "1" if cycle == flush + chain else "0"


def prepare(arguments):
    flops = arguments.flops
    if flops is None:
        cells = {}
        for path in arguments.liberty:
            nl.read_liberty(path, cells)
        design = nl.read_verilog(arguments.netlist)
        flops = sum(1 for instance in design.instances
                    if instance.master in cells and cells[instance.master].flop_clock)
    if flops == 0:
        raise ValueError(f"no flip-flop in {arguments.netlist}")

    # The flush must outlast the longest chain; equal chains are about
    # flops / 16 long, and a chain up to twice that is still measured.
    flush = 2 * math.ceil(flops / CHAINS) + MARGIN
    markers = flush + CHAINS + MARGIN
    os.makedirs(arguments.out, exist_ok=True)
    settings = os.path.join(arguments.out, "settings.sv")
    with open(settings, "w") as handle:
        handle.write("package scan_flush_settings;\n")
        handle.write(f"  localparam int FLUSH_CYCLES  = {flush};\n")
        handle.write(f"  localparam int MARKER_CYCLES = {markers};\n")
        handle.write("endpackage\n")
    with open(os.path.join(arguments.out, "settings.json"), "w") as handle:
        json.dump({"netlist": arguments.netlist, "flops": flops, "flush": flush, "markers": markers}, handle)
    files = sim.kit_models() + [arguments.netlist, settings, os.path.join(HERE, "scan_flush.sv")]
    sim.write_file_list(os.path.join(arguments.out, "files.f"), files)
    return 0


def measure(outputs, chain, flush):
    # Length is the delay that maps every input bit onto the output
    cycles = len(outputs)
    inputs = [scan_bit(cycle, chain, flush) for cycle in range(cycles)]
    fits = []
    for delay in range(0, flush + 1):
        if all(outputs[cycle] == inputs[cycle - delay] for cycle in range(delay, cycles)):
            fits.append(delay)
    return fits


def evaluate(arguments):
    try:
        settings = json.load(open(os.path.join(os.path.dirname(arguments.log), "settings.json")))
        text = open(arguments.log).read()
    except (OSError, ValueError) as error:
        print(f"FAIL  scan_flush: cannot read the run ({error})")
        return 2

    problems = []
    if arguments.status != 0:
        problems.append(f"the simulation ended with status {arguments.status}")
    rows = re.findall(r"^SCAN (\d+) ([01xzXZ]{16})$", text, re.M)
    cycles = settings["flush"] + settings["markers"]
    if "SCAN done" not in text or len(rows) != cycles:
        problems.append(f"{len(rows)} of {cycles} shift cycles recorded")
        rows = []

    lengths = []
    if rows:
        print(f"{'chain':>5} {'length':>7}  result")
        for chain in range(CHAINS):
            outputs = [value[CHAINS - 1 - chain].lower() for _, value in rows]
            fits = measure(outputs, chain, settings["flush"])
            if len(fits) == 1:
                length = fits[0] + 1
                lengths.append(length)
                print(f"{chain:>5} {length:>7}  0011 flush and marker shifted out intact")
                continue
            unknown = sum(1 for bit in outputs[settings["flush"]:] if bit not in "01")
            nominal = round(settings["flops"] / CHAINS)
            inputs = [scan_bit(cycle, chain, settings["flush"]) for cycle in range(cycles)]
            wrong = [cycle for cycle in range(nominal - 1, cycles)
                     if outputs[cycle] != inputs[cycle - nominal + 1]]
            detail = f"{unknown} unknown bits after the flush"
            if wrong:
                detail += f", first differs from a {nominal}-flop chain at cycle {wrong[0]}"
            print(f"{chain:>5} {'?':>7}  broken: {detail}")
            problems.append(f"chain {chain} does not shift intact")

    print()
    if rows and len(lengths) == CHAINS:
        total = sum(lengths)
        print(f"chain lengths {min(lengths)} to {max(lengths)}, {total} in all;"
              f" {settings['flops']} flip-flops in {settings['netlist']}")
        if total != settings["flops"]:
            problems.append(f"the chains hold {total} flip-flops of {settings['flops']}")
        if max(lengths) - min(lengths) > 1:
            problems.append(f"chain lengths differ by {max(lengths) - min(lengths)}")
    if problems:
        print("FAIL  scan_flush: " + "; ".join(problems))
        return 1
    print(f"PASS  scan_flush: {CHAINS} chains of {min(lengths)} to {max(lengths)} flip-flops shift"
          f" 0011 and a marker from link_in_data to link_out_data intact")
    return 0


def prepare_options(step):
    step.add_argument("--netlist", required=True)
    step.add_argument("--liberty", action="append", default=[])
    step.add_argument("--flops", type=int)


if __name__ == "__main__":
    sys.exit(sim.run_steps("scan_flush", prepare, evaluate, prepare_options))
