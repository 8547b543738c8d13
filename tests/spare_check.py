#!/usr/bin/env python3
"""Spare cell clusters and revision tie pairs of a placed or final DEF."""

import argparse
import collections
import math
import os
import re
import subprocess
import sys
from pathlib import Path

# The stage aims at about 0.7 % of the cells. More than 1 % means that clusters were added for reach
# far beyond the grid's, which costs area and leakage for nothing.
SHARE_LIMIT = 0.01
SETTINGS = ["platform_dir", "cell_lefs", "macro_masters", "tap_cell", "filler_cells", "scan_enable", "spare_cells",
            "spare_tie_high", "spare_tie_low", "spare_prefix", "spare_reach", "spare_register_pattern",
            "spare_revision_pattern", "spare_revision_master", "spare_revision_count"]
FOLLOWS = re.compile(r"^(BUF|INV|HB|CKINV)")
INVERTS = re.compile(r"^(INV|CKINV)")
GATE = re.compile(r"^ICG")


class InputError(Exception):
    pass


def read_settings(level_settings):
    lines = ["set ::env(LEVEL_SETTINGS) {%s}" % level_settings, "source flow/settings.tcl"]
    lines += ['puts "%s\\t[string map {\\n { }} $%s]"' % (name, name) for name in SETTINGS]
    result = subprocess.run(["tclsh"], input="\n".join(lines) + "\n", capture_output=True, text=True)
    if result.returncode:
        raise InputError(f"settings of {level_settings} do not read: {result.stderr.strip()}")
    settings = dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise InputError(f"{level_settings} lacks {', '.join(missing)}")
    words = settings["spare_cells"].split()
    if not words or len(words) % 3:
        raise InputError(f"spare_cells is not a list of master, count and tie: {settings['spare_cells']}")
    settings["spare_cells"] = [(words[i], int(words[i + 1]), words[i + 2]) for i in range(0, len(words), 3)]
    for name in ("cell_lefs", "macro_masters", "filler_cells"):
        settings[name] = settings[name].split()
    settings["spare_reach"] = float(settings["spare_reach"])
    settings["spare_revision_count"] = int(settings["spare_revision_count"])
    return settings


def read_lefs(paths):
    """Size and pins of every cell, each pin as (direction, use)"""
    cells = {}
    for path in paths:
        cell = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                cell = words[1]
                cells[cell] = {"size": None, "pins": {}}
            elif cell and len(words) >= 4 and words[0] == "SIZE":
                cells[cell]["size"] = (float(words[1]), float(words[3]))
            elif cell and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
                cells[cell]["pins"][pin] = ["INPUT", "SIGNAL"]
            elif cell and pin and len(words) >= 2 and words[0] == "DIRECTION":
                cells[cell]["pins"][pin][0] = words[1]
            elif cell and pin and len(words) >= 2 and words[0] == "USE":
                cells[cell]["pins"][pin][1] = words[1]
            elif cell and len(words) == 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return cells


def plain(name):
    return name.replace("\\", "")


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise InputError(f"{path}: no {name} section")
    statements = [part.strip() for part in match.group(2).split(";") if part.strip()]
    return int(match.group(1)), statements


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise InputError(f"{path}: no units")
    units = int(units.group(1))

    declared, statements = section(text, "COMPONENTS", path)
    components = {}
    for statement in statements:
        match = re.match(r"- (\S+) (\S+)(.*)$", statement, re.S)
        if not match:
            raise InputError(f"{path}: unread component {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        components[plain(name)] = {"master": master, "status": place and place.group(1),
                                   "x": place and int(place.group(2)) / units,
                                   "y": place and int(place.group(3)) / units,
                                   "orient": place and place.group(4)}
    if len(components) != declared:
        raise InputError(f"{path}: {len(components)} components read, {declared} declared")

    _, statements = section(text, "PINS", path)
    inputs = set()
    for statement in statements:
        match = re.match(r"- (\S+) \+ NET (\S+)(.*)$", statement, re.S)
        if not match:
            raise InputError(f"{path}: unread pin {statement[:80]}")
        if re.search(r"\+ DIRECTION INPUT", match.group(3)):
            inputs.add(plain(match.group(1)))

    declared, statements = section(text, "NETS", path)
    nets = {}
    for statement in statements:
        match = re.match(r"- (\S+)(.*)$", statement, re.S)
        if not match:
            raise InputError(f"{path}: unread net {statement[:80]}")
        name, rest = match.groups()
        connections = rest.split(" + ", 1)[0]
        nets[plain(name)] = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
    if len(nets) != declared:
        raise InputError(f"{path}: {len(nets)} nets read, {declared} declared")
    return components, inputs, nets


class Layout:
    def __init__(self, components, inputs, nets, cells):
        self.components = components
        self.cells = cells
        self.inputs = inputs
        self.nets = nets
        self.net_of = {}
        self.drivers = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    continue
                if self.direction(inst, pin) == "OUTPUT":
                    self.drivers[net] = (inst, pin)
        missing = sorted({entry["master"] for entry in components.values() if entry["master"] not in cells})
        if missing:
            raise InputError(f"no LEF for {', '.join(missing[:5])}")

    def direction(self, inst, pin):
        return self.cells[self.components[inst]["master"]]["pins"].get(pin, ["", ""])[0]

    def box(self, inst):
        entry = self.components[inst]
        if entry["x"] is None:
            raise InputError(f"{inst} is not placed")
        width, height = self.cells[entry["master"]]["size"]
        if entry["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return entry["x"], entry["y"], entry["x"] + width, entry["y"] + height

    def centre(self, inst):
        x1, y1, x2, y2 = self.box(inst)
        return (x1 + x2) / 2, (y1 + y2) / 2

    def trace(self, net, through_gates=False):
        """Port or (instance, pin) behind a net through buffers and inverters, the inverters passed,
        and whether a clock gate was passed"""
        inverters, gated = 0, False
        for _ in range(256):
            if any(inst == "PIN" and pin in self.inputs for inst, pin in self.nets.get(net, [])):
                return next(pin for inst, pin in self.nets[net] if inst == "PIN" and pin in self.inputs), \
                    inverters, gated
            if net not in self.drivers:
                return None, inverters, gated
            inst, pin = self.drivers[net]
            master = self.components[inst]["master"]
            if through_gates and GATE.match(master) and pin == "GCLK":
                gated = True
                net = self.net_of.get((inst, "CLK"))
            elif FOLLOWS.match(master) and pin == "Y":
                inverters += bool(INVERTS.match(master))
                net = self.net_of.get((inst, "A"))
            else:
                return (inst, pin), inverters, gated
            if net is None:
                return None, inverters, gated
        raise InputError(f"no end to the buffers before {net}")


def check(args):
    settings = read_settings(args.settings)
    cells = read_lefs(settings["cell_lefs"] + [f"{settings['platform_dir']}/lef/{master}.lef"
                                               for master in settings["macro_masters"]])
    layout = Layout(*read_def(args.layout), cells)
    marked = Path(args.dont_touch).read_text().splitlines()
    if not marked or not re.match(r"end \d+ instances \d+ nets$", marked[-1]):
        raise InputError(f"{args.dont_touch} has no closing line")
    # The database escapes the brackets of bus bits in its names, and the DEF reader takes them off.
    marked = {tuple(line.replace("\\[", "[").replace("\\]", "]").split(" ", 1)) for line in marked[:-1]}

    prefix = settings["spare_prefix"]
    failures = collections.defaultdict(list)
    components, nets = layout.components, layout.nets

    # CLUSTERS
    member = re.compile(rf"^{re.escape(prefix)}_c(\d+)_")
    clusters = collections.defaultdict(list)
    for name in components:
        match = member.match(name)
        if match:
            clusters[int(match.group(1))].append(name)
    wanted = collections.Counter()
    ties = {}
    for master, count, tie in settings["spare_cells"]:
        wanted[master] += count
        ties[master] = tie
    wanted[settings["spare_tie_high"]] += 1
    wanted[settings["spare_tie_low"]] += 1
    if not clusters:
        failures["clusters"].append(f"no cell named {prefix}_c<number>_ in {args.layout}")
    elif sorted(clusters) != list(range(len(clusters))):
        failures["clusters"].append(f"cluster numbers {sorted(clusters)} have gaps")
    for number, names in sorted(clusters.items()):
        found = collections.Counter(components[name]["master"] for name in names)
        if found != wanted:
            differ = sorted(set(found) | set(wanted))
            failures["clusters"].append(f"c{number:02d}: " + ", ".join(f"{master} {found[master]} not {wanted[master]}"
                                                                        for master in differ
                                                                        if found[master] != wanted[master]))
        unfixed = [name for name in names if components[name]["status"] != "FIXED"]
        if unfixed:
            failures["clusters"].append(f"c{number:02d}: {len(unfixed)} cells not fixed, {unfixed[0]} first")

    # TIE-OFFS AND OPEN OUTPUTS
    enable_nets = {}
    for number, names in sorted(clusters.items()):
        tag = f"{prefix}_c{number:02d}"
        tie_nets = {"high": f"{tag}_tie_hi", "low": f"{tag}_tie_lo"}
        for level, master, pin in (("high", settings["spare_tie_high"], "H"),
                                   ("low", settings["spare_tie_low"], "L")):
            net = tie_nets[level]
            pins = nets.get(net, [])
            drivers = [(inst, name) for inst, name in pins
                       if inst != "PIN" and layout.direction(inst, name) == "OUTPUT"]
            if len(drivers) != 1 or components[drivers[0][0]]["master"] != master or drivers[0][1] != pin:
                failures["tie-offs"].append(f"{net} is driven by {drivers or 'nothing'}, not by the cluster's {master}")
            strangers = [f"{inst}/{name}" for inst, name in pins if inst not in names]
            if strangers:
                failures["tie-offs"].append(f"{net} reaches {', '.join(strangers[:3])} outside the cluster")
        for name in sorted(names):
            master = components[name]["master"]
            for pin, (direction, use) in cells[master]["pins"].items():
                if use in ("POWER", "GROUND"):
                    continue
                net = layout.net_of.get((name, pin))
                if direction == "OUTPUT":
                    if master in (settings["spare_tie_high"], settings["spare_tie_low"]):
                        continue
                    if net and len(nets[net]) > 1:
                        failures["open outputs"].append(f"{name}/{pin} drives {net}")
                    continue
                if use == "CLOCK":
                    expected = tie_nets["low"]
                elif pin == "SE" and cells[master]["pins"].get("CLK"):
                    root, inverters, _ = layout.trace(net) if net else (None, 0, False)
                    if root != settings["scan_enable"] or inverters % 2:
                        inverted = " inverted" if inverters % 2 else ""
                        failures["scan enable"].append(f"{name}/SE follows {root}{inverted}, "
                                                       f"not {settings['scan_enable']}")
                    enable_nets[name] = net
                    continue
                else:
                    expected = tie_nets.get(ties.get(master), "")
                if net != expected:
                    failures["tie-offs"].append(f"{name}/{pin} is on {net or 'no net'}, not on {expected}")

    # REVISION TIE PAIRS
    revision = []
    pattern = settings["spare_revision_pattern"]
    if pattern:
        glob = re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")
        revision = sorted(name for name, entry in components.items()
                          if glob.match(name) and entry["master"] == settings["spare_revision_master"])
        highs = sorted(name for name in components if name.startswith(f"{prefix}_rev"))
        if len(revision) != settings["spare_revision_count"] or len(highs) != len(revision):
            failures["revision pairs"].append(f"{len(revision)} revision ties and {len(highs)} {prefix}_rev cells, "
                                              f"expected {settings['spare_revision_count']} each")
        for tie in revision:
            width = cells[components[tie]["master"]]["size"][0]
            partner = [high for high in highs if components[high]["master"] == settings["spare_tie_high"]
                       and components[high]["y"] == components[tie]["y"]
                       and (abs(components[high]["x"] - components[tie]["x"] - width) < 1e-6
                            or abs(components[tie]["x"] - components[high]["x"]
                                   - cells[components[high]["master"]]["size"][0]) < 1e-6)]
            if len(partner) != 1:
                failures["revision pairs"].append(f"{tie} has no {settings['spare_tie_high']} abutting it")
                continue
            if layout.net_of.get((partner[0], "H")) and len(nets[layout.net_of[(partner[0], "H")]]) > 1:
                failures["revision pairs"].append(f"{partner[0]}/H is connected")
            if any(components[name]["status"] != "FIXED" for name in (tie, partner[0])):
                failures["revision pairs"].append(f"{tie} and {partner[0]} are not both fixed")

    # DONT_TOUCH
    spare_names = [name for names in clusters.values() for name in names]
    spare_names += [name for name in components if name.startswith(f"{prefix}_rev")] + revision
    spare_nets = [f"{prefix}_c{number:02d}_tie_{level}" for number in clusters for level in ("hi", "lo")]
    spare_nets += [layout.net_of[(tie, "L")] for tie in revision if (tie, "L") in layout.net_of]
    loose = [name for name in spare_names if ("instance", name) not in marked]
    loose += [name for name in spare_nets if ("net", name) not in marked]
    if loose:
        failures["dont_touch"].append(f"{len(loose)} spare cells and nets without dont_touch, {loose[0]} first")

    # SHARE
    skipped = set(settings["macro_masters"]) | {settings["tap_cell"]} | set(settings["filler_cells"])
    logic = sum(1 for entry in components.values() if entry["master"] not in skipped)
    spares = sum(len(names) for names in clusters.values())
    share = spares / logic if logic else 1.0
    if share > SHARE_LIMIT:
        failures["share"].append(f"{spares} of {logic} cells")

    # REACH
    register = re.compile(settings["spare_register_pattern"])
    centres = {}
    for number, names in clusters.items():
        boxes = [layout.box(name) for name in names]
        centres[number] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                           (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    worst = (0.0, None)
    registers = [name for name, entry in components.items()
                 if register.match(entry["master"]) and not name.startswith(prefix + "_")]
    for name in registers:
        x, y = layout.centre(name)
        distance = min((math.hypot(x - cx, y - cy) for cx, cy in centres.values()), default=math.inf)
        worst = max(worst, (distance, name))
    if not registers or worst[0] > settings["spare_reach"]:
        failures["reach"].append(f"{worst[1]} lies {worst[0]:.2f} um from the nearest cluster")

    # CLOCK LEAVES
    # A leaf net feeds flop clock pins. It counts for a clock where it traces back to the port through
    # buffers and inverters alone, so that a spare flop hung on it runs ungated.
    leaves = collections.defaultdict(list)
    for net, pins in nets.items():
        sinks = [inst for inst, pin in pins if inst != "PIN" and not inst.startswith(prefix + "_")
                 and register.match(components[inst]["master"])
                 and cells[components[inst]["master"]]["pins"].get(pin, ["", ""])[1] == "CLOCK"]
        if not sinks:
            continue
        root, _, gated = layout.trace(net, through_gates=True)
        if isinstance(root, str) and not gated:
            leaves[root].append((net, [layout.centre(inst) for inst in sinks]))
    distances = {}
    for clock in ("clk", "pclk"):
        if not leaves[clock]:
            failures["clock leaves"].append(f"no ungated leaf net of {clock}")
            continue
        for number, (cx, cy) in centres.items():
            distances[(number, clock)] = min((math.hypot(x - cx, y - cy), net)
                                             for net, points in leaves[clock] for x, y in points)

    # TABLE
    print(f"{args.layout}: {len(clusters)} spare clusters, {len(registers):,} registers, "
          f"{len(leaves['clk'])} ungated clk and {len(leaves['pclk'])} pclk leaf nets")
    row = "{:<8}{:>6}{:>10}{:>10}  {:<22}{:>8}  {:<22}{:>8}  {}"
    print(row.format("cluster", "cells", "x um", "y um", "nearest clk leaf", "um", "nearest pclk leaf", "um",
                     "scan enable net"))
    for number in sorted(clusters):
        cx, cy = centres[number]
        clk = distances.get((number, "clk"), (math.nan, "-"))
        pclk = distances.get((number, "pclk"), (math.nan, "-"))
        enables = sorted({enable_nets.get(name) or "-" for name in clusters[number] if name in enable_nets})
        print(row.format(f"c{number:02d}", len(clusters[number]), f"{cx:.2f}", f"{cy:.2f}", clk[1], f"{clk[0]:.1f}",
                         pclk[1], f"{pclk[0]:.1f}", " ".join(enables) or "-"))
    print()
    print("{:<24}{:>10}{:>10}".format("master", "per cluster", "in all"))
    every = collections.Counter(components[name]["master"] for names in clusters.values() for name in names)
    for master in sorted(set(wanted) | set(every)):
        print("{:<24}{:>10}{:>10}".format(master, wanted[master], every[master]))
    print()

    # VERDICTS
    summaries = {
        "clusters": f"{len(clusters)} clusters of {sum(wanted.values())} cells each as the settings list, all fixed",
        "tie-offs": "every spare input on its own cluster's tie net, flop clocks low, tie nets inside their cluster",
        "open outputs": "no spare output drives a net",
        "scan enable": f"SE of {len(enable_nets)} spare flops follows {settings['scan_enable']}",
        "revision pairs": (f"{len(revision)} revision ties, each with an abutting {settings['spare_tie_high']}"
                           if pattern else "no revision tie pattern in the settings, not checked"),
        "dont_touch": f"{len(spare_names)} cells and {len(spare_nets)} nets marked",
        "share": f"{spares:,} of {logic:,} cells, {100 * share:.2f} %, bar {100 * SHARE_LIMIT:.0f} %",
        "reach": f"largest register to cluster distance {worst[0]:.2f} um ({worst[1]}), "
                 f"bar {settings['spare_reach']:.1f} um",
        "clock leaves": "nearest ungated clk and pclk leaf nets found for every cluster",
    }
    for check, summary in summaries.items():
        if failures[check]:
            for failure in failures[check][:10]:
                print(f"FAIL spare {check}: {failure}")
            if len(failures[check]) > 10:
                print(f"FAIL spare {check}: ... {len(failures[check]) - 10} more")
        else:
            print(f"PASS spare {check}: {summary}")
    failed = sum(1 for check in summaries if failures[check])
    print(f"{len(summaries) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or final DEF")
    parser.add_argument("--dont-touch", required=True, help="dont_touch list of the same database")
    parser.add_argument("--settings", default=os.environ.get("LEVEL_SETTINGS", "flow/ocm_lanes2_spares.tcl"),
                        help="level settings with the spare cell section")
    args = parser.parse_args()
    try:
        status = check(args)
    except (OSError, ValueError, KeyError, IndexError, InputError) as error:
        print(f"ERROR spare cells not checked: {error}")
        status = 2
    sys.exit(status)


if __name__ == "__main__":
    main()
