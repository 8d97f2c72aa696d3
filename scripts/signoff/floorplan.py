#!/usr/bin/env python3
# =============================================================================
# floorplan.py   Partition utilization and the channels between partitions
# =============================================================================

import argparse
import json

from checklib import CheckError, figure, main_wrapper, require_file, verdict

CHECK = "FLOORPLAN"
TARGET_UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 2.0
MAX_CHANNEL_UM = 12.0


def read_figures(path):
    values = {}
    blocks = []
    for number, line in enumerate(require_file(path, "layout figures").read_text().splitlines(), start=1):
        words = line.split("\t")
        if words[0] == "block" and len(words) == 8:
            blocks.append((words[1], words[2], words[3], *[float(word) for word in words[4:]]))
        elif len(words) == 2:
            values[words[0]] = words[1]
        else:
            raise CheckError(f"unparsed line {number} of {path}: {line}")
    for key in ("core_area_um2", "cell_area_um2", "tap_area_um2", "macro_area_um2"):
        if key not in values:
            raise CheckError(f"no {key} in {path}")
        values[key] = float(values[key])
    return values, blocks


def utilization_of(figures):
    free_area = figures["core_area_um2"] - figures["macro_area_um2"]
    if free_area <= 0:
        raise CheckError("the macros fill the partition's core")
    used_area = figures["cell_area_um2"] + figures["tap_area_um2"]
    return used_area, free_area, 100.0 * used_area / free_area


def body():
    parser = argparse.ArgumentParser(description="Judges partition utilization and channel widths")
    parser.add_argument("--partition", required=True, help="layout figures of the placed partition")
    parser.add_argument("--routed", help="layout figures of the routed partition, printed only")
    parser.add_argument("--top", required=True, help="layout figures of the top")
    parser.add_argument("--report", required=True, help="sign-off report of the partition")
    parser.add_argument("--blocks", type=int, default=4)
    args = parser.parse_args()

    partition, _ = read_figures(args.partition)
    _, blocks = read_figures(args.top)
    report = json.loads(require_file(args.report, "sign-off report").read_text())
    signoff_pct = (report.get("figures") or {}).get("utilisation_pct")
    if signoff_pct is None:
        raise CheckError(f"no utilisation_pct in {args.report}")

    # Taps and buffers count as cells, fill and decap do not, and the macros
    # are taken off the core. The specification measures after placement.
    used_area, free_area, utilization = utilization_of(partition)
    print(f"partition placed: {used_area:.1f} um2 of cells and taps over {free_area:.1f} um2 of core outside "
          f"the macros, {utilization:.2f}%; sign-off's utilisation_pct {float(signoff_pct):.2f} (routed)")
    routed_pct = None
    if args.routed:
        routed_used, routed_free, routed_pct = utilization_of(read_figures(args.routed)[0])
        print(f"partition routed: {routed_used:.1f} um2 of cells and taps over {routed_free:.1f} um2, "
              f"{routed_pct:.2f}% (not judged)")
    misses = []
    if abs(utilization - TARGET_UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        misses.append(f"utilization {utilization:.2f}% is off the {TARGET_UTILIZATION_PCT:.0f}% target")

    # Partitions stand in one row, west to east, with plain channels between.
    row = sorted(blocks, key=lambda block: block[3])
    if len(row) != args.blocks:
        raise CheckError(f"{len(row)} partitions in the top, {args.blocks} expected")
    widths = []
    for west, east in zip(row, row[1:]):
        width = east[3] - west[5]
        widths.append(width)
        print(f"channel {west[0]} to {east[0]}: {width:.3f} um")
        if width > MAX_CHANNEL_UM or width <= 0:
            misses.append(f"channel {west[0]} to {east[0]} is {width:.3f} um")
    for name, master, orient, x0, y0, x1, y1 in row:
        print(f"{name}: {master} {orient} at ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")

    figure("partition_utilization_pct", f"{utilization:.2f}")
    if routed_pct is not None:
        figure("partition_utilization_routed_pct", f"{routed_pct:.2f}")
    figure("partition_utilisation_pct_signoff", f"{float(signoff_pct):.2f}")
    figure("channel_width_max_um", f"{max(widths):.3f}")
    return verdict(CHECK, not misses, "; ".join(misses) if misses else
                   f"utilization {utilization:.2f}% within {UTILIZATION_TOLERANCE_PCT:.0f} points of "
                   f"{TARGET_UTILIZATION_PCT:.0f}%, channels at most {max(widths):.3f} um")


if __name__ == "__main__":
    main_wrapper(CHECK, body)
