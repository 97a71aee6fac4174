#!/usr/bin/env python3
"""Routing layers of each touched net in a routed DEF, the nets that keep to the lower layers, and
the nets on the lower layers alone whose wires pass over a taken spare or across the way of a new
branch."""

import argparse
import re
import sys
from pathlib import Path


def net_sections(text):
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        raise SystemExit("net_layers: the DEF has no NETS section")
    sections = {}
    for block in text[start:end].split("\n    - ")[1:]:
        sections[block.split()[0]] = block
    return sections


def layers_of(block):
    layers = set()
    for line in block.splitlines():
        words = line.strip().split()
        if len(words) < 2 or words[0] not in ("NEW", "+"):
            continue
        if words[0] == "+":
            if words[1] not in ("ROUTED", "FIXED") or len(words) < 3:
                continue
            words = words[1:]
        layers.add(words[1])
        last = words[-1].rstrip(";")
        if not last.endswith(")") and re.match(r"(Top)?Via", last):
            layers.add(last.split("_")[0])
    return layers


def cell_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"MACRO (\S+)(.*?)END \1", Path(path).read_text(), re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def spare_windows(text, spares, sizes, margin):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    windows = []
    for name in spares:
        found = re.search(r"^\s*- %s (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)" % re.escape(name), text, re.M)
        if found is None:
            raise SystemExit(f"net_layers: no spare {name} in the DEF")
        width, height = sizes[found.group(1)]
        x, y = int(found.group(2)), int(found.group(3))
        if found.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        windows.append((x - margin * units, y - margin * units, x + (width + margin) * units, y + (height + margin) * units))
    return windows


def shapes(block):
    """Bounding boxes of a net's wire segments, patches and vias, in database units."""
    for line in block.splitlines():
        words = line.strip().split()
        if len(words) < 2 or words[0] not in ("NEW", "+"):
            continue
        if words[0] == "+":
            if words[1] not in ("ROUTED", "FIXED"):
                continue
            words = words[1:]
        text = " ".join(words[2:])
        rect = re.match(r"\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", text)
        if rect:
            x, y, x0, y0, x1, y1 = map(int, rect.groups())
            yield x + x0, y + y0, x + x1, y + y1
            continue
        xs, ys = [], []
        last_x = last_y = None
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", text):
            last_x = last_x if x == "*" else int(x)
            last_y = last_y if y == "*" else int(y)
            xs.append(last_x)
            ys.append(last_y)
        if xs:
            yield min(xs), min(ys), max(xs), max(ys)


def crosses(block, windows):
    for x0, y0, x1, y1 in shapes(block):
        for wx0, wy0, wx1, wy1 in windows:
            if x0 <= wx1 and x1 >= wx0 and y0 <= wy1 and y1 >= wy0:
                return True
    return False


def component_places(text):
    return {name.replace("\\", ""): (int(x), int(y)) for name, x, y in
            re.findall(r"^\s*- (\S+) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)}


def plan_items(path, variable):
    text = Path(path).read_text()
    found = re.search(r"^set %s \{(.*)\}\s*$" % variable, text, re.M)
    if found is None:
        raise SystemExit(f"net_layers: {path} sets no {variable}")
    return [re.findall(r"\{([^{}]*)\}", item) for item in re.findall(r"\{((?:\{[^{}]*\}\s*)+)\}", found.group(1))]


def corridors(plan, sections, places, margin_units):
    """Boxes between each pin that the patch connects and the nearest pin of its net."""
    points = {}
    for name, pin, net in plan_items(plan, "metal_pins"):
        points.setdefault(net, []).append(places[name])
    for name, pin, net in plan_items(plan, "metal_moved"):
        points.setdefault(net, []).append(places[name])
    # A branch starts on the lower layers, near a pin of its net, since the upper wire stays fixed,
    # so each box runs to the net's nearest pin in the start layout, or to the patch's other pins.
    boxes = []
    for net, found in points.items():
        block = sections.get(net) or sections.get(net.replace("[", "\\[").replace("]", "\\]"))
        header = block.split("+")[0] if block else ""
        pins = [places[name.replace("\\", "")] for name, _ in re.findall(r"\( (\S+) (\S+) \)", header)
                if name.replace("\\", "") in places]
        for x, y in found:
            targets = [point for point in pins if point != (x, y)] or [point for point in found if point != (x, y)]
            if not targets:
                continue
            tx, ty = min(targets, key=lambda point: abs(point[0] - x) + abs(point[1] - y))
            boxes.append((min(x, tx) - margin_units, min(y, ty) - margin_units,
                          max(x, tx) + margin_units, max(y, ty) + margin_units))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="Tcl file that sets metal_touched")
    parser.add_argument("--low", nargs="+", required=True, help="layers that the branches keep to")
    parser.add_argument("--report", required=True)
    parser.add_argument("--tcl", required=True,
                        help="written: metal_low_nets, the touched nets on --low alone, and metal_movable_nets")
    parser.add_argument("--lef", nargs="+", required=True, help="cell views, for the spares' outlines")
    parser.add_argument("--margin", type=float, default=1.0, help="microns around a taken spare")
    parser.add_argument("--plan", help="the patch plan: nets on --low alone across the boxes between each "
                        "new pin and its net may make way too")
    parser.add_argument("--corridor", type=float, default=2.0, help="microns around those boxes")
    arguments = parser.parse_args()

    text = Path(arguments.nets).read_text()
    found = re.search(r"set metal_touched \{(.*)\}\s*$", text, re.M)
    if found is None:
        raise SystemExit(f"net_layers: {arguments.nets} sets no metal_touched")
    names = re.findall(r"\{([^{}]*)\}|(\S+)", found.group(1))
    names = [braced or bare for braced, bare in names]
    def_text = Path(arguments.def_file).read_text()
    sections = net_sections(def_text)
    low = set(arguments.low)
    rows = []
    low_nets = []
    for name in names:
        block = sections.get(name.replace("[", "\\[").replace("]", "\\]")) or sections.get(name)
        layers = layers_of(block) if block else set()
        if layers <= low:
            low_nets.append(name)
        rows.append((name, sorted(layers)))
    with open(arguments.report, "w") as report:
        report.write("touched net, layers of its wire in the start layout\n")
        for name, layers in rows:
            report.write(f"{name:44s} {' '.join(layers) if layers else 'no wire'}\n")
    spares = re.search(r"set metal_spares \{(.*)\}\s*$", text, re.M)
    if spares is None:
        raise SystemExit(f"net_layers: {arguments.nets} sets no metal_spares")
    spares = [braced or bare for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", spares.group(1))]
    windows = spare_windows(def_text, spares, cell_sizes(arguments.lef), arguments.margin)
    if arguments.plan:
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
        windows += corridors(arguments.plan, sections, component_places(def_text),
                             int(arguments.corridor * units))
    touched = {name.replace("[", "\\[").replace("]", "\\]") for name in names} | set(names)
    movable = []
    for name, block in sections.items():
        if name in touched or "USE CLOCK" in block or "USE POWER" in block or "USE GROUND" in block:
            continue
        if layers_of(block) <= low and crosses(block, windows):
            movable.append(name)
    with open(arguments.report, "a") as report:
        report.write(f"\nnets on {' '.join(arguments.low)} alone whose wires pass over a taken spare\n")
        for name in movable:
            report.write(f"{name}\n")
    with open(arguments.tcl, "w") as tcl:
        tcl.write("set metal_low_nets {" + " ".join("{" + name + "}" for name in low_nets) + "}\n")
        tcl.write("set metal_movable_nets {" + " ".join("{" + name + "}" for name in movable) + "}\n")
    print(f"net_layers: {len(names)} touched nets, {len(low_nets)} on {'/'.join(arguments.low)} alone or new, "
          f"{len(movable)} such nets over the {len(spares)} taken spares")


if __name__ == "__main__":
    sys.exit(main())
