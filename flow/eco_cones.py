#!/usr/bin/env python3
"""Cone views and the cone patch of a functional ECO, from the base's and the changed RTL's netlists."""

import argparse
import gzip
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

LEAF_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
SIZE_AND_VT = re.compile(r"(x\d+p?\d*|xp\d+)?(_ASAP7_75t_\w+)$")


# LIBERTY
def read_output_pins(paths):
    outputs = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def family(master):
    """Cell function without drive strength and threshold voltage."""
    return SIZE_AND_VT.sub("", master)


# NETLIST
def constant(net):
    match = re.match(r"^\d*'b([01])$", net)
    return match.group(1) if match else None


class Netlist:
    def __init__(self, path, output_pins):
        self.output_pins = output_pins
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.read(path)
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
        self.signatures = {}

    def read(self, path):
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for statement in text.split(";"):
            statement = statement.strip()
            match = re.match(r"^(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if match:
                for name in (item.strip() for item in match.group(5).split(",")):
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        bits = [f"{name}[{index}]" for index in range(low, high + 1)]
                    else:
                        bits = [name]
                    if match.group(1) == "input":
                        self.inputs.extend(bits)
                    elif match.group(1) == "output":
                        self.outputs.extend(bits)
                continue
            match = re.match(r"^(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
            if not match or match.group(1) == "module":
                continue
            master, name, body = match.groups()
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body, re.S):
                if value.startswith("{"):
                    items = [item.strip() for item in value[1:-1].split(",")]
                    for index, item in enumerate(items):
                        pins[f"{pin}[{len(items) - 1 - index}]"] = self.net_name(item)
                elif value:
                    pins[pin] = self.net_name(value)
            if master not in self.output_pins:
                if not pins:
                    continue
                sys.exit(f"{path}: no Liberty cell {master}")
            self.instances[name] = (master, pins)

    @staticmethod
    def net_name(text):
        text = text.strip()
        return text[1:].strip() if text.startswith("\\") else text

    def is_output(self, master, pin):
        return pin.split("[")[0] in self.output_pins[master]

    @staticmethod
    def is_leaf_cell(master):
        return bool(LEAF_CELL.match(master))

    def leaf(self, net):
        """The register, macro or port pin that drives a net, or None for a gate."""
        if constant(net) is not None:
            return ("const", constant(net))
        if net not in self.driver:
            return ("port", net)
        name, pin = self.driver[net]
        if self.is_leaf_cell(self.instances[name][0]):
            return ("pin", name, pin)
        return None

    def gate_inputs(self, name):
        master, pins = self.instances[name]
        return sorted((pin, net) for pin, net in pins.items() if not self.is_output(master, pin))

    def signature(self, net):
        """Structural signature of a net, with registers, macros and ports as leaves."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.signatures[current] = " ".join(leaf)
                stack.pop()
                continue
            name, pin = self.driver[current]
            inputs = self.gate_inputs(name)
            missing = [n for _, n in inputs if n not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            text = self.instances[name][0] + "|" + pin + "|" + "|".join(f"{p}={self.signatures[n]}" for p, n in inputs)
            self.signatures[current] = "gate " + hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signatures[net]

    def sinks(self):
        """Input pins of registers and macros, and output ports, each with its net."""
        result = {}
        for name, (master, pins) in self.instances.items():
            if self.is_leaf_cell(master):
                for pin, net in pins.items():
                    if not self.is_output(master, pin):
                        result[f"{name}/{pin}"] = net
        for port in self.outputs:
            result[f"port/{port}"] = port
        return result

    def cone(self, nets):
        gates = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or self.leaf(net) is not None:
                continue
            seen.add(net)
            name, _ = self.driver[net]
            gates.add(name)
            stack.extend(n for _, n in self.gate_inputs(name))
        return gates


def sanitize(text):
    return re.sub(r"[^A-Za-z0-9_]", "_", text)


def leaf_text(leaf):
    if leaf[0] == "const":
        return f"1'b{leaf[1]}"
    if leaf[0] == "port":
        return "port_" + sanitize(leaf[1])
    return "leaf_" + sanitize(leaf[1] + "/" + leaf[2])


def write_view(netlist, sinks, path):
    """The sinks' fan-in alone: leaves become inputs and sinks outputs, named alike in both designs."""
    gates = netlist.cone(sinks.values())
    inputs = set()

    def text(net):
        leaf = netlist.leaf(net)
        if leaf is None:
            return "n_" + sanitize(net)
        if leaf[0] != "const":
            inputs.add(leaf_text(leaf))
        return leaf_text(leaf)

    body = []
    wires = set()
    for name in sorted(gates):
        master, pins = netlist.instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            value = text(net)
            if value.startswith("n_"):
                wires.add(value)
            connections.append(f".{pin}({value})")
        body.append(f"  {master} g_{sanitize(name)} ({', '.join(connections)});")
    outputs = {}
    for sink, net in sorted(sinks.items()):
        outputs["sink_" + sanitize(sink)] = text(net)
    ports = sorted(inputs) + sorted(outputs)
    lines = ["module ocm (" + ", ".join(ports) + ");"]
    lines += [f"  input {name};" for name in sorted(inputs)]
    lines += [f"  output {name};" for name in sorted(outputs)]
    lines += [f"  wire {name};" for name in sorted(wires)]
    lines += body
    lines += [f"  assign {name} = {value};" for name, value in sorted(outputs.items())]
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return len(gates)


# RTL SCOPE
def changed_modules(patches, rtl_files):
    """Modules declared in the RTL files that the patches touch."""
    touched = set()
    for patch in patches:
        for line in Path(patch).read_text().splitlines():
            if line.startswith("+++ "):
                touched.add(Path(line[4:].split()[0]).name)
    modules = set()
    for path in rtl_files:
        if Path(path).name in touched:
            text = Path(path).read_text()
            modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    return modules


def instance_prefixes(rtl_files, top, modules):
    """Hierarchical name prefixes of every instance of the given modules."""
    declared = set()
    children = defaultdict(list)
    for path in rtl_files:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            parent, body = match.groups()
            declared.add(parent)
            pattern = r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\("
            for child, instance in re.findall(pattern, body, re.M | re.S):
                children[parent].append((child, instance))
    prefixes = []
    stack = [(top, "")]
    while stack:
        module, prefix = stack.pop()
        if module in modules:
            prefixes.append(prefix)
        for child, instance in children.get(module, []):
            if child in declared:
                stack.append((child, prefix + instance + "."))
    return prefixes


# STEPS
def compare(args, output_pins):
    old = Netlist(args.old, output_pins)
    new = Netlist(args.new, output_pins)
    rtl_files = json.loads(Path(args.design).read_text())["files"]
    modules = changed_modules(args.rtl_patch, rtl_files)
    prefixes = instance_prefixes(rtl_files, args.top, modules)
    print(f"modules changed: {' '.join(sorted(modules))}; instances: {' '.join(p.rstrip('.') or 'top' for p in prefixes)}")

    old_sinks = old.sinks()
    new_sinks = new.sinks()
    only_new = sorted(set(new_sinks) - set(old_sinks))
    if only_new:
        sys.exit(f"sinks without a counterpart in the base, such as {only_new[0]}: a new register needs its own step")

    # Sinks of the changed modules' registers and macros, and every output port, go to the proof.
    candidates = {}
    for sink, net in new_sinks.items():
        owner = sink.split("/")[0]
        in_scope = owner == "port" or any(owner.startswith(prefix) for prefix in prefixes)
        if in_scope:
            candidates[sink] = net
    same = sum(1 for sink, net in candidates.items() if new.signature(net) == old.signature(old_sinks[sink]))
    print(f"sinks: {len(new_sinks)}; in the changed modules or at ports: {len(candidates)}; structurally equal: {same}")
    old_gates = write_view(old, {sink: old_sinks[sink] for sink in candidates}, args.old_view)
    new_gates = write_view(new, candidates, args.new_view)
    print(f"views: {old_gates} gates of the base, {new_gates} of the change")
    Path(args.sinks).write_text("".join(f"sink_{sanitize(sink)}\t{sink}\n" for sink in sorted(candidates)))


def patch(args, output_pins):
    old = Netlist(args.old, output_pins)
    new = Netlist(args.new, output_pins)
    names = dict(line.split("\t") for line in Path(args.sinks).read_text().splitlines())
    differing = [names[line.strip()] for line in Path(args.differing).read_text().splitlines() if line.strip()]
    if not differing:
        sys.exit("no sink differs: nothing to patch")
    new_sinks = new.sinks()

    # Gates of the base with the same structure are reused; the rest of the cone is new.
    # Only gates that the base's layout still holds, with the same function, can be reused.
    layout = Netlist(args.base_layout, output_pins)
    base_nets = {}
    for net, (name, pin) in old.driver.items():
        master = old.instances[name][0]
        if old.is_leaf_cell(master) or name not in layout.instances:
            continue
        if family(layout.instances[name][0]) != family(master):
            continue
        base_nets.setdefault(old.signature(net), (name, pin, family(master)))

    references = {}
    cells = []
    counter = 0

    def reference(net):
        nonlocal counter
        if net in references:
            return references[net]
        leaf = new.leaf(net)
        if leaf is not None:
            references[net] = list(leaf)
            return references[net]
        name, pin = new.driver[net]
        master = new.instances[name][0]
        # Synthesis buffers are left out: the layout removed many of the base's, and repair buffers anew.
        if family(master) == "BUF":
            references[net] = reference(new.gate_inputs(name)[0][1])
            return references[net]
        match = base_nets.get(new.signature(net))
        if match and match[2] == family(master):
            references[net] = ["gate", match[0], match[1], match[2]]
            return references[net]
        counter += 1
        number = counter
        references[net] = ["new", f"{args.prefix}_net_{number}"]
        connections = {}
        for input_pin, input_net in new.gate_inputs(name):
            connections[input_pin] = reference(input_net)
        cells.append({"name": f"{args.prefix}_cell_{number}", "master": master, "source": name,
                      "output": [pin, references[net][1]], "inputs": connections})
        return references[net]

    sys.setrecursionlimit(100000)
    sinks = {}
    for sink in differing:
        if sink.startswith("port/"):
            sys.exit(f"{sink}: output ports are not patched by this step")
        sinks[sink] = reference(new_sinks[sink])
    reused = sum(1 for value in references.values() if value[0] == "gate")
    print(f"sinks changed: {len(differing)}; new cells: {len(cells)}; base gates reused: {reused}")
    # The patch is read as Tcl: one eco_cell line per new cell, drivers first, and one eco_sink line per sink.
    def braced(items):
        return " ".join("{" + str(item) + "}" for item in items)

    lines = []
    for cell in cells:
        inputs = " ".join("{" + pin + " {" + braced(value) + "}}" for pin, value in sorted(cell["inputs"].items()))
        lines.append(f"eco_cell {braced([cell['name'], cell['master'], cell['output'][0], cell['output'][1]])} {inputs}")
    for sink, value in sorted(sinks.items()):
        lines.append(f"eco_sink {{{sink}}} {{{braced(value)}}}")
    Path(args.patch).write_text("\n".join(lines) + "\n")


def views(args, output_pins):
    """Views of the changed RTL's netlist and of a layout's netlist, for the sinks of the comparison."""
    new = Netlist(args.new, output_pins)
    layout = Netlist(args.layout, output_pins)
    names = [line.split("\t")[1] for line in Path(args.sinks).read_text().splitlines()]
    new_sinks = new.sinks()
    layout_sinks = layout.sinks()
    # Scan outputs are chain ends in the layout and tied in the synthesized netlist.
    compared = [sink for sink in names if sink in layout_sinks and not sink.startswith("port/scan_out")]
    missing = [sink for sink in names if sink not in layout_sinks and not sink.startswith("port/scan_out")]
    if missing:
        sys.exit(f"{len(missing)} sinks are not in the layout, such as {missing[0]}")
    write_view(new, {sink: new_sinks[sink] for sink in compared}, args.new_view)
    write_view(layout, {sink: layout_sinks[sink] for sink in compared}, args.layout_view)
    print(f"views of {len(compared)} sinks")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["compare", "patch", "views"])
    parser.add_argument("--old", help="synthesized netlist of the base (compare, patch)")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files of cells and macros")
    parser.add_argument("--sinks", required=True, help="names of the compared sinks in the views")
    parser.add_argument("--design", help="design description of the changed RTL (compare)")
    parser.add_argument("--top", default="ocm")
    parser.add_argument("--rtl-patch", action="append", default=[], help="RTL patches (compare)")
    parser.add_argument("--old-view", help="cone view of the base (compare)")
    parser.add_argument("--new-view", help="cone view of the change (compare)")
    parser.add_argument("--layout", help="netlist of a layout (views)")
    parser.add_argument("--layout-view", help="cone view of the layout (views)")
    parser.add_argument("--differing", help="view outputs that the proof found different (patch)")
    parser.add_argument("--patch", help="cone patch, read by the layout's ECO step (patch)")
    parser.add_argument("--base-layout", help="netlist of the base's routed layout (patch)")
    parser.add_argument("--prefix", default="eco", help="name prefix of new cells and nets (patch)")
    args = parser.parse_args()
    output_pins = read_output_pins(args.lib)
    steps = {"compare": compare, "patch": patch, "views": views}
    steps[args.step](args, output_pins)


if __name__ == "__main__":
    main()
