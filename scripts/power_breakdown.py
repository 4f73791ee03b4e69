#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict, deque

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
GROUPS = ("clock network", "registers", "combinational", "memories", "physical")
TOLERANCE_MW = 0.0005
TOP_REGISTER_GROUPS = 60
HOLD_TOGGLES = 0.01
CLOCKED_EDGES = 0.99

# CELL CLASSES
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
MEMORY = re.compile(r"^RM_IHPSG13_")
REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl])")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
MUX = re.compile(r"^sg13g2_mux2_")
STANDARD = re.compile(r"^sg13g2_")
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
REGISTER_CLOCK_PINS = ("CLK", "GATE", "GATE_N")

# Clock paths pass from these input pins to the cell output.
CLOCK_THROUGH = (
    (BUFFER, ("A",), "X"),
    (INVERTER, ("A",), "Y"),
    (MUX, ("A0", "A1"), "X"),
    (CLOCK_GATE, ("CLK",), "GCLK"),
)

# The signoff command appends this block to its activity file to apply the
# figures. It is matched line by line, so any change to it stops the script.
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_APPLY = (
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
)

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][\w]+|\d+|[().,{}\[\]:]")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BIT = re.compile(r"\[\d+\]$")
SPARE = re.compile(r"^(spare_[a-z]+)_\d+_\d+_flop_\d+$")


class Failure(Exception):
    pass


def milli(watts):
    return watts * 1000.0


def open_input(path, what):
    if not os.path.isfile(path):
        raise Failure(f"missing {what}: {path}")
    return open(path, encoding="utf-8", errors="replace")


# SIGN-OFF SUMMARY
def read_summary(path):
    with open_input(path, "sign-off report") as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise Failure(f"cannot parse {path}: {error}")
    figures = report.get("figures", {})
    if not isinstance(figures.get("power_mw"), (int, float)):
        raise Failure(f"{path} has no figure power_mw")
    total_text = ""
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        if item.get("name") == "total":
            total_text = item.get("text", "")
    return report, figures, total_text


# POWER TABLE
def read_power(path):
    rows = {}
    with open_input(path, "power table") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise Failure(f"{path} has no column {', '.join(missing)}")
        index = [header.index(name) for name in COLUMNS]
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
            instance, cell = fields[index[0]], fields[index[1]]
            try:
                values = [float(fields[i]) for i in index[2:]]
            except ValueError:
                raise Failure(f"{path} line {number} has a power figure that is not a number")
            if instance in rows:
                raise Failure(f"{path} line {number} repeats instance {instance}")
            rows[instance] = (cell, *values)
    if not rows:
        raise Failure(f"{path} has no instances")
    return rows


# PIN ACTIVITY
def read_activity(path):
    activity = {}
    apply_line = 0
    with open_input(path, "activity file") as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if not text:
                continue
            if apply_line < len(ACTIVITY_APPLY):
                if text == ACTIVITY_APPLY[apply_line] and (apply_line or text.startswith("foreach")):
                    apply_line += 1
                    continue
                if apply_line:
                    raise Failure(f"activity.tcl line {number} is not parsed: {text[:80]}")
            else:
                raise Failure(f"activity.tcl line {number} follows the apply block: {text[:80]}")
            match = ACTIVITY_LINE.match(text)
            if not match:
                raise Failure(f"activity.tcl line {number} is not parsed: {text[:80]}")
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise Failure(f"activity.tcl line {number} is not parsed: {text[:80]}")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
    if apply_line not in (0, len(ACTIVITY_APPLY)):
        raise Failure("activity.tcl ends inside its apply block")
    if not activity:
        raise Failure(f"{path} has no activity")
    return activity


# ROUTED NETLIST
def net_names(tokens):
    names = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token[0] == "\\":
            names.append(token[1:])
        elif token[0].isalpha() or token[0] == "_":
            names.append(token)
        elif token[0].isdigit():
            names.append(None)
        elif token == "[" and names and names[-1] is not None:
            close = tokens.index("]", position)
            names[-1] += "[" + "".join(tokens[position + 1:close]) + "]"
            position = close
        position += 1
    return names


def read_netlist(path, top):
    with open_input(path, "netlist") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", "", text)
    module = None
    for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        if match.group(1).lstrip("\\") == top:
            module = match.group(3)
    if module is None:
        raise Failure(f"{path} has no module {top}")

    cells = {}
    pins = {}
    inputs = []
    outputs = []
    for statement in module.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("wire", "supply0", "supply1", "tri"):
            continue
        if keyword in ("input", "output", "inout"):
            declaration = re.match(r"(\w+)\s*(?:wire\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$",
                                   statement, re.S)
            names = [name.strip().lstrip("\\") for name in declaration.group(4).split(",")]
            bits = [""]
            if declaration.group(2) is not None:
                high, low = int(declaration.group(2)), int(declaration.group(3))
                step = 1 if high >= low else -1
                bits = [f"[{bit}]" for bit in range(low, high + step, step)]
            for name in names:
                for bit in bits:
                    (inputs if keyword == "input" else outputs).append(name + bit)
            continue
        if keyword == "assign":
            raise Failure(f"{path} has an assign statement, which the script does not trace")
        tokens = TOKEN.findall(statement)
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            raise Failure(f"{path} has an instance statement that is not parsed: {statement[:80]}")
        cell, instance = tokens[0], tokens[1].lstrip("\\")
        connections = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise Failure(f"{path} instance {instance} has a connection that is not parsed")
            pin = tokens[position + 1]
            depth = 0
            end = position + 2
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            connections[pin] = net_names(tokens[position + 3:end])
            position = end + 1
        if instance in cells:
            raise Failure(f"{path} has instance {instance} twice")
        cells[instance] = cell
        pins[instance] = connections
    return cells, pins, inputs, outputs


class Netlist:
    def __init__(self, cells, pins, inputs, outputs):
        self.cells = cells
        self.pins = pins
        self.inputs = set(inputs)
        self.driver = {}
        self.loads = defaultdict(list)
        for port in inputs:
            self.driver[port] = (None, port)
        for port in outputs:
            self.loads[port].append((None, port))
        for instance, connections in pins.items():
            macro = MEMORY.match(cells[instance])
            for pin, nets in connections.items():
                output = pin in OUTPUT_PINS
                for net in nets:
                    if net is None:
                        continue
                    if output:
                        if net in self.driver:
                            raise Failure(f"net {net} has two drivers ({self.driver[net][0]} and {instance})")
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))
            if macro is None and not STANDARD.match(cells[instance]):
                raise Failure(f"instance {instance} is of cell {cells[instance]}, "
                              "neither an SG13G2 standard cell nor an SRAM macro")

    def net(self, instance, pin):
        nets = self.pins[instance].get(pin)
        return nets[0] if nets else None


def clock_through(cell):
    for pattern, inputs, output in CLOCK_THROUGH:
        if pattern.match(cell):
            return inputs, output
    return None


def register_clock_pin(netlist, instance):
    for pin in REGISTER_CLOCK_PINS:
        if netlist.net(instance, pin):
            return pin
    return None


# CLOCK NETWORK
# Nets are followed forward from each clock port through buffers, inverters,
# clock muxes and clock gates. The sources of every clock net are kept, so
# that the scan mux inputs do not hide the functional domain.
def trace_clocks(netlist, ports):
    sources = defaultdict(set)
    cells = {}
    endpoints = set()
    other = []
    for port in ports:
        if port not in netlist.inputs:
            raise Failure(f"clock port {port} is not an input of the netlist")
        queue = deque([port])
        seen = {port}
        while queue:
            net = queue.popleft()
            sources[net].add(port)
            for instance, pin in netlist.loads.get(net, ()):
                if instance is None:
                    other.append((net, f"port {pin}"))
                    continue
                cell = netlist.cells[instance]
                through = clock_through(cell)
                if through and pin in through[0]:
                    output = netlist.net(instance, through[1])
                    cells[instance] = output
                    if output and output not in seen:
                        seen.add(output)
                        queue.append(output)
                elif REGISTER.match(cell) and pin in REGISTER_CLOCK_PINS:
                    endpoints.add(instance)
                elif MEMORY.match(cell) and pin.endswith("CLK"):
                    endpoints.add(instance)
                elif not PHYSICAL.match(cell):
                    other.append((net, f"{instance}.{pin} ({cell})"))
    return sources, cells, endpoints, other


# The nearest clock gate upstream of a clock pin, through buffers and inverters only
def gate_of(netlist, net):
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        instance, pin = netlist.driver.get(net, (None, None))
        if instance is None:
            return None
        cell = netlist.cells[instance]
        if CLOCK_GATE.match(cell):
            return instance
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = netlist.net(instance, "A")
            continue
        return None
    return None


def unit_prefix(instance):
    return instance.split(".", 1)[0] if "." in instance else None


# UNITS OF FLAT CELLS
# Cells that synthesis or the layout flow named without hierarchy take the
# unit of most of their loads, or failing that of most of their drivers. Loads
# are settled first, walking back from the registers, so that chains of such
# cells inherit from the end that carries a hierarchical name.
def attribute_units(netlist, units, flat):
    loads = {}
    drivers = {}
    for instance in flat:
        fanout = set()
        fanin = set()
        for pin, nets in netlist.pins[instance].items():
            for net in nets:
                if net is None:
                    continue
                if pin in OUTPUT_PINS:
                    fanout.update(load for load, _ in netlist.loads.get(net, ()) if load is not None)
                else:
                    driver = netlist.driver.get(net, (None, None))[0]
                    if driver is not None:
                        fanin.add(driver)
        fanout.discard(instance)
        fanin.discard(instance)
        loads[instance] = fanout
        drivers[instance] = fanin

    def majority(neighbours):
        count = Counter(units[n] for n in neighbours if units.get(n) not in (None, "top", "clock tree"))
        ranked = count.most_common(2)
        if not ranked or (len(ranked) == 2 and ranked[0][1] == ranked[1][1]):
            return None
        return ranked[0][0]

    for edges, reverse in ((loads, drivers), (drivers, loads)):
        waiting = {instance: len(edges[instance] & flat) for instance in flat}
        queue = deque(instance for instance, count in waiting.items() if count == 0)
        done = set()
        while queue:
            instance = queue.popleft()
            done.add(instance)
            if units.get(instance) is None:
                units[instance] = majority(edges[instance])
            for neighbour in reverse[instance] & flat:
                waiting[neighbour] -= 1
                if waiting[neighbour] == 0:
                    queue.append(neighbour)
        for instance in flat - done:
            if units.get(instance) is None:
                units[instance] = majority(edges[instance])
    for instance in flat:
        if units.get(instance) is None:
            units[instance] = "top"


def register_group(instance):
    spare = SPARE.match(instance)
    if spare:
        return f"{spare.group(1)} flops"
    name = SUFFIX.sub("", instance)
    name = BIT.sub("", name)
    if name.endswith("_reg"):
        name = BIT.sub("", name[:-4])
    return name


def pin_activity(activity, instance, pin, what):
    figures = activity.get(f"{instance}.{pin}")
    if figures is None:
        raise Failure(f"{what} {instance} has no {pin} activity")
    return figures


def analyse(arguments):
    signoff = arguments.signoff
    report, figures, total_text = read_summary(os.path.join(signoff, "report.json"))
    power = read_power(os.path.join(signoff, "power", "instances.tsv"))
    activity = read_activity(os.path.join(signoff, "activity", "activity.tcl"))
    top = arguments.top or report.get("top") or "delaware_tsc"
    netlist = Netlist(*read_netlist(arguments.netlist, top))

    # Netlist against power table
    for instance in sorted(netlist.cells):
        if instance not in power:
            raise Failure(f"instance {instance} of the netlist has no row in instances.tsv")
    physical_missing = Counter()
    for instance, row in power.items():
        if instance in netlist.cells:
            if row[0] != netlist.cells[instance]:
                raise Failure(f"instance {instance} is {row[0]} in instances.tsv "
                              f"but {netlist.cells[instance]} in the netlist")
        elif PHYSICAL.match(row[0]):
            physical_missing[row[0]] += 1
        else:
            raise Failure(f"instance {instance} ({row[0]}) of instances.tsv is not in the netlist")

    # Clocks
    clock_ports = [port.strip() for port in arguments.clocks.split(",") if port.strip()]
    clock_rates = {}
    for port in clock_ports:
        if port not in activity:
            raise Failure(f"clock port {port} has no activity")
        clock_rates[port] = activity[port][0]
        if clock_rates[port] <= 0 and port != arguments.scan_clock:
            raise Failure(f"clock port {port} does not toggle on the workload")
    sources, clock_cells, endpoints, other_loads = trace_clocks(netlist, clock_ports)
    for instance, cell in netlist.cells.items():
        if CLOCK_GATE.match(cell) and instance not in clock_cells:
            clock_cells[instance] = netlist.net(instance, "GCLK")
    scan_only = [instance for instance, net in clock_cells.items()
                 if sources.get(net) == {arguments.scan_clock}]

    def domain_of(net):
        ports = sources.get(net, set())
        functional = sorted(port for port in ports if port != arguments.scan_clock)
        chosen = functional or sorted(ports)
        return "+".join(chosen) if chosen else None

    def domain_rate(domain):
        return max(clock_rates[port] for port in domain.split("+"))

    # Groups
    def group_of(instance, cell):
        if PHYSICAL.match(cell):
            return "physical"
        if MEMORY.match(cell):
            return "memories"
        if REGISTER.match(cell):
            return "registers"
        if instance in clock_cells:
            return "clock network"
        return "combinational"

    groups = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in GROUPS}
    instance_group = {}
    for instance, (cell, internal, switching, leakage, total) in power.items():
        group = group_of(instance, cell)
        instance_group[instance] = group
        entry = groups[group]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
    total_mw = milli(sum(entry[4] for entry in groups.values()))
    difference = total_mw - figures["power_mw"]
    if abs(difference) > TOLERANCE_MW:
        raise Failure(f"groups add up to {total_mw:.4f} mW, which differs from report.json "
                      f"power_mw {figures['power_mw']:.4f} mW by {difference:+.4f} mW")

    # Units
    units = {}
    flat = set()
    for instance in netlist.cells:
        prefix = unit_prefix(instance)
        if prefix:
            units[instance] = prefix
        elif instance_group[instance] == "clock network":
            units[instance] = "clock tree"
        elif instance_group[instance] == "physical":
            units[instance] = "top"
        else:
            flat.add(instance)
    attribute_units(netlist, units, flat)
    for instance in power:
        units.setdefault(instance, "top")
    unit_table = defaultdict(lambda: {"cells": 0, "register_mw": 0.0, "clock_mw": 0.0,
                                      "combinational_mw": 0.0, "memory_mw": 0.0,
                                      "physical_mw": 0.0, "total_mw": 0.0, "by_connectivity_mw": 0.0})
    column = {"registers": "register_mw", "clock network": "clock_mw", "combinational": "combinational_mw",
              "memories": "memory_mw", "physical": "physical_mw"}
    for instance, row in power.items():
        entry = unit_table[units[instance]]
        watts = milli(row[4])
        entry["cells"] += 1
        entry[column[instance_group[instance]]] += watts
        entry["total_mw"] += watts
        if instance in flat and units[instance] != "top":
            entry["by_connectivity_mw"] += watts

    # Registers
    registers = {}
    for instance, cell in netlist.cells.items():
        if not REGISTER.match(cell):
            continue
        pin = register_clock_pin(netlist, instance)
        if pin is None:
            raise Failure(f"register {instance} has no clock net")
        clock_rate = pin_activity(activity, instance, pin, "register")[0]
        output = "Q" if netlist.net(instance, "Q") else ("Q_N" if netlist.net(instance, "Q_N") else None)
        q_rate = pin_activity(activity, instance, output, "register")[0] if output else None
        net = netlist.net(instance, pin)
        domain = domain_of(net)
        base = domain_rate(domain) if domain else None
        registers[instance] = {
            "unit": units[instance],
            "group": register_group(instance),
            "power_mw": milli(power[instance][4]),
            "domain": domain,
            "edges": clock_rate / base if base else None,
            "toggles": (2.0 * q_rate / base) if (base and q_rate is not None) else None,
            "gate": gate_of(netlist, net),
        }

    register_groups = {}
    for instance, register in registers.items():
        entry = register_groups.setdefault(register["group"], {
            "name": register["group"], "unit": register["unit"], "bits": 0, "power_mw": 0.0,
            "domains": set(), "edges": [], "toggles": [], "gates": Counter(), "unconnected_q": 0})
        entry["bits"] += 1
        entry["power_mw"] += register["power_mw"]
        entry["domains"].add(register["domain"] or "none")
        if register["edges"] is not None:
            entry["edges"].append(register["edges"])
        if register["toggles"] is None:
            entry["unconnected_q"] += 1
        else:
            entry["toggles"].append(register["toggles"])
        entry["gates"][register["gate"]] += 1
    group_list = []
    for entry in register_groups.values():
        edges = entry["edges"]
        toggles = entry["toggles"]
        gated = sum(count for gate, count in entry["gates"].items() if gate)
        gate_names = sorted(gate for gate in entry["gates"] if gate)
        record = {
            "name": entry["name"],
            "unit": entry["unit"],
            "bits": entry["bits"],
            "power_mw": entry["power_mw"],
            "domain": "/".join(sorted(entry["domains"])),
            "clock_edges_per_cycle": sum(edges) / len(edges) if edges else None,
            "min_clock_edges_per_cycle": min(edges) if edges else None,
            "mean_q_toggles_per_cycle": sum(toggles) / len(toggles) if toggles else None,
            "max_q_toggles_per_cycle": max(toggles) if toggles else None,
            "unconnected_q": entry["unconnected_q"],
            "gated_bits": gated,
            "gates": gate_names,
        }
        record["holds_while_clocked"] = bool(
            toggles and edges and len(edges) == entry["bits"]
            and min(edges) >= CLOCKED_EDGES and max(toggles) < HOLD_TOGGLES)
        group_list.append(record)
    group_list.sort(key=lambda record: (-record["power_mw"], record["name"]))

    # Clock gates
    gates = []
    for instance, cell in sorted(netlist.cells.items()):
        if not CLOCK_GATE.match(cell):
            continue
        clock_rate = pin_activity(activity, instance, "CLK", "clock gate")[0]
        gated_rate = pin_activity(activity, instance, "GCLK", "clock gate")[0]
        enable_duty = pin_activity(activity, instance, "GATE", "clock gate")[1]
        behind = [name for name, register in registers.items() if register["gate"] == instance]
        gclk = netlist.net(instance, "GCLK")
        macros = sorted(name for name in endpoints if MEMORY.match(netlist.cells[name])
                        and gate_of(netlist, netlist.net(name, "A_CLK")) == instance)
        gates.append({
            "instance": instance,
            "unit": units[instance],
            "domain": domain_of(netlist.net(instance, "CLK")) or "none",
            "enable_duty": enable_duty,
            "edges_passed": gated_rate / clock_rate if clock_rate else None,
            "registers": len(behind),
            "memories": len(macros),
            "traced": gclk in sources,
            "gate_mw": milli(power[instance][4]),
            "register_mw": sum(registers[name]["power_mw"] for name in behind),
        })

    coverage = defaultdict(lambda: {"registers": 0, "gated": 0, "register_mw": 0.0, "gated_mw": 0.0, "gates": 0})
    for register in registers.values():
        entry = coverage[register["unit"]]
        entry["registers"] += 1
        entry["register_mw"] += register["power_mw"]
        if register["gate"]:
            entry["gated"] += 1
            entry["gated_mw"] += register["power_mw"]
    for gate in gates:
        coverage[gate["unit"]]["gates"] += 1

    untraced = sorted(name for name, register in registers.items() if register["domain"] is None)
    return {
        "title": arguments.title or f"Power breakdown of {report.get('name', top)}",
        "design": top,
        "run": report.get("name"),
        "signoff_version": report.get("version"),
        "verdict": report.get("verdict"),
        "power_text": total_text,
        "inputs": {
            "signoff": os.path.abspath(signoff),
            "netlist": os.path.abspath(arguments.netlist),
            "activity_pins": len(activity),
            "netlist_instances": len(netlist.cells),
            "power_rows": len(power),
        },
        "clocks": {port: {"toggles_per_s": rate, "frequency_mhz": rate / 2e6,
                          "period_ns": report.get("figures", {}).get(f"period_{port}_ns")}
                   for port, rate in clock_rates.items()},
        "scan_clock": arguments.scan_clock,
        "total_mw": total_mw,
        "signoff_power_mw": figures["power_mw"],
        "difference_mw": difference,
        "groups": {name: {"cells": entry[0], "internal_mw": milli(entry[1]), "switching_mw": milli(entry[2]),
                          "leakage_mw": milli(entry[3]), "total_mw": milli(entry[4])}
                   for name, entry in groups.items()},
        "signoff_groups": {name: figures.get(name) for name in (
            "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
            "internal_power_mw", "switching_power_mw", "leakage_power_mw")},
        "physical_missing_from_netlist": dict(physical_missing),
        "units": {name: dict(entry) for name, entry in unit_table.items()},
        "flat_cells": len(flat),
        "flat_cells_top": sum(1 for instance in flat if units[instance] == "top"),
        "register_count": len(registers),
        "register_groups": group_list,
        "gates": gates,
        "coverage": {name: dict(entry) for name, entry in coverage.items()},
        "clock_other_loads": [f"{net}: {load}" for net, load in other_loads],
        "clock_cells": len(clock_cells),
        "scan_only_clock_cells": len(scan_only),
        "scan_only_clock_mw": sum(milli(power[instance][4]) for instance in scan_only),
        "untraced_registers": untraced,
    }


# REPORT
def table(headings, rows, align=None):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(headings[i]), *(len(row[i]) for row in cells)) if cells else len(headings[i])
              for i in range(len(headings))]
    align = align or ["l"] + ["r"] * (len(headings) - 1)

    def line(values):
        parts = []
        for value, width, side in zip(values, widths, align):
            parts.append(value.ljust(width) if side == "l" else value.rjust(width))
        return "  ".join(parts).rstrip()

    border = "  ".join("=" * width for width in widths)
    output = [border, line(headings), border]
    output += [line(row) for row in cells]
    output.append(border)
    return "\n".join(output) + "\n"


def number(value, digits=3):
    return "n/a" if value is None else f"{round(value, digits) + 0.0:.{digits}f}"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "n/a"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n\n"


def gate_column(record):
    if record["gated_bits"] == 0:
        return "no"
    names = ", ".join(record["gates"])
    if record["gated_bits"] < record["bits"]:
        return f"{record['gated_bits']} of {record['bits']} bits: {names}"
    return names


def register_rows(records):
    rows = []
    for record in records:
        rows.append([
            f"``{record['name']}``", record["bits"], number(record["power_mw"]), record["domain"],
            number(record["clock_edges_per_cycle"]), number(record["mean_q_toggles_per_cycle"]),
            number(record["max_q_toggles_per_cycle"]), gate_column(record)])
    return rows


REGISTER_HEADINGS = ["Register", "Bits", "mW", "Domain", "Edges/cycle", "Q mean", "Q max", "Clock gate"]
REGISTER_ALIGN = ["l", "r", "r", "l", "r", "r", "r", "l"]


def write_report(result, path):
    total = result["total_mw"]
    clocks = result["clocks"]
    out = []
    out.append(f".. Generated by scripts/power_breakdown.py from {result['inputs']['signoff']}\n\n")
    out.append(heading(result["title"], "="))
    clock_text = ", ".join(
        f"{port} at {figures['frequency_mhz']:.2f} MHz" for port, figures in clocks.items())
    out.append(
        f"The design {result['design']} draws {total:.3f} mW in the sign-off run {result['run']} "
        f"(signoff {result['signoff_version']}, verdict {result['verdict']}). "
        f"The sign-off power check reads: {result['power_text'] or 'no text'}. "
        f"The clock ports toggle on the workload as {clock_text}, from the activity file.\n\n")
    out.append(
        f"The figures were read from instances.tsv ({result['inputs']['power_rows']} rows), "
        f"activity.tcl ({result['inputs']['activity_pins']} pins) and report.json in the sign-off "
        f"folder, and from the routed netlist {result['inputs']['netlist']} "
        f"({result['inputs']['netlist_instances']} instances). "
        "Clock nets were traced in the netlist. Glitch power is not in the figures, because the "
        "activity comes from a simulation without cell delays.\n\n")

    # Groups
    out.append(heading("Power by group", "-"))
    rows = []
    for name, entry in result["groups"].items():
        rows.append([name, entry["cells"], number(entry["internal_mw"]), number(entry["switching_mw"]),
                     number(entry["leakage_mw"]), number(entry["total_mw"]), percent(entry["total_mw"], total)])
    rows.append(["total", sum(entry["cells"] for entry in result["groups"].values()),
                 number(sum(entry["internal_mw"] for entry in result["groups"].values())),
                 number(sum(entry["switching_mw"] for entry in result["groups"].values())),
                 number(sum(entry["leakage_mw"] for entry in result["groups"].values())),
                 number(total), "100.0"])
    out.append(table(["Group", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "%"], rows))
    out.append(
        f"\nThe groups add up to {total:.4f} mW against {result['signoff_power_mw']:.4f} mW in "
        f"report.json (difference {round(1000.0 * result['difference_mw'], 3) + 0.0:.3f} uW). "
        "The clock network holds every buffer, inverter, clock mux and clock gate that lies on a "
        f"net traced from {', '.join(clocks)} to a register or memory clock pin. "
        "Hold buffers and all other standard cells are combinational.\n\n")
    physical = result["physical_missing_from_netlist"]
    if physical:
        listed = ", ".join(f"{count} {cell}" for cell, count in sorted(physical.items()))
        out.append(
            f"Fill, decap, tap and antenna cells form the physical group. The power table holds {listed} "
            "that are not in the routed netlist, and these are accepted without a netlist entry. "
            f"The physical group draws {result['groups']['physical']['total_mw']:.6f} mW.\n\n")
    else:
        out.append("Fill, decap, tap and antenna cells form the physical group. "
                   "Every one of them is also in the routed netlist.\n\n")
    signoff = result["signoff_groups"]
    ours = {"clock_power_mw": "clock network", "sequential_power_mw": "registers",
            "combinational_power_mw": "combinational", "macro_power_mw": "memories"}
    rows = []
    for key, name in ours.items():
        if signoff.get(key) is None:
            continue
        own = result["groups"][name]["total_mw"]
        rows.append([name, number(own), number(signoff[key]), f"{own - signoff[key]:+.3f}"])
    if rows:
        out.append("The sign-off report sorts cells into its own groups, and these are compared below.\n\n")
        out.append(table(["Group", "This report mW", "report.json mW", "Difference mW"], rows))
        out.append("\n")
    scan = result["scan_clock"]
    if result["scan_only_clock_cells"] and scan in clocks:
        remainder = result["groups"]["clock network"]["total_mw"] - result["scan_only_clock_mw"]
        if signoff.get("clock_power_mw") is not None:
            remainder = f"{remainder - signoff['clock_power_mw']:+.3f} mW"
        else:
            remainder = "n/a"
        out.append(
            f"The clock network here includes {result['scan_only_clock_cells']} cells that only "
            f"{scan} reaches, on its way to the clock muxes. They draw "
            f"{result['scan_only_clock_mw']:.3f} mW, because {scan} toggles at "
            f"{clocks[scan]['frequency_mhz']:.2f} MHz in the workload. Without them, the clock network "
            f"differs from the clock figure of report.json by {remainder}.\n\n")

    # Units
    out.append(heading("Power by unit", "-"))
    out.append(
        "A unit is the top-level instance that a cell name begins with. Flat-named clock tree "
        "cells form the unit clock tree. Other flat-named cells (synthesized logic, buffers of "
        "the layout flow, hold buffers) are given the unit that most of their loads belong to, or "
        "failing that the unit of most of their drivers, and the share placed that way is listed. "
        f"Of {result['flat_cells']} such cells, {result['flat_cells_top']} feed no single unit and "
        "stay in top with the physical cells.\n\n")
    rows = []
    for name, entry in sorted(result["units"].items(), key=lambda item: -item[1]["total_mw"]):
        rows.append([name, entry["cells"], number(entry["register_mw"]), number(entry["clock_mw"]),
                     number(entry["combinational_mw"]), number(entry["memory_mw"]), number(entry["total_mw"]),
                     percent(entry["total_mw"], total), number(entry["by_connectivity_mw"])])
    out.append(table(["Unit", "Cells", "Register mW", "Clock mW", "Combinational mW", "Memory mW",
                      "Total mW", "%", "By connectivity mW"], rows))
    out.append("\n")

    # Register groups
    records = result["register_groups"]
    out.append(heading("Register groups", "-"))
    out.append(
        f"The {result['register_count']} registers are grouped by their RTL name, without bit index "
        "or synthesis suffix, and the ECO spare flops form one group per kind. Edges/cycle is the "
        "mean count of clock edges at the CLK pins per cycle of the register's domain, so a gated "
        "register shows less than 1. Q mean and Q max are the toggles of the Q pins per cycle over "
        "the bits of the group. A register is behind a clock gate when its clock net reaches a "
        "clock gate output through buffers and inverters.\n\n")
    top_records = records[:TOP_REGISTER_GROUPS]
    out.append(f"The {len(top_records)} groups of highest power, out of {len(records)}, are listed here.\n\n")
    out.append(table(REGISTER_HEADINGS, register_rows(top_records), REGISTER_ALIGN))
    out.append("\n")
    holding = [record for record in records if record["holds_while_clocked"]]
    holding_mw = sum(record["power_mw"] for record in holding)
    out.append(heading("Registers that hold while clocked", "~"))
    out.append(
        f"A group holds while clocked when every bit sees at least {CLOCKED_EDGES} clock edges per "
        f"cycle while no bit toggles on {HOLD_TOGGLES:.0%} of cycles or more. "
        f"There are {len(holding)} such groups with {sum(record['bits'] for record in holding)} bits "
        f"and {holding_mw:.3f} mW ({percent(holding_mw, total)} % of the total).\n\n")
    if holding:
        out.append(table(REGISTER_HEADINGS, register_rows(holding), REGISTER_ALIGN))
        out.append("\n")

    # Coverage
    out.append(heading("Clock gating", "-"))
    rows = []
    for name, entry in sorted(result["coverage"].items(), key=lambda item: -item[1]["registers"]):
        rows.append([name, entry["registers"], entry["gated"], percent(entry["gated"], entry["registers"]),
                     entry["gates"], number(entry["register_mw"]), number(entry["gated_mw"])])
    all_registers = sum(entry["registers"] for entry in result["coverage"].values())
    all_gated = sum(entry["gated"] for entry in result["coverage"].values())
    rows.append(["total", all_registers, all_gated, percent(all_gated, all_registers),
                 len(result["gates"]), number(sum(entry["register_mw"] for entry in result["coverage"].values())),
                 number(sum(entry["gated_mw"] for entry in result["coverage"].values()))])
    out.append(table(["Unit", "Registers", "Behind a gate", "%", "Gates", "Register mW", "Gated register mW"],
                     rows))
    out.append(
        "\nFor each clock gate, the enable duty is the share of time that its GATE pin is high, and "
        "the edges passed are the GCLK toggles over the CLK toggles.\n\n")
    rows = []
    for gate in result["gates"]:
        rows.append([f"``{gate['instance']}``", gate["domain"], f"{100.0 * gate['enable_duty']:.3f}",
                     "n/a" if gate["edges_passed"] is None else f"{100.0 * gate['edges_passed']:.3f}",
                     gate["registers"], gate["memories"], number(gate["gate_mw"], 4), number(gate["register_mw"])])
    out.append(table(["Clock gate", "Domain", "Enable duty %", "Edges passed %", "Registers", "Memories",
                      "Gate mW", "Register mW"], rows, ["l", "l", "r", "r", "r", "r", "r", "r"]))
    out.append("\n")

    # Exceptions
    notes = []
    untraced_gates = [gate["instance"] for gate in result["gates"] if not gate["traced"]]
    if untraced_gates:
        notes.append(f"Clock gates whose output is not reached from a clock port: {', '.join(untraced_gates)}.")
    if result["untraced_registers"]:
        notes.append(f"{len(result['untraced_registers'])} registers have a clock net that does not trace "
                     f"back to a clock port, for example ``{result['untraced_registers'][0]}``, "
                     "and have no edges per cycle.")
    if result["clock_other_loads"]:
        listed = "; ".join(result["clock_other_loads"][:5])
        notes.append(f"Clock nets also reach {len(result['clock_other_loads'])} pins that are neither clock "
                     f"inputs nor clock paths ({listed}).")
    unconnected = sum(record["unconnected_q"] for record in records)
    if unconnected:
        notes.append(f"{unconnected} registers have no net on Q or Q_N and are left out of the toggle figures.")
    if notes:
        out.append(heading("Exceptions", "-"))
        out.extend(f"* {note}\n" for note in notes)
    with open(path, "w") as handle:
        handle.write("".join(out))


def rounded(value):
    if isinstance(value, float):
        return round(value, 9)
    if isinstance(value, dict):
        return {key: rounded(item) for key, item in value.items()}
    if isinstance(value, list):
        return [rounded(item) for item in value]
    return value


def main():
    parser = argparse.ArgumentParser(description="Break the sign-off power down by group, unit and register.")
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist")
    parser.add_argument("--out", required=True, help="reStructuredText report")
    parser.add_argument("--json", help="machine-readable figures")
    parser.add_argument("--title", help="report title")
    parser.add_argument("--top", help="top module, by default the one in report.json")
    parser.add_argument("--clocks", default="clk_core,clk_cfg,clk_scan", help="clock ports, comma separated")
    parser.add_argument("--scan-clock", default="clk_scan", help="clock port used only for scan shift")
    arguments = parser.parse_args()
    try:
        result = analyse(arguments)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1
    write_report(result, arguments.out)
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(rounded(result), handle, indent=1)
            handle.write("\n")
    groups = result["groups"]
    print(f"PASS {result['total_mw']:.3f} mW: " + ", ".join(
        f"{name} {entry['total_mw']:.3f}" for name, entry in groups.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
