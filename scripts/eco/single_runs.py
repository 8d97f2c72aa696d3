#!/usr/bin/env python3
# =============================================================================
# single_runs.py   Bench runs of a design description, one test each
# =============================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Replaces a design description's bench runs by one run "
                                     "for each named test, with seeds counted up from --seed.")
    parser.add_argument("design")
    parser.add_argument("tests", nargs="+", help="TEST or TEST=PATTERN; the pattern is ignored here")
    parser.add_argument("--seed", type=int, default=13)
    args = parser.parse_args()
    with open(args.design) as handle:
        design = json.load(handle)
    design["bench"]["plusargs"] = [f"+test={test.split('=')[0]} +seed={args.seed + index}"
                                   for index, test in enumerate(args.tests)]
    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"{args.design}: {len(args.tests)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
