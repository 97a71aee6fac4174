#!/usr/bin/env python3
"""Layer digests of a GDS layout: the base-layer check of a metal-only ECO and its mask list."""

import argparse
import hashlib
import multiprocessing
import os
import shlex
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import defaultdict
from pathlib import Path

import klayout.db as kdb
import numpy as np

# A metal-only ECO may change these layers with every datatype of theirs (drawing, pin, text,
# filler and the rest). Every other layer is a base layer, among them a layer that the kit's
# layer properties do not name.
ROUTING_STACK = {
    "Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
    "Via1", "Via2", "Via3", "Via4",
    "TopVia1", "TopVia2", "TopMetal1", "TopMetal2",
}

UNNAMED = "-"
PASS, DIFFERS, CANNOT_RUN = 0, 1, 2


class LayoutError(Exception):
    pass


def is_base(name):
    return name.split(".")[0] not in ROUTING_STACK


def kit_layer_names(path=None):
    if path is None:
        path = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
    if not Path(path).is_file():
        raise LayoutError(f"no layer properties file {path}")
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if not name or not source:
            continue
        layer, _, datatype = source.split("@")[0].strip().partition("/")
        if layer.isdigit() and datatype.isdigit():
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise LayoutError(f"no layer names in {path}")
    return names


def sha256_file(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# shape keys

def ring(points):
    """A polygon contour turned clockwise and started at its lowest point, so that a shift keeps it."""
    area = 0
    for index, (x, y) in enumerate(points):
        next_x, next_y = points[(index + 1) % len(points)]
        area += x * next_y - next_x * y
    if area > 0:
        points.reverse()
    start = points.index(min(points))
    return points[start:] + points[:start]


def box_key(box):
    return ("box",), (box.left, box.bottom, box.right, box.top)


def shape_key(shape, trans):
    """The structure of a shape and its coordinates (x and y alternating) after a transformation."""
    if shape.is_box():
        return box_key(shape.box.transformed(trans))
    if shape.is_polygon() or shape.is_simple_polygon():
        polygon = shape.polygon.transformed(trans)
        if polygon.is_box():
            return box_key(polygon.bbox())
        hull = ring([(point.x, point.y) for point in polygon.each_point_hull()])
        holes = sorted(ring([(point.x, point.y) for point in polygon.each_point_hole(index)])
                       for index in range(polygon.holes()))
        structure = ("polygon", len(hull), tuple(len(hole) for hole in holes))
        values = [value for contour in [hull] + holes for point in contour for value in point]
        return structure, tuple(values)
    if shape.is_path():
        path = shape.path.transformed(trans)
        points = [(point.x, point.y) for point in path.each_point()]
        structure = ("path", path.width, path.bgn_ext, path.end_ext, path.round, len(points))
        return structure, tuple(value for point in points for value in point)
    if shape.is_text():
        text = shape.text.transformed(trans)
        structure = ("text", text.string, text.trans.rot, text.size, text.font, int(text.halign), int(text.valign))
        return structure, (text.x, text.y)
    raise LayoutError(f"shape of an unsupported kind: {shape}")


def orientation(code):
    return kdb.Trans(code % 4, code >= 4, 0, 0)


def orientation_matrix(code):
    trans = orientation(code)
    x_axis = trans * kdb.Vector(1, 0)
    y_axis = trans * kdb.Vector(0, 1)
    return np.array([[x_axis.x, y_axis.x], [x_axis.y, y_axis.y]], dtype=np.int64)


MATRICES = [orientation_matrix(code) for code in range(8)]
COMPOSE = [[(orientation(outer) * orientation(inner)).rot for inner in range(8)] for outer in range(8)]


class Flattener:
    """Flattened shapes of a layer under a cell, built cell by cell and shifted in arrays.

    A cell's shapes are kept once for each orientation in which it is placed, and every placement
    only adds its displacement, so the macros' deep hierarchies and the top's placements cost
    array operations instead of one Python call a shape.
    """

    def __init__(self, layout):
        self.layout = layout
        self.groups = {}
        self.memo = {}
        self.memo_layer = None

    def placements(self, cell_index):
        if cell_index not in self.groups:
            found = defaultdict(list)
            for instance in self.layout.cell(cell_index).each_inst():
                if instance.is_complex():
                    raise LayoutError(f"{self.layout.cell(cell_index).name}: placement of "
                                      f"{instance.cell.name} with magnification or free angle")
                child = instance.cell_index
                for trans in instance.cell_inst.each_trans():
                    found[(child, trans.rot)].append((trans.disp.x, trans.disp.y))
            self.groups[cell_index] = [(child, code, np.array(places, dtype=np.int64))
                                       for (child, code), places in found.items()]
        return self.groups[cell_index]

    def own(self, cell_index, code, layer_index):
        trans = orientation(code)
        rows = defaultdict(list)
        for shape in self.layout.cell(cell_index).shapes(layer_index).each():
            structure, values = shape_key(shape, trans)
            rows[structure].append(values)
        return {structure: np.array(values, dtype=np.int64).reshape(len(values), -1)
                for structure, values in rows.items()}

    def shapes(self, cell_index, code, layer_index):
        if self.memo_layer != layer_index:
            self.memo = {}
            self.memo_layer = layer_index
        key = (cell_index, code)
        if key in self.memo:
            return self.memo[key]
        parts = defaultdict(list)
        for structure, values in self.own(cell_index, code, layer_index).items():
            parts[structure].append(values)
        for child, child_code, places in self.placements(cell_index):
            below = self.shapes(child, COMPOSE[code][child_code], layer_index)
            if not below:
                continue
            shifts = places @ MATRICES[code].T
            for structure, values in below.items():
                block = np.tile(values, (len(shifts), 1))
                block[:, 0::2] += np.repeat(shifts[:, 0], len(values))[:, None]
                block[:, 1::2] += np.repeat(shifts[:, 1], len(values))[:, None]
                parts[structure].append(block)
        result = {structure: np.concatenate(values) if len(values) > 1 else values[0]
                  for structure, values in parts.items()}
        self.memo[key] = result
        return result


# shape hashes, 128 bits in two lanes of different mixers

def mix_first(value):
    value = (value ^ (value >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
    value = (value ^ (value >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
    return value ^ (value >> np.uint64(31))


def mix_second(value):
    value = (value ^ (value >> np.uint64(33))) * np.uint64(0xFF51AFD7ED558CCD)
    value = (value ^ (value >> np.uint64(33))) * np.uint64(0xC4CEB9FE1A85EC53)
    return value ^ (value >> np.uint64(33))


def row_hashes(structure, values):
    seed = hashlib.blake2b(repr(structure).encode(), digest_size=16).digest()
    count = len(values)
    first = np.full(count, int.from_bytes(seed[:8], "little"), dtype=np.uint64)
    second = np.full(count, int.from_bytes(seed[8:], "little"), dtype=np.uint64)
    columns = np.ascontiguousarray(values, dtype=np.int64).view(np.uint64)
    for column in range(columns.shape[1]):
        first = mix_first(first ^ columns[:, column])
        second = mix_second(second + columns[:, column])
    return first, second


def sorted_hashes(shapes):
    """Per-shape hashes of a layer as a sorted (n, 2) array, the same for any order of the shapes."""
    if not shapes:
        return np.zeros((0, 2), dtype="<u8")
    lanes = [row_hashes(structure, values) for structure, values in shapes.items()]
    first = np.concatenate([lane[0] for lane in lanes])
    second = np.concatenate([lane[1] for lane in lanes])
    order = np.lexsort((second, first))
    table = np.empty((len(order), 2), dtype="<u8")
    table[:, 0] = first[order]
    table[:, 1] = second[order]
    return table


def table_digest(table):
    return hashlib.blake2b(table.tobytes(), digest_size=16).hexdigest()


def only_in_each(old, new):
    """Shapes only in old and only in new, counted as multisets of shape hashes."""
    both = np.concatenate([old, new])
    weight = np.concatenate([np.ones(len(old), dtype=np.int64), -np.ones(len(new), dtype=np.int64)])
    if len(both) == 0:
        return 0, 0
    order = np.lexsort((both[:, 1], both[:, 0]))
    both = both[order]
    weight = weight[order]
    starts = np.concatenate([[True], np.any(both[1:] != both[:-1], axis=1)])
    balance = np.add.reduceat(weight, np.flatnonzero(starts))
    return int(balance[balance > 0].sum()), int(-balance[balance < 0].sum())


# layouts

class Layers:
    """A GDS file's top cell, flattened one layer at a time."""

    def __init__(self, path):
        if not Path(path).is_file():
            raise LayoutError(f"no GDS file {path}")
        self.path = path
        self.layout = kdb.Layout()
        self.layout.read(str(path))
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise LayoutError(f"{path}: {len(tops)} top cells, expected one")
        self.top = tops[0]
        self.flattener = Flattener(self.layout)
        for cell in self.layout.each_cell():
            self.flattener.placements(cell.cell_index())
        self.indexes = {}
        for layer_index in self.layout.layer_indexes():
            info = self.layout.get_info(layer_index)
            self.indexes[(info.layer, info.datatype)] = layer_index

    def hashes(self, key):
        if key not in self.indexes:
            return np.zeros((0, 2), dtype="<u8")
        shapes = self.flattener.shapes(self.top.cell_index(), 0, self.indexes[key])
        return sorted_hashes(shapes)

    def keys(self):
        return sorted(self.indexes)


def layer_name(names, key):
    return names.get(key, UNNAMED)


LOADED = []


def layer_summary(key):
    tables = [layers.hashes(key) for layers in LOADED]
    summary = [(len(table), table_digest(table)) for table in tables]
    difference = None
    if len(tables) == 2 and summary[0] != summary[1]:
        difference = only_in_each(*tables)
    return key, summary, difference


def summarize(layouts, keys, jobs):
    """Shape count and digest of each layer in each layout, and the shapes only in one of two."""
    LOADED[:] = layouts
    if jobs == 1:
        results = map(layer_summary, keys)
        return {key: (summary, difference) for key, summary, difference in results}
    # the workers are forked after the layouts are read, so that each shares them
    with multiprocessing.get_context("fork").Pool(jobs) as pool:
        results = pool.imap_unordered(layer_summary, keys)
        return {key: (summary, difference) for key, summary, difference in results}


def digest_rows(layers, names, base_only, jobs):
    keys = [key for key in layers.keys() if not base_only or is_base(layer_name(names, key))]
    found = summarize([layers], keys, jobs)
    rows = []
    for key in keys:
        count, digest = found[key][0][0]
        if count:
            rows.append((layer_name(names, key), key, count, digest))
    return rows


def layer_text(key):
    return f"{key[0]}/{key[1]}"


def format_rows(rows):
    lines = [f"{'name':<22} {'layer':<8} {'shapes':>10}  digest"]
    for name, key, count, digest in rows:
        lines.append(f"{name:<22} {layer_text(key):<8} {count:>10}  {digest}")
    return lines


def parse_key(text):
    layer, slash, datatype = text.partition("/")
    if not slash or not layer.isdigit() or not datatype.isdigit():
        raise LayoutError(f"not a layer/datatype: {text}")
    return int(layer), int(datatype)


def read_reference(path):
    if not Path(path).is_file():
        raise LayoutError(f"no reference file {path}")
    def_sum = None
    layers = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "name":
            continue
        if words[0] == "def" and len(words) == 2 and def_sum is None:
            def_sum = words[1]
        elif words[0] == "layer" and len(words) == 5 and words[3].isdigit():
            key = parse_key(words[2])
            if key in layers:
                raise LayoutError(f"{path}:{number}: layer {words[2]} given twice")
            layers[key] = (words[1], int(words[3]), words[4])
        else:
            raise LayoutError(f"{path}:{number}: cannot read '{line}'")
    if def_sum is None or not layers:
        raise LayoutError(f"{path}: no DEF checksum or no layers")
    return def_sum, layers


def compare_base(gds, def_file, reference, names, jobs):
    """Differences between a layout's DEF and base layers and a reference, one line each."""
    def_sum, expected = read_reference(reference)
    if not Path(def_file).is_file():
        raise LayoutError(f"no DEF file {def_file}")
    differences = []
    actual_sum = sha256_file(def_file)
    if actual_sum != def_sum:
        differences.append(f"DEF checksum differs: {actual_sum} against {def_sum}")
    found = {key: (name, count, digest) for name, key, count, digest in digest_rows(Layers(gds), names, True, jobs)}
    for key in sorted(set(expected) | set(found)):
        label = f"{layer_name(names, key)} {layer_text(key)}"
        if key not in found:
            differences.append(f"missing layer: {label} ({expected[key][1]} shapes in the reference)")
        elif key not in expected:
            differences.append(f"extra layer: {label} ({found[key][1]} shapes)")
        else:
            name, count, digest = found[key]
            if name != expected[key][0]:
                differences.append(f"layer name differs: {layer_text(key)} is {name}, "
                                   f"{expected[key][0]} in the reference")
            if count != expected[key][1]:
                differences.append(f"shape count differs: {label} has {count}, {expected[key][1]} in the reference")
            elif digest != expected[key][2]:
                differences.append(f"digest differs: {label} ({count} shapes)")
    return differences, len(found)


# subcommands

def run_digest(args, names):
    rows = digest_rows(Layers(args.gds), names, args.base, args.jobs)
    text = "\n".join(format_rows(rows)) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    sys.stdout.write(text)
    return PASS


def run_reference(args, names):
    command = " ".join(shlex.quote(word) for word in ["python3", "scripts/gds_layers.py"] + sys.argv[1:])
    if not Path(args.def_file).is_file():
        raise LayoutError(f"no DEF file {args.def_file}")
    rows = digest_rows(Layers(args.gds), names, True, args.jobs)
    lines = [f"# generated by {command}, do not edit",
             "# base layers of the released layout and the checksum of its DEF",
             f"def {sha256_file(args.def_file)}"]
    lines.extend(f"layer {name} {layer_text(key)} {count} {digest}" for name, key, count, digest in rows)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"reference: {args.out}, {len(rows)} base layers")
    return PASS


def run_check_base(args, names):
    differences, count = compare_base(args.gds, args.def_file, args.reference, names, args.jobs)
    for line in differences:
        print(f"check-base: {line}")
    if differences:
        print(f"check-base: FAIL, {args.gds} and {args.def_file} are not the layout of {args.reference}")
        return DIFFERS
    print(f"check-base: PASS, DEF checksum and {count} base layers as in {args.reference}")
    return PASS


def mask_changes(old_path, new_path, names, jobs):
    old = Layers(old_path)
    new = Layers(new_path)
    keys = sorted(set(old.keys()) | set(new.keys()))
    found = summarize([old, new], keys, jobs)
    changed = []
    unchanged = []
    for key in keys:
        summary, difference = found[key]
        if summary[0][0] == 0 and summary[1][0] == 0:
            continue
        name = layer_name(names, key)
        if difference is None:
            unchanged.append((name, key))
        else:
            changed.append((name, key) + difference)
    return changed, unchanged


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines.extend(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows)
    lines.append(rule)
    return lines


def run_masks(args, names):
    changed, unchanged = mask_changes(args.old, args.new, names, args.jobs)
    new_name, old_name = (Path(*Path(path).parts[-3:]) for path in (args.new, args.old))
    lines = [f"Layers of ``{new_name}`` compared with ``{old_name}``, shape by shape on the flattened top cell.", ""]
    if changed:
        rows = [(name, layer_text(key), only_old, only_new) for name, key, only_old, only_new in changed]
        lines.extend(rst_table(("layer", "layer/datatype", "only in old", "only in new"), rows))
    else:
        lines.append("No layer differs.")
    lines.extend(["", "Unchanged layers:", ""])
    lines.extend(f"- {name} ({layer_text(key)})" for name, key in unchanged)
    Path(args.out).write_text("\n".join(lines) + "\n")

    base = [entry for entry in changed if is_base(entry[0])]
    for name, key, only_old, only_new in changed:
        kind = "base" if is_base(name) else "metal"
        print(f"masks: {kind} layer {name} {layer_text(key)} differs, "
              f"{only_old} shapes only in old, {only_new} only in new")
    if base:
        print(f"masks: FAIL, {len(base)} base layers differ")
        return DIFFERS
    print(f"masks: PASS, {len(changed)} of {len(changed) + len(unchanged)} layers differ, no base layer among them; "
          f"table in {args.out}")
    return PASS


# self-test

def placed_leaf_with(top, layer_index):
    """A single placement in the top cell of a cell without subcells that has shapes on the layer."""
    for instance in top.each_inst():
        cell = instance.cell
        if not instance.is_regular_array() and cell.hierarchy_levels() == 0 and not cell.shapes(layer_index).is_empty():
            return instance
    raise LayoutError("no placed cell with a shape on the chosen layer")


def moved_shape_copy(source, target, names):
    """One base-layer shape of one placed cell moved by 0.1 um, in a copy of the cell of its own."""
    layout = kdb.Layout()
    layout.read(str(source))
    top = layout.top_cells()[0]
    key = next(key for key, name in names.items() if name == "Activ.drawing")
    layer_index = layout.find_layer(*key)
    instance = placed_leaf_with(top, layer_index)
    cell = instance.cell
    variant = layout.cell(layout.add_cell(cell.name + "_moved_shape"))
    variant.copy_shapes(cell)
    shape = next(iter(variant.shapes(layer_index).each()))
    shape.transform(kdb.Trans(round(0.1 / layout.dbu), 0))
    instance.cell_index = variant.cell_index()
    layout.write(str(target))
    return f"{cell.name} at {instance.trans.disp}"


def moved_cell_copy(source, target):
    """One placed standard cell moved by one site (0.48 um)."""
    layout = kdb.Layout()
    layout.read(str(source))
    top = layout.top_cells()[0]
    chosen = next((instance for instance in top.each_inst() if instance.cell.name.startswith("sg13g2_")
                   and not instance.cell.name.startswith(("sg13g2_fill", "sg13g2_decap"))), None)
    if chosen is None:
        raise LayoutError("no standard cell placed in the top cell")
    before = chosen.trans.disp
    chosen.transform(kdb.Trans(round(0.48 / layout.dbu), 0))
    layout.write(str(target))
    return f"{chosen.cell.name} from {before}"


def added_metal_copy(source, target, names):
    """One Metal2 rectangle added to the top cell."""
    layout = kdb.Layout()
    layout.read(str(source))
    top = layout.top_cells()[0]
    key = next(key for key, name in names.items() if name == "Metal2.drawing")
    center = top.bbox().center()
    top.shapes(layout.layer(*key)).insert(kdb.DBox(0, 0, 0.2, 2.0).to_itype(layout.dbu).moved(center - kdb.Point()))
    layout.write(str(target))
    return f"Metal2 box at {center}"


def changed_def_copy(source, target):
    """One placement line of the DEF changed by one database unit."""
    with open(source) as reader, open(target, "w") as writer:
        changed = None
        for line in reader:
            if changed is None and " + PLACED ( " in line:
                head, _, rest = line.partition(" + PLACED ( ")
                x, _, tail = rest.partition(" ")
                line = f"{head} + PLACED ( {int(x) + 1} {tail}"
                changed = head.split()[1]
            writer.write(line)
    if changed is None:
        raise LayoutError(f"{source}: no placed component")
    return f"component {changed} moved by one unit"


def flat_hashes(layers, key):
    """A layer's shape hashes from KLayout's own recursive walk, shape by shape."""
    rows = defaultdict(list)
    walk = layers.top.begin_shapes_rec(layers.indexes[key])
    while not walk.at_end():
        trans = walk.trans()
        if not trans.is_ortho() or trans.is_mag():
            raise LayoutError(f"placement with magnification or free angle on {layer_text(key)}")
        structure, values = shape_key(walk.shape(), trans.s_trans())
        rows[structure].append(values)
        walk.next()
    return sorted_hashes({structure: np.array(values, dtype=np.int64).reshape(len(values), -1)
                          for structure, values in rows.items()})


def run_selftest(args, names):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    script = [sys.executable, str(Path(__file__).resolve()), "--jobs", str(args.jobs)]
    misses = []

    # the flattening by arrays against a plain walk, on the layers small enough for one
    started = time.time()
    layers = Layers(args.gds)
    compared = 0
    for key in layers.keys():
        fast = layers.hashes(key)
        if not len(fast) or len(fast) > 300000:
            continue
        compared += 1
        if not np.array_equal(fast, flat_hashes(layers, key)):
            misses.append(f"flattening of {layer_name(names, key)} {layer_text(key)}")
    del layers
    print(f"selftest: {'MISS' if misses else 'ok  '} flattening by arrays equals a plain walk on {compared} layers, "
          f"{time.time() - started:.0f} s")
    if not compared:
        misses.append("no layer small enough to compare the flattening")

    def check(title, command, expect_code, expect_lines):
        started = time.time()
        result = subprocess.run(script + command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        missing = [text for text in expect_lines if text not in output]
        verdict = result.returncode == expect_code and not missing
        print(f"selftest: {'ok  ' if verdict else 'MISS'} {title}: exit {result.returncode} "
              f"(expected {expect_code}), {time.time() - started:.0f} s")
        for line in output.strip().splitlines():
            print(f"    {line}")
        if missing:
            print(f"    expected in the output: {missing}")
        if not verdict:
            misses.append(title)
        return output

    check("original layout passes", ["check-base", "--gds", args.gds, "--def", args.def_file,
                                     "--reference", args.reference], PASS, ["check-base: PASS"])

    shape_gds = work / "moved_shape.gds"
    where = moved_shape_copy(args.gds, shape_gds, names)
    print(f"selftest: {shape_gds}: one Activ shape of {where} moved")
    check("moved base shape stops", ["check-base", "--gds", str(shape_gds), "--def", args.def_file,
                                     "--reference", args.reference], DIFFERS, ["digest differs: Activ.drawing 1/0"])

    cell_gds = work / "moved_cell.gds"
    where = moved_cell_copy(args.gds, cell_gds)
    print(f"selftest: {cell_gds}: {where} moved one site")
    check("moved cell stops", ["check-base", "--gds", str(cell_gds), "--def", args.def_file,
                               "--reference", args.reference], DIFFERS,
          ["digest differs: Activ.drawing 1/0", "digest differs: GatPoly.drawing 5/0"])

    changed_def = work / "changed.def"
    where = changed_def_copy(args.def_file, changed_def)
    print(f"selftest: {changed_def}: {where}")
    check("changed DEF stops", ["check-base", "--gds", args.gds, "--def", str(changed_def),
                                "--reference", args.reference], DIFFERS, ["DEF checksum differs"])

    metal_gds = work / "added_metal.gds"
    where = added_metal_copy(args.gds, metal_gds, names)
    print(f"selftest: {metal_gds}: {where}")
    check("added metal passes the base check", ["check-base", "--gds", str(metal_gds), "--def", args.def_file,
                                                "--reference", args.reference], PASS, ["check-base: PASS"])
    check("added metal shows in the mask list as Metal2 only",
                   ["masks", "--old", args.gds, "--new", str(metal_gds), "--out", str(work / "masks_metal.rst")],
                   PASS, ["masks: metal layer Metal2.drawing 10/0 differs, 0 shapes only in old, 1 only in new",
                          "masks: PASS, 1 of"])
    check("moved cell fails the mask list", ["masks", "--old", args.gds, "--new", str(cell_gds),
                                             "--out", str(work / "masks_cell.rst")], DIFFERS,
          ["masks: base layer Activ.drawing 1/0 differs", "masks: FAIL"])

    if misses:
        print(f"selftest: FAIL, {len(misses)} misses: {'; '.join(misses)}")
        return DIFFERS
    print("selftest: PASS")
    return PASS


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layers", help="the kit's KLayout layer properties (default: sg13g2.lyp of the kit)")
    parser.add_argument("--jobs", type=int, default=4, help="layers flattened side by side (default 4)")
    commands = parser.add_subparsers(dest="command", required=True)

    digest = commands.add_parser("digest", help="per-layer digests of the flattened top cell")
    digest.add_argument("--gds", required=True)
    digest.add_argument("--base", action="store_true", help="base layers only")
    digest.add_argument("--out")

    reference = commands.add_parser("reference", help="write a reference of the DEF checksum and base layers")
    reference.add_argument("--gds", required=True)
    reference.add_argument("--def", dest="def_file", required=True)
    reference.add_argument("--out", required=True)

    check_base = commands.add_parser("check-base", help="compare a layout with a reference")
    check_base.add_argument("--gds", required=True)
    check_base.add_argument("--def", dest="def_file", required=True)
    check_base.add_argument("--reference", required=True)

    masks = commands.add_parser("masks", help="layers whose shapes differ between two layouts")
    masks.add_argument("--old", required=True)
    masks.add_argument("--new", required=True)
    masks.add_argument("--out", required=True)

    selftest = commands.add_parser("selftest", help="check-base and masks on changed copies of a layout")
    selftest.add_argument("--gds", required=True)
    selftest.add_argument("--def", dest="def_file", required=True)
    selftest.add_argument("--reference", required=True)
    selftest.add_argument("--work", required=True)

    args = parser.parse_args()
    started = time.time()
    try:
        names = kit_layer_names(args.layers)
        run = {"digest": run_digest, "reference": run_reference, "check-base": run_check_base,
               "masks": run_masks, "selftest": run_selftest}[args.command]
        code = run(args, names)
    except (LayoutError, OSError, RuntimeError) as error:
        print(f"{args.command}: cannot run: {error}", file=sys.stderr)
        return CANNOT_RUN
    print(f"{args.command}: {time.time() - started:.0f} s", file=sys.stderr)
    return code


if __name__ == "__main__":
    sys.exit(main())
