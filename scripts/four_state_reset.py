#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# four_state_reset.py    No unknown control output after reset
# ------------------------------------------------------------------------------

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulation_files as sim

HERE = os.path.dirname(os.path.abspath(__file__))
ID_VALUE = "4b585054"


def prepare(arguments):
    files = sim.kit_models() + sim.design_files(arguments.netlist)
    files += [os.path.join(HERE, "four_state_reset.sv")] + arguments.extra
    sim.write_file_list(os.path.join(arguments.out, "files.f"), files)
    return 0


def evaluate(arguments):
    try:
        text = open(arguments.log).read()
    except OSError:
        print(f"FAIL  four_state_reset: no simulation log {arguments.log}")
        return 2

    problems = []
    if arguments.status != 0:
        problems.append(f"the simulation ended with status {arguments.status}")
    summary = re.search(r"FOUR_STATE summary start (\S+) ready (\S+) samples (\d+) unknown (\d+) reads (\d+)"
                        r" unknown_reads (\d+)(?: id (\S+))?", text)
    first_seen = {}
    for what, value, time in re.findall(r"FOUR_STATE unknown (.+?) = (\S+) at (\S+) ns", text):
        first_seen.setdefault(what, (value, time))
    for what, (value, time) in first_seen.items():
        print(f"unknown: {what} = {value.lstrip('0') or '0'} first at {time} ns")
    if not summary:
        problems.append("the harness gave no summary")
    else:
        start, ready, samples, unknowns, reads, unknown_reads, identity = summary.groups()
        if start != "1":
            problems.append("the outputs were known before rst_n, so the start was not unknown")
        if ready == "no":
            problems.append("SPI_STATUS never showed core and link ready after rst_n")
        else:
            print(f"core and link ready at {float(ready) / 1000.0:.1f} us; {samples} output samples,"
                  f" {reads} SPI reads")
            if int(samples) == 0:
                problems.append("no output was sampled")
            if identity is None or identity.lower() != ID_VALUE:
                problems.append(f"ID read {identity}, not {ID_VALUE}")
        if int(unknowns):
            problems.append(f"{unknowns} unknown or undriven samples of control outputs")
        if int(unknown_reads):
            problems.append(f"{unknown_reads} SPI reads with unknown nibbles")

    print()
    if problems:
        print("FAIL  four_state_reset: " + "; ".join(problems))
        return 1
    print("PASS  four_state_reset: irq, spi_io, link_out_fs, link_out_data and link_out_clk known"
          " from the end of the clearing sweep for two frames, from unknown flops and memories")
    return 0


def prepare_options(step):
    step.add_argument("--netlist")
    step.add_argument("--extra", action="append", default=[])


if __name__ == "__main__":
    sys.exit(sim.run_steps("four_state_reset", prepare, evaluate, prepare_options))
