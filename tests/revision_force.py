#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import gate_run

BITS = 8
TIE_CELLS = {"TIELOx1_ASAP7_75t_R": ("L", 0), "TIEHIx1_ASAP7_75t_R": ("H", 1)}

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--cells", required=True, help="cell models from cell_models.py")
parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
parser.add_argument("--build", required=True)
parser.add_argument("--revision", type=int, default=0, help="metal revision that REVISION must read")
parser.add_argument("--block", default="u_regs", help="instance whose tie cells hold REVISION")
parser.add_argument("--pair-prefix", default="spare_rev", help="name of the other tie cell of each bit, before the bit")
parser.add_argument("--invert-bit", type=int, help="expect this bit of every read inverted, which must fail")
args = parser.parse_args()
if not 0 <= args.revision < 1 << BITS:
    parser.error(f"--revision {args.revision} does not fit in {BITS} bits")
if args.invert_bit is not None and not 0 <= args.invert_bit < BITS:
    parser.error(f"--invert-bit {args.invert_bit} is not a bit of REVISION")

build = pathlib.Path(args.build)
build.mkdir(parents=True, exist_ok=True)
problems = []

# TIE CELLS
# The synthesis writes each pin on a line of its own and the layout writes an instance on one line,
# so the pattern takes both.
text = pathlib.Path(args.netlist).read_text()
instance = re.compile(r"^\s*(TIE(?:LO|HI)x1_ASAP7_75t_R)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
pin = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
# A metal revision moves a bit's net to the other cell of its pair (PAIR_PREFIX and the bit), and the
# cell left without a net holds nothing.
ties = {}
open_ties = {}
for cell, name, body in instance.findall(text):
    pair = re.match(re.escape(args.pair_prefix) + r"(\d+)_", name.lstrip("\\"))
    if not pair and not re.match(re.escape(args.block) + r"[.\[]", name.lstrip("\\")):
        continue
    output, level = TIE_CELLS[cell]
    net = dict(pin.findall(body)).get(output, "")
    indexes = [pair.group(1)] if pair else re.findall(r"\[(\d+)\]", name) or re.findall(r"\[(\d+)\]", net)
    if not indexes:
        problems.append(f"{name}: no bit number in the instance or net name")
        continue
    bit = int(indexes[-1])
    if not net:
        if not pair:
            open_ties[bit] = (name, cell, net, level)
        continue
    if bit in ties:
        problems.append(f"{name} and {ties[bit][0]} both hold bit {bit}")
    ties[bit] = (name, cell, net, level)
for bit, entry in open_ties.items():
    ties.setdefault(bit, entry)

missing = [bit for bit in range(BITS) if bit not in ties]
if missing:
    problems.append(f"no tie cell under {args.block} for bits {', '.join(map(str, missing))}")
extra = sorted(bit for bit in ties if bit >= BITS)
if extra:
    problems.append(f"tie cells under {args.block} for bits {', '.join(map(str, extra))} beyond bit {BITS - 1}")
for bit, (name, cell, net, level) in sorted(ties.items()):
    base = net if net.startswith("\\") else net.split("[")[0]
    if not net:
        problems.append(f"{name}: its output pin is not connected")
    elif not re.search(r"^\s*wire\s+(\[\d+:\d+\]\s*)?" + re.escape(base) + r"\s*;", text, re.MULTILINE):
        problems.append(f"{name}: net {net} is not declared")
    if level != (args.revision >> bit) & 1:
        problems.append(f"bit {bit} is tied by {cell}, revision {args.revision} needs {(args.revision >> bit) & 1}")
    print(f"bit {bit}: {cell} {name} drives {net}")

if problems:
    for problem in problems:
        print(f"revision force FAIL: {problem}")
    sys.exit(1)

# FORCES
# A net named with an escape ends at white space, so a space goes before the assignment.
lines = [f"localparam int TIES = {BITS};", "", "task automatic force_tie(input int number);", "  case (number)"]
for bit in range(BITS):
    name, cell, net, level = ties[bit]
    lines.append(f"    {bit}: force dut.{net} = 1'b{1 - level};")
lines += ["  endcase", "endtask", "", "task automatic release_tie(input int number);", "  case (number)"]
for bit in range(BITS):
    lines.append(f"    {bit}: release dut.{ties[bit][2]} ;")
lines += ["  endcase", "endtask"]
(build / "revision_ties.svh").write_text("\n".join(lines) + "\n")

# SIMULATION
files = build / "revision_force.f"
gate_run.write_file_list(files, args.cells, args.netlist, "revision_force_tb.sv", include=(build,))
code, output, seconds = gate_run.simulate(args.simulator, files, "revision_force_tb", [], build / "revision_force.log")
if code != 0:
    problems.append(f"simulator exit code {code}")
if not re.search(r"^REVISION done$", output, re.MULTILINE):
    problems.append("the testbench did not reach its end")

reads = {label: (data, error, ready) for label, data, error, ready in
         re.findall(r"^REVISION (\S+) data (\S+) pslverr (\S+) pready (\S+) waits \d+$", output, re.MULTILINE)}
expected = [("none", args.revision)] + [(f"tie{bit}", args.revision ^ (1 << bit)) for bit in range(BITS)]
expected.append(("released", args.revision))
flip = 0 if args.invert_bit is None else 1 << args.invert_bit

print(f"{'force':<9} {'read':>8} {'expected':>8}  result")
for label, value in expected:
    value ^= flip
    if label not in reads:
        problems.append(f"{label}: no read")
        print(f"{label:<9} {'-':>8} {value:08x}  no read")
        continue
    data, error, ready = reads[label]
    faults = []
    if ready != "1":
        faults.append("no pready")
    if error != "0":
        faults.append(f"pslverr {error}")
    if not re.fullmatch(r"[0-9a-f]{8}", data):
        faults.append(f"read {data}")
    elif int(data, 16) != value:
        faults.append(f"read {data}, expected {value:08x}")
    print(f"{label:<9} {data:>8} {value:08x}  {'; '.join(faults) or 'ok'}")
    problems += [f"{label}: {fault}" for fault in faults]
print(f"{seconds:.1f} s in the simulator")

for problem in problems:
    print(f"revision force FAIL: {problem}")
sys.exit(1 if problems else 0)
