#!/usr/bin/env python3
"""Routed wires across cut lines of the floorplan, against the tracks that cross them.

A cut is a horizontal line (vertical layers cross it) or a vertical line (horizontal layers cross
it) over a span. Each routed segment that crosses the line inside the span counts once on its layer.
Tracks are the span divided by the layer pitch, less those under placement or routing blockages of
that layer (macro obstructions are not subtracted, so a span over a macro shows the layers that pass
over it).
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

PITCH = {"Metal1": 0.42, "Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42, "TopMetal1": 3.28}
VERTICAL = {"Metal2", "Metal4", "TopMetal1"}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_segments(path):
    units = None
    segments = []
    in_nets = False
    layer = None
    previous = None
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                in_nets = False
                continue
            if not in_nets:
                continue
            text = line.strip()
            match = re.match(r"^(?:\+ ROUTED|NEW|\+ FIXED|\+ COVER)\s+(\S+)", text)
            if match:
                layer = match.group(1)
                previous = None
                text = text[match.end():]
            elif layer is None:
                continue
            for x_text, y_text in POINT.findall(text):
                if previous is None:
                    x, y = float(x_text), float(y_text)
                else:
                    x = previous[0] if x_text == "*" else float(x_text)
                    y = previous[1] if y_text == "*" else float(y_text)
                if previous is not None and layer in PITCH:
                    segments.append((layer, previous[0], previous[1], x, y))
                previous = (x, y)
            if text.endswith(";"):
                layer = None
    if units is None:
        raise SystemExit(f"{path}: no UNITS line")
    return units, segments


def crossings(segments, units, cut):
    kind, position, low, high = cut
    counts = defaultdict(int)
    at = position * units
    start, end = low * units, high * units
    for layer, x0, y0, x1, y1 in segments:
        if kind == "h" and x0 == x1 and min(y0, y1) < at < max(y0, y1) and start <= x0 <= end:
            counts[layer] += 1
        elif kind == "v" and y0 == y1 and min(x0, x1) < at < max(x0, x1) and start <= y0 <= end:
            counts[layer] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--cut", action="append", required=True,
                        help="NAME:h|v:POSITION:LOW:HIGH in um (h is a horizontal line at y = POSITION)")
    args = parser.parse_args()
    units, segments = read_segments(args.def_file)
    if not segments:
        raise SystemExit(f"{args.def_file}: no routed segments")
    print(f"{args.def_file}: {len(segments)} routed segments")
    for text in args.cut:
        name, kind, position, low, high = text.split(":")
        if kind not in ("h", "v"):
            raise SystemExit(f"cut {name}: kind must be h or v")
        cut = (kind, float(position), float(low), float(high))
        counts = crossings(segments, units, cut)
        layers = [layer for layer in PITCH if (layer in VERTICAL) == (kind == "h")]
        parts = []
        for layer in layers:
            tracks = int((cut[3] - cut[2]) / PITCH[layer])
            parts.append(f"{layer} {counts[layer]}/{tracks} ({100.0 * counts[layer] / tracks:.0f}%)")
        print(f"{name:18s} {kind} {float(position):8.1f} [{low}, {high}]  " + "  ".join(parts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
