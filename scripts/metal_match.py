#!/usr/bin/env python3
"""Metal-only patch of a routed netlist: the changed logic mapped onto placed spare gates.

The old (routed) and new (synthesized) netlists are compared register by register as in
eco_match.py, by simulation and, for every register whose new cone holds a net with no equal in the
old netlist, by an exact diagram. Each changed next state must be the old one OR a term, or the old
one AND NOT a term, with the term an AND of nets that the old netlist has or that a few copied cells
make. The patch is mapped onto the spare masters alone, each gate taking the nearest free spare of
its master, and the old driver of each patched register's data net moves to a net of its own.
"""

import argparse
import itertools
import math
import multiprocessing
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_match import (  # noqa: E402
    ROUNDS, WIDTH, Design, Diagram, Function, Library, MatchError, data_pin, exact, greedy_term, key_order, odb_name,
    stimulus, tcl_list, term_literals)

CUT_SIZE = 4


class AssignError(MatchError):
    """No free spare of a gate's master lies near enough to the drivers of its loaded inputs."""

    def __init__(self, index, text):
        super().__init__(text)
        self.index = index


class Graph:
    """An and-inverter graph; a literal is twice a node's index, plus one where it is inverted."""

    def __init__(self):
        self.nodes = [None]
        self.leaves = {}
        self.table = {}

    def leaf(self, name):
        if name not in self.leaves:
            self.nodes.append(("leaf", name))
            self.leaves[name] = 2 * (len(self.nodes) - 1)
        return Literal(self, self.leaves[name])

    def conjunction(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a == b ^ 1:
            return 0
        if a == 1 or a == b:
            return b
        key = (a, b)
        if key not in self.table:
            self.nodes.append(("and", a, b))
            self.table[key] = 2 * (len(self.nodes) - 1)
        return self.table[key]


class Literal:
    def __init__(self, graph, value):
        self.graph = graph
        self.value = value

    def __invert__(self):
        return Literal(self.graph, self.value ^ 1)

    def __and__(self, other):
        return Literal(self.graph, self.graph.conjunction(self.value, other.value))

    def __or__(self, other):
        return ~(~self & ~other)

    def __xor__(self, other):
        return (self & ~other) | (~self & other)


def constant(graph, value):
    return Literal(graph, 1 if value else 0)


# gates of the spare masters, with their unused inputs on the cluster's tie net (0)
class Gates:
    def __init__(self, library, masters):
        self.masters = masters
        self.match = {}
        patterns = [0xAAAA, 0xCCCC, 0xF0F0, 0xFF00]
        for master in masters:
            cell = library.cells[master]
            inputs = sorted(pin for pin, direction in cell.directions.items()
                            if direction == "input" and pin in library_input_pins(library, master))
            outputs = list(library.functions[master])
            if len(outputs) != 1:
                raise MatchError(f"spare master {master} has outputs {outputs}")
            function = library.functions[master][outputs[0]]
            for choice in itertools.product(range(-1, CUT_SIZE), repeat=len(inputs)):
                used = sorted({index for index in choice if index >= 0})
                if not used or used != list(range(len(used))):
                    continue
                values = {"$zero": 0, "$one": 0xFFFF}
                for pin, index in zip(inputs, choice):
                    values[pin] = patterns[index] if index >= 0 else 0
                table = function(values) & 0xFFFF
                key = (len(used), table & width_mask(len(used)))
                if not depends_on_all(key[1], key[0]):
                    continue
                ties = sum(1 for index in choice if index < 0)
                self.match.setdefault(key, []).append((master, dict(zip(inputs, choice)), ties, outputs[0]))
        for options in self.match.values():
            options.sort(key=lambda item: (item[2], item[0], sorted(item[1].items())))


def library_input_pins(library, master):
    return [pin for pin, direction in library.cells[master].directions.items() if direction == "input"]


def width_mask(size):
    return (1 << (1 << size)) - 1


def depends_on_all(table, size):
    patterns = [0xAAAA, 0xCCCC, 0xF0F0, 0xFF00]
    mask = width_mask(size)
    for index in range(size):
        shift = 1 << index
        low = table & ~patterns[index] & mask
        high = (table & patterns[index] & mask) >> shift
        if low == high:
            return False
    return True


class Mapper:
    """Cut-based mapping of the graph's outputs onto the spare masters, fewest gates first."""

    def __init__(self, graph, gates, forbidden, prices, loaded=(), loaded_prices=None):
        self.graph = graph
        self.gates = gates
        self.forbidden = forbidden
        self.prices = prices
        self.loaded = set(loaded)
        self.loaded_prices = loaded_prices or {}
        self.cuts = {}
        self.best = {}

    def price(self, master, cut):
        if any(self.graph.nodes[leaf][0] == "leaf" and self.graph.nodes[leaf][1] in self.loaded for leaf in cut):
            return self.prices[master] + self.loaded_prices.get(master, 0.0)
        return self.prices[master]

    def node_cuts(self, node):
        if node in self.cuts:
            return self.cuts[node]
        kind = self.graph.nodes[node]
        result = {(node,)}
        if kind[0] == "and":
            for left in self.node_cuts(kind[1] >> 1):
                for right in self.node_cuts(kind[2] >> 1):
                    merged = tuple(sorted(set(left) | set(right)))
                    if len(merged) <= CUT_SIZE:
                        result.add(merged)
        self.cuts[node] = result
        return result

    def table(self, node, cut):
        patterns = [0xAAAA, 0xCCCC, 0xF0F0, 0xFF00]
        values = {leaf: patterns[index] for index, leaf in enumerate(cut)}
        mask = width_mask(len(cut))

        def evaluate(literal):
            node_index = literal >> 1
            if node_index == 0:
                value = 0
            elif node_index in values:
                value = values[node_index]
            else:
                kind = self.graph.nodes[node_index]
                if kind[0] != "and":
                    raise MatchError("a cut does not cover its node")
                value = evaluate(kind[1]) & evaluate(kind[2])
                values[node_index] = value
            return (value ^ mask) & mask if literal & 1 else value & mask

        return evaluate(2 * node)

    def cost(self, node, phase):
        key = (node, phase)
        if key in self.best:
            return self.best[key][0]
        self.best[key] = (math.inf, None)
        kind = self.graph.nodes[node]
        options = []
        if kind[0] == "leaf":
            if phase == 0:
                self.best[key] = (0, ("leaf",))
                return 0
        else:
            # each leaf of a cut may enter in either phase, the other phase coming from its own cover
            for cut in self.node_cuts(node):
                if cut == (node,):
                    continue
                table = self.table(node, cut)
                if phase:
                    table ^= width_mask(len(cut))
                for flips in range(1 << len(cut)):
                    flipped = 0
                    for row in range(1 << len(cut)):
                        if table >> (row ^ flips) & 1:
                            flipped |= 1 << row
                    found = self.allowed(key, (len(cut), flipped))
                    if found is None:
                        continue
                    total = self.price(found[0], cut) + sum(self.cost(leaf, flips >> index & 1)
                                                        for index, leaf in enumerate(cut))
                    options.append((total, ("gate", found, cut, flips)))
        if options:
            self.best[key] = min(options, key=lambda item: (item[0], item[1][1][0], item[1][3]))
        inverse = self.best.get((node, phase ^ 1))
        if inverse is None:
            self.cost(node, phase ^ 1)
            inverse = self.best[(node, phase ^ 1)]
        inverter = self.allowed(key, (1, 1))
        if inverter is not None and inverse[1] is not None and inverse[1][0] != "invert" \
                and inverse[0] + self.prices[inverter[0]] < self.best[key][0]:
            self.best[key] = (inverse[0] + self.prices[inverter[0]], ("invert", inverter))
        return self.best[key][0]

    def allowed(self, key, table):
        options = [found for found in self.gates.match.get(table, []) if (key, found[0]) not in self.forbidden]
        return min(options, key=lambda found: (self.prices[found[0]], found[2]), default=None)


def read_def_wire_lengths(path):
    """Routed wire of each net, in microns, from the segments of its paths."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    lengths = {}
    for block in text[start:text.index("END NETS", start)].split("\n    - ")[1:]:
        total = 0
        for line in block.splitlines():
            if "RECT" in line:
                continue
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", line)
            if len(points) == 2:
                (x0, y0), (x1, y1) = points
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                total += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
        lengths[block.split()[0].replace("\\", "")] = total / units
    return lengths


def read_def_places(path):
    """Lower-left corner of each component, in microns, and the units of the file."""
    places = {}
    units = 1000
    text = Path(path).read_text()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if found:
        units = int(found.group(1))
    start = text.index("\nCOMPONENTS ")
    end = text.index("END COMPONENTS", start)
    for match in re.finditer(r"^\s*- (\S+) (\S+)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text[start:end], re.M):
        places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units,
                                                     int(match.group(4)) / units)
    return places


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="the routed netlist")
    parser.add_argument("--new", required=True, help="the synthesized netlist of the changed RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout, for the places")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--spare-masters", nargs="+", required=True)
    parser.add_argument("--strong-masters", nargs="+", required=True,
                        help="spare masters that may drive a long net")
    parser.add_argument("--repair-masters", nargs="+", default=[],
                        help="spare masters left for repair, used only where no other gate serves")
    parser.add_argument("--long-net", type=float, default=250.0, help="microns that a weak master may drive")
    parser.add_argument("--strong-net", type=float, default=400.0, help="microns that a strong master may drive")
    parser.add_argument("--loaded-net", type=float, default=400.0,
                        help="microns of wire above which an old net takes branches only near its driver")
    parser.add_argument("--branch", type=float, default=200.0, help="microns from such a driver to a spare")
    parser.add_argument("--radius", type=float, default=400.0,
                        help="microns from a patched register within which its patch takes spares first")
    parser.add_argument("--term-cost", type=int, default=4)
    parser.add_argument("--term-size", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, help="processes of the proofs")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    old = Design(arguments.old, library)
    new = Design(arguments.new, library)
    values = stimulus(arguments.seed)
    old_signal = old.simulate(values)
    new_signal = new.simulate(values)
    mask = (1 << (WIDTH * len(ROUNDS))) - 1
    report = []

    missing = sorted(set(old.registers) ^ set(new.registers))
    if missing:
        raise MatchError(f"registers that only one netlist holds, which a metal-only patch cannot make: {missing[:5]}")
    for bit in new.outputs:
        if new_signal.get(new.resolve(bit)) != old_signal.get(old.resolve(bit)) and not bit.startswith("scan_out"):
            raise MatchError(f"output {bit} changes, which the patch does not handle")

    old_values = set(old_signal.values())

    # nets of the new netlist without an equal in the old one, and the registers whose cones hold one
    unmatched = {net for net, value in new_signal.items()
                 if value not in old_values and (~value & mask) not in old_values}
    reaches = {}

    def reaches_unmatched(net):
        stack = [net]
        order = []
        while stack:
            current = stack.pop()
            if current in reaches:
                continue
            driver = new.driver.get(current)
            inputs = []
            if driver and driver[0] != "port":
                master, connections = new.instances[driver[0]]
                cell = library.cells[master]
                if cell.kind == "comb":
                    inputs = [other for pin, other in connections.items()
                              if cell.directions.get(pin) == "input" and not isinstance(other, tuple)]
            pending = [other for other in inputs if other not in reaches]
            if pending:
                stack.append(current)
                stack.extend(pending)
                continue
            reaches[current] = current in unmatched or any(reaches[other] for other in inputs)
            order.append(current)
        return reaches[net]

    changed, exact_checks = changed_registers(library, old, new, old_signal, new_signal, reaches_unmatched,
                                              arguments.jobs)
    report.append(f"new nets without an equal in the old netlist: {len(unmatched)}")
    report.append(f"registers proved by diagram: {exact_checks}")
    report.append(f"registers with a changed next state: {len(changed)}")
    report.extend(f"  {register}" for register in changed)
    if not changed:
        raise MatchError("no register's next state changes: nothing to patch")

    # the patch as an and-inverter graph over nets of the old netlist
    graph = Graph()
    by_value = defaultdict(list)
    for net, value in old_signal.items():
        if value not in (0, mask) and (net in old.driver or net in old.loads):
            by_value[value].append(net)

    def preference(net):
        driver = old.driver.get(net, ("port", net))
        master = old.instances[driver[0]][0] if driver[0] != "port" else ""
        return (bool(re.match(r"sg13g2_(buf|dlygate)", master)), len(old.loads.get(net, [])), net)

    built = {}
    joins = {}

    # Equal values in simulation only suggest a join: each is proved on a diagram, since a change
    # that the random values never reach leaves the old and the new next state with one value.
    proved = {}

    def equal_old_net(net):
        if net not in proved:
            proved[net] = prove_equal(net)
        return proved[net]

    def prove_equal(net):
        value = new_signal[net]
        for inverted, key in ((False, value), (True, ~value & mask)):
            for chosen in sorted(by_value.get(key, []), key=preference):
                diagram = Diagram()
                order = key_order(library, new, old, net, chosen)
                new_function = exact(new, net, diagram, {}, order)
                old_function = exact(old, chosen, diagram, {}, order)
                if (~old_function if inverted else old_function).node == new_function.node:
                    return chosen, inverted
        return None, False

    def literal(net):
        """The new netlist's net over old nets, copying cells down to nets that the old one has."""
        if net in built:
            return built[net]
        chosen, inverted = equal_old_net(net)
        if chosen is not None:
            joins[net] = (chosen, inverted)
            built[net] = ~graph.leaf(chosen) if inverted else graph.leaf(chosen)
        else:
            driver = new.driver.get(net)
            if driver is None or driver[0] == "port":
                raise MatchError(f"net {net} of the new netlist has no equal in the old one and no driver to copy")
            master, connections = new.instances[driver[0]]
            cell = library.cells[master]
            if cell.kind != "comb":
                raise MatchError(f"net {net} comes from {driver[0]} ({master}), which has no equal in the old netlist")
            inputs = {"$zero": constant(graph, 0), "$one": constant(graph, 1)}
            for pin, other in connections.items():
                if cell.directions.get(pin) == "input":
                    inputs[pin] = literal(other)
            built[net] = library.functions[master][driver[1]](inputs)
        return built[net]

    costs = {}

    def cost(net):
        if net in costs:
            return costs[net]
        if equal_old_net(net)[0] is not None:
            costs[net] = 0
            return 0
        costs[net] = math.inf
        driver = new.driver.get(net)
        if driver is None or driver[0] == "port":
            return costs[net]
        master, connections = new.instances[driver[0]]
        cell = library.cells[master]
        if cell.kind != "comb":
            return costs[net]
        costs[net] = 1 + sum(cost(other) for pin, other in connections.items() if cell.directions.get(pin) == "input")
        return costs[net]

    # a net that joins an old net driven by a cell of the lowest drive
    def weakly_driven(net):
        chosen, _ = equal_old_net(net)
        driver = old.driver.get(chosen) if chosen is not None else None
        return driver is not None and driver[0] != "port" and old.instances[driver[0]][0].endswith("_1")

    # each changed next state as the old one OR a term, or AND NOT a term
    patches = {}
    bounds = {}
    for register in changed:
        name = new.registers[register]
        start = new.instances[name][1][data_pin(new.cell(name), name)]
        old_name = old.registers[register]
        old_net = old.instances[old_name][1][data_pin(old.cell(old_name), old_name)]
        found = term(library, new, old, old_net, start, cost, weakly_driven, arguments)
        if found is None:
            raise MatchError(f"the next state of {register} is neither the old one OR a term nor AND NOT a term")
        kind, literals, bounds[register] = found
        key = (old_net, kind, tuple(sorted((net, positive) for net, positive in literals)))
        patches.setdefault(key, []).append(register)
        text = " & ".join(("" if positive else "~") + net for net, positive in literals)
        report.append(f"  {register}: the old next state ({old_net}) {kind.upper()} "
                      f"{'' if kind == 'or' else 'NOT '}({text})")

    outputs = []
    for (old_net, kind, literals), registers in sorted(patches.items()):
        product = constant(graph, 1)
        for net, positive in literals:
            product = product & (literal(net) if positive else ~literal(net))
        product, dropped = drop_leaves(graph, product, old, registers[0], bounds[registers[0]])
        if dropped:
            report.append(f"  {registers[0]}: the term needs none of {', '.join(dropped)}, which are held constant")
        previous = graph.leaf(f"$old:{old_net}")
        result = previous | product if kind == "or" else previous & ~product
        outputs.append((old_net, registers, result))

    # the places of the layout
    places = read_def_places(arguments.def_file)
    spares = defaultdict(list)
    for name, (master, x, y) in places.items():
        if name.startswith(arguments.spare_prefix) and master in arguments.spare_masters:
            cluster = name[:name.rindex("_" + master.removeprefix("sg13g2_"))]
            spares[master].append((name, cluster, x, y))

    def pin_places(net, design=old):
        found = []
        for name, _ in design.loads.get(net, []) + ([design.driver[net]] if net in design.driver else []):
            if name != "port" and name in places:
                found.append(places[name][1:])
        return found

    # Nets with much wire already slow down with every branch, so a spare joins such a net only
    # near its driver (the cause flip-flops' nets, which run to the register port, broke the slew
    # limit with branches to spares 500 um away).
    wire_lengths = read_def_wire_lengths(arguments.def_file)
    anchors = {}
    for net, length in wire_lengths.items():
        driver = old.driver.get(net)
        if length > arguments.loaded_net and driver and driver[0] != "port" and driver[0] in places:
            anchors[net] = places[driver[0]][1:]

    gates = Gates(library, arguments.spare_masters)
    forbidden = set()
    for master in arguments.repair_masters:
        for node in range(len(graph.nodes)):
            for phase in (0, 1):
                forbidden.add(((node, phase), master))
    # the repair masters stay usable where nothing else maps
    weak = [master for master in arguments.spare_masters if master not in arguments.strong_masters]

    # Each cluster holds one spare of each master, so a master that serves twice takes a spare in
    # another cluster. Each data net's patch, the smallest first, is mapped onto the spares within a
    # radius of its register, the radius growing by a cluster's pitch until the patch fits: a gate's
    # price rises by half again with each earlier use of its master, and a master with no spare left
    # within the radius is not used. The prices follow the uses until the mapping settles, and the
    # mapping with the least distance to its pins is kept. A weak master whose net runs long is then
    # barred from that node.
    loaded = [name for name in graph.leaves if name in anchors]
    taken = set()
    cover, assignment, lengths = [], {}, {}
    for output in sorted(outputs, key=lambda item: (len(item[1]), item[0])):
        old_net, _, result = output
        loads = [places[name][1:] for name, _ in old.loads.get(old_net, []) if name in places]
        centre = (sum(x for x, _ in loads) / len(loads), sum(y for _, y in loads) / len(loads))
        best = None
        for radius in range(int(arguments.radius), 4000, 100):
            local = {master: [spare for spare in spares[master] if spare[0] not in taken
                              and abs(spare[2] - centre[0]) + abs(spare[3] - centre[1]) <= radius]
                     for master in arguments.spare_masters}

            def price(master, uses):
                return math.inf if uses >= len(local[master]) else 1.0 + 1.5 * uses

            # A master that gates on loaded nets take more often than the spares near those nets'
            # drivers allow costs more on them, until they fit.
            near = {master: len({spare[0] for spare in local[master]
                                 if any(abs(spare[2] - x) + abs(spare[3] - y) <= arguments.branch
                                        for x, y in anchors.values())})
                    for master in arguments.spare_masters}
            loaded_prices = {master: 0.0 for master in arguments.spare_masters}
            barred = set(forbidden)
            for attempt in range(60):
                prices = {master: price(master, 0) for master in arguments.spare_masters}
                tried = []
                blocked = False
                for _ in range(12):
                    mapper = Mapper(graph, gates, barred, prices, loaded, loaded_prices)
                    part = build_cover(mapper, graph, [output])
                    if part is None:
                        break
                    uses = defaultdict(int)
                    for gate in part:
                        uses[gate["master"]] += 1
                    if all(uses[master] <= len(local[master]) for master in uses):
                        try:
                            part_assignment, part_lengths = assign(part, local, places, pin_places, old, taken,
                                                                   anchors, arguments.branch)
                        except AssignError as error:
                            master = part[error.index]["master"]
                            loaded_uses = sum(1 for gate in part if gate["master"] == master and any(
                                source is not None and source[0] == "leaf" and source[1] in anchors
                                for source in gate["inputs"].values()))
                            if loaded_uses > near[master] or loaded_prices[master] < 8:
                                loaded_prices[master] += 2.0
                            else:
                                barred.add((part[error.index]["key"], master))
                            blocked = True
                            break
                        total = sum(gate["distance"] for gate in part)
                        tried.append((total, len(tried), part, part_assignment, part_lengths))
                    updated = {master: price(master, max(0, uses[master] - 1)) for master in prices}
                    if updated == prices:
                        break
                    prices = updated
                if not tried:
                    if blocked:
                        continue
                    break
                _, _, part, part_assignment, part_lengths = min(tried, key=lambda item: item[:2])
                too_long = [index for index, length in part_lengths.items()
                            if length > (arguments.long_net if part[index]["master"] in weak else arguments.strong_net)]
                if not too_long:
                    best = (part, part_assignment, part_lengths)
                    break
                for index in too_long:
                    barred.add((part[index]["key"], part[index]["master"]))
            if best is not None:
                break
        if best is None:
            raise MatchError(f"the patch of {old_net} cannot be mapped onto the spares with short nets")
        part, part_assignment, part_lengths = best
        offset = len(cover)
        for gate in part:
            gate["inputs"] = {pin: (("gate", source[1] + offset) if source is not None and source[0] == "gate"
                                    else source) for pin, source in gate["inputs"].items()}
        cover.extend(part)
        for index, spare in part_assignment.items():
            assignment[index + offset] = spare
            taken.add(spare)
        for index, length in part_lengths.items():
            lengths[index + offset] = length

    check_cover(cover, graph, outputs, library)

    # the plan: spare pins leave their tie nets for the patch's nets, and each old data net's
    # driver moves to a net of its own, which feeds the patch
    new_nets = []
    pins = []
    moved = []
    net_of_gate = {}
    for index, gate in enumerate(cover):
        if gate["output"] is not None:
            net_of_gate[index] = gate["output"]
        else:
            net_of_gate[index] = f"eco12_net_{index}"
            new_nets.append(net_of_gate[index])
    for old_net, registers, _ in outputs:
        loads = {name for name, _ in old.loads.get(old_net, [])}
        flops = {old.registers[register] for register in registers}
        if loads != flops:
            raise MatchError(f"data net {old_net} has loads {sorted(loads - flops)[:3]} beside the patched registers")
        driver = old.driver.get(old_net)
        if driver is None or driver[0] == "port":
            raise MatchError(f"data net {old_net} has no cell driver to move")
        moved_net = f"eco12_old_{len(moved)}"
        new_nets.append(moved_net)
        moved.append((driver[0], driver[1], old_net, moved_net))
    leaf_nets = {f"$old:{old_net}": moved_net for _, _, old_net, moved_net in moved}

    def net_name(source):
        if source[0] == "gate":
            name = net_of_gate[source[1]]
        else:
            name = leaf_nets.get(source[1], source[1])
        return name if name.startswith("eco12_") else odb_name(name, old)

    for index, gate in enumerate(cover):
        spare = assignment[index]
        for pin, source in gate["inputs"].items():
            if source is not None:
                pins.append((spare, pin, net_name(source)))
        pins.append((spare, gate["pin"], net_name(("gate", index))))

    with open(arguments.tcl, "w") as plan:
        plan.write(f"# generated by scripts/metal_match.py from {arguments.old} and {arguments.new}\n")
        plan.write(f"set metal_nets {tcl_list(new_nets)}\n")
        plan.write(f"set metal_moved {tcl_list([(name, pin, moved_net) for name, pin, _, moved_net in moved])}\n")
        plan.write(f"set metal_pins {tcl_list(pins)}\n")
        plan.write(f"set metal_spares {tcl_list(sorted(set(assignment.values())))}\n")

    report.append("")
    report.append("joins to old nets (net of the new netlist -> net of the layout)")
    for net, (chosen, inverted) in sorted(joins.items()):
        report.append(f"  {net} -> {'~' if inverted else ''}{chosen}")
    report.append("")
    report.append("patch gates: spare, master, inputs, output, distance to its pins (um), output net length (um)")
    for index, gate in enumerate(cover):
        spare = assignment[index]
        inputs = ", ".join(f"{pin}={net_name(source)}" if source is not None else f"{pin}=tie"
                           for pin, source in sorted(gate["inputs"].items()))
        report.append(f"  {spare} {gate['master']} {inputs} -> {net_name(('gate', index))} "
                      f"{gate['distance']:.0f} {lengths[index]:.0f}")
    report.append("")
    report.append(f"drivers moved off their data nets: {len(moved)}")
    for name, pin, old_net, moved_net in moved:
        report.append(f"  {name}/{pin}: {old_net} -> {moved_net}")
    report.append(f"cells: {len(cover)} spares taken, 0 added, 0 removed")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


def drop_leaves(graph, product, old, register, bounds):
    """The term with each leaf held at 0 or 1 where it stays between the change and the new next
    state, so that a copied cone loses inputs that the change does not need."""
    diagram, order, old_memo, target, allowed = bounds

    def evaluate(value, held, memo):
        if value in memo:
            return memo[value]
        node = graph.nodes[value >> 1] if value >> 1 else None
        if node is None:
            result = Function(diagram, 0)
        elif node[0] == "leaf":
            result = Function(diagram, held[node[1]]) if node[1] in held else \
                exact(old, node[1], diagram, old_memo, order)
        else:
            result = evaluate(node[1], held, memo) & evaluate(node[2], held, memo)
        result = ~result if value & 1 else result
        memo[value] = result
        return result

    def leaves(value, seen):
        node = graph.nodes[value >> 1] if value >> 1 else None
        if node is None or value >> 1 in seen:
            return []
        seen.add(value >> 1)
        if node[0] == "leaf":
            return [node[1]]
        return leaves(node[1], seen) + leaves(node[2], seen)

    held = {}
    for leaf in sorted(set(leaves(product.value, set()))):
        for level in (0, 1):
            trial = dict(held, **{leaf: level})
            function = evaluate(product.value, trial, {})
            if (target & ~function).node == 0 and (function & ~allowed).node == 0:
                held = trial
                break
    if not held:
        return product, []

    def rebuild(value, memo):
        if value not in memo:
            node = graph.nodes[value >> 1] if value >> 1 else None
            if node is None:
                base = 0
            elif node[0] == "leaf":
                base = (1 if held[node[1]] else 0) if node[1] in held else value & ~1
            else:
                base = graph.conjunction(rebuild(node[1], memo), rebuild(node[2], memo))
            memo[value] = base ^ (value & 1)
        return memo[value]

    rebuilt = Literal(graph, rebuild(product.value, {}))
    function = evaluate(rebuilt.value, {}, {})
    if (target & ~function).node != 0 or (function & ~allowed).node != 0:
        raise MatchError(f"the term of {register} is not exact once leaves are held")
    return rebuilt, sorted(held)


def changed_registers(library, old, new, old_signal, new_signal, reaches_unmatched, jobs):
    """Registers whose next state differs in simulation, or on a diagram where the new cone holds a
    net that the old netlist lacks."""
    changed = []
    pending = []
    for register, name in sorted(new.registers.items()):
        cell = new.cell(name)
        d_new = new.instances[name][1][data_pin(cell, name)]
        old_name = old.registers[register]
        d_old = old.instances[old_name][1][data_pin(old.cell(old_name), old_name)]
        if new_signal[d_new] != old_signal[d_old]:
            changed.append(register)
        elif reaches_unmatched(d_new):
            pending.append((register, d_new, d_old))
    global PROOF_CONTEXT
    PROOF_CONTEXT = (library, old, new)
    chunks = [pending[index::jobs] for index in range(jobs)]
    with multiprocessing.get_context("fork").Pool(jobs) as pool:
        for found in pool.map(prove_chunk, chunks):
            changed.extend(found)
    return sorted(changed), len(pending)


PROOF_CONTEXT = None


def prove_chunk(chunk):
    library, old, new = PROOF_CONTEXT
    found = []
    for register, d_new, d_old in chunk:
        diagram = Diagram()
        order = key_order(library, new, old, d_new, d_old)
        if exact(new, d_new, diagram, {}, order).node != exact(old, d_old, diagram, {}, order).node:
            found.append(register)
    return found


def term(library, new, old, old_net, start, cost, weakly_driven, arguments):
    """The term's literals, each exact on a diagram of the old and the new next state, and the
    diagram with the bounds that a term must keep."""
    diagram = Diagram()
    order = key_order(library, new, old, start, old_net)
    old_memo, new_memo = {}, {}
    old_function = exact(old, old_net, diagram, old_memo, order)
    new_function = exact(new, start, diagram, new_memo, order)
    if (old_function & ~new_function).node == 0:
        kind, target, allowed = "or", new_function & ~old_function, new_function
    elif (new_function & ~old_function).node == 0:
        kind, target, allowed = "and", old_function & ~new_function, ~new_function
    else:
        return None
    candidates = term_literals(library, new, start, diagram, new_memo, order, target, cost, arguments.term_cost)
    bounds = (diagram, order, old_memo, target, allowed)

    # The cheapest literals first: a term of nets that the layout has beats one wide copied cone.
    # Nets of a weak driver come last, since a spare is often a tile away and the branch to it
    # breaks the slew limit there (0.80 ns on the branch of a nand3_1 to a spare 250 um away).
    for strong_only in (True, False):
        for limit in range(arguments.term_cost + 1):
            literals = [item for item in candidates
                        if cost(item[1]) <= limit and not (strong_only and weakly_driven(item[1]))]
            found = greedy_term(diagram, literals, target, allowed, cost, arguments)
            if found is not None:
                return kind, [(net, positive) for _, net, positive in found], bounds
    return None


def build_cover(mapper, graph, outputs):
    """Gates of the cheapest cover, shared where a node and phase serve twice."""
    cover = []
    made = {}

    def make(node, phase):
        key = (node, phase)
        if key in made:
            return made[key]
        if mapper.cost(node, phase) == math.inf:
            raise LookupError
        choice = mapper.best[key][1]
        kind = graph.nodes[node]
        if choice[0] == "leaf":
            made[key] = ("leaf", kind[1])
            return made[key]
        if choice[0] == "invert":
            source = make(node, phase ^ 1)
            inverter = choice[1]
            cover.append({"master": inverter[0], "pin": inverter[3], "key": key, "output": None,
                          "inputs": {pin: (source if index == 0 else None) for pin, index in inverter[1].items()}})
            made[key] = ("gate", len(cover) - 1)
            return made[key]
        _, found, cut, flips = choice
        master, assignment, _, pin = found
        sources = [make(leaf, flips >> index & 1) for index, leaf in enumerate(cut)]
        cover.append({"master": master, "pin": pin, "key": key, "output": None,
                      "inputs": {input_pin: (sources[index] if index >= 0 else None)
                                 for input_pin, index in assignment.items()}})
        made[key] = ("gate", len(cover) - 1)
        return made[key]

    try:
        for old_net, _, result in outputs:
            source = make(result.value >> 1, result.value & 1)
            if source[0] != "gate":
                raise MatchError(f"the patch of {old_net} needs no gate")
            if cover[source[1]]["output"] is not None:
                raise MatchError(f"one gate would drive two data nets ({old_net})")
            cover[source[1]]["output"] = old_net
    except LookupError:
        return None
    return cover


def assign(cover, spares, places, pin_places, old, already, anchors=None, branch=math.inf):
    """Each gate takes the nearest free spare of its master: outputs first, then back to the leaves."""
    def load_places(net):
        return [places[name][1:] for name, _ in old.loads.get(net, []) if name in places]

    assignment = {}
    taken = set(already)
    fixed_points = {}

    def points_of(source):
        if source[0] == "gate":
            return [fixed_points[source[1]]] if source[1] in fixed_points else []
        name = source[1]
        if name.startswith("$old:"):
            name = name[5:]
            return [places[n][1:] for n, _ in [old.driver[name]] if n in places]
        return pin_places(name)

    users = defaultdict(list)
    for index, gate in enumerate(cover):
        for source in gate["inputs"].values():
            if source is not None and source[0] == "gate":
                users[source[1]].append(index)

    def choose(index):
        gate = cover[index]
        targets = []
        if gate["output"] is not None:
            targets.append(load_places(gate["output"]))
        for user in users[index]:
            if user in fixed_points:
                targets.append([fixed_points[user]])
        for source in gate["inputs"].values():
            if source is not None:
                found = points_of(source)
                if found:
                    targets.append(found)
        near = [anchors[source[1]] for source in gate["inputs"].values()
                if source is not None and source[0] == "leaf" and source[1] in (anchors or {})]
        best = None
        for name, cluster, x, y in spares[gate["master"]]:
            if name in taken or any(abs(x - px) + abs(y - py) > branch for px, py in near):
                continue
            total = sum(min(abs(x - px) + abs(y - py) for px, py in group) for group in targets if group)
            if best is None or (total, name) < best[:2]:
                best = (total, name, x, y)
        if best is None:
            raise AssignError(index, f"no free spare {gate['master']} is left near enough")
        assignment[index] = best[1]
        taken.add(best[1])
        fixed_points[index] = (best[2], best[3])
        gate["distance"] = best[0]

    # gates on loaded nets first, which have the fewest spares to choose from, then the outputs and
    # back to the leaves; then each gate moves in turn to the free spare that is nearest to its
    # placed neighbours, until no gate moves
    def anchored(index):
        return sum(1 for source in cover[index]["inputs"].values()
                   if source is not None and source[0] == "leaf" and source[1] in (anchors or {}))

    for index in sorted(reversed(range(len(cover))), key=lambda index: -anchored(index)):
        choose(index)
    for _ in range(10):
        before = dict(assignment)
        for index in range(len(cover)):
            taken.discard(assignment.pop(index))
            del fixed_points[index]
            choose(index)
        if assignment == before:
            break

    # each output net's length as the half perimeter of its pins
    lengths = {}
    for index, gate in enumerate(cover):
        points = [fixed_points[index]] + [fixed_points[user] for user in users[index]]
        if gate["output"] is not None:
            points += load_places(gate["output"])
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        lengths[index] = (max(xs) - min(xs)) + (max(ys) - min(ys))
    return assignment, lengths


def check_cover(cover, graph, outputs, library):
    """The mapped gates must compute the graph's outputs for every value of its leaves."""
    leaves = sorted(graph.leaves)
    if len(leaves) > 20:
        raise MatchError(f"the patch has {len(leaves)} leaves, too many to check every value")
    size = 1 << len(leaves)
    mask = (1 << size) - 1
    leaf_words = {}
    for index, name in enumerate(leaves):
        word = 0
        for row in range(size):
            if row >> index & 1:
                word |= 1 << row
        leaf_words[name] = word

    node_words = {0: 0}
    for node in range(1, len(graph.nodes)):
        kind = graph.nodes[node]
        if kind[0] == "leaf":
            node_words[node] = leaf_words[kind[1]]
        else:
            def value(literal):
                word = node_words[literal >> 1]
                return (~word & mask) if literal & 1 else word
            node_words[node] = value(kind[1]) & value(kind[2])

    gate_words = {}
    for index, gate in enumerate(cover):
        inputs = {"$zero": 0, "$one": mask}
        for pin, source in gate["inputs"].items():
            if source is None:
                inputs[pin] = 0
            elif source[0] == "gate":
                inputs[pin] = gate_words[source[1]]
            else:
                inputs[pin] = leaf_words[source[1]]
        gate_words[index] = library.functions[gate["master"]][gate["pin"]](inputs) & mask
    for old_net, _, result in outputs:
        word = node_words[result.value >> 1]
        expected = (~word & mask) if result.value & 1 else word
        index = next(i for i, gate in enumerate(cover) if gate["output"] == old_net)
        if gate_words[index] != expected:
            raise MatchError(f"the mapped patch of {old_net} differs from its function")


if __name__ == "__main__":
    try:
        main()
    except MatchError as error:
        print(f"metal_match: {error}", file=sys.stderr)
        sys.exit(1)
