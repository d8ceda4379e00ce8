#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_spef.py    Corner parasitics from the nominal extraction
# ------------------------------------------------------------------------------

import argparse
import shutil
import sys


def scale(source_path, target_path, factor):
    # Capacitance alone follows the corner, on every ground and coupling
    # capacitor and on each net's total; resistance stays nominal.
    in_capacitors = False
    nets = 0
    with open(source_path) as source, open(target_path, "w") as target:
        for line in source:
            if line.startswith("*"):
                if line.startswith("*D_NET"):
                    name, total = line.split()[1:3]
                    line = f"*D_NET {name} {float(total) * factor:.6g}\n"
                    nets += 1
                in_capacitors = line.startswith("*CAP")
            elif in_capacitors and line.strip():
                head, value = line.rstrip("\n").rsplit(" ", 1)
                line = f"{head} {float(value) * factor:.6g}\n"
            target.write(line)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--scale", type=float, required=True)
    arguments = parser.parse_args()
    try:
        if arguments.scale == 1.0:
            shutil.copyfile(arguments.input, arguments.output)
            print(f"{arguments.output}: the nominal extraction as written")
            return 0
        nets = scale(arguments.input, arguments.output, arguments.scale)
    except (OSError, ValueError, IndexError) as error:
        print(f"handoff_spef: cannot scale {arguments.input} ({error})")
        return 1
    if not nets:
        print(f"handoff_spef: {arguments.input} holds no net")
        return 1
    print(f"{arguments.output}: {nets} nets, capacitance times {arguments.scale}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
