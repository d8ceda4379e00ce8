#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_power.py    Power and static drop reports of the package
# ------------------------------------------------------------------------------

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_ratios as ratios

CORNER = "typ_1p20V_25C"
RAILS = ("VDD", "VSS")
DROP_LIMIT_PCT = 2.0
DROP_POWER_SCALE = 1.25


def fail(message):
    print(f"handoff_power: {message}")
    return 1


def window(folder, workload):
    path = os.path.join(folder, f"{workload}.netlist.log")
    found = ratios.power_window(open(path).read())
    if not found:
        raise ValueError(f"{path} gives no power window")
    return float(found[0]), float(found[1])


# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

def power_report(folder, note):
    lines = ["Kerrville-XPT power by workload", note, "",
             f"Power of each workload at the typical corner ({CORNER}), with extracted parasitics and",
             "propagated clocks, from the activity of the final netlist over the window given.", "",
             f"{'workload':<13} {'window (ns)':>25} {'cells':>9} {'clock':>9} {'SRAMs':>9} {'core':>9}"
             f" {'pads':>9} {'total':>9}",
             f"{'':<13} {'':>25} {'(mW)':>9} {'(mW)':>9} {'(mW)':>9} {'(mW)':>9} {'(mW)':>9} {'(mW)':>9}"]
    cores = {}
    for workload in ratios.WORKLOADS:
        groups = ratios.read_groups(folder, workload)
        start, end = window(folder, workload)
        cells = groups["Sequential"] + groups["Combinational"]
        pads = groups.get("Pad", 0.0)
        cores[workload] = groups["Total"] - pads
        lines.append(f"{workload:<13} {f'{start:.1f} to {end:.1f}':>25} {1e3 * cells:>9.3f}"
                     f" {1e3 * groups['Clock']:>9.3f} {1e3 * groups['Macro']:>9.3f}"
                     f" {1e3 * cores[workload]:>9.3f} {1e3 * pads:>9.3f} {1e3 * groups['Total']:>9.3f}")
    lines += ["", "Cells are the sequential and combinational standard cells, clock the clock tree's",
              "buffers and gates, and core the cells, clock and SRAMs together. Pads are the kit's",
              "Liberty figure for each pad, nearly all of it the output drivers on IOVDD."]
    return lines, cores


# ------------------------------------------------------------------------------
# Static drop
# ------------------------------------------------------------------------------

def rail_drop(folder, workload, rail):
    stem = os.path.join(folder, f"{workload}.{rail}")
    with open(f"{stem}.sources") as handle:
        supplies = {float(row[3]) for row in csv.reader(handle) if row}
    if len(supplies) != 1:
        raise ValueError(f"{stem}.sources gives no single supply voltage")
    supply = supplies.pop()
    with open(f"{stem}.voltage.csv") as handle:
        volts = [float(row["Voltage"]) for row in csv.DictReader(handle)]
    if not volts:
        raise ValueError(f"{stem}.voltage.csv holds no voltage")
    drops = [abs(supply - value) for value in volts]
    return supply, max(drops), sum(drops) / len(drops), len(volts)


def drop_report(folder, note, cores):
    nominal = rail_drop(folder, "full_load", "VDD")[0]
    with open(os.path.join(folder, "full_load.VDD.sources")) as handle:
        pads = sum(1 for line in handle if line.strip())
    lines = ["Kerrville-XPT static drop of the core rails", note, "",
             f"Worst static drop of each core rail, fed at its {pads} core supply pads, at the power of",
             f"each workload without the pads (typical corner, {CORNER}).", "",
             f"{'workload':<13} {'rail':<5} {'core (mW)':>10} {'worst (mV)':>11} {'worst (%)':>10}"
             f" {'mean (mV)':>10} {'pins':>8}"]
    worst = {}
    for workload in ratios.WORKLOADS:
        for rail in RAILS:
            _, drop, mean, pins = rail_drop(folder, workload, rail)
            worst[(workload, rail)] = drop
            lines.append(f"{workload:<13} {rail:<5} {1e3 * cores[workload]:>10.3f} {1e3 * drop:>11.3f}"
                         f" {100.0 * drop / nominal:>10.3f} {1e3 * mean:>10.3f} {pins:>8}")
    lines += ["", f"Full load at {DROP_POWER_SCALE} times its power, against the limit of {DROP_LIMIT_PCT}%"
              " of the supply. Static drop", "scales with current, so the drop is the full-load figure times"
              f" {DROP_POWER_SCALE}.", ""]
    verdicts = []
    for rail in RAILS:
        scaled = DROP_POWER_SCALE * worst[("full_load", rail)]
        percent = 100.0 * scaled / nominal
        verdict = "met" if percent <= DROP_LIMIT_PCT else "missed"
        verdicts.append(verdict)
        lines.append(f"{rail:<5} {1e3 * scaled:8.3f} mV  {percent:6.3f}%  (at most {DROP_LIMIT_PCT}%)  {verdict}")
    return lines, verdicts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--drop", required=True)
    parser.add_argument("--note", required=True)
    arguments = parser.parse_args()
    try:
        power_lines, cores = power_report(arguments.folder, arguments.note)
        drop_lines, verdicts = drop_report(arguments.folder, arguments.note, cores)
    except (OSError, ValueError, KeyError) as error:
        return fail(f"cannot read the workloads' analysis ({error})")
    with open(arguments.power, "w") as handle:
        handle.write("\n".join(power_lines) + "\n")
    with open(arguments.drop, "w") as handle:
        handle.write("\n".join(drop_lines) + "\n")
    print("\n".join(power_lines[3:]))
    print("\n".join(drop_lines[3:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
