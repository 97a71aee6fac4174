#!/usr/bin/env python3
"""Flip every bit of every control register for one cycle at several points of a block's life.

A run fails where a block leaves with dout_fault low and a wrong ciphertext, and the campaign exits
with 1 on any such run and on any run that cannot run.
"""

import argparse
import collections
import concurrent.futures
import hashlib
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
RUN_TIMEOUT_S = 60

SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
MODELS = [ROOT / "tb/models/sg13g2_slgcp_1.v", SRAM / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
          SRAM / "RM_IHPSG13_1P_256x32_c2_bm_bist.v", SRAM / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
BENCH = ROOT / "tests/fault/chirk_fault_tb.sv"
INCLUDE = ROOT / "tests/fault/targets.sv"
COMMON = ROOT / "tests/fault/fault_bench.svh"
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


def rtl_files():
    rtl = sorted((ROOT / "rtl").glob("*.sv"))
    package = ROOT / "rtl/chirk_pkg.sv"
    return [package] + [path for path in rtl if path != package]


def build(build_dir, threads):
    obj = build_dir / "obj"
    binary = obj / "chirk_fault_tb"
    sources = rtl_files() + MODELS + [BENCH, INCLUDE, COMMON]
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "chirk_fault_tb", "+define+FUNCTIONAL", f"-I{INCLUDE.parent}", "--Mdir", str(obj),
               "-o", "chirk_fault_tb"] + [str(path) for path in sources if path not in (INCLUDE, COMMON)]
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


def simulate(binary, target, bit, point):
    command = [str(binary), f"+cases={CASES}", f"+target={target}", f"+bit={bit}", f"+point={point}"]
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


def classify(output, expect, targeted):
    """Outcome of one run: class, later-block verdict and a description."""
    taken = {}
    beats = []
    alarm_before_clear = False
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
        elif fields[0] == "ALARM" and fields[2] == "1" and not cleared:
            alarm_before_clear = True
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

    later = [f"{name} {outcomes[name]}" for name in BLOCK_NAMES[FAULTY_BLOCKS:] if outcomes[name] != "correct"]
    if ended == "LIMIT":
        notes.append("stopped at the cycle limit")
    summary = ", ".join(f"{name} {outcomes[name]}" for name in BLOCK_NAMES)
    return kind, "; ".join(later), f"{summary}" + (f"; {'; '.join(notes)}" if notes else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", type=Path, default=ROOT / "build/fault")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", help="regular expression on the target names")
    parser.add_argument("--points", nargs="+", default=POINTS)
    args = parser.parse_args()
    started = time.monotonic()
    build_dir = args.build if args.build.is_absolute() else ROOT / args.build

    # the target list and its include must match the RTL
    errors = fault_targets.check_rtl(ROOT / "rtl")
    for error in errors:
        print(f"fault campaign: {error}")
    items = fault_targets.targets()
    if INCLUDE.read_text() != fault_targets.render(items):
        errors.append(f"{INCLUDE.relative_to(ROOT)} is out of date, run {fault_targets.COMMAND}")
        print(f"fault campaign: {errors[-1]}")
    if errors:
        return 1

    binary = build(build_dir, args.threads)
    built = time.monotonic()
    expect = read_hex(CASES / "kat_expect.hex")

    # The bench must pass without a fault and must see a flipped output data bit as a failure,
    # or the campaign could not tell a wrong block from a right one.
    probe = len(items)
    checks = [("clean run", (-1, 0, "none"), "masked"), ("data probe", (probe, 5, "output"), "FAIL")]
    for what, (target, bit, point), wanted in checks:
        status, output = simulate(binary, target, bit, point)
        kind, later, detail = classify(output or "", expect, target >= 0) if status == 0 else ("error", "", output)
        if kind != wanted or later:
            print(f"fault campaign: the {what} gave {kind} ({detail}), expected {wanted}")
            return 1

    selected = [(index, item) for index, item in enumerate(items)
                if not args.only or re.search(args.only, item["name"])]
    jobs = [(index, bit, point) for index, item in selected for bit in range(item["width"]) for point in args.points]
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        futures = {pool.submit(simulate, binary, *job): job for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            index, bit, point = futures[future]
            status, output = future.result()
            if status != 0:
                kind, later, detail = "error", "", f"exit {status}: {(output or '').strip().splitlines()[-1:]}"
            else:
                kind, later, detail = classify(output, expect, True)
            results.append((index, bit, point, kind, later, detail))
    results.sort(key=lambda result: (result[0], result[1], args.points.index(result[2])))
    elapsed = time.monotonic() - started

    # results, one line a run
    build_dir.mkdir(parents=True, exist_ok=True)
    with (build_dir / "results.tsv").open("w") as handle:
        handle.write("target\tbit\tpoint\tclass\tlater blocks\tdetail\n")
        for index, bit, point, kind, later, detail in results:
            handle.write(f"{items[index]['name']}\t{bit}\t{point}\t{kind}\t{later or 'correct'}\t{detail}\n")

    lines = []
    bits = sum(item["width"] for _, item in selected)
    lines.append(f"targets: {len(selected)} registers and gates, {bits} bits, {len(args.points)} points, "
                 f"{len(results)} runs")
    lines.append(f"run time: {elapsed:.0f} s ({built - started:.0f} s build), {args.threads} threads")
    counts = collections.Counter(kind for *_, kind, _, _ in results)
    lines.append("")
    lines.append(f"{'class':<20}{'runs':>7}")
    for kind in CLASSES + ["error"]:
        lines.append(f"{kind:<20}{counts.get(kind, 0):>7}")
    later_bad = [result for result in results if result[4]]
    lines.append(f"{'later blocks not correct':<26}{len(later_bad):>1}")

    units = sorted({item["unit"] for _, item in selected})
    lines.append("")
    lines.append(f"{'unit':<20}" + "".join(f"{kind:>20}" for kind in CLASSES))
    for unit in units:
        row = collections.Counter(kind for index, _, _, kind, _, _ in results if items[index]["unit"] == unit)
        lines.append(f"{unit:<20}" + "".join(f"{row.get(kind, 0):>20}" for kind in CLASSES))
    lines.append("")
    lines.append(f"{'point':<20}" + "".join(f"{kind:>20}" for kind in CLASSES))
    for point in args.points:
        row = collections.Counter(kind for _, _, where, kind, _, _ in results if where == point)
        lines.append(f"{point:<20}" + "".join(f"{row.get(kind, 0):>20}" for kind in CLASSES))

    listed = [result for result in results if result[3] in ("FAIL", "error", "hang", "detected, no alarm")]
    if listed or later_bad:
        lines.append("")
    for index, bit, point, kind, later, detail in listed:
        lines.append(f"{kind.upper()}: {items[index]['name']} bit {bit} at {point}: {detail}")
    for index, bit, point, kind, later, detail in later_bad:
        if kind not in ("FAIL", "error", "hang", "detected, no alarm"):
            lines.append(f"LATER: {items[index]['name']} bit {bit} at {point} ({kind}): {later}")
    text = "\n".join(lines) + "\n"
    (build_dir / "summary.txt").write_text(text)
    print(text, end="")

    failed = counts.get("FAIL", 0) + counts.get("error", 0)
    print(f"fault campaign: {'FAIL' if failed else 'PASS'} ({counts.get('FAIL', 0)} wrong without dout_fault, "
          f"{counts.get('error', 0)} runs that could not run)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
