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

def lef(arguments):
    text = open(arguments.input).read()
    text = replace_writer(text, "#", arguments.note)
    pins = re.findall(r"^\s*PIN (\S+)", text, re.M)
    if "OBS" not in text or not pins:
        return fail(f"{arguments.input} has no pins or no obstructions")
    open(arguments.output, "w").write(text)
    shapes = len(re.findall(r"^\s*PORT", text, re.M))
    print(f"{arguments.output}: {len(pins)} pins with {shapes} shapes")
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


def merge_test_clocks(text, test):
    # The scan clock is a clock only in the shift model. Its pin is taken
    # whole from that model, and every other pin gains the arcs related to
    # it; the shift model's tables keep their own templates under new names.
    test = re.sub(r"\btemplate_(\d+)\b", r"shift_template_\1", test)
    templates = [test[match.start():group_end(test, match.start())]
                 for match in re.finditer(r"^[ \t]*lu_table_template\(shift_template_\d+\)", test, re.M)]
    test_pins = pin_groups(test)
    pins = pin_groups(text)
    clocks = [name for name, (start, end) in test_pins.items()
              if re.search(r"^\s*clock : true;", test[start:end], re.M)
              and not re.search(r"^\s*clock : true;", text[slice(*pins[name])], re.M)]
    if not clocks:
        raise ValueError("the shift model has no clock of its own")

    merged = 0
    for name, (start, end) in sorted(pins.items(), key=lambda item: -item[1][0]):
        test_start, test_end = test_pins[name]
        if name in clocks:
            text = text[:start] + test[test_start:test_end] + text[end:]
            merged += len(timing_groups(test[test_start:test_end]))
            continue
        added = [group for group in timing_groups(test[test_start:test_end])
                 if re.search(r'related_pin : "([^"]+)";', group).group(1) in clocks]
        if added:
            close = text.rindex("\n", start, text.rindex("}", start, end)) + 1
            text = text[:close] + "".join(group.strip("\n") + "\n" for group in added) + text[close:]
            merged += len(added)

    last = list(re.finditer(r"^[ \t]*lu_table_template\(template_\d+\)", text, re.M))[-1]
    after = group_end(text, last.start())
    text = text[:after] + "\n" + "\n".join(templates) + text[after:]
    return text, clocks, merged


def liberty(arguments):
    text = open(arguments.input).read()
    text = replace_writer(text, "/*", arguments.note)
    if arguments.test_model:
        text, clocks, merged = merge_test_clocks(text, open(arguments.test_model).read())
        print(f"{arguments.output}: {merged} timing groups of {', '.join(clocks)} from {arguments.test_model}")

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
    steps.choices["liberty"].add_argument("--test-model")
    steps.choices["sdc"].add_argument("--means", required=True)
    steps.choices["sdc"].add_argument("--source", required=True)
    arguments = parser.parse_args()
    try:
        return {"lef": lef, "liberty": liberty, "sdc": sdc}[arguments.step](arguments)
    except (OSError, ValueError) as error:
        return fail(f"the {arguments.step} step cannot run ({error})")


if __name__ == "__main__":
    sys.exit(main())
