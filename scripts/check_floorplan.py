#!/usr/bin/env python3
"""Hold a placed or routed layout to the floorplan and scan settings of flow/config.tcl."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

from utilization import ROOT, lef_paths, measure, placed_box, read_def, read_lef, read_settings

SETTINGS = [
    "kit", "tech_lef", "macro_masters", "utilization", "utilization_band", "aspect_min", "aspect_max", "die_area_max",
    "core_space_x", "core_space_y", "macro_rows", "bank_pattern", "pool_pattern", "channel",
    "gap_min", "macro_halo", "pin_layer_horizontal", "pin_layer_vertical", "pins_west", "pins_east",
    "pins_north_west_gap", "pins_north_east_gap", "pins_south_west_gap", "pins_south_east_gap",
    "grid_layers", "signal_layers", "top_layer", "unused_layers", "scan_twins", "scan_masters",
    "clock_gate_masters", "scan_clocks", "chain_max", "scan_enable_fanout", "sync_depth",
]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
TOLERANCE = 0.01


class Check:
    def __init__(self):
        self.failures = defaultdict(list)
        self.notes = defaultdict(list)

    def fail(self, group, text):
        self.failures[group].append(text)

    def note(self, group, text):
        self.notes[group].append(text)

    def report(self, groups):
        for group in groups:
            status = "FAIL" if self.failures[group] else "pass"
            print(f"{status:4}  {group}")
            for text in self.notes[group]:
                print(f"      {text}")
            for text in self.failures[group][:20]:
                print(f"      miss: {text}")
            if len(self.failures[group]) > 20:
                print(f"      ... {len(self.failures[group]) - 20} more")
        return not any(self.failures.values())


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def check_outline(check, layout, settings, masters):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    check.note("outline", f"die {width:.2f} x {height:.2f} um, {width * height / 1e6:.3f} mm2, aspect {aspect:.3f}")
    if not float(settings["aspect_min"]) <= aspect <= float(settings["aspect_max"]):
        check.fail("outline", f"aspect {aspect:.3f} outside {settings['aspect_min']} to {settings['aspect_max']}")
    if width * height > float(settings["die_area_max"]):
        check.fail("outline", f"die area {width * height:.0f} um2 over {settings['die_area_max']}")
    if width < height:
        check.fail("outline", "the long side does not run west to east")

    result = measure(layout, masters, settings)
    check.note("utilization", f"{result['utilization']:.2f} % of the core, cells {result['cell_area']:.0f} um2, "
               f"macros {result['macro_area']:.0f} um2")
    low, high = (float(value) for value in settings["utilization_band"].split())
    if result["utilization"] > high:
        check.fail("utilization", f"{result['utilization']:.2f} % over the band of {low} to {high} %")
    # the clock tree and the routed repairs still add cells after placement
    if layout["routed"] and result["utilization"] < low:
        check.fail("utilization", f"{result['utilization']:.2f} % under the band of {low} to {high} %")


def find_macros(check, layout, settings, masters):
    macros = {}
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] != "BLOCK":
            continue
        bank = re.search(settings["bank_pattern"], name)
        if bank:
            key = bank.group(1)
        elif re.search(settings["pool_pattern"], name):
            key = "pool"
        else:
            check.fail("macros", f"{name} is neither a bank nor the pool")
            continue
        if key in macros:
            check.fail("macros", f"two macros for {key}")
        macros[key] = (name, component, master)
    return macros


def pin_side(component, master):
    """The edge that the macro's signal pins face once it is placed."""
    ys = [(rect[1] + rect[3]) / 2 for pin in master["pins"].values() if pin["use"] == "SIGNAL"
          for rect in pin["rects"]]
    low = sum(ys) / len(ys) < master["height"] / 2
    if component["orient"] in ("FS", "S"):
        low = not low
    return "south" if low else "north"


def check_macros(check, layout, settings, masters, core):
    macros = find_macros(check, layout, settings, masters)
    rows = settings.list("macro_rows")
    expected = set()
    row_boxes = {}
    for index in range(0, len(rows), 4):
        row, band, orient, members = rows[index:index + 4]
        members = members.split()
        expected.update(members)
        boxes = []
        for member in members:
            if member not in macros:
                check.fail("macros", f"row {row}: no macro for {member}")
                continue
            name, component, master = macros[member]
            if component["status"] not in ("FIXED", "FIRM"):
                check.fail("macros", f"{name} is {component['status']}, not fixed")
            if component["orient"] != ORIENT[orient]:
                check.fail("macros", f"{name} in row {row} is {component['orient']}, not {orient}")
            boxes.append((member, placed_box(component, master), pin_side(component, master)))
        ys = {round(box[1][1], 2) for box in boxes}
        if len(ys) > 1:
            check.fail("macros", f"row {row} is not level: {sorted(ys)}")
        if [member for member, _, _ in sorted(boxes, key=lambda entry: entry[1][0])] != [m for m, _, _ in boxes]:
            check.fail("macros", f"row {row} is not in the order {' '.join(members)} from west to east")
        row_boxes[row] = (band, boxes)
    for key in macros:
        if key not in expected:
            check.fail("macros", f"macro {key} is in no row")

    # rows of a band face each other, the outer one flush with the core edge
    for band in ("top", "bottom"):
        band_rows = sorted((boxes[0][1][1], row, boxes) for row, (row_band, boxes) in row_boxes.items()
                           if row_band == band and boxes)
        if len(band_rows) != 2:
            check.fail("macros", f"band {band} has {len(band_rows)} rows, not 2")
            continue
        (_, lower, lower_boxes), (_, upper, upper_boxes) = band_rows
        for member, box, side in upper_boxes:
            if side != "south":
                check.fail("macros", f"{member} in row {upper} faces {side}, away from the channel")
        for member, box, side in lower_boxes:
            if side != "north":
                check.fail("macros", f"{member} in row {lower} faces {side}, away from the channel")
        gap = min(box[1] for _, box, _ in upper_boxes) - max(box[3] for _, box, _ in lower_boxes)
        check.note("macros", f"band {band}: rows {lower} and {upper}, channel {gap:.2f} um")
        if abs(gap - float(settings["channel"])) > 0.5:
            check.fail("macros", f"band {band} channel is {gap:.2f} um, not {settings['channel']}")
        if band == "top" and abs(max(box[3] for _, box, _ in upper_boxes) - core[3]) > TOLERANCE:
            check.fail("macros", f"row {upper} is not flush with the north core edge")
        if band == "bottom" and abs(min(box[1] for _, box, _ in lower_boxes) - core[1]) > TOLERANCE:
            check.fail("macros", f"row {lower} is not flush with the south core edge")

    # three columns, gap columns free of macros over the whole core
    columns = defaultdict(set)
    for band, boxes in row_boxes.values():
        for position, (_, box, _) in enumerate(sorted(boxes, key=lambda entry: entry[1][0])):
            columns[position].add(round(box[0], 3))
    if any(len(xs) != 1 for xs in columns.values()) or len(columns) != 3:
        check.fail("macros", f"columns do not line up: {dict(columns)}")
        return macros, None
    bank_width = macros["0"][2]["width"] if "0" in macros else 0.0
    x0, x1, x2 = (columns[i].pop() for i in range(3))
    if abs(x0 - core[0]) > TOLERANCE or abs(x2 + bank_width - core[2]) > TOLERANCE:
        check.fail("macros", "the outer columns are not flush with the west and east core edges")
    gaps = [(x0 + bank_width, x1), (x1 + bank_width, x2)]
    for west, east in gaps:
        check.note("macros", f"gap column {west:.2f} to {east:.2f} um, {east - west:.2f} um wide")
        if east - west < float(settings["gap_min"]) - TOLERANCE:
            check.fail("macros", f"gap column at {west:.2f} um is under {settings['gap_min']} um")
        for key, (name, component, master) in macros.items():
            box = placed_box(component, master)
            if box[0] < east - TOLERANCE and west < box[2] - TOLERANCE:
                check.fail("macros", f"{name} stands in the gap column at {west:.2f} um")
    for key, (name, component, master) in macros.items():
        box = placed_box(component, master)
        if box[0] < core[0] - TOLERANCE or box[1] < core[1] - TOLERANCE or box[2] > core[2] + TOLERANCE \
                or box[3] > core[3] + TOLERANCE:
            check.fail("macros", f"{name} leaves the core")
    spine = None
    if "top" in [band for band, _ in row_boxes.values()]:
        lowest_top = min(box[1] for band, boxes in row_boxes.values() if band == "top" for _, box, _ in boxes)
        highest_bottom = max(box[3] for band, boxes in row_boxes.values() if band == "bottom" for _, box, _ in boxes)
        spine = (highest_bottom, lowest_top)
    return macros, {"gaps": gaps, "spine": spine}


def check_keepouts(check, layout, settings, masters, macros, core):
    halo = float(settings["macro_halo"])
    keepouts = []
    for name, component, master in macros.values():
        box = placed_box(component, master)
        keepouts.append((name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    inside = outside = 0
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] == "BLOCK" or component["x"] is None:
            continue
        box = placed_box(component, master)
        for macro, area in keepouts:
            if overlaps(box, area):
                inside += 1
                if inside <= 20:
                    check.fail("keep-outs", f"{name} within {halo} um of {macro}")
        if box[0] < core[0] - TOLERANCE or box[1] < core[1] - TOLERANCE or box[2] > core[2] + TOLERANCE \
                or box[3] > core[3] + TOLERANCE:
            outside += 1
            check.fail("keep-outs", f"{name} leaves the core")
    check.note("keep-outs", f"halo {halo} um around {len(keepouts)} macros, {inside} cells inside")


def check_pins(check, layout, settings, geometry):
    die = layout["die"]
    gaps = geometry["gaps"] if geometry else None
    spine = geometry["spine"] if geometry else None
    sides = {
        "west": ("west", None), "east": ("east", None),
        "north_west_gap": ("north", 0), "north_east_gap": ("north", 1),
        "south_west_gap": ("south", 0), "south_east_gap": ("south", 1),
    }
    wanted = {}
    for key, (edge, gap) in sides.items():
        for port in layout["pins"]:
            for pattern in settings.list(f"pins_{key}"):
                if fnmatch.fnmatchcase(port, pattern):
                    if port in wanted and wanted[port] != (edge, gap):
                        check.fail("pins", f"{port} is listed for two sides")
                    wanted[port] = (edge, gap)
    counts = defaultdict(int)
    for port, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if settings["top_layer"] not in pin["layers"]:
                check.fail("pins", f"supply pin {port} is not on {settings['top_layer']}")
            continue
        if port not in wanted:
            check.fail("pins", f"{port} has no side in the settings")
            continue
        if pin["x"] is None:
            check.fail("pins", f"{port} is not placed")
            continue
        edge, gap = wanted[port]
        distances = {"west": abs(pin["x"] - die[0]), "east": abs(die[2] - pin["x"]),
                     "south": abs(pin["y"] - die[1]), "north": abs(die[3] - pin["y"])}
        actual = min(distances, key=distances.get)
        counts[edge] += 1
        if actual != edge:
            check.fail("pins", f"{port} is on the {actual} side, not {edge}")
            continue
        layer = settings["pin_layer_horizontal"] if edge in ("west", "east") else settings["pin_layer_vertical"]
        if pin["layers"] != [layer]:
            check.fail("pins", f"{port} is on {' '.join(pin['layers'])}, not {layer}")
        if edge in ("west", "east") and spine and not spine[0] <= pin["y"] <= spine[1]:
            check.fail("pins", f"{port} at y {pin['y']:.2f} um is off the spine {spine[0]:.2f} to {spine[1]:.2f}")
        if gap is not None and gaps and not gaps[gap][0] <= pin["x"] <= gaps[gap][1]:
            check.fail("pins", f"{port} at x {pin['x']:.2f} um is outside its gap column")
    check.note("pins", ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))


def check_layers(check, layout, settings, via_layers):
    unused = set(settings.list("unused_layers"))
    low, _, high = settings["signal_layers"].partition("-")
    if high != settings["top_layer"] or low not in ("Metal1", "Metal2") or high in unused:
        check.fail("layers", f"signal layers {settings['signal_layers']} are not Metal1 or Metal2 to "
                   f"{settings['top_layer']}")
    allowed = LAYERS[:LAYERS.index(settings["top_layer"]) + 1]
    grid = set(settings.list("grid_layers"))
    for port, pin in layout["pins"].items():
        for layer in pin["layers"]:
            if layer not in allowed:
                check.fail("layers", f"pin {port} on {layer}")
    for net, special in layout["special"].items():
        for layer in special["wires"] - grid:
            check.fail("layers", f"supply net {net} has wires on {layer}, outside the grid layers")
        for via in special["vias"]:
            if via not in via_layers:
                check.fail("layers", f"supply net {net} has via {via}, which no LEF or DEF defines")
            for layer in via_layers.get(via, []):
                if layer in LAYERS and layer not in allowed:
                    check.fail("layers", f"supply net {net} has via {via} to {layer}")
    routed = 0
    for net, data in layout["nets"].items():
        if data["layers"]:
            routed += 1
        for layer in data["layers"] | {layer for via in data["vias"] for layer in via_layers.get(via, [])}:
            if layer in LAYERS and layer not in allowed:
                check.fail("layers", f"net {net} is routed on {layer}")
    check.note("layers", f"signals {settings['signal_layers']}, grid {' '.join(sorted(grid))}, "
               f"{routed} nets routed")


def read_via_layers(layout_path, tech_lef):
    layers = {}
    for path in (tech_lef, layout_path):
        text = Path(path).read_text() if Path(path).exists() else ""
        for name, body in re.findall(r"^VIA\s+(\S+).*?\n(.*?)^\s*END \1", text, re.S | re.M | re.I):
            layers[name] = re.findall(r"LAYER (\S+) ;", body)
        section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
        if section:
            for name, body in re.findall(r"^\s*- (\S+)(.*?);", section.group(1), re.S | re.M):
                found = re.search(r"LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
                layers[name] = list(found.groups()) if found else re.findall(r"RECT (\S+)", body)
    return layers


class Netlist:
    def __init__(self, layout, masters):
        self.components = layout["components"]
        self.masters = masters
        self.port_directions = {port: pin["direction"] for port, pin in layout["pins"].items()}
        self.net_of = {}
        self.pins_of = {}
        for net, data in layout["nets"].items():
            self.pins_of[net] = data["pins"]
            for owner, pin in data["pins"]:
                self.net_of[(owner, pin)] = net

    def direction(self, owner, pin):
        if owner == "PIN":
            return "PORT"
        master = self.masters.get(self.components[owner]["master"], {"pins": {}})
        return master["pins"].get(pin, {}).get("direction", "INPUT")

    def signal_pins(self, inst, direction):
        master = self.masters[self.components[inst]["master"]]
        return [name for name, pin in master["pins"].items()
                if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]

    def transparent(self, inst):
        if inst == "PIN" or inst not in self.components:
            return False
        return len(self.signal_pins(inst, "INPUT")) == 1 and len(self.signal_pins(inst, "OUTPUT")) == 1

    def driver(self, net):
        for owner, pin in self.pins_of.get(net, []):
            if owner == "PIN":
                if self.port_directions.get(pin) == "INPUT":
                    return owner, pin
            elif owner != "PIN" and self.direction(owner, pin) == "OUTPUT":
                return owner, pin
        return None

    def source(self, net):
        """The driver of a net seen through buffers and inverters."""
        for _ in range(256):
            driver = self.driver(net)
            if driver is None or not self.transparent(driver[0]):
                return driver
            net = self.net_of.get((driver[0], self.signal_pins(driver[0], "INPUT")[0]))
        return None

    def loads(self, net):
        """The loads of a net seen through buffers and inverters, with the nets on the way."""
        found, nets = [], [net]
        queue, seen = deque([net]), {net}
        while queue:
            current = queue.popleft()
            for owner, pin in self.pins_of.get(current, []):
                if owner == "PIN":
                    if self.port_directions.get(pin) == "OUTPUT":
                        found.append((owner, pin))
                    continue
                if self.direction(owner, pin) != "INPUT":
                    continue
                if self.transparent(owner):
                    out = self.net_of.get((owner, self.signal_pins(owner, "OUTPUT")[0]))
                    if out and out not in seen:
                        seen.add(out)
                        nets.append(out)
                        queue.append(out)
                else:
                    found.append((owner, pin))
        return found, nets


def check_scan(check, layout, settings, masters):
    netlist = Netlist(layout, masters)
    scan_masters = set(settings.list("scan_masters"))
    plain_masters = set(settings.list("scan_twins")[0::2])
    gates = set(settings.list("clock_gate_masters"))
    clocks = set(settings.list("scan_clocks"))
    depth = int(settings["sync_depth"])
    flops = {name for name, c in layout["components"].items() if c["master"] in scan_masters}
    for name, component in layout["components"].items():
        if component["master"] in plain_masters:
            check.fail("scan", f"{name} is still a {component['master']}")

    # domain of each flop, through buffers and clock gates
    domain = {}
    for flop in flops:
        net = netlist.net_of.get((flop, "CLK"))
        root = None
        for _ in range(64):
            driver = netlist.source(net) if net else None
            if driver is None:
                break
            owner, pin = driver
            if owner == "PIN":
                root = pin
                break
            if layout["components"][owner]["master"] in gates:
                net = netlist.net_of.get((owner, "CLK"))
                continue
            break
        if root not in clocks:
            check.fail("scan", f"{flop} has no scan clock, its clock comes from {root or 'logic'}")
        domain[flop] = root

    # a synchronizer's first stage is fed from another domain, a port or a constant, and feeds a second stage
    def fan_in(net, depth):
        driver = netlist.driver(net) if net else None
        if driver is None:
            return {"none"}
        owner, _ = driver
        if owner == "PIN":
            return {"port"}
        if owner in flops:
            return {domain.get(owner)}
        master = layout["components"][owner]["master"]
        if "tie" in master:
            return {"tie"}
        if depth == 0 or masters[master]["class"] == "BLOCK":
            return set()
        found = set()
        for pin in netlist.signal_pins(owner, "INPUT"):
            found |= fan_in(netlist.net_of.get((owner, pin)), depth - 1)
        return found

    def second_stage(flop):
        q_net = netlist.net_of.get((flop, "Q"))
        found, _ = netlist.loads(q_net) if q_net else ([], [])
        seconds = [load for load, pin in found if pin == "D" and load in flops and domain.get(load) == domain.get(flop)]
        if not seconds:
            return None
        sources = fan_in(netlist.net_of.get((flop, "D")), depth) - {"none", domain.get(flop)}
        return seconds[-1] if sources else None

    # chains from scan_in to scan_out
    ports = sorted((int(re.search(r"\[(\d+)\]", p).group(1)), p) for p in layout["pins"]
                   if re.fullmatch(r"scan_in\[\d+\]", p))
    chained = {}
    lengths = defaultdict(list)
    used = 0
    for index, port in ports:
        net = netlist.net_of.get(("PIN", port))
        order = []
        end = None
        while net:
            found, _ = netlist.loads(net)
            shifts = [owner for owner, pin in found if pin == "SCD" and owner in flops]
            outs = [pin for owner, pin in found if owner == "PIN" and pin.startswith("scan_out")]
            if len(shifts) > 1:
                check.fail("scan", f"chain {index} forks after {order[-1] if order else port}")
                break
            if shifts:
                flop = shifts[0]
                if flop in chained:
                    check.fail("scan", f"{flop} is in chains {chained[flop]} and {index}")
                    break
                chained[flop] = index
                order.append(flop)
                net = netlist.net_of.get((flop, "Q"))
                continue
            end = outs[0] if outs else None
            break
        if not order:
            continue
        used += 1
        if end != f"scan_out[{index}]":
            check.fail("scan", f"chain {index} ends at {end or 'nothing'}, not scan_out[{index}]")
        roots = {domain.get(flop) for flop in order}
        if len(roots) != 1:
            check.fail("scan", f"chain {index} mixes clocks {' '.join(sorted(map(str, roots)))}")
        if len(order) > int(settings["chain_max"]):
            check.fail("scan", f"chain {index} holds {len(order)} flops, over {settings['chain_max']}")
        if second_stage(order[-1]):
            check.fail("scan", f"chain {index} ends on the synchronizer stage {order[-1]}")
        for position, flop in enumerate(order[:-1]):
            second = second_stage(flop)
            if second and order[position + 1] != second:
                check.fail("scan", f"synchronizer stage {flop} shifts into {order[position + 1]}, not {second}")
        lengths[next(iter(roots))].append(len(order))

    missing = flops - set(chained)
    if missing:
        check.fail("scan", f"{len(missing)} flops in no chain, such as {sorted(missing)[0]}")
    for index, port in ports:
        out = f"scan_out[{index}]"
        if any(chain == index for chain in chained.values()) or out not in layout["pins"]:
            continue
        driver = netlist.source(netlist.net_of.get(("PIN", out)))
        if driver is None or driver[0] == "PIN" or "tie" not in layout["components"][driver[0]]["master"]:
            check.fail("scan", f"unused {out} is not tied")

    # scan_en reaches every flop through a buffer tree
    enable_net = netlist.net_of.get(("PIN", "scan_en"))
    found, tree = netlist.loads(enable_net) if enable_net else ([], [])
    enabled = {owner for owner, pin in found if pin == "SCE"}
    if flops - enabled:
        check.fail("scan", f"{len(flops - enabled)} flops take SCE from elsewhere than scan_en")
    limit = int(settings["scan_enable_fanout"])
    widest = max((len([p for p in netlist.pins_of[net] if netlist.direction(*p) == "INPUT"]) for net in tree),
                 default=0)
    if widest > limit:
        check.fail("scan", f"a scan_en net drives {widest} pins, over {limit}")

    for root in sorted(lengths):
        counts = lengths[root]
        check.note("scan", f"{root}: {len(counts)} chains, {sum(counts)} flops, {min(counts)} to {max(counts)} a chain")
    check.note("scan", f"{used} chains of {len(ports)} ports, scan_en tree of {len(tree)} nets, widest {widest}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--config", default=str(ROOT / "flow" / "config.tcl"))
    parser.add_argument("--tcl", action="append", default=[], metavar="COMMAND",
                        help="Tcl command run after the settings, to change one")
    args = parser.parse_args()

    settings = read_settings(args.config, SETTINGS, args.tcl)
    masters = read_lef(lef_paths(settings))
    layout = read_def(args.def_file)
    check = Check()
    core = (layout["die"][0] + float(settings["core_space_x"]), layout["die"][1] + float(settings["core_space_y"]),
            layout["die"][2] - float(settings["core_space_x"]), layout["die"][3] - float(settings["core_space_y"]))

    check_outline(check, layout, settings, masters)
    macros, geometry = check_macros(check, layout, settings, masters, core)
    check_keepouts(check, layout, settings, masters, macros, core)
    check_pins(check, layout, settings, geometry)
    check_layers(check, layout, settings, read_via_layers(args.def_file, settings["tech_lef"]))
    check_scan(check, layout, settings, masters)

    passed = check.report(["outline", "utilization", "macros", "keep-outs", "pins", "layers", "scan"])
    print("floorplan check " + ("passed" if passed else "FAILED"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
