#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drc_cuts.py    The kit's DRC decks on windows cut out of a GDS
# -----------------------------------------------------------------------------

# The sign-off configuration leaves the kit's extra rules out on a die of this
# size, and sign-off's DRC reads the I/O cells and the bond pads as black
# boxes, so it does not see where the layout's shapes meet theirs. This cuts
# the pad ring, the supply pads and the core ring out of the GDS, four strips
# from the die edge to 60 um inside the core, and runs the kit's main deck
# and its maximal deck on each. On the whole GDS, flat, it then checks the
# kit's recommended TopMetal2 space beside a wide line (TM2.bR: 5.0 um beside
# a line wider than 5.0 um, over a run of more than 50.0 um), which the main
# deck's hierarchical run was not seen to report. It is a tool for a run by
# hand, not one of the project's checks: it prints what the decks found and
# decides nothing.
#
#   drc_cuts.py --gds F.gds --def F.def --out DIR --kit KLAYOUT_TECH
#               [--threads N] [--margin UM] [--windows south,north,west,east]
#
# A cut clips every shape that crosses its edge, so a marker of the layout's
# own shapes within --margin of an edge that lies inside the die is listed
# apart, as one the cut may have made, and so is a marker inside a part of a
# cell that the cut's edge crosses. The decks run hierarchically: a
# marker inside a cell of the kit's libraries (standard, I/O, SRAM, bond pad
# and seal ring cells) is counted by the cell's name, since its coordinates
# are the cell's own; the vias that the DEF defines count as the layout's
# own shapes. The decks run under KLayout in batch mode; each deck's report
# and log stay in DIR.

import argparse
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DEPTH_INTO_CORE = 60.0
DECKS = {
    "main": "ihp-sg13g2.drc",
    "maximal": "rule_decks/sg13g2_maximal.drc",
}


def die_and_core(def_path):
    """Die and core boxes in microns, the core read from the ROW lines' extent."""
    units = None
    die = None
    rows = []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("ROW "):
                fields = line.split()
                rows.append((float(fields[3]), float(fields[4])))
            elif line.startswith("COMPONENTS"):
                break
    if units is None or die is None or not rows:
        sys.exit(f"drc_cuts: {def_path} has no UNITS, DIEAREA or ROW lines")
    scale = 1.0 / units
    die = [value * scale for value in die]
    low_x = min(x for x, _ in rows) * scale
    low_y = min(y for _, y in rows) * scale
    # The core's far edges mirror its near ones on this square, centred die
    core = [low_x, low_y, die[2] - low_x, die[3] - low_y]
    return die, core


def windows(die, core):
    x0, y0, x1, y1 = die
    cx0, cy0, cx1, cy1 = core
    return {
        "south": (x0, y0, x1, cy0 + DEPTH_INTO_CORE),
        "north": (x0, cy1 - DEPTH_INTO_CORE, x1, y1),
        "west": (x0, y0, cx0 + DEPTH_INTO_CORE, y1),
        "east": (cx1 - DEPTH_INTO_CORE, y0, x1, y1),
    }


CUT_SCRIPT = r"""
import pya
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
x0, y0, x1, y1 = [float(value) for value in box.split(",")]
dbu = layout.dbu
before = set(cell.cell_index() for cell in layout.each_cell())
cut = layout.clip(top.cell_index(), pya.Box(int(round(x0 / dbu)), int(round(y0 / dbu)),
                                             int(round(x1 / dbu)), int(round(y1 / dbu))))
layout.rename_cell(cut, name)
# The cells that the clip made: parts of instances that cross the cut's edge
with open(output + ".clipped", "w") as handle:
    for cell in layout.each_cell():
        if cell.cell_index() not in before and cell.cell_index() != cut:
            handle.write(cell.name + "\n")
options = pya.SaveLayoutOptions()
options.select_cell(cut)
layout.write(output, options)
print(f"cut {name}: {x0} {y0} {x1} {y1}")
"""


# TopMetal2 is layer 134, datatype 0. A line wider than 5 um is what stays of
# a shape after it is shrunk and grown again by 2.5 um; a space under 5 um
# that runs over 50 um and touches such a line is a marker.
TM2_SCRIPT = r"""
source($input)
flat
threads($threads.to_i)
tm2 = input(134, 0)
wide = tm2.sized(-2.5.um).sized(2.5.um)
found = tm2.space(5.0.um, projection, projection_limits(50.001.um, nil)).interacting(wide)
File.open($output, "w") do |file|
  found.each do |pair|
    box = pair.bbox
    file.puts("%.3f %.3f %.3f %.3f" % [box.left, box.bottom, box.right, box.top])
  end
end
"""


def run(command, log):
    """True when the command ends with status 0; its output goes to `log`."""
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"drc_cuts: {' '.join(command[:4])} ... ended with status {result.returncode}, see {log}")
    return result.returncode == 0


def markers(report):
    """(category, cell, x, y) of every item in a KLayout report database, at the centre of its first shape.

    The decks run hierarchically, so an item inside a cell of the kit's libraries carries that cell's name
    and the cell's own coordinates; an item of the cut's own shapes carries the cut's name.
    """
    tree = ElementTree.parse(report)
    found = []
    for item in tree.getroot().iter("item"):
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "").split(":")[0]
        numbers = []
        for value in item.iter("value"):
            numbers = [float(text) for text in re.findall(r"-?\d+(?:\.\d+)?", value.text or "")]
            if numbers:
                break
        if len(numbers) < 2:
            sys.exit(f"drc_cuts: an item of {category} in {report} has no coordinates")
        xs, ys = numbers[0::2], numbers[1::2]
        found.append((category, cell, (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--kit", required=True, help="the kit's klayout folder (libs.tech/klayout)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--margin", type=float, default=5.0)
    parser.add_argument("--windows", default="south,north,west,east", help="some of south, north, west, east")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    die, core = die_and_core(arguments.def_file)
    script = out / "cut.py"
    script.write_text(CUT_SCRIPT)
    drc_folder = Path(arguments.kit) / "tech" / "drc"

    total = {}
    near_edge = {}
    in_cells = {}
    failed = []
    chosen = arguments.windows.split(",")
    for name, box in windows(die, core).items():
        if name not in chosen:
            continue
        cut = out / f"{name}.gds"
        if not run(["klayout", "-b", "-r", str(script), "-rd", f"gds={arguments.gds}", "-rd", f"output={cut}",
             "-rd", f"name=cut_{name}", "-rd", "box=" + ",".join(f"{value:.3f}" for value in box)],
            out / f"{name}.cut.log"):
            failed.append(f"cut {name}")
            continue
        clipped = set(Path(f"{cut}.clipped").read_text().split())
        inner = [box[0] if box[0] <= die[0] else box[0] + arguments.margin,
                 box[1] if box[1] <= die[1] else box[1] + arguments.margin,
                 box[2] if box[2] >= die[2] else box[2] - arguments.margin,
                 box[3] if box[3] >= die[3] else box[3] - arguments.margin]
        for deck, path in DECKS.items():
            report = out / f"{name}.{deck}.lyrdb"
            if not run(["klayout", "-b", "-r", str(drc_folder / path), "-rd", f"input={cut}", "-rd", f"report={report}",
                 "-rd", f"log={out / f'{name}.{deck}.drc.log'}", "-rd", f"threads={arguments.threads}",
                 "-rd", "run_mode=deep"],
                out / f"{name}.{deck}.log"):
                failed.append(f"{deck} deck on {name}")
                continue
            for category, cell, x, y in markers(report):
                if cell in clipped:
                    # A part of a cell that the cut's edge crosses
                    near_edge.setdefault((deck, category), []).append((name, f"in {cell}"))
                elif cell == f"cut_{name}" or cell.startswith("VIA_"):
                    # The layout's own shapes, and the vias that the DEF defines
                    inside = cell.startswith("VIA_") or (inner[0] <= x <= inner[2] and inner[1] <= y <= inner[3])
                    target = total if inside else near_edge
                    place = f"in {cell.split('$')[0]}" if cell.startswith("VIA_") else f"({x:.2f}, {y:.2f})"
                    target.setdefault((deck, category), []).append((name, place))
                else:
                    in_cells.setdefault((deck, category), {}).setdefault(cell.split("$")[0], 0)
                    in_cells[(deck, category)][cell.split("$")[0]] += 1

    tm2_places = None
    tm2_script = out / "tm2_space.drc"
    tm2_script.write_text(TM2_SCRIPT)
    tm2_found = out / "tm2_space.txt"
    if run(["klayout", "-b", "-r", str(tm2_script), "-rd", f"input={arguments.gds}", "-rd", f"output={tm2_found}",
            "-rd", f"threads={arguments.threads}"], out / "tm2_space.log"):
        tm2_places = []
        for line in tm2_found.read_text().splitlines():
            numbers = [float(value) for value in line.split()]
            if len(numbers) != 4:
                sys.exit(f"drc_cuts: line of {tm2_found} not understood: {line}")
            tm2_places.append(((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2))
    else:
        failed.append("flat TopMetal2 space check")

    for (deck, category), places in sorted(total.items()):
        where = "; ".join(f"{place} {name}" for name, place in places[:4])
        print(f"marker  {deck:8s} {category}: {len(places)} at {where}{' ...' if len(places) > 4 else ''}")
    for (deck, category), places in sorted(near_edge.items()):
        print(f"at cut  {deck:8s} {category}: {len(places)} within {arguments.margin} um of a cut edge")
    for (deck, category), cells in sorted(in_cells.items()):
        listed = ", ".join(f"{cell} {count}" for cell, count in sorted(cells.items()))
        print(f"in cell {deck:8s} {category}: {listed}")
    count = sum(len(places) for places in total.values())
    print(f"drc_cuts: {count} markers of the layout's own shapes away from the cut edges in {len(chosen)} windows, "
          f"{sum(len(places) for places in near_edge.values())} at the cut edges, "
          f"{sum(sum(cells.values()) for cells in in_cells.values())} inside library cells")
    if tm2_places is not None:
        where = "; ".join(f"({x:.2f}, {y:.2f})" for x, y in tm2_places[:4])
        print(f"flat    TM2.bR: {len(tm2_places)} places on the whole die{' at ' + where if tm2_places else ''}"
              f"{' ...' if len(tm2_places) > 4 else ''}")
    if failed:
        print("drc_cuts: not run to the end: " + ", ".join(failed))
        sys.exit(1)


if __name__ == "__main__":
    main()
