#!/usr/bin/env python3
# =============================================================================
# clock_tree.py   Flat clock insertion and skew over both levels
# =============================================================================

import argparse
import csv
import re

from checklib import CheckError, figure, main_wrapper, require_file, verdict

CHECK = "CLOCK_TREE"
MAX_INSERTION_PS = 600.0
MAX_SKEW_PS = 100.0


def group_of(pin, master):
    if master.startswith("fakeram"):
        return "sram"
    match = re.match(r"^(u_pipe\d+)/", pin)
    return match.group(1) if match else "top"


def read_sinks(path):
    sinks = []
    with open(require_file(path, "clock arrival table")) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["pin", "master", "early_ps", "late_ps"]:
            raise CheckError(f"unexpected header in {path}")
        for row in reader:
            try:
                sinks.append((row["pin"], row["master"], float(row["early_ps"]), float(row["late_ps"])))
            except (TypeError, ValueError):
                raise CheckError(f"unparsed row of {path}: {row}")
    if not sinks:
        raise CheckError(f"no clock sinks in {path}")
    return sinks


def body():
    parser = argparse.ArgumentParser(description="Judges the clock arrival at every register")
    parser.add_argument("--run", action="append", required=True,
                        help="CORNER:PREFIX of one timing session's results")
    parser.add_argument("--blocks", type=int, default=4, help="partition copies that must have sinks")
    args = parser.parse_args()

    worst_insertion = 0.0
    worst_skew = 0.0
    worst_flop_skew = 0.0
    misses = []
    for item in args.run:
        corner, prefix = item.split(":", 1)
        summary = require_file(f"{prefix}.slack.txt", "slack summary").read_text()
        if "parasitics read" not in summary.splitlines():
            raise CheckError(f"the clock at {corner} was timed without parasitics")
        sinks = read_sinks(f"{prefix}.clock.tsv")
        groups = {}
        for pin, master, early, late in sinks:
            groups.setdefault(group_of(pin, master), []).append((late, pin))
        expected = [f"u_pipe{index}" for index in range(args.blocks)] + ["top"]
        absent = [name for name in expected if name not in groups]
        if absent:
            raise CheckError(f"no clock sinks in {', '.join(absent)} at {corner}")

        print(f"{corner}: {'group':<8} {'sinks':>7} {'min ps':>8} {'max ps':>8}")
        for name in sorted(groups):
            times = [late for late, _ in groups[name]]
            print(f"{corner}: {name:<8} {len(times):>7} {min(times):>8.1f} {max(times):>8.1f}")
        latest = max(late for _, _, _, late in sinks)
        earliest = min(late for _, _, _, late in sinks)
        late_pin = max(sinks, key=lambda sink: sink[3])[0]
        early_pin = min(sinks, key=lambda sink: sink[3])[0]
        skew = latest - earliest
        flops = [late for pin, master, _, late in sinks if group_of(pin, master) != "sram"]
        flop_skew = max(flops) - min(flops)
        print(f"{corner}: insertion {latest:.1f} ps at {late_pin}, earliest {earliest:.1f} ps at {early_pin}, "
              f"skew {skew:.1f} ps over {len(sinks)} sinks, {flop_skew:.1f} ps over the flip-flops alone")
        if latest > MAX_INSERTION_PS:
            misses.append(f"insertion {latest:.1f} ps at {corner}")
        if skew > MAX_SKEW_PS:
            misses.append(f"skew {skew:.1f} ps at {corner}")
        worst_insertion = max(worst_insertion, latest)
        worst_skew = max(worst_skew, skew)
        worst_flop_skew = max(worst_flop_skew, flop_skew)

    figure("clock_insertion_ps", f"{worst_insertion:.1f}")
    figure("clock_skew_ps", f"{worst_skew:.1f}")
    figure("clock_skew_flops_ps", f"{worst_flop_skew:.1f}")
    return verdict(CHECK, not misses, ("; ".join(misses) + f" (caps {MAX_INSERTION_PS:.0f} and "
                   f"{MAX_SKEW_PS:.0f} ps)") if misses else
                   f"insertion within {MAX_INSERTION_PS:.0f} ps and skew within {MAX_SKEW_PS:.0f} ps")


if __name__ == "__main__":
    main_wrapper(CHECK, body)
