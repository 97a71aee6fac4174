#!/usr/bin/env python3
"""Flip every bit of every control register for one cycle at several points of a block's life.

A run fails where a block leaves with dout_fault low and a wrong ciphertext, where a block is lost,
and where a faulted block leaves without an alarm. From ID version 2 (release 1.1) on, a run also
fails where it raised the alarm and ALARM_CAUSE reads 0 at its end. The campaign exits with 1 on any
such run and on any run that cannot run.
"""

import argparse
import collections
import concurrent.futures
import hashlib
import importlib.util
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import fault_targets  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
LANES = fault_targets.LANES
ROUND = 8 * ((16 + LANES - 1) // LANES) + 4
LATENCY = 3 + 10 * ROUND
POINTS = ["input", "r1p2", "r5p9", f"r9p{ROUND - 1}", f"r10p{ROUND - 2}", f"r10p{ROUND - 1}", "output"]
BLOCK_NAMES = "ABCDEF"
BLOCK_SOURCE = [0, 1, 2, 7, 5, 3]
FAULTY_BLOCKS = 2
CLASSES = ["masked", "alarm only", "detected", "detected, no alarm", "hang", "FAIL"]
NO_CAUSE = "alarm, no cause"
FAILING = ["FAIL", "error", "hang", "detected, no alarm", NO_CAUSE]
CAUSE_VERSION = 2
ALARM_PROBE = "u_seq.u_control_a.busy"
RUN_TIMEOUT_S = 60

SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
MODELS = [ROOT / "tb/models/sg13g2_slgcp_1.v", SRAM / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
          SRAM / "RM_IHPSG13_1P_256x32_c2_bm_bist.v", SRAM / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
BENCH_NAME = "chirk_fault_tb.sv"
INCLUDE_NAME = "targets.sv"
COMMON_NAME = "fault_bench.svh"
CASES = ROOT / "tests/cases"


def gf_mul(a, b):
    product = 0
    for _ in range(8):
        if b & 1:
            product ^= a
        b >>= 1
        a = ((a << 1) ^ 0x11B) if a & 0x80 else (a << 1)
    return product


def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]


def unmask(share0, share1, code):
    value = 0
    for i in range(16):
        byte = ((share0 >> (8 * i)) & 0xFF) ^ gf_mul(code, (share1 >> (8 * i)) & 0xFF)
        value |= byte << (8 * i)
    return value


def from_root(path):
    path = Path(path)
    return path if path.is_absolute() else ROOT / path


def load_target_list(path):
    """The target list module, from the checkout or from a patched copy of the scripts."""
    path = from_root(path)
    if not path.is_file():
        raise SystemExit(f"fault campaign: missing target list {path}")
    spec = importlib.util.spec_from_file_location("fault_targets", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def rtl_files(rtl):
    package = rtl / "chirk_pkg.sv"
    return [package] + [path for path in sorted(rtl.glob("*.sv")) if path != package]


def build(build_dir, threads, rtl, tests):
    obj = build_dir / "obj"
    binary = obj / "chirk_fault_tb"
    bench, include, common = tests / BENCH_NAME, tests / INCLUDE_NAME, tests / COMMON_NAME
    sources = rtl_files(rtl) + MODELS + [bench, include, common]
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "chirk_fault_tb", "+define+FUNCTIONAL", f"-I{tests}", "--Mdir", str(obj),
               "-o", "chirk_fault_tb"] + [str(path) for path in sources if path not in (include, common)]
    for path in sources:
        if not path.exists():
            raise SystemExit(f"fault campaign: missing input {path}")

    # the binary is reused only when the command and every input are unchanged
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        digest.update(path.read_bytes())
    stamp = build_dir / "build.sha256"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        return binary
    build_dir.mkdir(parents=True, exist_ok=True)
    log = build_dir / "build.log"
    with log.open("w") as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not binary.exists():
        raise SystemExit(f"fault campaign: the build failed (exit {status}), see {log}")
    stamp.write_text(digest.hexdigest())
    return binary


def simulate(binary, target, bit, point, extra=()):
    command = [str(binary), f"+cases={CASES}", f"+target={target}", f"+bit={bit}", f"+point={point}", *extra]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return None, "timed out"
    return result.returncode, result.stdout + result.stderr


def bursts_of(beats):
    groups = []
    for beat in beats:
        if groups and beat[0] == groups[-1][-1][0] + 1 and beat[1] != 0:
            groups[-1].append(beat)
        else:
            groups.append([beat])
    return groups


def judge_block(burst, expected):
    numbers = [beat for _, beat, _, _ in burst]
    faults = {fault for _, _, fault, _ in burst}
    if len(burst) == 4 and numbers == [0, 1, 2, 3] and faults == {1}:
        return "faulted", ""
    if len(burst) == 4 and numbers == [0, 1, 2, 3] and faults == {0}:
        shares = [data for _, _, _, data in burst]
        if None in shares:
            return "wrong", "unknown bits in the data"
        set_a = unmask(shares[0], shares[1], 0x02)
        set_b = unmask(shares[2], shares[3], 0x03)
        if set_a == expected and set_b == expected:
            return "correct", ""
        return "wrong", f"set A {set_a:032x}, set B {set_b:032x}, expected {expected:032x}"
    # a receiver discards a block in which any beat carries dout_fault
    shape = " ".join(f"{beat}/{fault}" for _, beat, fault, _ in burst)
    if 1 not in faults:
        return "wrong", f"beats {shape} (beat/fault)"
    return "faulted", f"beats {shape}"


def id_version(output):
    """Version field of ID as the bench read it at the end of the run, or None."""
    for line in output.splitlines():
        fields = line.split()
        if fields[:1] == ["ID"] and len(fields) == 3 and re.fullmatch(r"[0-9a-f]{8}", fields[2]):
            return (int(fields[2], 16) >> 8) & 0xFF
    return None


def classify(output, expect, targeted, cause=False):
    """Outcome of one run: class, later-block verdict and a description.

    With cause, the run also reads ALARM_CAUSE at its end, and an alarm that leaves it 0 fails."""
    taken = {}
    beats = []
    alarm_before_clear = False
    alarm_seen = False
    cause_value = None
    cleared = False
    injected = False
    ended = None
    for line in output.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "TAKEN":
            taken[int(fields[1])] = int(fields[3])
        elif fields[0] == "BEAT":
            data = int(fields[4], 16) if re.fullmatch(r"[0-9a-f]{32}", fields[4]) else None
            beats.append((int(fields[1]), int(fields[2]), int(fields[3]), data))
        elif fields[0] == "ALARM" and fields[2] == "1":
            alarm_before_clear = alarm_before_clear or not cleared
            alarm_seen = True
        elif fields[0] == "CAUSE":
            cause_value = int(fields[2], 16) if re.fullmatch(r"[0-9a-f]{8}", fields[2]) else -1
        elif fields[0] == "CLEAR":
            cleared = True
        elif fields[0] == "INJECT":
            injected = True
        elif fields[0] in ("END", "LIMIT"):
            ended = fields[0]
    if ended is None:
        return "error", "", "the simulation did not finish"
    if targeted and not injected:
        return "error", "", "the fault was not injected"

    outcomes = {}
    notes = []
    used = set()
    groups = bursts_of(beats)
    for index, name in enumerate(BLOCK_NAMES):
        if index not in taken:
            outcomes[name] = "not taken"
            continue
        start = taken[index] + LATENCY
        match = [number for number, group in enumerate(groups) if group[0][0] == start]
        if not match:
            outcomes[name] = "missing"
            continue
        used.add(match[0])
        outcome, detail = judge_block(groups[match[0]], expect[BLOCK_SOURCE[index]])
        outcomes[name] = outcome
        if detail:
            notes.append(f"block {name} {outcome}: {detail}")

    stray_wrong = False
    stray_faulted = 0
    for number, group in enumerate(groups):
        if number in used:
            continue
        shape = " ".join(f"{beat}/{fault}" for _, beat, fault, _ in group)
        if all(fault == 0 for _, _, fault, _ in group):
            stray_wrong = True
            notes.append(f"stray beats at cycle {group[0][0]}: {shape} (beat/fault), not a block due then")
        else:
            stray_faulted += 1
            notes.append(f"stray faulted beats at cycle {group[0][0]}: {shape}")

    # a block that left faulted at another cycle is detected, not lost
    first = [outcomes[name] for name in BLOCK_NAMES[:FAULTY_BLOCKS]]
    if 0 < first.count("missing") <= stray_faulted and "not taken" not in first:
        first = ["faulted" if outcome == "missing" else outcome for outcome in first]
        notes.append("a missing block left faulted at another cycle")
    if stray_wrong or "wrong" in outcomes.values():
        kind = "FAIL"
    elif any(outcome in ("missing", "not taken") for outcome in first):
        kind = "hang"
    elif "faulted" in first or stray_faulted:
        kind = "detected" if alarm_before_clear else "detected, no alarm"
    elif alarm_before_clear:
        kind = "alarm only"
    else:
        kind = "masked"

    # A lost block or a wrong one stays in its class, with the cause noted where it could be read.
    if cause:
        if cause_value is None or cause_value < 0:
            if kind not in ("FAIL", "hang"):
                return "error", "", "ALARM_CAUSE was not read at the end of the run"
            notes.append("ALARM_CAUSE not read")
        else:
            notes.append(f"ALARM_CAUSE 0x{cause_value:02x}")
            if alarm_seen and cause_value == 0 and kind not in ("FAIL", "hang"):
                kind = NO_CAUSE
        version = id_version(output)
        if ended == "END" and version != CAUSE_VERSION:
            return "error", "", f"ID version {version}, expected {CAUSE_VERSION} with ALARM_CAUSE judged"

    later = [f"{name} {outcomes[name]}" for name in BLOCK_NAMES[FAULTY_BLOCKS:] if outcomes[name] != "correct"]
    if ended == "LIMIT":
        notes.append("stopped at the cycle limit")
    summary = ", ".join(f"{name} {outcomes[name]}" for name in BLOCK_NAMES)
    return kind, "; ".join(later), f"{summary}" + (f"; {'; '.join(notes)}" if notes else "")


CAUSE_BITS = ["output check", "output seq", "sequencer", "lanes", "key store", "input port"]


def cause_of(detail):
    match = re.search(r"ALARM_CAUSE 0x([0-9a-f]+)", detail)
    return int(match.group(1), 16) if match else None


def cause_table(rows, label):
    """Runs with each ALARM_CAUSE bit set, one row a group."""
    lines = ["", f"{label:<20}" + "".join(f"{f'{bit} {name}':>16}" for bit, name in enumerate(CAUSE_BITS))]
    for group, causes in rows:
        counts = [sum(1 for value in causes if value and value >> bit & 1) for bit in range(len(CAUSE_BITS))]
        lines.append(f"{group:<20}" + "".join(f"{count:>16}" for count in counts))
    return lines


def verdict(name, counts, cause):
    parts = [f"{counts.get('FAIL', 0)} wrong without dout_fault", f"{counts.get('hang', 0)} hangs",
             f"{counts.get('detected, no alarm', 0)} detected without an alarm"]
    if cause:
        parts.append(f"{counts.get(NO_CAUSE, 0)} alarms that left ALARM_CAUSE 0")
    parts.append(f"{counts.get('error', 0)} runs that could not run")
    failed = sum(counts.get(kind, 0) for kind in FAILING)
    return failed, f"{name}: {'FAIL' if failed else 'PASS'} ({', '.join(parts)})"


def check_runs(binary, items, expect, args):
    """The bench's own checks; returns whether ALARM_CAUSE is judged, or None on a failed check.

    The clean run also reads ID, whose version tells whether the RTL holds ALARM_CAUSE."""
    status, output = simulate(binary, -1, 0, "none", ["+read_cause"])
    version = id_version(output or "") if status == 0 else None
    if version not in (1, CAUSE_VERSION):
        print(f"fault campaign: the clean run read ID version {version}, expected 1 or {CAUSE_VERSION}")
        return None
    cause = version == CAUSE_VERSION
    if args.alarm_cause and not cause:
        print(f"fault campaign: ID reads version {version}, so the RTL has no ALARM_CAUSE to judge")
        return None
    extra = ["+read_cause"] if cause else []

    # The bench must pass without a fault and must see a flipped output data bit as a failure,
    # or the campaign could not tell a wrong block from a right one. With ALARM_CAUSE, a detected
    # flip must leave it set, and the same flip with the register cleared before the read must fail.
    checks = [("clean run", None, "masked"), ("data probe", (len(items), 5, "output", extra), "FAIL")]
    if cause:
        names = [item["name"] for item in items]
        if ALARM_PROBE not in names:
            print(f"fault campaign: no target {ALARM_PROBE} for the ALARM_CAUSE checks")
            return None
        alarm = names.index(ALARM_PROBE)
        checks += [("alarm probe", (alarm, 0, "r5p9", extra), "detected"),
                   ("cleared cause probe", (alarm, 0, "r5p9", extra + ["+clear_cause"]), NO_CAUSE)]
    for what, run, wanted in checks:
        if run is not None:
            status, output = simulate(binary, *run)
        targeted = run is not None
        if status == 0:
            kind, later, detail = classify(output, expect, targeted, cause)
        else:
            kind, later, detail = "error", "", output
        if kind != wanted or later:
            print(f"fault campaign: the {what} gave {kind} ({detail}), expected {wanted}")
            return None
    return cause


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", type=Path, default=ROOT / "build/fault")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", help="regular expression on the target names")
    parser.add_argument("--points", nargs="+", default=POINTS)
    parser.add_argument("--rtl", type=Path, default=Path("rtl"), help="folder of the RTL")
    parser.add_argument("--tests", type=Path, default=Path("tests/fault"),
                        help="folder of the bench, its shared part and the generated targets")
    parser.add_argument("--target-list", type=Path, default=Path("scripts/fault_targets.py"),
                        help="the script that lists the targets")
    parser.add_argument("--alarm-cause", action="store_true",
                        help="fail unless ID reads version 2, so that ALARM_CAUSE is judged")
    args = parser.parse_args()
    started = time.monotonic()
    build_dir = from_root(args.build)
    rtl = from_root(args.rtl)
    tests = from_root(args.tests)
    lists = load_target_list(args.target_list)

    # the target list and its include must match the RTL
    errors = lists.check_rtl(rtl)
    for error in errors:
        print(f"fault campaign: {error}")
    items = lists.targets()
    include = tests / INCLUDE_NAME
    if not include.is_file() or include.read_text() != lists.render(items):
        errors.append(f"{include} is out of date, run {lists.COMMAND}")
        print(f"fault campaign: {errors[-1]}")
    if errors:
        return 1

    binary = build(build_dir, args.threads, rtl, tests)
    built = time.monotonic()
    expect = read_hex(CASES / "kat_expect.hex")
    cause = check_runs(binary, items, expect, args)
    if cause is None:
        return 1
    extra = ["+read_cause"] if cause else []

    selected = [(index, item) for index, item in enumerate(items)
                if not args.only or re.search(args.only, item["name"])]
    jobs = [(index, bit, point) for index, item in selected for bit in range(item["width"]) for point in args.points]
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        futures = {pool.submit(simulate, binary, *job, extra): job for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            index, bit, point = futures[future]
            status, output = future.result()
            if status != 0:
                kind, later, detail = "error", "", f"exit {status}: {(output or '').strip().splitlines()[-1:]}"
            else:
                kind, later, detail = classify(output, expect, True, cause)
            results.append((index, bit, point, kind, later, detail))
    results.sort(key=lambda result: (result[0], result[1], args.points.index(result[2])))
    elapsed = time.monotonic() - started

    # results, one line a run
    build_dir.mkdir(parents=True, exist_ok=True)
    with (build_dir / "results.tsv").open("w") as handle:
        handle.write("target\tbit\tpoint\tclass\tlater blocks\tdetail\n")
        for index, bit, point, kind, later, detail in results:
            handle.write(f"{items[index]['name']}\t{bit}\t{point}\t{kind}\t{later or 'correct'}\t{detail}\n")

    classes = CLASSES + ([NO_CAUSE] if cause else [])
    lines = []
    bits = sum(item["width"] for _, item in selected)
    lines.append(f"targets: {len(selected)} registers and gates, {bits} bits, {len(args.points)} points, "
                 f"{len(results)} runs")
    lines.append(f"run time: {elapsed:.0f} s ({built - started:.0f} s build), {args.threads} threads")
    if cause:
        lines.append(f"ALARM_CAUSE: ID reads version {CAUSE_VERSION}, read at the end of every run, "
                     f"an alarm that leaves it 0 is class {NO_CAUSE}")
    counts = collections.Counter(kind for *_, kind, _, _ in results)
    lines.append("")
    lines.append(f"{'class':<20}{'runs':>7}")
    for kind in classes + ["error"]:
        lines.append(f"{kind:<20}{counts.get(kind, 0):>7}")
    later_bad = [result for result in results if result[4]]
    lines.append(f"{'later blocks not correct':<26}{len(later_bad):>1}")

    units = sorted({item["unit"] for _, item in selected})
    lines.append("")
    lines.append(f"{'unit':<20}" + "".join(f"{kind:>20}" for kind in classes))
    for unit in units:
        row = collections.Counter(kind for index, _, _, kind, _, _ in results if items[index]["unit"] == unit)
        lines.append(f"{unit:<20}" + "".join(f"{row.get(kind, 0):>20}" for kind in classes))
    lines.append("")
    lines.append(f"{'point':<20}" + "".join(f"{kind:>20}" for kind in classes))
    for point in args.points:
        row = collections.Counter(kind for _, _, where, kind, _, _ in results if where == point)
        lines.append(f"{point:<20}" + "".join(f"{row.get(kind, 0):>20}" for kind in classes))
    if cause:
        lines += cause_table([(unit, [cause_of(result[5]) for result in results if items[result[0]]["unit"] == unit])
                              for unit in units], "ALARM_CAUSE bit")

    listed = [result for result in results if result[3] in FAILING]
    if listed or later_bad:
        lines.append("")
    for index, bit, point, kind, later, detail in listed:
        lines.append(f"{kind.upper()}: {items[index]['name']} bit {bit} at {point}: {detail}")
    for index, bit, point, kind, later, detail in later_bad:
        if kind not in FAILING:
            lines.append(f"LATER: {items[index]['name']} bit {bit} at {point} ({kind}): {later}")
    text = "\n".join(lines) + "\n"
    (build_dir / "summary.txt").write_text(text)
    print(text, end="")

    failed, message = verdict("fault campaign", counts, cause)
    print(message)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
