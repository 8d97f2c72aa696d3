#!/usr/bin/env python3
# =============================================================================
# ir_split.py   Static IR drop of both levels against the rail budget
# =============================================================================

import argparse
import json
import re

from checklib import CheckError, figure, main_wrapper, require_file, verdict

CHECK = "IR_SPLIT"
RAIL_BUDGET_PCT = 3.0
SHARES_PCT = {"partition": 1.0, "top": 2.0}


def read_drops(path):
    """Drop of each rail from a sign-off report, and the worst rail's."""
    report = json.loads(require_file(path, "sign-off report").read_text())
    worst = (report.get("figures") or {}).get("ir_drop_pct")
    if worst is None:
        raise CheckError(f"no ir_drop_pct in {path}")
    rails = {}
    check = (report.get("checks") or {}).get("ir") or {}
    for item in check.get("items") or []:
        name = str(item.get("name", "")).split("/")[-1]
        match = re.search(r"(\d+(?:\.\d+)?)\s*%", str(item.get("text", "")))
        if name and match:
            rails[name] = float(match.group(1))
    return float(worst), rails


def body():
    parser = argparse.ArgumentParser(description="Adds the partition's and the top's IR drop by rail")
    parser.add_argument("--partition", required=True, help="sign-off report of the partition")
    parser.add_argument("--top", required=True, help="sign-off report of the top")
    args = parser.parse_args()

    levels = {"partition": read_drops(args.partition), "top": read_drops(args.top)}
    names = sorted(set(levels["partition"][1]) | set(levels["top"][1]))
    if not names:
        # Without a drop for each rail the worst rail of each level stands for
        # every rail, which can only overstate the sum.
        names = ["worst"]
        print("note: the reports give no drop by rail, so each level's worst rail is added")

    misses = []
    worst_sum = 0.0
    print(f"{'rail':<8} {'partition %':>12} {'top %':>8} {'sum %':>8} {'budget %':>9}")
    for rail in names:
        drops = {}
        for level, (worst, rails) in levels.items():
            drops[level] = rails.get(rail, worst)
            if rail not in rails and rail != "worst":
                print(f"note: {level} gives no drop for {rail}, its worst rail is taken")
        total = drops["partition"] + drops["top"]
        worst_sum = max(worst_sum, total)
        print(f"{rail:<8} {drops['partition']:>12.3f} {drops['top']:>8.3f} {total:>8.3f} {RAIL_BUDGET_PCT:>9.1f}")
        if total > RAIL_BUDGET_PCT:
            misses.append(f"{rail} drops {total:.3f}%")
        for level, share in SHARES_PCT.items():
            if drops[level] > share:
                print(f"note: {level} drops {drops[level]:.3f}% on {rail}, over its share of {share:.0f}%")

    figure("ir_drop_partition_pct", f"{levels['partition'][0]:.3f}")
    figure("ir_drop_top_pct", f"{levels['top'][0]:.3f}")
    figure("ir_drop_sum_pct", f"{worst_sum:.3f}")
    return verdict(CHECK, not misses, ("; ".join(misses) + f", over {RAIL_BUDGET_PCT:.0f}%") if misses else
                   f"every rail drops {worst_sum:.3f}% or less over both levels, within {RAIL_BUDGET_PCT:.0f}%")


if __name__ == "__main__":
    main_wrapper(CHECK, body)
