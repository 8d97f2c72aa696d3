#!/usr/bin/env python3
# ==============================================================================
# cell_stats.py   Cell counts and areas of a netlist
# ==============================================================================

import argparse
import sys
from collections import Counter

from cellkit import Kit, ReadError, read_instances


def stats(path, kit, blocks, top):
    design, leaves = read_instances(path, top)
    counts = Counter()
    areas = Counter()
    for instance, master in leaves:
        status = kit.classify(master, blocks)
        if status == "unknown":
            raise ReadError(f"{path}: {instance} has master {master}, which is not a cell of the kit")
        if status == "block":
            counts["block"] += 1
            continue
        cell = kit.cells[master]
        kind = cell["kind"]
        counts[kind] += 1
        areas[kind] += cell["area"]
        if status in ("approved", "removed"):
            counts["cells"] += 1
            areas["cells"] += cell["area"]
            if cell["flavour"] == "SLVT":
                counts["slvt"] += 1
    if counts["cells"] == 0:
        raise ReadError(f"{path}: no standard-cell instances")
    sequential = counts["flip_flop"] + counts["latch"] + counts["clock_gate"]
    return {
        "design": design,
        "cells": counts["cells"],
        "flip_flops": counts["flip_flop"],
        "latches": counts["latch"],
        "clock_gates": counts["clock_gate"],
        "logic": counts["cells"] - sequential,
        "macros": counts["macro"],
        "blocks": counts["block"],
        "fill_and_taps": counts["filler"] + counts["tap"],
        "cell_area_um2": areas["cells"],
        "macro_area_um2": areas["macro"],
        "slvt_share_pct": 100.0 * counts["slvt"] / counts["cells"],
    }


FIELDS = [
    ("cells", "CELLS", "{:d}"),
    ("flip_flops", "FLIP_FLOPS", "{:d}"),
    ("latches", "LATCHES", "{:d}"),
    ("clock_gates", "CLOCK_GATES", "{:d}"),
    ("logic", "LOGIC_CELLS", "{:d}"),
    ("macros", "MACROS", "{:d}"),
    ("blocks", "BLOCKS", "{:d}"),
    ("fill_and_taps", "FILL_AND_TAPS", "{:d}"),
    ("cell_area_um2", "CELL_AREA_UM2", "{:.1f}"),
    ("macro_area_um2", "MACRO_AREA_UM2", "{:.1f}"),
    ("slvt_share_pct", "SLVT_SHARE_PCT", "{:.2f}"),
]


def main():
    parser = argparse.ArgumentParser(description="Counts cells, flip-flops and area of a netlist.")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--top")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    try:
        kit = Kit(args.kit)
        for path in args.files:
            figures = stats(path, kit, set(args.block), args.top)
            print(f"FILE {path}")
            print(f"DESIGN {figures['design']}")
            for key, label, form in FIELDS:
                print(f"{label} {form.format(figures[key])}")
    except (ReadError, OSError) as error:
        print(f"cell_stats: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
