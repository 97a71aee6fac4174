"""Picture of the spare cells, the patch's cells and its nets' wires over the outline, the macros and the logic."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--new", action="append", default=[], help="pattern of the patch's cells")
    parser.add_argument("--spare", default=r"spare_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--nets", help="file of the nets whose wires are drawn, one name a line")
    parser.add_argument("--old-def", help="the layout before the change: only wires that it lacks are drawn")
    arguments = parser.parse_args()

    text = open(arguments.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)", text).groups()]
    sizes = macro_sizes(arguments.lef)
    new = [re.compile(pattern) for pattern in arguments.new]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(("outline", "macro", "logic", "spare", "new", "wire"))}
    top.shapes(layers["outline"]).insert(db.Box(*die))
    counts = {"spare": 0, "new": 0, "wire": 0}
    for name, master, x, y in COMPONENT.findall(text):
        x, y = int(x), int(y)
        if master in sizes:
            width, height = sizes[master]
            top.shapes(layers["macro"]).insert(db.Box(x, y, x + int(width * units), y + int(height * units)))
        elif any(pattern.match(name) for pattern in new):
            top.shapes(layers["new"]).insert(db.Box(x - 6 * units, y - 6 * units, x + 6 * units, y + 6 * units))
            counts["new"] += 1
        elif name.startswith(arguments.spare):
            top.shapes(layers["spare"]).insert(db.Box(x - 4 * units, y - 4 * units, x + 4 * units, y + 4 * units))
            counts["spare"] += 1
        elif not master.startswith("sg13g2_fill"):
            top.shapes(layers["logic"]).insert(db.Box(x, y, x + units, y + units))

    def net_blocks(source):
        start = source.index("\nNETS ")
        return {block.split()[0].replace("\\", ""): block
                for block in source[start:source.index("END NETS", start)].split("\n    - ")[1:]}

    if arguments.nets:
        wanted = {line.strip() for line in open(arguments.nets) if line.strip()}
        before = net_blocks(open(arguments.old_def).read()) if arguments.old_def else {}
        for name, block in net_blocks(text).items():
            if name not in wanted:
                continue
            counts["wire"] += 1
            kept = {line.strip().replace("+ ROUTED", "NEW") for line in before.get(name, "").splitlines()}
            for line in block.splitlines():
                if line.strip().replace("+ ROUTED", "NEW") in kept:
                    continue
                points = []
                for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", line.split("RECT")[0]):
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                if len(points) == 2 and points[0] != points[1] and ("NEW" in line or "ROUTED" in line):
                    top.shapes(layers["wire"]).insert(db.Path([db.Point(*point) for point in points], 3 * units))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "eco"
    colours = {"outline": 0x000000, "macro": 0xb0b0b0, "logic": 0xc8d8e8, "spare": 0xd02020, "new": 0x2040d0,
               "wire": 0x20a040}
    for name, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/0@1"
        properties.source_layer_index = layer
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 1 if name == "outline" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.out, arguments.width, height)
    print(f"picture {arguments.out}: {counts['spare']} spare cells (red), {counts['new']} patch cells (blue), "
          f"wires of {counts['wire']} nets (green)")


if __name__ == "__main__":
    main()
