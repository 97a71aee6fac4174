#!/usr/bin/env python3
import argparse
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def drop_output_port(text, top, port):
    header = re.search(rf'\bmodule\s+\\?{re.escape(top)}\s*\((.*?)\)\s*;', text, re.S)
    if not header:
        raise ValueError(f"module {top} not found in the netlist")
    ports = [name.strip() for name in header.group(1).split(",") if name.strip() != port]
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    declaration = re.compile(rf'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;', re.M)
    text, count = declaration.subn(rf'\1wire\2{port};', text, count=1)
    if count != 1:
        raise ValueError(f"output {port} not declared in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference-command", required=True)
    parser.add_argument("--checker", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--scan-enable")
    parser.add_argument("--scan-output", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    args = parser.parse_args()

    # eqcheck refuses a path through a link and inputs in its own folder
    out = args.out.resolve()
    inputs = out / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    libs = [str(Path(lib).resolve()) for lib in args.lib]

    reference = shlex.split(args.reference_command) + ["--top", args.top, "-o", str(inputs / "ref.v"),
                                                       "--findings", str(inputs / "findings.txt")]
    for lib in libs:
        reference += ["--lib", lib]
    for port in args.scan_output:
        reference += ["--remove-port", port]
    reference += [str(Path(source).resolve()) for source in args.rtl]
    result = subprocess.run(reference)
    if result.returncode != 0:
        print(f"eq_job: the reference was not written (exit {result.returncode})", file=sys.stderr)
        return 1

    netlist = Path(args.netlist).read_text()
    for port in args.scan_output:
        netlist = drop_output_port(netlist, args.top, port)
    (inputs / "net.v").write_text(netlist)
    if args.stages:
        shutil.copytree(args.stages, inputs / "stages")

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    # with several clocks the glitch and crossing guards cannot be kept, so they are left to the
    # sign-off's crossing check
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.scan_enable:
        lines.append(f"constants: {{{args.scan_enable}: 0}}")
    if args.stages:
        lines.append("hints: ['in/stages']")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eq.log'",
    ]
    (out / "job.yaml").write_text("\n".join(lines) + "\n")

    with open(out / "run.log", "w") as log:
        result = subprocess.run(shlex.split(args.checker) + ["--config", "job.yaml"], cwd=out,
                                stdout=log, stderr=subprocess.STDOUT)
    verdicts = [line for line in (out / "run.log").read_text().splitlines() if "Verdict:" in line]
    verdict = verdicts[-1].split("Verdict:", 1)[1].strip() if verdicts else "no verdict"
    (out / "verdict.txt").write_text(f"{verdict}\n")
    print(f"equivalence: exit {result.returncode}: {verdict}")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
