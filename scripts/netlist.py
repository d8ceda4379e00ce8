# ------------------------------------------------------------------------------
# netlist.py    Flat netlist and Liberty readers for the checks
# ------------------------------------------------------------------------------

import re
from dataclasses import dataclass, field


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

@dataclass
class Cell:
    name: str
    inputs: list = field(default_factory=list)
    outputs: list = field(default_factory=list)
    functions: dict = field(default_factory=dict)
    flop_clock: str = ""
    latch: bool = False
    clock_gate: bool = False
    gate_clock_pin: str = ""
    gate_out_pin: str = ""

    def follower_input(self, output):
        # Input that an output repeats or inverts, for buffers, inverters and pads
        function = self.functions.get(output, "").replace(" ", "")
        function = function.strip("()")
        if function.startswith("!"):
            function = function[1:].strip("()")
        if function in self.inputs:
            return function
        return ""


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(text):
    text = text.replace("\\\n", " ")
    for token in LIBERTY_TOKEN.findall(text):
        if token.startswith("/*"):
            continue
        yield token


def read_liberty(path, cells):
    tokens = list(liberty_tokens(open(path).read()))
    stack = []
    cell = None
    pin = None
    pending = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "{":
            group = pending[0] if pending else ""
            argument = pending[2].strip('"') if len(pending) > 2 else ""
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = Cell(argument)
                cells[argument] = cell
            elif group in ("pin", "bus") and cell is not None and len(stack) == 3:
                pin = argument
            elif group == "ff" and cell is not None:
                cell.flop_clock = "?"
            elif group == "latch" and cell is not None:
                cell.latch = True
            pending = []
        elif token == "}":
            group = stack.pop() if stack else ""
            if group == "cell" and len(stack) == 1:
                cell = None
            elif group in ("pin", "bus") and len(stack) == 2:
                pin = None
            pending = []
        elif token == ";":
            if len(pending) >= 3 and pending[1] == ":" and cell is not None:
                attribute, value = pending[0], pending[2].strip('"')
                if attribute == "direction" and pin is not None and len(stack) == 3:
                    if value == "input":
                        cell.inputs.append(pin)
                    elif value in ("output", "inout"):
                        cell.outputs.append(pin)
                elif attribute == "function" and pin is not None and len(stack) == 3:
                    cell.functions[pin] = value
                elif attribute == "clocked_on" and stack[-1] == "ff":
                    cell.flop_clock = value.strip("()")
                elif attribute == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif attribute == "clock_gate_clock_pin" and value == "true":
                    cell.gate_clock_pin = pin
                elif attribute == "clock_gate_out_pin" and value == "true":
                    cell.gate_out_pin = pin
            pending = []
        else:
            pending.append(token)
        index += 1
    return cells


# ------------------------------------------------------------------------------
# Structural Verilog
# ------------------------------------------------------------------------------

@dataclass
class Instance:
    name: str
    master: str
    pins: dict


@dataclass
class Netlist:
    top: str = ""
    ports: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    aliases: dict = field(default_factory=dict)


VERILOG_TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\w+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|[\w$]+|\[[^\]]*\]|\S", re.S)
DIRECTIONS = ("input", "output", "inout")


def net_name(tokens):
    # Joins an escaped name or a name with a bit select into one key
    text = " ".join(tokens)
    text = re.sub(r"\s+\[", "[", text)
    text = re.sub(r"\[\s*(\d+)\s*\]", r"[\1]", text)
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def expand_range(name, bus):
    match = re.match(r"\[(\d+):(\d+)\]", bus.replace(" ", ""))
    if not match:
        return [name]
    first, last = int(match.group(1)), int(match.group(2))
    step = -1 if first > last else 1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def read_verilog(path):
    text = open(path).read()
    tokens = [token for token in VERILOG_TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    netlist = Netlist()
    statement = []
    for token in tokens:
        if token == ";":
            parse_statement(statement, netlist)
            statement = []
        elif token in ("endmodule",):
            statement = []
        else:
            statement.append(token)
    return netlist


def parse_statement(tokens, netlist):
    if not tokens:
        return
    head = tokens[0]
    if head == "module":
        netlist.top = tokens[1].lstrip("\\")
        return
    if head in DIRECTIONS:
        bus = ""
        names = []
        for token in tokens[1:]:
            if token.startswith("["):
                bus = token
            elif token in ("wire", "reg", "logic", "signed"):
                continue
            elif token != ",":
                names.append(token.lstrip("\\"))
        for name in names:
            for bit in expand_range(name, bus) if bus else [name]:
                netlist.ports[bit] = head
        return
    if head in ("wire", "reg", "supply0", "supply1", "tri", "timescale"):
        return
    if head == "assign":
        equals = tokens.index("=")
        left = net_name(tokens[1:equals])
        right = net_name(tokens[equals + 1:])
        netlist.aliases[left] = right
        return
    # Cell instance: MASTER [#(...)] NAME ( .PIN(net), ... )
    master = head.lstrip("\\")
    position = 1
    if position < len(tokens) and tokens[position] == "#":
        depth = 0
        while position < len(tokens):
            if tokens[position] == "(":
                depth += 1
            elif tokens[position] == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
            position += 1
    name = tokens[position].lstrip("\\")
    position += 1
    pins = {}
    while position < len(tokens):
        if tokens[position] == ".":
            pin = tokens[position + 1]
            depth = 0
            start = position + 2
            end = start
            while end < len(tokens):
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            expression = tokens[start + 1:end]
            if expression and expression[0] == "{":
                # Concatenation on a bus pin, most significant bit first
                parts = [[]]
                for token in expression[1:-1]:
                    if token == ",":
                        parts.append([])
                    else:
                        parts[-1].append(token)
                for index, part in enumerate(parts):
                    pins[f"{pin}[{len(parts) - 1 - index}]"] = net_name(part)
            else:
                pins[pin] = net_name(expression)
            position = end + 1
        else:
            position += 1
    netlist.instances.append(Instance(name, master, pins))


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

class Drivers:
    """Maps each net to the instance output that drives it."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        for instance in netlist.instances:
            cell = cells.get(instance.master)
            if cell is None:
                continue
            for pin, net in instance.pins.items():
                if net and pin.split("[")[0] in cell.outputs:
                    self.driver[net] = (instance, pin)

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def source(self, net):
        # Follows buffers, inverters and input pads up to a port or another cell
        for _ in range(200):
            net = self.resolve(net)
            if self.netlist.ports.get(net) == "input":
                return ("port", net)
            found = self.driver.get(net)
            if found is None:
                return ("open", net)
            instance, pin = found
            cell = self.cells[instance.master]
            follow = cell.follower_input(pin)
            if follow and not cell.clock_gate:
                net = instance.pins.get(follow, "")
                continue
            return ("cell", instance)
        return ("loop", net)


def unit_of(name, depth=2):
    parts = re.split(r"[./]", name)
    if parts[0] == "u_core" and len(parts) > 2:
        return ".".join(parts[:depth])
    return parts[0] if len(parts) > 1 else "(top)"
