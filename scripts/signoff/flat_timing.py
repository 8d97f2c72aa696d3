#!/usr/bin/env python3
# =============================================================================
# flat_timing.py   Setup and hold over both levels, every mode and corner
# =============================================================================

import argparse
import pathlib
import re

from checklib import CheckError, figure, main_wrapper, require_file, verdict

CHECK = "FLAT_TIMING"
KEYS = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")


def read_slack(prefix):
    values = {}
    path = require_file(f"{prefix}.slack.txt", "slack summary")
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split()
        if len(words) != 2:
            raise CheckError(f"unparsed line {number} of {path}: {line}")
        values[words[0]] = words[1]
    for key in KEYS:
        if key not in values:
            raise CheckError(f"no {key} in {path}")
        try:
            values[key] = float(values[key])
        except ValueError:
            raise CheckError(f"{key} of {path} is not a number: {values[key]}")
    return values


def worst_path(report):
    """Start, end and slack of the first path of a report sorted by slack."""
    text = require_file(report, "path report").read_text()
    start = re.search(r"^Startpoint: (\S+)", text, flags=re.M)
    end = re.search(r"^Endpoint: (\S+)", text, flags=re.M)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", text, flags=re.M)
    if not (start and end and slack):
        return "no path"
    return f"{start.group(1)} to {end.group(1)}, slack {slack.group(1)} ps"


def body():
    parser = argparse.ArgumentParser(description="Judges flat timing runs of both levels")
    parser.add_argument("--run", action="append", required=True,
                        help="MODE:CORNER:PREFIX of one timing session's results")
    args = parser.parse_args()

    rows = []
    for item in args.run:
        mode, corner, prefix = item.split(":", 2)
        values = read_slack(prefix)
        if values.get("parasitics") != "read":
            raise CheckError(f"{mode} at {corner} was timed without parasitics")
        rows.append((mode, corner, prefix, values))

    print(f"{'mode':<10} {'corner':<6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}")
    for mode, corner, _, values in rows:
        print(f"{mode:<10} {corner:<6} " + " ".join(f"{values[key]:>{10 if 'wns' in key else 12}.1f}" for key in KEYS))
    misses = []
    for mode, corner, prefix, values in rows:
        for kind in ("setup", "hold"):
            if values[f"{kind}_wns_ps"] < 0:
                misses.append(f"{kind} in {mode} at {corner}")
            print(f"worst {kind} path, {mode} at {corner}: {worst_path(pathlib.Path(f'{prefix}.{kind}.rpt'))}")

    for key in KEYS:
        figure(f"flat_{key}", min(values[key] for _, _, _, values in rows))
    return verdict(CHECK, not misses, "; ".join(f"{miss} fails" for miss in misses) if misses else
                   f"setup and hold met in {len(rows)} mode and corner runs")


if __name__ == "__main__":
    main_wrapper(CHECK, body)
