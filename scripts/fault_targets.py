#!/usr/bin/env python3
"""Control registers of the RTL that the fault campaign flips, and the include that forces them.

Every register written in an always_ff block of a unit in scope, and every clock gate of such a
unit, must be named below as control or as data. The run fails where the RTL holds a register or
gate that is not named, or where a named one is gone, so that no register is left out unseen.
"""

import argparse
import itertools
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LANES = 8
BANKS = 11
COMMAND = "python3 scripts/fault_targets.py --out tests/fault/targets.sv"

# loop variables of the instance paths
LOOPS = {
    "lane": range(LANES),
    "bank": range(BANKS),
    "set": range(2),
    "slot": range(2),
    "word": range(4),
    "copy": range(2),
}

# instances of each unit in scope
INSTANCES = {
    "chirk_seq_control": ["u_seq.u_control_a", "u_seq.u_control_b"],
    "chirk_seq": ["u_seq"],
    "chirk_lane": ["u_lane[{lane}].u_lane"],
    "chirk_keystream": ["u_lane[{lane}].u_lane.u_keystream"],
    "chirk_state": ["u_state"],
    "chirk_check": ["u_check"],
    "chirk_dout": ["u_dout"],
    "chirk_din": ["u_din"],
    "chirk_keystore": ["u_keystore"],
}

# control registers: name in the RTL, width, scope inside the unit
CONTROL = {
    "chirk_seq_control": [
        ("parity", 1, ""),
        ("busy", 2, ""),
        ("round", 8, ""),
        ("phase", 12, ""),
        ("tag", 10, ""),
        ("nokey", 2, ""),
        ("bound", 2, ""),
        ("window", 1, ""),
        ("window_delay", 1, ""),
        ("load_ready", 2, ""),
        ("iss_valid", LANES, ""),
        ("iss_slot", LANES, ""),
        ("iss_chain", 2 * LANES, ""),
        ("iss_prod", 2 * LANES, ""),
        ("rd_req", 1, ""),
        ("rd_bank", 4, ""),
        ("rd_addr", 8, ""),
        ("key_write", 8, ""),
        ("write_q", 2, ""),
        ("state_affine", 2, ""),
        ("state_mix", 2, ""),
        ("sbox_slot", 1, ""),
        ("mix_slot", 1, ""),
        ("mix_select", 16, ""),
        ("capture", 1, ""),
    ],
    "chirk_seq": [
        ("mismatch", 1, ""),
        ("faulted_a", 2, ""),
        ("faulted_b", 2, ""),
    ],
    "chirk_lane": [
        ("tag_a", 18, ""),
        ("tag_b", 18, ""),
        ("mismatch", 1, ""),
    ],
    "chirk_keystream": [
        ("count_q", 6, ""),
        ("seeded", 1, ""),
    ],
    "chirk_state": [],
    "chirk_check": [
        ("valid_q_a", 1, ""),
        ("valid_q_b", 1, ""),
        ("split_q", 1, ""),
        ("nokey_q_a", 1, ""),
        ("nokey_q_b", 1, ""),
        ("faulted_q_a", 1, ""),
        ("faulted_q_b", 1, ""),
        ("alarm", 1, ""),
        ("control_q", 1, ""),
        ("fault_event", 1, ""),
    ],
    "chirk_dout": [
        ("sending", 1, "u_copy[{copy}]"),
        ("valid", 1, "u_copy[{copy}]"),
        ("beat", 2, "u_copy[{copy}]"),
        ("fault", 1, "u_copy[{copy}]"),
    ],
    "chirk_din": [
        ("tag_a", 5, ""),
        ("wait_a", 1, ""),
        ("nokey_a", 1, ""),
        ("tag_b", 5, ""),
        ("wait_b", 1, ""),
        ("nokey_b", 1, ""),
        ("fetch_a", 5, ""),
        ("fetch_b", 5, ""),
        ("expected_a", 2, ""),
        ("expected_b", 2, ""),
        ("din_ready_a", 1, ""),
        ("din_ready_b", 1, ""),
        ("blk_pending", 1, ""),
        ("bound", 1, ""),
        ("last_taken", 1, ""),
        ("framing_event", 1, ""),
        ("nokey_event", 1, ""),
        ("mismatch", 1, ""),
    ],
    "chirk_keystore": [
        ("write_slot_a", 5, ""),
        ("write_slot_b", 5, ""),
        ("write_round", 4, ""),
        ("write_beat", 2, ""),
        ("write_full", 1, ""),
        ("write_upper", 1, ""),
        ("key_ready", 1, ""),
        ("keyseq_event", 1, ""),
        ("slot_valid_a", 32, ""),
        ("slot_loading_a", 32, ""),
        ("slot_valid_b", 32, ""),
        ("slot_loading_b", 32, ""),
        ("mismatch", 1, ""),
        ("access", 1, "u_bank[{bank}]"),
        ("access_write", 1, "u_bank[{bank}]"),
        ("read_done", 1, "u_bank[{bank}]"),
        ("access_addr", 8, "u_bank[{bank}]"),
        ("round_read_a", 3, ""),
        ("round_read_b", 3, ""),
        ("key0_read_a", 3, ""),
        ("key0_read_b", 3, ""),
        ("round_bank_a", 12, ""),
        ("round_bank_b", 12, ""),
    ],
}

# clock gates: instance name and scope inside the unit
GATES = {
    "chirk_seq_control": [],
    "chirk_seq": [],
    "chirk_lane": [("u_gate_a", ""), ("u_gate_b", "")],
    "chirk_keystream": [],
    "chirk_state": [("u_state_gate", "u_set[{set}].u_slot[{slot}]"),
                    ("u_key_gate", "u_set[{set}].u_slot[{slot}].u_word[{word}]")],
    "chirk_check": [],
    "chirk_dout": [("u_buffer_a_gate", ""), ("u_buffer_b_gate", "")],
    "chirk_din": [],
    "chirk_keystore": [
        ("u_write_gate", ""),
        ("u_addr_gate", "u_bank[{bank}]"),
        ("u_data_gate", "u_bank[{bank}]"),
        ("u_word_gate", "u_bank[{bank}]"),
        ("u_round_a_gate", ""),
        ("u_round_b_gate", ""),
        ("u_key0_a_gate", ""),
        ("u_key0_b_gate", ""),
    ],
}

# data registers, not flipped: shares, keys, keystream and the check's two sides
DATA = {
    "chirk_lane": ["r1_p00_a", "r1_p01_a", "r1_p10_a", "r1_p11_a", "r2_z0_a", "r2_t_a", "r2_p11_a",
                   "r3_z0_a", "r3_z1_a", "r1_p00_b", "r1_p01_b", "r1_p10_b", "r1_p11_b", "r2_z0_b",
                   "r2_t_b", "r2_p11_b", "r3_z0_b", "r3_d_b", "x_a", "xr_a", "x3_a", "xh_a", "x_b",
                   "xr_b", "x3_b", "xh_b"],
    "chirk_keystream": ["state_q", "keystream"],
    "chirk_state": ["state_q", "key_q"],
    "chirk_dout": ["buffer_a", "buffer_b", "left_q", "right_q", "dout_data"],
    "chirk_din": ["beat_data"],
    "chirk_keystore": ["write_key", "access_data", "bank_word", "rd_data_a", "rd_data_b",
                       "k0_data_a", "k0_data_b"],
}

# units that hold no register, and units left to other checks
NO_REGISTERS = ["chirk_pkg", "chirk_aes", "chirk_clock_gate", "chirk_gf_mul", "chirk_lane_mult",
                "chirk_mixcolumns", "chirk_sram_256x32", "chirk_sram_256x64"]
OUT_OF_SCOPE = ["chirk_regs", "chirk_regs_cfg", "chirk_regs_core", "chirk_regs_file", "chirk_entropy",
                "chirk_entropy_pool", "chirk_entropy_read", "chirk_entropy_write", "chirk_reset_clear",
                "chirk_rst_sync", "chirk_sync"]

# a data register flipped by the campaign's own check, which must come out as a failure
PROBE = ("u_dout.dout_data", 128)

ASSIGNMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)*<=")
GATE_INSTANCE = re.compile(r"^\s*chirk_clock_gate\s+(\w+)\s*\(")
WORD = re.compile(r"\b(begin|end)\b")


def read_unit(path):
    registers = set()
    gates = set()
    depth = 0
    opened = False
    inside = False
    for line in path.read_text().splitlines():
        code = line.split("//")[0]
        match = GATE_INSTANCE.match(code)
        if match:
            gates.add(match.group(1))
        if re.search(r"\balways_ff\b", code):
            inside = True
            opened = False
            depth = 0
        if not inside:
            continue
        match = ASSIGNMENT.match(code)
        if match:
            registers.add(match.group(1))
        for word in WORD.findall(code):
            depth += 1 if word == "begin" else -1
            opened = True
        if opened and depth == 0:
            inside = False
    return registers, gates


def check_rtl(rtl):
    errors = []
    known = set(INSTANCES) | set(NO_REGISTERS) | set(OUT_OF_SCOPE)
    for path in sorted(rtl.glob("*.sv")):
        if path.stem not in known:
            errors.append(f"{path.name}: unit not classified for the fault campaign")
    for unit in INSTANCES:
        path = rtl / f"{unit}.sv"
        if not path.exists():
            errors.append(f"{unit}: file {path} is gone")
            continue
        registers, gates = read_unit(path)
        control = {name for name, _, _ in CONTROL[unit]}
        data = set(DATA.get(unit, []))
        for name in sorted(registers - control - data):
            errors.append(f"{unit}: register {name} is neither control nor data")
        for name in sorted((control | data) - registers):
            errors.append(f"{unit}: register {name} is listed but no longer in the RTL")
        listed_gates = {name for name, _ in GATES[unit]}
        for name in sorted(gates - listed_gates):
            errors.append(f"{unit}: clock gate {name} is not listed")
        for name in sorted(listed_gates - gates):
            errors.append(f"{unit}: clock gate {name} is listed but no longer in the RTL")
    for unit in NO_REGISTERS:
        path = rtl / f"{unit}.sv"
        if path.exists():
            registers, gates = read_unit(path)
            if registers:
                errors.append(f"{unit}: now holds registers {', '.join(sorted(registers))}")
            if gates:
                errors.append(f"{unit}: now holds clock gates {', '.join(sorted(gates))}")
    return errors


def expand(template):
    names = re.findall(r"\{(\w+)\}", template)
    for values in itertools.product(*(LOOPS[name] for name in names)):
        yield template.format(**dict(zip(names, values)))


def targets():
    result = []
    for unit, instances in INSTANCES.items():
        for instance in instances:
            for base in expand(instance):
                for name, width, scope in CONTROL[unit]:
                    for inner in expand(scope):
                        path = ".".join(part for part in (base, inner, name) if part)
                        result.append({"path": path, "width": width, "gate": False, "unit": unit})
                for name, scope in GATES[unit]:
                    for inner in expand(scope):
                        path = ".".join(part for part in (base, inner, name) if part)
                        result.append({"path": path + ".u_cell.enable_latch", "width": 1, "gate": True,
                                       "unit": unit, "name": path})
    for target in result:
        target.setdefault("name", target["path"])
    return result


def render(items):
    probe_path, probe_width = PROBE
    lines = [f"// generated by {COMMAND}, do not edit", "",
             f"localparam int TARGET_COUNT = {len(items)};",
             f"localparam int PROBE = {len(items)};", ""]

    lines.append("function automatic string target_name(input int index);")
    lines.append("  case (index)")
    for index, item in enumerate(items):
        lines.append(f"    {index}: return \"{item['name']}\";")
    lines.append(f"    PROBE: return \"{probe_path}\";")
    lines += ["    default: return \"\";", "  endcase", "endfunction", ""]

    lines.append("function automatic int target_width(input int index);")
    lines.append("  case (index)")
    for index, item in enumerate(items):
        lines.append(f"    {index}: return {item['width']};")
    lines.append(f"    PROBE: return {probe_width};")
    lines += ["    default: return 0;", "  endcase", "endfunction", ""]

    lines.append("function automatic int target_bits(input int index);")
    lines.append("  case (index)")
    for index, item in enumerate(items):
        lines.append(f"    {index}: return $bits(dut.{item['path']});")
    lines.append(f"    PROBE: return $bits(dut.{probe_path});")
    lines += ["    default: return -1;", "  endcase", "endfunction", ""]

    lines.append("function automatic bit target_gate(input int index);")
    lines.append("  case (index)")
    for index, item in enumerate(items):
        if item["gate"]:
            lines.append(f"    {index}: return 1'b1;")
    lines += ["    default: return 1'b0;", "  endcase", "endfunction", ""]

    # Each target forces from a value of its own, because a forced value follows its right-hand side
    # for as long as the force holds.
    everything = list(enumerate(items)) + [("PROBE", {"path": probe_path, "width": probe_width})]
    for index, item in everything:
        lines.append(f"logic [{item['width'] - 1}:0] fault_{str(index).lower()};")
    lines.append("")
    lines.append("task automatic target_force(input int index, input int bit_index);")
    lines.append("  case (index)")
    for index, item in everything:
        path = f"dut.{item['path']}"
        value = f"fault_{str(index).lower()}"
        width = item["width"]
        lines.append(f"    {index}: begin")
        lines.append(f"      {value} = {path} ^ ({width}'(1) << bit_index);")
        lines.append(f"      force {path} = {value};")
        lines.append("    end")
    lines += ["    default: $fatal(1, \"no fault target %0d\", index);", "  endcase", "endtask", ""]

    # The flipped value is written back as the force ends, so that the register's next value is
    # computed from it and a register that is not written keeps it, as after an upset. Without the
    # write the simulator may give back the value from before the force.
    lines.append("task automatic target_release(input int index);")
    lines.append("  case (index)")
    for index, item in everything:
        path = f"dut.{item['path']}"
        if item.get("gate"):
            lines.append(f"    {index}: release {path};")
        else:
            lines.append(f"    {index}: begin")
            lines.append(f"      release {path};")
            lines.append(f"      {path} = fault_{str(index).lower()};")
            lines.append("    end")
    lines += ["    default: ;", "  endcase", "endtask"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--out", type=Path, help="write the include here")
    parser.add_argument("--check", type=Path, help="fail unless this include is up to date")
    args = parser.parse_args()

    errors = check_rtl(args.rtl)
    for error in errors:
        print(f"fault targets: {error}", file=sys.stderr)
    if errors:
        return 1

    items = targets()
    text = render(items)
    bits = sum(item["width"] for item in items)
    if args.out:
        out = args.out if args.out.is_absolute() else ROOT / args.out
        out.write_text(text)
    if args.check:
        if not args.check.exists() or args.check.read_text() != text:
            print(f"fault targets: {args.check} is out of date, run {COMMAND}", file=sys.stderr)
            return 1
    print(f"fault targets: {len(items)} registers and gates, {bits} bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
