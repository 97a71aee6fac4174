#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

UNITS = [
    ("lanes", ("u_lane[",)),
    ("state", ("u_state.",)),
    ("seq", ("u_seq.",)),
    ("keystore", ("u_keystore.",)),
    ("din", ("u_din.",)),
    ("dout/check", ("u_dout.", "u_check.")),
    ("entropy", ("u_entropy.",)),
    ("regs", ("u_regs.",)),
]
MADE_UP = re.compile(r'^_\d+_$')
CELL = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')


def read_cell_kinds(paths):
    kinds = {}
    for path in paths:
        text = Path(path).read_text()
        headers = list(CELL.finditer(text))
        for index, header in enumerate(headers):
            end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
            body = text[header.end():end]
            area = re.search(r'\barea\s*:\s*([\d.]+)', body)
            kinds[header.group(1)] = {
                "area": float(area.group(1)) if area else 0.0,
                "flop": re.search(r'\bff\s*\(', body) is not None,
                "gate": "clock_gating_integrated_cell" in body,
                "macro": "memory" in body or re.search(r'\bbus\s*\(', body) is not None,
            }
    return kinds


def unit_of(name):
    for unit, prefixes in UNITS:
        if name.startswith(prefixes):
            return unit
    return "top"


def attribute(module, types):
    cells = module["cells"]
    readers = defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions") or types.get(cell["type"], {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "input":
                for bit in bits:
                    readers[bit].append(name)
    port_bits = {bit for port in module["ports"].values() if port["direction"] != "input"
                 for bit in port["bits"]}

    # logic that synthesis made belongs to the unit whose named cells it feeds
    owners = {}
    for start in cells:
        if start in owners or not MADE_UP.match(start):
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in owners:
                continue
            cell = cells[name]
            directions = cell.get("port_directions") or types.get(cell["type"], {})
            outputs = [bit for pin, bits in cell["connections"].items()
                       if directions.get(pin) == "output" for bit in bits]
            pending = [reader for bit in outputs for reader in readers.get(bit, [])
                       if MADE_UP.match(reader) and reader not in owners]
            if pending and not expanded:
                stack.append((name, True))
                stack.extend((reader, False) for reader in pending)
                continue
            found = set()
            for bit in outputs:
                if bit in port_bits:
                    found.add("top")
                for reader in readers.get(bit, []):
                    found |= owners.get(reader, set()) if MADE_UP.match(reader) else {unit_of(reader)}
            owners[name] = found
    return owners


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flat netlist as JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.netlist).read_text())
    modules = design["modules"]
    types = {name: {pin: port["direction"] for pin, port in module["ports"].items()}
             for name, module in modules.items()}
    top = modules[args.top]
    kinds = read_cell_kinds(args.liberty)
    missing = sorted({cell["type"] for cell in top["cells"].values()} - kinds.keys())
    if missing:
        print(f"cell_counts: no Liberty for {' '.join(missing)}", file=sys.stderr)
        return 1

    owners = attribute(top, types)
    rows = defaultdict(lambda: defaultdict(float))
    for name, cell in top["cells"].items():
        if MADE_UP.match(name):
            found = owners[name]
            unit = next(iter(found)) if len(found) == 1 else ("unread" if not found else "shared")
        else:
            unit = unit_of(name)
        kind = kinds[cell["type"]]
        row = rows[unit]
        if kind["macro"]:
            row["macros"] += 1
            row["macro area"] += kind["area"]
            continue
        row["cells"] += 1
        row["area"] += kind["area"]
        row["flops"] += kind["flop"]
        row["clock gates"] += kind["gate"]

    order = [unit for unit, _ in UNITS] + ["top", "shared", "unread"]
    columns = ["cells", "flops", "clock gates", "area", "macros", "macro area"]
    lines = [f"{'unit':<12}" + "".join(f"{column:>14}" for column in columns)]
    total = defaultdict(float)
    for unit in order:
        if unit not in rows:
            continue
        for column in columns:
            total[column] += rows[unit][column]
        lines.append(f"{unit:<12}" + "".join(
            f"{rows[unit][column]:>14.1f}" if "area" in column else f"{int(rows[unit][column]):>14d}"
            for column in columns))
    lines.append(f"{'total':<12}" + "".join(
        f"{total[column]:>14.1f}" if "area" in column else f"{int(total[column]):>14d}" for column in columns))
    lines.append("")
    lines.append("Areas are in um2 from the slow Liberty. Cells that synthesis made count for the unit whose")
    lines.append("named cells they feed; shared cells feed several units.")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
