#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_views.py    Finishes the package's LEF, Liberty and SDC
# ------------------------------------------------------------------------------

import argparse
import re
import sys

WRITER = re.compile(r"^\s*(#|/\*)\s*generated-by:.*$\n?", re.M)


def fail(message):
    print(f"handoff_views: {message}")
    return 1


def header(comment, text):
    if comment == "/*":
        return f"/* {text} */\n"
    return f"# {text}\n"


def replace_writer(text, comment, note):
    # The writer's own stamp names the layout tool and its build; the
    # project's header takes its place.
    text, count = WRITER.subn("", text, count=1)
    if not count:
        raise ValueError("no writer stamp at the head of the file")
    return header(comment, note) + text


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

def nanometres(value):
    return round(float(value) * 1000)


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def shapes(section):
    # Rectangles of a PIN or OBS section, by layer, in nanometres
    found = {}
    layer = None
    for line in section.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.setdefault(layer, []).append(tuple(nanometres(word) for word in words[1:5]))
        elif words[:1] in (["POLYGON"], ["VIA"]):
            raise ValueError(f"a {words[0]} in the abstract, where only rectangles are read")
    return found


def subtract(blocked, open_rects):
    # The blocked area less the open rectangles, in bands between the edges
    # of either, each band's spans joined with the band below where equal
    edges = sorted({y for rect in blocked + open_rects for y in (rect[1], rect[3])})
    bands = []
    for low, high in zip(edges, edges[1:]):
        spans = []
        for x0, y0, x1, y1 in sorted(blocked):
            if y0 <= low and y1 >= high:
                if spans and x0 <= spans[-1][1]:
                    spans[-1][1] = max(spans[-1][1], x1)
                else:
                    spans.append([x0, x1])
        for x0, y0, x1, y1 in open_rects:
            if y0 <= low and y1 >= high:
                spans = [piece for start, end in spans
                         for piece in ([start, min(end, x0)], [max(start, x1), end]) if piece[0] < piece[1]]
        if bands and bands[-1][1] == low and bands[-1][2] == spans:
            bands[-1][1] = high
        else:
            bands.append([low, high, spans])
    return [(start, low, end, high) for low, high, spans in bands for start, end in spans]


def lef(arguments):
    text = open(arguments.input).read()
    text = replace_writer(text, "#", arguments.note)
    pins = re.findall(r"^\s*PIN (\S+)", text, re.M)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not obstruction or not pins:
        return fail(f"{arguments.input} has no pins or no obstructions")

    # The writer blocks every layer over the die, the bond pads included.
    # Each layer's obstruction is cut back from the pins' shapes on it, so
    # that every pin can be reached.
    pin_shapes = {}
    for section in re.findall(r"^  PIN (?:.*?)^  END \S+\n", text, re.M | re.S):
        for layer, rects in shapes(section).items():
            pin_shapes.setdefault(layer, []).extend(rects)
    blocked = shapes(obstruction.group(1))
    lines = ["  OBS"]
    opened = 0
    for layer, rects in blocked.items():
        kept = subtract(rects, pin_shapes.get(layer, []))
        opened += sum(1 for pin in pin_shapes.get(layer, [])
                      if any(x0 < pin[2] and pin[0] < x1 and y0 < pin[3] and pin[1] < y1
                             for x0, y0, x1, y1 in rects))
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT  {' '.join(microns(value) for value in rect)} ;" for rect in kept]
    text = text[:obstruction.start()] + "\n".join(lines) + "\n  END\n" + text[obstruction.end():]

    open(arguments.output, "w").write(text)
    ports = len(re.findall(r"^\s*PORT", text, re.M))
    print(f"{arguments.output}: {len(pins)} pins with {ports} shapes, {opened} of them cut out of the obstructions")
    return 0


# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

def pad_io_volts(path):
    found = re.search(r"voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)\s*\)", open(path).read())
    if not found:
        raise ValueError(f"no iovdd voltage in {path}")
    return float(found.group(1))


def group_end(text, start):
    # Index just past the brace that closes the group opening at start
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("a group is not closed")


def pin_groups(text):
    return {match.group(1): (match.start(), group_end(text, match.start()))
            for match in re.finditer(r'^[ \t]*pin\("([^"]+)"\)\s*\{', text, re.M)}


def timing_groups(text):
    found = []
    for match in re.finditer(r"^[ \t]*timing\(\)\s*\{", text, re.M):
        found.append(text[match.start():group_end(text, match.start())])
    return found


def case_condition(sdc_path, pins):
    # The mode's case analysis on the chip's own ports, as a Liberty when
    found = re.findall(r"^set_case_analysis ([01]) \[get_ports \{?([^\s{}\]]+)\}?\]", open(sdc_path).read(), re.M)
    terms = [(name, value) for value, name in found if name in pins]
    if not terms:
        raise ValueError(f"{sdc_path} sets no case analysis on a port of the model")
    return " & ".join(name if value == "1" else f"!{name}" for name, value in sorted(terms))


def add_condition(group, condition):
    lines = group.split("\n")
    at = next((index for index, line in enumerate(lines) if "related_pin :" in line), 0)
    indent = re.match(r"\s*", lines[at + 1]).group(0)
    lines.insert(at + 1, f'{indent}when : "{condition}";')
    return "\n".join(lines)


def related(group):
    found = re.search(r'related_pin : "([^"]+)";', group)
    return found.group(1) if found else ""


def merge_test_clocks(text, tests):
    # The scan clock is a clock only in the test models. Its pin comes from
    # the first of them, and every pin gains the arcs related to it. Where
    # the test modes time a pin's arcs from one related pin alike, these are
    # kept once; where they differ, each mode keeps all of them under a when
    # of its case analysis, because the timer drops an arc without a when
    # beside arcs with one. Each model's tables keep their own templates
    # under the mode's name.
    pins = pin_groups(text)
    models = []
    for mode, path, sdc_path in tests:
        test = re.sub(r"\btemplate_(\d+)\b", rf"{mode}_template_\1", open(path).read())
        templates = {match.group(1): test[match.start():group_end(test, match.start())]
                     for match in re.finditer(rf"^[ \t]*lu_table_template\(({mode}_template_\d+)\)", test, re.M)}
        models.append((mode, test, pin_groups(test), templates, case_condition(sdc_path, pins)))

    clocks = sorted({name for _, test, test_pins, _, _ in models for name, (start, end) in test_pins.items()
                     if re.search(r"^\s*clock : true;", test[start:end], re.M)
                     and not re.search(r"^\s*clock : true;", text[slice(*pins[name])], re.M)})
    if not clocks:
        raise ValueError("the test models have no clock of their own")

    def shape(group, templates):
        # A group's tables with each template's axes in place of its name
        return re.sub(r"\(([a-z]+_template_\d+)\)",
                      lambda match: re.sub(r"^.*\n", "", templates[match.group(1)], count=1), group)

    merged = 0
    conditioned = 0
    for name, (start, end) in sorted(pins.items(), key=lambda item: -item[1][0]):
        by_pin = {}
        for index, (_, test, test_pins, templates, _) in enumerate(models):
            for group in timing_groups(test[slice(*test_pins[name])]):
                if name in clocks or related(group) in clocks:
                    by_pin.setdefault(related(group), [[] for _ in models])[index].append(
                        (group, shape(group, templates)))
        added = []
        for source, found in by_pin.items():
            if all(sorted(key for _, key in groups) == sorted(key for _, key in found[0]) for groups in found):
                added += [group for group, _ in found[0]]
            elif not source:
                raise ValueError(f"the test models give {name} different clock tree paths")
            else:
                for groups, (_, _, _, _, condition) in zip(found, models):
                    added += [add_condition(group, condition) for group, _ in groups]
                    conditioned += len(groups)
        if not added:
            continue
        merged += len(added)
        body = "".join(group.strip("\n") + "\n" for group in added)
        if name in clocks:
            _, test, test_pins, _, _ = models[0]
            whole = test[slice(*test_pins[name])]
            first = re.search(r"^[ \t]*timing\(\)\s*\{", whole, re.M)
            head = whole[:first.start()] if first else whole[:whole.rindex("\n", 0, whole.rindex("}")) + 1]
            text = text[:start] + head + body + whole[whole.rindex("\n", 0, whole.rindex("}")) + 1:] + text[end:]
        else:
            close = text.rindex("\n", start, text.rindex("}", start, end)) + 1
            text = text[:close] + body + text[close:]

    last = list(re.finditer(r"^[ \t]*lu_table_template\(template_\d+\)", text, re.M))[-1]
    after = group_end(text, last.start())
    templates = [template for _, _, _, model_templates, _ in models for template in model_templates.values()]
    text = text[:after] + "\n" + "\n".join(templates) + text[after:]
    return text, clocks, merged, conditioned


def liberty(arguments):
    text = open(arguments.input).read()
    text = replace_writer(text, "/*", arguments.note)
    if arguments.test_model:
        tests = arguments.test_model
        text, clocks, merged, conditioned = merge_test_clocks(text, tests)
        modes = " and ".join(mode for mode, _, _ in tests)
        opening = text.index("{\n", text.index("library")) + 2
        text = (text[:opening] + f"  /* Arcs of {', '.join(clocks)} that differ between {modes} hold under "
                "a when of each mode's case analysis. */\n" + text[opening:])
        print(f"{arguments.output}: {merged} timing groups of {', '.join(clocks)} from the {modes} models, "
              f"{conditioned} of them by mode")

    # The model gives every supply the core voltage; IOVDD is the pads' own.
    volts = pad_io_volts(arguments.pad_liberty)
    text, count = re.subn(r'voltage_map\("IOVDD", [0-9.]+\);', f'voltage_map("IOVDD", {volts:.2f});', text)
    if count != 1:
        return fail(f"{arguments.input} has {count} IOVDD voltage maps")

    pins = re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M)
    arcs = len(re.findall(r"^\s*timing\(\)", text, re.M))
    if not pins or not arcs:
        return fail(f"{arguments.input} has no pins or no arcs")
    open(arguments.output, "w").write(text)
    print(f"{arguments.output}: {len(pins)} pins, {arcs} timing groups, IOVDD {volts:.2f} V")
    return 0


# ------------------------------------------------------------------------------
# Mode constraints
# ------------------------------------------------------------------------------

def sdc(arguments):
    text = open(arguments.input).read()
    text = replace_writer(text, "#", arguments.note)
    text = re.sub(r"^# libraries:.*\n", "", text, flags=re.M)
    text = text.replace("\n", f"\n# Each exception's reason is given in {arguments.source}.\n", 1)

    # Library cells by name alone, so that one file serves every corner
    text = re.sub(r"get_lib_cells \{[^/{}]+/([^/{}]+)\}", r"get_lib_cells {*/\1}", text)
    # Each library gave its own copy of such a command; a command may run
    # over several lines.
    commands = []
    for line in text.splitlines():
        if commands and commands[-1].endswith("\\"):
            commands[-1] += "\n" + line
        else:
            commands.append(line)
    lines = []
    for command in commands:
        if command.startswith("set_") and command in lines:
            continue
        lines.append(command)

    means = [line.split() for line in open(arguments.means).read().splitlines() if line.strip()]
    if means:
        clock = means[0][0]
        figures = ", ".join(f"{corner} {value} ns" for _, corner, value in means)
        note = [f"# The irq budget counts from the mean arrival of {clock} at the registers:",
                f"# {figures}.",
                "# The reference pin is the register nearest that mean at every corner."]
        at = next((index for index, line in enumerate(lines)
                   if line.startswith("set_output_delay") and "-reference_pin" in line), None)
        if at is None:
            return fail(f"{arguments.input} has a mean arrival but no output delay with a reference pin")
        lines[at:at] = note

    text = "\n".join(lines) + "\n"
    if "create_clock" not in text:
        return fail(f"{arguments.input} defines no clock")
    if re.search(r"at_mean_arrival|mean_clock_arrival|/opt/signoff|^source ", text, re.M):
        return fail(f"{arguments.input} still calls a procedure or sources a file")
    open(arguments.output, "w").write(text)
    print(f"{arguments.output}: {sum(1 for command in lines if command.startswith(('set_', 'create_')))} commands")
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    for name in ("lef", "liberty", "sdc"):
        step = steps.add_parser(name)
        step.add_argument("input")
        step.add_argument("output")
        step.add_argument("--note", required=True)
    steps.choices["liberty"].add_argument("--pad-liberty", required=True)
    steps.choices["liberty"].add_argument("--test-model", nargs=3, action="append",
                                          metavar=("MODE", "MODEL", "SDC"))
    steps.choices["sdc"].add_argument("--means", required=True)
    steps.choices["sdc"].add_argument("--source", required=True)
    arguments = parser.parse_args()
    try:
        return {"lef": lef, "liberty": liberty, "sdc": sdc}[arguments.step](arguments)
    except (OSError, ValueError) as error:
        return fail(f"the {arguments.step} step cannot run ({error})")


if __name__ == "__main__":
    sys.exit(main())
