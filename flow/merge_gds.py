#!/usr/bin/env python3
"""Stream a routed DEF to GDS and put the cells' own layouts in place of their LEF views."""

import argparse
import re
import subprocess
import sys

import klayout.db as db

SETTINGS = ["tech_lef", "cell_lefs", "platform_dir", "macro_masters", "cell_gds", "gds_layer_tech"]


def read_settings(path):
    lines = ["source {%s}" % path]
    for name in SETTINGS:
        lines.append('puts "%s\\t[string map {\\n { }} $%s]"' % (name, name))
    text = subprocess.run(["tclsh"], input="\n".join(lines) + "\n", capture_output=True,
                          text=True, check=True).stdout
    return {name: value.split() for name, value in (line.split("\t", 1) for line in text.splitlines())}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True, help="routed DEF")
    parser.add_argument("--output", required=True, help="GDS to write")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--allow-empty", default="^fakeram", help="cells that may have no layout (regex)")
    args = parser.parse_args()
    settings = read_settings(args.settings)
    platform_dir = settings["platform_dir"][0]
    lefs = settings["tech_lef"] + settings["cell_lefs"]
    lefs += [f"{platform_dir}/lef/{master}.lef" for master in settings["macro_masters"]]

    technology = db.Technology()
    technology.load(settings["gds_layer_tech"][0])
    options = technology.load_layout_options
    # The LEF paths are given whole, since the technology file counts its own from the DEF's folder.
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    # Cells come out empty and take their layouts from the GDS files below.
    options.lefdef_config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.design, options)
    top = layout.top_cell()
    used = {layout.cell(index).name for index in top.called_cells()}

    # CELL LAYOUTS
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in settings["cell_gds"]:
        layout.read(path, gds_options)

    # The libraries bring cells that the design does not place.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    allow_empty = re.compile(args.allow_empty)
    empty = sorted(name for name in used if layout.cell(name).bbox().empty() and not allow_empty.search(name))
    if empty:
        print(f"merge_gds: no layout for {', '.join(empty)}", file=sys.stderr)
        return 1
    layout.write(args.output)
    print(f"merge_gds: {top.name}, {len(used)} cells, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
