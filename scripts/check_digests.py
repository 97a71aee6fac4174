#!/usr/bin/env python3
"""Files of a build folder against a reference of their SHA-256 and, for GDS, their layer digests."""

import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

PASS, DIFFERS, CANNOT_RUN = 0, 1, 2
FILE_LINE = re.compile(r"^file (\S+) ([0-9a-f]{64})$")
LAYER_LINE = re.compile(r"^layer (\S+) (\S+) (\d+/\d+) (\d+) ([0-9a-f]{32})$")


class DigestError(Exception):
    pass


def sha256_file(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def layer_digests(path, jobs):
    """Layer/datatype -> (name, shapes, digest) of the flattened top cell, every layer with a shape."""
    import gds_layers
    try:
        rows = gds_layers.digest_rows(gds_layers.Layers(path), gds_layers.kit_layer_names(), False, jobs)
    except gds_layers.LayoutError as error:
        raise DigestError(str(error)) from error
    return {gds_layers.layer_text(key): (name, count, digest) for name, key, count, digest in rows}


def relative_name(path, build):
    name = os.path.relpath(os.path.abspath(path), os.path.abspath(build))
    if name == ".." or name.startswith("../"):
        raise DigestError(f"{path} is not under the build folder {build}")
    return Path(name).as_posix()


def read_reference(path):
    if not Path(path).is_file():
        raise DigestError(f"no reference file {path}")
    files = {}
    layers = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        file_match = FILE_LINE.match(line)
        layer_match = LAYER_LINE.match(line)
        if file_match:
            name, digest = file_match.groups()
            if name in files or name in layers:
                raise DigestError(f"{path}:{number}: {name} given twice")
            files[name] = digest
        elif layer_match:
            name, layer_name, layer, count, digest = layer_match.groups()
            if name in files or layer in layers.get(name, {}):
                raise DigestError(f"{path}:{number}: layer {layer} of {name} given twice")
            layers.setdefault(name, {})[layer] = (layer_name, int(count), digest)
        else:
            raise DigestError(f"{path}:{number}: cannot read line '{line}'")
    if not files and not layers:
        raise DigestError(f"{path}: no file in the reference")
    return files, layers


def compare_layers(name, expected, found):
    differences = []
    for layer in sorted(set(expected) | set(found), key=lambda text: tuple(map(int, text.split("/")))):
        if layer not in found:
            differences.append(f"{name}: layer {expected[layer][0]} {layer} missing, "
                               f"{expected[layer][1]} shapes in the reference")
        elif layer not in expected:
            differences.append(f"{name}: layer {found[layer][0]} {layer} not in the reference, {found[layer][1]} shapes")
        elif found[layer] != expected[layer]:
            layer_name, count, digest = found[layer]
            differences.append(f"{name}: layer {layer_name} {layer} differs, {count} shapes with digest {digest} "
                               f"against {expected[layer][1]} with {expected[layer][2]}")
    return differences


def run_check(args):
    files, layers = read_reference(args.reference)
    names = [relative_name(path, args.build) for path in args.files]
    differences = []
    for name, path in zip(names, args.files):
        if name not in files and name not in layers:
            differences.append(f"{name}: not in the reference")
        elif not Path(path).is_file():
            differences.append(f"{name}: missing")
        elif name in files:
            actual = sha256_file(path)
            if actual != files[name]:
                differences.append(f"{name}: SHA-256 differs, {actual} against {files[name]}")
        else:
            differences.extend(compare_layers(name, layers[name], layer_digests(path, args.jobs)))
    for folder in args.whole:
        prefix = relative_name(folder, args.build) + "/"
        for name in sorted(set(files) | set(layers)):
            if name.startswith(prefix) and name not in names:
                differences.append(f"{name}: in the reference but not checked")
    for line in differences:
        print(f"check-digests: {line}")
    if differences:
        print(f"check-digests: FAIL, {len(differences)} {'difference' if len(differences) == 1 else 'differences'} "
              f"from {args.reference}")
        return DIFFERS
    print(f"check-digests: PASS, {len(names)} {'file' if len(names) == 1 else 'files'} of {args.build} "
          f"as in {args.reference}")
    return PASS


def run_write(args):
    lines = [f"# {args.header}",
             "# each file by its SHA-256, and a GDS by the shapes and digest of each layer of its flattened top cell"]
    for path in args.files:
        name = relative_name(path, args.build)
        if not Path(path).is_file():
            raise DigestError(f"no file {path}")
        if name.endswith(".gds"):
            found = layer_digests(path, args.jobs)
            lines.extend(f"layer {name} {layer_name} {layer} {count} {digest}"
                         for layer, (layer_name, count, digest) in found.items())
        else:
            lines.append(f"file {name} {sha256_file(path)}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"check-digests: wrote {args.out}, {len(args.files)} files")
    return PASS


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=4, help="GDS layers flattened side by side (default 4)")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="compare files with the reference")
    check.add_argument("--reference", required=True)
    check.add_argument("--build", required=True, help="the folder that the reference's paths start from")
    check.add_argument("--whole", action="append", default=[],
                       help="a folder of which every file in the reference must be among those checked")
    check.add_argument("files", nargs="+")

    write = commands.add_parser("write", help="write the reference of files")
    write.add_argument("--build", required=True)
    write.add_argument("--header", required=True, help="text of the first line")
    write.add_argument("--out", required=True)
    write.add_argument("files", nargs="+")

    args = parser.parse_args()
    try:
        return run_check(args) if args.command == "check" else run_write(args)
    except (DigestError, ImportError, OSError, RuntimeError) as error:
        print(f"check-digests: cannot run: {error}")
        return CANNOT_RUN


if __name__ == "__main__":
    sys.exit(main())
