#!/usr/bin/env python3
# ==============================================================================
# check_cells.py   Instances held to the approved cell list
# ==============================================================================

import argparse
import sys
from collections import Counter

from cellkit import Kit, ReadError, read_instances


def check(path, kit, blocks, top, limit):
    design, leaves = read_instances(path, top)
    if not leaves:
        raise ReadError(f"{path}: no instances")

    classes = Counter()
    offenders = []
    for instance, master in leaves:
        status = kit.classify(master, blocks)
        classes[status] += 1
        if status in ("removed", "unknown"):
            rules = kit.cells[master]["rules"] if status == "removed" else "not a cell of the kit"
            offenders.append((instance, master, rules))

    print(f"FILE {path}")
    print(f"DESIGN {design}")
    print(f"INSTANCES {len(leaves)}")
    for status in ("approved", "exempt", "macro", "block", "removed", "unknown"):
        print(f"  {status:<10} {classes[status]:>8}")

    by_master = Counter((master, rules) for _, master, rules in offenders)
    for (master, rules), count in sorted(by_master.items()):
        print(f"OFF_LIST_MASTER {master} {count} ({rules})")
    for instance, master, _ in offenders[:limit]:
        print(f"OFF_LIST {instance} {master}")
    if len(offenders) > limit:
        print(f"OFF_LIST ... {len(offenders) - limit} more")
    print(f"OFF_LIST_COUNT {len(offenders)}")
    return not offenders


def main():
    parser = argparse.ArgumentParser(description="Fails on any instance whose master is off the approved list.")
    parser.add_argument("--kit", required=True, help="folder of the kit set-up (cells.tsv, approved.txt)")
    parser.add_argument("--block", action="append", default=[], help="hardened block that may stand as an instance")
    parser.add_argument("--top", help="top module of a Verilog netlist")
    parser.add_argument("--limit", type=int, default=200, help="offending instances listed per file")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    try:
        kit = Kit(args.kit)
        results = [check(path, kit, set(args.block), args.top, args.limit) for path in args.files]
    except (ReadError, OSError) as error:
        print(f"check_cells: {error}", file=sys.stderr)
        print("CELL_CHECK ERROR")
        return 2
    passed = all(results)
    print(f"CELL_CHECK {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
