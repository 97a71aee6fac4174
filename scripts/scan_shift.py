#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist in the simulator and check each chain."""

import argparse
import fnmatch
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import verilog_netlist  # noqa: E402

HEADER = re.compile(r"chains (\d+) of (\d+) ports, at most (\d+) flops")
CHAIN = re.compile(r"(\w+)\[(\d+)\]\s+(\S+)\s+(\d+) flops\s+(\S+) \.\.\. (\S+)")
SAMPLE = re.compile(r"SCAN (\d+) (\d+) ([01xzXZ]+)")
END = re.compile(r"SCAN END (\d+)")


CheckError = verilog_netlist.NetlistError


# cell models

def read_models(paths):
    """Cell name -> {pin: direction}, and the buffers and inverters (cell name -> inverts)."""
    pins = {}
    buffers = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(errors="replace"), flags=re.S)
        for module in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            name, body = module.group(1), module.group(3)
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[[^\]]*\])?([^;]*);",
                                           body, re.M):
                for pin in declaration.group(3).split(","):
                    if pin.strip():
                        directions[pin.strip()] = declaration.group(1)
            pins[name] = directions
            function = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
            primitives = re.findall(r"^\s*([A-Za-z_]\w*)\s*\(", function, re.M)
            inputs = [pin for pin, direction in directions.items() if direction == "input"]
            outputs = [pin for pin, direction in directions.items() if direction == "output"]
            if primitives in (["buf"], ["not"]) and len(inputs) == 1 and len(outputs) == 1:
                buffers[name] = primitives[0] == "not"
    return pins, buffers


# netlist

class Netlist:
    def __init__(self, path, cell_pins, buffers):
        self.path = Path(path)
        self.cell_pins = cell_pins
        self.buffers = buffers
        self.instances = {}
        self.loads = defaultdict(list)
        self.spans = {}
        parsed = verilog_netlist.Netlist(path)
        self.module = parsed.module
        self.ports = {name: (direction, *parsed.ranges.get(name, (None, None)))
                      for name, direction in parsed.ports.items()}

        for index, (target, source) in enumerate(parsed.assigns):
            come = self.net(source)
            name = f"assign {index}"
            self.instances[name] = ("=", {"A": [come], "X": [target]})
            if come is not None:
                self.loads[come].append((name, "A"))

        for cell, name, connections, _, _ in parsed.instances:
            if cell not in self.cell_pins:
                raise CheckError(f"{self.path}: cell {cell} has no model")
            connections = {pin: [self.net(bit) for bit in bits] for pin, bits in connections.items()}
            if "SCD" in connections:
                self.spans[name] = parsed.pin_spans[name]["SCD"]
            directions = self.cell_pins[cell]
            for pin, nets in connections.items():
                if pin not in directions:
                    raise CheckError(f"{self.path}: cell {cell} has no pin {pin} (instance {name})")
                if directions[pin] == "input":
                    for net in nets:
                        if net is not None:
                            self.loads[net].append((name, pin))
            self.instances[name] = (cell, connections)

    @staticmethod
    def net(bit):
        """A net name, or None for a constant bit."""
        return None if isinstance(bit, tuple) else bit

    # queries

    def port_bits(self, name):
        if name not in self.ports:
            raise CheckError(f"{self.path}: no port {name}")
        direction, high, low = self.ports[name]
        if high is None:
            return [name]
        step = 1 if high >= low else -1
        return [f"{name}[{index}]" for index in range(low, high + step, step)]

    def scan_flops(self):
        return [name for name, (cell, _) in self.instances.items() if self.is_scan_flop(cell)]

    def is_scan_flop(self, cell):
        directions = self.cell_pins.get(cell, {})
        return directions.get("SCD") == "input" and directions.get("SCE") == "input"

    def outputs(self, name):
        cell, connections = self.instances[name]
        directions = self.cell_pins.get(cell, {"X": "output"})
        return [net for pin, nets in connections.items() if directions.get(pin) == "output" for net in nets if net]

    def endpoints(self, net, scan_outputs):
        """Scan data pins and scan output bits that a net reaches through buffers and inverters."""
        found = set()
        pending = [(net, False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            if current in scan_outputs:
                found.add(("port", current, inverted))
            for name, pin in self.loads.get(current, []):
                cell = self.instances[name][0]
                if pin == "SCD" and self.is_scan_flop(cell):
                    found.add(("flop", name, inverted))
                elif cell == "=" or cell in self.buffers:
                    flips = self.buffers.get(cell, False)
                    pending.extend((out, inverted != flips) for out in self.outputs(name))
        return sorted(found)


def trace_chains(netlist, scan_in, scan_out):
    """Port index -> (flops in shift order, scan output bit reached, fault or None)."""
    inputs = netlist.port_bits(scan_in)
    outputs = set(netlist.port_bits(scan_out))
    chains = {}
    for index, port in enumerate(inputs):
        flops = []
        members = set()
        fault = None
        end = None
        nets = [port]
        while True:
            found = sorted({hit for net in nets for hit in netlist.endpoints(net, outputs)})
            if not found and not flops:
                break
            where = f"after {flops[-1]}" if flops else f"at {port}"
            if len(found) != 1:
                names = ", ".join(name for _, name, _ in found) or "nothing"
                fault = f"the chain reaches {names} {where}"
                break
            kind, name, inverted = found[0]
            if inverted:
                fault = f"the chain inverts {where}"
                break
            if kind == "port":
                end = name
                break
            if name in members:
                fault = f"the chain loops at {name}"
                break
            flops.append(name)
            members.add(name)
            nets = netlist.outputs(name)
        chains[index] = (flops, end, fault)
    return chains


# chain report

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_report(path):
    lines = Path(path).read_text().splitlines()
    header = None
    chains = {}
    bus = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        match = HEADER.fullmatch(text)
        if match and header is None and not chains:
            header = tuple(int(group) for group in match.groups())
            continue
        match = CHAIN.fullmatch(text)
        if not match or header is None:
            raise CheckError(f"{path}:{number}: line not understood: {text}")
        port = int(match.group(2))
        if bus not in (None, match.group(1)):
            raise CheckError(f"{path}:{number}: scan input {match.group(1)} differs from {bus}")
        bus = match.group(1)
        if port in chains:
            raise CheckError(f"{path}:{number}: port {port} listed twice")
        chains[port] = {"clock": match.group(3), "length": int(match.group(4)),
                        "first": unescape(match.group(5)), "last": unescape(match.group(6))}
    if header is None:
        raise CheckError(f"{path}: no header line")
    count, ports, most = header
    if count != len(chains):
        raise CheckError(f"{path}: the header gives {count} chains, the report lists {len(chains)}")
    for port, chain in chains.items():
        if port >= ports:
            raise CheckError(f"{path}: scan port {port} beyond the {ports} ports of the header")
        if not 1 <= chain["length"] <= most:
            raise CheckError(f"{path}: chain {port} has {chain['length']} flops, at most {most} allowed")
    return {"ports": ports, "bus": bus, "chains": chains}


# shift constraints

def read_constraints(path):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    variables = dict(re.findall(r"^\s*set\s+(\w+)\s+([-+.\deE]+)\s*$", text, re.M))

    def value(word):
        match = re.fullmatch(r"\$\{?(\w+)\}?", word)
        if match:
            if match.group(1) not in variables:
                raise CheckError(f"{path}: variable {match.group(1)} is not set to a number")
            word = variables[match.group(1)]
        try:
            return float(word)
        except ValueError:
            raise CheckError(f"{path}: period '{word}' is not a number")

    clocks = {}
    for line in re.findall(r"^\s*create_clock\b(.*)$", text, re.M):
        name = re.search(r"-name\s+(\S+)", line)
        period = re.search(r"-period\s+(\S+)", line)
        port = re.search(r"\[get_ports\s+\{?\s*([^\]\}\s]+)", line)
        if not (name and period and port):
            raise CheckError(f"{path}: clock not understood: create_clock{line}")
        clocks[name.group(1)] = {"port": port.group(1), "period": value(period.group(1))}
    cases = {}
    for level, ports in re.findall(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]", text, re.M):
        level = {"one": "1", "zero": "0"}.get(level, level)
        if level not in ("0", "1"):
            raise CheckError(f"{path}: case value {level} is not supported")
        for port in ports.split():
            cases[port] = level
    if not clocks:
        raise CheckError(f"{path}: no clock")
    return clocks, cases


# stimulus

def pattern_head(index, ports):
    walk = [0] * (ports + 8)
    walk[4 + index] = 1
    return [0, 0, 1, 1] * 4 + walk + [1, 1, 0, 0] * 4


def pattern(index, ports, length):
    """0011 four times, a one walking to the port's own place among zeros, 1100 four times, then 0011."""
    bits = pattern_head(index, ports)
    while len(bits) < length:
        bits.extend([0, 0, 1, 1])
    return bits[:length]


# testbench

def write_testbench(path, netlist, phases, clock_ports, cases, resets, scan_in, slowest):
    width = len(netlist.port_bits(scan_in))
    total = sum(phase["cycles"] for phase in phases)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for name, (direction, high, low) in netlist.ports.items():
        if not re.fullmatch(r"[A-Za-z_]\w*", name):
            raise CheckError(f"port {name} is not a plain name")
        kind = "logic" if direction == "input" and name not in clock_ports else "wire"
        vector = f" [{high}:{low}]" if high is not None else ""
        lines.append(f"  {kind}{vector} {name};")
    lines += ["", f"  logic [{len(clock_ports) - 1}:0] clocks;",
              f"  logic [{width - 1}:0] stimulus [{max(total, 1)}];", ""]
    for index, port in enumerate(clock_ports):
        lines.append(f"  assign {port} = clocks[{index}];")
    connections = ",\n".join(f"    .{name}({name})" for name in netlist.ports)
    lines += ["", f"  {netlist.module} dut (", connections, "  );", ""]

    lines += ["  task automatic shift(input int phase, input int clock, input realtime period, input int cycles,",
              "                     input int offset);",
              "    for (int cycle = 0; cycle <= cycles; cycle++) begin",
              "      #(0.3 * period);",
              "      $display(\"SCAN %0d %0d %b\", phase, cycle, scan_out);",
              "      if (cycle < cycles) scan_in = stimulus[offset + cycle];",
              "      #(0.2 * period);",
              "      clocks = '0;",
              "      #(0.5 * period);",
              "      if (cycle < cycles) clocks[clock] = 1'b1;",
              "    end",
              "  endtask", ""]

    lines += ["  initial begin"]
    offset = 0
    for phase in phases:
        for vector in phase["stimulus"]:
            lines.append(f"    stimulus[{offset}] = {width}'b{vector};")
            offset += 1
    lines += ["    clocks = '0;", "    scan_in = '0;"]
    for name, (direction, _, _) in netlist.ports.items():
        if direction != "input" or name in clock_ports or name == scan_in:
            continue
        if name in cases:
            lines.append(f"    {name} = 1'b{cases[name]};")
        elif name in resets:
            lines.append(f"    {name} = 1'b0;")
        else:
            lines.append(f"    {name} = '0;")
    lines.append(f"    #({4 * slowest});")
    for name in resets:
        lines.append(f"    {name} = 1'b1;")
    lines.append(f"    #({slowest});")
    offset = 0
    for number, phase in enumerate(phases):
        lines.append(f"    shift({number}, {phase['clock_index']}, {phase['period']}, {phase['cycles']}, {offset});")
        offset += phase["cycles"]
    lines += [f"    $display(\"SCAN END {len(phases)}\");", "    $finish;", "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


# check

def run_check(args, netlist_path, report_path, out):
    """Failures found, per-chain results and whether the simulation ran to its end."""
    out.mkdir(parents=True, exist_ok=True)
    failures = []
    results = {}
    started = time.monotonic()

    cell_pins, buffers = read_models(args.models)
    report = read_report(report_path)
    clocks, cases = read_constraints(args.sdc)
    netlist = Netlist(netlist_path, cell_pins, buffers)
    scan_in = report["bus"]
    inputs = netlist.port_bits(scan_in)
    outputs = netlist.port_bits(args.scan_out)
    if len(inputs) != report["ports"] or len(outputs) != report["ports"]:
        raise CheckError(f"the report gives {report['ports']} scan ports, the netlist has {len(inputs)} "
                         f"inputs and {len(outputs)} outputs")
    for bus in (scan_in, args.scan_out):
        if netlist.ports[bus][2] not in (None, 0) or (netlist.ports[bus][1] or 0) < 0:
            raise CheckError(f"{bus} must be declared as [N-1:0]")
    for port in cases:
        if port not in netlist.ports:
            raise CheckError(f"case port {port} of the constraints is not a port of the netlist")
    chains = report["chains"]
    used_clocks = sorted({chain["clock"] for chain in chains.values()},
                         key=lambda clock: min(port for port, chain in chains.items() if chain["clock"] == clock))
    for clock in used_clocks:
        if clock not in clocks:
            raise CheckError(f"clock {clock} of the report has no clock in {args.sdc}")
    clock_ports = [clocks[clock]["port"] for clock in clocks]
    for port in clock_ports:
        if port not in netlist.ports:
            raise CheckError(f"clock port {port} is not a port of the netlist")
    resets = [name for name, (direction, _, _) in netlist.ports.items()
              if direction == "input" and fnmatch.fnmatch(name, args.reset_ports) and name not in cases]
    print(f"{netlist_path}: {len(netlist.instances)} instances, {len(chains)} chains in the report, "
          f"resets {' '.join(resets)}")

    # structure
    traced = trace_chains(netlist, scan_in, args.scan_out)
    scan_flops = set(netlist.scan_flops())
    in_chains = set()
    for port in range(report["ports"]):
        flops, end, fault = traced[port]
        in_chains.update(flops)
        if port not in chains:
            if flops or end or fault:
                failures.append(f"unused port {port}: the netlist has a chain behind it ({fault or len(flops)})")
            continue
        chain = chains[port]
        problems = []
        if fault:
            problems.append(fault)
        if end is not None and end != outputs[port]:
            problems.append(f"the chain ends at {end}")
        if len(flops) != chain["length"]:
            problems.append(f"{len(flops)} flops traced")
        if flops and flops[0] != chain["first"]:
            problems.append(f"first flop {flops[0]}")
        if flops and flops[-1] != chain["last"]:
            problems.append(f"last flop {flops[-1]}")
        if problems:
            failures.append(f"chain {port} in the netlist: " + ", ".join(problems))
        results[port] = {"structure": problems}
    outside = scan_flops - in_chains
    if outside:
        failures.append(f"{len(outside)} scan flops are in no chain, such as {sorted(outside)[0]}")
    if sum(chain["length"] for chain in chains.values()) != len(scan_flops):
        failures.append(f"the report holds {sum(c['length'] for c in chains.values())} flops, "
                        f"the netlist {len(scan_flops)} scan flops")
    structure_seconds = time.monotonic() - started

    # stimulus, one phase per clock
    ports = report["ports"]
    extra = len(pattern_head(0, ports))
    phases = []
    for clock in used_clocks:
        cycles = max(chain["length"] for chain in chains.values() if chain["clock"] == clock) + extra
        streams = [pattern(index, ports, cycles) for index in range(ports)]
        vectors = ["".join(str(streams[index][cycle]) for index in reversed(range(ports))) for cycle in range(cycles)]
        phases.append({"clock": clock, "clock_index": list(clocks).index(clock), "period": clocks[clock]["period"],
                       "cycles": cycles, "streams": streams, "stimulus": vectors})
    slowest = max(clock["period"] for clock in clocks.values())
    testbench = out / "scan_shift_tb.sv"
    write_testbench(testbench, netlist, phases, clock_ports, cases, resets, scan_in, slowest)
    files = out / "files.f"
    files.write_text("\n".join(["+define+FUNCTIONAL"] + [str(Path(m).resolve()) for m in args.models]
                               + [str(Path(netlist_path).resolve()), str(testbench.resolve())]) + "\n")

    # simulation
    command = [word.replace("{files}", str(files.resolve())).replace("{top}", "scan_shift_tb")
               for word in shlex.split(args.simulator)]
    log = out / "sim.log"
    sim_started = time.monotonic()
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, cwd=out, stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            raise CheckError(f"the simulator could not start: {error}")
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    sim_seconds = time.monotonic() - sim_started
    samples = defaultdict(dict)
    ended = None
    for line in log.read_text(errors="replace").splitlines():
        match = SAMPLE.search(line)
        if match:
            samples[int(match.group(1))][int(match.group(2))] = match.group(3).lower()
        match = END.search(line)
        if match:
            ended = int(match.group(1))
    if status is None:
        failures.append(f"the simulation timed out after {args.timeout} s, see {log}")
    elif status != 0:
        failures.append(f"the simulator exited with status {status}, see {log}")
    if ended != len(phases):
        failures.append(f"the simulation did not reach its end, see {log}")
    complete = True
    for number, phase in enumerate(phases):
        if sorted(samples[number]) != list(range(phase["cycles"] + 1)):
            complete = False
            failures.append(f"phase {number} ({phase['clock']}) has {len(samples[number])} of "
                            f"{phase['cycles'] + 1} samples")
    simulated = status == 0 and ended == len(phases) and complete

    # comparison
    def bit(word, port):
        return word[ports - 1 - port] if len(word) == ports else "?"

    for port in range(ports):
        if port in chains:
            results.setdefault(port, {"structure": []})
            results[port]["simulation"] = []
    for number, phase in enumerate(phases if simulated else []):
        observed = samples[number]
        for port in range(ports):
            words = [observed.get(cycle, "") for cycle in range(phase["cycles"] + 1)]
            if port not in chains:
                wrong = [cycle for cycle, word in enumerate(words) if bit(word, port) != "0"]
                if wrong:
                    failures.append(f"unused port {port} is not low in phase {number} ({phase['clock']}) at "
                                    f"cycle {wrong[0]} ({bit(words[wrong[0]], port)})")
                continue
            problems = results[port]["simulation"]
            chain = chains[port]
            if chain["clock"] == phase["clock"]:
                length = chain["length"]
                expected = phase["streams"][port]
                wrong = [cycle for cycle in range(length, phase["cycles"] + 1)
                         if bit(words[cycle], port) != str(expected[cycle - length])]
                if wrong:
                    cycle = wrong[0]
                    problems.append(f"{len(wrong)} of {phase['cycles'] + 1 - length} bits wrong, the first at "
                                    f"cycle {cycle}: {bit(words[cycle], port)} for {expected[cycle - length]}")
                results[port]["checked"] = phase["cycles"] + 1 - length
            else:
                first = bit(words[0], port)
                moved = [cycle for cycle, word in enumerate(words) if bit(word, port) != first]
                if moved:
                    problems.append(f"moves while only {phase['clock']} runs, at cycle {moved[0]}")
    for port in chains:
        problems = results[port]["simulation"]
        if not simulated:
            problems.append("not simulated to the end")
            continue
        if "checked" not in results[port]:
            problems.append("not shifted")
        if problems:
            failures.append(f"chain {port} in the simulation: " + "; ".join(problems))
    if not simulated:
        failures.append("no chain is checked, because the simulation did not finish")

    summary = {"failures": failures, "results": results, "simulated": simulated, "chains": chains,
               "phases": [(phase["clock"], phase["period"], phase["cycles"]) for phase in phases],
               "unused": [port for port in range(ports) if port not in chains],
               "seconds": time.monotonic() - started, "sim_seconds": sim_seconds,
               "structure_seconds": structure_seconds, "log": log}
    write_summary(out / "report.txt", netlist_path, report_path, summary)
    return summary


def write_summary(path, netlist_path, report_path, summary):
    lines = [f"netlist {netlist_path}", f"chains  {report_path}", ""]
    for clock, period, cycles in summary["phases"]:
        lines.append(f"phase {clock}: {cycles} shifts at {period} ns")
    lines.append("")
    lines.append(f"{'port':>4}  {'clock':<9} {'flops':>5}  {'bits':>4}  result")
    for port in sorted(summary["chains"]):
        chain = summary["chains"][port]
        result = summary["results"].get(port, {})
        problems = result.get("structure", []) + result.get("simulation", [])
        verdict = "PASS" if not problems else "FAIL " + "; ".join(problems)
        lines.append(f"{port:>4}  {chain['clock']:<9} {chain['length']:>5}  {result.get('checked', 0):>4}  {verdict}")
    unused = " ".join(str(port) for port in summary["unused"]) or "none"
    lines += ["", f"unused ports {unused}", ""]
    lines += [f"FAIL {failure}" for failure in summary["failures"]]
    lines.append(f"trace {summary['structure_seconds']:.0f} s, simulation {summary['sim_seconds']:.0f} s, "
                 f"total {summary['seconds']:.0f} s")
    lines.append("scan shift: " + ("PASS" if not summary["failures"] else f"FAIL ({len(summary['failures'])})"))
    Path(path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


# self-test

def swap_netlist(args, out):
    """A copy of the netlist with the scan data pins of two flops in the middle of two chains swapped."""
    cell_pins, buffers = read_models(args.models)
    report = read_report(args.chains)
    netlist = Netlist(args.netlist, cell_pins, buffers)
    traced = trace_chains(netlist, report["bus"], args.scan_out)
    by_clock = defaultdict(list)
    for port, chain in sorted(report["chains"].items()):
        if traced[port][0] and not traced[port][2]:
            by_clock[chain["clock"]].append(port)
    clock = max(by_clock, key=lambda name: len(by_clock[name]))
    if len(by_clock[clock]) < 2:
        raise CheckError("no clock has two chains to swap")
    candidates = by_clock[clock]
    pairs = [(a, b) for a in candidates for b in candidates if a < b and len(traced[a][0]) == len(traced[b][0])]
    first, second = pairs[0] if pairs else candidates[:2]
    middle = min(len(traced[first][0]), len(traced[second][0])) // 2
    flop_a = traced[first][0][middle]
    flop_b = traced[second][0][middle]
    text = Path(args.netlist).read_text(errors="replace")
    (start_a, end_a), (start_b, end_b) = netlist.spans[flop_a], netlist.spans[flop_b]
    net_a, net_b = text[start_a:end_a], text[start_b:end_b]
    if start_a > start_b:
        (start_a, end_a, net_a), (start_b, end_b, net_b) = (start_b, end_b, net_b), (start_a, end_a, net_a)
    changed = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    path = out / "swapped.v"
    path.write_text(changed)
    if changed == text:
        raise CheckError("the swap left the netlist unchanged")
    return path, {first, second}, f"scan data of {flop_a} (chain {first}) and {flop_b} (chain {second}) swapped"


def wrong_report(args, out):
    """A copy of the report with one chain a flop longer and another of its clock a flop shorter."""
    lines = Path(args.chains).read_text().splitlines()
    report = read_report(args.chains)
    by_clock = defaultdict(list)
    for port, chain in sorted(report["chains"].items()):
        by_clock[chain["clock"]].append(port)
    clock = max(by_clock, key=lambda name: len(by_clock[name]))
    if len(by_clock[clock]) < 2:
        raise CheckError("no clock has two chains to change")
    longer, shorter = by_clock[clock][-2:]
    for index, line in enumerate(lines):
        match = CHAIN.fullmatch(line.strip())
        if match and int(match.group(2)) in (longer, shorter):
            change = 1 if int(match.group(2)) == longer else -1
            count = int(match.group(4)) + change
            lines[index] = line.replace(f"{match.group(4)} flops", f"{count} flops", 1)
    path = out / "scan_chains.rpt"
    path.write_text("\n".join(lines) + "\n")
    return path, {longer, shorter}, f"chain {longer} a flop longer and chain {shorter} a flop shorter"


def selftest(args, out):
    passed = True
    for name in ("swapped", "length"):
        folder = out / name
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        netlist_path, report_path = args.netlist, args.chains
        if name == "swapped":
            netlist_path, bad_chains, what = swap_netlist(args, folder)
        else:
            report_path, bad_chains, what = wrong_report(args, folder)
        summary = run_check(args, netlist_path, report_path, folder / "run")
        flagged = {port for port, result in summary["results"].items() if result.get("simulation")}
        caught = bool(summary["simulated"] and summary["failures"] and bad_chains <= flagged)
        print(f"scan shift self-test {name} ({what}): {'PASS' if caught else 'FAIL'}, the simulation flagged "
              f"chains {sorted(flagged) or 'none'}")
        passed = passed and caught
    print("scan shift self-test: " + ("PASS" if passed else "FAIL"))
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the layout")
    parser.add_argument("--sdc", required=True, help="shift mode constraints")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="command, with {files} and {top} in place")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--reset-ports", default="*rst_n", help="active-low reset ports")
    parser.add_argument("--timeout", type=float, default=3600)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    out = Path(args.out)
    try:
        for path in [args.netlist, args.chains, args.sdc] + args.models:
            if not Path(path).is_file():
                raise CheckError(f"{path}: no such file")
        if args.selftest:
            return 0 if selftest(args, out / "selftest") else 1
        summary = run_check(args, args.netlist, args.chains, out)
        return 1 if summary["failures"] else 0
    except CheckError as error:
        print(f"scan shift: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
