#!/usr/bin/env python3
"""Report and drop map of a static IR run on the routed block, from the run's own logs and voltage files."""

import argparse
import csv
import hashlib
import json
import pathlib
import re
import struct
import sys
import tomllib
import zlib

import numpy


def fail(message):
    sys.exit(f"ir report: {message}")


def read(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def find(pattern, text, source):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        fail(f"{source}: no line matches {pattern!r}")
    return match


# SOLVER REPORT
def solver_figures(path, rail):
    """Total power in mW and worst node drop in mV of one rail's block in a solver log"""
    text = read(path)
    for block in text.split("########## IR report #################")[1:]:
        net = re.search(r"^Net\s*:\s*(\S+)", block, re.MULTILINE)
        if net and net.group(1) == rail:
            power = find(r"^Total power\s*:\s*(\S+) W", block, path)
            drop = find(r"^Worstcase IR drop\s*:\s*(\S+) V", block, path)
            return 1e3 * float(power.group(1)), 1e3 * float(drop.group(1))
    fail(f"{path}: no IR report of {rail}")


# PIN VOLTAGES
def pin_voltages(path, supply):
    """Instance names, x, y in um and drop in mV of every pin in a solver voltage file"""
    names, xs, ys, drops = [], [], [], []
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        columns = ["Instance", "X location", "Y location", "Voltage"]
        if header is None or any(column not in header for column in columns):
            fail(f"{path}: the header lacks one of {', '.join(columns)}")
        index = [header.index(column) for column in columns]
        for number, row in enumerate(rows, 2):
            if len(row) != len(header):
                fail(f"{path}: unread line {number}")
            names.append(row[index[0]].replace("\\", ""))
            xs.append(float(row[index[1]]))
            ys.append(float(row[index[2]]))
            drops.append(1e3 * abs(supply - float(row[index[3]])))
    if not names:
        fail(f"{path}: no pin voltages")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(drops)


def netlist_instances(path):
    """Instance names of a flat Verilog netlist, without escapes"""
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
    return {match.group(2).lstrip("\\") for match in pattern.finditer(read(path)) if match.group(1) != "module"}


def die_area(path):
    """Die box of a DEF in um, from its header"""
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                return [int(value) / units for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    fail(f"{path}: no UNITS and DIEAREA ahead of the components")


# PICTURE
# Glyphs five pixels wide and seven high, one row a number, for the legend
GLYPHS = {
    "0": (14, 17, 19, 21, 25, 17, 14), "1": (4, 12, 4, 4, 4, 4, 14), "2": (14, 17, 1, 2, 4, 8, 31),
    "3": (31, 2, 4, 2, 1, 17, 14), "4": (2, 6, 10, 18, 31, 2, 2), "5": (31, 16, 30, 1, 1, 17, 14),
    "6": (6, 8, 16, 30, 17, 17, 14), "7": (31, 1, 2, 4, 8, 8, 8), "8": (14, 17, 17, 14, 17, 17, 14),
    "9": (14, 17, 17, 15, 1, 2, 12), ".": (0, 0, 0, 0, 0, 12, 12), " ": (0,) * 7, "-": (0, 0, 0, 31, 0, 0, 0),
    "+": (0, 4, 4, 31, 4, 4, 0),
    ",": (0, 0, 0, 0, 12, 4, 8), "(": (2, 4, 8, 8, 8, 4, 2), ")": (8, 4, 2, 2, 2, 4, 8), "%": (24, 25, 2, 4, 8, 19, 3),
    "m": (0, 0, 26, 21, 21, 17, 17), "u": (0, 0, 17, 17, 17, 19, 13), "x": (0, 0, 17, 10, 4, 10, 17),
    "A": (14, 17, 17, 31, 17, 17, 17), "B": (30, 17, 17, 30, 17, 17, 30), "C": (14, 17, 16, 16, 16, 17, 14),
    "D": (28, 18, 17, 17, 17, 18, 28), "E": (31, 16, 16, 30, 16, 16, 31), "F": (31, 16, 16, 30, 16, 16, 16),
    "G": (14, 17, 16, 23, 17, 17, 15), "H": (17, 17, 17, 31, 17, 17, 17), "I": (14, 4, 4, 4, 4, 4, 14),
    "K": (17, 18, 20, 24, 20, 18, 17), "L": (16, 16, 16, 16, 16, 16, 31), "M": (17, 27, 21, 21, 17, 17, 17),
    "N": (17, 17, 25, 21, 19, 17, 17), "O": (14, 17, 17, 17, 17, 17, 14), "P": (30, 17, 17, 30, 16, 16, 16),
    "R": (30, 17, 17, 30, 20, 18, 17), "S": (15, 16, 16, 14, 1, 1, 30), "T": (31, 4, 4, 4, 4, 4, 4),
    "U": (17, 17, 17, 17, 17, 17, 14), "V": (17, 17, 17, 17, 17, 10, 4), "W": (17, 17, 17, 21, 21, 21, 10),
    "X": (17, 17, 10, 4, 10, 17, 17), "Y": (17, 17, 10, 4, 4, 4, 4),
}

# Anchors of a dark blue to yellow scale, low drop to high
SCALE = numpy.array([[48, 18, 89], [52, 94, 141], [33, 145, 140], [94, 201, 98], [253, 231, 37]], dtype=float)


def colours(values):
    position = numpy.clip(values, 0.0, 1.0) * (len(SCALE) - 1)
    low = numpy.minimum(position.astype(int), len(SCALE) - 2)
    share = (position - low)[..., None]
    return ((1 - share) * SCALE[low] + share * SCALE[low + 1]).astype(numpy.uint8)


def text(image, x, y, words, size=2, colour=(0, 0, 0)):
    for character in words:
        glyph = GLYPHS.get(character, GLYPHS.get(character.upper()))
        if glyph is None:
            fail(f"no glyph for {character!r}")
        for row, bits in enumerate(glyph):
            for column in range(5):
                if bits & (16 >> column):
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = colour
        x += 6 * size


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\0" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
    pathlib.Path(path).write_bytes(png)


def drop_map(path, die, xs, ys, drops, worst, title, bin_um=1.0, zoom=3):
    """Each bin of the die shows its worst pin drop, from no drop to the rail's worst; white bins hold no cell pin"""
    x0, y0, x1, y1 = die
    columns = int(numpy.ceil((x1 - x0) / bin_um))
    rows = int(numpy.ceil((y1 - y0) / bin_um))
    grid = numpy.full((rows, columns), -1.0)
    column = numpy.clip(((xs - x0) / bin_um).astype(int), 0, columns - 1)
    row = numpy.clip(((y1 - ys) / bin_um).astype(int), 0, rows - 1)
    numpy.maximum.at(grid, (row, column), drops)

    # A bin between pins of the same row takes the worst of its neighbours.
    padded = numpy.pad(grid, 1, constant_values=-1.0)
    neighbours = numpy.stack([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                              for dy in (-1, 0, 1) for dx in (-1, 0, 1) if dy or dx])
    filled = (neighbours >= 0).sum(axis=0) >= 5
    grid = numpy.where((grid < 0) & filled, neighbours.max(axis=0), grid)

    picture = numpy.full((rows, columns, 3), 255, dtype=numpy.uint8)
    covered = grid >= 0
    picture[covered] = colours(grid[covered] / worst)
    picture = picture.repeat(zoom, axis=0).repeat(zoom, axis=1)
    picture[[0, -1], :] = 0
    picture[:, [0, -1]] = 0

    # Worst pin, a cross
    at = drops.argmax()
    cx = int((xs[at] - x0) / bin_um) * zoom + zoom // 2
    cy = int((y1 - ys[at]) / bin_um) * zoom + zoom // 2
    for offset in range(-6, 7):
        for px, py in ((cx + offset, cy), (cx, cy + offset)):
            if 0 <= px < picture.shape[1] and 0 <= py < picture.shape[0]:
                picture[py, px] = (255, 0, 0)

    margin = 20
    legend = 110
    width = picture.shape[1] + 2 * margin
    image = numpy.full((picture.shape[0] + margin + legend, width, 3), 255, dtype=numpy.uint8)
    image[margin:margin + picture.shape[0], margin:margin + picture.shape[1]] = picture
    top = margin + picture.shape[0] + 14
    bar = numpy.linspace(0.0, 1.0, picture.shape[1])
    image[top:top + 18, margin:margin + picture.shape[1]] = colours(bar)[None, :, :]
    for share in (0.0, 0.25, 0.5, 0.75, 1.0):
        x = margin + int(share * (picture.shape[1] - 1))
        image[top + 18:top + 24, x] = 0
        label = f"{share * worst:.1f}"
        text(image, min(max(x - len(label) * 6, margin), width - margin - len(label) * 12), top + 28, label)
    text(image, margin, top + 56, f"{title}, DROP mV, + WORST PIN")
    write_png(path, image)


# CASES
def full_load_activity(args):
    """Lines that say what the sign-off's full-load power rests on, and the sign-off's rail figures"""
    report = json.loads(read(args.signoff_report))
    config = tomllib.loads(read(args.signoff_config))
    included = {}
    for name in config.get("include", []):
        included.update(tomllib.loads(read(name)).get("power", {}))
    settings = {**included, **config.get("power", {})}
    if "workload" not in settings:
        fail(f"{args.signoff_config}: no [power] workload")
    fixed = settings.get("macro_mw", {})

    def hash_of(path):
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        return digest.hexdigest()

    layout = config.get("files", {}).get("def", "")
    for name, value in config.get("vars", {}).items():
        layout = layout.replace(f"${name}", value)
    if layout not in report.get("inputs", {}):
        fail(f"{args.signoff_report}: no hash of the layout {layout}")
    if report["inputs"][layout] != hash_of(args.def_file):
        fail(f"{args.signoff_report} judged another {layout} than {args.def_file}")

    checks = report.get("checks", {})
    power, drop = checks.get("power"), checks.get("ir")
    if not power or not drop:
        fail(f"{args.signoff_report}: no power or ir check")
    items = {item["name"]: item for item in power["items"]}
    if "total" not in items:
        fail(f"{args.signoff_report}: the power check has no item total")
    total = find(r"^([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)", items["total"]["text"], "power total")
    figures = {name: figure["value"] for name, figure in power["figures"].items()}
    for name in ("power_mw", "macro_power_mw"):
        if name not in figures:
            fail(f"{args.signoff_report}: the power check has no figure {name}")

    macros = {}
    for line in read(args.netlist).splitlines():
        match = re.match(r"^\s*(\w+)\s+\S+\s*\(", line)
        if match and match.group(1) in fixed:
            macros[match.group(1)] = macros.get(match.group(1), 0) + 1
    added = sum(count * fixed[cell] for cell, count in macros.items())
    counts = ", ".join(f"{count} {cell} at {fixed[cell]:.1f} mW" for cell, count in sorted(macros.items()))

    sources = dict(re.findall(r"(\w+) at the (\d+) points", " ".join(drop.get("notes", []))))
    lines = [
        f"Activity: the sign-off's power check on the workload run {total.group(2)} (its [power] setting "
        f"workload = \"{settings['workload']}\"), mode {total.group(3)}, corner {total.group(4)}, "
        f"{figures['power_mw']:.2f} mW in all.",
        f"The SRAMs carry the fixed power of [power] macro_mw on top of their views' own: {counts}, "
        f"{added:.1f} mW added (SRAM power {figures['macro_power_mw']:.2f} mW in all).",
        "Sign-off items: " + "; ".join(f"{item['name']} {item['text']}" for item in drop["items"]),
    ]
    return lines, sources, 1.0, figures["power_mw"]


def shift_activity(args):
    text = read(args.shift_log)
    totals = find(r"^static IR: (\d+) instances, ([0-9.]+) mW at ([0-9.]+) times, SRAMs ([0-9.]+) mW of it", text,
                  args.shift_log)
    verdict = find(r"^(PASS|FAIL) static IR shift .*$", text, args.shift_log)
    power = read(args.power_log)
    pins = find(r"^shift power: activity of (\d+) of (\d+) pins from the dump \(([0-9.]+) %\)", power, args.power_log)
    toggle = find(r"^shift power: (\d+) scan inputs toggle on ([0-9.]+) of the shift cycles", power, args.power_log)
    split = find(r"^shift power: cells ([0-9.]+) mW, (\d+) SRAMs ([0-9.]+) mW by their models and ([0-9.]+) mW fixed, "
                 r"total ([0-9.]+) mW", power, args.power_log)
    dump = find(r"^scan shift dump: (\d+) shift cycles of ([0-9.]+) ns", read(args.scan_log), args.scan_log)
    sources = {}
    for rail, path in args.sources:
        sources[rail] = str(sum(1 for line in read(path).splitlines() if line.strip()))
    lines = [
        f"Activity: the gate-level scan shift of the final netlist, its last {dump.group(1)} shift cycles at "
        f"{dump.group(2)} ns with every chain full, {pins.group(1)} of {pins.group(2)} pins from the dump "
        f"({pins.group(3)} %), {toggle.group(1)} scan inputs toggling on {toggle.group(2)} of the cycles.",
        f"Typical corner: cells {split.group(1)} mW, {split.group(2)} SRAMs at {split.group(4)} mW fixed in place of "
        f"their models' {split.group(3)} mW, {split.group(5)} mW at 1.0 times, {totals.group(2)} mW at "
        f"{totals.group(3)} times over {totals.group(1)} instances.",
        f"The check's verdict: {verdict.group(0)}",
    ]
    return lines, sources, float(totals.group(3)), float(totals.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True, choices=("full_load", "shift"))
    parser.add_argument("--rail", nargs=3, action="append", required=True, metavar=("NET", "LOG", "VOLTAGES"))
    parser.add_argument("--netlist", required=True, help="netlist with every instance, fill and taps included")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True, type=pathlib.Path, help="folder for CASE.rpt and CASE_NET.png")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=3.0, help="limit at --limit-scale times the power")
    parser.add_argument("--limit-scale", type=float, default=1.25)
    parser.add_argument("--signoff-report")
    parser.add_argument("--signoff-config")
    parser.add_argument("--shift-log")
    parser.add_argument("--power-log")
    parser.add_argument("--scan-log")
    parser.add_argument("--sources", nargs=2, action="append", default=[], metavar=("NET", "VSRC"))
    args = parser.parse_args()

    if args.case == "full_load":
        if not args.signoff_report or not args.signoff_config:
            fail("full_load needs --signoff-report and --signoff-config")
        activity, sources, scale, total_mw = full_load_activity(args)
        title = "FULL LOAD"
        heading = "Static IR drop at full load, from the sign-off run on this layout"
    else:
        if not args.shift_log or not args.power_log or not args.scan_log:
            fail("shift needs --shift-log, --power-log and --scan-log")
        activity, sources, scale, total_mw = shift_activity(args)
        title = f"SCAN SHIFT AT {scale:.2f}x"
        heading = f"Static IR drop in scan shift at {scale:.2f} times, from the project's own check on this layout"

    instances = netlist_instances(args.netlist)
    die = die_area(args.def_file)
    args.output.mkdir(parents=True, exist_ok=True)
    rows = []
    for rail, log, voltages in args.rail:
        power_mw, node_mv = solver_figures(log, rail)
        if abs(power_mw - total_mw) > 0.01 * total_mw:
            fail(f"{log}: the solver took {power_mw:.2f} mW on {rail}, not the case's {total_mw:.2f} mW")
        power_mw = total_mw
        supply = args.supply if rail != "VSS" else 0.0
        names, xs, ys, drops = pin_voltages(voltages, supply)
        missing = instances - set(names)
        extra = set(names) - instances
        if missing or extra:
            fail(f"{voltages} is not of this layout: {len(missing)} instances of {args.netlist} have no pin "
                 f"voltage, {len(extra)} pin voltages name no instance of it (first: "
                 f"{sorted(missing | extra)[:3]})")
        worst = int(drops.argmax())
        # The solver prints the worst node to three digits. It counts only where it lies clear of the worst pin.
        resolution = 10.0 ** (numpy.floor(numpy.log10(node_mv)) - 2) if node_mv > 0 else 0.0
        drop_mv = node_mv if node_mv > float(drops[worst]) + resolution / 2 else float(drops[worst])
        drop_pct = 100.0 * drop_mv / (1e3 * args.supply)
        at_limit_scale = drop_pct * args.limit_scale / scale
        picture = args.output / f"{args.case}_{rail}.png"
        drop_map(picture, die, xs, ys, drops, float(drops[worst]), f"{rail} {title}")
        rows.append((rail, power_mw, node_mv, float(drops[worst]), drop_pct, at_limit_scale, names[worst],
                     xs[worst], ys[worst], sources.get(rail, "-"), picture.name, len(names)))

    lines = [heading, "", *activity, ""]
    lines.append(f"Supply {args.supply:.2f} V. The limit is {args.limit_pct:.1f} % per rail at {args.limit_scale:.2f} "
                 f"times the power, and static drop scales with it.")
    lines.append("")
    row = "{:<5}{:>10}{:>12}{:>11}{:>9}{:>10}{:>8}  {}"
    lines.append(row.format("rail", "power mW", "worst node", "worst pin", "drop %", f"at {args.limit_scale:.2f}x",
                            "feeds", "worst pin, x y in um"))
    lines.append(row.format("", "", "mV", "mV", "", "%", "", ""))
    for rail, power_mw, node_mv, pin_mv, pct, scaled, name, x, y, feeds, _, _ in rows:
        lines.append(row.format(rail, f"{power_mw:.2f}", f"{node_mv:.1f}", f"{pin_mv:.2f}", f"{pct:.2f}",
                                f"{scaled:.2f}", feeds, f"{name} ({x:.3f}, {y:.3f})"))
    lines.append("")
    lines.append(f"The drop is the worst cell pin, or the solver's worst node where that lies beyond the pin by more "
                 f"than the three digits that the solver prints. "
                 f"Each rail's pin voltages cover the {rows[0][-1]} instances of the hand-off netlist.")
    lines.append("Pictures, each from no drop to the rail's worst pin: " + ", ".join(entry[10] for entry in rows))
    report = args.output / f"{args.case}.rpt"
    report.write_text("\n".join(lines) + "\n")
    for rail, power_mw, node_mv, pin_mv, pct, scaled, name, x, y, *_ in rows:
        scaled_text = f" ({scaled:.2f} % at {args.limit_scale:.2f})" if scale != args.limit_scale else ""
        print(f"handoff ir {args.case}: {rail} {pct * args.supply * 10:.2f} mV, {pct:.2f} % at {scale:.2f} times"
              f"{scaled_text}, {power_mw:.2f} mW, worst pin {name} ({x:.3f}, {y:.3f})")


if __name__ == "__main__":
    main()
