#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) +(\\\S+|\w+) *\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
# single-input cells the trace passes through, with their output pin
PASS_THROUGH = {"buf": "X", "dlygate": "X", "inv": "Y"}
FLOP = re.compile(r"sg13g2_s?df\w*")


def read_instances(text):
    instances = []
    for match in INSTANCE.finditer(text):
        pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
        instances.append({"cell": match.group(1), "name": match.group(2), "pins": pins, "span": match.span(3)})
    return instances


def pass_through_output(cell):
    for kind, pin in PASS_THROUGH.items():
        if cell.startswith(f"sg13g2_{kind}"):
            return pin
    return None


def driver_of(net, instances):
    for instance in instances:
        cell = instance["cell"]
        outputs = ["Q"] if FLOP.fullmatch(cell) else [pass_through_output(cell) or ""]
        for pin in outputs:
            if instance["pins"].get(pin) == net:
                return instance
    return None


def find_register(port, instances):
    net = port
    path = []
    for _ in range(64):
        instance = driver_of(net, instances)
        if instance is None:
            sys.exit(f"tie_reset: no buffer, inverter or flip-flop drives {net} on the way from {port}")
        if FLOP.fullmatch(instance["cell"]):
            return instance, path
        path.append(instance["name"])
        net = instance["pins"].get("A")
        if net is None:
            sys.exit(f"tie_reset: {instance['name']} ({instance['cell']}) has no input A")
    sys.exit(f"tie_reset: more than 64 cells between {port} and a flip-flop")


def main():
    parser = argparse.ArgumentParser(description="copy a netlist with the reset pin of one output's register tied high")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", required=True, help="output port whose register loses its reset")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    instances = read_instances(text)
    if not instances:
        sys.exit(f"tie_reset: no cell instances found in {args.netlist}")

    register, path = find_register(args.port, instances)
    reset_net = register["pins"].get("RESET_B")
    if reset_net is None:
        sys.exit(f"tie_reset: {register['name']} ({register['cell']}) has no RESET_B pin")
    if any(instance["cell"].startswith("sg13g2_tiehi") and reset_net in instance["pins"].values() for instance in instances):
        sys.exit(f"tie_reset: the reset of {register['name']} is already tied high, so the copy would not differ")
    start, end = register["span"]
    pins = text[start:end]
    tied, count = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", pins)
    if count != 1:
        sys.exit(f"tie_reset: {register['name']} has {count} RESET_B connections")

    with open(args.out, "w") as handle:
        handle.write(text[:start] + tied + text[end:])
    print(f"tie_reset: {args.port} is driven by {register['name']} ({register['cell']}) through {len(path)} cells; "
          f"RESET_B moved from {reset_net} to 1'b1 in {args.out}")


if __name__ == "__main__":
    main()
