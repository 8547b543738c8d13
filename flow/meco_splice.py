#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="the routed DEF that the change starts from")
parser.add_argument("--patched", required=True, help="the DEF of the netlist stage")
parser.add_argument("--routed", required=True, help="the DEF of the routing session")
parser.add_argument("--nets", required=True, help="changed nets, one a line")
parser.add_argument("--removed", required=True, help="nets that the netlist stage left without pins and removed")
parser.add_argument("--top-layer", required=True, help="highest metal that the changed nets may use (M5)")
parser.add_argument("--output", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

ENTRY = re.compile(r"^    - (\S+)")


def read_def(path):
    """Lines of a DEF, with the NETS section split into one entry for each net."""
    head, nets, tail = [], {}, []
    order = []
    part = head
    name = None
    with open(path) as lines:
        for line in lines:
            if part is head and line.startswith("NETS "):
                head.append(line)
                part = nets
                continue
            if part is nets:
                if line.startswith("END NETS"):
                    part = tail
                    tail.append(line)
                    continue
                match = ENTRY.match(line)
                if match:
                    name = match.group(1)
                    order.append(name)
                    nets[name] = [line]
                elif name is None:
                    sys.exit(f"meco splice: {path}: a NETS line before the first net: {line.strip()}")
                else:
                    nets[name].append(line)
                continue
            part.append(line)
    if part is not tail:
        sys.exit(f"meco splice: {path}: no complete NETS section")
    return head, nets, order, tail


def connections(entry):
    text = "".join(entry)
    text = text.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", text))


def routing(entry):
    """Layers and vias of a net's wiring."""
    text = "".join(entry)
    layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", text))
    vias = set(re.findall(r"\) (VIA\w+|via\w+)", text))
    return layers, vias


base_head, base_nets, base_order, base_tail = read_def(args.base)
patched_head, patched_nets, patched_order, patched_tail = read_def(args.patched)
routed_head, routed_nets, _, _ = read_def(args.routed)
changed = [name for name in open(args.nets).read().split() if name]
removed = set(open(args.removed).read().split())
top_metal = int(args.top_layer[1:])
allowed = {f"M{metal}" for metal in range(1, top_metal + 1)}


def via_top(via):
    """The upper metal of a via, from the kit's names (VIA45) or the router's (via4_5_...)."""
    match = re.match(r"VIA(\d)(\d)", via) or re.match(r"via(\d)_(\d)_", via)
    return int(match.group(2)) if match else None


failures = []

# THE CHANGED NETS
# Each takes its entry from the routing session, which must hold the same pins as the netlist stage gave it.
spliced = dict(patched_nets)
for name in changed:
    if name not in patched_nets:
        failures.append(f"changed net {name} is not in {args.patched}")
        continue
    if name not in routed_nets:
        failures.append(f"changed net {name} is not in the NETS of {args.routed}")
        continue
    if connections(routed_nets[name]) != connections(patched_nets[name]):
        failures.append(f"net {name} has other pins after routing")
    layers, vias = routing(routed_nets[name])
    if not layers:
        pins = connections(patched_nets[name])
        if len(pins) > 1:
            failures.append(f"net {name} with {len(pins)} pins has no wire")
    if layers - allowed:
        failures.append(f"net {name} is routed on {','.join(sorted(layers - allowed))}")
    high_vias = [via for via in vias if via_top(via) is None or via_top(via) > top_metal]
    if high_vias:
        failures.append(f"net {name} has vias {','.join(sorted(high_vias))}")
    spliced[name] = routed_nets[name]

# EVERY OTHER NET
# The nets that the change does not name must be the base's, byte for byte, and no net may go missing.
changed_set = set(changed)
kept = 0
for name in base_order:
    if name in changed_set:
        continue
    if name not in spliced:
        if name not in removed:
            failures.append(f"net {name} of the base is missing")
    elif spliced[name] != base_nets[name]:
        failures.append(f"net {name} differs from the base but is not a changed net")
    else:
        kept += 1
new_nets = [name for name in patched_order if name not in base_nets]
for name in new_nets:
    if name not in changed_set:
        failures.append(f"new net {name} is not a changed net")
if patched_head[:-1] != base_head[:-1] or patched_tail != base_tail:
    failures.append("the netlist stage changed the DEF outside its NETS section")

with open(args.output, "w") as out:
    out.writelines(patched_head)
    for name in patched_order:
        out.writelines(spliced[name])
    out.writelines(patched_tail)

with open(args.report, "w") as report:
    report.write(f"nets rerouted: {len(changed)} ({len(new_nets)} of them new), nets removed: {len(removed)}\n")
    report.write(f"nets kept as in the base: {kept}\n")
    layers = set()
    for name in changed:
        if name in routed_nets:
            layers |= routing(routed_nets[name])[0]
    report.write(f"layers of the rerouted nets: {' '.join(sorted(layers))}\n")
    for failure in failures:
        report.write(f"FAIL {failure}\n")
print(open(args.report).read(), end="")
if failures:
    sys.exit(f"meco splice: {len(failures)} failures, see {args.report}")
