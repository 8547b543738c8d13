#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import subprocess
import sys
from pathlib import Path

UTILIZATION_TOLERANCE = 0.01          # absolute, on the starting utilization
ASPECT_TOLERANCE = 0.005              # relative, on width over height
MACRO_ORIENTATIONS = {"N", "FN"}      # R0 and MY in DEF terms
SETTINGS = [
    "platform_dir", "tech_lef", "cell_lefs", "macro_masters", "start_utilization",
    "aspect_ratio", "macro_halo", "pin_sides", "hor_pin_layers", "ver_pin_layers",
    "signal_layer_bottom", "signal_layer_top", "power_layers", "rail_layers",
    "scan_chain_count", "scan_balance", "scan_clocks", "tap_cell",
]


def read_settings(path):
    lines = ["source {%s}" % path]
    for name in SETTINGS:
        lines.append('puts "%s\\t[string map {\\n { }} $%s]"' % (name, name))
    text = subprocess.run(["tclsh"], input="\n".join(lines) + "\n", capture_output=True,
                          text=True, check=True).stdout
    return dict(line.split("\t", 1) for line in text.splitlines())


def tcl_list(text):
    """Split a Tcl list into words, keeping braced groups whole."""
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    match = re.search(rf"^{section}\b.*?;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


class Layout:
    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [value / self.dbu for value in die]
        rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
        self.rows = [(int(x), int(y), int(count) * int(step)) for x, y, count, _, step, _ in rows]
        self.components = {}
        for statement in statements(text, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", statement)
            self.components[words[1]] = {
                "master": words[2],
                "location": (int(place.group(2)), int(place.group(3))) if place else None,
                "orientation": place.group(4) if place else None,
                "halo": [int(value) for value in halo.groups()] if halo else None,
            }
        self.pins = {}
        for statement in statements(text, "PINS"):
            name = statement.split()[1]
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "location": (int(place.group(2)), int(place.group(3))) if place else None,
                "use": re.search(r"\+ USE (\S+)", statement).group(1) if "+ USE" in statement else "SIGNAL",
            }
        self.nets = {}
        for statement in statements(text, "NETS"):
            name = statement.split()[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+) ", text.split("SPECIALNETS")[1])) \
            if "SPECIALNETS" in text else set()


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def core_box(layout):
    low_x = min(x for x, _, _ in layout.rows)
    low_y = min(y for _, y, _ in layout.rows)
    high_x = max(x + width for x, _, width in layout.rows)
    step = sorted({y for _, y, _ in layout.rows})
    height = step[1] - step[0] if len(step) > 1 else 0
    high_y = max(y for _, y, _ in layout.rows) + height
    return [value / layout.dbu for value in (low_x, low_y, high_x, high_y)]


def check_utilization(report, start, sizes, settings):
    low_x, low_y, high_x, high_y = core_box(start)
    core = (high_x - low_x) * (high_y - low_y)
    area = sum(sizes[item["master"]][0] * sizes[item["master"]][1]
               for item in start.components.values() if item["master"] != settings["tap_cell"])
    utilization = area / core
    target = float(settings["start_utilization"])
    report.check("starting utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"{100 * utilization:.2f}% of a {high_x - low_x:.2f} x {high_y - low_y:.2f} um core, "
                 f"target {100 * target:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f}")


def check_outline(report, layout, settings):
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    target = float(settings["aspect_ratio"])
    report.check("outline", width > height and abs(width / height / target - 1) <= ASPECT_TOLERANCE,
                 f"die {width:.3f} x {height:.3f} um, ratio {width / height:.4f}, target {target} wide")


def check_macros(report, layout, settings, sizes):
    masters = set(tcl_list(settings["macro_masters"]))
    halo = round(float(settings["macro_halo"]) * layout.dbu)
    macros = {name: item for name, item in layout.components.items() if item["master"] in masters}
    report.check("macro count", len(macros) == 13, f"{len(macros)} macros")
    wrong = [f"{name} {item['orientation']}" for name, item in macros.items()
             if item["orientation"] not in MACRO_ORIENTATIONS]
    report.check("macro orientation", not wrong, "; ".join(wrong) or "all R0 or MY")
    missing = [name for name, item in macros.items() if not item["halo"] or min(item["halo"]) < halo]
    report.check("macro halos", not missing, "; ".join(missing) or f"every macro keeps {halo / layout.dbu} um")

    rings = []
    for item in macros.values():
        width, height = sizes[item["master"]]
        x, y = item["location"]
        rings.append((x - halo, y - halo, x + round(width * layout.dbu) + halo, y + round(height * layout.dbu) + halo))
    intruders = []
    for name, item in layout.components.items():
        if item["master"] in masters or not item["location"]:
            continue
        width, height = sizes[item["master"]]
        x, y = item["location"]
        right, top = x + round(width * layout.dbu), y + round(height * layout.dbu)
        for low_x, low_y, high_x, high_y in rings:
            if x < high_x and right > low_x and y < high_y and top > low_y:
                intruders.append(name)
                break
    report.check("keep-outs", not intruders,
                 f"{len(intruders)} cells inside a macro halo, such as {intruders[:3]}" if intruders
                 else "no cell inside a macro or its halo")


def check_pins(report, layout, settings):
    sides = dict(zip(*[iter(tcl_list(settings["pin_sides"]))] * 2))
    horizontal = set(tcl_list(settings["hor_pin_layers"]))
    vertical = set(tcl_list(settings["ver_pin_layers"]))
    low_x, low_y, high_x, high_y = [round(value * layout.dbu) for value in layout.die]
    wrong = []
    signal = 0
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signal += 1
        wanted = [side for side, patterns in sides.items()
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in tcl_list(patterns))]
        if not pin["location"]:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["location"]
        distances = {"left": x - low_x, "right": high_x - x, "bottom": y - low_y, "top": high_y - y}
        side = min(distances, key=distances.get)
        if distances[side] > layout.dbu:
            side = "inside"
        layers = horizontal if side in ("left", "right") else vertical
        if not wanted or side != wanted[0]:
            wrong.append(f"{name} on {side}, wanted {wanted[:1]}")
        elif pin["layer"] not in layers:
            wrong.append(f"{name} on {pin['layer']}")
    report.check("pin sides", not wrong, f"{len(wrong)} misplaced, such as {wrong[:3]}" if wrong
                 else f"{signal} signal pins on their edges and layers, "
                 f"{len(layout.pins) - signal} supply pins not judged here")


def pin_edges(layout):
    """Signal pins by nearest die edge, each with its place along that edge."""
    low_x, low_y, high_x, high_y = [round(value * layout.dbu) for value in layout.die]
    edges = {}
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND") or not pin["location"]:
            continue
        x, y = pin["location"]
        distances = {"left": x - low_x, "right": high_x - x, "bottom": y - low_y, "top": high_y - y}
        side = min(distances, key=distances.get)
        edges.setdefault(side, {})[name] = x if side in ("bottom", "top") else y
    return edges


def check_pin_order(report, layout, reference):
    """Same pins on each edge as the reference, in the same order (pins level on two layers may tie)."""
    wrong = []
    placed = pin_edges(layout)
    for side, pins in pin_edges(reference).items():
        here = placed.get(side, {})
        if set(here) != set(pins):
            wrong.append(f"{side}: {len(set(pins) ^ set(here))} pins differ")
            continue
        order = sorted(pins, key=lambda name: (pins[name], name))
        for first, second in zip(order, order[1:]):
            if pins[first] < pins[second] and here[first] >= here[second]:
                wrong.append(f"{side}: {first} and {second} swapped")
                break
    report.check("pin order", not wrong, "; ".join(wrong) or
                 f"every edge holds the reference's pins in its order ({', '.join(f'{side} {len(pins)}' for side, pins in sorted(placed.items()))})")


def check_chains(report, layout, settings, chain_file):
    count = int(settings["scan_chain_count"])
    chains = {}
    for line in Path(chain_file).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        chain, position, instance, clock = line.split()
        chains.setdefault(int(chain), []).append((position, instance, clock))
    lengths = [sum(1 for position, _, _ in chains.get(index, []) if position != "-") for index in range(count)]
    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
    report.check("chain count", len(chains) == count and min(lengths) > 0, f"{len(chains)} chains, {count} wanted")
    report.check("chain balance", spread <= float(settings["scan_balance"]),
                 f"lengths {min(lengths)} to {max(lengths)}, spread {100 * spread:.2f}%")

    crossings = []
    for index, cells in sorted(chains.items()):
        clocks = [clock for position, _, clock in cells if position != "-"]
        changes = sum(1 for first, second in zip(clocks, clocks[1:]) if first != second)
        lockups = sum(1 for position, _, _ in cells if position == "-")
        if changes > 1 or lockups != changes:
            crossings.append(f"chain {index}: {changes} clock changes, {lockups} lockup latches")
    report.check("chain crossings", not crossings, "; ".join(crossings) or "at most one, each with a lockup latch")

    # Repair may have buffered the path from the last cell to its port, also with clock inverters.
    net_of = {}
    for name, pins in layout.nets.items():
        for pin in pins:
            net_of[pin] = name
    ends = []
    for index in range(count):
        last = chains.get(index, [("", "", "")])[-1][1]
        net = net_of.get(("PIN", f"scan_out[{index}]"))
        for _ in range(32):
            if net is None or (last, "QN") in layout.nets[net]:
                break
            drivers = [instance for instance, pin in layout.nets[net] if pin == "Y"
                       and re.match(r"(BUF|INV|HB|CKINV)", layout.components.get(instance, {}).get("master", ""))]
            net = net_of.get((drivers[0], "A")) if drivers else None
        if net is None or (last, "QN") not in layout.nets[net]:
            ends.append(f"scan_out[{index}]")
    report.check("chain ends", not ends, f"not driven by their last cell: {ends}" if ends
                 else "every scan_out is driven by its chain's last cell")


def check_layers(report, layout, settings):
    signal_top = settings["signal_layer_top"]
    signal_bottom = settings["signal_layer_bottom"]
    power = tcl_list(settings["power_layers"])
    rails = tcl_list(settings["rail_layers"])
    report.check("signal layers", signal_top == "M7" and int(signal_bottom[1:]) >= 1,
                 f"{signal_bottom} to {signal_top}")
    report.check("power layers", power == ["M8", "M9"] and rails == ["M1", "M2"]
                 and {"M8", "M9"} <= layout.special_layers,
                 f"mesh {power}, rails {rails}, supply wires on {sorted(layout.special_layers)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--start", required=True, help="DEF right after scan replacement")
    parser.add_argument("--chains", required=True, help="scan chain order")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pin-reference", help="floorplan DEF whose pin sides and order must be kept")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    platform = Path(settings["platform_dir"])
    lefs = tcl_list(settings["cell_lefs"]) + [platform / "lef" / f"{master}.lef"
                                              for master in tcl_list(settings["macro_masters"])]
    sizes = read_sizes(lefs)
    placed = Layout(args.placed)
    start = Layout(args.start)

    report = Report()
    check_utilization(report, start, sizes, settings)
    check_outline(report, placed, settings)
    check_macros(report, placed, settings, sizes)
    check_pins(report, placed, settings)
    if args.pin_reference:
        check_pin_order(report, placed, Layout(args.pin_reference))
    check_chains(report, placed, settings, args.chains)
    check_layers(report, placed, settings)
    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
