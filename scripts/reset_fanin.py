#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import sys


class Failure(Exception):
    pass


def read_text(path, what):
    if not os.path.isfile(path):
        raise Failure(f"missing {what}: {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


# LIBERTY SYNTAX
# A group is (kind, arguments, attributes, subgroups). Arguments are joined
# from their tokens, so that a name such as A_ADDR[7:0] survives the colon.
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\[ \t\r]*\n|[(){}:;,]|[^\s(){}:;,"\\]+|\S', re.S)


def liberty_tokens(text, path):
    tokens = []
    lines = []
    line = 1
    last = 0
    for match in LIBERTY_TOKEN.finditer(text):
        line += text.count("\n", last, match.start())
        last = match.start()
        token = match.group(0)
        if token.startswith("/*") or token.startswith("\\") and token.endswith("\n"):
            continue
        if token == "\\":
            raise Failure(f"{path}: stray backslash on line {line}")
        tokens.append(token)
        lines.append(line)
    return tokens, lines


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(text, path):
    tokens, lines = liberty_tokens(text, path)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "the end of the file"
            raise Failure(f"{path}: expected '{token}' on line {lines[min(position, len(lines) - 1)]}, found {found}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = [""]
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] == ",":
                values.append("")
            else:
                values[-1] += unquote(tokens[position])
            position += 1
        expect(")")
        return [value.strip() for value in values if value.strip()]

    def group_body():
        nonlocal position
        attributes = {}
        groups = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position >= len(tokens):
                break
            # Some kit files end a simple attribute with the line alone.
            if tokens[position] == ":":
                line = lines[position]
                position += 1
                words = []
                while position < len(tokens) and tokens[position] not in (";", "}") and lines[position] == line:
                    words.append(unquote(tokens[position]))
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes[name] = " ".join(words)
            elif tokens[position] == "(":
                values = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_groups = group_body()
                    expect("}")
                    groups.append((name, values, inner_attributes, inner_groups))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                raise Failure(f"{path}: statement '{name}' not understood on line {lines[position]}")
        return attributes, groups

    libraries = []
    while position < len(tokens):
        if tokens[position] != "library":
            raise Failure(f"{path}: expected a library group, found {tokens[position]}")
        position += 1
        values = arguments()
        expect("{")
        attributes, groups = group_body()
        expect("}")
        libraries.append(("library", values, attributes, groups))
    if not libraries:
        raise Failure(f"{path}: no library group")
    return libraries


# BOOLEAN EXPRESSIONS
# Liberty order: inversion first, then XOR, AND, OR. Values are True, False
# or None for unknown.
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'&*|+^()])")


def parse_expression(text, where):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise Failure(f"{where}: expression '{text}' not understood")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_operand(token):
        return token is not None and (token in ("(", "!") or token not in ("'", "&", "*", "|", "+", "^", ")"))

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if peek() != ")":
                raise Failure(f"{where}: unbalanced brackets in '{text}'")
            take()
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise Failure(f"{where}: expression '{text}' not understood")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() in ("&", "*") or starts_operand(peek()):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if index != len(tokens):
        raise Failure(f"{where}: expression '{text}' not understood")
    return tree


def expression_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(expression_pins(branch) for branch in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return values.get(tree[1])
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else not value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        if left is False or right is False:
            return False
        return None if left is None or right is None else True
    if kind == "or":
        if left is True or right is True:
            return True
        return None if left is None or right is None else False
    return None if left is None or right is None else left != right


# CELLS
# Each cell is sorted into one kind: register (flip-flop or latch), clock
# gate, memory, combinational or physical (no outputs, such as fill).
class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.asynchronous = {}
        self.gate_clock_pins = set()


def pin_groups(groups):
    for kind, values, attributes, inner in groups:
        if kind == "pin":
            for name in values:
                yield name, attributes
        elif kind == "bus":
            for name in values:
                yield name, attributes
            for inner_kind, inner_values, inner_attributes, _ in inner:
                if inner_kind == "pin":
                    for name in inner_values:
                        merged = dict(attributes)
                        merged.update(inner_attributes)
                        yield name, merged


def read_cell(values, attributes, groups, path):
    cell = Cell(values[0])
    where = f"{path}: cell {cell.name}"
    for name, pin in pin_groups(groups):
        direction = pin.get("direction")
        if direction == "internal":
            continue
        cell.directions[name] = direction
        if "function" in pin and "three_state" not in pin:
            cell.functions[name] = parse_expression(pin["function"], f"{where} pin {name}")
        if pin.get("clock") == "true":
            cell.clock_pins.add(name)
        if pin.get("clock_gate_clock_pin") == "true":
            cell.gate_clock_pins.add(name)

    outputs = [name for name, direction in cell.directions.items() if direction == "output"]
    kinds = {group[0] for group in groups}
    if any(direction not in ("input", "output") for direction in cell.directions.values()):
        cell.kind = "unknown"
    elif "ff" in kinds or "latch" in kinds:
        cell.kind = "register"
        for kind, _, storage, _ in groups:
            if kind not in ("ff", "latch"):
                continue
            for attribute in ("clocked_on", "clocked_on_also", "enable"):
                if attribute in storage:
                    tree = parse_expression(storage[attribute], f"{where} {attribute}")
                    cell.clock_pins |= expression_pins(tree)
            for attribute in ("clear", "preset"):
                if attribute in storage:
                    tree = parse_expression(storage[attribute], f"{where} {attribute}")
                    cell.asynchronous[attribute] = tree
    elif "clock_gating_integrated_cell" in attributes:
        cell.kind = "clock gate"
        if len(cell.gate_clock_pins) != 1:
            raise Failure(f"{where}: a clock gate without exactly one clock pin")
    elif "memory" in kinds:
        cell.kind = "memory"
    elif not outputs:
        cell.kind = "physical"
    elif all(name in cell.functions for name in outputs):
        cell.kind = "combinational"
    elif all(name in cell.functions or "three_state" in pin
             for name, pin in pin_groups(groups) if cell.directions.get(name) == "output"):
        cell.kind = "combinational"
    else:
        cell.kind = "unknown"
    return cell


def read_cells(paths):
    cells = {}
    for path in paths:
        for _, _, _, groups in parse_liberty(read_text(path, "Liberty file"), path):
            for kind, values, attributes, inner in groups:
                if kind != "cell":
                    continue
                cell = read_cell(values, attributes, inner, path)
                if cell.name in cells:
                    raise Failure(f"{path}: cell {cell.name} is defined twice")
                cells[cell.name] = cell
    return cells


# NETLIST
# A flat structural netlist: port and wire declarations, assigns and cell
# instances with named connections. Nets are named bit by bit, as name or
# name[bit], and constants as 1'b0 and 1'b1.
VERILOG_TOKEN = re.compile(
    r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]|\S", re.S)


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.inputs = {}


class Netlist:
    def __init__(self):
        self.name = None
        self.ranges = {}
        self.inputs = set()
        self.drivers = {}
        self.instances = {}
        self.known = {}


def constant_bits(token, where):
    match = re.fullmatch(r"(\d*)'([bBhHdDoO])([0-9a-fA-F_]+)", token)
    if not match:
        raise Failure(f"{where}: constant {token} is not 0 or 1 in every bit")
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    value = int(match.group(3).replace("_", ""), base)
    return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


def read_netlist(path, cells):
    text = read_text(path, "netlist")
    tokens = []
    lines = []
    line = 1
    last = 0
    for match in VERILOG_TOKEN.finditer(text):
        line += text.count("\n", last, match.start())
        last = match.start()
        if not match.group(0).startswith(("/*", "//")):
            tokens.append(match.group(0))
            lines.append(line)
    netlist = Netlist()
    position = 0

    def where():
        return f"{path} line {lines[min(position, len(lines) - 1)]}"

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Failure(f"{path}: the file ends inside a statement")
        position += 1
        return tokens[position - 1]

    def expect(token):
        found = take()
        if found != token:
            raise Failure(f"{where()}: expected '{token}', found '{found}'")

    def name_of(token):
        if token.startswith("\\"):
            return token[1:]
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token):
            raise Failure(f"{where()}: '{token}' is not a name")
        return token

    def number():
        token = take()
        if not token.isdigit():
            raise Failure(f"{where()}: '{token}' is not a bit index")
        return int(token)

    def bits():
        token = take()
        if token == "{":
            result = []
            while True:
                result += bits()
                token = take()
                if token == "}":
                    return result
                if token != ",":
                    raise Failure(f"{where()}: '{token}' inside a concatenation")
        if "'" in token:
            return constant_bits(token, where())
        name = name_of(token)
        if position < len(tokens) and tokens[position] == "[":
            take()
            high = number()
            low = high
            if tokens[position] == ":":
                take()
                low = number()
            expect("]")
        elif name in netlist.ranges:
            high, low = netlist.ranges[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def drive(net, driver):
        if net.startswith("1'b"):
            raise Failure(f"{where()}: a constant is driven")
        if net in netlist.drivers:
            raise Failure(f"{where()}: net {net} has two drivers")
        netlist.drivers[net] = driver

    def declaration(keyword):
        declared = None
        if tokens[position] == "[":
            take()
            high = number()
            expect(":")
            declared = (high, number())
            expect("]")
        while True:
            name = name_of(take())
            if declared:
                netlist.ranges[name] = declared
            if keyword == "input":
                netlist.inputs.add(name)
            token = take()
            if token == ";":
                return
            if token != ",":
                raise Failure(f"{where()}: '{token}' in a declaration")

    def instance(cell_name):
        cell = cells.get(cell_name)
        if cell is None:
            raise Failure(f"{path}: cell {cell_name} has no Liberty entry")
        if cell.kind == "unknown":
            raise Failure(f"{path}: cell {cell_name} is neither a register, a clock gate, a memory nor combinational")
        if tokens[position] == "#":
            raise Failure(f"{where()}: parameters on cell {cell_name}")
        placed = Instance(name_of(take()), cell)
        if placed.name in netlist.instances:
            raise Failure(f"{where()}: instance {placed.name} appears twice")
        netlist.instances[placed.name] = placed
        expect("(")
        while tokens[position] != ")":
            if tokens[position] != ".":
                raise Failure(f"{where()}: instance {placed.name} connects a pin by position")
            take()
            pin = take()
            direction = cell.directions.get(pin)
            if direction is None:
                raise Failure(f"{where()}: cell {cell_name} has no pin {pin}")
            expect("(")
            nets = [] if tokens[position] == ")" else bits()
            expect(")")
            if direction == "output":
                for net in nets:
                    drive(net, ("pin", placed, pin))
            else:
                placed.inputs[pin] = nets
            if tokens[position] == ",":
                take()
            elif tokens[position] != ")":
                raise Failure(f"{where()}: '{tokens[position]}' after pin {pin} of {placed.name}")
        expect(")")
        expect(";")

    while position < len(tokens):
        expect("module")
        if netlist.name is not None:
            raise Failure(f"{path}: more than one module, and the check reads a flat netlist")
        netlist.name = name_of(take())
        expect("(")
        while take() != ")":
            pass
        expect(";")
        while True:
            keyword = take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "wire"):
                declaration(keyword)
            elif keyword == "inout":
                raise Failure(f"{where()}: inout ports are not read")
            elif keyword == "assign":
                targets = bits()
                expect("=")
                sources = bits()
                expect(";")
                if len(targets) != len(sources):
                    raise Failure(f"{where()}: an assign of {len(sources)} bits to {len(targets)}")
                for target, source in zip(targets, sources):
                    drive(target, ("assign", source))
            else:
                instance(keyword)

    if netlist.name is None:
        raise Failure(f"{path}: no module")
    for name in netlist.inputs:
        if name in netlist.ranges:
            high, low = netlist.ranges[name]
            for bit in range(min(high, low), max(high, low) + 1):
                drive(f"{name}[{bit}]", ("port", name))
        else:
            drive(name, ("port", name))
    return netlist


# CONSTANTS
# A net is constant when a tie cell, a literal or a held primary input
# (such as scan_mode at 0) drives it, or a combinational cell whose function
# is settled by its constant inputs. A chain deeper than 200 cells is taken
# as not constant, which can only add violations.
def constant_value(netlist, net, depth=0):
    if net in netlist.known:
        return netlist.known[net]
    if net.startswith("1'b"):
        return net == "1'b1"
    if depth > 200:
        return None
    driver = netlist.drivers.get(net)
    value = None
    if driver is not None and driver[0] == "assign":
        value = constant_value(netlist, driver[1], depth + 1)
    elif driver is not None and driver[0] == "pin" and driver[1].cell.kind == "combinational":
        placed, pin = driver[1], driver[2]
        function = placed.cell.functions.get(pin)
        if function is not None:
            values = {}
            for input_pin in expression_pins(function):
                nets = placed.inputs.get(input_pin, [])
                if len(nets) == 1:
                    values[input_pin] = constant_value(netlist, nets[0], depth + 1)
            value = evaluate(function, values)
    netlist.known[net] = value
    return value


# An input pin matters to an output unless, with the constant inputs in
# place, every value of the other inputs gives the same output for both of
# its levels. A mux arm behind a held select is left out this way.
def pin_matters(netlist, placed, output, pin):
    function = placed.cell.functions.get(output)
    if function is None or pin not in expression_pins(function):
        return True
    values = {}
    unknown = []
    for other in sorted(expression_pins(function) - {pin}):
        nets = placed.inputs.get(other, [])
        values[other] = constant_value(netlist, nets[0]) if len(nets) == 1 else None
        if values[other] is None:
            unknown.append(other)
    for choice in itertools.product((False, True), repeat=len(unknown)):
        values.update(zip(unknown, choice))
        if evaluate(function, {**values, pin: False}) != evaluate(function, {**values, pin: True}):
            return True
    return False


# FAN-IN
# Back from the given nets through combinational cells and assigns to the
# registers and clock gates that drive them. Primary inputs, constants and
# memory outputs end the walk too.
def fan_in(netlist, nets):
    reached = set()
    gates = set()
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen or constant_value(netlist, net) is not None:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            raise Failure(f"net {net} has no driver")
        if driver[0] == "assign":
            stack.append(driver[1])
            continue
        if driver[0] == "port":
            continue
        placed = driver[1]
        kind = placed.cell.kind
        if kind == "combinational":
            for pin, input_nets in placed.inputs.items():
                if pin_matters(netlist, placed, driver[2], pin):
                    stack.extend(input_nets)
        elif kind == "register":
            reached.add(placed.name)
        elif kind == "clock gate":
            gates.add(placed.name)
        elif kind != "memory":
            raise Failure(f"net {net} is driven by {placed.name}, a {kind} cell")
    return reached, gates


def data_pins(placed):
    cell = placed.cell
    skipped = cell.clock_pins.union(*(expression_pins(tree) for tree in cell.asynchronous.values()))
    return [pin for pin in sorted(placed.inputs) if pin not in skipped]


# Clock gates on the clock path are followed through their clock pin, and
# their other inputs (enable and test enable) join the data fan-in.
def register_fan_in(netlist, target):
    sources = {}
    for pin in data_pins(target):
        reached, gates = fan_in(netlist, target.inputs[pin])
        if gates:
            raise Failure(f"{target.name} pin {pin}: clock gate {sorted(gates)[0]} drives data")
        for name in reached:
            sources.setdefault(name, []).append(pin)

    clock_nets = [net for pin in sorted(target.cell.clock_pins) for net in target.inputs.get(pin, [])]
    visited = set()
    while clock_nets:
        reached, gates = fan_in(netlist, clock_nets)
        for name in reached:
            sources.setdefault(name, []).append("the clock")
        clock_nets = []
        for name in sorted(gates):
            if name in visited:
                continue
            visited.add(name)
            gate = netlist.instances[name]
            for pin in sorted(gate.inputs):
                if pin in gate.cell.gate_clock_pins:
                    clock_nets += gate.inputs[pin]
                    continue
                enabled, inner_gates = fan_in(netlist, gate.inputs[pin])
                if inner_gates:
                    raise Failure(f"clock gate {name} pin {pin}: clock gate {sorted(inner_gates)[0]} drives it")
                for source in enabled:
                    sources.setdefault(source, []).append(f"{pin} of clock gate {name}")
    return sources


# RESET PINS
# An asynchronous clear or preset passes only when its pins are constant
# and hold it inactive.
def active_resets(netlist, placed):
    found = []
    for attribute in ("clear", "preset"):
        tree = placed.cell.asynchronous.get(attribute)
        if tree is None:
            continue
        values = {}
        for pin in expression_pins(tree):
            nets = placed.inputs.get(pin, [])
            values[pin] = constant_value(netlist, nets[0]) if len(nets) == 1 else None
        if evaluate(tree, values) is not False:
            for pin in sorted(expression_pins(tree)):
                nets = placed.inputs.get(pin, [])
                found.append((pin, nets[0] if nets else "nothing"))
    return found


def reset_source(netlist, net):
    driver = netlist.drivers.get(net)
    if driver is None:
        return "undriven"
    if driver[0] == "port":
        return "primary input"
    if driver[0] == "assign":
        return f"assigned from {driver[1]}"
    return f"{driver[1].name}/{driver[2]}"


# TARGETS
def register_base(name):
    return re.sub(r"(\[\d+\])?(\$.*)?$", "", name, count=1)


def macro_pin_targets(netlist):
    targets = {}
    for placed in sorted(netlist.instances.values(), key=lambda item: item.name):
        if placed.cell.kind != "memory":
            continue
        for pin in sorted(placed.inputs):
            if pin in placed.cell.clock_pins:
                continue
            reached, gates = fan_in(netlist, placed.inputs[pin])
            if gates:
                raise Failure(f"{placed.name} pin {pin}: clock gate {sorted(gates)[0]} drives it")
            for name in reached:
                targets.setdefault(name, f"{placed.name}/{pin}")
    return targets


def named_targets(netlist, names):
    registers = [placed for placed in netlist.instances.values() if placed.cell.kind == "register"]
    targets = {}
    for name in names:
        matched = [placed.name for placed in registers if register_base(placed.name) == name]
        if not matched:
            raise Failure(f"no register named {name} in the netlist")
        for instance_name in matched:
            targets.setdefault(instance_name, name)
    return targets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--register", nargs="*", default=[])
    parser.add_argument("--case", nargs="*", default=[], help="primary input held at a level, as scan_mode=0")
    args = parser.parse_args()

    cells = read_cells(args.liberty)
    netlist = read_netlist(args.netlist, cells)
    for setting in args.case:
        match = re.fullmatch(r"(\S+)=([01])", setting)
        if not match:
            raise Failure(f"case setting {setting} is not NAME=0 or NAME=1")
        if netlist.drivers.get(match.group(1), ("none",))[0] != "port":
            raise Failure(f"case setting {setting} names no primary input")
        netlist.known[match.group(1)] = match.group(2) == "1"
    macro_targets = macro_pin_targets(netlist)
    register_targets = named_targets(netlist, args.register)
    targets = dict(register_targets)
    targets.update(macro_targets)
    if not targets:
        raise Failure(f"{args.netlist}: no register drives a memory pin and none is named")

    # Fan-in of each target
    lines = []
    offenders = set()
    failed_targets = set()
    reached_all = set()
    for name in sorted(targets):
        target = netlist.instances[name]
        sources = register_fan_in(netlist, target)
        sources.setdefault(name, []).insert(0, "itself")
        reached_all.update(sources)
        for source_name in sorted(sources):
            source = netlist.instances[source_name]
            routes = " and ".join(sources[source_name])
            for pin, net in active_resets(netlist, source):
                lines.append(f"FAIL {name} <- {source_name} ({source.cell.name}, through {routes}): "
                             f"asynchronous {pin} on {net} from {reset_source(netlist, net)}")
                offenders.add(source_name)
                failed_targets.add(name)

    summary = (f"reset fan-in: {len(targets)} targets ({len(macro_targets)} at memory pins, "
               f"{len(register_targets)} named), {len(reached_all)} registers checked, "
               f"{len(lines)} violations at {len(failed_targets)} targets from {len(offenders)} registers")
    if args.case:
        summary += f", with {' '.join(args.case)}"
    print("\n".join(lines + [summary]))
    return 1 if lines else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL reset fan-in check cannot run: {failure}")
        sys.exit(2)
