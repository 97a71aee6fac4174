#!/usr/bin/env python3
"""Utilization of a placed or routed layout, measured on the die's core with the macros counted."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap)_")


class Settings(dict):
    """The flow's Tcl settings as strings, with their Tcl list items kept apart."""

    def __init__(self):
        super().__init__()
        self.items_of = {}

    def list(self, name):
        return self.items_of[name]


def read_settings(config, names, commands=()):
    """Source the flow's Tcl settings, run the given Tcl commands and return the named variables."""
    script = [f"source {{{config}}}"]
    script.extend(commands)
    for name in names:
        script.append("if {[catch {join [set NAME] \\x1f} items]} {set items {}}".replace("NAME", name))
        script.append('puts "NAME\\x1e[string map {\\n { }} [set NAME]]\\x1e$items"'.replace("NAME", name))
    result = subprocess.run(["tclsh"], input="\n".join(script), capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"cannot read the settings in {config}: {result.stderr.strip()}")
    settings = Settings()
    for line in result.stdout.split("\n"):
        if not line:
            continue
        name, raw, items = line.split("\x1e")
        settings[name] = raw.strip()
        settings.items_of[name] = items.split("\x1f") if items else []
    return settings


def read_lef(paths):
    """Size, class and signal pins of every macro in the LEF files."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                rects = [tuple(map(float, r)) for r in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
                pins[pin_name] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters


def statements(section):
    """The statements of a DEF section, each without its leading dash and closing semicolon."""
    for chunk in re.split(r";\s*\n", section):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].strip()


def read_def(path):
    text = Path(path).read_text()
    layout = {"units": 1000.0, "components": {}, "pins": {}, "nets": {}, "special": {}, "blockages": []}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        layout["units"] = float(units.group(1))
    scale = layout["units"]
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout["die"] = tuple(int(value) / scale for value in die.groups())

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    for item in statements(section("COMPONENTS")):
        words = item.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        layout["components"][words[0]] = {
            "master": words[1],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    for item in statements(section("PINS")):
        words = item.split()
        direction = re.search(r"DIRECTION\s+(\w+)", item)
        use = re.search(r"USE\s+(\w+)", item)
        layers = re.findall(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        place = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        layout["pins"][words[0]] = {
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
            "layers": sorted({layer[0] for layer in layers}),
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }

    for item in statements(section("NETS")):
        name = item.split()[0]
        connections, _, routing = item.partition(" + ")
        pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
        layout["nets"][name] = {
            "pins": pairs,
            "layers": set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", routing)),
            "vias": set(re.findall(r"\)\s+(?!NEW\b|RECT\b|MASK\b|VIRTUAL\b)([A-Za-z]\w*)", routing)),
        }

    layout["routed"] = any(net["layers"] for net in layout["nets"].values())

    for item in statements(section("SPECIALNETS")):
        name = item.split()[0]
        wires = set()
        vias = set()
        for layer, rest in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+([^\n]*)", item):
            if re.search(r"\)\s*\(", rest):
                wires.add(layer)
            else:
                via = re.search(r"\)\s+(\S+)\s*$", rest.strip())
                if via:
                    vias.add(via.group(1))
        layout["special"][name] = {"wires": wires, "vias": vias}

    for item in statements(section("BLOCKAGES")):
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        density = re.search(r"PARTIAL\s+([\d.]+)", item)
        if rect:
            layout["blockages"].append({
                "rect": tuple(int(value) / scale for value in rect.groups()),
                "density": float(density.group(1)) if density else None,
                "placement": item.startswith("PLACEMENT"),
            })
    return layout


def placed_box(component, master):
    """The outline of a placed instance in microns."""
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def lef_paths(settings):
    kit = settings["kit"]
    masters = settings.list("macro_masters")
    return [f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + [f"{kit}/sg13g2_sram/lef/{m}.lef" for m in masters]


def core_box(layout, settings):
    die = layout["die"]
    margin_x = float(settings["core_space_x"])
    margin_y = float(settings["core_space_y"])
    return (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)


def measure(layout, masters, settings):
    core = core_box(layout, settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0
    cell_area = macro_area = 0.0
    missing = set()
    for component in layout["components"].values():
        master = masters.get(component["master"])
        if master is None:
            missing.add(component["master"])
            continue
        if PHYSICAL_ONLY.match(component["master"]):
            continue
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macros += 1
            macro_area += area
        else:
            cells += 1
            cell_area += area
    if missing:
        raise SystemExit(f"no LEF view of {', '.join(sorted(missing))}")
    return {
        "die": layout["die"],
        "core": core,
        "core_area": core_area,
        "cells": cells,
        "cell_area": cell_area,
        "macros": macros,
        "macro_area": macro_area,
        "utilization": 100.0 * (cell_area + macro_area) / core_area,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--config", default=str(ROOT / "flow" / "config.tcl"))
    parser.add_argument("--max", type=float, help="fail above this utilization in percent")
    args = parser.parse_args()

    settings = read_settings(args.config, ["kit", "macro_masters", "core_space_x", "core_space_y"])
    masters = read_lef(lef_paths(settings))
    result = measure(read_def(args.def_file), masters, settings)
    die, core = result["die"], result["core"]
    print(f"die          {die[2] - die[0]:9.2f} x {die[3] - die[1]:8.2f} um")
    print(f"core         {core[2] - core[0]:9.2f} x {core[3] - core[1]:8.2f} um  {result['core_area']:10.0f} um2")
    print(f"macros       {result['macros']:9d}              {result['macro_area']:10.0f} um2")
    print(f"cells        {result['cells']:9d}              {result['cell_area']:10.0f} um2")
    print(f"utilization  {result['utilization']:9.2f} %")
    if args.max is not None and result["utilization"] > args.max:
        print(f"FAIL: utilization {result['utilization']:.2f} % is over {args.max:.2f} %")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
