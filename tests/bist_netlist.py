#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import gate_run

MACROS = 13


def numbers(text):
    return [int(field) for field in text.split(":")]


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--cells", required=True, help="cell models from cell_models.py")
parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
parser.add_argument("--build", required=True)
parser.add_argument("--fault", required=True, type=numbers, help="seeded stuck bit, MACRO:ADDRESS:BIT")
parser.add_argument("--expect", type=numbers, help="macro and address BIST must name, MACRO:ADDRESS "
                    "(the seeded ones by default)")
args = parser.parse_args()
fault_macro, fault_address, fault_bit = args.fault
expect_macro, expect_address = args.expect or (fault_macro, fault_address)

build = pathlib.Path(args.build)
files = build / "bist_netlist.f"
gate_run.write_file_list(files, args.cells, args.netlist, "bist_netlist_tb.sv")
status_line = re.compile(r"^BIST status running (\S+) done (\S+) fail (\S+) first_macro (\S+) "
                         r"first_address (\S+) polls (\d+) time (\d+)", re.MULTILINE)
seeded_line = re.compile(r"^(\S+): macro (\d+), bit (\d+) of word (\d+) stuck at", re.MULTILINE)

runs = [
    ("clean", [], None),
    ("seeded", [f"+ram_fault={fault_macro}", f"+ram_fault_addr={fault_address}", f"+ram_fault_bit={fault_bit}"],
     (expect_macro, expect_address)),
]
failures = []
print(f"{'run':<7} {'fail mask':>13} {'first':>5} {'address':>7} {'seconds':>7}  result")
for name, plusargs, expected in runs:
    code, output, seconds = gate_run.simulate(args.simulator, files, "bist_netlist_tb", plusargs,
                                              build / f"bist_{name}.log")
    problems = []
    if code != 0:
        problems.append(f"simulator exit code {code}")
    if "BIST capture_ir 0001" not in output:
        problems.append("Capture-IR is not 0001")

    # Only the model of the seeded macro may report the fault, so its number must come out of
    # the flattened instance path as intended.
    seeded = seeded_line.findall(output)
    if expected is None and seeded:
        problems.append(f"a fault was seeded in {seeded[0][0]}")
    if expected is not None:
        if len(seeded) != 1:
            problems.append(f"{len(seeded)} memory models took the seeded fault")
        elif int(seeded[0][1]) != fault_macro:
            problems.append(f"{seeded[0][0]} took the fault as macro {seeded[0][1]}")
        else:
            print(f"fault seeded in {seeded[0][0]}, macro {fault_macro}, word {fault_address}, bit {fault_bit}")

    if not re.search(r"^BIST first status running 1 done 0", output, re.MULTILINE):
        problems.append("BIST was not running at the first status read")

    status = status_line.search(output)
    if not status:
        problems.append("no BIST status")
        print(f"{name:<7} {'-':>13} {'-':>5} {'-':>7} {seconds:>7.1f}  {'; '.join(problems)}")
        failures += [f"{name}: {problem}" for problem in problems]
        continue
    running, done, mask, first, address, polls, finish = status.groups()
    if (running, done) != ("0", "1"):
        problems.append(f"running {running}, done {done} after {polls} status reads")
    if expected is None:
        if mask != "0" * MACROS:
            problems.append(f"fail mask {mask} on good memories")
    else:
        wanted_mask = format(1 << expected[0], f"0{MACROS}b")
        if mask != wanted_mask:
            problems.append(f"fail mask {mask}, expected {wanted_mask}")
        if first != str(expected[0]) or address != str(expected[1]):
            problems.append(f"named macro {first} address {address}, expected macro {expected[0]} "
                            f"address {expected[1]}")
    print(f"{name:<7} {mask:>13} {first:>5} {address:>7} {seconds:>7.1f}  {'; '.join(problems) or 'ok'}")
    failures += [f"{name}: {problem}" for problem in problems]

for failure in failures:
    print(f"bist netlist FAIL: {failure}")
sys.exit(1 if failures else 0)
