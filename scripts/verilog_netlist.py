"""Reader of a flat gate-level Verilog netlist, shared by the checks of the final netlist."""

import re
from pathlib import Path

SUFFIX = re.compile(r"\$_\w+$")


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|//[^\n]*|/\*.*?\*/|(\S)",
                   re.S)


def constant_bits(text):
    width, _, value = text.partition("'")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value.lstrip("sS")[0].lower()]
    digits = value.lstrip("sS")[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise NetlistError(f"constant {text} with unknown bits in the netlist")
    number = int(digits, base)
    width = int(width) if width else 32
    return [("k", (number >> index) & 1) for index in range(width - 1, -1, -1)]


class Netlist:
    """A flat gate-level Verilog module: ports, bus ranges and cell instances."""

    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text(errors="replace")
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.pin_spans = {}
        self.parse()

    def parse(self):
        tokens = []
        for match in TOKEN.finditer(self.text):
            if match.group(1) is not None:
                tokens.append(("n", match.group(1), match.start(), match.end()))
            elif match.group(2) is not None:
                tokens.append(("n", match.group(2), match.start(), match.end()))
            elif match.group(3) is not None:
                tokens.append(("k", match.group(3), match.start(), match.end()))
            elif match.group(4) is not None:
                tokens.append(("d", match.group(4), match.start(), match.end()))
            elif match.group(5) is not None:
                tokens.append(("p", match.group(5), match.start(), match.end()))
        position = 0

        def peek():
            return tokens[position] if position < len(tokens) else ("", "", 0, 0)

        def take():
            nonlocal position
            if position >= len(tokens):
                raise NetlistError(f"{self.path}: the netlist ends inside a statement")
            position += 1
            return tokens[position - 1]

        def expect(text):
            token = take()
            if token[0] != "p" or token[1] != text:
                raise NetlistError(f"{self.path}: expected '{text}' at offset {token[2]}, found '{token[1]}'")

        def number():
            token = take()
            if token[0] != "d":
                raise NetlistError(f"{self.path}: expected a number at offset {token[2]}")
            return int(token[1])

        def expression():
            kind, text, start, _ = take()
            if kind == "p" and text == "{":
                bits = []
                if peek()[0] == "d" and tokens[position + 1][1] == "{":
                    count = number()
                    expect("{")
                    inner = expression()
                    expect("}")
                    expect("}")
                    return inner * count
                while True:
                    bits.extend(expression())
                    token = take()
                    if token[1] == "}":
                        return bits
                    if token[1] != ",":
                        raise NetlistError(f"{self.path}: unexpected '{token[1]}' in a concatenation")
            if kind == "k":
                return constant_bits(text)
            if kind != "n":
                raise NetlistError(f"{self.path}: unexpected '{text}' at offset {start}")
            if peek()[1] == "[" and peek()[0] == "p":
                take()
                high = number()
                low = high
                if peek()[1] == ":":
                    take()
                    low = number()
                expect("]")
            elif text in self.ranges:
                high, low = self.ranges[text]
            else:
                return [text]
            step = -1 if high >= low else 1
            return [f"{text}[{index}]" for index in range(high, low + step, step)]

        while position < len(tokens):
            kind, keyword, start, _ = take()
            if kind == "p" and keyword == "(" and peek()[1] == "*":
                while take()[1] != ")":
                    pass
                continue
            if kind != "n":
                raise NetlistError(f"{self.path}: unexpected '{keyword}' at offset {start}")
            if keyword == "module":
                if self.module is not None:
                    raise NetlistError(f"{self.path}: more than one module, the check needs a flat netlist")
                self.module = take()[1]
                while take()[1] != ";":
                    pass
            elif keyword == "endmodule":
                continue
            elif keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"):
                while peek()[1] in ("wire", "reg", "signed"):
                    take()
                bus = None
                if peek()[1] == "[":
                    take()
                    high = number()
                    expect(":")
                    low = number()
                    expect("]")
                    bus = (high, low)
                while True:
                    name = take()[1]
                    if bus:
                        self.ranges[name] = bus
                    if keyword in ("input", "output", "inout"):
                        self.ports[name] = keyword
                    if take()[1] == ";":
                        break
            elif keyword == "assign":
                target = expression()
                expect("=")
                source = expression()
                expect(";")
                if len(target) != len(source):
                    raise NetlistError(f"{self.path}: assign of unequal widths at offset {start}")
                self.assigns.extend(zip(target, source))
            else:
                if peek()[1] == "#":
                    take()
                    depth = 0
                    while True:
                        token = take()[1]
                        depth += {"(": 1, ")": -1}.get(token, 0)
                        if depth == 0:
                            break
                name = take()[1]
                expect("(")
                connections = {}
                spans = {}
                while peek()[1] != ")":
                    if peek()[1] != ".":
                        raise NetlistError(f"{self.path}: instance {name} connects by position, which is not read")
                    take()
                    pin = take()[1]
                    opening = take()
                    if opening[1] != "(":
                        raise NetlistError(f"{self.path}: expected '(' at offset {opening[2]}, found '{opening[1]}'")
                    connections[pin] = [] if peek()[1] == ")" else expression()
                    closing = take()
                    if closing[1] != ")":
                        raise NetlistError(f"{self.path}: expected ')' at offset {closing[2]}, found '{closing[1]}'")
                    spans[pin] = (opening[3], closing[2])
                    if peek()[1] == ",":
                        take()
                expect(")")
                end = take()
                if end[1] != ";":
                    raise NetlistError(f"{self.path}: expected ';' after instance {name}")
                self.instances.append((keyword, name, connections, start, end[3]))
                self.pin_spans[name] = spans
        if self.module is None:
            raise NetlistError(f"{self.path}: no module found")

    def port_bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def register_name(instance):
    """The RTL register behind a flip-flop instance, without the synthesis suffix."""
    return SUFFIX.sub("", instance)
