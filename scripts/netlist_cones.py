#!/usr/bin/env python3
"""Check that a flat netlist joins no register bits that the RTL keeps apart.

The cone of an endpoint is the set of register bits, input ports and SRAM outputs that reach it
through logic. The endpoints are the data inputs of every flip-flop, the enables of every clock
gate, the SRAM inputs and the output ports. The netlist's cone of each endpoint, with its flip-flops
named by their RTL registers, must lie inside the cone of the same endpoint in the RTL, which yosys
elaborates into single-bit gates. Every gate of the netlist then sees only register bits that one
register stage of the RTL sees.

Functional mode holds scan_en at 0, so the scan enable of each flip-flop must come from scan_en
through buffers, and the scan data input is reported apart instead of joining the cone.
"""

import argparse
import json
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from verilog_netlist import Netlist, NetlistError, register_name  # noqa: E402

SCOPE = [r"u_lane\[\d+\]\.u_lane\.", r"u_state\.", r"u_dout\.(left_q|right_q|buffer_a|buffer_b|dout_data)\b"]
UNITS = [r"u_lane\[\d+\]", r"u_state", r"u_dout"]
SCAN_ENABLE = "scan_en"
SCAN_OUTPUT = "scan_out"


CheckError = NetlistError


# liberty

LIBERTY_ITEM = re.compile(
    r'\s*(?:([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*([{;])'
    r'|([A-Za-z_][\w.]*)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}\n]*)\s*;?'
    r'|(\}))', re.S)


class Group:
    __slots__ = ("kind", "name", "attributes", "groups")

    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def attribute(self, name, default=None):
        value = self.attributes.get(name)
        return default if value is None else value.strip().strip('"')

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty_groups(path):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    root = Group("root", "")
    stack = [root]
    position = 0
    while True:
        match = LIBERTY_ITEM.match(text, position)
        if match is None or match.end() == position:
            if text[position:].strip():
                raise CheckError(f"{path}: cannot read the Liberty text near '{text[position:position + 60].strip()}'")
            break
        position = match.end()
        if match.group(6):
            stack.pop()
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
        elif match.group(1):
            if match.group(3) == "{":
                group = Group(match.group(1), match.group(2).strip().strip('"'))
                stack[-1].groups.append(group)
                stack.append(group)
        else:
            stack[-1].attributes[match.group(4)] = match.group(5)
    if len(stack) != 1:
        raise CheckError(f"{path}: the Liberty text ends inside a group")
    return root


def names_in(expression, pins):
    return [name for name in re.findall(r"[A-Za-z_][\w\[\]]*", expression or "") if name in pins]


def evaluate(expression, values):
    """Value of a Liberty function: inversion binds first, then ^, then AND, then OR."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            value = not unary()
        elif token == "(":
            value = disjunction()
            take()
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = not value
        return value

    def exclusive():
        value = unary()
        while peek() == "^":
            take()
            value = value != unary()
        return value

    def conjunction():
        value = exclusive()
        while peek() not in (None, "+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = exclusive() and value
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = conjunction() or value
        return value

    return disjunction()


class Cell:
    """Pins and behaviour of one library cell or macro."""

    def __init__(self, group, types):
        self.name = group.name
        self.directions = {}
        self.buses = {}
        self.clocks = set()
        self.kind = None
        self.depends = {}
        self.constant = {}
        self.inverts = {}
        self.data = []
        self.scan_data = None
        self.scan_enable = None
        attributes = {}

        for pin in group.groups:
            if pin.kind == "pin":
                self.directions[pin.name] = pin.attribute("direction")
                attributes[pin.name] = pin
            elif pin.kind == "bus":
                bus_type = types.get(pin.attribute("bus_type"))
                if bus_type is None:
                    raise CheckError(f"cell {self.name}: bus {pin.name} has no known bus_type")
                high, low = bus_type
                step = -1 if high >= low else 1
                self.buses[pin.name] = list(range(high, low + step, step))
                for index in self.buses[pin.name]:
                    self.directions[f"{pin.name}[{index}]"] = pin.attribute("direction")
                attributes[pin.name] = pin
        for name, pin in attributes.items():
            if pin.attribute("clock") == "true" or pin.attribute("clock_gate_clock_pin") == "true":
                self.clocks.update(self.bits(name))
        inputs = {name for name, direction in self.directions.items() if direction == "input"}
        outputs = [name for name, direction in self.directions.items() if direction == "output"]
        kinds = {child.kind for child in group.groups}

        if "memory" in kinds or group.attribute("is_macro_cell") == "true":
            self.kind = "macro"
            self.data = sorted(inputs - self.clocks)
        elif group.attribute("clock_gating_integrated_cell"):
            self.kind = "gate"
            self.data = [name for name, pin in attributes.items()
                         if "true" in (pin.attribute("clock_gate_enable_pin"), pin.attribute("clock_gate_test_pin"))]
        elif kinds & {"ff", "ff_bank"}:
            self.kind = "flop"
            state = (group.children("ff") or group.children("ff_bank"))[0]
            types_of = {name: pin.attribute("nextstate_type", "data") for name, pin in attributes.items()}
            for name in names_in(state.attribute("next_state"), inputs):
                if types_of.get(name) == "scan_in":
                    self.scan_data = name
                elif types_of.get(name) == "scan_enable":
                    self.scan_enable = name
                elif name not in self.data:
                    self.data.append(name)
        elif kinds & {"latch", "latch_bank"}:
            self.kind = "latch"
            state = (group.children("latch") or group.children("latch_bank"))[0]
            self.data = sorted(set(names_in(state.attribute("data_in"), inputs))
                               | set(names_in(state.attribute("enable"), inputs)))
        elif "statetable" in kinds:
            self.kind = None
        elif not outputs:
            self.kind = "passive"
        else:
            self.kind = "comb"
            for output in outputs:
                pin = attributes[output]
                function = pin.attribute("function")
                if function is None:
                    self.kind = None
                    break
                used = names_in(function, inputs) + names_in(pin.attribute("three_state"), inputs)
                self.depends[output] = sorted(set(used))
                if not used:
                    self.constant[output] = int(evaluate(function, {}))
                elif len(used) == 1 and pin.attribute("three_state") is None:
                    self.inverts[output] = not evaluate(function, {used[0]: True})

    def bits(self, pin):
        if pin in self.buses:
            return [f"{pin}[{index}]" for index in self.buses[pin]]
        return [pin]


def read_liberty(paths):
    cells = {}
    for path in paths:
        root = read_liberty_groups(path)
        for library in root.children("library"):
            types = {}
            for group in library.children("type"):
                types[group.name] = (int(group.attribute("bit_from")), int(group.attribute("bit_to")))
            for group in library.children("cell"):
                if group.name not in cells:
                    cells[group.name] = Cell(group, types)
    if not cells:
        raise CheckError("no cells in the Liberty files")
    return cells


# connectivity shared by both views

class Graph:
    """Nets with their drivers, and the endpoints whose cones are compared."""

    def __init__(self):
        self.driver = {}
        self.endpoints = {}
        self.sinks = defaultdict(list)
        self.origin = {}
        self.problems = []

    def drive(self, net, entry, where):
        if net in self.driver:
            self.problems.append(f"net {net} has more than one driver ({where})")
        self.driver[net] = entry
        self.origin[net] = where

    def cone(self, nets, extra=(), covered=None):
        leaves = set(extra)
        seen = set()
        stack = [net for net in nets if net is not None]
        driver = self.driver
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            entry = driver.get(net)
            if entry is None:
                leaves.add(("undriven", net))
            elif entry[0] == "c":
                stack.extend(entry[1])
            elif entry[0] == "l":
                leaves.add(entry[1])
        if covered is not None:
            covered |= seen
        return leaves

    def trace(self, net):
        """Leaf or constant behind a chain of buffers and inverters, and whether it is inverted."""
        inverted = False
        for _ in range(10000):
            entry = self.driver.get(net)
            if entry is None:
                return ("undriven", net), inverted
            if entry[0] == "l":
                return entry[1], inverted
            if entry[0] == "k":
                return ("constant", entry[1] ^ inverted), False
            if entry[2] is None:
                return ("logic", net), inverted
            inverted ^= entry[2]
            net = entry[1][0]
        return ("loop", net), inverted


def build_netlist(netlist, cells, rtl_names):
    """Graph of the netlist, flip-flops keyed by their RTL register bit where one is found."""
    graph = Graph()
    flops = {}
    counts = Counter()
    unknown = Counter()
    scan = {}

    def net_of(bit):
        return None if isinstance(bit, tuple) else bit

    for name in netlist.ports:
        if netlist.ports[name] == "input":
            for bit in netlist.port_bits(name):
                graph.drive(bit, ("l", ("port", bit)), "input port")

    for target, source in netlist.assigns:
        if isinstance(source, tuple):
            graph.drive(target, ("k", source[1]), "assign")
        else:
            graph.drive(target, ("c", (source,), False), "assign")

    for master, name, connections, _, _ in netlist.instances:
        cell = cells.get(master)
        if cell is None or cell.kind is None:
            unknown[master] += 1
            continue
        counts[cell.kind] += 1
        pins = {}
        for pin, bits in connections.items():
            names = cell.bits(pin)
            if not bits:
                continue
            if len(bits) != len(names):
                raise CheckError(f"{name}: pin {pin} of {master} has {len(names)} bits, connected to {len(bits)}")
            for pin_bit, bit in zip(names, bits):
                if pin_bit not in cell.directions:
                    raise CheckError(f"{name}: {master} has no pin {pin_bit}")
                pins[pin_bit] = bit
        outputs = [pin for pin in pins if cell.directions[pin] == "output"]
        for pin, direction in cell.directions.items():
            if direction == "input" and pin not in pins and cell.kind != "passive":
                graph.problems.append(f"input {pin} of {name} is not connected")
        if cell.kind in ("flop", "latch", "gate", "macro"):
            for pin, bit in pins.items():
                if cell.directions[pin] == "input" and pin not in cell.data:
                    role = "clock" if pin in cell.clocks else "reset"
                    if pin in (cell.scan_data, cell.scan_enable):
                        role = "scan"
                    graph.sinks[role].append(net_of(bit))

        if cell.kind == "comb":
            for output in outputs:
                if output in cell.constant:
                    graph.drive(pins[output], ("k", cell.constant[output]), name)
                    continue
                inputs = tuple(net_of(pins[pin]) for pin in cell.depends[output] if pin in pins)
                graph.drive(pins[output], ("c", tuple(net for net in inputs if net is not None),
                                           cell.inverts.get(output)), name)
        elif cell.kind in ("flop", "latch"):
            register = register_name(name)
            key = rtl_key(register, rtl_names)
            leaf = ("reg", key) if key is not None else ("unmapped", name)
            for output in outputs:
                graph.drive(pins[output], ("l", leaf), name)
            flops[name] = (register, key)
            graph.endpoints[("flop", name)] = (leaf, [net_of(pins.get(pin)) for pin in cell.data])
            if cell.scan_enable:
                scan[name] = (net_of(pins.get(cell.scan_enable)), net_of(pins.get(cell.scan_data)))
        elif cell.kind == "gate":
            for output in outputs:
                graph.drive(pins[output], ("l", ("gate", name)), name)
            graph.endpoints[("gate", name)] = (("gate", name), [net_of(pins.get(pin)) for pin in cell.data])
        elif cell.kind == "macro":
            for output in outputs:
                graph.drive(pins[output], ("l", ("macro", name, output)), name)
            for pin in cell.data:
                if pin in pins:
                    graph.endpoints[("macro", name, pin)] = (("macro", name, pin), [net_of(pins[pin])])

    for name in netlist.ports:
        if netlist.ports[name] == "output" and name != SCAN_OUTPUT:
            for bit in netlist.port_bits(name):
                graph.endpoints[("port", bit)] = (("port", bit), [bit])
    scan_outputs = netlist.port_bits(SCAN_OUTPUT) if SCAN_OUTPUT in netlist.ports else []
    graph.sinks["scan"].extend(scan_outputs)
    return graph, flops, counts, unknown, scan, scan_outputs


# rtl

def elaborate(yosys, top, rtl, liberty, folder):
    """Start yosys on the RTL, writing a single-bit gate netlist as JSON."""
    output = folder / "rtl.json"
    output.unlink(missing_ok=True)
    commands = [f"read_liberty -lib {path}" for path in liberty]
    commands += [f"read_slang --top {top} {' '.join(str(path) for path in rtl)}", f"hierarchy -top {top}",
                 "proc", "flatten", "opt_clean", "techmap", "opt_expr", "opt_clean", f"write_json {output}"]
    # Enables and synchronous resets stay as multiplexers in front of the flip-flops (no opt_dff),
    # so that a register's own output is part of its cone, as it is in the netlist.
    process = subprocess.Popen([yosys, "-q", "-l", str(folder / "yosys.log"), "-p", "; ".join(commands)],
                               stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return process, output


def build_rtl(path, top, cells):
    """Graph of the RTL, and every public name of each register bit."""
    design = json.loads(Path(path).read_text())
    module = design["modules"].get(top)
    if module is None:
        raise CheckError(f"{path}: no module {top}")
    graph = Graph()
    registers = set()
    unknown = Counter()

    def bit_names(name, bits, details):
        offset = details.get("offset", 0)
        width = len(bits)
        for position, bit in enumerate(bits):
            index = offset + (width - 1 - position if details.get("upto") else position)
            yield bit, f"{name}[{index}]"
            if width == 1:
                yield bit, name

    for name, port in module["ports"].items():
        details = module["netnames"].get(name, {})
        for bit, bit_name in bit_names(name, port["bits"], details):
            if bit_name.endswith("]") and len(port["bits"]) == 1:
                continue
            if not isinstance(bit, int):
                continue
            if port["direction"] == "input":
                graph.drive(bit, ("l", ("port", bit_name)), "input port")
            elif name != SCAN_OUTPUT:
                graph.endpoints[("port", bit_name)] = (("port", bit_name), [bit], ())

    for name, cell in module["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        directions = cell.get("port_directions", {})
        if kind.startswith("$_"):
            if re.match(r"\$_(\w*DFF\w*|DLATCH\w*|SR)_", kind):
                for bit in connections["Q"]:
                    registers.add(bit)
                    graph.drive(bit, ("l", ("reg", bit)), name)
                data = connections.get("D", []) + connections.get("E", [])
                if kind.startswith("$_SDFF"):
                    data += connections.get("R", [])
                extra = [("reg", connections["Q"][0])] if "E" in connections else []
                graph.endpoints[("reg", connections["Q"][0])] = (
                    ("reg", connections["Q"][0]), [bit for bit in data if isinstance(bit, int)], extra)
            elif re.fullmatch(r"\$_(BUF|NOT|X?N?OR|N?AND|ANDNOT|ORNOT|N?MUX\d*|AOI[34]|OAI[34])_", kind):
                inputs = tuple(bit for port, bits in connections.items() if directions.get(port) == "input"
                               for bit in bits if isinstance(bit, int))
                single = len(inputs) == 1 and kind in ("$_BUF_", "$_NOT_")
                for port, bits in connections.items():
                    if directions.get(port) == "output":
                        for bit in bits:
                            graph.drive(bit, ("c", inputs, (kind == "$_NOT_") if single else None), name)
            else:
                unknown[kind] += 1
            continue
        library_cell = cells.get(kind)
        if library_cell is None or library_cell.kind not in ("comb", "gate", "macro"):
            unknown[kind] += 1
            continue
        pins = {}
        for port, bits in connections.items():
            names = library_cell.bits(port)
            if len(names) != len(bits):
                raise CheckError(f"RTL cell {name}: pin {port} has {len(names)} bits, connected to {len(bits)}")
            for pin_bit, bit in zip(reversed(names), bits):
                pins[pin_bit] = bit if isinstance(bit, int) else None
        outputs = [pin for pin in pins if library_cell.directions.get(pin) == "output"]
        if library_cell.kind == "gate":
            for output in outputs:
                graph.drive(pins[output], ("l", ("gate", name)), name)
            graph.endpoints[("gate", name)] = (("gate", name), [pins.get(pin) for pin in library_cell.data], ())
        elif library_cell.kind == "macro":
            for output in outputs:
                graph.drive(pins[output], ("l", ("macro", name, output)), name)
            for pin in library_cell.data:
                if pin in pins:
                    graph.endpoints[("macro", name, pin)] = (("macro", name, pin), [pins[pin]], ())
        else:
            for output in outputs:
                inputs = tuple(pins[pin] for pin in library_cell.depends[output] if pins.get(pin) is not None)
                graph.drive(pins[output], ("c", inputs, library_cell.inverts.get(output)), name)

    names = {}
    aliases = defaultdict(list)
    for name, details in module["netnames"].items():
        if details.get("hide_name"):
            continue
        for bit, bit_name in bit_names(name, details["bits"], details):
            if bit in registers:
                names[bit_name] = bit
                aliases[bit].append(bit_name)
    return graph, names, aliases, unknown


def rtl_key(register, names):
    """The RTL register bit behind a netlist register name."""
    if register in names:
        return names[register]
    # unpacked arrays are flattened by the RTL reader, so tail[0][3] is bit 3 of tail
    match = re.fullmatch(r"(.*?)((?:\[\d+\]){2,})", register)
    if match:
        indices = re.findall(r"\d+", match.group(2))
        if all(index == "0" for index in indices[:-1]):
            return names.get(f"{match.group(1)}[{indices[-1]}]")
    return None


# the check

class Result:
    def __init__(self):
        self.failures = []
        self.violations = []
        self.lines = []

    def say(self, text=""):
        self.lines.append(text)
        print(text, flush=True)


def in_scope(name, scope):
    return any(re.match(pattern, name) for pattern in scope)


def unit_of(name):
    for pattern in UNITS:
        match = re.match(pattern, name)
        if match:
            return match.group(0)
    return name.split(".")[0]


def check(netlist_path, cells, rtl, scope, result, limit=20, shown=()):
    rtl_graph, rtl_names, aliases, _ = rtl
    start = time.time()
    netlist = Netlist(netlist_path)
    graph, flops, counts, unknown, scan, scan_outputs = build_netlist(netlist, cells, rtl_names)
    result.say(f"netlist {netlist_path}: {len(netlist.instances)} instances, {len(flops)} flip-flops and latches, "
               f"{counts['gate']} clock gates, {counts['macro']} SRAMs, read in {time.time() - start:.1f} s")
    for master, number in sorted(unknown.items()):
        result.failures.append(f"unknown cell type {master} ({number} instances)")
    for problem in graph.problems[:limit]:
        result.failures.append(problem)

    # names of register bits
    display = {}
    mapped = defaultdict(list)
    for instance, (register, key) in flops.items():
        if key is None:
            result.failures.append(f"flip-flop {instance} has no RTL register")
        else:
            mapped[key].append(instance)
            display.setdefault(("reg", key), register)

    def describe(leaf):
        if leaf[0] == "reg":
            return display.get(leaf) or min(aliases.get(leaf[1], ["?"]), key=lambda name: (name.count("."), name))
        if leaf[0] == "port":
            return f"port {leaf[1]}"
        if leaf[0] == "macro":
            return f"{leaf[1]}.{leaf[2]}"
        if leaf[0] == "unmapped":
            return f"{leaf[1]} (no RTL register)"
        return f"{leaf[0]} {leaf[1]}"

    # registers missing from the netlist, those in scope first
    missing = []
    for bit, names in aliases.items():
        if bit not in mapped:
            name = min(names, key=lambda name: (name.count("."), name))
            missing.append((not any(in_scope(alias, scope) for alias in names), name))
    for outside, name in sorted(missing)[:limit]:
        where = " (outside the scope)" if outside else ""
        result.failures.append(f"RTL register {name}{where} is missing from the netlist")
    if len(missing) > limit:
        result.failures.append(f"... {len(missing) - limit} more RTL registers missing")
    duplicates = sum(1 for instances in mapped.values() if len(instances) > 1)

    # cones
    rtl_cones = {}
    covered = set()
    listing = []
    units = defaultdict(lambda: [0, 0, None, 0])
    sizes = Counter()
    for endpoint, (leaf, nets) in graph.endpoints.items():
        if leaf[0] == "unmapped":
            graph.cone(nets, covered=covered)
            continue
        name = register_name(endpoint[1]) if endpoint[0] == "flop" else describe(leaf)
        if leaf not in rtl_graph.endpoints:
            result.failures.append(f"{name} has no counterpart in the RTL")
            continue
        if leaf not in rtl_cones:
            reference = rtl_graph.endpoints[leaf]
            rtl_cones[leaf] = rtl_graph.cone(reference[1], reference[2])
        cone = graph.cone(nets, covered=covered)
        extra = cone - rtl_cones[leaf]
        sizes["equal" if cone == rtl_cones[leaf] else "smaller" if not extra else "larger"] += 1
        scoped = endpoint[0] == "flop" and in_scope(name, scope)
        unit = units[unit_of(name) if scoped else "elsewhere"]
        unit[0] += 1
        if unit[2] is None or len(cone) > unit[1]:
            unit[1], unit[2] = len(cone), name
        if extra:
            unit[3] += 1
            result.violations.append((name, scoped, sorted(describe(member) for member in extra)))
        if name in shown:
            listing.append(f"{name}: netlist cone {len(cone)}, RTL cone {len(rtl_cones[leaf])}")
            for member in sorted(rtl_cones[leaf] | cone, key=describe):
                where = "RTL" if member not in cone else "both" if member in rtl_cones[leaf] else "netlist"
                listing.append(f"  {where:<8} {describe(member)}")

    # scan path, apart from the functional cones
    held = tied = 0
    links = Counter()
    outside_cone = 0
    for instance, (enable, data) in scan.items():
        source, inverted = graph.trace(enable) if enable else (("undriven", None), False)
        if source == ("port", SCAN_ENABLE) and not inverted:
            held += 1
        elif source == ("constant", 0):
            tied += 1
        else:
            result.failures.append(f"scan enable of {instance} is not held at 0 by {SCAN_ENABLE}: {describe(source)}"
                                   + (" inverted" if inverted else ""))
        source, _ = graph.trace(data) if data else (("undriven", None), False)
        links[source[0]] += 1
        key = flops[instance][1]
        if source[0] == "reg" and key is not None and source not in rtl_cones.get(("reg", key), ()):
            outside_cone += 1
    chain_ends = Counter(graph.trace(bit)[0][0] for bit in scan_outputs)

    # logic in no checked cone
    outside = {net for net, entry in graph.driver.items() if entry[0] == "c"} - covered
    roles = {}
    for role in ("scan", "clock", "reset"):
        reached = set()
        graph.cone(graph.sinks[role], covered=reached)
        roles[role] = len(outside & reached)
        outside -= reached
    drivers = {net: where for net, where in graph.origin.items() if net in outside}
    for net in sorted(outside)[:limit]:
        result.failures.append(f"net {net} (driven by {drivers.get(net)}) reaches no checked endpoint")

    # summary
    result.say(f"RTL: {len(aliases)} register bits, {len(rtl_graph.endpoints)} endpoints; "
               f"{len(mapped)} register bits found in the netlist, {duplicates} of them in more than one flip-flop")
    result.say()
    result.say(f"{'unit':<12} {'endpoints':>9} {'largest cone':>13}  {'endpoint with the largest cone':<44} "
               f"{'violations':>10}")
    order = sorted(units, key=lambda name: (name == "elsewhere", not name.startswith("u_lane"), name))
    for unit in order:
        checked, largest, name, violations = units[unit]
        result.say(f"{unit:<12} {checked:>9} {largest:>13}  {name:<44} {violations:>10}")
    total = sum(units[unit][0] for unit in units if unit != "elsewhere")
    result.say(f"{'in scope':<12} {total:>9} {'':>13}  {'':<44} {sum(1 for item in result.violations if item[1]):>10}")
    result.say(f"cones equal to the RTL's: {sizes['equal']}, smaller: {sizes['smaller']}, "
               f"with extra members: {sizes['larger']}")
    result.say()
    result.say(f"scan: {len(scan)} scan flip-flops, enable held by {SCAN_ENABLE} on {held} and tied low on {tied}; "
               f"scan data from {links['reg']} flip-flops, {links['port']} ports, {links['logic']} through logic; "
               f"{outside_cone} scan neighbours lie outside the flip-flop's functional RTL cone; "
               f"{chain_ends['reg']} of {len(scan_outputs)} bits of {SCAN_OUTPUT} come from flip-flops")
    result.say(f"logic outside every checked cone: {roles['scan']} nets in the scan path, "
               f"{roles['clock']} in clock trees, {roles['reset']} in resets, {len(outside)} elsewhere")
    if total == 0:
        result.failures.append("no flip-flop in scope was checked")
    for line in listing:
        result.say(line)
    for name, scoped, members in result.violations[:limit]:
        label = "VIOLATION" if scoped else "VIOLATION outside the scope,"
        more = " ..." if len(members) > 8 else ""
        result.say(f"{label} {name}: {len(members)} extra: {', '.join(members[:8])}{more}")
    if len(result.violations) > limit:
        result.say(f"... {len(result.violations) - limit} more violations")
    for failure in result.failures[:limit]:
        result.say(f"FAIL {failure}")
    if len(result.failures) > limit:
        result.say(f"... {len(result.failures) - limit} more failures")
    passed = not result.failures and not result.violations
    result.say(f"netlist cones: {'PASS' if passed else 'FAIL'} ({time.time() - start:.1f} s)")
    return passed, netlist


# self-test

def verilog_name(net, netlist):
    if re.fullmatch(r"[A-Za-z_][\w$]*", net):
        return net
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+)\]", net)
    if match and match.group(1) in netlist.ranges:
        return net
    return f"\\{net} "


def rewire(netlist, changes):
    """Netlist text with pins reconnected, as {(instance, pin): net}."""
    spans = {name: (start, end) for _, name, _, start, end in netlist.instances}
    text = netlist.text
    for (instance, pin), net in sorted(changes.items(), key=lambda item: -spans[item[0][0]][0]):
        start, end = spans[instance]
        replacement = f".{pin}({verilog_name(net, netlist)})"
        statement, count = re.subn(rf"\.{pin}\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", lambda _: replacement,
                                   text[start:end], count=1)
        if count != 1:
            raise CheckError(f"self-test: pin {pin} of {instance} not found")
        text = text[:start] + statement + text[end:]
    return text


def selftest(netlist_path, cells, rtl, scope, folder):
    netlist = Netlist(netlist_path)
    instances = {name: (master, connections) for master, name, connections, _, _ in netlist.instances}
    flop_of = {register_name(name): name for name, (master, _) in instances.items()
               if cells.get(master) is not None and cells[master].kind == "flop"}
    drivers = {}
    for name, (master, connections) in instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, bits in connections.items():
            if len(bits) == 1 and cell.directions.get(pin) == "output":
                drivers[bits[0]] = name

    def flop(register):
        if register not in flop_of:
            raise CheckError(f"self-test: no flip-flop for {register}")
        return flop_of[register]

    def q_net(register):
        return instances[flop(register)][1]["Q"][0]

    def d_net(register):
        return instances[flop(register)][1]["D"][0]

    # the first gate of two or more inputs in front of the victim
    victim = "u_lane[0].u_lane.r2_t_a[0]"
    net = d_net(victim)
    for _ in range(100):
        gate = drivers.get(net)
        if gate is None:
            raise CheckError(f"self-test: net {net} in the cone of {victim} has no driving cell")
        master, connections = instances[gate]
        cell = cells[master]
        inputs = [pin for pin in connections if cell.directions.get(pin) == "input"]
        if len(inputs) >= 2:
            break
        net = connections[inputs[0]][0]
    else:
        raise CheckError("self-test: no gate with two inputs in the cone of the victim")
    intruder = sorted(name for name in flop_of if name.startswith("u_lane[1].u_lane.x_b["))[0]

    cases = [
        ("another lane's share register in a lane product",
         {(gate, inputs[0]): q_net(intruder)}, victim, intruder),
        ("the a and b shares of a partial product swapped",
         {(flop("u_lane[0].u_lane.r1_p01_a[0]"), "D"): d_net("u_lane[0].u_lane.r1_p01_b[0]"),
          (flop("u_lane[0].u_lane.r1_p01_b[0]"), "D"): d_net("u_lane[0].u_lane.r1_p01_a[0]")},
         "u_lane[0].u_lane.r1_p01_a[0]", "u_lane[0].u_lane.x_b[0]"),
        ("bits 3 and 4 of one check side swapped",
         {(flop("u_dout.left_q[3]"), "D"): d_net("u_dout.left_q[4]"),
          (flop("u_dout.left_q[4]"), "D"): d_net("u_dout.left_q[3]")},
         "u_dout.left_q[3]", "u_dout.left_q[4]"),
    ]
    folder.mkdir(parents=True, exist_ok=True)
    passed = True
    for number, (title, changes, expected, member) in enumerate(cases, 1):
        path = folder / f"bad{number}.v"
        path.write_text(rewire(netlist, changes))
        print(f"\nself-test {number}: {title} ({path})", flush=True)
        result = Result()
        clean, _ = check(path, cells, rtl, scope, result)
        found = [members for name, _, members in result.violations if name == expected]
        seen = bool(found) and member in found[0]
        if clean or not seen:
            passed = False
            print(f"self-test {number}: FAIL, the check did not report {member} in the cone of {expected}")
        else:
            print(f"self-test {number}: PASS, {expected} reported with {member}")
    print(f"\nnetlist cones self-test: {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and SRAM Liberty files")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--top", default="chirk_aes")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--out", default="build/netlist_cones")
    parser.add_argument("--show", nargs="+", default=[], metavar="REGISTER",
                        help="list the cones of these register bits")
    parser.add_argument("--selftest", action="store_true", help="check netlists with register bits joined on purpose")
    arguments = parser.parse_args()
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    start = time.time()
    process, output = elaborate(arguments.yosys, arguments.top, arguments.rtl, arguments.liberty, folder)
    try:
        cells = read_liberty(arguments.liberty)
        if process.wait() != 0 or not output.exists():
            raise CheckError(f"yosys failed on the RTL, see {folder / 'yosys.log'}")
        rtl = build_rtl(output, arguments.top, cells)
        if rtl[3]:
            kinds = ", ".join(f"{kind} ({number})" for kind, number in sorted(rtl[3].items()))
            raise CheckError(f"RTL cell types not understood: {kinds}")
        print(f"RTL read in {time.time() - start:.1f} s", flush=True)
        if arguments.selftest:
            passed = selftest(arguments.netlist, cells, rtl, SCOPE, folder / "selftest")
        else:
            result = Result()
            passed, _ = check(arguments.netlist, cells, rtl, SCOPE, result, limit=50, shown=set(arguments.show))
            (folder / "report.txt").write_text("\n".join(result.lines) + "\n")
    except CheckError as error:
        print(f"netlist cones: FAIL, {error}")
        return 1
    finally:
        if process.poll() is None:
            process.kill()
    print(f"run time {time.time() - start:.1f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
