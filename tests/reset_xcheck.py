#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import gate_run

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--cells", required=True, help="cell models from cell_models.py")
parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
parser.add_argument("--build", required=True)
parser.add_argument("--no-trst", action="store_true", help="hold trst_n high instead of low")
parser.add_argument("--reset-cycles", type=int, help="clk cycles with rst_n and presetn low (16)")
args = parser.parse_args()

# TAP PROBES
# The TAP flops with an asynchronous reset are read through their QN pins. The state, instruction
# and tdo flops must be known, and test mode, BIST enable and the mask must be cleared.
probes = []
for register, name in gate_run.tap_flops(gate_run.read_instances(args.netlist)):
    cleared = re.match(r"(test_mode_q|bist_enable_q|mask_q)\b", register) is not None
    probes.append((register, name, cleared))
for register in ("test_mode_q", "bist_enable_q"):
    if not any(probe[0] == register for probe in probes):
        sys.exit(f"reset xcheck: no flop for u_tap.{register} in {args.netlist}")

build = pathlib.Path(args.build)
build.mkdir(parents=True, exist_ok=True)
count = len(probes)
names = ", ".join(f'"{register}"' for register, _, _ in probes)
pins = ", ".join(f"dut.{name} .QN" for _, name, _ in probes)
cleared = "".join("1" if cleared else "0" for _, _, cleared in probes)
header = [
    f"localparam int PROBES = {count};",
    f"string probe_names [PROBES] = '{{{names}}};",
    f"wire [PROBES-1:0] probe_value = ~{{{pins}}};",
    f"localparam logic [PROBES-1:0] probe_cleared = {count}'b{cleared};",
]
(build / "reset_xcheck_probes.svh").write_text("\n".join(header) + "\n")

# SIMULATION
files = build / "reset_xcheck.f"
gate_run.write_file_list(files, args.cells, args.netlist, "reset_xcheck_tb.sv", include=[build.resolve()])
plusargs = ["+no_trst"] if args.no_trst else []
if args.reset_cycles:
    plusargs.append(f"+reset_cycles={args.reset_cycles}")
code, output, seconds = gate_run.simulate(args.simulator, files, "reset_xcheck_tb", plusargs,
                                          build / "reset_xcheck.log")

for line in output.splitlines():
    if line.startswith("XCHECK"):
        print(line)
print(f"reset xcheck: trst_n {'high' if args.no_trst else 'low'}, {count} TAP flops probed, "
      f"simulation {seconds:.1f} s")
if code != 0 or not re.search(r"^XCHECK PASS, 0 problems", output, re.MULTILINE):
    print(f"reset xcheck FAIL: simulator exit code {code}, see {build / 'reset_xcheck.log'}")
    sys.exit(1)
