#!/usr/bin/env python3
# ==============================================================================
# slvt_share.py   Share of SLVT instances among standard cells
# ==============================================================================

import argparse
import sys
from collections import Counter

from cellkit import Kit, ReadError, read_instances


def measure(path, kit, blocks, top, limit_pct):
    design, leaves = read_instances(path, top)
    flavours = Counter()
    for instance, master in leaves:
        status = kit.classify(master, blocks)
        if status == "unknown":
            raise ReadError(f"{path}: {instance} has master {master}, which is not a cell of the kit")
        if status in ("approved", "removed"):
            flavours[kit.cells[master]["flavour"]] += 1

    # Fill, decap and tap cells, macros and hardened blocks are not counted.
    counted = sum(flavours.values())
    if counted == 0:
        raise ReadError(f"{path}: no standard-cell instances")
    share = 100.0 * flavours["SLVT"] / counted

    print(f"FILE {path}")
    print(f"DESIGN {design}")
    print(f"STANDARD_CELLS {counted}")
    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"  {flavour:<6} {flavours[flavour]:>8}")
    print(f"SLVT_SHARE_PCT {share:.2f}")
    return share <= limit_pct


def main():
    parser = argparse.ArgumentParser(description="Fails where SLVT instances exceed the limit.")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--top")
    parser.add_argument("--max-pct", type=float, default=25.0)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    try:
        kit = Kit(args.kit)
        results = [measure(path, kit, set(args.block), args.top, args.max_pct) for path in args.files]
    except (ReadError, OSError) as error:
        print(f"slvt_share: {error}", file=sys.stderr)
        print("SLVT_CHECK ERROR")
        return 2
    passed = all(results)
    print(f"SLVT_CHECK {'PASS' if passed else 'FAIL'} (limit {args.max_pct:g}%)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
