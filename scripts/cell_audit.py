#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign",
    "supply0", "supply1", "tri", "wand", "wor", "parameter", "localparam", "defparam",
}


def read_withdrawn(path):
    names = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            names.add(line.split()[0])
    if not names:
        raise ValueError(f"{path}: empty withdrawn list")
    return names


def lef_masters(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r'^MACRO\s+(\S+)', Path(path).read_text(), re.M))
    return names


def netlist_masters(path):
    text = Path(path).read_text()
    text = re.sub(r'/\*.*?\*/|//[^\n]*|\(\*.*?\*\)', ' ', text, flags=re.S)
    modules = set(re.findall(r'\bmodule\s+(\S+?)\s*[#(;]', text))
    masters = Counter()
    for statement in text.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] in KEYWORDS:
            continue
        if words[0] == "endmodule":
            words = words[1:]
            if len(words) < 2 or words[0] in KEYWORDS:
                continue
        if "(" not in statement or words[0].startswith(("(", ".", ")")):
            continue
        masters[words[0]] += 1
    if not masters:
        raise ValueError(f"{path}: no cell instances found")
    return Counter({name: count for name, count in masters.items() if name not in modules})


def def_masters(path):
    text = Path(path).read_text()
    section = re.search(r'^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS', text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    masters = Counter(re.findall(r'^\s*-\s+\S+\s+(\S+)', section.group(1), re.M))
    if not masters:
        raise ValueError(f"{path}: COMPONENTS section is empty")
    return masters


def gds_masters(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    masters = Counter()
    for cell in layout.each_cell():
        masters[cell.name] += sum(1 for _ in cell.each_parent_inst())
    if not masters:
        raise ValueError(f"{path}: no cells in the layout")
    return masters


def audit(kind, path, masters, withdrawn, allowed, lines):
    found = sorted(name for name in masters if name in withdrawn)
    unknown = sorted(name for name in masters if allowed and name not in allowed and name not in withdrawn)
    if kind == "gds":
        unknown = []
    total = sum(masters.values())
    lines.append(f"{kind} {path}: {total} instances of {len(masters)} masters")
    for name in found:
        placed = masters[name] if masters[name] else "defined, not placed"
        lines.append(f"  withdrawn cell {name}: {placed}")
    for name in unknown:
        lines.append(f"  master not in the restricted libraries {name}: {masters[name]}")
    return not found and not unknown


def run_audit(args):
    withdrawn = read_withdrawn(args.withdrawn)
    allowed = lef_masters(args.lef) if args.lef else set()
    if allowed & withdrawn:
        print("cell_audit: a restricted LEF still holds withdrawn cells", file=sys.stderr)
        return 1
    inputs = [("netlist", args.netlist, netlist_masters), ("def", args.def_file, def_masters),
              ("gds", args.gds, gds_masters)]
    if not any(path for _, path, _ in inputs):
        print("cell_audit: nothing to audit", file=sys.stderr)
        return 1
    lines = []
    passed = True
    for kind, path, reader in inputs:
        if not path:
            continue
        try:
            masters = reader(path)
        except (OSError, ValueError, ImportError) as error:
            lines.append(f"{kind} {path}: cannot be read: {error}")
            passed = False
            continue
        passed &= audit(kind, path, masters, withdrawn, allowed, lines)
    lines.append(f"cell audit: {'PASS' if passed else 'FAIL'}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)
    return 0 if passed else 1


def write_samples(folder, good, bad):
    import klayout.db as db

    folder.mkdir(parents=True, exist_ok=True)
    for name, extra in (("good", good), ("bad", bad)):
        cells = ["sg13g2_nand2_2", "sg13g2_dfrbpq_2", extra]
        body = "".join(f"  {cell} u{index} (.A(a), .Y(y{index}));\n" for index, cell in enumerate(cells))
        (folder / f"{name}.v").write_text(
            "module sample (a, y0, y1, y2);\n  input a;\n  output y0, y1, y2;\n" + body + "endmodule\n")
        components = "".join(f"  - u{index} {cell} + PLACED ( {index * 2000} 0 ) N ;\n"
                             for index, cell in enumerate(cells))
        (folder / f"{name}.def").write_text(
            "VERSION 5.8 ;\nDESIGN sample ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            "DIEAREA ( 0 0 ) ( 10000 10000 ) ;\n"
            f"COMPONENTS {len(cells)} ;\n{components}END COMPONENTS\nEND DESIGN\n")
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("sample")
        metal = layout.layer(8, 0)
        for index, cell in enumerate(cells):
            child = layout.create_cell(cell)
            child.shapes(metal).insert(db.Box(0, 0, 480, 3780))
            top.insert(db.CellInstArray(child.cell_index(), db.Trans(index * 2000, 0)))
        layout.write(str(folder / f"{name}.gds"))


def selftest(args):
    withdrawn = sorted(read_withdrawn(args.withdrawn))
    allowed = sorted(lef_masters(args.lef) - set(withdrawn)) if args.lef else []
    good = "sg13g2_xor2_1" if "sg13g2_xor2_1" in allowed or not allowed else allowed[0]
    folder = Path(args.selftest)
    write_samples(folder, good, withdrawn[0])
    base = [sys.executable, __file__, "--withdrawn", args.withdrawn]
    for lef in args.lef or []:
        base += ["--lef", lef]
    cases = [("clean netlist, DEF and GDS", "good", "good", "good", 0),
             ("withdrawn cell in the netlist", "bad", "good", "good", 1),
             ("withdrawn cell in the DEF", "good", "bad", "good", 1),
             ("withdrawn cell in the GDS", "good", "good", "bad", 1)]
    failures = 0
    for label, netlist, def_file, gds, expected in cases:
        command = base + ["--netlist", str(folder / f"{netlist}.v"), "--def", str(folder / f"{def_file}.def"),
                          "--gds", str(folder / f"{gds}.gds")]
        result = subprocess.run(command, capture_output=True, text=True)
        outcome = "ok" if result.returncode == expected else "WRONG"
        failures += outcome != "ok"
        print(f"{label}: exit {result.returncode}, expected {expected}: {outcome}")
        if outcome != "ok":
            print(result.stdout + result.stderr, end="")
    print(f"audit self-test: {'PASS' if not failures else 'FAIL'} ({withdrawn[0]} as the withdrawn cell)")
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--withdrawn", required=True)
    parser.add_argument("--lef", action="append")
    parser.add_argument("--netlist")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--gds")
    parser.add_argument("--report")
    parser.add_argument("--selftest", metavar="FOLDER")
    args = parser.parse_args()
    return selftest(args) if args.selftest else run_audit(args)


if __name__ == "__main__":
    sys.exit(main())
