#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# test_coverage.py    Stuck-at test coverage of the ATPG report
# ------------------------------------------------------------------------------

import argparse
import re
import sys

CLASSES = ("DS", "DI", "UU", "UT", "UB", "UR", "AU", "AB", "ND")


def read_report(path):
    text = open(path).read()
    counts = {}
    for name in CLASSES:
        match = re.search(rf"^{name}\s+.*?\s(\d+)\s+(\d+)\s*$", text, re.M)
        if not match:
            raise ValueError(f"no {name} row in {path}")
        counts[name] = (int(match.group(1)), int(match.group(2)))
    match = re.search(r"^all\s+(\d+)\s+(\d+)\s*$", text, re.M)
    if not match:
        raise ValueError(f"no total row in {path}")
    counts["all"] = (int(match.group(1)), int(match.group(2)))
    match = re.search(r"^Test coverage\s.*?\s([\d.]+)%\s+([\d.]+)%\s*$", text, re.M)
    if not match:
        raise ValueError(f"no test coverage line in {path}")
    stated = (float(match.group(1)), float(match.group(2)))
    match = re.search(r"^Patterns, chain tests and reset included\s+(\d+)\s*$", text, re.M)
    if not match:
        raise ValueError(f"no pattern count in {path}")
    return counts, stated, int(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--target", type=float, default=95.0)
    arguments = parser.parse_args()
    try:
        counts, stated, patterns = read_report(arguments.report)
    except (OSError, ValueError) as error:
        print(f"FAIL  test_coverage: cannot read the report ({error})")
        return 2

    # The coverage is recomputed from the class counts and must agree with
    # the figure that the report states.
    problems = []
    figures = []
    for column, name in enumerate(("uncollapsed", "collapsed")):
        total = counts["all"][column]
        if sum(counts[name_][column] for name_ in CLASSES) != total:
            problems.append(f"the {name} classes do not add up to {total}")
            continue
        detected = counts["DS"][column] + counts["DI"][column]
        proved = sum(counts[name_][column] for name_ in ("UU", "UT", "UB", "UR"))
        coverage = 100.0 * detected / (total - proved) if total > proved else 0.0
        if abs(coverage - stated[column]) > 0.006:
            problems.append(f"{name} test coverage {coverage:.2f}% differs from the stated"
                            f" {stated[column]:.2f}%")
        if counts["ND"][column]:
            problems.append(f"{counts['ND'][column]} {name} faults neither detected nor proved")
        if coverage < arguments.target:
            problems.append(f"{name} test coverage {coverage:.2f}% is under {arguments.target:.0f}%")
        figures.append(f"{coverage:.2f}% {name}")

    summary = f"{', '.join(figures)} with {patterns} patterns"
    if problems:
        print("FAIL  test_coverage: " + "; ".join(problems) + (f" ({summary})" if figures else ""))
        return 1
    print(f"PASS  test_coverage: stuck-at test coverage {summary}, target {arguments.target:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
