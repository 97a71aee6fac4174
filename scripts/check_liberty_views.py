#!/usr/bin/env python3
"""Compare the setup and clock-to-output arcs of the block's timing models with the router's timing of the same ports."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*\(((?:[^()"]|"[^"]*")*)\)\s*;|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?", text)]


def read_model(path, top):
    """Templates and the top cell's pins: {pin: [timing group {attribute: value, "tables": {name: table}}]}."""
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    templates = {}
    pins = {}
    stack = []
    for match in TOKEN.finditer(text):
        group, argument, closer, complex_name, complex_value, name, value = match.groups()
        if closer:
            if stack:
                stack.pop()
            continue
        if group:
            entry = {"group": group, "name": argument.strip().strip('"'), "attributes": {}, "tables": {}}
            parent = stack[-1] if stack else None
            if group == "lu_table_template":
                templates[entry["name"]] = entry
            elif group == "cell" and entry["name"] != top:
                entry["skip"] = True
            elif group == "pin" and parent and parent["group"] in ("cell", "bus") and not parent.get("skip"):
                pins[entry["name"]] = entry["timing"] = []
            elif group == "timing" and parent and "timing" in parent:
                parent["timing"].append(entry)
            elif parent and parent["group"] == "timing":
                parent["tables"][group] = entry
            if parent and parent.get("skip"):
                entry["skip"] = True
            stack.append(entry)
            continue
        if not stack:
            continue
        if complex_name in ("values", "index_1", "index_2"):
            stack[-1]["attributes"][complex_name] = numbers(complex_value)
        elif name:
            stack[-1]["attributes"][name] = value.strip('"')
    return templates, pins


def interpolate(axis, values, point):
    """Linear interpolation on one axis, extrapolated from the end segments."""
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    weight = (point - low) / (high - low)
    return values[index] + weight * (values[index + 1] - values[index])


def evaluate(table, templates, variables):
    template = templates.get(table["name"], {"attributes": {}})
    values = table["attributes"].get("values", [])
    axes = []
    for number in (1, 2):
        variable = template["attributes"].get(f"variable_{number}")
        if variable is None:
            break
        axis = table["attributes"].get(f"index_{number}") or template["attributes"].get(f"index_{number}")
        axes.append((axis, variables[variable]))
    if not axes:
        return values[0]
    if len(axes) == 1:
        return interpolate(axes[0][0], values, axes[0][1])
    (rows, row_point), (columns, column_point) = axes
    width = len(columns)
    column_values = [interpolate(columns, values[row * width:(row + 1) * width], column_point) for row in range(len(rows))]
    return interpolate(rows, column_values, row_point)


def read_samples(path):
    header = None
    samples = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "corner":
            header = dict(zip(words[0::2], words[1::2]))
            continue
        samples.append(words)
    return header, samples


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="chirk_aes")
    parser.add_argument("--model", action="append", required=True, help="Liberty model, in the order of --samples")
    parser.add_argument("--samples", action="append", required=True, help="the router's timing of the sample ports")
    parser.add_argument("--tolerance", type=float, default=0.05, help="largest difference in ns")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if len(args.model) != len(args.samples):
        parser.error("give one --samples file for each --model")

    rows = []
    problems = []
    for model_path, samples_path in zip(args.model, args.samples):
        for path in (model_path, samples_path):
            if not Path(path).is_file():
                problems.append(f"{path}: missing")
        if problems:
            continue
        templates, pins = read_model(model_path, args.top)
        header, samples = read_samples(samples_path)
        if not header or "load" not in header:
            problems.append(f"{samples_path}: no corner and load line")
            continue
        if not pins:
            problems.append(f"{model_path}: no pins of cell {args.top}")
            continue
        corner = header["corner"]
        derate = float(header.get("late_derate", "nan"))
        if derate != derate:
            problems.append(f"{samples_path}: no late_derate in the corner line")
            continue
        variables = {
            "related_pin_transition": 0.0,
            "constrained_pin_transition": 0.0,
            "input_net_transition": 0.0,
            "total_output_net_capacitance": float(header["load"]),
        }
        if not samples:
            problems.append(f"{samples_path}: no sample ports")
        for words in samples:
            port, edge = words[0], words[1]
            if words[2] == "none" or len(words) < 6:
                problems.append(f"{corner} {port} {edge}: the router found no timed path")
                continue
            kind, clock, flow = words[2], words[3], float(words[4])
            if kind == "setup":
                types, table = ("setup_rising",), f"{edge}_constraint"
            else:
                types, table = ("rising_edge",), f"cell_{edge}"
            groups = [group for group in pins.get(port, []) if group["attributes"].get("related_pin") == clock
                      and group["attributes"].get("timing_type") in types and "sdf_cond" not in group["attributes"]
                      and table in group["tables"]]
            if not groups:
                problems.append(f"{corner} {port} {edge}: the model has no {types[0]} {table} arc from {clock}")
                continue
            model = max(evaluate(group["tables"][table], templates, variables) for group in groups)
            if kind == "clock_to_output":
                model *= derate
            difference = model - flow
            verdict = "ok" if abs(difference) <= args.tolerance else "FAIL"
            rows.append(f"{corner:<16} {port:<14} {edge:<4} {kind:<15} {clock:<8} {model:8.3f} {flow:8.3f} {difference:+7.3f}  {verdict}")
            if verdict != "ok":
                problems.append(f"{corner} {port} {edge} {kind}: model {model:.3f} ns, router {flow:.3f} ns")

    lines = [
        "Timing models against the router's timing of the same ports, in ns.",
        "Setup counts back from the capturing edge at the clock port, clock to output on from the launching",
        "edge; both without clock uncertainty, at zero input transition and the SDC's output load.",
        "The model's delay arcs carry no on-chip derate, and its setup arcs carry the derate of the paths",
        "inside, so the clock-to-output arcs are compared after the SDC's late cell derate.",
        f"Tolerance {args.tolerance:.3f} ns.",
        "",
        f"{'corner':<16} {'port':<14} {'edge':<4} {'arc':<15} {'clock':<8} {'model':>8} {'router':>8} {'diff':>7}",
    ] + rows
    if rows:
        worst = max(rows, key=lambda row: abs(float(row.split()[-2])))
        lines += ["", f"largest difference: {' '.join(worst.split()[:4])} {worst.split()[-2]} ns"]
    lines += [""] + [f"problem: {problem}" for problem in problems]
    lines.append(f"check_liberty_views: {'FAIL' if problems or not rows else 'PASS'}, {len(rows)} arcs compared")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-len(problems) - 3:]))
    return 1 if problems or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
