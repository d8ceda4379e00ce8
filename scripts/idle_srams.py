#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# idle_srams.py    No SRAM enabled in the idle workload
# ------------------------------------------------------------------------------

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulation_files as sim

MACRO_COUNT = 11
HERE = os.path.dirname(os.path.abspath(__file__))

# core_ready rises when the clearing sweep after reset has ended.
SWEEP_DONE_RTL = "kerrville_xpt_tb.dut.u_core.u_core_sequencer.core_ready"
SWEEP_DONE_NETLIST = "kerrville_xpt_tb.dut.\\u_core.u_core_sequencer.core_ready "


def prepare(arguments):
    probe = os.path.join(arguments.out, "probe.sv")
    os.makedirs(arguments.out, exist_ok=True)
    path = SWEEP_DONE_NETLIST if arguments.netlist else SWEEP_DONE_RTL
    with open(probe, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        handle.write("module idle_srams_probe;\n")
        handle.write(f"  wire sweep_done = {path};\n")
        handle.write("endmodule\n")
    files = sim.kit_models() + sim.design_files(arguments.netlist) + sim.bench_files()
    files += [os.path.join(HERE, "idle_srams_monitor.sv"), probe] + arguments.extra
    sim.write_file_list(os.path.join(arguments.out, "files.f"), files)
    return 0


def evaluate(arguments):
    try:
        text = open(arguments.log).read()
    except OSError:
        print(f"FAIL  idle_srams: no simulation log {arguments.log}")
        return 2

    macros = re.findall(r"IDLE_SRAMS macro (\S+) sweep (\d+) armed (\d+) enabled (\d+)", text)
    bench = re.search(r"BENCH (PASS|FAIL.*)", text)
    problems = []
    if arguments.status != 0:
        problems.append(f"the simulation ended with status {arguments.status}")
    if not bench:
        problems.append("the idle run did not finish")
    elif bench.group(1) != "PASS":
        problems.append(f"the idle run failed ({bench.group(1)})")
    if len(macros) != MACRO_COUNT:
        problems.append(f"{len(macros)} macros monitored, {MACRO_COUNT} expected")

    print(f"{'macro':<64} {'sweep':>6} {'after':>7} {'enabled':>8}")
    enabled_total = 0
    for name, sweep, armed, enabled in macros:
        name = re.sub(r"^kerrville_xpt_tb\.dut\.|\.u_idle_srams_monitor$", "", name.replace("\\", ""))
        print(f"{name:<64} {sweep:>6} {armed:>7} {enabled:>8}")
        enabled_total += int(enabled)
        if int(armed) == 0:
            problems.append(f"{name} saw no cycle after the sweep")
    for line in re.findall(r"IDLE_SRAMS enabled .*", text):
        print(line)
    # The sweep clears maps, route tables and mirror, not the sample banks;
    # an enable seen there shows that the monitors watch the macros.
    if macros and not any(int(sweep) for _, sweep, _, _ in macros):
        problems.append("no macro was seen enabled in the clearing sweep")
    if enabled_total:
        problems.append(f"{enabled_total} macro cycles enabled after the sweep")

    print()
    if problems:
        print("FAIL  idle_srams: " + "; ".join(problems))
        return 1
    cycles = sum(int(armed) for _, _, armed, _ in macros) // max(len(macros), 1)
    print(f"PASS  idle_srams: all {MACRO_COUNT} macros disabled (A_MEN and A_BIST_MEN 0) for"
          f" {cycles} core cycles after the clearing sweep of the idle run")
    return 0


def prepare_options(step):
    step.add_argument("--netlist")
    step.add_argument("--extra", action="append", default=[])


if __name__ == "__main__":
    sys.exit(sim.run_steps("idle_srams", prepare, evaluate, prepare_options))
