#!/usr/bin/env python3
# =============================================================================
# mode_slack.py   Worst setup and hold slack of each level and mode
# =============================================================================

# Reads the slack items of the sign-off command's report of each level and
# the project's flat timing, and writes the worst setup and hold slack of
# each mode over every corner and path kind (register, output), in ps. An
# item or line that it cannot read fails the run.

import argparse
import json
import pathlib
import re
import sys

ITEM = re.compile(r"^(setup|hold|output_setup|output_hold)/([^/]+)/([^/]+)$")
VALUE = re.compile(r"^(-?[\d.]+) ns\b")


def level_slack(report):
    checks = json.loads(pathlib.Path(report).read_text()).get("checks", {})
    if "slack" not in checks:
        raise ValueError(f"{report}: no slack check")
    worst = {}
    for item in checks["slack"].get("items", []):
        match = ITEM.match(item.get("name", ""))
        if not match:
            continue
        kind, mode, _ = match.groups()
        value = VALUE.match(item.get("text", ""))
        if not value:
            raise ValueError(f"{report}: unread item {item.get('name')}: {item.get('text')}")
        side = "setup" if kind.endswith("setup") else "hold"
        slack = float(value.group(1)) * 1000.0
        key = (mode, side)
        worst[key] = min(worst.get(key, slack), slack)
    if not worst:
        raise ValueError(f"{report}: no setup or hold items")
    return worst


def flat_slack(folder):
    worst = {}
    files = sorted(pathlib.Path(folder).glob("*.slack.txt"))
    if not files:
        raise ValueError(f"{folder}: no flat slack files")
    for path in files:
        mode = path.name.split("_")[0]
        values = {}
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) != 2:
                raise ValueError(f"{path}: unparsed line {line}")
            values[words[0]] = words[1]
        for side in ("setup", "hold"):
            slack = float(values[f"{side}_wns_ps"])
            worst[(mode, side)] = min(worst.get((mode, side), slack), slack)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold slack of each level and mode")
    parser.add_argument("--report", action="append", default=[], help="LEVEL=report.json of a sign-off run")
    parser.add_argument("--flat", help="folder of the project's flat timing")
    args = parser.parse_args()
    try:
        tables = [(level, level_slack(path)) for level, path in (item.split("=", 1) for item in args.report)]
        if args.flat:
            tables.append(("flat", flat_slack(args.flat)))
    except (OSError, ValueError, KeyError) as error:
        print(f"MODE_SLACK FAIL {error}")
        return 1
    print(f"{'level':10s} {'mode':8s} {'setup_ps':>9s} {'hold_ps':>9s}")
    for level, worst in tables:
        for mode in sorted({mode for mode, _ in worst}):
            print(f"{level:10s} {mode:8s} {worst.get((mode, 'setup'), float('nan')):9.1f} "
                  f"{worst.get((mode, 'hold'), float('nan')):9.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
