#!/usr/bin/env python3
"""Flip every flip-flop and clock gate of both control copies in a netlist, judged as on the RTL.

The targets are the state elements that scripts/check_copies.py pairs between set A and set B and
that scripts/fault_targets.py lists as control. The campaign exits with 1 on a block that leaves
wrong without dout_fault, on a lost block, on a faulted block without an alarm, on a run that cannot
run, and on an element it cannot place. From ID version 2 on, an alarm that leaves ALARM_CAUSE 0 at
the end of the run fails too.
"""

import argparse
import collections
import concurrent.futures
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_copies  # noqa: E402
import fault_campaign  # noqa: E402
from verilog_netlist import register_name  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCH_NAME = "chirk_fault_netlist_tb.sv"
TOP = "chirk_fault_netlist_tb"
INCLUDE = "netlist_targets.svh"
CASES = ROOT / "tests/cases"
BIT = re.compile(r"^(.*)\[(\d+)\]$")
PROBE_BIT = 5


class CampaignError(Exception):
    pass


# cell models

def read_models(paths):
    """Cell -> its stored node, clock pin and reset pin, for every cell with one sequential table."""
    texts = [re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(errors="replace"), flags=re.S) for path in paths]
    sequential = set()
    for text in texts:
        for name, body in re.findall(r"\bprimitive\s+(\w+)\s*\((?:[^)]*)\)\s*;(.*?)\bendprimitive", text, re.S):
            if re.search(r"^\s*reg\b", body, re.M):
                sequential.add(name)
    cells = {}
    for text in texts:
        for name, body in re.findall(r"\bmodule\s+(\w+)\s*\([^)]*\)\s*;(.*?)\bendmodule", text, re.S):
            body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
            nodes = [node for primitive, node in re.findall(r"^\s*(\w+)\s*(?:\w+\s*)?\(\s*(\w+)\s*,", body, re.M)
                     if primitive in sequential]
            if len(nodes) != 1:
                continue
            inputs = [pin.strip() for line in re.findall(r"^\s*input\b([^;]*);", body, re.M) for pin in line.split(",")]
            resets = [pin for pin in inputs if re.fullmatch(r"RESET_B|SET_B|RESET|SET", pin)]
            cells[name] = {"node": nodes[0], "clock": "CLK" if "CLK" in inputs else None,
                           "reset": resets[0] if resets else None}
    return cells


# targets

def find_targets(netlist_path, cells, lists):
    """Control targets in the order of the RTL list, each with its bits' instances, and what was left out."""
    instances = check_copies.read_instances(netlist_path)
    elements = {}
    for name, (master, pins) in instances.items():
        if check_copies.is_state_element(master):
            elements[register_name(name)] = {"instance": name, "master": master, "pins": pins}

    paired = set()
    unpaired = []
    for pattern, replacement in check_copies.PAIRS:
        for name in elements:
            if re.search(pattern, name):
                twin = re.sub(pattern, replacement, name, count=1)
                if twin != name and twin in elements:
                    paired.update((name, twin))
                else:
                    unpaired.append(name)

    items = lists.targets()
    registers = {item["path"]: item for item in items if not item["gate"]}
    gates = [item for item in items if item["gate"]]
    data = {name for names in lists.DATA.values() for name in names}
    bits = collections.defaultdict(dict)
    left_out = collections.Counter()
    errors = [f"{name} has no set B twin" for name in unpaired[:10]]
    for name in sorted(paired):
        element = elements[name]
        instance, master = element["instance"], element["master"]
        match = BIT.match(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
        item = registers.get(base)
        if item is None:
            item = next((gate for gate in gates if gate["path"].startswith(name + ".")), None)
            bit = 0
        if item is None:
            if base.split(".")[-1] in data:
                left_out[base.split(".")[-1]] += 1
            else:
                errors.append(f"{name} is paired but neither control nor data in scripts/fault_targets.py")
            continue
        if master not in cells or cells[master]["clock"] is None:
            errors.append(f"{instance}: cell {master} has no model with one stored node and a clock pin")
            continue
        if bit >= item["width"]:
            errors.append(f"{instance}: bit {bit} beyond the {item['width']} bits of {item['name']}")
            continue
        bits[item["name"]][bit] = element

    targets = [dict(item, bits=bits[item["name"]]) for item in items if item["name"] in bits]
    probe_path, probe_width = lists.PROBE
    probe = elements.get(f"{probe_path}[{PROBE_BIT}]")
    if probe is None:
        errors.append(f"no flip-flop for the probe bit {probe_path}[{PROBE_BIT}]")
    else:
        targets.append({"name": probe_path, "path": probe_path, "width": probe_width, "gate": False,
                        "unit": "probe", "bits": {PROBE_BIT: probe}})
    if len(targets) < 2:
        errors.append("no control element of both copies found in the netlist")
    return targets, left_out, errors


def escaped(instance):
    return f"dut.\\{instance} "


def render(targets, cells, source, flipped):
    """The bench's include: names and widths of every target, and a force, hold and release for each
    (target, bit) in flipped."""
    count = len(targets) - 1
    lines = [f"// generated by scripts/fault_netlist.py from {source}, do not edit", "",
             f"localparam int TARGET_COUNT = {count};", f"localparam int PROBE = {count};", ""]
    tables = [("string", "target_name", lambda item: f"\"{item['name']}\"", "\"\""),
              ("int", "target_width", lambda item: str(item["width"]), "0"),
              ("bit", "target_gate", lambda item: "1'b1" if item["gate"] else "1'b0", "1'b0")]
    for kind, name, value, default in tables:
        lines += [f"function automatic {kind} {name}(input int index);", "  case (index)"]
        lines += [f"    {index}: return {value(item)};" for index, item in enumerate(targets)]
        lines += [f"    default: return {default};", "  endcase", "endfunction", ""]

    lines += ["function automatic bit target_present(input int index, input int bit_index);",
              "  logic [127:0] mask;", "  case (index)"]
    for index, item in enumerate(targets):
        mask = sum(1 << bit for bit in item["bits"] if (index, bit) in flipped)
        lines.append(f"    {index}: mask = 128'h{mask:x};")
    lines += ["    default: mask = '0;", "  endcase",
              "  return bit_index >= 0 && bit_index < 128 && mask[bit_index];", "endfunction", ""]

    lines += ["logic flip_old;", "logic flip_new;", "",
              "function automatic void flip_report(input int index, input int bit_index, input logic seen);",
              "  $display(\"INJECT %0d %s %0d %b->%b\", cycle, target_name(index), bit_index, flip_old, seen);",
              "  if ($isunknown(flip_old) || seen !== flip_new) begin",
              "    $display(\"NOT FLIPPED %s %0d: %b, then %b at the cell output\", target_name(index), bit_index,",
              "             flip_old, seen);",
              "  end",
              "endfunction", ""]

    # A flip-flop's output net is forced, not the node inside the cell: a force on a cell's own net
    # makes the simulator give up its fast form of every instance of that cell, five times slower.
    # The net has the cell as its only driver, so every load sees the flip. The force holds until
    # the cell would store a new value, so a gated flip-flop keeps the flipped value as its state
    # would, and the release hands the net back to the cell, which by then holds what was computed
    # from the flipped value.
    lines += ["task automatic target_flip(input int index, input int bit_index);", "  case (index)"]
    for index, item in enumerate(targets):
        chosen = sorted(bit for bit in item["bits"] if (index, bit) in flipped)
        if not chosen:
            continue
        lines += [f"    {index}: case (bit_index)"]
        for bit in chosen:
            element = item["bits"][bit]
            cell = cells[element["master"]]
            pins = element["pins"]
            clock = net_reference(pins.get(cell["clock"], ""))
            if item["gate"]:
                node = escaped(element["instance"]) + "." + cell["node"]
                until = f"@(negedge {clock});"
            else:
                node = net_reference(pins.get("Q", ""))
                reset = net_reference(pins.get(cell["reset"], "")) if cell["reset"] else None
                edge = "negedge" if (cell["reset"] or "").endswith("_B") else "posedge"
                until = f"@(posedge {clock} or {edge} {reset});" if reset else f"@(posedge {clock});"
            if node is None or clock is None:
                raise CampaignError(f"{element['instance']}: output or clock is not a net")
            lines += [f"      {bit}: begin",
                      f"        flip_old = {node};",
                      "        flip_new = ~flip_old;",
                      f"        force {node} = flip_new;",
                      "        #0.1ns;",
                      f"        flip_report(index, bit_index, {node});",
                      f"        {until}",
                      "        #0.2ns;",
                      f"        release {node};",
                      "      end"]
        lines += ["      default: $fatal(1, \"no bit %0d of target %0d\", bit_index, index);", "    endcase"]
    lines += ["    default: $fatal(1, \"no fault target %0d\", index);", "  endcase", "endtask"]
    return "\n".join(lines) + "\n"


def net_reference(text):
    """A hierarchical reference to a net of the netlist, or None for a constant or an open pin."""
    text = text.strip()
    if text.startswith("\\"):
        return f"dut.{text} "
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", text):
        return f"dut.{text}"
    return None


# simulation

def run_group(args, folder, targets, cells, jobs):
    """Run every (target, bit, point, plusargs...) of jobs on one build; the result n is that of jobs[n]."""
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    flipped = {(target, bit) for target, bit, *_ in jobs if target >= 0}
    (folder / INCLUDE).write_text(render(targets, cells, args.netlist, flipped))
    files = folder / "files.f"
    bench = args.tests / BENCH_NAME
    files.write_text("\n".join(["+define+FUNCTIONAL"] + [str(Path(path).resolve()) for path in args.models]
                               + [str(Path(args.netlist).resolve()), f"+incdir+{folder.resolve()}", f"+incdir+{args.tests.resolve()}", str(bench)]) + "\n")
    cache = folder / "cache"
    values = {"files": str(files.resolve()), "top": TOP, "cache": str(cache.resolve())}
    command = [re.sub(r"\{(\w+)\}", lambda match: values[match.group(1)], word) for word in shlex.split(args.simulator)]
    outputs = []
    with (folder / "sim.log").open("w") as log:
        for target, bit, point, *extra in jobs:
            plusargs = [f"+target={target}", f"+bit={bit}", f"+point={point}", f"+cases={CASES}", *extra]
            log.write(f"RUN {' '.join(command + plusargs)}\n")
            try:
                result = subprocess.run(command + plusargs, cwd=folder, capture_output=True, text=True,
                                        timeout=args.timeout)
                outputs.append((result.returncode, result.stdout + result.stderr))
            except subprocess.TimeoutExpired:
                outputs.append(("timed out", ""))
            log.write(outputs[-1][1])
    shutil.rmtree(cache, ignore_errors=True)
    return outputs


def judge(status, output, expect, targeted, cause=False):
    if status != 0:
        tail = (output or "").strip().splitlines()[-1:]
        return "error", "", f"{status}: {tail}"
    for line in output.splitlines():
        fields = line.split()
        if fields[:1] == ["BEAT"] and not all(re.fullmatch(r"\d+", field) for field in fields[1:4]):
            return "error", "", f"unknown output: {line}"
        if fields[:1] == ["ALARM"] and fields[2:3] != ["0"] and fields[2:3] != ["1"]:
            return "error", "", f"unknown alarm: {line}"
    if "NOT FLIPPED" in output:
        line = next(line for line in output.splitlines() if line.startswith("NOT FLIPPED"))
        return "error", "", line
    return fault_campaign.classify(output, expect, targeted, cause)


# summary

def read_reference(path):
    if not path:
        return {}
    reference = {}
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) >= 4:
            reference[(fields[0], int(fields[1]), fields[2])] = fields[3]
    return reference


def summarize(args, targets, left_out, results, elapsed, reference, cause):
    classes = fault_campaign.CLASSES + ([fault_campaign.NO_CAUSE] if cause else [])
    lines = []
    selected = {index for index, *_ in results}
    bits = sum(len(targets[index]["bits"]) for index in selected)
    elements = collections.Counter("gate" if targets[index]["gate"] else "flip-flop"
                                   for index in selected for _ in targets[index]["bits"])
    lines.append(f"netlist: {args.netlist}")
    lines.append(f"targets: {len(selected)} registers and gates, {bits} bits ({elements['flip-flop']} flip-flops, "
                 f"{elements['gate']} clock gates), {len(args.points)} points, {len(results)} runs")
    lines.append(f"run time: {elapsed:.0f} s, {args.threads} processes")
    if cause:
        lines.append(f"ALARM_CAUSE: ID reads version {fault_campaign.CAUSE_VERSION}, read at the end of every run, "
                     f"an alarm that leaves it 0 is class {fault_campaign.NO_CAUSE}")
    if left_out:
        lines.append("paired data flip-flops, not flipped: " + ", ".join(f"{name} ({count})"
                                                                  for name, count in sorted(left_out.items())))
    counts = collections.Counter(kind for *_, kind, _, _ in results)
    lines += ["", f"{'class':<20}{'runs':>7}"]
    for kind in classes + ["error"]:
        lines.append(f"{kind:<20}{counts.get(kind, 0):>7}")
    later_bad = [result for result in results if result[4]]
    lines.append(f"{'later blocks not correct':<26}{len(later_bad):>1}")

    units = sorted({targets[index]["unit"] for index in selected})
    lines += ["", f"{'unit':<20}" + "".join(f"{kind:>20}" for kind in classes)]
    for unit in units:
        row = collections.Counter(kind for index, _, _, kind, _, _ in results if targets[index]["unit"] == unit)
        lines.append(f"{unit:<20}" + "".join(f"{row.get(kind, 0):>20}" for kind in classes))
    lines += ["", f"{'point':<20}" + "".join(f"{kind:>20}" for kind in classes)]
    for point in args.points:
        row = collections.Counter(kind for _, _, where, kind, _, _ in results if where == point)
        lines.append(f"{point:<20}" + "".join(f"{row.get(kind, 0):>20}" for kind in classes))
    if cause:
        lines += fault_campaign.cause_table(
            [(unit, [fault_campaign.cause_of(result[5]) for result in results if targets[result[0]]["unit"] == unit])
             for unit in units], "ALARM_CAUSE bit")

    if reference:
        pairs = collections.Counter()
        differ = []
        missing = 0
        for index, bit, point, kind, _, _ in results:
            key = (targets[index]["name"], bit, point)
            if key not in reference:
                missing += 1
                continue
            pairs[(reference[key], kind)] += 1
            if reference[key] != kind:
                differ.append((key, reference[key], kind))
        same = sum(count for (before, after), count in pairs.items() if before == after)
        lines += ["", f"against the RTL campaign ({args.compare}): {same} runs in the same class, "
                      f"{len(differ)} in another, {missing} runs not in it"]
        for (before, after), count in sorted(pairs.items()):
            if before != after:
                lines.append(f"  RTL {before:<20} netlist {after:<20} {count:>5}")
        for (name, bit, point), before, after in differ:
            lines.append(f"DIFFERS: {name} bit {bit} at {point}: RTL {before}, netlist {after}")

    listed = [result for result in results if result[3] in fault_campaign.FAILING]
    if listed:
        lines.append("")
    for index, bit, point, kind, _, detail in listed:
        lines.append(f"{kind.upper()}: {targets[index]['name']} bit {bit} at {point}: {detail}")
    return "\n".join(lines) + "\n", counts


def campaign(args, build):
    started = time.monotonic()
    build.mkdir(parents=True, exist_ok=True)
    lists = fault_campaign.load_target_list(args.target_list)
    errors = lists.check_rtl(args.rtl)
    cells = read_models(args.models)
    targets, left_out, target_errors = find_targets(args.netlist, cells, lists)
    errors += target_errors
    for error in errors:
        print(f"netlist fault campaign: {error}")
    if errors:
        return 1, {}

    probe = len(targets) - 1
    selected = [index for index, item in enumerate(targets[:-1]) if not args.only or re.search(args.only, item["name"])]
    if not selected:
        print(f"netlist fault campaign: no target matches {args.only}")
        return 1, {}
    names = [item["name"] for item in targets]
    if fault_campaign.ALARM_PROBE not in names:
        print(f"netlist fault campaign: no target {fault_campaign.ALARM_PROBE} for the ALARM_CAUSE checks")
        return 1, {}
    expect = fault_campaign.read_hex(CASES / "kat_expect.hex")

    # The bench must pass without a fault and must see a flipped output data bit as a failure,
    # or the campaign could not tell a wrong block from a right one. The clean run reads ID too,
    # and from version 2 on a detected flip must leave ALARM_CAUSE set, and must fail with the
    # register cleared before the read.
    alarm = names.index(fault_campaign.ALARM_PROBE)
    checks = [(-1, 0, "none", "+read_cause"), (probe, PROBE_BIT, "output", "+read_cause"),
              (alarm, 0, "r5p9", "+read_cause"), (alarm, 0, "r5p9", "+read_cause", "+clear_cause")]
    outputs = run_group(args, build / "check", targets, cells, checks)
    status, output = outputs[0]
    version = fault_campaign.id_version(output or "") if status == 0 else None
    if version not in (1, fault_campaign.CAUSE_VERSION):
        print(f"netlist fault campaign: the clean run read ID version {version}, "
              f"expected 1 or {fault_campaign.CAUSE_VERSION}")
        return 1, {}
    cause = version == fault_campaign.CAUSE_VERSION
    if args.alarm_cause and not cause:
        print(f"netlist fault campaign: ID reads version {version}, so the netlist has no ALARM_CAUSE to judge")
        return 1, {}
    # the self-test's netlist hides dout_fault, so the alarm probes are judged only on the real one
    wanted = [("clean run", "masked"), ("data probe", "FAIL")]
    if cause and not args.selftest:
        wanted += [("alarm probe", "detected"), ("cleared cause probe", fault_campaign.NO_CAUSE)]
    for row, (what, kind_wanted) in enumerate(wanted):
        kind, later, detail = judge(*outputs[row], expect, row > 0, cause)
        if kind != kind_wanted or later:
            print(f"netlist fault campaign: the {what} gave {kind} ({detail}), expected {kind_wanted}")
            return 1, {}
    extra = ("+read_cause",) if cause else ()

    # Every forced net slows the whole simulation, so each build holds the forces of a few bits only.
    flips = [(index, bit) for index in selected for bit in sorted(targets[index]["bits"])]
    groups = [flips[start:start + args.bits_per_build] for start in range(0, len(flips), args.bits_per_build)]
    runs = build / "runs"
    if runs.exists():
        shutil.rmtree(runs)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        futures = []
        for number, group in enumerate(groups):
            jobs = [(index, bit, point, *extra) for index, bit in group for point in args.points]
            futures.append((jobs, pool.submit(run_group, args, runs / f"{number:04d}", targets, cells, jobs)))
        jobs = [job for group_jobs, _ in futures for job in group_jobs]
        outputs = [output for _, future in futures for output in future.result()]

    results = []
    for (index, bit, point, *_), (status, output) in zip(jobs, outputs):
        kind, later, detail = judge(status, output, expect, True, cause)
        results.append((index, bit, point, kind, later, detail))
    elapsed = time.monotonic() - started

    with (build / "results.tsv").open("w") as handle:
        handle.write("target\tbit\tpoint\tclass\tlater blocks\tinstance\tdetail\n")
        for index, bit, point, kind, later, detail in results:
            instance = targets[index]["bits"][bit]["instance"]
            handle.write(f"{targets[index]['name']}\t{bit}\t{point}\t{kind}\t{later or 'correct'}\t{instance}\t{detail}\n")
    text, counts = summarize(args, targets, left_out, results, elapsed, read_reference(args.compare), cause)
    (build / "summary.txt").write_text(text)
    print(text, end="")
    failed, message = fault_campaign.verdict("netlist fault campaign", counts, cause)
    print(message)
    return (1 if failed else 0), counts


# self-test

def hold_fault_low(netlist, path):
    """A copy of the netlist whose dout_fault port is tied low and its driver left open."""
    text = Path(netlist).read_text(errors="replace")
    drivers = re.findall(r"\.\w+\(\s*dout_fault\s*\)", text)
    if len(drivers) != 1:
        raise CampaignError(f"{netlist}: {len(drivers)} pins drive dout_fault, expected one")
    text = re.sub(r"(\.\w+\()\s*dout_fault\s*\)", r"\1dout_fault_open)", text, count=1)
    text, declared = re.subn(r"^(\s*output\s+dout_fault\s*;)", r"\1\n wire dout_fault_open;", text, count=1, flags=re.M)
    body, ended = re.subn(r"\bendmodule\b", " assign dout_fault = 1'b0;\nendmodule", text, count=1)
    if not declared or not ended:
        raise CampaignError(f"{netlist}: the dout_fault port could not be tied")
    Path(path).write_text(body)


def selftest(args, build):
    folder = build / "selftest"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    tied = folder / "dout_fault_low.v"
    hold_fault_low(args.netlist, tied)
    args.netlist = str(tied)
    args.compare = None
    status, counts = campaign(args, folder)
    caught = status == 1 and counts.get("FAIL", 0) > 0 and counts.get("error", 0) == 0
    print(f"netlist fault campaign self-test (dout_fault tied low): {'PASS' if caught else 'FAIL'}, "
          f"{counts.get('FAIL', 0)} runs judged FAIL, {counts.get('error', 0)} that could not run, exit {status}")
    return 0 if caught else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulator", required=True,
                        help="command for one run, with {files}, {top} and {cache} in place")
    parser.add_argument("--build", type=Path, default=ROOT / "build/fault_netlist")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=120, help="seconds a run")
    parser.add_argument("--bits-per-build", type=int, default=1)
    parser.add_argument("--only", help="regular expression on the target names")
    parser.add_argument("--points", nargs="+", default=fault_campaign.POINTS)
    parser.add_argument("--compare", help="results.tsv of the RTL campaign")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--rtl", type=Path, default=Path("rtl"), help="folder of the RTL")
    parser.add_argument("--tests", type=Path, default=Path("tests/fault"), help="folder of the bench and its shared part")
    parser.add_argument("--target-list", type=Path, default=Path("scripts/fault_targets.py"),
                        help="the script that lists the targets")
    parser.add_argument("--alarm-cause", action="store_true",
                        help="fail unless ID reads version 2, so that ALARM_CAUSE is judged")
    args = parser.parse_args()
    build = fault_campaign.from_root(args.build)
    args.rtl = fault_campaign.from_root(args.rtl)
    args.tests = fault_campaign.from_root(args.tests)
    try:
        for path in [args.netlist] + args.models:
            if not Path(path).is_file():
                raise CampaignError(f"{path}: no such file")
        if args.compare and not Path(args.compare).is_file():
            raise CampaignError(f"{args.compare}: no such file")
        if args.selftest:
            return selftest(args, build)
        return campaign(args, build)[0]
    except CampaignError as error:
        print(f"netlist fault campaign: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
