# =============================================================================
# gds_merge_top.py   Routed top with cell and partition layouts in one GDS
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
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and blocks")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the kit's cells")
    parser.add_argument("--block", action="append", default=[], help="layouts of hardened partitions")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Layer map and reader settings
    technology = db.Technology()
    technology.load(str(Path(args.tech).resolve()))
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology file names its LEF relative to the DEF's folder, so the
    # LEF files are given with full paths here, to keep every via.
    config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True

    # Cells and blocks take their layout from GDS, never from LEF shapes.
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(str(Path(args.def_file).resolve()), options)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"gds_merge_top: no top cell in {args.def_file}")
    used = {layout.cell(index).name for index in top.called_cells()}

    # Cell layouts fill the empty cells that the DEF left.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for gds in args.gds:
        layout.read(str(Path(gds).resolve()), merge)

    # A partition's GDS holds the kit's cells again, with the same layouts.
    # Its cells replace those of the same name, so that no shape is doubled,
    # and its own cell takes the place of the empty one from the DEF.
    replace = db.LoadLayoutOptions()
    replace.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.block:
        layout.read(str(Path(gds).resolve()), replace)

    # Cells of the kit that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    top = layout.cell(top.cell_index())

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds_merge_top: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")

    blocks = [name for name in used if layout.cell(name) is not None and layout.cell(name).child_instances() > 0]
    # Structure headers carry zero times, so that a rebuild of the same
    # layout gives the same bytes.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds_merge_top: {top.name}, {len(used)} cell masters, {len(blocks)} of them with cells of their own, "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
