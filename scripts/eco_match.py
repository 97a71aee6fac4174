#!/usr/bin/env python3
"""Functional patch of a routed netlist from the netlist of the changed RTL.

Both netlists are simulated as combinational logic between their registers, which share names,
with scan_en and test_mode at 0. Every register of the new netlist whose next state differs from
the old one's, and every new register, is an endpoint of the patch. Its cone is copied from the
new netlist gate by gate, down to the nets whose values equal a net of the old netlist (or its
complement, through an inverter), so that the patch joins the logic that the layout already has.
The final netlist's equivalence with the RTL proves the joins.

A register that the new netlist holds in three copies is voted: the old netlist is simulated with
the majority of the three in place of the register's output, the old flip-flop drives a net of
its own, and a majority gate of it and its two new copies drives the old net and its loads.
"""

import argparse
import random
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_cones import read_liberty  # noqa: E402
from verilog_netlist import Netlist, NetlistError, register_name  # noqa: E402

HELD = {"scan_en": 0, "test_mode": 0}
ROUNDS = (1, 3, 6, 9, 12, -3, -6, -9, -12)
WIDTH = 1024
BUFFERS = re.compile(r"sg13g2_(buf|dlygate)")


class MatchError(Exception):
    pass


# Liberty functions as Python expressions on integers, with inversion first, then ^, AND and OR
def python_expression(function):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", function)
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
            text = f"(~{unary()})"
        elif token == "(":
            text = disjunction()
            take()
        elif token == "0":
            text = "v['$zero']"
        elif token == "1":
            text = "v['$one']"
        else:
            text = f"v[{token!r}]"
        while peek() == "'":
            take()
            text = f"(~{text})"
        return text

    def exclusive():
        text = unary()
        while peek() == "^":
            take()
            text = f"({text} ^ {unary()})"
        return text

    def conjunction():
        text = exclusive()
        while peek() not in (None, "+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            text = f"({text} & {exclusive()})"
        return text

    def disjunction():
        text = conjunction()
        while peek() in ("+", "|"):
            take()
            text = f"({text} | {conjunction()})"
        return text

    return disjunction()


class Library:
    def __init__(self, paths):
        self.cells = read_liberty(paths)
        self.functions = {}
        for path in paths:
            self.read_functions(Path(path).read_text(errors="replace"))

    def read_functions(self, text):
        for cell_match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)', text):
            name = cell_match.group(1)
            cell = self.cells.get(name)
            if cell is None or cell.kind != "comb" or name in self.functions:
                continue
            end = text.find("\n  cell", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            outputs = {}
            for pin_match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin = pin_match.group(1)
                if cell.directions.get(pin) != "output":
                    continue
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', body[pin_match.end():])
                if function is None:
                    raise MatchError(f"cell {name}: output {pin} has no function")
                outputs[pin] = eval("lambda v: " + python_expression(function.group(1)))  # noqa: S307
            self.functions[name] = outputs


class Design:
    """A flat netlist with each net's driver and loads."""

    def __init__(self, path, library):
        self.netlist = Netlist(path)
        self.library = library
        self.alias = {}
        self.votes = {}
        for target, source in self.netlist.assigns:
            self.alias[target] = source
        self.driver = {}
        self.loads = defaultdict(list)
        self.instances = {}
        self.registers = {}
        for master, name, connections, _, _ in self.netlist.instances:
            cell = library.cells.get(master)
            if cell is None:
                raise MatchError(f"{path}: no Liberty view of {master} ({name})")
            pins = {}
            for pin, bits in connections.items():
                if len(bits) == 1:
                    pins[pin] = self.resolve(bits[0])
                else:
                    for index, bit in zip(cell.buses.get(pin, []), bits):
                        pins[f"{pin}[{index}]"] = self.resolve(bit)
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if isinstance(net, tuple):
                    continue
                direction = cell.directions.get(pin)
                if direction == "output":
                    if net in self.driver:
                        raise MatchError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
            if cell.kind == "flop":
                register = register_name(name)
                if register in self.registers:
                    raise MatchError(f"{path}: register {register} has two flip-flops")
                self.registers[register] = name
        self.outputs = []
        for port, direction in self.netlist.ports.items():
            for bit in self.netlist.port_bits(port):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                elif direction == "output":
                    self.outputs.append(bit)
                    self.loads[self.resolve(bit)].append(("port", bit))

    def resolve(self, bit):
        seen = set()
        while not isinstance(bit, tuple) and bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def cell(self, name):
        return self.library.cells[self.instances[name][0]]

    def register_output(self, register, value):
        """A register's output, or the majority of its copies where the register is voted."""
        copies = self.votes.get(register)
        if not copies:
            return value(register)
        first, second, third = (value(name) for name in (register, *copies))
        return (first & second) | (first & third) | (second & third)

    def simulate(self, values):
        """Value of every net from the values of registers, ports, latches, gates and macros."""
        mask = (1 << (WIDTH * len(ROUNDS))) - 1
        signal = {}
        pending = {}
        waiting = defaultdict(list)
        ready = []
        for net, (name, pin) in self.driver.items():
            if name == "port":
                signal[net] = (mask if HELD[net] else 0) if net in HELD else values(("port", net))
        for name, (master, pins) in self.instances.items():
            cell = self.library.cells[master]
            outputs = {pin: net for pin, net in pins.items()
                       if cell.directions.get(pin) == "output" and not isinstance(net, tuple)}
            if cell.kind == "flop":
                word = self.register_output(register_name(name), lambda register: values(("reg", register)))
                for pin, net in outputs.items():
                    if pin == "Q":
                        signal[net] = word
                    elif pin == "Q_N":
                        signal[net] = ~word & mask
                    else:
                        raise MatchError(f"flip-flop {name}: output {pin} is neither Q nor Q_N")
            elif cell.kind == "comb":
                inputs = [net for pin, net in pins.items()
                          if cell.directions.get(pin) == "input" and not isinstance(net, tuple)]
                constants = [pin for pin, net in pins.items() if isinstance(net, tuple)]
                if constants:
                    raise MatchError(f"cell {name}: constant on pins {constants}")
                pending[name] = len(inputs)
                for net in inputs:
                    waiting[net].append(name)
                if not inputs:
                    ready.append(name)
            elif cell.kind in ("gate", "latch", "macro"):
                for pin, net in outputs.items():
                    signal[net] = values((cell.kind, name, pin))
            elif outputs:
                raise MatchError(f"cell {name} ({master}) of kind {cell.kind} drives a net")
        for net in list(signal):
            for name in waiting.get(net, []):
                pending[name] -= 1
                if pending[name] == 0:
                    ready.append(name)
        while ready:
            name = ready.pop()
            master, pins = self.instances[name]
            cell = self.library.cells[master]
            inputs = {pin: signal[net] for pin, net in pins.items()
                      if cell.directions.get(pin) == "input"}
            inputs["$zero"] = 0
            inputs["$one"] = mask
            for pin, function in self.library.functions[master].items():
                net = pins.get(pin)
                if net is None or isinstance(net, tuple):
                    continue
                signal[net] = function(inputs) & mask
                for load in waiting.get(net, []):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
        stuck = [name for name, count in pending.items() if count > 0]
        if stuck:
            raise MatchError(f"{len(stuck)} cells are not reached from registers and ports (a loop?), "
                             f"such as {stuck[:3]}")
        return signal


def stimulus(seed):
    """Each source is a random word per round, biased to 1 in 2^-n of its bits, or to 0."""
    cache = {}

    def values(key):
        if key not in cache:
            generator = random.Random(f"{seed}:{key}")
            word = 0
            for index, bias in enumerate(ROUNDS):
                part = (1 << WIDTH) - 1
                for _ in range(abs(bias)):
                    part &= generator.getrandbits(WIDTH)
                if bias < 0:
                    part = ~part & ((1 << WIDTH) - 1)
                word |= part << (index * WIDTH)
            cache[key] = word
        return cache[key]

    return values


class Diagram:
    """Reduced ordered binary decision diagrams, for exact checks of a patch term."""

    def __init__(self):
        self.nodes = [None, None]
        self.unique = {}
        self.cache = {}
        self.levels = {}

    def variable(self, key):
        if key not in self.levels:
            self.levels[key] = len(self.levels)
        return self.make(self.levels[key], 0, 1)

    def make(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        if key not in self.unique:
            self.unique[key] = len(self.nodes)
            self.nodes.append(key)
        return self.unique[key]

    def level(self, node):
        return self.nodes[node][0] if node > 1 else float("inf")

    def ite(self, f, g, h):
        if f == 1:
            return g
        if f == 0:
            return h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = (f, g, h)
        if key in self.cache:
            return self.cache[key]
        top = min(self.level(f), self.level(g), self.level(h))

        def cofactors(node):
            if node > 1 and self.nodes[node][0] == top:
                return self.nodes[node][1], self.nodes[node][2]
            return node, node

        f0, f1 = cofactors(f)
        g0, g1 = cofactors(g)
        h0, h1 = cofactors(h)
        result = self.make(top, self.ite(f0, g0, h0), self.ite(f1, g1, h1))
        self.cache[key] = result
        return result

    def fraction(self, node, memo=None):
        """Share of all assignments for which the function is 1."""
        memo = {} if memo is None else memo
        if node <= 1:
            return float(node)
        if node not in memo:
            _, low, high = self.nodes[node]
            memo[node] = (self.fraction(low, memo) + self.fraction(high, memo)) / 2
        return memo[node]


class Function:
    """A node of a diagram with the operators that the compiled Liberty functions use."""

    def __init__(self, diagram, node):
        self.diagram = diagram
        self.node = node

    def wrap(self, node):
        return Function(self.diagram, node)

    def __invert__(self):
        return self.wrap(self.diagram.ite(self.node, 0, 1))

    def __and__(self, other):
        if isinstance(other, int):
            return self
        return self.wrap(self.diagram.ite(self.node, other.node, 0))

    def __or__(self, other):
        return self.wrap(self.diagram.ite(self.node, 1, other.node))

    def __xor__(self, other):
        return self.wrap(self.diagram.ite(self.node, self.diagram.ite(other.node, 0, 1), other.node))


def exact(design, net, diagram, memo, order):
    """The function of a net over registers, ports and the outputs of gates, latches and macros."""
    if net in memo:
        return memo[net]
    driver = design.driver.get(net)
    if driver is None:
        raise MatchError(f"net {net} has no driver")
    name, pin = driver
    if name == "port":
        if net in HELD:
            result = Function(diagram, 1 if HELD[net] else 0)
        else:
            result = Function(diagram, diagram.variable(order(("port", net))))
    else:
        master, pins = design.instances[name]
        cell = design.library.cells[master]
        if cell.kind == "flop":
            result = design.register_output(
                register_name(name), lambda register: Function(diagram, diagram.variable(order(("reg", register)))))
            if pin == "Q_N":
                result = ~result
        elif cell.kind == "comb":
            values = {"$zero": Function(diagram, 0), "$one": Function(diagram, 1)}
            for input_pin, input_net in pins.items():
                if cell.directions.get(input_pin) == "input":
                    values[input_pin] = exact(design, input_net, diagram, memo, order)
            result = design.library.functions[master][pin](values)
        else:
            result = Function(diagram, diagram.variable(order((cell.kind, name, pin))))
    memo[net] = result
    return result


def key_order(library, new, old, new_net, old_net):
    """Sources ordered by their fanout in the two cones, so that selects come first."""
    fanout = defaultdict(int)
    for design, net in ((new, new_net), (old, old_net)):
        for current in cone_nets(library, design, net):
            driver = design.driver.get(current)
            if driver is None or driver[0] == "port":
                fanout[("port", current)] += len(design.loads.get(current, []))
                continue
            kind = library.cells[design.instances[driver[0]][0]].kind
            if kind == "flop":
                fanout[("reg", register_name(driver[0]))] += len(design.loads.get(current, []))
            elif kind != "comb":
                fanout[(kind, driver[0], driver[1])] += 1
    ranked = {key: position for position, (key, _) in
              enumerate(sorted(fanout.items(), key=lambda item: (-item[1], str(item[0]))))}
    return lambda key: ranked.get(key, len(ranked) + hash(str(key)) % 1000003)


def cone_nets(library, design, net):
    """Nets of the combinational cone of a net, down to and with its sources."""
    seen, stack = set(), [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = design.driver.get(current)
        if driver and driver[0] != "port":
            master, connections = design.instances[driver[0]]
            cell = library.cells[master]
            if cell.kind == "comb":
                stack.extend(other for pin, other in connections.items() if cell.directions.get(pin) == "input")
    return seen


def term_literals(library, new, start, diagram, memo, order, target, cost, term_cost):
    """Nets of the new cone within the copy's cost whose value, or its complement, holds the change."""
    literals = []
    for net in cone_nets(library, new, start):
        if cost(net) > term_cost:
            continue
        function = exact(new, net, diagram, memo, order)
        if (target & ~function).node == 0 and function.node != 1:
            literals.append((function, net, True))
        if (target & function).node == 0 and function.node != 0:
            literals.append((~function, net, False))
    return literals


def greedy_term(diagram, literals, target, allowed, cost, arguments):
    chosen = []
    product = Function(diagram, 1)
    while (product & ~allowed).node != 0:
        outside = diagram.fraction((product & ~allowed).node)

        def left(item):
            return diagram.fraction((product & item[0] & ~allowed).node)

        best = min(literals, key=lambda item: (left(item), cost(item[1]), item[1]), default=None)
        if best is None or left(best) >= outside or len(chosen) >= arguments.term_size:
            return None
        chosen.append(best)
        product = product & best[0]
    if (target & ~product).node != 0 or (product & ~allowed).node != 0:
        raise MatchError("a term is not exact")
    return chosen



def check_majority(library, nand, oai):
    """The voter's two gates must make the majority of three for every input."""
    for a, b, c in ((a, b, c) for a in (0, 1) for b in (0, 1) for c in (0, 1)):
        both = library.functions[nand]["Y"]({"A": a, "B": b}) & 1
        either = library.functions[oai]["Y"]({"A1": a, "A2": b, "B1": c}) & 1
        vote = library.functions[nand]["Y"]({"A": both, "B": either}) & 1
        if vote != (a & b | a & c | b & c):
            raise MatchError(f"{nand} and {oai} do not make a majority gate at {a}{b}{c}")


def data_pin(cell, name):
    if len(cell.data) != 1:
        raise MatchError(f"flip-flop {name} has data pins {cell.data}")
    return cell.data[0]


def odb_name(net, design):
    """The router's name of a net: escaped brackets, except on the bits of a port bus."""
    base = net.split("[")[0]
    if base in design.netlist.ports and base in design.netlist.ranges:
        return net
    return net.replace("[", "\\[").replace("]", "\\]")


def tcl_list(items):
    """A Tcl list whose words keep their backslashes, as the router's escaped names need."""
    return "{" + " ".join("{" + " ".join("{" + str(field) + "}" for field in item) + "}" if isinstance(item, tuple)
                          else "{" + str(item) + "}" for item in items) + "}"


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="the routed netlist")
    parser.add_argument("--new", required=True, help="the synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--reference", required=True,
                        help="register beside which the new registers sit: their clock, reset and scan neighbour")
    parser.add_argument("--scan-twin", action="append", default=[], metavar="PLAIN=SCAN")
    parser.add_argument("--inverter", required=True)
    parser.add_argument("--scan-buffer", required=True,
                        help="buffer with pins A and X for the new flip-flops' scan enable and reset")
    parser.add_argument("--or-gate", required=True, help="two-input OR with pins A, B and X")
    parser.add_argument("--and-gates", nargs=3, required=True, help="AND gates of two, three and four inputs")
    parser.add_argument("--vote", action="append", default=[], metavar="REGISTER=COPY,COPY",
                        help="an old register that the new netlist holds in three copies")
    parser.add_argument("--voter-gates", nargs=2, default=None, metavar=("NAND2", "O21AI"),
                        help="two-input NAND (A, B, Y) and OR-AND-invert (A1, A2, B1, Y) of the majority gate")
    parser.add_argument("--term-cost", type=int, default=2, help="cells that a literal of a term may take")
    parser.add_argument("--term-size", type=int, default=8, help="literals of a term")
    parser.add_argument("--chains", required=True, help="scan chain report of the old layout")
    parser.add_argument("--chain-max", type=int, required=True)
    parser.add_argument("--max-cells", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains-out", required=True)
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    old = Design(arguments.old, library)
    new = Design(arguments.new, library)
    for item in arguments.vote:
        register, copies = item.split("=")
        copies = copies.split(",")
        if len(copies) != 2 or register not in old.registers \
                or any(name in old.registers or name not in new.registers for name in copies):
            raise MatchError(f"vote {item}: needs an old register and two copies that only the new netlist holds")
        if arguments.voter_gates is None:
            raise MatchError("a vote needs --voter-gates")
        old.votes[register] = copies
    values = stimulus(arguments.seed)
    old_signal = old.simulate(values)
    new_signal = new.simulate(values)
    mask = (1 << (WIDTH * len(ROUNDS))) - 1
    twins = dict(item.split("=") for item in arguments.scan_twin)
    lines = []

    # endpoints of the patch
    changed = []
    added = []
    for register, name in sorted(new.registers.items()):
        cell = new.cell(name)
        d_new = new_signal[new.instances[name][1][data_pin(cell, name)]]
        if register not in old.registers:
            added.append(register)
            continue
        old_name = old.registers[register]
        d_old = old_signal[old.instances[old_name][1][data_pin(old.cell(old_name), old_name)]]
        if d_new != d_old:
            changed.append(register)
    missing = sorted(set(old.registers) - set(new.registers))
    if missing:
        raise MatchError(f"registers of the old netlist that the new one lacks: {missing[:5]}")
    for bit in new.outputs:
        if new_signal.get(new.resolve(bit)) != old_signal.get(old.resolve(bit)) and not bit.startswith("scan_out"):
            raise MatchError(f"output {bit} changes, which the patch does not handle")
    for name, (master, pins) in new.instances.items():
        cell = library.cells[master]
        if cell.kind in ("gate", "macro") and name in old.instances:
            for pin in cell.data:
                net_new, net_old = pins.get(pin), old.instances[name][1].get(pin)
                if isinstance(net_new, str) and new_signal.get(net_new) != old_signal.get(net_old):
                    raise MatchError(f"input {pin} of {name} changes, which the patch does not handle")
    if not added and not changed:
        raise MatchError("the new netlist's registers all have the old next state: nothing to patch")

    # old nets by value
    by_value = defaultdict(list)
    for net, value in old_signal.items():
        if value not in (0, mask) and (net in old.driver or net in old.loads):
            by_value[value].append(net)

    def preference(net):
        driver = old.driver.get(net, ("port", net))
        master = old.instances[driver[0]][0] if driver[0] != "port" else ""
        return (bool(BUFFERS.match(master)), len(old.loads.get(net, [])), net)

    new_cells = []
    new_nets = []
    pins = []
    joins = {}
    made = {}
    copied = {}
    reference = old.registers.get(arguments.reference)
    if reference is None:
        raise MatchError(f"no register {arguments.reference} in the old netlist")
    reference_pins = old.instances[reference][1]
    new_reference = new.registers[arguments.reference]
    new_reference_pins = new.instances[new_reference][1]

    def new_net(name):
        new_nets.append(name)
        return name

    def source(net):
        """Old net, or net of new cells, that carries the new netlist's net."""
        if net in made:
            return made[net]
        value = new_signal[net]
        driver = new.driver.get(net)
        if driver and driver[0] != "port" and register_name(driver[0]) in added \
                and library.cells[new.instances[driver[0]][0]].kind == "flop":
            made[net] = ("flop", driver[0], driver[1])
            return made[net]
        if value in by_value:
            chosen = min(by_value[value], key=preference)
            joins[net] = (chosen, False)
            made[net] = ("old", chosen)
            return made[net]
        inverse = ~value & mask
        single = driver is not None and driver[0] != "port" and len(new.instances[driver[0]][1]) == 2
        if inverse in by_value and not single:
            chosen = min(by_value[inverse], key=preference)
            joins[net] = (chosen, True)
            name = f"eco_inv_{len(new_cells)}"
            output = new_net(f"eco_net_{len(new_nets)}")
            new_cells.append((name, arguments.inverter))
            inverter = library.cells[arguments.inverter]
            for pin, direction in inverter.directions.items():
                pins.append((name, pin, odb_name(chosen, old) if direction == "input" else output))
            made[net] = ("new", output)
            return made[net]
        if driver is None or driver[0] == "port":
            raise MatchError(f"net {net} of the new netlist has no equal in the old one and no driver to copy")
        name, pin = driver
        master, connections = new.instances[name]
        cell = library.cells[master]
        if cell.kind != "comb":
            raise MatchError(f"net {net} comes from {name} ({master}), which has no equal in the old netlist")
        if len(new_cells) >= arguments.max_cells:
            raise MatchError(f"the patch passes {arguments.max_cells} cells")
        copy = f"eco_{len(new_cells)}"
        new_cells.append((copy, master))
        output = new_net(f"eco_net_{len(new_nets)}")
        made[net] = ("new", output)
        copied[net] = [input_net for input_pin, input_net in connections.items()
                       if cell.directions.get(input_pin) == "input"]
        for input_pin, input_net in connections.items():
            if cell.directions.get(input_pin) == "input":
                pins.append((copy, input_pin, net_for(source(input_net))))
            elif input_pin == pin:
                pins.append((copy, input_pin, output))
        return made[net]

    def net_for(found):
        if found[0] == "old":
            return odb_name(found[1], old)
        if found[0] == "new":
            return found[1]
        return f"eco_q_{register_name(found[1])}"

    # new registers, as scan flip-flops beside the reference register, with a scan enable and a
    # reset buffer of their own so that the reference's nets keep their fanout
    def buffered(name, pin):
        new_cells.append((name, arguments.scan_buffer))
        output = new_net(f"eco_net_{name.removeprefix('eco_')}")
        pins.append((name, "A", odb_name(reference_pins[pin], old)))
        pins.append((name, "X", output))
        return output

    reference_enable = library.cells[old.instances[reference][0]].scan_enable
    if added:
        enable = buffered("eco_scan_enable", reference_enable)
        reset = buffered("eco_reset", "RESET_B")
    for register in added:
        name = new.registers[register]
        master, connections = new.instances[name]
        cell = library.cells[master]
        scan_master = twins.get(master)
        if scan_master is None:
            raise MatchError(f"no scan twin of {master} for {name}")
        for pin in cell.clocks:
            if connections[pin] != new_reference_pins.get(pin):
                raise MatchError(f"{name} has another clock than {arguments.reference}")
        new_cells.append((name, scan_master))
        new_nets.append(f"eco_q_{register}")
        pins.append((name, "Q", f"eco_q_{register}"))
        for pin, net in connections.items():
            if pin in cell.clocks:
                pins.append((name, pin, odb_name(reference_pins[pin], old)))
            elif pin == "RESET_B":
                if net != new_reference_pins.get(pin):
                    raise MatchError(f"{name} has another reset than {arguments.reference}")
                pins.append((name, pin, reset))
        pins.append((name, library.cells[scan_master].scan_enable, enable))

    # voted registers: the old flip-flop drives a net of its own, and the majority of it and its
    # copies drives the old net, so that every old load takes the vote
    voters = []
    for register, copies in old.votes.items():
        if register != arguments.reference:
            raise MatchError(f"voted register {register} is not {arguments.reference}, whose scan follower moves")
        flop = old.registers[register]
        connections = old.instances[flop][1]
        if "Q" not in connections or isinstance(connections.get("Q_N"), str):
            raise MatchError(f"voted flip-flop {flop} must drive Q alone")
        nand, oai = arguments.voter_gates
        check_majority(library, nand, oai)
        raw = new_net(f"eco_raw_{register}")
        inputs = [raw] + [f"eco_q_{copy}" for copy in copies]
        both, either, vote = (f"eco_vote_{len(new_cells) + offset}" for offset in range(3))
        both_net = new_net(f"eco_net_{len(new_nets)}")
        either_net = new_net(f"eco_net_{len(new_nets)}")
        new_cells.extend([(both, nand), (either, oai), (vote, nand)])
        pins.extend([(both, "A", inputs[0]), (both, "B", inputs[1]), (both, "Y", both_net),
                     (either, "A1", inputs[0]), (either, "A2", inputs[1]), (either, "B1", inputs[2]),
                     (either, "Y", either_net),
                     (vote, "A", both_net), (vote, "B", either_net), (vote, "Y", odb_name(connections["Q"], old))])
        voters.append((register, copies, flop, connections["Q"], raw))

    # cells that a copy of a net of the new netlist takes
    costs = {}

    def cost(net):
        if net in costs:
            return costs[net]
        value = new_signal[net]
        driver = new.driver.get(net)
        if value in by_value or driver and driver[0] != "port" and register_name(driver[0]) in added:
            costs[net] = 0
            return 0
        if ~value & mask in by_value:
            costs[net] = 1
            return 1
        costs[net] = float("inf")
        if driver is None or driver[0] == "port":
            return costs[net]
        master, connections = new.instances[driver[0]]
        cell = library.cells[master]
        if cell.kind != "comb":
            return costs[net]
        total = 1 + sum(cost(other) for other_pin, other in connections.items()
                        if cell.directions.get(other_pin) == "input")
        costs[net] = total
        return total

    # A changed next state that only sets bits that the old one leaves clear is the old one OR a
    # term, and one that only clears bits is the old one AND NOT a term, so that the old cone
    # stays and the patch puts one gate in front of the register. The term is an AND of nets of
    # the new cone, or their complements, that the copy reaches within two cells, chosen greedily:
    # each keeps every bit of the change and drops the most bits that the term must not have.

    def term(old_net, start):
        """The term's literals, each exact on a diagram of the old and the new next state."""
        old_value, new_value = old_signal[old_net], new_signal[start]
        if old_value & ~new_value == 0:
            kind = "or"
        elif new_value & ~old_value == 0:
            kind = "and"
        else:
            return None
        diagram = Diagram()
        order = key_order(library, new, old, start, old_net)
        old_memo, new_memo = {}, {}
        old_function = exact(old, old_net, diagram, old_memo, order)
        new_function = exact(new, start, diagram, new_memo, order)
        if kind == "or":
            target, allowed = new_function & ~old_function, new_function
        else:
            target, allowed = old_function & ~new_function, ~new_function
        if target.node == 0:
            raise MatchError(f"the next state at {start} does not change")
        if (old_function & ~new_function).node != 0 and kind == "or" \
                or (new_function & ~old_function).node != 0 and kind == "and":
            return None
        literals = term_literals(library, new, start, diagram, new_memo, order, target, cost, arguments.term_cost)
        chosen = greedy_term(diagram, literals, target, allowed, cost, arguments)
        if chosen is None:
            return None
        return kind, chosen


    def and_tree(nets):
        while len(nets) > 1:
            group, nets = nets[:4], nets[4:]
            if len(group) == 1:
                nets.append(group[0])
                continue
            gate = f"eco_and_{len(new_cells)}"
            new_cells.append((gate, arguments.and_gates[len(group) - 2]))
            output = new_net(f"eco_net_{len(new_nets)}")
            for pin, net in zip("ABCD", group):
                pins.append((gate, pin, net))
            pins.append((gate, "X", output))
            nets.append(output)
        return nets[0]

    def inverted(net):
        gate = f"eco_inv_{len(new_cells)}"
        new_cells.append((gate, arguments.inverter))
        output = new_net(f"eco_net_{len(new_nets)}")
        pins.append((gate, "A", net))
        pins.append((gate, "Y", output))
        return output

    endpoints = []
    fixes = {}
    for register in added + changed:
        name = new.registers[register]
        pin = data_pin(new.cell(name), name)
        target = name if register in added else old.registers[register]
        if register in changed:
            old_net = old.instances[target][1][data_pin(old.cell(target), target)]
            start = new.instances[name][1][pin]
            found = term(old_net, start)
            if found:
                kind, literals = found
                nets = [net_for(source(net)) if positive else inverted(net_for(source(net)))
                        for _, net, positive in literals]
                product = and_tree(nets)
                if kind == "and":
                    product = inverted(product)
                gate = f"eco_{kind}_{len(new_cells)}"
                new_cells.append((gate, arguments.or_gate if kind == "or" else arguments.and_gates[0]))
                output = new_net(f"eco_net_{len(new_nets)}")
                pins.append((gate, "A", odb_name(old_net, old)))
                pins.append((gate, "B", product))
                pins.append((gate, "X", output))
                fixes[register] = (kind, old_net, [(net, positive) for _, net, positive in literals])
                endpoints.append((register, target, pin, output))
                continue
        found = source(new.instances[name][1][pin])
        endpoints.append((register, target, pin, net_for(found)))
        if register in added:
            pins.append((name, pin, net_for(found)))

    # scan links: the new flip-flops follow the reference register in its chain
    reference_q = reference_pins["Q"]

    def scan_loads(net):
        found = []
        for name, pin in old.loads[net]:
            if name == "port":
                if pin.startswith("scan_out"):
                    found.append((name, pin))
                continue
            master = old.instances[name][0]
            cell = library.cells[master]
            if cell.scan_data == pin or cell.kind == "latch":
                found.append((name, pin))
            elif single_input(name):
                port = scan_port(name)
                if port:
                    found.append(("port", port))
        return found

    def single_input(name):
        cell = library.cells[old.instances[name][0]]
        return cell.kind == "comb" and sum(direction == "input" for direction in cell.directions.values()) == 1

    def scan_port(buffer, depth=6):
        """The scan output that a string of buffers and inverters drives, if any."""
        master, connections = old.instances[buffer]
        cell = library.cells[master]
        output = [net for pin, net in connections.items() if cell.directions.get(pin) == "output"][0]
        for name, pin in old.loads[output]:
            if name == "port" and pin.startswith("scan_out"):
                return pin
            if name != "port" and depth > 0 and single_input(name):
                port = scan_port(name, depth - 1)
                if port:
                    return port
        return None

    followers = scan_loads(reference_q)
    if len(followers) != 1:
        raise MatchError(f"{arguments.reference} has {len(followers)} scan followers, not one")
    previous = odb_name(reference_q, old)
    rewire = []
    for register, _, flop, _, raw in voters:
        rewire.append((flop, "Q", raw))
        previous = raw
    for register in added:
        name = new.registers[register]
        pins.append((name, library.cells[twins[new.instances[name][0]]].scan_data, previous))
        previous = f"eco_q_{register}"
    follower, follower_pin = followers[0]
    if follower == "port":
        raise MatchError(f"{arguments.reference} ends its chain at {follower_pin}")
    rewire.append((follower, follower_pin, previous))
    for register, target, pin, net in endpoints:
        if register in changed:
            rewire.append((target, pin, net))

    # the chain of the reference register
    chain_port = None
    net = reference_q
    for _ in range(10000):
        loads = scan_loads(net)
        ports = [pin for name, pin in loads if name == "port"]
        if ports:
            chain_port = ports[0]
            break
        if len(loads) != 1:
            raise MatchError(f"scan chain of {arguments.reference} forks or ends at {net}")
        name = loads[0][0]
        outputs = [other for other_pin, other in old.instances[name][1].items()
                   if library.cells[old.instances[name][0]].directions.get(other_pin) == "output"
                   and scan_loads(other)]
        if len(outputs) != 1:
            raise MatchError(f"scan chain of {arguments.reference} is lost after {name}")
        net = outputs[0]
    if chain_port is None:
        raise MatchError(f"the chain of {arguments.reference} reaches no scan output")
    index = chain_port.split("[")[1].rstrip("]")
    chain_lines = Path(arguments.chains).read_text().splitlines()
    grown = None
    for position, line in enumerate(chain_lines):
        fields = line.split()
        if fields and fields[0] == f"scan_in[{index}]":
            count = int(fields[2]) + len(added)
            if count > arguments.chain_max:
                raise MatchError(f"chain {index} would hold {count} flip-flops, over {arguments.chain_max}")
            fields[2] = str(count)
            chain_lines[position] = f"{fields[0]} {fields[1]:<8} {count:5d} flops  " + " ".join(fields[4:])
            grown = (index, count)
    if grown is None:
        raise MatchError(f"chain {index} is not in {arguments.chains}")
    Path(arguments.chains_out).write_text("\n".join(chain_lines) + "\n")

    # old cells left without a load
    loads = {net: len(items) for net, items in old.loads.items()}
    joined = Counter()
    cell_masters = dict(new_cells)

    def drives(name, pin):
        master = cell_masters.get(name) or old.instances[name][0]
        return library.cells[master].directions.get(pin) == "output"

    for name, pin, net in pins + rewire:
        if not drives(name, pin):
            joined[net] += 1
    reverse = {odb_name(net, old): net for net in old_signal}
    for net, count in joined.items():
        if net in reverse:
            loads[reverse[net]] = loads.get(reverse[net], 0) + count
    for name, pin, _ in rewire:
        if not drives(name, pin):
            loads[old.instances[name][1][pin]] -= 1
    removed = []
    queue = [net for net, count in loads.items() if count == 0]
    while queue:
        net = queue.pop()
        driver = old.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        name = driver[0]
        master, connections = old.instances[name]
        cell = library.cells[master]
        if cell.kind != "comb" or name in removed:
            continue
        outputs = [other for other_pin, other in connections.items() if cell.directions.get(other_pin) == "output"]
        if any(loads.get(other, 0) > 0 for other in outputs):
            continue
        removed.append(name)
        for other_pin, other in connections.items():
            if cell.directions.get(other_pin) == "input":
                loads[other] -= 1
                if loads[other] == 0:
                    queue.append(other)

    with open(arguments.tcl, "w") as handle:
        handle.write(f"# written by scripts/eco_match.py from {arguments.old} and {arguments.new}\n")
        handle.write(f"set eco_cells {tcl_list([(odb_name(n, new), m) for n, m in new_cells])}\n")
        handle.write(f"set eco_nets {tcl_list(new_nets)}\n")
        handle.write(f"set eco_pins {tcl_list([(odb_name(n, new), p, net) for n, p, net in pins])}\n")
        handle.write(f"set eco_rewire {tcl_list([(odb_name(n, old), p, net) for n, p, net in rewire])}\n")
        handle.write(f"set eco_removed {tcl_list(removed)}\n")
        handle.write(f"set eco_reference {{{reference}}}\n")
        handle.write(f"set eco_clock_pin {sorted(library.cells[old.instances[reference][0]].clocks)[0]}\n")
        handle.write(f"set eco_flops {tcl_list([new.registers[r] for r in added])}\n")

    lines.append(f"old netlist {arguments.old}: {len(old.instances)} cells, {len(old.registers)} registers")
    lines.append(f"new netlist {arguments.new}: {len(new.instances)} cells, {len(new.registers)} registers")
    lines.append(f"simulation: {len(ROUNDS)} rounds of {WIDTH} patterns, seed {arguments.seed}, "
                 f"biases 2^-n to 1 and to 0 for n in {sorted(set(abs(b) for b in ROUNDS))}")
    lines.append("")
    lines.append(f"registers added: {len(added)}")
    for register in added:
        lines.append(f"  {register}")
    lines.append(f"registers voted: {len(voters)}")
    for register, copies, flop, output, raw in voters:
        lines.append(f"  {register}: {flop} drives {raw}, the majority of it, {' and '.join(copies)} drives {output}")
    lines.append(f"registers with a changed next state: {len(changed)}")
    for register in changed:
        lines.append(f"  {register}")
    lines.append("")
    lines.append("cone of each endpoint: cells copied, and the layout's nets that it joins")

    def copied_cone(starts):
        """Cells copied below the nets, and the layout's nets and new registers that they reach."""
        seen, stack, cells, leaves = set(), list(starts), 0, set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in copied:
                cells += 1
                stack.extend(copied[net])
            elif net in joins:
                chosen, inverted_join = joins[net]
                leaves.add(("not " if inverted_join else "") + chosen)
            elif net in made and made[net][0] == "flop":
                leaves.add("new " + register_name(made[net][1]))
        return cells, leaves

    for register in added + changed:
        name = new.registers[register]
        cells, leaves = copied_cone([new.instances[name][1][data_pin(new.cell(name), name)]])
        if register in fixes:
            kind, old_net, literals = fixes[register]
            text = " & ".join(("" if positive else "~") + net for net, positive in literals)
            lines.append(f"  {register}: the old next state ({old_net}) {'OR' if kind == 'or' else 'AND NOT'} ({text})")
            cells, leaves = copied_cone([net for net, _ in literals])
            cells += 1
        lines.append(f"  {register}: {cells} cells, joins {', '.join(sorted(leaves))}")
    lines.append("")
    lines.append("joins to old nets (net of the new netlist -> net of the layout)")
    for net, (chosen, inverted) in sorted(joins.items()):
        lines.append(f"  {net} -> {'not ' if inverted else ''}{chosen}  ({len(old.loads.get(chosen, []))} loads, "
                     f"driven by {old.instances[old.driver[chosen][0]][0] if old.driver[chosen][0] != 'port' else 'port'})")
    lines.append("")
    masters = Counter(master for _, master in new_cells)
    lines.append(f"cells added: {len(new_cells)} ({', '.join(f'{count} {m}' for m, count in sorted(masters.items()))})")
    lines.append(f"cells removed: {len(removed)}")
    for name in removed:
        lines.append(f"  {name} ({old.instances[name][0]})")
    lines.append(f"pins moved: {len(rewire)}")
    for name, pin, net in rewire:
        lines.append(f"  {name}/{pin} -> {net}")
    lines.append(f"scan: {len(added)} flip-flops after {arguments.reference} in chain {grown[0]}, "
                 f"now {grown[1]} flip-flops")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except (MatchError, NetlistError) as error:
        print(f"eco match: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
