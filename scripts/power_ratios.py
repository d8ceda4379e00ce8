#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_ratios.py    Idle and quarter-load power against full load
# ------------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl
import simulation_files as sim

HERE = os.path.dirname(os.path.abspath(__file__))
WORKLOADS = ("full_load", "quarter_load", "idle")
IDLE_LIMIT = 0.15
QUARTER_LIMIT = 0.40
COVERAGE = 0.95
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock")


def say_fail(message, status=2):
    print(f"FAIL  power_ratios: {message}")
    return status


# ------------------------------------------------------------------------------
# Steps before the power analysis
# ------------------------------------------------------------------------------

def prepare(arguments):
    bench = sim.bench_files()
    sim.write_file_list(os.path.join(arguments.out, "rtl.f"),
                        sim.kit_models() + sim.design_files() + bench)
    sim.write_file_list(os.path.join(arguments.out, "netlist.f"),
                        sim.kit_models() + [arguments.netlist] + bench
                        + [os.path.join(HERE, "power_window.sv")])
    return 0


def window(arguments):
    # Start of the bench's power window in picoseconds, from the RTL run
    try:
        text = open(arguments.log).read()
    except OSError:
        return say_fail(f"no log {arguments.log}")
    start = re.search(r"FIGURE power_from_ns (\d+)", text)
    end = re.search(r"FIGURE power_to_ns (\d+)", text)
    if "BENCH PASS" not in text or not start or not end:
        return say_fail(f"the RTL run in {arguments.log} did not pass or gave no power window")
    print(int(start.group(1)) * 1000)
    return 0


def pins(arguments):
    # Moves each net's activity onto the output pin that drives it, which is
    # where the power analysis looks for it.
    cells = {}
    for path in arguments.liberty:
        nl.read_liberty(path, cells)
    design = nl.read_verilog(arguments.netlist)
    drivers = nl.Drivers(design, cells)
    text = open(arguments.saif).read()
    log = open(arguments.log).read()

    window = power_window(log)
    if re.search(r"^ERROR", log, re.M):
        return say_fail(f"the bench reported errors in the netlist run ({arguments.log})")
    if not window:
        return say_fail(f"the netlist run in {arguments.log} did not reach the end of its power window")
    if abs(float(window[0]) * 1000.0 - arguments.start) > 1000.0:
        return say_fail(f"the netlist run's window starts at {window[0]} ns, the RTL run's at"
                        f" {arguments.start / 1000.0:.0f} ns")

    duration = re.search(r"\(DURATION (\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE ([^)]*)\)", text)
    entries = re.findall(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\))\)$", text, re.M)
    if not duration or not entries:
        return say_fail(f"{arguments.saif} holds no activity")

    ports = []
    by_instance = {}
    for name, values in entries:
        net = name.replace("\\", "")
        if design.ports.get(net):
            ports.append((net, values))
        found = drivers.driver.get(net)
        if found:
            instance, pin = found
            by_instance.setdefault(instance.name, []).append((pin, values))

    driven = len(drivers.driver)
    annotated = sum(len(entries) for entries in by_instance.values())
    with open(arguments.out, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        handle.write(f"(TIMESCALE {timescale.group(1) if timescale else '1 ps'})\n")
        handle.write(f"(DURATION {duration.group(1)})\n(INSTANCE kerrville_xpt_tb\n(INSTANCE dut\n(NET\n")
        for net, values in ports:
            handle.write(f"({net} {values})\n")
        handle.write(")\n")
        for instance, entries in by_instance.items():
            handle.write(f"(INSTANCE {instance}\n(PORT\n")
            for pin, values in entries:
                handle.write(f"({pin} {values})\n")
            handle.write("))\n")
        handle.write(")\n)\n)\n")

    coverage = annotated / driven if driven else 0.0
    print(f"{arguments.saif}: {annotated} of {driven} driven nets have activity ({100.0 * coverage:.1f}%),"
          f" window {window[0]} to {window[1]} ns")
    if coverage < COVERAGE:
        return say_fail(f"only {100.0 * coverage:.1f}% of the driven nets have activity")
    return 0


# ------------------------------------------------------------------------------
# Reports of a workload
# ------------------------------------------------------------------------------

def power_window(text):
    # Start and end of the activity window in ns, as the netlist run prints them
    start = re.search(r"POWER_WINDOW from (\S+)", text)
    end = re.search(r"POWER_WINDOW to (\S+)", text)
    return (start.group(1), end.group(1)) if start and end else None


def read_groups(folder, workload):
    # Total power in watts by cell group
    path = os.path.join(folder, f"{workload}.power.json")
    try:
        report = json.load(open(path))
        groups = {group: float(report[group]["total"]) for group in report}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ValueError(f"cannot read the {workload} power report {path} ({error})")
    missing = [group for group in STANDARD_GROUPS + ("Macro", "Total") if group not in groups]
    if missing:
        raise ValueError(f"the {workload} report has no {', '.join(missing)} group")
    return groups


# ------------------------------------------------------------------------------
# Ratios
# ------------------------------------------------------------------------------

def unit_power(folder):
    # Power by top-level unit, where the instance reports exist; pads left out
    units = {}
    for workload in WORKLOADS:
        path = os.path.join(folder, f"{workload}.instances.json")
        if not os.path.isfile(path):
            return {}
        for entry in json.load(open(path)):
            name = entry["name"]
            if re.match(r"pad_[nesw]_\d+$", name) or re.match(r"bond", name):
                continue
            # Synthesis names only registers by their RTL path; other cells
            # carry a bare number and are pooled.
            unit = nl.unit_of(name) if "." in name else "(cells named by synthesis)"
            unit = re.sub(r"_\d\d$", "_NN", unit)
            units.setdefault(unit, {}).setdefault(workload, 0.0)
            units[unit][workload] += float(entry["total"])
    return units


def evaluate(arguments):
    power = {}
    for workload in WORKLOADS:
        try:
            groups = read_groups(arguments.folder, workload)
        except ValueError as error:
            return say_fail(str(error))
        standard = sum(groups[group] for group in STANDARD_GROUPS)
        core = groups["Total"] - groups.get("Pad", 0.0)
        power[workload] = {"standard": standard, "macro": groups["Macro"], "core": core,
                           "pad": groups.get("Pad", 0.0)}

    note = " (estimate: no extracted parasitics)" if arguments.estimate else ""
    print(f"{'workload':<14} {'cells (mW)':>11} {'SRAMs (mW)':>11} {'core (mW)':>10} {'pads (mW)':>10}")
    for workload in WORKLOADS:
        figures = power[workload]
        print(f"{workload:<14} {1e3 * figures['standard']:>11.3f} {1e3 * figures['macro']:>11.3f}"
              f" {1e3 * figures['core']:>10.3f} {1e3 * figures['pad']:>10.3f}")
    print()

    units = unit_power(arguments.folder)
    if units:
        print(f"{'unit (cells and SRAMs, mW)':<34}" + "".join(f" {workload:>13}" for workload in WORKLOADS))
        for unit in sorted(units, key=lambda name: -units[name].get("full_load", 0.0)):
            print(f"{unit:<34}" + "".join(f" {1e3 * units[unit].get(workload, 0.0):>13.3f}"
                                          for workload in WORKLOADS))
        print()

    full = power["full_load"]
    if full["standard"] <= 0.0 or full["core"] <= 0.0:
        return say_fail("full-load power is zero")
    idle_ratio = power["idle"]["standard"] / full["standard"]
    quarter_ratio = power["quarter_load"]["core"] / full["core"]
    idle_pass = idle_ratio <= IDLE_LIMIT
    quarter_pass = quarter_ratio <= QUARTER_LIMIT
    print(f"idle standard-cell power       {100.0 * idle_ratio:6.1f}% of full load"
          f" (at most {100.0 * IDLE_LIMIT:.0f}%)  {'met' if idle_pass else 'missed'}")
    print(f"quarter-load core power        {100.0 * quarter_ratio:6.1f}% of full load"
          f" (at most {100.0 * QUARTER_LIMIT:.0f}%)  {'met' if quarter_pass else 'missed'}")
    print()
    verdict = "PASS" if idle_pass and quarter_pass else "FAIL"
    print(f"{verdict}  power_ratios: idle {100.0 * idle_ratio:.1f}% (cells), quarter load"
          f" {100.0 * quarter_ratio:.1f}% (core){note}")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare")
    step.add_argument("--out", required=True)
    step.add_argument("--netlist", required=True)
    step = steps.add_parser("window")
    step.add_argument("--log", required=True)
    step = steps.add_parser("pins")
    step.add_argument("--netlist", required=True)
    step.add_argument("--liberty", action="append", default=[])
    step.add_argument("--saif", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--start", type=float, required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("evaluate")
    step.add_argument("--folder", required=True)
    step.add_argument("--estimate", action="store_true")
    arguments = parser.parse_args()
    try:
        return {"prepare": prepare, "window": window, "pins": pins, "evaluate": evaluate}[arguments.step](arguments)
    except (OSError, KeyError, ValueError) as error:
        return say_fail(f"the {arguments.step} step cannot run ({error})")


if __name__ == "__main__":
    sys.exit(main())
