# =============================================================================
# gds_merge.py   Routed DEF and cell layouts into one GDS
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Layer map and reader settings
    technology = db.Technology()
    technology.load(str(Path(args.tech).resolve()))
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology file names its LEF relative to the DEF's folder, so the
    # LEF files are given here with full paths to keep every via.
    config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True

    # Cells take their layout from the kit's GDS, never from LEF shapes.
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(str(Path(args.def_file).resolve()), options)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"gds_merge: no top cell in {args.def_file}")
    used = {layout.cell(index).name for index in top.called_cells()}

    # Cell layouts
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for gds in args.gds:
        layout.read(str(Path(gds).resolve()), merge)

    # Cells of the kit that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    top = layout.cell(top.cell_index())

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name not in used:
            continue
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds_merge: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")

    # Structure headers carry zero times, so that a rebuild of the same
    # layout gives the same bytes.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds_merge: {top.name}, {len(used)} cell masters, written to {args.out}")


if __name__ == "__main__":
    main()
