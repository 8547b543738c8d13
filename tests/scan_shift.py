#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

import gate_run

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="scan_chains.txt of the scan stitch")
parser.add_argument("--cells", required=True, help="cell models from cell_models.py")
parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
parser.add_argument("--build", required=True)
parser.add_argument("--dump", help="VCD of the netlist's nets over the last shift cycles, with every chain full")
parser.add_argument("--dump-cycles", type=int, default=256)
args = parser.parse_args()

# CHAINS
flops = collections.defaultdict(list)
lockups = collections.defaultdict(list)
for line in pathlib.Path(args.chains).read_text().splitlines():
    if line.startswith("#") or not line.strip():
        continue
    chain, position, instance, clock = line.split()
    if position == "-":
        lockups[int(chain)].append(gate_run.verilog_name(instance))
    else:
        flops[int(chain)].append(gate_run.verilog_name(instance))

# INVERTERS ON THE SCAN PATHS
# Every SDFH inverts and a lockup latch does not. Repair may also leave inverters on a path, clock
# inverters among them, so each SI and scan output is followed back through buffers and inverters.
instances = gate_run.read_instances(args.netlist)
netlist_text = pathlib.Path(args.netlist).read_text()
aliases = dict(re.findall(r"^ assign (\S+) = (\S+);", netlist_text, re.MULTILINE))
buffers = {}
for cell, pins in instances.values():
    if re.match(r"(INV|BUF|HB|CKINV)", cell) and "Y" in pins:
        buffers[pins["Y"]] = (cell, pins["A"])


def path_inversions(net):
    count = 0
    for _ in range(1000):
        net = aliases.get(net, net)
        if net not in buffers:
            return count
        cell, net = buffers[net]
        count += bool(re.match(r"(INV|CKINV)", cell))
    raise RuntimeError(f"buffer loop at {net}")


def vcd_span(path):
    """First and last time step of a VCD file in ns, or None."""
    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    header = []
    first = last = None
    with open(path, "rb") as vcd:
        for line in vcd:
            if first is None and not line.startswith(b"#"):
                header.append(line)
            elif line.startswith(b"#"):
                last = int(line[1:])
                first = last if first is None else first
    scale = re.search(rb"\$timescale\s+(\d+)\s*([munpf]?s)\s+\$end", b"".join(header))
    if not scale or first is None:
        return None
    step = int(scale.group(1)) * units[scale.group(2).decode()]
    return first * step, last * step


expected = {}
inverters = {}
for chain in sorted(flops):
    inverters[chain] = path_inversions(f"scan_out[{chain}]")
    for name in flops[chain]:
        inverters[chain] += path_inversions(instances[name][1].get("SI"))
    for name in lockups[chain]:
        inverters[chain] += path_inversions(instances[name][1].get("D"))
    expected[chain] = (len(flops[chain]), (len(flops[chain]) + inverters[chain]) % 2 == 1)

# SIMULATION
# Test mode is read from its TAP flop, whose QN holds the inverted value.
build = pathlib.Path(args.build)
build.mkdir(parents=True, exist_ok=True)
test_mode = [name for register, name in gate_run.tap_flops(instances) if register == "test_mode_q"]
if len(test_mode) != 1:
    sys.exit(f"scan shift: no single flop for u_tap.test_mode_q in {args.netlist}")
(build / "scan_shift_probes.svh").write_text(f"wire test_mode_probe = ~dut.{test_mode[0]} .QN;\n")
files = build / "scan_shift.f"
gate_run.write_file_list(files, args.cells, args.netlist, "scan_shift_tb.sv", include=[build.resolve()])
longest = max(length for length, _ in expected.values())
cycles = longest + 256
plusargs = [f"+cycles={cycles}"]
if args.dump:
    dump = pathlib.Path(args.dump).resolve()
    dump.parent.mkdir(parents=True, exist_ok=True)
    dump.unlink(missing_ok=True)
    cycles = max(cycles, longest + 1 + args.dump_cycles)
    plusargs = [f"+cycles={cycles}", f"+dump={dump}", f"+dump_cycles={args.dump_cycles}"]
code, output, seconds = gate_run.simulate(args.simulator, files, "scan_shift_tb", plusargs, build / "scan_shift.log")

# RESULTS
failures = []
if code != 0:
    failures.append(f"simulator exit code {code}")
capture = re.search(r"^SCAN capture_ir (\S+)", output, re.MULTILINE)
if not capture or capture.group(1) != "0001":
    failures.append(f"Capture-IR gave {capture.group(1) if capture else 'nothing'}, expected 0001")
mode = re.search(r"^SCAN test_mode (\S+)", output, re.MULTILINE)
if not mode or mode.group(1) != "1":
    failures.append(f"test mode is {mode.group(1) if mode else 'not reported'} after the SCAN instruction")
measured = {}
for chain, length, polarity in re.findall(r"^SCAN chain (\d+) (?:length (\d+) (\w+)|lost)", output, re.MULTILINE):
    measured[int(chain)] = (int(length), polarity == "inverted") if length else None

print(f"{'chain':>5} {'flops':>6} {'lockup':>6} {'inverters':>9} {'shifts':>6} {'output':>9}  result")
for chain in range(16):
    length, inverted = expected.get(chain, (0, False))
    seen = measured.get(chain)
    if chain not in expected:
        verdict = "not in the chain file"
    elif seen is None:
        verdict = "pattern never seen at scan_out"
    elif seen != (length, inverted):
        verdict = f"expected {length} shifts, {'inverted' if inverted else 'plain'}"
    else:
        verdict = "ok"
    shifts, polarity = (str(seen[0]), "inverted" if seen[1] else "plain") if seen else ("-", "-")
    print(f"{chain:>5} {length:>6} {len(lockups[chain]):>6} {inverters.get(chain, 0):>9} {shifts:>6} {polarity:>9}  "
          f"{verdict}")
    if verdict != "ok":
        failures.append(f"chain {chain}: {verdict}")

print(f"scan shift: {sum(len(names) for names in flops.values())} flops, {cycles} shift cycles, "
      f"simulation {seconds:.1f} s")

# DUMP
# The dump must span exactly the window that the testbench reports.
if args.dump:
    window = [float(value) for value in re.findall(r"^SCAN dump (?:from|to) ([0-9.]+) ns", output, re.MULTILINE)]
    span = vcd_span(dump) if dump.exists() else None
    if len(window) != 2:
        failures.append("dump: the testbench reported no window")
    elif span is None:
        failures.append(f"dump: no time steps in {dump}")
    elif any(abs(seen - want) > 0.001 for seen, want in zip(span, window)):
        failures.append(f"dump: {dump} spans {span[0]:.3f} to {span[1]:.3f} ns, "
                        f"the window {window[0]:.3f} to {window[1]:.3f} ns")
    else:
        period = (window[1] - window[0]) / args.dump_cycles
        print(f"scan shift dump: {args.dump_cycles} shift cycles of {period:.3f} ns from {window[0]:.3f} ns, "
              f"{dump.stat().st_size / 1e6:.1f} MB in {dump}")

for failure in failures:
    print(f"scan shift FAIL: {failure}")
sys.exit(1 if failures else 0)
