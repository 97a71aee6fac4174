#!/usr/bin/env python3
"""Check the hand-off views of the final layout against the top's ports, and list them with checksums."""

import argparse
import fnmatch
import hashlib
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+?);")
LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^()]*)\)\s*([{;])|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
LEF_DIRECTION = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_groups", "set_clock_latency", "set_clock_transition",
    "set_clock_uncertainty", "set_propagated_clock", "set_timing_derate", "set_case_analysis", "set_logic_zero",
    "set_logic_one", "set_disable_timing", "set_driving_cell", "set_input_transition", "set_load", "set_input_delay",
    "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "group_path",
    "set_max_transition", "set_max_fanout", "set_max_capacitance", "set_sense", "set_data_check", "current_design",
    "set_units",
}


class Problems(list):
    def add(self, path, text):
        self.append(f"{path}: {text}")


def top_ports(netlist, top):
    """Port name -> direction, with buses split into bits, from the top module's declarations."""
    ports = {}
    inside = False
    with open(netlist) as lines:
        for line in lines:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = DECLARATION.match(line)
            if not match:
                continue
            direction, high, low, names = match.groups()
            for name in (name.strip() for name in names.split(",")):
                if high is None:
                    ports[name] = direction
                    continue
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
    return ports


def die_size(def_path):
    """Width and height of the DEF's die in microns."""
    units = None
    with open(def_path) as lines:
        for line in lines:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and units:
                x1, y1, x2, y2 = (int(value) for value in match.groups())
                return (x2 - x1) / units, (y2 - y1) / units
            if line.startswith("COMPONENTS"):
                break
    return None


def read_liberty(path):
    """The cells of a Liberty file: {cell: {pin: {"direction", "timing": [{attribute: value}], "pg"}}}."""
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    cells = {}
    stack = []
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, opener, closer, name, value = match.groups()
        if closer:
            if stack:
                stack.pop()
            continue
        if group and opener == "{":
            argument = argument.strip().strip('"')
            entry = {"group": group, "name": argument, "attributes": {}}
            parent = stack[-1] if stack else None
            if group == "cell":
                entry["pins"] = cells.setdefault(argument, {})
            elif group in ("pin", "pg_pin") and parent is not None:
                cell = next((item for item in reversed(stack) if item["group"] == "cell"), None)
                if cell is not None:
                    bus = parent["attributes"] if parent["group"] == "bus" else {}
                    entry["attributes"] = {"direction": bus.get("direction", "")}
                    entry["timing"] = []
                    entry["pg"] = group == "pg_pin"
                    cell["pins"][argument] = entry
            elif group == "timing" and parent is not None and "timing" in parent:
                parent["timing"].append(entry["attributes"])
            stack.append(entry)
            continue
        if name and stack:
            stack[-1]["attributes"][name] = value.strip('"')
    for pins in cells.values():
        for pin in pins.values():
            pin["direction"] = pin["attributes"].get("direction", "")
    return cells


def read_lef(path, top):
    """The top macro of a LEF: size, pins with their direction, use and shapes, and obstruction layers."""
    macro = None
    pin = None
    section = None
    layer = None
    for raw in Path(path).read_text().splitlines():
        words = raw.replace(";", " ").split()
        if not words or words[0] == "#":
            continue
        keyword = words[0]
        if macro is None:
            if keyword == "MACRO" and words[1:2] == [top]:
                macro = {"size": None, "class": None, "pins": {}, "obstructions": {}}
            continue
        if keyword == "END" and words[1:2] == [top] and pin is None:
            break
        if pin is not None:
            if keyword == "END" and words[1:2] == [pin["name"]]:
                pin = None
            elif keyword == "DIRECTION":
                pin["direction"] = LEF_DIRECTION.get(words[1], words[1].lower())
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON") and layer:
                pin["shapes"].setdefault(layer, 0)
                pin["shapes"][layer] += 1
            continue
        if section == "OBS":
            if keyword == "END":
                section = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON") and layer:
                macro["obstructions"][layer] = macro["obstructions"].get(layer, 0) + 1
            continue
        if keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "CLASS":
            macro["class"] = words[1]
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": {}}
            macro["pins"][words[1]] = pin
            layer = None
        elif keyword == "OBS":
            section = "OBS"
            layer = None
    return macro


def check_lef(path, top, ports, die, problems, figures):
    macro = read_lef(path, top)
    if macro is None:
        problems.add(path, f"no MACRO {top}")
        return
    if macro["class"] != "BLOCK":
        problems.add(path, f"class {macro['class']}, not BLOCK")
    if die and (macro["size"] is None or any(abs(a - b) > 0.001 for a, b in zip(macro["size"], die))):
        problems.add(path, f"size {macro['size']} is not the die's {die}")
    supplies = {pin["use"] for pin in macro["pins"].values() if pin["use"] in ("POWER", "GROUND") and pin["shapes"]}
    for use in ("POWER", "GROUND"):
        if use not in supplies:
            problems.add(path, f"no {use.lower()} pin with a shape")
    for name, direction in sorted(ports.items()):
        pin = macro["pins"].get(name)
        if pin is None:
            problems.add(path, f"no pin {name}")
        elif pin["direction"] != direction:
            problems.add(path, f"pin {name} is {pin['direction'] or 'without direction'}, not {direction}")
        elif not pin["shapes"]:
            problems.add(path, f"pin {name} has no shape on a layer")
    for name, pin in sorted(macro["pins"].items()):
        if name not in ports and pin["use"] not in ("POWER", "GROUND"):
            problems.add(path, f"pin {name} is not a port of {top}")
    if not macro["obstructions"]:
        problems.add(path, "no obstructions")
    layers = {}
    for name, pin in macro["pins"].items():
        if name in ports:
            for layer in pin["shapes"]:
                layers[layer] = layers.get(layer, 0) + 1
    figures.append(f"{path}: {len(macro['pins'])} pins ({len(ports)} signal, {len(macro['pins']) - len(ports)} supply), "
                   f"size {macro['size'][0]} x {macro['size'][1]} um, "
                   f"signal pins on {', '.join(f'{layer} {count}' for layer, count in sorted(layers.items()))}, "
                   f"obstructions on {', '.join(sorted(macro['obstructions']))}")


def check_liberty(path, top, ports, timed, clock, problems, figures):
    cells = read_liberty(path)
    if top not in cells:
        problems.add(path, f"no cell {top}")
        return
    pins = {name: pin for name, pin in cells[top].items() if not pin["pg"]}
    for name, direction in sorted(ports.items()):
        if name not in pins:
            problems.add(path, f"no pin {name}")
        elif pins[name]["direction"] != direction:
            problems.add(path, f"pin {name} is {pins[name]['direction'] or 'without direction'}, not {direction}")
    for name in sorted(set(pins) - set(ports)):
        problems.add(path, f"pin {name} is not a port of {top}")
    counts = {}
    for name, pin in pins.items():
        for arc in pin["timing"]:
            kind = arc.get("timing_type", "combinational")
            counts[kind] = counts.get(kind, 0) + 1
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in timed) or name not in ports:
            continue
        kinds = {arc.get("timing_type", "combinational") for arc in pin["timing"] if arc.get("related_pin") == clock}
        if ports[name] == "input":
            for check in ("setup", "hold"):
                if not kinds & {f"{check}_rising", f"{check}_falling"}:
                    problems.add(path, f"input {name} has no {check} arc against {clock}")
        elif not kinds & {"rising_edge", "falling_edge"}:
            problems.add(path, f"output {name} has no clock-to-output arc from {clock}")
    untimed = sorted(name for name in ports if name in pins and not pins[name]["timing"])
    figures.append(f"{path}: {sum(counts.values())} arcs ({', '.join(f'{kind} {count}' for kind, count in sorted(counts.items()))}); "
                   f"{len(untimed)} ports without an arc" + (f" ({compress(untimed)})" if untimed else ""))


def compress(names):
    """Bus bits folded into NAME[*] for a short listing."""
    folded = []
    for name in names:
        base = re.sub(r"\[\d+\]$", "[*]", name)
        if base not in folded:
            folded.append(base)
    return ", ".join(folded)


def check_spef(path, top, ports, problems, figures):
    design = None
    nets = 0
    spef_ports = {}
    section = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                nets += 1
                section = None
            elif section == "ports":
                words = line.split()
                if len(words) == 2 and not words[0].startswith("*"):
                    spef_ports[words[0]] = words[1]
                elif words:
                    section = None
    if design != top:
        problems.add(path, f"design {design}, not {top}")
    if nets == 0:
        problems.add(path, "no net")
    letters = {"input": "I", "output": "O", "inout": "B"}
    missing = sorted(name for name in ports if spef_ports.get(name) != letters[ports[name]])
    if missing:
        problems.add(path, f"{len(missing)} ports missing or of another direction in *PORTS ({compress(missing)})")
    figures.append(f"{path}: {nets} nets, {len(spef_ports)} ports")


def check_gds(path, top, problems):
    data = Path(path).read_bytes()
    name = top.encode() + (b"\0" if len(top) % 2 else b"")
    if not data.startswith(b"\x00\x06\x00\x02"):
        problems.add(path, "not a GDSII stream")
    elif (len(name) + 4).to_bytes(2, "big") + b"\x06\x06" + name not in data:
        problems.add(path, f"no structure {top}")


def check_sdc(path, problems):
    """A stand-alone SDC: plain SDC commands only, with a clock."""
    text = Path(path).read_text()
    if "create_clock" not in text:
        problems.add(path, "creates no clock")
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] not in SDC_COMMANDS:
            problems.add(path, f"line {number}: not a plain SDC command: {words[0]}")
        elif re.search(r"\[\s*(expr|set|source|proc)\b", line):
            problems.add(path, f"line {number}: a Tcl computation in an argument")


def describe(path, top, role, estimates):
    stem = Path(path).stem
    detail = stem[len(top) + 1:] if stem.startswith(top + "_") else ""
    estimate = "; ESTIMATE: " + estimates[Path(path).name] if Path(path).name in estimates else ""
    return {
        "gds": "layout, GDSII stream",
        "netlist": "final netlist, fill cells left out",
        "lef": "abstract: size, pins on their layers, obstructions, antenna values",
        "liberty": f"timing model at {detail}, functional mode",
        "spef": f"parasitics at {detail}",
        "sdc": f"constraints of the {detail} mode, stand-alone, resolved on this layout",
        "report": {"sdc_check": "worst slack under the hand-off SDC against the project's SDC",
                   "liberty_check": "timing models against the router's timing of sample ports",
                   "cell_audit": "cell audit of the final netlist, DEF and GDS"}.get(stem, "report"),
    }[role] + estimate


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="chirk_aes")
    parser.add_argument("--netlist", required=True, help="netlist whose top module gives the port list")
    parser.add_argument("--def", dest="def_path", help="layout whose die the abstract must match")
    parser.add_argument("--lef")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--spef", action="append", default=[])
    parser.add_argument("--gds")
    parser.add_argument("--sdc", action="append", default=[])
    parser.add_argument("--timed", action="append", default=[], help="ports that need arcs against --clock")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--report", action="append", default=[], help="a report that must end in PASS")
    parser.add_argument("--estimate", action="append", default=[], help="file name of a view that rests on estimates")
    parser.add_argument("--manifest", help="list of the views with checksums, written when every check passes")
    args = parser.parse_args()
    timed = args.timed or ["din_*", "dout_*"]

    problems = Problems()
    figures = []
    roles = [(args.netlist, "netlist"), (args.lef, "lef"), (args.gds, "gds")]
    roles += [(path, "liberty") for path in args.liberty] + [(path, "spef") for path in args.spef]
    roles += [(path, "sdc") for path in args.sdc] + [(path, "report") for path in args.report]
    roles = [(path, role) for path, role in roles if path]
    present = set()
    for path, role in roles:
        if not Path(path).is_file():
            problems.add(path, "missing")
        elif Path(path).stat().st_size == 0:
            problems.add(path, "empty")
        else:
            present.add(path)

    ports = top_ports(args.netlist, args.top) if args.netlist in present else {}
    if args.netlist in present and not ports:
        problems.add(args.netlist, f"no ports of module {args.top}")
    die = die_size(args.def_path) if args.def_path else None
    if args.def_path and die is None:
        problems.add(args.def_path, "no DIEAREA")
    if ports:
        if args.lef in present:
            check_lef(args.lef, args.top, ports, die, problems, figures)
        for path in args.liberty:
            if path in present:
                check_liberty(path, args.top, ports, timed, args.clock, problems, figures)
        for path in args.spef:
            if path in present:
                check_spef(path, args.top, ports, problems, figures)
    if args.gds in present:
        check_gds(args.gds, args.top, problems)
    for path in args.sdc:
        if path in present:
            check_sdc(path, problems)
    for path in args.report:
        if path in present:
            last = Path(path).read_text().strip().splitlines()[-1]
            if not re.search(r"\bPASS\b", last):
                problems.add(path, f"does not end in PASS: {last[:120]}")
    reasons = {
        "spef": "parasitics from the kit's one rule set, scaled to the corner",
        "lib": "timed on parasitics scaled from the kit's one rule set",
    }
    estimates = {}
    for name in args.estimate:
        reason = reasons.get(Path(name).suffix.lstrip("."), "rests on estimates")
        if name.endswith(".lib") and "fast" in name:
            reason += ", SRAMs by the kit's -55 C view in place of -40 C"
        estimates[name] = reason
    named = {Path(path).name for path, role in roles}
    for name in sorted(set(estimates) - named):
        problems.add(name, "named as an estimate but not a view")

    for line in figures:
        print(line)
    if problems:
        for line in problems:
            print(f"check_views: {line}")
        print(f"check_views: FAIL, {len(problems)} problems")
        return 1

    if args.manifest:
        folder = Path(args.manifest).resolve().parent
        rows = []
        for path, role in roles:
            digest = hashlib.sha256(Path(path).read_bytes()).hexdigest()
            name = Path(path).resolve()
            name = name.relative_to(folder) if name.is_relative_to(folder) else name
            rows.append(f"{str(name):<34} {digest}  {describe(path, args.top, role, estimates)}")
        Path(args.manifest).write_text("\n".join(rows) + "\n")
    print(f"check_views: PASS, {len(roles)} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
