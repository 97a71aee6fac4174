import argparse
import re
import sys

import klayout.db as kdb


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="GDS file with the layouts of cells or macros")
    parser.add_argument("--map", required=True, help="the kit's layer map for LEF and DEF")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF pins go to the drawing and pin datatypes and their names to the text datatype, as the map says
    config = kdb.LEFDEFReaderConfiguration()
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_layout_files = args.gds
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options = kdb.LoadLayoutOptions()
    options.lefdef_config = config

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # every cell and macro that the design places must come with its layout
    macros = lef_macros(args.lef[1:])
    used = set()
    for index in top.each_child_cell():
        used.add(layout.cell(index).name)
    library = set()
    for path in args.gds:
        cells = kdb.Layout()
        cells.read(path)
        library.update(cell.name for cell in cells.each_cell())
    missing = sorted(name for name in used if name in macros and name not in library)
    empty = sorted(name for name in used if name in macros and layout.cell(name).bbox().empty())
    if missing or empty:
        sys.exit(f"gds: no layout for {', '.join(missing + empty)}")

    pin_layers = 0
    labels = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        shapes = top.shapes(layer_index)
        if info.datatype == 2 and not shapes.is_empty():
            pin_layers += 1
        if info.datatype == 25:
            labels += sum(1 for shape in shapes.each() if shape.is_text())
    if pin_layers == 0 or labels == 0:
        sys.exit("gds: the top cell has no pin shapes or no pin labels")

    layout.write(args.out)
    print(f"gds: {args.out}, {len(used & macros)} cell kinds, {labels} pin labels on {pin_layers} pin layers")


if __name__ == "__main__":
    main()
