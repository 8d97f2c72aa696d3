#!/usr/bin/env python3
# =============================================================================
# clock_offsets.py   Mean clock arrival of each partition against the top's
# =============================================================================

# Reads the flat clock arrival tables of every mode and corner and writes, for
# each, the mean arrival of the registers of each partition copy, of the top's
# registers, of each copy's strip registers, of all registers (the reference
# of flat timing) and the SRAMs' lead. The partitions' port budgets count from
# their own mean arrival, the top's from the top's, and flat timing from the
# mean over every register; the offsets between them are what the budgets
# must allow (specification, section 10). The run fails when a partition's
# offset against its strip or the top, or the top's against the mean over
# every register, exceeds what the budgets allow.

import argparse
import pathlib
import re

from checklib import CheckError, figure, main_wrapper, verdict
from clock_tree import read_sinks

CHECK = "CLOCK_OFFSETS"


def groups(sinks, copies):
    found = {name: [] for name in ["flat", "top", "sram"] + copies + [f"{c}_strip" for c in copies]}
    for pin, master, early, late in sinks:
        time = (early + late) / 2.0
        if master.startswith("fakeram"):
            found["sram"].append(time)
            continue
        found["flat"].append(time)
        match = re.match(r"^(u_pipe\d+)/", pin)
        if match:
            if match.group(1) not in copies:
                raise CheckError(f"register of an unknown partition copy: {pin}")
            found[match.group(1)].append(time)
            continue
        found["top"].append(time)
        match = re.match(r"^u_strip(\d+)[./]", pin)
        if match:
            name = f"u_pipe{match.group(1)}_strip"
            if name not in found:
                raise CheckError(f"strip register of an unknown partition copy: {pin}")
            found[name].append(time)
    for name, times in found.items():
        if not times:
            raise CheckError(f"no registers in group {name}")
    return found


def mean(values):
    return sum(values) / len(values)


def body():
    parser = argparse.ArgumentParser(description="Mean clock arrival of each partition against the top's")
    parser.add_argument("--run", action="append", required=True,
                        help="MODE:CORNER:PREFIX of a flat run, whose PREFIX.clock.tsv is read")
    parser.add_argument("--blocks", type=int, default=4)
    parser.add_argument("--allowance-ps", type=float, required=True,
                        help="largest offset of a partition's mean against its strip's or the top's that the port budgets allow")
    parser.add_argument("--reference-allowance-ps", type=float, required=True,
                        help="largest offset of the top's mean against the mean over every register")
    parser.add_argument("--out", help="table to write")
    args = parser.parse_args()
    copies = [f"u_pipe{index}" for index in range(args.blocks)]

    rows = []
    widest = {"input": None, "output": None}
    for item in args.run:
        parts = item.split(":", 2)
        if len(parts) != 3:
            raise CheckError(f"--run wants MODE:CORNER:PREFIX, got {item}")
        mode, corner, prefix = parts
        found = groups(read_sinks(f"{prefix}.clock.tsv"), copies)
        top = mean(found["top"])
        flat = mean(found["flat"])
        earliest = min(min(found[name]) for name in found if name not in ("sram",))
        for copy in copies:
            part = mean(found[copy])
            strip = mean(found[f"{copy}_strip"])
            rows.append((mode, corner, copy, len(found[copy]), part, strip, top, flat,
                         part - strip, part - top, part - flat))
            # An input of the partition loses hold where the partition's
            # registers come later than the top's; an output where they come
            # earlier.
            for kind, value in (("input", max(part - strip, part - top)), ("output", max(strip - part, top - part))):
                if widest[kind] is None or value > widest[kind][0]:
                    widest[kind] = (value, mode, corner, copy)
        rows.append((mode, corner, "top", len(found["top"]), top, float("nan"), top, flat,
                     float("nan"), 0.0, top - flat))
        rows.append((mode, corner, "sram", len(found["sram"]), mean(found["sram"]), float("nan"), top, flat,
                     float("nan"), mean(found["sram"]) - top, min(found["sram"]) - earliest))

    head = ("mode", "corner", "group", "registers", "mean_ps", "strip_ps", "top_ps", "flat_ps",
            "minus_strip_ps", "minus_top_ps", "minus_flat_ps")
    lines = ["\t".join(head)]
    for row in rows:
        lines.append("\t".join(str(value) if not isinstance(value, float) else
                               ("-" if value != value else f"{value:.1f}") for value in row))
    text = "\n".join(lines) + "\n"
    text += ("# mean_ps: mean of (early + late) / 2 over the group's registers, without derates.\n"
             "# For sram rows, minus_top_ps is the SRAMs' mean against the top's registers and\n"
             "# minus_flat_ps the earliest SRAM against the earliest register anywhere.\n")
    if args.out:
        pathlib.Path(args.out).write_text(text)
    print(text, end="")
    misses = []
    for kind in ("input", "output"):
        value, mode, corner, copy = widest[kind]
        figure(f"{kind}_offset_ps", f"{value:.1f} ({copy}, {mode}, {corner})")
        if value > args.allowance_ps:
            misses.append(f"{copy} {kind} offset {value:.1f} ps in {mode} at {corner} exceeds {args.allowance_ps:.1f} ps")
    value, mode, corner = max(((abs(row[10]), row[0], row[1]) for row in rows if row[2] == "top"))
    figure("reference_offset_ps", f"{value:.1f} ({mode}, {corner})")
    if value > args.reference_allowance_ps:
        misses.append(f"top reference offset {value:.1f} ps in {mode} at {corner} exceeds {args.reference_allowance_ps:.1f} ps")
    if misses:
        return verdict(CHECK, False, "; ".join(misses))
    return verdict(CHECK, True, f"{len(args.run)} runs, {args.blocks} partition copies, offsets within "
                                f"{args.allowance_ps:.1f} ps and the top's reference within {args.reference_allowance_ps:.1f} ps")


if __name__ == "__main__":
    main_wrapper(CHECK, body)
