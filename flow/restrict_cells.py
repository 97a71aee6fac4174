#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PREFIX = "sg13g2_"

# withdrawn by the foundry's yield review
FOUR_INPUT = {"nand4_1", "nor4_1", "nor4_2", "mux4_1"}
WIDE_AOI = {"a221oi_1"}
LATCHES = {"dlhq_1", "dlhr_1", "dlhrq_1", "dllr_1", "dllrq_1"}
SMALLEST_DRIVE = {
    "a21o_1", "a21oi_1", "and2_1", "and3_1", "and4_1", "buf_1", "dfrbp_1", "dfrbpq_1",
    "ebufn_2", "einvn_2", "inv_1", "mux2_1", "nand2_1", "nand2b_1", "nor2_1", "nor2b_1",
    "nor3_1", "or2_1", "or3_1", "or4_1", "sdfrbp_1", "sdfrbpq_1",
}

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{};]', re.S)
HEADER = re.compile(r'(\w+)\s*\(([^)]*)\)\s*$', re.S)
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*$', re.S)
DRIVE = re.compile(r'^(.*)_(\d+)$')


class Group:
    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.end = None
        self.attributes = {}
        self.children = []


def strip_comments(text):
    return re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)


def parse_liberty(text):
    root = Group("root", "", 0)
    stack = [root]
    boundary = 0
    for match in TOKEN.finditer(text):
        token = match.group()
        if token[0] in '/"':
            continue
        if token == "{":
            header = strip_comments(text[boundary:match.start()]).strip()
            found = HEADER.search(header)
            if not found:
                raise ValueError(f"unreadable group header near offset {match.start()}: {header[:60]!r}")
            keyword = text.rfind(found.group(1), boundary, match.start())
            group = Group(found.group(1), found.group(2).strip().strip('"'), keyword)
            stack[-1].children.append(group)
            stack.append(group)
        elif token == "}":
            if len(stack) == 1:
                raise ValueError(f"unbalanced brace at offset {match.start()}")
            stack.pop().end = match.end()
        else:
            statement = ATTRIBUTE.match(strip_comments(text[boundary:match.start()]))
            if statement:
                stack[-1].attributes[statement.group(1)] = statement.group(2).strip('"')
        boundary = match.end()
    if len(stack) != 1:
        raise ValueError("unclosed group at end of file")
    libraries = [group for group in root.children if group.kind == "library"]
    if len(libraries) != 1:
        raise ValueError("expected exactly one library group")
    return libraries[0]


def describe(cell):
    pins = [child for child in cell.children if child.kind == "pin"]
    inputs = [pin for pin in pins if pin.attributes.get("direction") == "input"]
    functions = [pin.attributes.get("function", "") for pin in pins
                 if pin.attributes.get("direction") == "output"]
    kinds = {child.kind for child in cell.children}
    return {
        "inputs": len(inputs),
        "filler": cell.attributes.get("is_filler_cell") == "true"
                  or cell.attributes.get("is_decap_cell") == "true",
        "clock_gate": "clock_gating_integrated_cell" in cell.attributes,
        "latch": "latch" in kinds,
        "sequential": bool(kinds & {"ff", "latch", "statetable"}),
        "logic_output": any(function not in ("", "0", "1") for function in functions),
    }


def is_logic(info):
    return not info["filler"] and (info["logic_output"] or info["sequential"])


def derive(cells):
    derived = {"four-input": set(), "wide AOI/OAI": set(), "latch": set(), "smallest drive": set()}
    families = {}
    for name, info in cells.items():
        if not is_logic(info):
            continue
        short = name[len(PREFIX):]
        found = DRIVE.match(short)
        stem, drive = (found.group(1), int(found.group(2))) if found else (short, 0)
        if re.fullmatch(r'(nand|nor|mux)4', stem):
            derived["four-input"].add(short)
        elif re.fullmatch(r'a\d+oi|o\d+ai', stem) and info["inputs"] > 4:
            derived["wide AOI/OAI"].add(short)
        elif info["latch"] and not info["clock_gate"]:
            derived["latch"].add(short)
        else:
            families.setdefault(stem, []).append((drive, short))
    for members in families.values():
        if len(members) > 1:
            derived["smallest drive"].add(min(members)[1])
    return derived


def cut(text, spans):
    pieces = []
    position = 0
    for start, end in sorted(spans):
        line_start = text.rfind("\n", 0, start) + 1
        if text[line_start:start].strip() == "":
            start = line_start
        if text[end:end + 1] == "\n":
            end += 1
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


def restrict_liberty(path, withdrawn):
    text = path.read_text()
    library = parse_liberty(text)
    cells = {cell.args: cell for cell in library.children if cell.kind == "cell"}
    missing = sorted(withdrawn - cells.keys())
    if missing:
        raise ValueError(f"{path.name}: withdrawn cells not in the library: {' '.join(missing)}")
    restricted = cut(text, [(cells[name].start, cells[name].end) for name in withdrawn])
    kept = {cell.args for cell in parse_liberty(restricted).children if cell.kind == "cell"}
    if kept & withdrawn or kept != cells.keys() - withdrawn:
        raise ValueError(f"{path.name}: restricted copy does not hold exactly the kept cells")
    return restricted, {name: describe(cell) for name, cell in cells.items()}


def lef_macros(text):
    return {found.group(1): found for found in
            re.finditer(r'^MACRO\s+(\S+)\s*\n.*?^END\s+\1\s*\n', text, re.S | re.M)}


def restrict_lef(path, withdrawn):
    text = path.read_text()
    macros = lef_macros(text)
    missing = sorted(withdrawn - macros.keys())
    if missing:
        raise ValueError(f"{path.name}: withdrawn cells not in the LEF: {' '.join(missing)}")
    restricted = cut(text, [macros[name].span() for name in withdrawn])
    kept = set(lef_macros(restricted))
    if kept & withdrawn or kept != macros.keys() - withdrawn:
        raise ValueError(f"{path.name}: restricted copy does not hold exactly the kept cells")
    return restricted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True, type=Path)
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    expected = {
        "four-input": FOUR_INPUT,
        "wide AOI/OAI": WIDE_AOI,
        "latch": LATCHES,
        "smallest drive": SMALLEST_DRIVE,
    }
    withdrawn = {PREFIX + name for names in expected.values() for name in names}
    args.out.mkdir(parents=True, exist_ok=True)
    failures = []

    # each corner derives the same list
    outputs = {}
    for path in args.liberty:
        restricted, cells = restrict_liberty(path, withdrawn)
        derived = derive(cells)
        for reason, names in expected.items():
            if derived[reason] != names:
                extra = sorted(derived[reason] - names)
                lacking = sorted(names - derived[reason])
                failures.append(f"{path.name}: {reason}: derived but not listed {extra}, "
                                f"listed but not derived {lacking}")
        outputs[args.out / path.name] = restricted
    outputs[args.out / args.lef.name] = restrict_lef(args.lef, withdrawn)

    if failures:
        for failure in failures:
            print(f"restrict_cells: {failure}", file=sys.stderr)
        return 1

    for path, text in outputs.items():
        path.write_text(text)
    lines = [f"{PREFIX}{name} {reason.replace(' ', '_')}\n"
             for reason, names in expected.items() for name in sorted(names)]
    (args.out / "withdrawn.txt").write_text("".join(lines))
    print(f"restrict_cells: {len(withdrawn)} cells withdrawn from {len(args.liberty)} Liberty files "
          f"and {args.lef.name}; derived list matches the withdrawn list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
