#!/usr/bin/env python3
"""Check that a netlist still holds both share sets' copies of the control.

Without a fault the set A and set B copies of the sequencer's control and faulted marks, the lanes'
tags, the input port's tags, framing and key-0 read steps, the key store's slot bits, the state's
halves and their clock gates always hold equal values, so a synthesis or layout step could merge
them and leave one copy driving both sets. For every register and clock gate of set A this check
finds its set B twin by name and fails where the twin is missing, and it fails where a mismatch
register's input is tied to a constant.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from verilog_netlist import register_name  # noqa: E402

# set A name pattern, set B replacement
PAIRS = [
    (r"u_seq\.u_control_a\.", "u_seq.u_control_b."),
    (r"(u_lane\[\d+\]\.u_lane\.tag)_a", r"\1_b"),
    (r"(u_lane\[\d+\]\.u_lane\.u_gate)_a", r"\1_b"),
    (r"u_din\.(tag|wait|expected|din_ready|fetch)_a", r"u_din.\1_b"),
    (r"u_seq\.faulted_a", "u_seq.faulted_b"),
    (r"u_state\.u_set\[0\]\.", "u_state.u_set[1]."),
    (r"u_dout\.u_buffer_a_gate", "u_dout.u_buffer_b_gate"),
    (r"u_dout\.u_copy\[0\]\.", "u_dout.u_copy[1]."),
    (r"u_check\.(valid_q|nokey_q|faulted_q)_a", r"u_check.\1_b"),
    (r"u_keystore\.(slot_valid|slot_loading|write_slot)_a", r"u_keystore.\1_b"),
]

# registers that compare the copies
COMPARATORS = [r"u_lane\[\d+\]\.u_lane\.mismatch", r"u_check\.control_q", r"u_keystore\.mismatch",
               r"u_seq\.mismatch", r"u_din\.mismatch"]

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_instances(path):
    """Instance name -> (master, {pin: net}) for every cell instance of the netlist."""
    instances = {}
    current = None
    text = []
    for line in Path(path).read_text().splitlines():
        if current is None:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            current = (match.group(1), match.group(2).lstrip("\\"))
            text = [line[match.end():]]
        else:
            text.append(line)
        if current is not None and ");" in line:
            pins = dict(CONNECTION.findall(" ".join(text)))
            instances[current[1]] = (current[0], pins)
            current = None
    return instances


def is_state_element(master):
    return "df" in master or "slgcp" in master


def drivers(instances):
    """Net -> master of the cell that drives it, for tie cells only."""
    tied = {}
    for master, pins in instances.values():
        if "tie" in master:
            for net in pins.values():
                tied[net] = master
    return tied


def check(path):
    instances = read_instances(path)
    elements = {}
    for name, (master, pins) in instances.items():
        if is_state_element(master):
            elements[register_name(name)] = (name, master, pins)
    failures = []
    print(f"{path}: {len(instances)} instances, {len(elements)} flip-flops and clock gates")

    for pattern, replacement in PAIRS:
        originals = [name for name in elements if re.search(pattern, name)]
        missing = []
        for name in originals:
            twin = re.sub(pattern, replacement, name, count=1)
            if twin == name or twin not in elements or elements[twin][0] == elements[name][0]:
                missing.append(name)
        if not originals:
            failures.append(f"no set A element matches {pattern}")
        for name in missing[:10]:
            failures.append(f"{name} has no separate set B twin")
        status = "pass" if originals and not missing else "FAIL"
        print(f"{status}  {pattern}: {len(originals)} set A elements, {len(missing)} without a twin")

    tied = drivers(instances)
    for pattern in COMPARATORS:
        found = [(name, pins) for name, (_, master, pins) in elements.items() if re.fullmatch(pattern, name)]
        constant = [name for name, pins in found
                    if pins.get("D", "") in tied or re.fullmatch(r"\d+'[bh][01]+", pins.get("D", ""))]
        if not found:
            failures.append(f"no comparator register matches {pattern}")
        for name in constant:
            failures.append(f"comparator {name} has a constant input")
        status = "pass" if found and not constant else "FAIL"
        print(f"{status}  comparator {pattern}: {len(found)} registers, {len(constant)} with a constant input")

    for failure in failures:
        print(f"      {failure}")
    return not failures


def selftest(path, folder):
    """The check must fail on a netlist in which one set B copy was merged away."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    text = Path(path).read_text()
    match = re.search(r"\\u_seq\.u_control_b\.(\S+)", text)
    if not match:
        print("selftest: no set B register to remove")
        return False
    changed = text.replace(match.group(0), "\\u_seq.u_control_merged." + match.group(1))
    bad = folder / "merged.v"
    bad.write_text(changed)
    result = check(bad)
    print("copies self-test: " + ("FAIL, the merged copy was not seen" if result else "PASS, the merged copy was seen"))
    return not result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--selftest", metavar="FOLDER", help="check a copy with one set B register merged away")
    arguments = parser.parse_args()
    if arguments.selftest:
        return 0 if selftest(arguments.netlist, arguments.selftest) else 1
    passed = check(arguments.netlist)
    print("copies check: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
