#!/usr/bin/env python3
"""Check that no scan link of a netlist joins flip-flops that hold different shares.

Every chain is followed from its scan_in bit through the scan data pins, across buffers and
inverters, to its scan_out bit. Each flip-flop gets the share class of its RTL register bit from
scripts/share_classes.py, and the classes of its D cone from the netlist. A flip-flop whose cone
holds more than one share class has a mixed cone, and the shares of that cone, not those of the
table, decide whether its neighbour joins two shares. A link that joins two shares fails. So does
a mixed cone that the table does not give or that holds a share outside the table's cone, a chain
that cannot be traced, a scan flip-flop on no chain and a flip-flop that the table does not classify.
"""

import argparse
import re
import shutil
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_cones import build_netlist, read_liberty, rewire  # noqa: E402
from share_classes import NONE, classify, describe as table_entry, joins_shares, share_of, shares  # noqa: E402
from verilog_netlist import Netlist, NetlistError  # noqa: E402

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"

CheckError = NetlistError


def port_index(bit, bus):
    match = re.fullmatch(rf"{bus}\[(\d+)\]", bit)
    return int(match.group(1)) if match else None


def describe(leaf):
    kind, name = leaf[0], leaf[1]
    return f"flip-flop {name}" if kind == "unmapped" else f"{kind} {name}"


# chains

def trace(netlist, cells):
    """Chains by scan port, each a list of flip-flops in shift order, and the problems found."""
    graph, flops, _, unknown, scan, _ = build_netlist(netlist, cells, {})
    problems = [f"cell {master} is not in the Liberty files ({count} instances)" for master, count in unknown.items()]
    predecessor = {}
    heads = defaultdict(list)
    inverted_links = 0
    for flop, (_, data) in sorted(scan.items()):
        if data is None:
            problems.append(f"scan data pin of {flop} is tied to a constant or not connected")
            continue
        source, inverted = graph.trace(data)
        inverted_links += inverted
        if source[0] == "unmapped" and source[1] in scan:
            predecessor[flop] = source[1]
        elif source[0] == "port" and port_index(source[1], SCAN_IN) is not None:
            heads[port_index(source[1], SCAN_IN)].append(flop)
        else:
            problems.append(f"scan data of {flop} comes from {describe(source)}, not a scan flip-flop or {SCAN_IN}")

    successors = defaultdict(list)
    for flop, source in predecessor.items():
        successors[source].append(flop)
    for source, loads in sorted(successors.items()):
        if len(loads) > 1:
            problems.append(f"{source} feeds the scan data of {len(loads)} flip-flops: {', '.join(sorted(loads)[:4])}")

    tails = {}
    for bit in netlist.port_bits(SCAN_OUT) if SCAN_OUT in netlist.ports else []:
        source, _ = graph.trace(bit)
        if source[0] == "unmapped" and source[1] in scan:
            tails[port_index(bit, SCAN_OUT)] = source[1]

    chains = {}
    placed = set()
    for port in sorted(heads):
        if len(heads[port]) != 1:
            problems.append(f"{SCAN_IN}[{port}] feeds {len(heads[port])} scan data pins")
            continue
        order = [heads[port][0]]
        members = {order[0]}
        while len(successors.get(order[-1], [])) == 1:
            following = successors[order[-1]][0]
            if following in members:
                problems.append(f"the chain of {SCAN_IN}[{port}] loops at {following}")
                break
            order.append(following)
            members.add(following)
        if tails.get(port) != order[-1]:
            problems.append(f"the chain of {SCAN_IN}[{port}] ends at {order[-1]}, "
                            f"but {SCAN_OUT}[{port}] comes from {tails.get(port, 'no scan flip-flop')}")
        chains[port] = order
        placed |= members
    lost = sorted(set(scan) - placed)
    if lost:
        problems.append(f"{len(lost)} scan flip-flops are on no chain from {SCAN_IN}, such as {', '.join(lost[:4])}")
    other = sorted(set(flops) - set(scan))
    return graph, chains, problems, {"scan": len(scan), "other": len(other), "inverted": inverted_links}


# placement of the flip-flops, for the length of each chain

def read_positions(path, names):
    positions = {}
    inside = False
    text = ""
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                text += line
                if ";" not in line:
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.S)
                text = ""
                if match:
                    name = re.sub(r"\\(.)", r"\1", match.group(1))
                    if name in names:
                        positions[name] = (int(match.group(2)), int(match.group(3)))
    return positions


def def_units(path):
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                return int(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    raise CheckError(f"{path}: no UNITS DISTANCE MICRONS line")


# D cone of each flip-flop

def cone_classes(graph, flop):
    _, nets = graph.endpoints[("flop", flop)]
    held = {classify(leaf[1]) for leaf in graph.cone(nets) if leaf[0] == "unmapped"}
    return {name for name in held if name is not None and share_of(name) != NONE}


def mixed_cone(held):
    """Shares of a cone that holds more than one share class, or None."""
    if len({share_of(name) for name in held}) < 2:
        return None
    return frozenset().union(*(shares(name) for name in held))


def shown(name):
    """Class without its lane or bank number, for the report."""
    return re.sub(r"\.\d+$", "", str(name))


# the check

def check(netlist_path, cells, def_path=None):
    start = time.time()
    netlist = Netlist(netlist_path)
    graph, chains, problems, counts = trace(netlist, cells)
    lines = [f"netlist {netlist_path}: {counts['scan']} scan flip-flops on {len(chains)} chains, "
             f"{counts['other']} other flip-flops and latches, {counts['inverted']} links through an inversion"]

    share = {}
    unclassified = []
    for order in chains.values():
        for flop in order:
            share[flop] = classify(flop)
            if share[flop] is None:
                unclassified.append(flop)
    if unclassified:
        problems.append(f"{len(unclassified)} flip-flops have no share class, such as {', '.join(unclassified[:4])}")

    cones = {}
    for order in chains.values():
        for flop in order:
            held = cone_classes(graph, flop)
            cones[flop] = mixed_cone(held)
            if share[flop] is None:
                continue
            listed = table_entry(flop)[1]
            if cones[flop] is not None and (listed is None or not cones[flop] <= listed):
                problems.append(f"the D cone of {flop} holds {', '.join(sorted(held))}, "
                                f"{'outside the cone' if listed else 'not a mixed cone'} of its table row")

    pairs = Counter()
    joined = []
    mixed = Counter()
    for port, order in sorted(chains.items()):
        for source, flop in zip(order, order[1:]):
            first, second = share[source], share[flop]
            if first is None or second is None:
                continue
            joins = joins_shares(first, second, cones[flop])
            pairs[(shown(first), shown(second), joins)] += 1
            if joins:
                joined.append((port, source, flop, first, second))
            if cones[flop] is not None and share_of(first) != NONE:
                mixed[(shown(first), shown(second), ",".join(sorted(cones[flop])), joins)] += 1

    positions = {}
    if def_path:
        positions = read_positions(def_path, set(share))
        units = def_units(def_path)
        missing = [flop for flop in share if flop not in positions]
        if missing:
            problems.append(f"{len(missing)} flip-flops have no place in {def_path}, such as {missing[0]}")

    lines += ["", f"{'port':>4} {'flops':>5} {'length_um':>9}  classes in chain order, groups left out"]
    total_length = 0.0
    longest = (0.0, None)
    for port, order in sorted(chains.items()):
        runs = []
        for flop in order:
            name = str(share[flop]).partition("/")[0]
            if runs and runs[-1][0] == name:
                runs[-1][1] += 1
            else:
                runs.append([name, 1])
        length = 0.0
        if positions:
            steps = [positions[flop] for flop in order if flop in positions]
            length = sum(abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in zip(steps, steps[1:])) / units
            total_length += length
            longest = max(longest, (length, port))
        text = " ".join(f"{name} {count}" for name, count in runs)
        lines.append(f"{port:>4} {len(order):>5} {length:>9.0f}  {text}")
    if positions:
        lines += ["", f"flop-to-flop length {total_length:.0f} um in all, longest chain {longest[0]:.0f} um "
                      f"({SCAN_IN}[{longest[1]}])"]

    lines += ["", "links by class pair, lane and bank numbers left out",
              f"  {'neighbour':<18} {'flip-flop':<18} {'links':>6}"]
    for (first, second, joins), count in sorted(pairs.items(), key=lambda item: (-item[1], item[0])):
        lines.append(f"  {first:<18} {second:<18} {count:>6}  {'joins two shares' if joins else ''}".rstrip())
    lines += ["", f"links into a mixed D cone from a neighbour that holds a share: {sum(mixed.values())}",
              f"  {'neighbour':<18} {'flip-flop':<18} {'cone':<12} {'links':>6}"]
    for (first, second, held, joins), count in sorted(mixed.items(), key=lambda item: (-item[1], item[0])):
        lines.append(f"  {first:<18} {second:<18} {held:<12} {count:>6}  {'joins two shares' if joins else ''}".rstrip())

    lines.append("")
    for port, source, flop, first, second in joined[:20]:
        lines.append(f"JOIN {SCAN_IN}[{port}]: {source} ({first}) -> {flop} ({second})")
    if len(joined) > 20:
        lines.append(f"... {len(joined) - 20} more links join two shares")
    for problem in problems[:20]:
        lines.append(f"FAIL {problem}")
    if len(problems) > 20:
        lines.append(f"... {len(problems) - 20} more problems")
    passed = not joined and not problems and bool(chains)
    if not chains:
        lines.append(f"FAIL no chain starts at {SCAN_IN}")
    lines.append(f"scan shares: {'PASS' if passed else 'FAIL'}, {len(joined)} of {sum(pairs.values())} links join "
                 f"two shares, {len(problems)} other problems ({time.time() - start:.0f} s)")
    return passed, lines, {"netlist": netlist, "chains": chains, "share": share, "cones": cones,
                           "joined": joined, "problems": problems}


# self-test

def selftest(args, cells, folder):
    """Two flip-flops trade places in their chains, once for each case, and the check must fail there.

    In the first case the two are of different shares. In the second a flip-flop of a mixed cone
    (group p01) trades places with one of its own share, which only the rule for mixed cones forbids."""
    _, _, state = check(args.netlist, cells)
    netlist, chains, share = state["netlist"], state["chains"], state["share"]
    if state["problems"] or state["joined"]:
        raise CheckError("self-test: the netlist itself fails the check")
    instances = {name: connections for _, name, connections, _, _ in netlist.instances}

    def inner(accept, other_than=None):
        """A flip-flop between two of its own class, the class accepted, with its chain and neighbours."""
        for port, order in sorted(chains.items()):
            if port == other_than:
                continue
            for before, flop, after in zip(order, order[1:], order[2:]):
                if share[before] == share[flop] == share[after] and accept(share[flop]):
                    return port, before, flop, after
        return None

    def swap(case, first, second, expected):
        port_a, before_a, flop_a, after_a = first
        port_b, before_b, flop_b, after_b = second

        def scan_data(flop):
            return instances[flop]["SCD"][0]

        changes = {(flop_a, "SCD"): scan_data(flop_b), (flop_b, "SCD"): scan_data(flop_a),
                   (after_a, "SCD"): scan_data(after_b), (after_b, "SCD"): scan_data(after_a)}
        (folder / case).mkdir(parents=True, exist_ok=True)
        path = folder / case / "swapped.v"
        path.write_text(rewire(netlist, changes))
        print(f"self-test {case}: {flop_a} ({share[flop_a]}, {SCAN_IN}[{port_a}]) and {flop_b} "
              f"({share[flop_b]}, {SCAN_IN}[{port_b}]) trade places in {path}", flush=True)
        passed, lines, result = check(path, cells)
        (folder / case / "report.txt").write_text("\n".join(lines) + "\n")
        print("\n".join(line for line in lines if line.startswith(("JOIN", "FAIL", "scan shares"))))
        reported = {(source, flop) for _, source, flop, _, _ in result["joined"]}
        caught = not passed and reported == expected and not result["problems"]
        print(f"self-test {case}: {'caught' if caught else 'MISSED'}, the check reported "
              f"{len(expected & reported)} of the {len(expected)} joining links made by the swap"
              + (f" and {len(reported - expected)} others" if reported - expected else "")
              + (f" and {len(result['problems'])} other problems" if result["problems"] else ""))
        return caught

    first = inner(lambda name: name == "a0")
    second = None
    for other in ("a1", "b0", "b1"):
        second = inner(lambda name: name == other, first[0]) if first else None
        if second:
            break
    if first is None or second is None:
        raise CheckError("self-test: no two chains hold runs of three flip-flops of a0 and of another share")
    shares_caught = swap("shares", first, second,
                         {(first[1], second[2]), (second[2], first[3]), (second[1], first[2]), (first[2], second[3])})

    first = inner(lambda name: re.fullmatch(r"a1/p01\.\d+", name) is not None)
    second = inner(lambda name: name == "a1", first[0]) if first else None
    if first is None or second is None:
        raise CheckError("self-test: no two chains hold runs of three flip-flops of a1/p01 and of a1")
    # a p01 flop next to two a1 flops, and an a1 flop fed by a p01 flop and feeding one
    mixed_caught = swap("mixed", first, second, {(second[1], first[2]), (second[2], first[3])})

    cases = [shares_caught, mixed_caught]
    # a flop of class none with a mixed cone, such as the alarm cause register, behind a share
    if args.behind_share:
        second = None
        for port, order in sorted(chains.items()):
            for before, flop, after in zip(order, order[1:], order[2:]):
                if re.fullmatch(args.behind_share, flop) and second is None:
                    second = (port, before, flop, after)
        if second is None:
            raise CheckError(f"self-test: no flip-flop {args.behind_share} inside a chain")
        first = inner(lambda name: name == "a0", second[0])
        if first is None:
            raise CheckError("self-test: no chain holds a run of three flip-flops of a0")
        # The a0 flop in the other place also joins the flop after it where that flop's cone is mixed
        # and holds a1, as that of u_check.alarm_b does.
        expected = {(first[1], second[2])}
        if state["cones"][second[3]] is not None and "a1" in state["cones"][second[3]]:
            expected.add((first[2], second[3]))
        cases.append(swap("behind", first, second, expected))

    caught = all(cases)
    print(f"scan shares self-test: {'PASS' if caught else 'FAIL'}, the check failed on "
          f"{sum(cases)} of {len(cases)} swapped netlists")
    return caught


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and SRAM Liberty files")
    parser.add_argument("--def", dest="def_path", help="placed layout, for the length of each chain")
    parser.add_argument("--out", required=True)
    parser.add_argument("--selftest", action="store_true", help="check a copy whose chains join two shares")
    parser.add_argument("--behind-share", metavar="FLOP",
                        help="in the self-test, also trade this flip-flop with one of share a0")
    args = parser.parse_args()
    folder = Path(args.out)
    try:
        for path in [args.netlist] + args.liberty + ([args.def_path] if args.def_path else []):
            if not Path(path).is_file():
                raise CheckError(f"{path}: no such file")
        cells = read_liberty(args.liberty)
        if args.selftest:
            if (folder / "selftest").exists():
                shutil.rmtree(folder / "selftest")
            return 0 if selftest(args, cells, folder / "selftest") else 1
        passed, lines, _ = check(args.netlist, cells, args.def_path)
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "report.txt").write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 0 if passed else 1
    except CheckError as error:
        print(f"scan shares: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
