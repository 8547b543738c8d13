#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

CLOCKS = ["clk", "pclk", "tck"]

# Registers whose difference between the copies shows that a mutant is active, as paths below ocm
PROBES = {
    "reseq_word": ["u_reseq.g_list[10].word"],
    "request": ["u_regs.request_write", "u_regs.request_addr", "u_regs.request_wdata"],
}


def read_ports(path):
    """Parameters and ports of the ANSI header of module ocm."""
    text = path.read_text().splitlines()
    start = next((number for number, line in enumerate(text) if re.match(r"module\s+ocm\b", line)), None)
    if start is None:
        sys.exit(f"lockstep: no module ocm in {path}")
    parameters = []
    ports = []
    for number in range(start + 1, len(text)):
        line = text[number].split("//")[0].strip()
        if line == ");":
            break
        if line in ("", ") (", "("):
            continue
        parameter = re.fullmatch(r"parameter\s+int\s+(\w+)\s*=\s*(\w+),?", line)
        port = re.fullmatch(r"(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+),?", line)
        if parameter:
            parameters.append((parameter.group(1), parameter.group(2)))
        elif port:
            width = int(port.group(2)) + 1 if port.group(2) else 1
            ports.append((port.group(1), width, port.group(3)))
        else:
            sys.exit(f"lockstep: unparsed line {number + 1} of {path}: {text[number]}")
    else:
        sys.exit(f"lockstep: no end of the port list in {path}")
    return parameters, ports


def rename_modules(folder, suffix):
    """Gives every module and package of the copy the suffix, in its declaration and every use."""
    files = sorted(folder.glob("*.sv"))
    names = set()
    for path in files:
        names.update(re.findall(r"^\s*(?:module|package)\s+(\w+)", path.read_text(), re.MULTILINE))
    if "ocm" not in names:
        sys.exit(f"lockstep: no module ocm in {folder}")
    pattern = re.compile(r"\b(" + "|".join(sorted(names)) + r")\b")
    for path in files:
        path.write_text(pattern.sub(lambda match: match.group(1) + suffix, path.read_text()))


def write_top(path, parameters, ports, probe):
    width = max(port_width for _, port_width, _ in ports)
    inputs = [name for direction, _, name in ports if direction == "input"]
    outputs = [(port_width, name) for direction, port_width, name in ports if direction == "output"]
    for clock in CLOCKS:
        if clock not in inputs:
            sys.exit(f"lockstep: no clock input {clock} on ocm")

    def range_of(port_width):
        return f"[{port_width - 1}:0]" if port_width > 1 else ""

    lines = ["`timescale 1ns / 1ps", "", "// Two copies of ocm in lockstep, the true one driving the outputs."]
    if parameters:
        lines.append("module ocm #(")
        lines.append(",\n".join(f"  parameter int {name} = {value}" for name, value in parameters))
        lines.append(") (")
    else:
        lines.append("module ocm (")
    lines.append(",\n".join(f"  {direction:<6} logic {range_of(port_width):<8} {name}"
                            for direction, port_width, name in ports))
    lines.append(");")
    lines.append("")

    lines.append("  // MUTANT OUTPUTS")
    for port_width, name in outputs:
        lines.append(f"  logic {range_of(port_width):<8} {name}_mutant;")
    lines.append("")

    overrides = ", ".join(f".{name}({name})" for name, _ in parameters)
    for suffix, instance, own in (("_true", "u_true", ""), ("_mutant", "u_mutant", "_mutant")):
        lines.append(f"  ocm{suffix} #({overrides}) {instance} (")
        connections = [f"    .{name}({name}{own if direction == 'output' else ''})" for direction, _, name in ports]
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")

    lines.append("  // OUTPUT COMPARISON")
    lines.append("  longint unsigned comparisons = 0;")
    lines.append("  longint unsigned mismatches = 0;")
    lines.append("")
    lines.append(f"  task automatic mismatch(input string edge_name, input string port, input logic [{width - 1}:0] "
                 f"true_value, input logic [{width - 1}:0] mutant_value);")
    lines.append("    mismatches++;")
    lines.append('    $error("LOCKSTEP MISMATCH at %0.3f ns, %s, port %s: true %0h, mutant %0h", $realtime, edge_name, '
                 "port, true_value, mutant_value);")
    lines.append("  endtask")
    lines.append("")
    lines.append("  task automatic compare(input string edge_name);")
    lines.append("    comparisons++;")
    for port_width, name in outputs:
        lines.append(f"    if ({name}_mutant !== {name})")
        lines.append(f'      mismatch(edge_name, "{name}", {width}\'({name}), {width}\'({name}_mutant));')
    lines.append("  endtask")
    lines.append("")
    for clock in CLOCKS:
        lines.append(f'  always @(posedge {clock}) compare("rising {clock}");')
        lines.append(f'  always @(negedge {clock}) compare("falling {clock}");')
    lines.append("")

    # Both copies are read before the registers of the rising edge take their new values, so a register
    # that the mutant loads half a cycle early is counted in that cycle.
    true_value = ", ".join(f"u_true.{signal}" for signal in PROBES[probe])
    mutant_value = ", ".join(f"u_mutant.{signal}" for signal in PROBES[probe])
    lines.append("  // MUTANT ACTIVITY")
    lines.append("  longint unsigned active_cycles = 0;")
    lines.append("")
    lines.append("  always @(posedge clk) begin")
    lines.append(f"    if ({{{true_value}}} !== {{{mutant_value}}})")
    lines.append("      active_cycles++;")
    lines.append("  end")
    lines.append("")
    lines.append("  final begin")
    lines.append('    $display("LOCKSTEP COMPARISONS %0d", comparisons);')
    lines.append('    $display("LOCKSTEP MISMATCHES %0d", mismatches);')
    lines.append(f'    $display("LOCKSTEP ACTIVITY {probe} %0d", active_cycles);')
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def prepare(args):
    source = pathlib.Path(args.source)
    folder = pathlib.Path(args.folder)
    if args.probe not in PROBES:
        sys.exit(f"lockstep: unknown probe {args.probe}")
    for needed in (source / "rtl" / "ocm.sv", source / "tb" / "ocm_tb.f", pathlib.Path(args.patch)):
        if not needed.is_file():
            sys.exit(f"lockstep: {needed} is missing")
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)

    # COPIES
    for copy in ("true", "mutant"):
        shutil.copytree(source / "rtl", folder / copy / "rtl")
    before = {path.name: path.read_text() for path in (folder / "mutant" / "rtl").glob("*.sv")}
    with open(args.patch) as patch_file:
        result = subprocess.run(["patch", "-d", str(folder / "mutant"), "-p1", "--fuzz=0", "--batch",
                                 "--no-backup-if-mismatch"], stdin=patch_file, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"lockstep: {args.patch} does not apply to {source}:\n{result.stdout}{result.stderr}")
    changed = [name for name, text in before.items() if (folder / "mutant" / "rtl" / name).read_text() != text]
    if not changed:
        sys.exit(f"lockstep: {args.patch} changes no RTL file")
    rename_modules(folder / "true" / "rtl", "_true")
    rename_modules(folder / "mutant" / "rtl", "_mutant")

    # LOCKSTEP TOP
    parameters, ports = read_ports(source / "rtl" / "ocm.sv")
    top = folder / "ocm_lockstep.sv"
    write_top(top, parameters, ports, args.probe)

    # FILE LIST
    # Every RTL file goes in twice, once per copy, and the lockstep top takes the place of ocm. The models
    # and the bench stay as they are in the patched copy.
    entries = []
    placed = False
    for line in (source / "tb" / "ocm_tb.f").read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        if line.startswith(("-", "+", "/")):
            entries.append(line)
        elif line.startswith("rtl/"):
            entries += [str(folder / "true" / line), str(folder / "mutant" / line)]
        else:
            if not placed:
                entries.append(str(top))
                placed = True
            entries.append(str(source / line))
    if not placed:
        sys.exit(f"lockstep: no bench file in {source / 'tb' / 'ocm_tb.f'}")
    (folder / "ocm_tb.f").write_text("\n".join(entries) + "\n")
    print(f"lockstep {folder.name}: {args.patch} changes {', '.join(sorted(changed))}, "
          f"{len(ports)} ports, activity of {args.probe}")


def read_log(text):
    verdicts = re.findall(r"^BENCH (PASS|FAIL)(.*)$", text, re.MULTILINE)
    counts = re.search(r"^LOCKSTEP MISMATCHES (\d+)$", text, re.MULTILINE)
    comparisons = re.search(r"^LOCKSTEP COMPARISONS (\d+)$", text, re.MULTILINE)
    activity = re.search(r"^LOCKSTEP ACTIVITY \w+ (\d+)$", text, re.MULTILINE)
    return dict(
        verdict=f"BENCH {verdicts[-1][0]}{verdicts[-1][1]}" if verdicts else None,
        reported=len(re.findall(r"LOCKSTEP MISMATCH at ", text)),
        mismatches=int(counts.group(1)) if counts else None,
        comparisons=int(comparisons.group(1)) if comparisons else None,
        activity=int(activity.group(1)) if activity else None,
        first=next(iter(re.findall(r"LOCKSTEP MISMATCH at .*", text)), None))


def run(args):
    folder = pathlib.Path(args.folder)
    binary = (folder / "obj" / "ocm_tb").resolve()
    if not binary.is_file():
        sys.exit(f"lockstep: no bench binary {binary}")
    runs = []
    for line in pathlib.Path(args.runs).read_text().splitlines():
        if line.strip():
            plusargs = line.split()
            runs.append((plusargs[0].removeprefix("+test="), plusargs + ["+period_ns=1"], "."))
    if not runs:
        sys.exit(f"lockstep: no run in {args.runs}")
    if args.stress:
        stress = pathlib.Path(args.stress)
        if not (stress / "tests" / "cases" / "reseq" / "desc.hex").is_file():
            sys.exit(f"lockstep: no stress case in {stress}")
        runs.append(("stress", ["+test=reseq", "+period_ns=1"], str(stress)))

    # RUNS
    results = []
    for name, plusargs, directory in runs:
        log = folder / f"{name}.log"
        with open(log, "w") as output:
            try:
                code = subprocess.run([str(binary)] + plusargs, cwd=directory, stdout=output,
                                      stderr=subprocess.STDOUT, timeout=args.limit).returncode
            except subprocess.TimeoutExpired:
                code = None
        result = read_log(log.read_text(errors="replace"))
        result.update(name=name, code=code)
        results.append(result)
        # The simulator stops a run at its first $error, so a run with a mismatch shows only that one.
        shown = result["mismatches"] if result["mismatches"] is not None else f"{result['reported']} (stopped)"
        print(f"{folder.name:<16} {name:<12} {result['verdict'] or 'no verdict':<11} "
              f"mismatches {shown:<12} active cycles {result['activity'] if result['activity'] is not None else '-':<6} "
              f"compared edges {result['comparisons'] if result['comparisons'] is not None else '-'}"
              f"{'  time-out' if code is None else ''}")
        if result["first"]:
            print(f"  {result['first']}")

    # VERDICT
    if args.expect_difference:
        caught = [result["name"] for result in results
                  if result["reported"] > 0 or (result["verdict"] or "").startswith("BENCH FAIL")]
        if caught:
            print(f"{folder.name}: the lockstep or the bench fails in {len(caught)} of {len(results)} runs "
                  f"({', '.join(caught)}), as it must")
            return 0
        print(f"{folder.name}: FAIL, no run shows the mutant")
        return 1

    problems = []
    for result in results:
        if result["code"] is None:
            problems.append(f"{result['name']} did not finish in {args.limit} s")
        elif result["code"] != 0:
            problems.append(f"{result['name']} ended with exit code {result['code']}")
        if result["verdict"] != "BENCH PASS":
            problems.append(f"{result['name']}: {result['verdict'] or 'no verdict'}")
        if result["reported"] or result["mismatches"]:
            problems.append(f"{result['name']}: outputs differ")
        if result["mismatches"] is None or result["activity"] is None or not result["comparisons"]:
            problems.append(f"{result['name']}: no lockstep counts in the log")
    active = sum(result["activity"] or 0 for result in results)
    if active == 0:
        problems.append("the mutated registers never differ from the true ones")
    if problems:
        print(f"{folder.name}: FAIL, " + "; ".join(problems))
        return 1
    print(f"{folder.name}: {len(results)} runs pass with no output difference, {active} active cycles")
    return 0


def stress(args):
    """Out-of-order frames of one flow, from the project's model."""
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))
    import gen_cases

    gen_cases.CASES = str(pathlib.Path(args.folder).resolve() / "tests" / "cases")
    scenario = gen_cases.Scenario("reseq", 5)
    scenario.wait = 16
    scenario.flows = {args.flow: 0x105}
    rng = scenario.random

    # The first frame synchronizes the flow. In each later window of eight, every frame takes a random
    # channel, and the two channels' frames, each channel in order as bonding delivers them, are merged
    # in a random order, so that many frames arrive ahead of a lower one on the other channel.
    arrivals = [(0, 0)]
    for window in range(1, args.frames, 8):
        queues = [[], []]
        for number in range(window, min(window + 8, args.frames)):
            queues[rng.randint(0, 1)].append(number)
        while queues[0] or queues[1]:
            channel = rng.choice([c for c in range(2) if queues[c]])
            arrivals.append((channel, queues[channel].pop(0)))

    # A flow executes at most once every three cycles and a held frame takes two operations, so frames
    # come every eight cycles. At one every four the input FIFO fills and drops frames, which the model
    # does not know.
    for channel, number in arrivals:
        scenario.add_codeword_payload(channel, 0, gen_cases.frame_bytes(8, 0x105, 1000 + number, rng), gap=7)

    # a frame is held if a lower one arrives after it
    held = [0, 0]
    lowest_later = args.frames
    for channel, number in reversed(arrivals):
        held[channel] += number > lowest_later
        lowest_later = min(lowest_later, number)
    scenario.run_frames()
    scenario.config_ops()
    scenario.op(gen_cases.START)
    scenario.op(gen_cases.WAIT_DONE)
    scenario.counter_ops()
    scenario.write_files()
    print(f"stress: {args.frames} frames of flow {args.flow}, {held[0]} on channel 0 and {held[1]} on channel 1 "
          f"ahead of a lower one, {len(scenario.released)} released, {scenario.reseq.counters}")
    if len(scenario.released) != args.frames or any(scenario.reseq.counters.values()):
        sys.exit("stress: the model drops or skips frames of the stress case")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("prepare")
command.add_argument("--source", required=True, help="patched copy with rtl/ and tb/")
command.add_argument("--patch", required=True)
command.add_argument("--probe", required=True, choices=sorted(PROBES))
command.add_argument("--folder", required=True)
command = commands.add_parser("run")
command.add_argument("--folder", required=True)
command.add_argument("--runs", required=True)
command.add_argument("--stress", help="folder of the stress case")
command.add_argument("--limit", type=int, default=900, help="seconds a run may take")
command.add_argument("--expect-difference", action="store_true")
command = commands.add_parser("stress")
command.add_argument("--folder", required=True)
command.add_argument("--frames", type=int, default=4000)
command.add_argument("--flow", type=int, default=5)
args = parser.parse_args()

if args.command == "prepare":
    prepare(args)
elif args.command == "run":
    sys.exit(run(args))
else:
    stress(args)
