#!/usr/bin/env python3
"""Compare the timing of the layout under the project's constraints and under the stand-alone hand-off SDC."""

import argparse
import sys
from pathlib import Path


def read_timing(path):
    words = Path(path).read_text().split()
    fields = dict(zip(words[0::2], words[1::2]))
    for key in ("mode", "corner", "setup", "hold"):
        if key not in fields:
            raise ValueError(f"{path}: no {key}")
    return fields


def constraint_lines(path):
    lines = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            lines.add(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=2, action="append", default=[], metavar=("PROJECT", "HANDOFF"),
                        help="worst slack files of one mode and corner")
    parser.add_argument("--written", nargs=2, action="append", default=[], metavar=("PROJECT", "HANDOFF"),
                        help="the constraints as the timer wrote them back, which must be the same")
    parser.add_argument("--tolerance", type=float, default=0.005, help="largest slack difference in ns")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    rows = []
    problems = []
    for project_path, handoff_path in args.pair:
        try:
            project, handoff = read_timing(project_path), read_timing(handoff_path)
        except (OSError, ValueError) as error:
            problems.append(str(error))
            continue
        if (project["mode"], project["corner"]) != (handoff["mode"], handoff["corner"]):
            problems.append(f"{project_path} and {handoff_path} are of different modes or corners")
            continue
        for check in ("setup", "hold"):
            before, after = float(project[check]), float(handoff[check])
            verdict = "ok" if abs(after - before) <= args.tolerance else "FAIL"
            rows.append(f"{project['mode']:<6} {project['corner']:<16} {check:<6} {before:9.4f} {after:9.4f} {after - before:+8.4f}  {verdict}")
            if verdict != "ok":
                problems.append(f"{project['mode']} {project['corner']} {check}: {before:.4f} ns under the project's SDC, "
                                f"{after:.4f} ns under the hand-off SDC")
    written = []
    for project_path, handoff_path in args.written:
        try:
            project, handoff = constraint_lines(project_path), constraint_lines(handoff_path)
        except OSError as error:
            problems.append(str(error))
            continue
        if not project:
            problems.append(f"{project_path}: no constraints")
            continue
        missing, extra = sorted(project - handoff), sorted(handoff - project)
        written.append(f"{Path(project_path).name}: {len(project)} commands, {len(missing)} missing from and "
                       f"{len(extra)} extra in {Path(handoff_path).name}")
        for line in missing[:5]:
            problems.append(f"only under the project's SDC: {line[:160]}")
        for line in extra[:5]:
            problems.append(f"only under the hand-off SDC: {line[:160]}")
        if missing or extra:
            problems.append(f"{Path(handoff_path).name}: the timer holds other constraints than under the project's SDC")

    lines = [
        "Worst slack of the final layout under the project's SDC and under the stand-alone hand-off SDC, in ns,",
        f"with the views' netlist and SPEF of each corner. Tolerance {args.tolerance:.4f} ns.",
        "",
        f"{'mode':<6} {'corner':<16} {'check':<6} {'project':>9} {'hand-off':>9} {'diff':>8}",
    ] + rows + [""] + ["constraints as the timer writes them back:"] + [f"  {line}" for line in written]
    lines += [""] + [f"problem: {problem}" for problem in problems]
    passed = not problems and rows and len(written) == len(args.written)
    lines.append(f"check_sdc_views: {'PASS' if passed else 'FAIL'}, {len(rows)} slacks compared")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
