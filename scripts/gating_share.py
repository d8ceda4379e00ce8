#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gating_share.py    Share of flip-flops clocked through a clock gate
# ------------------------------------------------------------------------------

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

TARGET = 0.90


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--target", type=float, default=TARGET)
    arguments = parser.parse_args()

    try:
        cells = {}
        for path in arguments.liberty:
            nl.read_liberty(path, cells)
        design = nl.read_verilog(arguments.netlist)
    except OSError as error:
        print(f"FAIL  gating_share: cannot read {error.filename}")
        return 2

    flop_cells = {name for name, cell in cells.items() if cell.flop_clock}
    gate_cells = {name for name, cell in cells.items() if cell.clock_gate}
    # Pad fillers, corners and bond pads connect nothing; macros are not traced
    missing = sorted({instance.master for instance in design.instances
                      if instance.pins and instance.master not in cells
                      and not instance.master.startswith("RM_IHPSG13")})
    if missing:
        print(f"FAIL  gating_share: no Liberty for {', '.join(missing[:5])}")
        return 2
    if not flop_cells or not gate_cells:
        print("FAIL  gating_share: the Liberty files name no flip-flop or no clock gate cell")
        return 2

    drivers = nl.Drivers(design, cells)
    known = {}

    # Walks from a clock pin to its root port; mux select from test_mode
    # is taken as in functional mode (input A0).
    def trace(net):
        path = []
        gates = 0
        root = None
        for _ in range(100):
            if net in known:
                upstream, root = known[net]
                gates += upstream
                break
            path.append((net, gates))
            kind, found = drivers.source(net)
            if kind == "port":
                root = found
                break
            if kind != "cell":
                root = f"({kind})"
                break
            cell = cells[found.master]
            if cell.clock_gate:
                gates += 1
                net = found.pins.get(cell.gate_clock_pin, "")
                continue
            select = found.pins.get("S")
            if select is not None and "A0" in found.pins:
                select_kind, select_root = drivers.source(select)
                if select_kind == "port" and select_root == "test_mode":
                    net = found.pins["A0"]
                    continue
            root = f"({found.master} {found.name})"
            break
        for step_net, gates_below in path:
            known[step_net] = (gates - gates_below, root)
        return gates > 0, root

    by_domain = defaultdict(lambda: [0, 0])
    by_unit = defaultdict(lambda: [0, 0])
    total = [0, 0]
    for instance in design.instances:
        if instance.master not in flop_cells:
            continue
        clock_net = instance.pins.get(cells[instance.master].flop_clock, "")
        gated, root = trace(clock_net)
        for table in (by_domain[root], by_unit[nl.unit_of(instance.name)], total):
            table[0] += 1
            table[1] += int(gated)

    if total[0] == 0:
        print(f"FAIL  gating_share: no flip-flop found in {arguments.netlist}")
        return 2

    gates = sum(1 for instance in design.instances if instance.master in gate_cells)
    print(f"netlist {arguments.netlist}: {total[0]} flip-flops, {gates} clock gates")
    print()
    print(f"{'clock root':<34} {'flops':>7} {'gated':>7} {'share':>7}")
    for root, (count, gated) in sorted(by_domain.items(), key=lambda item: -item[1][0]):
        print(f"{root:<34} {count:>7} {gated:>7} {100.0 * gated / count:>6.1f}%")
    print()
    print(f"{'unit':<34} {'flops':>7} {'gated':>7} {'share':>7}")
    for unit, (count, gated) in sorted(by_unit.items()):
        print(f"{unit:<34} {count:>7} {gated:>7} {100.0 * gated / count:>6.1f}%")
    print()

    share = total[1] / total[0]
    verdict = "PASS" if share >= arguments.target else "FAIL"
    print(f"{verdict}  gating_share: {100.0 * share:.1f}% of {total[0]} flip-flops behind a clock gate"
          f" (target at least {100.0 * arguments.target:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
