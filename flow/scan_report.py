#!/usr/bin/env python3
"""Scan chain report of the routed netlist, checked against the chain order of the scan stitch."""

import argparse
import collections
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", re.MULTILINE)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.MULTILINE)

# Outputs of the cells that a scan or clock path passes, and the input that each follows
THROUGH = {"Y": "A", "GCLK": "CLK"}
OUTPUTS = ("Y", "Q", "QN", "GCLK", "H", "L")
CONSTANTS = {"1'b0": 0, "1'b1": 1}
TIES = {"TIELO": 0, "TIEHI": 1}

# Flops that the scan insertion leaves off the chains: the TAP's and the reset synchronizers'
OFF_CHAIN_UNITS = ("u_tap.", "u_rst_core.", "u_rst_apb.", "u_apb.u_core_reset_sync.")


def plain_name(name):
    return name.strip().lstrip("\\").replace("\\[", "[").replace("\\]", "]")


class Netlist:
    def __init__(self, path):
        text = pathlib.Path(path).read_text()
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        for cell, name, body in INSTANCE.findall(text):
            if cell == "module":
                continue
            name = plain_name(name)
            pins = {pin: plain_name(net) for pin, net in PIN.findall(body)}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin in OUTPUTS:
                if pin in pins and pins[pin]:
                    self.drivers[pins[pin]] = (name, pin)
        self.aliases = {plain_name(left): plain_name(right) for left, right in ASSIGN.findall(text)}
        self.inputs, self.outputs = set(), set()
        for direction, high, low, name in PORT.findall(text):
            bits = [name] if not high else [f"{name}[{bit}]" for bit in range(min(int(high), int(low)),
                                                                                max(int(high), int(low)) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)

    def trace(self, net, through_gates=False):
        """The port or (instance, pin) that drives a net through buffers and inverters (and clock gates),
        the inverters passed and the clock gates passed"""
        inverters, gates = 0, []
        for _ in range(256):
            net = self.aliases.get(net, net)
            if net in self.inputs:
                return net, inverters, gates
            if net not in self.drivers:
                return None, inverters, gates
            name, pin = self.drivers[net]
            cell = self.cells[name]
            follows = re.match(r"(BUF|INV|HB|CKINV)", cell) and pin == "Y"
            gate = through_gates and cell.startswith("ICG") and pin == "GCLK"
            if not (follows or gate):
                return (name, pin), inverters, gates
            if gate:
                gates.append(name)
            inverters += bool(re.match(r"(INV|CKINV)", cell))
            net = self.pins[name].get(THROUGH[pin])
            if not net:
                return None, inverters, gates
        raise RuntimeError(f"no end to the buffers before {net}")

    def constant(self, net):
        """0 or 1 where a tie cell or a constant holds the net through buffers and inverters, else None"""
        inverted = 0
        for _ in range(256):
            net = self.aliases.get(net, net)
            if net in CONSTANTS:
                return CONSTANTS[net] ^ inverted
            if net not in self.drivers:
                return None
            name, pin = self.drivers[net]
            cell = self.cells[name]
            for prefix, value in TIES.items():
                if cell.startswith(prefix):
                    return value ^ inverted
            if not (re.match(r"(BUF|INV|HB|CKINV)", cell) and pin == "Y"):
                return None
            inverted ^= bool(re.match(r"(INV|CKINV)", cell))
            net = self.pins[name].get("A")
        raise RuntimeError(f"no end to the buffers before {net}")


def read_chains(path):
    chains = collections.defaultdict(list)
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"scan chains FAIL: unread line {number} of {path}: {line}")
        chain, position, instance, clock = fields
        chains[int(chain)].append((position, plain_name(instance), clock))
    return chains


def ranges(segments):
    return ", ".join(f"{clock} {first}-{last}" for clock, first, last in segments)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order of the scan stitch")
    parser.add_argument("--shift-sdc", required=True, help="written constraints of the shift mode")
    parser.add_argument("--output", required=True, type=pathlib.Path, help="folder for chains.rpt and chain_order.csv")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="u_tap.test_mode_q", help="register that holds test mode")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    chains = read_chains(args.chains)
    failures = []
    clock_roots = {}

    def clock_of(name):
        if name not in clock_roots:
            root, inverters, gates = netlist.trace(netlist.pins[name].get("CLK", ""), through_gates=True)
            clock_roots[name] = (root if isinstance(root, str) else None, inverters, gates)
        return clock_roots[name]

    # CHAINS
    scan_inputs = sorted(int(port[len(args.scan_in) + 1:-1]) for port in netlist.inputs
                         if port.startswith(args.scan_in + "["))
    if not scan_inputs:
        failures.append(f"{args.netlist} has no {args.scan_in} port")
    if sorted(chains) != scan_inputs:
        failures.append(f"the chain file has chains {sorted(chains)}, the netlist {args.scan_in} bits {scan_inputs}")
    rows, summary, on_chains = [], [], collections.Counter()
    for chain in sorted(chains):
        source = f"{args.scan_in}[{chain}]"
        previous = None
        inversions = 0
        flops = 0
        segments, lockups = [], []
        for position, name, clock in chains[chain]:
            where = f"chain {chain} position {position} ({name})"
            if name not in netlist.cells:
                failures.append(f"{where}: no such instance in the netlist")
                continue
            cell = netlist.cells[name]
            lockup = position == "-"
            if lockup != cell.startswith("DLL") or (not lockup and not cell.startswith("SDFH")):
                failures.append(f"{where}: a {cell} where the chain file has a {'lockup latch' if lockup else 'flop'}")
            data_pin = "D" if lockup else "SI"
            driver, inverters, _ = netlist.trace(netlist.pins[name].get(data_pin, ""))
            expected = source if previous is None else previous
            if driver != expected:
                failures.append(f"{where}: {data_pin} is driven by {driver}, not by {expected}")
            inversions += inverters
            root, clock_inverters, _ = clock_of(name)
            wanted = "clk" if lockup else clock
            if root != wanted or clock_inverters % 2:
                failures.append(f"{where}: clocked from {root}{' inverted' if clock_inverters % 2 else ''}, "
                                f"not from {wanted}")
            if not lockup:
                enable, enable_inverters, _ = netlist.trace(netlist.pins[name].get("SE", ""))
                if enable != args.scan_enable or enable_inverters % 2:
                    failures.append(f"{where}: SE follows {enable}, not {args.scan_enable}")
                on_chains[name] += 1
                if not segments or segments[-1][0] != clock:
                    segments.append([clock, int(position), int(position)])
                segments[-1][2] = int(position)
                rows.append((chain, position, "flop", name, cell, clock, inversions))
                inversions += 1
                flops += 1
                previous = (name, "QN")
            else:
                after = segments[-1][2] if segments else -1
                lockups.append((name, after))
                rows.append((chain, "", "lockup", name, cell, "clk", inversions))
                previous = (name, "Q")
        output = f"{args.scan_out}[{chain}]"
        if output not in netlist.outputs:
            failures.append(f"{args.netlist} has no output {output}")
        driver, inverters, _ = netlist.trace(output)
        if driver != previous:
            failures.append(f"chain {chain}: {output} is driven by {driver}, not by the last element {previous}")
        inversions += inverters
        summary.append((chain, source, output, flops, segments, lockups, inversions))

    # OFF THE CHAINS
    # Every scan flop is on exactly one chain, and so is every other flop whose clock runs, but for those
    # of OFF_CHAIN_UNITS. A spare flop stays off the chains only while its clock is tied low.
    registers = {name: cell for name, cell in netlist.cells.items() if re.match(r"(SDF|DFF)", cell)}
    spares = set()
    for name in sorted(set(registers) - set(on_chains)):
        cell = registers[name]
        base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
        clock = netlist.constant(netlist.pins[name].get("CLK", ""))
        if name.startswith(args.spare_prefix):
            if clock == 0:
                spares.add(name)
            else:
                held = "tied high" if clock == 1 else f"on {clock_of(name)[0]}"
                failures.append(f"{name}: a spare {base} with its clock {held}, on no chain")
        elif cell.startswith("SDFH"):
            failures.append(f"{name}: a scan flop on no chain")
        elif clock is None and not name.startswith(OFF_CHAIN_UNITS):
            failures.append(f"{name}: a {base} clocked on {clock_of(name)[0]}, on no chain")
    scan_flops = {name for name, cell in registers.items() if cell.startswith("SDFH")} - spares
    for name, count in sorted(on_chains.items()):
        if count > 1:
            failures.append(f"{name}: on {count} chain places")

    # SHIFT SETTINGS
    try:
        sdc = pathlib.Path(args.shift_sdc).read_text()
    except OSError as error:
        sys.exit(f"scan chains FAIL: {args.shift_sdc}: {error.strerror}")
    cases = re.findall(r"^set_case_analysis (\S+) \[get_(?:ports|pins) \{(\S+)\}\]", sdc, re.MULTILINE)
    periods = dict((name, float(period)) for name, period in
                   re.findall(r"^create_clock -name (\S+) -period (\S+)", sdc, re.MULTILINE))
    held = dict((target, value) for value, target in cases)
    if "clk" not in periods or periods.get("clk") != periods.get("pclk"):
        failures.append(f"{args.shift_sdc} does not give clk and pclk one period")
    if held.get(args.scan_enable) != "1":
        failures.append(f"{args.shift_sdc} does not hold {args.scan_enable} at 1")
    test_mode = [name for name in netlist.cells if name.startswith(args.test_mode + "$")]
    if len(test_mode) != 1:
        failures.append(f"no single test mode register {args.test_mode} in the netlist")
    gates = sorted(name for name, cell in netlist.cells.items() if cell.startswith("ICG"))
    gates_on_enable = []
    for name in gates:
        enable, enable_inverters, _ = netlist.trace(netlist.pins[name].get("SE", ""))
        if enable == args.scan_enable and enable_inverters % 2 == 0:
            gates_on_enable.append(name)

    for name in sorted(set(gates) - set(gates_on_enable))[:10]:
        failures.append(f"{name}: a clock gate whose SE does not follow {args.scan_enable}, so its clock stops in "
                        f"shift")

    for failure in failures[:20]:
        print(f"scan chains FAIL: {failure}")
    if failures:
        if len(failures) > 20:
            print(f"scan chains FAIL: ... {len(failures) - 20} more")
        sys.exit(1)

    # TEST FIGURES
    gated = [name for name in registers if clock_of(name)[2]]
    off_chains = collections.Counter()
    for name, cell in registers.items():
        if name not in on_chains and name not in spares:
            off_chains[(clock_of(name)[0], re.sub(r"_ASAP7_75t_\w+$", "", cell))] += 1
    lengths = [flops for _, _, _, flops, _, _, _ in summary]

    lines = ["Scan chains of ocm, from the hand-off netlist, checked against the chain order of the scan stitch", ""]
    lines += ["SHIFT", ""]
    lines.append("Shifting needs the settings below. The TAP steps are those of \"Integration notes for ocm\", "
                 "\"Test modes through the TAP\".")
    lines.append(f"- Test mode on: shift the TAP instruction SCAN (0010) and pass Update-IR, then park the TAP in "
                 f"Run-Test/Idle. The register {test_mode[0]} holds test mode while SCAN is current.")
    lines.append(f"- {args.scan_enable} = 1 for the shift cycles. Its buffer tree drives SE of all {len(on_chains)} "
                 f"scan flops and of all {len(gates)} clock gates without inverting it, so every gated clock runs.")
    lines.append("- Held by the shift constraints: " + ", ".join(f"{target} = {value}" for value, target in cases) +
                 ". The register's QN at 0 is test mode on.")
    lines.append(f"- Clocks: clk and pclk in phase from one source, period {periods.get('clk', 0):.0f} ps, tck "
                 f"stopped. Data enters at {args.scan_in}[n], reaches position 0 first and leaves at "
                 f"{args.scan_out}[n].")
    lines += ["", "CHAINS", ""]
    row = "{:>5}  {:<13}{:<14}{:>6}  {:<26}{:<34}{:>10}  {}"
    lines.append(row.format("chain", "scan in", "scan out", "length", "segments (positions)", "lockup latch",
                            "inversions", "at scan out"))
    for chain, source, output, flops, segments, lockups, inversions in summary:
        latch = ", ".join(f"{name} after {after}" for name, after in lockups) or "-"
        lines.append(row.format(chain, source, output, flops, ranges(segments), latch, inversions,
                                "inverted" if inversions % 2 else "true"))
    lines.append("")
    lines.append("Inversions count every scan flop (SDFH has QN alone) and every inverter on the scan paths, from the "
                 "scan input to the scan output. chain_order.csv gives for each element the inversions from the "
                 "scan input to its own scan input, so a flop holds the scan-in value inverted where that number "
                 "is odd.")
    lines += ["", "TEST FIGURES", ""]
    spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
    lines.append(f"scan flops             {len(scan_flops)}, all on the chains")
    if spares:
        lines.append(f"spare flops            {len(spares)}, clock tied low, on no chain")
    lines.append(f"chains                 {len(summary)}, {min(lengths)} to {max(lengths)} flops ({spread:.2f} %)")
    lines.append(f"lockup latches         {sum(len(entry[5]) for entry in summary)}")
    lines.append(f"clock gates            {len(gates)}, {len(gates_on_enable)} with SE on {args.scan_enable}")
    lines.append(f"registers              {len(registers)}, {len(gated)} behind a clock gate "
                 f"({100.0 * len(gated) / len(registers):.1f} %)")
    for (root, cell), count in sorted(off_chains.items(), key=lambda item: (str(item[0][0]), item[0][1])):
        lines.append(f"off the chains         {count} {cell} on {root}")
    args.output.mkdir(parents=True, exist_ok=True)
    (args.output / "chains.rpt").write_text("\n".join(lines) + "\n")
    table = ["chain,position,kind,instance,cell,clock,inversions_to_scan_input"]
    table += [",".join(str(field) for field in entry) for entry in rows]
    (args.output / "chain_order.csv").write_text("\n".join(table) + "\n")

    print(f"handoff scan: {len(summary)} chains of {min(lengths)} to {max(lengths)} flops, {len(scan_flops)} scan "
          f"flops, {sum(len(entry[5]) for entry in summary)} lockup latches, every SI driven by the element before")
    print(f"handoff scan: {len(gates)} clock gates ({len(gates_on_enable)} with SE on {args.scan_enable}), "
          f"{len(gated)} of {len(registers)} registers behind them ({100.0 * len(gated) / len(registers):.1f} %)")


if __name__ == "__main__":
    main()
