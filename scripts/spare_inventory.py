#!/usr/bin/env python3
"""Spare cells of a final DEF: which are free and which an ECO has taken, by cluster and by master."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from utilization import ROOT, read_lef, read_settings  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(\d+)_(\d+)_(\w+)$")
PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
OK, PARTIAL, CANNOT_RUN = 0, 1, 2


class DefError(Exception):
    pass


def sections(path):
    """Statements of the COMPONENTS and NETS sections, each as its text up to the closing semicolon."""
    found = {}
    current = None
    statement = []
    units = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3 and words[2] == ";":
                    if words[0] in found:
                        raise DefError(f"{path}:{number}: second {words[0]} section")
                    current = words[0]
                    found[current] = {"declared": int(words[1]), "statements": []}
                continue
            if words[0] == "END" and not statement:
                if words[1:] != [current]:
                    raise DefError(f"{path}:{number}: {' '.join(words)} inside {current}")
                current = None
                continue
            if not statement and words[0] != "-":
                raise DefError(f"{path}:{number}: statement in {current} without a leading dash")
            statement.append(line)
            if line.rstrip().endswith(";"):
                found[current]["statements"].append("".join(statement))
                statement = []
    if current is not None:
        raise DefError(f"{path}: section {current} is not closed")
    for name in ("COMPONENTS", "NETS"):
        if name not in found:
            raise DefError(f"{path}: no {name} section")
        section = found[name]
        if len(section["statements"]) != section["declared"]:
            raise DefError(f"{path}: {name} declares {section['declared']} and holds {len(section['statements'])}")
    if units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    return units, found["COMPONENTS"]["statements"], found["NETS"]["statements"]


def read_spares(path):
    """Spare instances with master and place, and the net of every pin of a spare."""
    units, components, nets = sections(path)
    spares = {}
    for statement in components:
        words = statement.split()
        if not SPARE.match(words[1]):
            continue
        place = PLACE.search(statement)
        if place is None:
            raise DefError(f"{path}: spare {words[1]} is not placed")
        spares[words[1]] = {"master": words[2], "x": int(place.group(1)) / units, "y": int(place.group(2)) / units}
    pins = {}
    for statement in nets:
        name = statement.split()[1]
        connections = re.split(r"\s\+\s|;", statement, maxsplit=1)[0]
        for instance, pin in PAIR.findall(connections):
            if instance in spares:
                if (instance, pin) in pins:
                    raise DefError(f"{path}: pin {pin} of {instance} is on nets {pins[(instance, pin)]} and {name}")
                pins[(instance, pin)] = name
    if not spares:
        raise DefError(f"{path}: no spare cells")
    return spares, pins


def classify(spares, pins, masters, tie_master, tie_pin):
    """Clusters with their tie and spares, each spare free, taken or partial."""
    clusters = defaultdict(lambda: {"tie": None, "spares": []})
    for name, spare in sorted(spares.items()):
        column, row, index, suffix = SPARE.match(name).groups()
        cluster = f"spare_{column}_{row}_{index}"
        if suffix == "tie":
            if spare["master"] != tie_master:
                raise DefError(f"{name} is a {spare['master']}, not a {tie_master}")
            clusters[cluster]["tie"] = name
            continue
        if spare["master"] != f"sg13g2_{suffix}":
            raise DefError(f"{name} is a {spare['master']}, which its name does not give")
        clusters[cluster]["spares"].append(name)

    tie_nets = {f"{cluster}_tied": cluster for cluster in clusters}
    for cluster, entry in clusters.items():
        if entry["tie"] is None:
            raise DefError(f"cluster {cluster} has no tie cell")
        if pins.get((entry["tie"], tie_pin)) != f"{cluster}_tied":
            raise DefError(f"{entry['tie']} does not drive {cluster}_tied")
        for name in entry["spares"]:
            spare = spares[name]
            master = masters.get(spare["master"])
            if master is None:
                raise DefError(f"no LEF view of {spare['master']}")
            signal = {pin: data for pin, data in master["pins"].items() if data["use"] not in ("POWER", "GROUND")}
            inputs = [pin for pin, data in signal.items() if data["direction"] == "INPUT"]
            outputs = [pin for pin, data in signal.items() if data["direction"] != "INPUT"]
            tied = [pin for pin in inputs if pins.get((name, pin)) == f"{cluster}_tied"]
            floating = [pin for pin in inputs if (name, pin) not in pins]
            foreign = [pin for pin in inputs if tie_nets.get(pins.get((name, pin)), cluster) != cluster]
            if foreign:
                net = pins[(name, foreign[0])]
                raise DefError(f"{name}: input {foreign[0]} is on {net}, the tie net of another cluster")
            drives = sorted(pins[(name, pin)] for pin in outputs if (name, pin) in pins)
            # a taken spare may keep inputs on its tie net as constant 0, as the patch maps them
            if len(tied) == len(inputs) and not drives:
                state, reason = "free", ""
            elif not floating and drives and len(tied) < len(inputs):
                state, reason = "taken", ""
                spare["tied"] = tied
            else:
                state = "partial"
                reason = ", ".join(filter(None, [
                    f"inputs {' '.join(tied)} tied" if tied else "",
                    f"inputs {' '.join(floating)} unconnected" if floating else "",
                    "output connected" if drives else "output unconnected",
                ]))
            spare.update(state=state, reason=reason, drives=drives, cluster=cluster)
    return dict(sorted(clusters.items(), key=lambda item: tuple(int(part) for part in item[0].split("_")[1:])))


def short(master):
    return master.removeprefix("sg13g2_")


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines.extend(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows)
    lines.append(rule)
    return lines


def report(def_file, clusters, spares, order):
    def rank(name):
        master = spares[name]["master"]
        return (order.index(master) if master in order else len(order), master)

    cluster_rows = []
    totals = defaultdict(Counter)
    for cluster, entry in clusters.items():
        members = sorted(entry["spares"], key=rank)
        places = [spares[name] for name in members + [entry["tie"]]]
        x = sum(place["x"] for place in places) / len(places)
        y = sum(place["y"] for place in places) / len(places)
        free = [short(spares[name]["master"]) for name in members if spares[name]["state"] == "free"]
        taken = [short(spares[name]["master"]) for name in members if spares[name]["state"] != "free"]
        cluster_rows.append((cluster, f"{x:.1f} {y:.1f}", " ".join(free) or "none", " ".join(taken) or "none"))
        for name in members:
            counts = totals[spares[name]["master"]]
            counts["placed"] += 1
            counts["free" if spares[name]["state"] == "free" else "taken"] += 1

    masters = sorted(totals, key=lambda master: (order.index(master) if master in order else len(order), master))
    total_rows = [(short(master), totals[master]["placed"], totals[master]["taken"], totals[master]["free"])
                  for master in masters]
    total_rows.append(("all", sum(row[1] for row in total_rows), sum(row[2] for row in total_rows),
                       sum(row[3] for row in total_rows)))

    used = sorted((name for name in spares if spares[name].get("state") not in (None, "free")), key=rank)
    lines = [f"Spare cells of ``{Path(def_file).name}``: {total_rows[-1][1]} gates in {len(clusters)} clusters, "
             "each with a tie cell of its own. A spare is free when every input is on its cluster's tie net "
             "and its output is unconnected.", "",
             "Clusters", "--------", ""]
    lines.extend(rst_table(("cluster", "place (um)", "free masters", "taken masters"), cluster_rows))
    lines.extend(["", "Masters", "-------", ""])
    lines.extend(rst_table(("master", "placed", "taken", "free"), total_rows))
    lines.extend(["", "Taken spares", "------------", ""])
    if used:
        rows = [(name, short(spares[name]["master"]), f"{spares[name]['x']:.2f} {spares[name]['y']:.2f}",
                 spares[name]["state"] if not spares[name]["reason"] else f"partial ({spares[name]['reason']})",
                 " ".join(spares[name]["drives"]) or "none") for name in used]
        lines.extend(rst_table(("spare", "master", "place (um)", "state", "drives"), rows))
    else:
        lines.append("No spare is taken.")
    return lines, total_rows[-1], used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--out", required=True, help="reStructuredText tables")
    parser.add_argument("--cells", help="plain list of every spare with its state")
    parser.add_argument("--lef", action="append", help="cell LEF (default: the kit's standard cells)")
    parser.add_argument("--allow-partial", action="store_true", help="list partly connected spares without failing")
    args = parser.parse_args()

    try:
        settings = read_settings(ROOT / "flow" / "config.tcl", ["kit", "spare_masters", "spare_flops", "spare_tie",
                                                                   "spare_tie_pin"],
                                 [f"source {{{ROOT / 'flow' / 'eco_config.tcl'}}}"])
        lefs = args.lef or [f"{settings['kit']}/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
        for lef in lefs:
            if not Path(lef).is_file():
                raise DefError(f"no LEF file {lef}")
        if not Path(args.def_file).is_file():
            raise DefError(f"no DEF file {args.def_file}")
        spares, pins = read_spares(args.def_file)
        clusters = classify(spares, pins, read_lef(lefs), settings["spare_tie"], settings["spare_tie_pin"])
    except (DefError, OSError, ValueError) as error:
        print(f"spare inventory: cannot run: {error}", file=sys.stderr)
        return CANNOT_RUN

    order = settings.list("spare_masters") + settings.list("spare_flops")
    lines, total, used = report(args.def_file, clusters, spares, order)
    Path(args.out).write_text("\n".join(lines) + "\n")
    if args.cells:
        rows = [f"{name} {spare['master']} {spare['x']:.2f} {spare['y']:.2f} {spare.get('state', 'tie')} "
                f"{' '.join(spare.get('drives', [])) or '-'}" for name, spare in sorted(spares.items())]
        Path(args.cells).write_text("\n".join(rows) + "\n")

    partial = [name for name in used if spares[name]["state"] == "partial"]
    for name in used:
        spare = spares[name]
        detail = f" ({spare['reason']})" if spare["reason"] else ""
        if spare.get("tied"):
            detail = f" (inputs {' '.join(spare['tied'])} tied low)"
        print(f"spare inventory: {name} {spare['state']}{detail}, drives {' '.join(spare['drives']) or 'nothing'}")
    print(f"spare inventory: {len(clusters)} clusters with {len(clusters)} tie cells, {total[1]} gates, "
          f"{total[2]} taken, {total[3]} free; tables in {args.out}")
    if partial and not args.allow_partial:
        print(f"spare inventory: FAIL, {len(partial)} spares partly connected")
        return PARTIAL
    return OK


if __name__ == "__main__":
    sys.exit(main())
