#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys
from collections import deque

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
DEFAULT_LIBS = [
    f"{LIB_DIR}/asap7sc7p5t_{group}_{flavour}_SS_*.lib*"
    for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
    for flavour in ("RVT", "LVT", "SLVT")
] + [f"{LIB_DIR}/fakeram*.lib"]


class NetlistError(Exception):
    pass


# LIBERTY
# Only the pin directions, the constant functions of tie outputs and whether a cell holds state are
# needed. A cell with a bus pin is a macro, which is treated like a register.
LIBERTY_LINE = re.compile(
    r'^\s*(cell|pin|bus|direction|function|ff|latch|statetable|memory|clock_gating_integrated_cell)'
    r'\s*[(:]\s*"?([^");]*)', re.MULTILINE)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        for key, value in LIBERTY_LINE.findall(text):
            value = value.strip()
            if key == "cell":
                cell = cells.setdefault(value, {"pins": {}, "functions": {}, "state": False})
                pin = None
            elif cell is None:
                continue
            elif key == "pin":
                pin = value
            elif key == "bus":
                pin = value
                cell["state"] = True
            elif key == "direction" and pin is not None:
                cell["pins"][pin] = value
            elif key == "function" and pin is not None:
                cell["functions"][pin] = value
            elif key in ("ff", "latch", "statetable", "memory", "clock_gating_integrated_cell"):
                cell["state"] = True
    return cells


# NETLIST
# A flat structural module: declarations, assigns of nets and instances with named pins.
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<mark>[()\[\]{}:;,.=#])
""", re.VERBOSE)

DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        if match.lastgroup != "space":
            tokens.append((match.lastgroup, match.group()))
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        return [f"const:{int(text) & 1}"]
    width = int(match.group(1) or 32)
    digits = match.group(3).replace("_", "")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    if re.search(r"[xXzZ?]", digits):
        return ["const:x"] * width
    value = int(digits, base)
    return [f"const:{(value >> bit) & 1}" for bit in reversed(range(width))]


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            self.tokens = tokenize(handle.read())
        self.index = 0
        self.ranges = {}
        self.instances = {}
        self.aliases = []
        self.ports = set()
        self.parse_module(top)

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("the netlist ends early")
        text = self.tokens[self.index][1]
        if expected is not None and text != expected:
            raise NetlistError(f"'{expected}' expected, '{text}' found")
        self.index += 1
        return text

    def parse_module(self, top):
        while self.peek() is not None:
            if self.take() != "module":
                continue
            name = self.take()
            if name != top:
                while self.take() != "endmodule":
                    pass
                continue
            while self.take() != ";":
                pass
            while self.peek() != "endmodule":
                self.parse_statement()
            return
        raise NetlistError(f"no module {top}")

    def parse_range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def parse_statement(self):
        word = self.peek()
        if word in DECLARATIONS:
            self.take()
            width = self.parse_range() if self.peek() == "[" else None
            while True:
                name = self.take()
                self.ranges[name] = width
                if word in ("input", "output", "inout"):
                    self.ports.update(self.expand_name(name))
                separator = self.take()
                if separator == ";":
                    return
                if separator != ",":
                    raise NetlistError(f"declaration of {name} followed by '{separator}'")
        if word == "assign":
            self.take()
            left = self.parse_expression()
            self.take("=")
            right = self.parse_expression()
            self.take(";")
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
            self.aliases.extend(zip(left, right))
            return
        cell = self.take()
        if self.peek() == "#":
            raise NetlistError(f"instance of {cell} with parameters")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.parse_expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise NetlistError(f"two instances named {name}")
        self.instances[name] = (cell, pins)

    def expand_name(self, name):
        width = self.ranges.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def parse_expression(self):
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits += self.parse_expression()
                if self.take() == "}":
                    return bits
        kind, text = self.tokens[self.index]
        self.index += 1
        if kind == "number":
            return constant_bits(text)
        if kind not in ("name", "escaped"):
            raise NetlistError(f"net expected, '{text}' found")
        if self.peek() != "[":
            return self.expand_name(text)
        self.take("[")
        high = int(self.take())
        if self.peek() == ":":
            self.take()
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{text}[{bit}]" for bit in range(high, low + step, step)]
        self.take("]")
        return [f"{text}[{high}]"]


# CONNECTIVITY
def build_graph(netlist, cells):
    parent = {}

    def find(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for left, right in netlist.aliases:
        parent[find(left)] = find(right)

    unknown = set()
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell not in cells:
            if any(pins.values()):
                unknown.add(cell)
            continue
        directions = cells[cell]["pins"]
        for pin, bits in pins.items():
            if pin not in directions:
                raise NetlistError(f"{name}: {cell} has no pin {pin}")
            if directions[pin] == "input":
                for bit in bits:
                    loads.setdefault(find(bit), []).append((name, pin))
    if unknown:
        raise NetlistError("cells missing from the libraries: " + ", ".join(sorted(unknown)))
    return find, loads


def trace(start, find, loads, netlist, cells):
    """Registers, macros and ports reached from a net through combinational cells, each with the
    cells passed on the shortest way there as (instance, input pin, net before it)."""
    start = find(start)
    came_from = {start: None}
    queue = deque([start])
    ends = []
    ports = {find(port) for port in netlist.ports}

    def way(net):
        steps = []
        while came_from[net] is not None:
            steps.append(came_from[net])
            net = came_from[net][2]
        return steps[::-1]

    while queue:
        net = queue.popleft()
        if net in ports:
            ends.append(("port", net, way(net)))
        for name, pin in loads.get(net, []):
            cell, pins = netlist.instances[name]
            if cells[cell]["state"]:
                ends.append((name, pin, way(net)))
                continue
            for out_pin, direction in cells[cell]["pins"].items():
                if direction != "output":
                    continue
                for bit in pins.get(out_pin, []):
                    bit = find(bit)
                    if bit not in came_from:
                        came_from[bit] = (name, pin, net)
                        queue.append(bit)
    return ends


# CHECK
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ocm")
    parser.add_argument("--lib", action="append", help="Liberty files (patterns allowed)")
    parser.add_argument("--bits", type=int, default=8)
    parser.add_argument("--tie", default=r"(u_regs\.g_revision\[{bit}\]\.|spare_rev{bit}_)",
                        help="pattern of a bit's tie instance, {bit} for the bit")
    parser.add_argument("--register", default=r"u_regs\.ack_rdata\[{bit}\]",
                        help="pattern of the read-data register of a bit, {bit} for the bit")
    parser.add_argument("--revision", type=lambda text: int(text, 0),
                        help="the value the ties must give")
    parser.add_argument("--paths", action="store_true", help="print the cells from each tie to its register")
    args = parser.parse_args()

    paths = sorted({path for pattern in (args.lib or DEFAULT_LIBS) for path in glob.glob(pattern)})
    if not paths:
        print("FAIL no Liberty file found")
        return 1
    try:
        cells = read_liberty(paths)
        netlist = Netlist(args.netlist, args.top)
        find, loads = build_graph(netlist, cells)
    except (OSError, EOFError, NetlistError, ValueError) as error:
        print(f"FAIL netlist {args.netlist}: {error}")
        return 1

    def level(cell):
        outputs = [pin for pin, direction in cells[cell]["pins"].items() if direction == "output"]
        return cells[cell]["functions"].get(outputs[0], "?").strip('"') if outputs else "?"

    passed = failed = 0
    for bit in range(args.bits):
        tie_pattern = re.compile(r"\\?" + args.tie.format(bit=bit))
        register_pattern = re.compile(r"\\?" + args.register.format(bit=bit) + r"(\$\S*)?")
        ties = [name for name, (cell, pins) in netlist.instances.items()
                if tie_pattern.match(name) and cell in cells and not cells[cell]["state"]
                and not any(direction == "input" for direction in cells[cell]["pins"].values())]
        # After a metal fix the pattern may name both cells of a pair, and the revision picks one.
        if len(ties) > 1 and args.revision is not None:
            wanted = str((args.revision >> bit) & 1)
            ties = [name for name in ties if level(netlist.instances[name][0]) == wanted]
        registers = [name for name, (cell, pins) in netlist.instances.items()
                     if register_pattern.fullmatch(name) and cell in cells and cells[cell]["state"]]
        problem = None
        if len(ties) != 1:
            problem = f"{len(ties)} tie cells match {tie_pattern.pattern}"
        elif len(registers) != 1:
            problem = f"{len(registers)} registers match {register_pattern.pattern}"
        if problem:
            print(f"FAIL bit {bit}: {problem}")
            failed += 1
            continue

        tie, register = ties[0], registers[0]
        cell, pins = netlist.instances[tie]
        outputs = [pin for pin, direction in cells[cell]["pins"].items() if direction == "output"]
        nets = [net for pin in outputs for net in pins.get(pin, [])]
        label = f"bit {bit}: {tie} ({cell}, {level(cell)})"
        if args.revision is not None and level(cell) != str((args.revision >> bit) & 1):
            print(f"FAIL {label} gives {level(cell)}, the revision needs {(args.revision >> bit) & 1}")
            failed += 1
            continue
        if len(nets) != 1:
            print(f"FAIL {label} output is open and drives nothing")
            failed += 1
            continue
        if nets[0].startswith("const:"):
            print(f"FAIL {label} output is tied to a constant")
            failed += 1
            continue
        ends = trace(nets[0], find, loads, netlist, cells)
        if not ends:
            print(f"FAIL {label} net {nets[0]} drives nothing")
            failed += 1
            continue
        hits = [steps for name, pin, steps in ends if name == register and pin == "D"]
        if not hits:
            reached = ", ".join(sorted({f"{name}/{pin}" for name, pin, _ in ends})[:4])
            print(f"FAIL {label} net {nets[0]} does not reach {register}/D, only {reached}")
            failed += 1
            continue
        others = sorted({f"{name}/{pin}" for name, pin, _ in ends} - {f"{register}/D"})
        note = f", also {len(others)} other endpoints" if others else ""
        print(f"PASS {label} net {nets[0]} reaches {register}/D through {len(hits[0])} cells{note}")
        if args.paths:
            for name, pin, net in hits[0]:
                print(f"    {net} -> {name}/{pin} ({netlist.instances[name][0]})")
        passed += 1

    print(f"revision_trace: {passed} passed, {failed} failed")
    return 0 if failed == 0 and passed == args.bits else 1


if __name__ == "__main__":
    sys.exit(main())
