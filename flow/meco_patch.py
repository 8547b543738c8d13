#!/usr/bin/env python3
import argparse
import collections
import gzip
import itertools
import random
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the base")
parser.add_argument("--lib", action="append", required=True, help="Liberty of every cell the DEF places")
parser.add_argument("--lef", action="append", required=True, help="cell LEFs, for the sizes of the revision ties")
parser.add_argument("--chains", required=True, help="scan_chains.txt of the base")
parser.add_argument("--patch", required=True, help="pin moves for the netlist stage")
parser.add_argument("--chains-out", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--upper-layers", default="M6,M7,M8,M9,Pad")
parser.add_argument("--chain-limit", type=int, default=1077, help="most flops a chain may hold after the change")
parser.add_argument("--clock", default="clk", help="the ungated clock port of the new registers")
parser.add_argument("--revision-bit", type=int, default=0, help="REVISION bit that turns from 0 to 1")
parser.add_argument("--reach", type=float, default=30.0, help="um from a register to the middle of a cluster in reach")
parser.add_argument("--break-logic", action="store_true", help="swap two inputs of the mark's select, for the bad case")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)


def unescape(name):
    return name.replace("\\", "")


# LIBERTY
# Pin directions and the functions of combinational outputs.
class Cell:
    def __init__(self):
        self.directions = {}
        self.functions = {}
        self.sequential = False


cells = {}
for path in args.lib:
    opener = gzip.open if path.endswith(".gz") else open
    cell = pin = None
    with opener(path, "rt") as lines:
        for line in lines:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = cells.setdefault(match.group(1), Cell())
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                cell.sequential = True
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
            if match and pin:
                cell.directions[pin] = match.group(1)
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"\s*;", line)
            if match and pin:
                cell.functions[pin] = match.group(1)


def parse_function(text):
    """Liberty function as a nested tuple: ('var', name), ('const', v), ('not', x), ('and'|'or'|'xor', a, b)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&|+^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(text)
        elif token == "!":
            value = ("not", primary())
        elif token in ("0", "1"):
            value = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            value = ("var", token)
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = ("and", value, primary())
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = ("xor", value, conjunction())
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = ("or", value, exclusive())
        return value

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values, mask) ^ mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def family(master):
    return re.sub(r"(x\d+(p\d+)?f?|xp\d+)_ASAP7_75t_\w+$", "", master)


def output_pins(master):
    cell = cells.get(master)
    return [pin for pin, direction in cell.directions.items() if direction == "output"] if cell else []


def buffer_phase(master):
    """True for a buffer, False for an inverter, None for any other cell."""
    cell = cells.get(master)
    if cell is None or cell.sequential:
        return None
    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    outputs = output_pins(master)
    if len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in cell.functions:
        return None
    tree = parse_function(cell.functions[outputs[0]])
    low, high = (evaluate(tree, {inputs[0]: value}, 1) for value in (0, 1))
    return {(0, 1): True, (1, 0): False}.get((low, high))


# LEF SIZES
sizes = {}
for path in args.lef:
    macro = None
    for line in open(path):
        match = re.match(r"MACRO (\S+)", line)
        if match:
            macro = match.group(1)
        match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
        if match and macro:
            sizes[macro] = (float(match.group(1)), float(match.group(2)))

# DEF
Component = collections.namedtuple("Component", "master x y")


class Net:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.use = "SIGNAL"
        self.upper = False
        self.length = 0.0


upper_layers = set(args.upper_layers.split(","))
upper_metal = min(int(layer[1:]) for layer in upper_layers if re.fullmatch(r"M\d", layer))


def via_reaches_upper(via):
    match = re.match(r"VIA(\d)(\d)", via) or re.match(r"via(\d)_(\d)_", via)
    return match is None or int(match.group(2)) >= upper_metal


components = {}
nets = {}
port_directions = {}
units = 1000.0
section = None
net = None
in_pins = False
port = None
with open(args.def_file) as lines:
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS) \d+", line)
        if match:
            section = match.group(1)
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS":
            match = re.match(r"\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                components[match.group(1)] = Component(match.group(2), int(match.group(3)) / units,
                                                       int(match.group(4)) / units)
        elif section == "PINS":
            match = re.match(r"\s+- (\S+) ", line)
            if match:
                port = match.group(1)
            match = re.search(r"\+ DIRECTION (\w+)", line)
            if match and port:
                port_directions[port] = match.group(1)
        elif section == "NETS":
            match = re.match(r"\s+- (\S+)", line)
            if match:
                net = nets.setdefault(match.group(1), Net(match.group(1)))
                in_pins = True
            if net is None:
                continue
            if in_pins:
                head, plus, _ = line.partition("+")
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                    net.pins.append((instance, pin))
                in_pins = not plus
            match = re.search(r"\+ USE (\w+)", line)
            if match:
                net.use = match.group(1)
            for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", line):
                if layer in upper_layers:
                    net.upper = True
            segment = re.search(r"\( (-?\d+) (-?\d+) (?:-?\d+ )?\) \( (\*|-?\d+) (\*|-?\d+)", line)
            if segment:
                x0, y0, x1, y1 = segment.groups()
                net.length += (abs(int(x1) - int(x0)) if x1 != "*" else 0) / units \
                    + (abs(int(y1) - int(y0)) if y1 != "*" else 0) / units
            for via in re.findall(r"\) (VIA\w+|via\w+)", line):
                if via_reaches_upper(via):
                    net.upper = True

pin_net = {}
for net in nets.values():
    for instance, pin in net.pins:
        pin_net[(instance, pin)] = net.name
registers = collections.defaultdict(list)
for name, component in components.items():
    cell = cells.get(component.master)
    if cell is not None and cell.sequential:
        registers[unescape(name).split("$")[0]].append(name)


def location(instance):
    component = components[instance]
    width = sizes.get(component.master, (0.0, 0.0))[0]
    return (component.x + width / 2, component.y + 0.135)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def driver(net_name):
    for instance, pin in nets[net_name].pins:
        if instance == "PIN":
            if port_directions.get(pin) == "INPUT":
                return ("PIN", pin)
        elif pin in output_pins(components[instance].master):
            return (instance, pin)
    return None


def loads(net_name):
    found = []
    for instance, pin in nets[net_name].pins:
        if instance != "PIN" and cells.get(components[instance].master) is not None \
                and cells[components[instance].master].directions.get(pin) == "input":
            found.append((instance, pin))
    return found


def clean(net_name):
    net = nets[net_name]
    return not net.upper and net.use not in ("CLOCK", "POWER", "GROUND")


def aliases(net_name):
    """Nets that carry the same signal through buffers and inverters, each with True where it is not inverted."""
    found = {net_name: True}
    queue = [net_name]
    while queue:
        name = queue.pop()
        phase = found[name]
        source = driver(name)
        if source and source[0] != "PIN":
            kind = buffer_phase(components[source[0]].master)
            if kind is not None:
                inputs = [pin for pin, direction in cells[components[source[0]].master].directions.items()
                          if direction == "input"]
                before = pin_net.get((source[0], inputs[0]))
                if before and before not in found:
                    found[before] = phase if kind else not phase
                    queue.append(before)
        for instance, pin in loads(name):
            kind = buffer_phase(components[instance].master)
            if kind is None:
                continue
            after = pin_net.get((instance, output_pins(components[instance].master)[0]))
            if after and after not in found:
                found[after] = phase if kind else not phase
                queue.append(after)
    return found


# SIGNALS OF THE BASE
# Registers keep their names through layout, so each signal is found by its register or by the register
# whose input it drives, and may be tapped on any copy behind buffers and inverters.
def register(plain):
    matches = registers.get(plain, [])
    if len(matches) != 1:
        sys.exit(f"meco patch: {len(matches)} registers named {plain}")
    return matches[0]


def register_output(plain):
    """The register's output net and True where that net carries the register's value."""
    instance = register(plain)
    master = components[instance].master
    for pin in output_pins(master):
        net_name = pin_net.get((instance, pin))
        if net_name:
            return net_name, cells[master].functions.get(pin, "") != "IQN"
    sys.exit(f"meco patch: register {plain} drives no net")


class Signal:
    """A signal of the base: its place and the clean nets that carry it or its inverse."""

    def __init__(self, key, net_name, phase, place):
        self.key = key
        self.place = place
        self.nets = {name: relative == phase for name, relative in aliases(net_name).items()}
        self.candidates = {True: [], False: []}
        for name, carries in self.nets.items():
            if clean(name):
                self.candidates[carries].append(name)

    def has(self, phase):
        return bool(self.candidates[phase])


signals = {}


def register_signal(key, plain):
    net_name, phase = register_output(plain)
    signals[key] = Signal(key, net_name, phase, location(register(plain)))


for bit in range(14):
    register_signal(f"A{bit}", f"u_regs.request_addr[{bit}]")
register_signal("S0", "u_regs.state[0]")
register_signal("S1", "u_regs.state[1]")
register_signal("W", "u_regs.request_write")
register_signal("RST", "rst")
for bit in range(5):
    register_signal(f"F{bit}", f"u_reseq.fifo_count[{bit}]")

# Register inputs that the change takes over, with the value that their old logic gives them whenever the
# new decode is taken: ack_rdata is loaded with 0 and ack_error with 1, since the address was unmapped.
taken_values = {f"D{bit}": 0 for bit in range(5)}
taken_values["E"] = 1
sink_pins = {f"D{bit}": (register(f"u_regs.ack_rdata[{bit}]"), "D") for bit in range(5)}
sink_pins["E"] = (register("u_regs.ack_error"), "D")

# DECODE NETS OF THE BASE
# Where a register of the decode has no clean net, or to save gates, a net of the base's own decode logic
# can stand in for several terms. Every net that the decode registers alone drive is simulated over all
# their values, and a net that is 1 (or 0) wherever the new decode is 1 can join its AND.
DECODE = [f"A{bit}" for bit in range(14)] + ["S0", "S1", "W", "RST"]
constants = {}
for name, component in components.items():
    kind = family(component.master)
    if kind in ("TIEHI", "TIELO"):
        net_name = pin_net.get((name, "H" if kind == "TIEHI" else "L"))
        if net_name:
            constants[net_name] = kind == "TIEHI"


def cone_values(values, mask):
    """Every net that the decode registers drive through logic alone, from their values."""
    known = {}
    for key in DECODE:
        for net_name, carries in signals[key].nets.items():
            known[net_name] = values[key] if carries else values[key] ^ mask
    for net_name, level in constants.items():
        known[net_name] = mask if level else 0
    queue = list(known)
    while queue:
        net_name = queue.pop()
        for instance, _ in loads(net_name):
            master = components[instance].master
            cell = cells[master]
            if cell.sequential:
                continue
            inputs = {pin: pin_net.get((instance, pin)) for pin, direction in cell.directions.items()
                      if direction == "input"}
            if any(net is None or net not in known for net in inputs.values()):
                continue
            for pin in output_pins(master):
                output = pin_net.get((instance, pin))
                if output is None or output in known or pin not in cell.functions:
                    continue
                known[output] = evaluate(parse_tree(master, pin), {name: known[net] for name, net in inputs.items()},
                                         mask)
                queue.append(output)
    return known


trees = {}


def parse_tree(master, pin):
    if (master, pin) not in trees:
        trees[(master, pin)] = parse_function(cells[master].functions[pin])
    return trees[(master, pin)]


def all_values(names):
    width = 1 << len(names)
    return {name: counting(index, width) for index, name in enumerate(names)}, (1 << width) - 1


def counting(index, width):
    """Bit pattern in which pattern number p holds bit `index` of p."""
    block = ((1 << (1 << index)) - 1) << (1 << index)
    span = 2 << index
    while span < width:
        block |= block << span
        span *= 2
    return block & ((1 << width) - 1)


def cover(name, terms):
    """Inputs of an AND equal to the AND of (key, phase) terms: base nets of the decode and the fewest terms.
    Each input is (reference, plain), plain where it carries its part of the AND and not its inverse."""
    values, mask = all_values(DECODE)
    known = cone_values(values, mask)
    term_values = [(key, phase, values[key] if phase else values[key] ^ mask) for key, phase in terms]
    target = mask
    for _, _, value in term_values:
        target &= value
    literal_nets = {net_name for key in DECODE for net_name in signals[key].nets}
    options = []
    for net_name, value in known.items():
        if net_name in literal_nets or net_name in constants or not clean(net_name) or value in (0, mask):
            continue
        if target & ~value & mask == 0:
            options.append((net_name, True, value))
        elif target & value == 0:
            options.append((net_name, False, value ^ mask))

    def terms_needed(product):
        """The fewest terms that, with `product`, give the target; None if none do."""
        kept = list(term_values)
        missing = [term for term in kept if not signals[term[0]].has(term[1]) and not signals[term[0]].has(not term[1])]
        for term in missing + [term for term in kept if term not in missing]:
            trial = [other for other in kept if other is not term]
            value = product
            for _, _, other_value in trial:
                value &= other_value
            if value == target:
                kept = trial
        if any(term in kept for term in missing):
            return None
        return kept

    chosen = []
    product = mask
    kept = terms_needed(product)
    while True:
        best = None
        for option in options:
            if option in chosen:
                continue
            trial = terms_needed(product & option[2])
            if trial is None:
                continue
            cost = len(chosen) + 1 + len(trial)
            if best is None or cost < best[0]:
                best = (cost, option, trial)
        current = None if kept is None else len(chosen) + len(kept)
        if best is None or (current is not None and best[0] >= current):
            break
        chosen.append(best[1])
        product &= best[1][2]
        kept = best[2]
    if kept is None:
        sys.exit(f"meco patch: no clean nets give {name}")
    inputs = [(("net", net_name), plain) for net_name, plain, _ in chosen]
    for key, phase, _ in kept:
        if signals[key].has(phase):
            inputs.append((("base", key, phase), True))
        else:
            inputs.append((("base", key, not phase), False))
    decode_nets[name] = [(net_name, plain) for net_name, plain, _ in chosen]
    return inputs


decode_nets = {}

# INSERTION POINTS
# The change is an XOR with the register input, which flips it exactly when the decode is taken. It may
# also go further back, on a net that feeds only one gate, where flipping that net flips the gate's output
# in every state in which the decode is taken. That is judged from the value that the output has then and
# from what the decode registers alone fix of the gate's other inputs, all other registers being unknown.
# The last stage of the old logic then still drives the register, and the XOR's detour leaves the
# register's own input alone.
taken_states = []
for write in (0, 1):
    state = {f"A{bit}": int(bit < 3) for bit in range(14)}
    state.update(S0=1, S1=0, RST=0, W=write)
    taken_states.append(state)
decode_carriers = {}
for key in DECODE:
    for net_name, carries in signals[key].nets.items():
        decode_carriers[net_name] = (key, carries)


def possible(net_name, state, memo, depth=0):
    """The values that a net can take in a state of the decode registers, with every other register unknown."""
    if net_name in memo:
        return memo[net_name]
    if net_name in decode_carriers:
        key, carries = decode_carriers[net_name]
        return {state[key] if carries else 1 - state[key]}
    if net_name in constants:
        return {int(constants[net_name])}
    source = driver(net_name)
    result = {0, 1}
    if depth < 40 and source is not None and source[0] != "PIN" and not cells[components[source[0]].master].sequential:
        master = components[source[0]].master
        inputs = [pin for pin, direction in cells[master].directions.items() if direction == "input"]
        choices = [possible(pin_net.get((source[0], pin)), state, memo, depth + 1) if pin_net.get((source[0], pin))
                   else {0, 1} for pin in inputs]
        tree = parse_tree(master, source[1])
        result = {evaluate(tree, dict(zip(inputs, combination)), 1) for combination in itertools.product(*choices)}
    memo[net_name] = result
    return result


def insertion_points(instance, pin, value):
    points = []
    memos = [{} for _ in taken_states]
    queue = [(pin_net.get((instance, pin)), instance, pin, [value] * len(taken_states), 0)]
    while queue:
        net_name, load, load_pin, levels_then, depth = queue.pop(0)
        if net_name is None or len(loads(net_name)) != 1 or any(item == "PIN" for item, _ in nets[net_name].pins):
            continue
        if clean(net_name):
            points.append((net_name, load, load_pin, levels_then[0]))
        source = driver(net_name)
        if depth >= 3 or source is None or source[0] == "PIN":
            continue
        master = components[source[0]].master
        cell = cells[master]
        if cell.sequential or source[1] not in cell.functions:
            continue
        tree = parse_tree(master, source[1])
        inputs = [name for name, direction in cell.directions.items() if direction == "input"]
        for input_pin in inputs:
            input_net = pin_net.get((source[0], input_pin))
            if input_net is None:
                continue
            flips = True
            input_levels = []
            for state, memo, level in zip(taken_states, memos, levels_then):
                choices = [possible(pin_net.get((source[0], name)), state, memo) for name in inputs]
                seen = set()
                for combination in itertools.product(*choices):
                    values = dict(zip(inputs, combination))
                    output = evaluate(tree, values, 1)
                    if level is not None and output != level:
                        continue
                    values[input_pin] ^= 1
                    flips = flips and evaluate(tree, values, 1) != output
                    seen.add(combination[inputs.index(input_pin)])
                flips = flips and bool(seen)
                input_levels.append(seen.pop() if len(seen) == 1 else None)
            if flips:
                queue.append((input_net, source[0], input_pin, input_levels, depth + 1))
    return points


levels = dict(taken_values)
sink_options = {}
for key, (instance, pin) in sink_pins.items():
    sink_options[key] = insertion_points(instance, pin, taken_values[key])
    if not sink_options[key]:
        sys.exit(f"meco patch: {instance}/{pin} has no clean net to take over")

# THE PATCH
# Gates of the change, each an input of the kind it needs. A signal is ('base', key, phase) for a register of
# the base, ('net', name) for a net of its decode, or ('gate', name).
Gate = collections.namedtuple("Gate", "name kind inputs")
gates = collections.OrderedDict()
inverters = {}


def gate(name, kind, **inputs):
    if name in gates:
        sys.exit(f"meco patch: gate {name} twice")
    gates[name] = Gate(name, kind, inputs)
    return ("gate", name)


def literal(key, phase):
    """Signal `key` (phase True) or its inverse, with an inverter where the base has no such net."""
    if signals[key].has(phase):
        return ("base", key, phase)
    if not signals[key].has(not phase):
        sys.exit(f"meco patch: no clean net carries {key}")
    if (key, phase) not in inverters:
        inverters[(key, phase)] = gate(f"{key.lower()}_{'n' if not phase else 'p'}", "INV",
                                       A=("base", key, not phase))
    return inverters[(key, phase)]


def and_tree(name, inputs, want):
    """AND from two-input NANDs and NORs of (reference, plain) inputs; the result is plain where `want`."""
    best = None
    for order in ("nand", "nor"):
        trial = collections.OrderedDict()
        plain = collections.deque(reference for reference, is_plain in inputs if is_plain)
        inverse = collections.deque(reference for reference, is_plain in inputs if not is_plain)
        count = 0

        def add(kind, **inputs):
            nonlocal count
            count += 1
            gate_name = f"{name}_{count}"
            trial[gate_name] = Gate(gate_name, kind, inputs)
            return ("gate", gate_name)

        while len(plain) + len(inverse) > 1:
            nor_first = order == "nor" or len(plain) < 2
            if len(inverse) >= 2 and (nor_first or len(plain) < 2):
                inverse_pair = (inverse.popleft(), inverse.popleft())
                plain.append(add("NOR2", A=inverse_pair[0], B=inverse_pair[1]))
            elif len(plain) >= 2:
                plain_pair = (plain.popleft(), plain.popleft())
                inverse.append(add("NAND2", A=plain_pair[0], B=plain_pair[1]))
            else:
                inverse.append(add("INV", A=plain.popleft()))
        if (len(plain) == 1) != want:
            last = (plain or inverse).popleft()
            result = add("INV", A=last)
        else:
            result = (plain or inverse)[0]
        if best is None or len(trial) < len(best[0]):
            best = (trial, result)
    gates.update(best[0])
    return best[1]


# Address 7 read in DECODE, outside reset: REVISION's neighbour decodes without an error
take = and_tree("take", cover("take", [("A0", True), ("A1", True), ("A2", True)]
                               + [(f"A{bit}", False) for bit in range(3, 14)]
                               + [("S0", True), ("S1", False), ("RST", False)]), True)
read_take_n = gate("read_take_n", "NAND2", A=take, B=literal("W", False))

# The old logic loads ack_error with 1 and ack_rdata with 0 whenever the new decode is taken, since the
# address was unmapped, so an XOR adds the change with one gate on the old input's path, which is among
# the slowest of the register file.
ack_error = gate("ack_error", "XOR2", A=("base", "E", True), B=take)

# Mark registers, whose QN carries the inverse of the mark
marks = [("gate", f"high_water_{bit}") for bit in range(5)]
mark_bits = [gate(f"high_water_{bit}_p", "INV", A=marks[bit]) for bit in range(5)]

# Each fifo_count bit feeds the mark's OAI22 in a cluster of its own, up to 60 um from the register, so
# it goes through a buffer, which drives the long wires in place of the register. Taken directly, one
# such wire put 14 pins of the count's net over the slew limit.
counts_n = [gate(f"fifo_count_{bit}_n", "BUF", A=literal(f"F{bit}", False)) for bit in range(5)]

# Greater-than by carry lookahead, in four levels after the mark's inverters. Bit i generates where
# fifo_count has a 1 and the mark a 0, and propagates unless the mark has the only 1.
generates = [gate(f"generate_{bit}", "NOR2", A=counts_n[bit], B=mark_bits[bit]) for bit in range(5)]
propagates = [None] + [gate(f"propagate_{bit}", "NAND2", A=counts_n[bit], B=mark_bits[bit]) for bit in range(1, 5)]
low_n = gate("greater_low_n", "AOI21", A1=propagates[1], A2=generates[0], B=generates[1])
high_n = gate("greater_high_n", "AOI21", A1=propagates[3], A2=generates[2], B=generates[3])
through_n = gate("propagate_high_n", "NAND2", A=propagates[3], B=propagates[2])
lower = gate("greater_lower", "OAI21", A1=through_n, A2=low_n, B=high_n)
greater_n = gate("greater_n", "AOI21", A1=propagates[4], A2=lower, B=generates[4])

# Selects with the reset folded in: both are 1 in reset, which gives 0 from every OAI22. Each drives
# five OAI22s in five clusters, so it is buffered.
keep_select = gate("keep_select", "NAND2", A=gate("greater", "INV", A=greater_n), B=literal("RST", False))
take_select = gate("take_select", "NAND2", A=greater_n, B=literal("RST", False))
if args.break_logic:
    keep_select, take_select = take_select, keep_select
keep_select = gate("keep_select_buffer", "BUF", A=keep_select)
take_select = gate("take_select_buffer", "BUF", A=take_select)
for bit in range(5):
    following = gate(f"high_water_next_{bit}", "OAI22", A1=keep_select, A2=counts_n[bit],
                     B1=take_select, B2=marks[bit])
    gate(f"high_water_{bit}", "SDFH", D=following)

for bit in range(5):
    gate(f"ack_data_{bit}", "XOR2", A=("base", f"D{bit}", True),
         B=gate(f"read_mark_{bit}", "NOR2", A=read_take_n, B=marks[bit]))

sink_keys = {f"ack_data_{bit}": f"D{bit}" for bit in range(5)}
sink_keys["ack_error"] = "E"

# SELF-CHECK
# The patch is simulated against the function that it must add, before any spare is chosen: every
# decode input in all combinations, then the mark's inputs in all combinations.
def simulate(values, mask, kinds):
    result = {}
    decode = cone_values(values, mask)

    def value(reference):
        if reference[0] == "base":
            return values[reference[1]] if reference[2] else values[reference[1]] ^ mask
        if reference[0] == "net":
            return decode[reference[1]]
        name = reference[1]
        if name not in result:
            item = gates[name]
            if item.kind == "SDFH":
                result[name] = values["M" + name.rsplit("_", 1)[1]] ^ mask
            else:
                pins = {pin: value(source) for pin, source in item.inputs.items()}
                result[name] = kinds[item.kind](pins, mask)
        return result[name]

    return {name: value(("gate", name)) for name in gates}, value


ABSTRACT = {
    "INV": lambda p, m: p["A"] ^ m,
    "BUF": lambda p, m: p["A"],
    "NAND2": lambda p, m: (p["A"] & p["B"]) ^ m,
    "NOR2": lambda p, m: (p["A"] | p["B"]) ^ m,
    "AOI21": lambda p, m: ((p["A1"] & p["A2"]) | p["B"]) ^ m,
    "OAI21": lambda p, m: ((p["A1"] | p["A2"]) & p["B"]) ^ m,
    "OAI22": lambda p, m: ((p["A1"] | p["A2"]) & (p["B1"] | p["B2"])) ^ m,
    "XOR2": lambda p, m: p["A"] ^ p["B"],
}
VARIABLES = [f"A{bit}" for bit in range(14)] + ["S0", "S1", "W", "RST"] + [f"F{bit}" for bit in range(5)] \
    + [f"M{bit}" for bit in range(5)] + [f"D{bit}" for bit in range(5)] + ["E"]


def check(evaluate_gates):
    errors = []
    generator = random.Random(7)
    for group in ([f"A{bit}" for bit in range(14)] + ["S0", "S1", "W", "RST"],
                  [f"F{bit}" for bit in range(5)] + [f"M{bit}" for bit in range(5)] + ["RST", "W", "E"]):
        width = 1 << len(group)
        mask = (1 << width) - 1
        values = {name: generator.getrandbits(width) for name in VARIABLES}
        for index, name in enumerate(group):
            values[name] = counting(index, width)
        address_seven = mask
        for bit in range(14):
            address_seven &= values[f"A{bit}"] if bit < 3 else values[f"A{bit}"] ^ mask
        taken = address_seven & values["S0"] & (values["S1"] ^ mask) & (values["RST"] ^ mask)
        for key, level in levels.items():
            if level is not None:
                values[key] = (values[key] | taken) if level else (values[key] & (taken ^ mask))
        outputs = evaluate_gates(values, mask)
        expected = {"ack_error": values["E"] ^ taken}
        for bit in range(5):
            expected[f"ack_data_{bit}"] = values[f"D{bit}"] ^ (taken & (values["W"] ^ mask) & values[f"M{bit}"])
        greater, equal = 0, mask
        for bit in reversed(range(5)):
            greater |= equal & values[f"F{bit}"] & (values[f"M{bit}"] ^ mask)
            equal &= (values[f"F{bit}"] ^ values[f"M{bit}"]) ^ mask
        for bit in range(5):
            chosen = (greater & values[f"F{bit}"]) | ((greater ^ mask) & values[f"M{bit}"])
            expected[f"high_water_next_{bit}"] = chosen & (values["RST"] ^ mask)
        for name, want in expected.items():
            if outputs[name] != want:
                errors.append(f"{name} differs in {bin(outputs[name] ^ want).count('1')} of {width} patterns")
    return errors


for error in check(lambda values, mask: simulate(values, mask, ABSTRACT)[0]):
    fail(f"patch logic: {error}")

# SPARES
# A spare may stand in for a gate of another kind, with inputs held at the cluster's tie levels.
MAPPINGS = {
    "INV": [("INV", {"A": "A"}, 0.0), ("NAND2", {"A": "A", "B": "1"}, 2.0), ("NOR2", {"A": "A", "B": "0"}, 2.0),
            ("XOR2", {"A": "A", "B": "1"}, 3.0)],
    "NAND2": [("NAND2", {"A": "A", "B": "B"}, 0.0), ("AOI21", {"A1": "A", "A2": "B", "B": "0"}, 3.0),
              ("AOI22", {"A1": "A", "A2": "B", "B1": "0", "B2": "0"}, 4.0)],
    "NOR2": [("NOR2", {"A": "A", "B": "B"}, 0.0), ("OAI21", {"A1": "A", "A2": "B", "B": "1"}, 3.0),
             ("OAI22", {"A1": "A", "A2": "B", "B1": "1", "B2": "1"}, 4.0)],
    "AOI21": [("AOI21", {"A1": "A1", "A2": "A2", "B": "B"}, 0.0),
              ("AOI22", {"A1": "A1", "A2": "A2", "B1": "B", "B2": "1"}, 2.0)],
    "OAI21": [("OAI21", {"A1": "A1", "A2": "A2", "B": "B"}, 0.0),
              ("OAI22", {"A1": "A1", "A2": "A2", "B1": "B", "B2": "0"}, 2.0)],
    "OAI22": [("OAI22", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"}, 0.0)],
    "XOR2": [("XOR2", {"A": "A", "B": "B"}, 0.0)],
    "BUF": [("BUF", {"A": "A"}, 0.0)],
    "SDFH": [("SDFH", {"D": "D"}, 0.0)],
}

clusters = collections.defaultdict(list)
for name, component in components.items():
    match = re.match(r"(spare_c\d+)_", name)
    if match:
        clusters[match.group(1)].append(name)
if not clusters:
    sys.exit(f"meco patch: no spare cells in {args.def_file}")

ties = {}
slots = []
for cluster, members in sorted(clusters.items()):
    ties[cluster] = {}
    for name in members:
        kind = family(components[name].master)
        if kind in ("TIEHI", "TIELO"):
            net_name = pin_net.get((name, "H" if kind == "TIEHI" else "L"))
            if net_name:
                ties[cluster]["1" if kind == "TIEHI" else "0"] = net_name
    for name in members:
        master = components[name].master
        kind = family(master)
        if kind in ("TIEHI", "TIELO"):
            continue
        outputs = output_pins(master)
        if not outputs or any(pin_net.get((name, pin)) for pin in outputs):
            continue
        slots.append((name, cluster, kind))


def fits(kind, slot_kind):
    for mapped_kind, pins, penalty in MAPPINGS[kind]:
        if mapped_kind == slot_kind:
            return pins, penalty
    return None


# Each register input takes the insertion point whose XOR, on the nearest free XOR2, adds the least wire.
class Tap(Signal):
    def __init__(self, key, net_name, place):
        self.key = key
        self.place = place
        self.nets = {net_name: True}
        self.candidates = {True: [net_name], False: []}


xor_places = [location(name) for name, _, kind in slots if kind == "XOR2"]
chosen_points = {}
for key, options in sink_options.items():
    def detour(option):
        start, end = location(driver(option[0])[0]), location(option[1])
        return min(distance(start, place) + distance(place, end) for place in xor_places) - distance(start, end)

    chosen_points[key] = min(options, key=detour)
    net_name, load, load_pin, level = chosen_points[key]
    signals[key] = Tap(key, net_name, location(driver(net_name)[0]))
    levels[key] = level
sink_gates = {name: chosen_points[key][1:3] for name, key in sink_keys.items()}


# PLACES OF THE GATES
# Each gate goes to a free spare near the registers it meets. Gates first take the mean place of their
# neighbours, are then given spares greedily, and move or swap while that shortens the wiring.
neighbours = collections.defaultdict(list)
for item in gates.values():
    for source in item.inputs.values():
        if source[0] == "gate":
            neighbours[item.name].append(("gate", source[1]))
            neighbours[source[1]].append(("gate", item.name))
        elif source[0] == "net":
            neighbours[item.name].append(("place", location(driver(source[1])[0])))
        else:
            neighbours[item.name].append(("place", signals[source[1]].place))
for name, (instance, _) in sink_gates.items():
    neighbours[name].append(("place", location(instance)))

points = [signals[key].place for key in signals]
centre = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
places = {name: centre for name in gates}
for _ in range(50):
    for name in gates:
        around = [places[other] if kind == "gate" else other for kind, other in neighbours[name]]
        if around:
            places[name] = (sum(point[0] for point in around) / len(around),
                            sum(point[1] for point in around) / len(around))

slot_place = {name: location(name) for name, _, _ in slots}
slot_kind = {name: kind for name, _, kind in slots}
assigned = {}
used = {}


def gate_cost(name, slot):
    fit = fits(gates[name].kind, slot_kind[slot])
    if fit is None:
        return None
    cost = fit[1]
    here = slot_place[slot]
    for kind, other in neighbours[name]:
        if kind == "gate":
            cost += distance(here, slot_place[assigned[other]] if other in assigned else places[other])
        else:
            cost += distance(here, other)
    return cost


order = sorted(gates, key=lambda name: -sum(kind == "place" for kind, _ in neighbours[name]))
for name in order:
    choices = [(gate_cost(name, slot), slot) for slot in slot_place if slot not in used]
    choices = [choice for choice in choices if choice[0] is not None]
    if not choices:
        sys.exit(f"meco patch: no free spare for {name} ({gates[name].kind})")
    _, slot = min(choices)
    assigned[name] = slot
    used[slot] = name

for _ in range(40):
    improved = False
    for name in gates:
        current = gate_cost(name, assigned[name])
        best = (0.0, None)
        for slot in slot_place:
            if slot == assigned[name]:
                continue
            other = used.get(slot)
            if other is None:
                cost = gate_cost(name, slot)
                if cost is not None and cost - current < best[0] - 1e-9:
                    best = (cost - current, slot)
            else:
                mine, theirs = assigned[name], slot
                before = current + gate_cost(other, theirs)
                assigned[name], assigned[other] = theirs, mine
                after_name, after_other = gate_cost(name, theirs), gate_cost(other, mine)
                assigned[name], assigned[other] = mine, theirs
                if after_name is not None and after_other is not None and \
                        after_name + after_other - before < best[0] - 1e-9:
                    best = (after_name + after_other - before, slot)
        if best[1] is not None:
            slot = best[1]
            other = used.get(slot)
            mine = assigned[name]
            if other is not None:
                assigned[other] = mine
                used[mine] = other
            else:
                del used[mine]
            assigned[name] = slot
            used[slot] = name
            improved = True
    if not improved:
        break

# TIMING
# Placed by wiring alone, the mark's loop spread over five clusters and missed setup by 675 ps, so the
# places are then refined by a rough timing estimate. Each gate's delay is its intrinsic delay plus its
# drive's resistance times the pins and wire that it drives (calibrated on that routed trial), and gates
# move or swap while that lowers the wiring plus three times each register input's lateness past its
# target and thirty times each estimated slew over its aim.
INTRINSIC = {"INV": 20, "BUF": 30, "NAND2": 30, "NOR2": 35, "AOI21": 40, "OAI21": 40, "OAI22": 50, "XOR2": 45,
             "SDFH": 90}
REGISTER_ARRIVAL = 150                # ps, a register of the base
DECODE_ARRIVAL = 350                  # ps, a net of the base's decode
SINK_ARRIVAL = 800                    # ps, the old input logic of a register that the patch takes over
TARGET = 850                          # ps, a new register's input; 736 by the model met setup by 180 ps
SINK_TARGET = SINK_ARRIVAL + 60       # ps, the old path may grow by this much
PIN_LOAD = 0.6                        # fF
WIRE_LOAD = 0.2                       # fF/um
WIRE_DELAY = 2.0                      # ps/um from a net of the base to a gate


def resistance(slot):
    strength = re.search(r"x(\d+)", components[slot].master)
    return {1: 6.0, 2: 3.5}.get(int(strength.group(1)) if strength else 1, 2.5)


consumers = collections.defaultdict(list)
for item in gates.values():
    for source in item.inputs.values():
        if source[0] == "gate":
            consumers[source[1]].append(item.name)
topology = []
visited = set()


def visit(name):
    if name in visited:
        return
    visited.add(name)
    if gates[name].kind != "SDFH":
        for source in gates[name].inputs.values():
            if source[0] == "gate":
                visit(source[1])
    topology.append(name)


for name in gates:
    visit(name)
endpoints = [gates[name].inputs["D"][1] for name in gates if gates[name].kind == "SDFH"] + list(sink_gates)
source_place = {}
for item in gates.values():
    for source in item.inputs.values():
        if source[0] == "net":
            source_place[source] = location(driver(source[1])[0])


# Slew is kept under the limit with some margin: about 2.5 times the drive's resistance times its load,
# for the patch's gates and for the nets of the base that they tap, whose own load is taken from their
# pins.
SLEW_FACTOR = 2.5
SLEW_AIM = 240                        # ps, against the 320 ps limit, for the rough model


def base_load(net_name):
    """Resistance of the net's driver and the load of its pins and routed wire, before the patch."""
    source = driver(net_name)
    drive = resistance(source[0]) if source and source[0] != "PIN" else 2.5
    return drive, PIN_LOAD * len(loads(net_name)) + WIRE_LOAD * nets[net_name].length


tap_groups = collections.defaultdict(list)
for item in gates.values():
    for source in item.inputs.values():
        if source[0] == "net":
            tap_groups[source[1]].append(item.name)
        elif source[0] == "base":
            tap_groups[signals[source[1]].candidates[source[2]][0]].append(item.name)
tap_loads = {net_name: base_load(net_name) for net_name in tap_groups}
tap_places = {net_name: location(driver(net_name)[0]) if driver(net_name) and driver(net_name)[0] != "PIN"
              else centre for net_name in tap_groups}


def slew_excess(drive, load):
    return max(0.0, SLEW_FACTOR * drive * load - SLEW_AIM)


def arrivals():
    arrival = {}
    wiring = 0.0
    excess = 0.0
    for name in topology:
        item = gates[name]
        here = slot_place[assigned[name]]
        start = 0.0
        if item.kind != "SDFH":
            for source in item.inputs.values():
                if source[0] == "gate":
                    start = max(start, arrival[source[1]])
                elif source[0] == "net":
                    start = max(start, DECODE_ARRIVAL + WIRE_DELAY * distance(here, source_place[source]))
                else:
                    base = SINK_ARRIVAL if source[1] in sink_pins else REGISTER_ARRIVAL
                    start = max(start, base + WIRE_DELAY * distance(here, signals[source[1]].place))
        targets = [slot_place[assigned[other]] for other in consumers[name]]
        if name in sink_gates:
            targets.append(location(sink_gates[name][0]))
        length = sum(distance(here, target) for target in targets)
        wiring += length
        load = PIN_LOAD * len(targets) + WIRE_LOAD * length
        arrival[name] = start + INTRINSIC[item.kind] + resistance(assigned[name]) * load
        excess += slew_excess(resistance(assigned[name]), load)
    for net_name, users in tap_groups.items():
        drive, load = tap_loads[net_name]
        added = sum(PIN_LOAD + WIRE_LOAD * distance(slot_place[assigned[user]], tap_places[net_name]) for user in users)
        excess += slew_excess(drive, load + added)
    return arrival, wiring, excess


def timing_cost():
    arrival, wiring, excess = arrivals()
    return wiring + 3.0 * sum(max(0.0, arrival[name] - (SINK_TARGET if name in sink_gates else TARGET))
                              for name in endpoints) + 30.0 * excess


for _ in range(25):
    improved = False
    for name in gates:
        current = timing_cost()
        best = (current - 1e-6, None)
        mine = assigned[name]
        for slot in slot_place:
            if slot == mine or distance(slot_place[slot], slot_place[mine]) > 100.0:
                continue
            if fits(gates[name].kind, slot_kind[slot]) is None:
                continue
            other = used.get(slot)
            if other is not None and fits(gates[other].kind, slot_kind[mine]) is None:
                continue
            assigned[name] = slot
            if other is not None:
                assigned[other] = mine
            cost = timing_cost()
            assigned[name] = mine
            if other is not None:
                assigned[other] = slot
            if cost < best[0]:
                best = (cost, slot)
        if best[1] is not None:
            slot = best[1]
            other = used.get(slot)
            if other is not None:
                assigned[other] = mine
                used[mine] = other
            else:
                del used[mine]
            assigned[name] = slot
            used[slot] = name
            improved = True
    if not improved:
        break
estimated, _, _ = arrivals()


def net_of(name):
    return f"meco_{name}"


# TAPS
# Each input of the base is taken from the nearest clean net that carries it.
def nearest_pin(net_name, place):
    best = None
    for instance, _ in nets[net_name].pins:
        if instance != "PIN":
            span = distance(place, location(instance))
            best = span if best is None or span < best else best
    return best if best is not None else 1e9


def base_net(key, phase, place):
    return min(signals[key].candidates[phase], key=lambda name: nearest_pin(name, place))


moves = []
tapped = collections.Counter()
physical = {}
for name, item in gates.items():
    slot = assigned[name]
    cluster = re.match(r"(spare_c\d+)_", slot).group(1)
    pins, _ = fits(item.kind, slot_kind[slot])
    connections = {}
    for pin, role in pins.items():
        if role in ("0", "1"):
            if role not in ties[cluster]:
                sys.exit(f"meco patch: cluster {cluster} has no tie net at {role}")
            connections[pin] = ties[cluster][role]
        else:
            source = item.inputs[role]
            if source[0] == "gate":
                connections[pin] = net_of(source[1])
            elif source[0] == "net":
                connections[pin] = source[1]
                tapped[source[1]] += 1
            else:
                connections[pin] = base_net(source[1], source[2], slot_place[slot])
                tapped[connections[pin]] += 1
    output = "QN" if item.kind == "SDFH" else "Y"
    connections[output] = net_of(name)
    physical[name] = (slot, connections)
    for pin, target in connections.items():
        if pin_net.get((slot, pin)) != target:
            moves.append((slot, pin, target))

for name, (instance, pin) in sink_gates.items():
    moves.append((instance, pin, net_of(name)))

# Every cell of the patch, as placed, simulated once more with the kit's functions and the tie levels.
phys_trees = {}
for name, (slot, connections) in physical.items():
    master = components[slot].master
    if gates[name].kind != "SDFH":
        phys_trees[name] = (parse_function(cells[master].functions[output_pins(master)[0]]), connections)


def simulate_physical(values, mask):
    net_values = dict(cone_values(values, mask))
    for key, signal in signals.items():
        for phase in (True, False):
            for net_name in signal.candidates[phase]:
                net_values[net_name] = values[key] if phase else values[key] ^ mask
    for tie_nets in ties.values():
        for level, net_name in tie_nets.items():
            net_values[net_name] = mask if level == "1" else 0
    for bit in range(5):
        net_values[net_of(f"high_water_{bit}")] = values[f"M{bit}"] ^ mask
    result = {}

    def value(name):
        if name not in result:
            tree, connections = phys_trees[name]
            pins = {}
            for pin, net_name in connections.items():
                if pin in ("Y", "QN"):
                    continue
                if net_name.startswith("meco_") and net_name not in net_values:
                    pins[pin] = value(net_name[len("meco_"):])
                else:
                    pins[pin] = net_values[net_name]
            result[name] = evaluate(tree, pins, mask)
        return result[name]

    for name in phys_trees:
        value(name)
    for bit in range(5):
        result[f"high_water_next_{bit}"] = value(f"high_water_next_{bit}")
    return result


for error in check(simulate_physical):
    fail(f"spare cells: {error}")

# CLOCK
# A new register takes an ungated leaf of its clock: a net of register clock pins that reaches the port
# through buffers and inverters alone.
def clock_root(net_name):
    for _ in range(64):
        source = driver(net_name)
        if source is None:
            return None
        if source[0] == "PIN":
            return source[1]
        kind = buffer_phase(components[source[0]].master)
        if kind is None:
            return None
        inputs = [pin for pin, direction in cells[components[source[0]].master].directions.items()
                  if direction == "input"]
        net_name = pin_net.get((source[0], inputs[0]))
        if net_name is None:
            return None
    return None


leaves = []
for net in nets.values():
    if net.upper or not any(pin == "CLK" and instance != "PIN" and cells.get(components[instance].master)
                            and cells[components[instance].master].sequential for instance, pin in net.pins):
        continue
    if clock_root(net.name) == args.clock:
        leaves.append(net.name)
if not leaves:
    sys.exit(f"meco patch: no clean leaf net of {args.clock}")

# SCAN
# Each new register joins the nearest chain between two registers of its clock, in metal: its SI takes
# the net of the next register's SI, and its QN drives that SI.
chain_lines = [line.split() for line in open(args.chains).read().splitlines()
               if line.strip() and not line.startswith("#")]
chain_header = [line for line in open(args.chains).read().splitlines() if line.startswith("#")]
chains = collections.defaultdict(list)
for fields in chain_lines:
    if len(fields) != 4:
        sys.exit(f"meco patch: unreadable line in {args.chains}: {' '.join(fields)}")
    chains[int(fields[0])].append(fields)


def chain_flops(chain):
    return [fields for fields in chains[chain] if fields[1] != "-"]


def scan_source(net_name):
    """The register whose output reaches this net through buffers and inverters, or None."""
    for _ in range(64):
        source = driver(net_name)
        if source is None or source[0] == "PIN":
            return None
        master = components[source[0]].master
        if cells[master].sequential:
            return source[0]
        if buffer_phase(master) is None:
            return None
        inputs = [pin for pin, direction in cells[master].directions.items() if direction == "input"]
        net_name = pin_net.get((source[0], inputs[0]))
    return None


flop_gates = [name for name in gates if gates[name].kind == "SDFH"]
clock_choice = {}
scan_choice = {}
leaf_set = set(leaves)
for name in flop_gates:
    slot, connections = physical[name]
    here = slot_place[slot]
    best = None
    for chain in chains:
        flops = chain_flops(chain)
        if len(flops) + 1 > args.chain_limit:
            continue
        for previous, following in zip(flops, flops[1:]):
            if previous[3] != args.clock or following[3] != args.clock:
                continue
            if following[2] not in components or previous[2] not in components:
                continue
            si_net = pin_net.get((following[2], "SI"))
            if si_net is None or not clean(si_net) or scan_source(si_net) != previous[2]:
                continue
            cost = distance(here, location(following[2])) + nearest_pin(si_net, here)
            if pin_net.get((following[2], "CLK")) not in leaf_set:
                cost += 100.0
            if best is None or cost < best[0]:
                best = (cost, chain, previous, following, si_net)
    if best is None:
        sys.exit(f"meco patch: no chain can take {name}")
    _, chain, previous, following, si_net = best
    connections["SI"] = si_net
    moves.append((slot, "SI", si_net))
    moves.append((following[2], "SI", net_of(name)))
    index = chains[chain].index(following)
    chains[chain].insert(index, [str(chain), "0", slot, args.clock])
    scan_choice[name] = (chain, previous[2], following[2], si_net)

    # The register shares the clock leaf of the register whose SI it drives, so that the shift path
    # between the two sees no skew, which holds it without a buffer.
    clock_net = pin_net.get((following[2], "CLK"))
    if clock_net not in leaf_set:
        clock_net = min(leaves, key=lambda leaf: nearest_pin(leaf, here))
    clock_choice[name] = clock_net
    connections["CLK"] = clock_net
    moves.append((slot, "CLK", clock_net))

# Positions are counted again along each chain; lockup latches keep their '-'.
for chain, lines in chains.items():
    position = 0
    for fields in lines:
        if fields[1] != "-":
            fields[1] = str(position)
            position += 1

# REVISION
# The bit's TIELO leaves its net, and the TIEHI that abuts it takes the net.
revision_low = [name for name in components if unescape(name).startswith(f"u_regs.g_revision[{args.revision_bit}].")
                and family(components[name].master) == "TIELO"]
if len(revision_low) != 1:
    sys.exit(f"meco patch: {len(revision_low)} TIELO cells for REVISION bit {args.revision_bit}")
low = revision_low[0]
revision_net = pin_net.get((low, "L"))
if revision_net is None:
    sys.exit(f"meco patch: {low} drives no net")
if not clean(revision_net):
    fail(f"REVISION bit {args.revision_bit} net {revision_net} has wires above M5")
low_width = sizes[components[low].master][0]
partners = []
for name, component in components.items():
    if family(component.master) != "TIEHI" or abs(component.y - components[low].y) > 1e-6:
        continue
    width = sizes[component.master][0]
    if abs(component.x - (components[low].x + low_width)) < 1e-6 or abs(component.x + width - components[low].x) < 1e-6:
        partners.append(name)
if len(partners) != 1:
    sys.exit(f"meco patch: {len(partners)} TIEHI cells abut {low}")
high = partners[0]
moves.append((low, "L", ""))
moves.append((high, "H", revision_net))

# Every net of the base that loses or gains a pin is routed again on the lower layers, so none may have
# wires above them.
for instance, pin, target in moves:
    for net_name in (pin_net.get((instance, pin)), target):
        if net_name in nets and nets[net_name].upper:
            fail(f"{instance}/{pin} moves on {net_name}, which has wires above M5")

# OUTPUT
# The patch and the chains are written only when every check passed; the report always.
if not failures:
    with open(args.patch, "w") as out:
        for instance, pin, target in moves:
            out.write(f"meco_pin {{{instance}}} {pin} {{{target}}}\n")
    with open(args.chains_out, "w") as out:
        for line in chain_header:
            out.write(line + "\n")
        for chain in sorted(chains):
            for fields in chains[chain]:
                out.write(" ".join(fields) + "\n")

spare_use = collections.Counter()
for name, (slot, _) in physical.items():
    spare_use[(gates[name].kind, components[slot].master)] += 1
kind_count = collections.Counter(item.kind for item in gates.values())

# Clusters in reach: those whose middle lies within the reach of a register that the patch meets.
patch_registers = [signal.place for signal in signals.values()]
in_reach = set()
for cluster, members in clusters.items():
    points = [location(name) for name in members]
    middle = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
    if any(((middle[0] - place[0]) ** 2 + (middle[1] - place[1]) ** 2) ** 0.5 <= args.reach
           for place in patch_registers):
        in_reach.add(cluster)
free_in_reach = collections.Counter(kind for name, cluster, kind in slots if cluster in in_reach)

with open(args.report, "w") as report:
    report.write(f"gates by kind, against the free spares of the {len(in_reach)} clusters within {args.reach:.0f} um "
                 f"of the patch's registers\n")
    report.write(f"  {'kind':<6} {'gates':>5} {'same kind':>9} {'any fit':>7}\n")
    for kind, count in sorted(kind_count.items()):
        fitting = sum(free_in_reach[slot_kind] for slot_kind, _, _ in MAPPINGS[kind])
        report.write(f"  {kind:<6} {count:>5} {free_in_reach[kind]:>9} {fitting:>7}\n")
    report.write(f"  {'total':<6} {len(gates):>5} {sum(free_in_reach.values()):>9}   ({len(flop_gates)} registers)\n")
    report.write("  clusters in reach: " + " ".join(sorted(in_reach)) + "\n\n")
    report.write("spares used, by the gate each stands for\n")
    for (kind, master), count in sorted(spare_use.items()):
        report.write(f"  {kind:<6} {master:<24} {count:>3}\n")
    report.write("spares used, by cell\n")
    for master, count in sorted(collections.Counter(components[slot].master for slot, _ in physical.values()).items()):
        report.write(f"  {master:<24} {count:>3}\n")
    report.write(f"\n  {'gate':<22} {'spare':<26} {'nearest register (um)':>22}\n")
    for name, (slot, connections) in physical.items():
        spans = [distance(slot_place[slot], signals[source[1]].place)
                 for source in gates[name].inputs.values() if source[0] == "base"]
        spans += [distance(slot_place[slot], location(sink_gates[name][0]))] if name in sink_gates else []
        nearest = f"{min(spans):.1f}" if spans else "-"
        report.write(f"  {name:<22} {slot:<26} {nearest:>22}\n")
    report.write("\nestimated arrival at the register inputs that the patch drives (ps, the placing's own model)\n")
    for name in endpoints:
        report.write(f"  {name:<22} {estimated[name]:6.0f}\n")
    report.write(f"\nestimated slew over {SLEW_AIM} ps (the placing's own model)\n")
    _, _, excess = arrivals()
    for net_name, users in tap_groups.items():
        drive, load = tap_loads[net_name]
        load += sum(PIN_LOAD + WIRE_LOAD * distance(slot_place[assigned[user]], tap_places[net_name]) for user in users)
        if SLEW_FACTOR * drive * load > SLEW_AIM:
            report.write(f"  {net_name} of the base: {SLEW_FACTOR * drive * load:.0f}\n")
    report.write(f"  in all, {excess:.0f} ps over\n")
    report.write("\nclusters used: " + " ".join(sorted({re.match(r"(spare_c\d+)_", slot).group(1)
                                                         for slot, _ in physical.values()})) + "\n")
    report.write("\nregister inputs taken over: the net that the XOR takes, and the pin that it then drives\n")
    for key, (net_name, load, load_pin, level) in chosen_points.items():
        report.write(f"  {sink_pins[key][0]}/{sink_pins[key][1]}: {net_name} into {load}/{load_pin}, "
                     f"{'either' if level is None else level} while the decode is taken\n")
    for name, chosen in decode_nets.items():
        report.write(f"\ndecode nets of the base in {name}: " + (", ".join(
            f"{net_name}{'' if plain else ' (inverse)'}" for net_name, plain in chosen) or "none") + "\n")
    report.write("\nnets of the base tapped\n")
    for net_name, count in sorted(tapped.items()):
        report.write(f"  {net_name} {count}\n")
    report.write("\nregisters: clock leaf and scan chain\n")
    for name in flop_gates:
        chain, previous, following, si_net = scan_choice[name]
        report.write(f"  {physical[name][0]} clock {clock_choice[name]} chain {chain} between {previous} and "
                     f"{following} (SI net {si_net})\n")
    report.write("\nchain lengths after the change: " + " ".join(
        f"{chain}:{len(chain_flops(chain))}" for chain in sorted(chains)) + "\n")
    report.write(f"\nREVISION bit {args.revision_bit}: {low} leaves {revision_net}, {high} drives it\n")
    report.write(f"\npin moves: {len(moves)}\n")
    for failure in failures:
        report.write(f"FAIL {failure}\n")
print(open(args.report).read(), end="")
if failures:
    sys.exit(f"meco patch: {len(failures)} failures")
