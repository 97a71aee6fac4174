#!/usr/bin/env python3
import argparse
import re
import sys
import tempfile
from pathlib import Path

HEADER = ["endpoint", "slack_ns", "startpoint", "kind", "group", "start_clock", "end_clock", "scene"]
KINDS = {"register", "input", "output", "bound", "gating", "recovery"}

# fixed classes in table order, then "other: START to END" by unit
CLASSES = [
    ("sram", "SRAM read into the bank and pool registers"),
    ("din_valid_beat", "inputs din_valid, din_beat"),
    ("din_data", "inputs din_data"),
    ("din_tag", "inputs din_tag"),
    ("key_valid", "input key_valid"),
    ("key_other", "inputs key_data, key_slot, key_round, key_beat"),
    ("cfg_in", "inputs cfg_req, cfg_we, cfg_addr, cfg_wdata"),
    ("trng_in", "inputs trng_valid, trng_data"),
    ("test_in", "test inputs test_mode, scan_en, scan_in"),
    ("datapath", "lanes, linear layer and key adder"),
    ("alarm_ready", "outputs alarm, din_ready, key_ready"),
    ("dout", "outputs dout_valid, dout_data, dout_beat, dout_fault"),
    ("cfg_out", "outputs cfg_ack, cfg_rdata"),
    ("scan_out", "outputs scan_out"),
    ("crossing", "crossing bounds from the cfg and trng crossing registers"),
    ("core_reset", "core_rst_n bound"),
    ("port_reset", "cfg_rst_n and trng_rst_n bounds"),
    ("recovery", "reset release into the registers (recovery)"),
]
LABELS = dict(CLASSES)

INPUT_GROUPS = {
    "din_valid": "din_valid_beat",
    "din_beat": "din_valid_beat",
    "din_data": "din_data",
    "din_tag": "din_tag",
    "key_valid": "key_valid",
    "key_data": "key_other",
    "key_slot": "key_other",
    "key_round": "key_other",
    "key_beat": "key_other",
    "cfg_req": "cfg_in",
    "cfg_we": "cfg_in",
    "cfg_addr": "cfg_in",
    "cfg_wdata": "cfg_in",
    "trng_valid": "trng_in",
    "trng_data": "trng_in",
    "test_mode": "test_in",
    "scan_en": "test_in",
    "scan_in": "test_in",
}
OUTPUT_GROUPS = {
    "alarm": "alarm_ready",
    "din_ready": "alarm_ready",
    "key_ready": "alarm_ready",
    "dout_valid": "dout",
    "dout_data": "dout",
    "dout_beat": "dout",
    "dout_fault": "dout",
    "cfg_ack": "cfg_out",
    "cfg_rdata": "cfg_out",
    "scan_out": "scan_out",
}
RESET_PORTS = {"core_rst_n": "core_reset", "cfg_rst_n": "port_reset", "trng_rst_n": "port_reset"}

UNITS = {"u_lane", "u_state", "u_keystore", "u_din", "u_dout", "u_check", "u_seq", "u_entropy",
         "u_regs", "u_rst_sync"}
DATAPATH_UNITS = {"u_lane", "u_state"}

SRAM_MACRO = re.compile(r"^(u_keystore\.u_bank\[\d+\]\.u_sram|u_entropy\.u_pool\.u_pool)\.u_macro$")
SRAM_TARGET = re.compile(r"^(u_keystore\.u_bank\[\d+\]\.bank_word|u_entropy\.u_pool\.reseed_data)\[\d+\]")

# the launching registers of the crossing bounds in constraints/func.sdc
CROSSING_STARTS = re.compile(
    r"^(u_regs\.u_cfg\.request_"
    r"|u_regs\.u_cfg_reset\.u_rst_sync\.stage2"
    r"|u_regs\.u_core\.ack_toggle"
    r"|u_regs\.u_core\.read_data"
    r"|u_regs\.u_core_reset\.u_rst_sync\.stage2"
    r"|u_entropy\.u_write\.(write_pointer|words|overrun_toggle|clearing)"
    r"|u_entropy\.u_trng_reset\.u_rst_sync\.stage2"
    r"|u_entropy\.u_read\.read_pointer"
    r"|u_entropy\.u_core_reset\.u_rst_sync\.stage2)"
)

PORT = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)(\[\d+\])?$")
UNIT = re.compile(r"^(u_[a-z_]+)(\[\d+\])?\.")


class PathError(Exception):
    pass


def instance(pin):
    if "/" not in pin:
        return None
    return pin.rsplit("/", 1)[0]


def port_name(name):
    match = PORT.match(name)
    return match[1] if match and "/" not in name else None


def unit(pin):
    cell = instance(pin)
    if cell is None:
        return None
    match = UNIT.match(cell)
    if match and match[1] in UNITS:
        return match[1]
    return None


def classify(row):
    endpoint, startpoint, kind = row["endpoint"], row["startpoint"], row["kind"]
    start_port = port_name(startpoint)
    end_port = port_name(endpoint)

    if kind == "bound":
        if start_port in RESET_PORTS:
            return RESET_PORTS[start_port]
        start_cell = instance(startpoint)
        if start_cell and CROSSING_STARTS.match(start_cell):
            return "crossing"
        raise PathError(f"bound from {startpoint} is neither a crossing nor a reset port")

    if kind == "input":
        if start_port in INPUT_GROUPS:
            return INPUT_GROUPS[start_port]
        raise PathError(f"input path from {startpoint}, which is no input port of a group")

    if kind == "output":
        if end_port in OUTPUT_GROUPS:
            return OUTPUT_GROUPS[end_port]
        raise PathError(f"output path to {endpoint}, which is no output port of a group")

    if kind == "recovery":
        return "recovery"

    start_cell = instance(startpoint)
    end_cell = instance(endpoint)
    if start_cell and end_cell and SRAM_MACRO.match(start_cell) and SRAM_TARGET.match(end_cell):
        return "sram"
    start_unit = unit(startpoint)
    end_unit = unit(endpoint)
    if start_unit is None or end_unit is None:
        raise PathError(f"{kind} path from {startpoint} to {endpoint} has no unit at one end")
    if start_unit in DATAPATH_UNITS and end_unit in DATAPATH_UNITS:
        return "datapath"
    return f"other: {start_unit} to {end_unit}"


def read_rows(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise PathError(f"{path}: the first line is not the header {' '.join(HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or any(field == "" for field in fields):
            raise PathError(f"{path}:{number}: {len(fields)} fields, not {len(HEADER)} filled: {line!r}")
        row = dict(zip(HEADER, fields))
        try:
            row["slack_ns"] = float(row["slack_ns"])
        except ValueError:
            raise PathError(f"{path}:{number}: slack {row['slack_ns']!r} is no number") from None
        if row["kind"] not in KINDS:
            raise PathError(f"{path}:{number}: unknown kind {row['kind']!r}")
        row["line"] = number
        rows.append(row)
    return rows


def tally(rows):
    table = {key: {"count": 0, "worst": None, "tns": 0.0, "row": None} for key, label in CLASSES}
    for row in rows:
        try:
            key = classify(row)
        except PathError as error:
            raise PathError(f"line {row['line']}: {error}") from None
        entry = table.setdefault(key, {"count": 0, "worst": None, "tns": 0.0, "row": None})
        entry["count"] += 1
        entry["tns"] += min(row["slack_ns"], 0.0)
        if entry["worst"] is None or row["slack_ns"] < entry["worst"]:
            entry["worst"] = row["slack_ns"]
            entry["row"] = row
    return table


def write_table(table, out):
    out.write("class\tendpoints\tworst_ns\ttns_ns\tworst_endpoint\tworst_startpoint\n")
    for key, entry in table.items():
        label = LABELS.get(key, key)
        worst = "" if entry["worst"] is None else f"{entry['worst']:.4f}"
        endpoint = entry["row"]["endpoint"] if entry["row"] else ""
        startpoint = entry["row"]["startpoint"] if entry["row"] else ""
        out.write(f"{label}\t{entry['count']}\t{worst}\t{entry['tns']:.4f}\t{endpoint}\t{startpoint}\n")


def print_table(table, rows):
    width = max(len(LABELS.get(key, key)) for key in table)
    print(f"{'class':<{width}}  {'endpoints':>9}  {'worst ns':>9}  {'tns ns':>10}")
    for key, entry in table.items():
        worst = "" if entry["worst"] is None else f"{entry['worst']:.4f}"
        print(f"{LABELS.get(key, key):<{width}}  {entry['count']:>9}  {worst:>9}  {entry['tns']:>10.4f}")
    total = sum(min(row["slack_ns"], 0.0) for row in rows)
    worst = min((row["slack_ns"] for row in rows), default=None)
    worst_text = "" if worst is None else f"{worst:.4f}"
    print(f"{'all':<{width}}  {len(rows):>9}  {worst_text:>9}  {total:>10.4f}")


def selftest():
    sample = [
        ("u_keystore.u_bank[4].bank_word[39]$_DFF_P_/D", "u_keystore.u_bank[4].u_sram.u_macro/A_DOUT[39]", "register"),
        ("u_din.beat_data[435]$_DFF_P_/D", "din_beat[0]", "input"),
        ("u_din.beat_data[12]$_DFF_P_/D", "din_data[12]", "input"),
        ("u_din.tag_a[1]$_DFFE_PP_/D", "din_tag[1]", "input"),
        ("u_keystore.key_ready_q$_DFF_PP0_/D", "key_valid", "input"),
        ("u_keystore.write_key[7]$_DFFE_PP_/D", "key_data[7]", "input"),
        ("u_regs.u_cfg.request_data[3]$_DFFE_PP_/D", "cfg_wdata[3]", "input"),
        ("u_entropy.u_write.words[238]$_DFFE_PP_/D", "trng_valid", "input"),
        ("u_lane[0].u_lane.x_a[3]$_DFFE_PP_/D", "scan_in[2]", "input"),
        ("u_state.u_set[0].u_slot[1].state_q[7]$_DFF_PP0_/D", "u_state.u_set[0].u_slot[0].u_word[1].key_q[3]$_DFF_PP0_/CLK", "register"),
        ("alarm", "u_check.alarm$_DFF_PP0_/CLK", "output"),
        ("dout_data[5]", "u_dout.dout_data[5]$_DFF_P_/CLK", "output"),
        ("cfg_rdata[0]", "u_regs.u_cfg.cfg_rdata[0]$_DFFE_PP_/CLK", "output"),
        ("scan_out[3]", "u_lane[1].u_lane.x_b[0]$_DFFE_PP_/CLK", "output"),
        ("u_regs.u_core.request_sync.stage1$_DFF_PN0_/D", "u_regs.u_cfg.request_toggle$_DFFE_PP0P_/CLK", "bound"),
        ("u_rst_sync.stage2$_DFF_PN0_/RESET_B", "core_rst_n", "bound"),
        ("u_regs.u_cfg_reset.u_rst_sync.stage1$_DFF_PN0_/RESET_B", "cfg_rst_n", "bound"),
        ("u_lane[2].u_lane.x3_a[1]$_DFFE_PP_/RESET_B", "u_rst_sync.stage2$_DFF_PN0_/CLK", "recovery"),
        ("u_lane[3].u_lane.xr_b[4]$_DFFE_PP_/D", "u_seq.u_control_a.issue_q[1]$_DFF_PP0_/CLK", "register"),
    ]
    lines = ["\t".join(HEADER)]
    for number, (endpoint, startpoint, kind) in enumerate(sample):
        lines.append("\t".join([endpoint, f"-{0.01 * (number + 1):.4f}", startpoint, kind, "core_clk",
                                "core_clk", "core_clk", "func_slow"]))
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "sample.tsv"
        path.write_text("\n".join(lines) + "\n")
        table = tally(read_rows(path))
        for key, label in CLASSES:
            if table[key]["count"] != 1:
                failures.append(f"class {key} has {table[key]['count']} rows, not 1")
        other = table.get("other: u_seq to u_lane")
        if other is None or other["count"] != 1:
            failures.append("the u_seq to u_lane row is not in its other class")
        if sum(entry["count"] for entry in table.values()) != len(sample):
            failures.append("the classes do not add up to the rows")
        if abs(table["sram"]["worst"] + 0.01) > 1e-9 or abs(table["sram"]["tns"] + 0.01) > 1e-9:
            failures.append("the SRAM class has the wrong worst slack or total")

        # bad inputs, each of which must stop the script
        bad_cases = {
            "a row with a field missing": lines + ["u_din.beat_data[1]$_DFF_P_/D\t-0.1\tdin_beat[0]\tinput"],
            "a slack that is no number": lines + ["alarm\tminus\tu_check.alarm$_DFF_PP0_/CLK\toutput\tcore_clk\tcore_clk\tcore_clk\tfunc_slow"],
            "a register path outside every unit": lines + ["u_new.flag$_DFF_P_/D\t-0.1\tu_din.last_taken$_DFF_P_/CLK\tregister\tcore_clk\tcore_clk\tcore_clk\tfunc_slow"],
            "a bound from no crossing register": lines + ["u_din.tag_a[1]$_DFFE_PP_/D\t-0.1\tu_din.last_taken$_DFF_P_/CLK\tbound\tpath delay\tcore_clk\tnone\tfunc_slow"],
        }
        for name, bad_lines in bad_cases.items():
            path.write_text("\n".join(bad_lines) + "\n")
            try:
                tally(read_rows(path))
            except PathError as error:
                print(f"path_classes selftest: {name} stops the script ({error})")
            else:
                failures.append(f"{name} passed")

    for failure in failures:
        print(f"path_classes selftest: FAIL, {failure}")
    if failures:
        return 1
    print(f"path_classes selftest: PASS, {len(sample)} rows in {len(CLASSES) + 1} classes, "
          f"and {len(bad_cases)} bad inputs stop the script")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv", nargs="?")
    parser.add_argument("--out")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not args.tsv:
        parser.error("a failing-endpoint TSV is needed")
    try:
        rows = read_rows(args.tsv)
        table = tally(rows)
    except (PathError, OSError) as error:
        print(f"path_classes: {error}", file=sys.stderr)
        return 1
    print_table(table, rows)
    if args.out:
        with open(args.out, "w") as out:
            write_table(table, out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
