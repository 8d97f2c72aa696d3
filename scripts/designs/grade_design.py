#!/usr/bin/env python3
# =============================================================================
# grade_design.py   Design description of a speed grade
# =============================================================================
"""Writes a copy of a design description whose core clock runs at the
period of a speed grade's limits, so that the bench and its figures run at
that grade."""

import argparse
import json
import pathlib
import sys
import tomllib


def grade_period(limits_path, clock):
    limits = tomllib.loads(pathlib.Path(limits_path).read_text())
    periods = [entry["period_ns"] for entry in limits.get("timing", {}).get("clock", [])
               if entry.get("name") == clock and "func" in entry.get("modes", ["func"])]
    if len(periods) != 1:
        sys.exit(f"grade_design: {limits_path} gives {len(periods)} functional periods for {clock}")
    return periods[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    period = grade_period(args.limits, args.clock)
    clocks = [entry for entry in design["clocks"] if entry["port"] == args.clock]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {args.design} has no clock {args.clock}")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"GRADE_DESIGN {out} {args.clock} {period} ns")


if __name__ == "__main__":
    main()
