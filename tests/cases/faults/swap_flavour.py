#!/usr/bin/env python3
# =============================================================================
# swap_flavour.py   Cells of a netlist or DEF swapped to SLVT
# =============================================================================

import argparse
import csv
import pathlib
import re
import sys

SLVT_SUFFIX = "_ASAP7_75t_SL"


def read_kit(path):
    with open(path) as handle:
        return {row["cell"]: row for row in csv.DictReader(handle, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser(description="Swaps cells of a netlist or DEF to their SLVT flavour")
    parser.add_argument("file")
    parser.add_argument("--kit", default="build/kit/cells.tsv")
    parser.add_argument("--master", help="swap this master only")
    parser.add_argument("--kind", help="swap every master of this kind whose SLVT flavour is approved")
    parser.add_argument("--count", type=int, default=0, help="instances to swap, 0 for all")
    args = parser.parse_args()
    if bool(args.master) == bool(args.kind):
        sys.exit("swap_flavour: give --master or --kind")

    cells = read_kit(args.kit)
    swaps = {}
    for name, row in cells.items():
        match = re.match(r"^(\w+)_ASAP7_75t_(L|R)$", name)
        twin = match and cells.get(match.group(1) + SLVT_SUFFIX)
        if not twin:
            continue
        if name == args.master or (row["kind"] == args.kind and twin["status"] == "approved"):
            swaps[name] = twin["cell"]
    if not swaps:
        sys.exit(f"swap_flavour: no master to swap in {args.kit}")

    path = pathlib.Path(args.file)
    text = path.read_text()
    swapped = 0

    def swap(match):
        nonlocal swapped
        if args.count and swapped >= args.count:
            return match.group(0)
        swapped += 1
        return swaps[match.group(0)]

    # Masters stand as whole words, never as part of an instance name
    pattern = re.compile(r"(?<![\w\\$.\[\]])(" + "|".join(map(re.escape, sorted(swaps))) + r")(?![\w\\$.\[\]])")
    text = pattern.sub(swap, text)
    if not swapped:
        sys.exit(f"swap_flavour: no instance to swap in {path}")
    path.write_text(text)
    print(f"swap_flavour: {swapped} instances swapped to SLVT in {path}")


if __name__ == "__main__":
    main()
