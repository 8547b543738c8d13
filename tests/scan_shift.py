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
# Every SDFH inverts and a lockup latch does not. Repair may also leave inverters on a path,
# so each SI and scan output is followed back through buffers and inverters.
instances = gate_run.read_instances(args.netlist)
netlist_text = pathlib.Path(args.netlist).read_text()
aliases = dict(re.findall(r"^ assign (\S+) = (\S+);", netlist_text, re.MULTILINE))
buffers = {}
for cell, pins in instances.values():
    if re.match(r"(INV|BUF|HB)", cell) and "Y" in pins:
        buffers[pins["Y"]] = (cell, pins["A"])


def path_inversions(net):
    count = 0
    for _ in range(1000):
        net = aliases.get(net, net)
        if net not in buffers:
            return count
        cell, net = buffers[net]
        count += cell.startswith("INV")
    raise RuntimeError(f"buffer loop at {net}")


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
cycles = max(length for length, _ in expected.values()) + 256
code, output, seconds = gate_run.simulate(args.simulator, files, "scan_shift_tb", [f"+cycles={cycles}"],
                                          build / "scan_shift.log")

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
for failure in failures:
    print(f"scan shift FAIL: {failure}")
sys.exit(1 if failures else 0)
