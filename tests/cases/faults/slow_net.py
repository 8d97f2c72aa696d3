#!/usr/bin/env python3
# =============================================================================
# slow_net.py   Net into one instance pin made slow
# =============================================================================

import argparse
import pathlib
import re
import sys


def scaled(value, factor):
    return f"{float(value) * factor:.6g}"


def worst_endpoint(report):
    """Instance and pin of the first path's data arrival in a path report."""
    pins = []
    for line in pathlib.Path(report).read_text().splitlines():
        if line.strip().endswith("data arrival time"):
            break
        match = re.search(r"\s[\^v]\s(\S+)/(\w+)\s\(", line)
        if match:
            pins.append(match.groups())
    if not pins:
        sys.exit(f"slow_net: no path in {report}")
    return pins[-1]


def main():
    parser = argparse.ArgumentParser(description="Scales the parasitics of the net into one instance pin")
    parser.add_argument("spef")
    parser.add_argument("--instance")
    parser.add_argument("--pin")
    parser.add_argument("--worst-path", help="path report whose first endpoint gives instance and pin")
    parser.add_argument("--factor", type=float, required=True, help="applied to every resistance and capacitance")
    args = parser.parse_args()
    if args.worst_path:
        args.instance, args.pin = worst_endpoint(args.worst_path)
    elif not (args.instance and args.pin):
        sys.exit("slow_net: give --instance and --pin, or --worst-path")

    path = pathlib.Path(args.spef)
    lines = path.read_text().splitlines(keepends=True)
    names = {}
    for line in lines:
        match = re.match(r"^(\*\d+)\s+(\S+)$", line.strip())
        if match:
            names[match.group(2).replace("\\", "")] = match.group(1)
        elif line.startswith("*D_NET"):
            break
    if args.instance not in names:
        sys.exit(f"slow_net: {args.instance} is not in the name map of {path}")
    sink = f"{names[args.instance]}:{args.pin}"

    # Nets as (first line, last line), and the one whose connections hold the pin
    start = None
    found = None
    for number, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = number
        elif line.startswith("*END") and start is not None:
            if any(re.match(rf"^\*I\s+{re.escape(sink)}\s", entry) for entry in lines[start:number]):
                found = (start, number)
                break
            start = None
    if not found:
        sys.exit(f"slow_net: no net reaches {args.instance}/{args.pin} in {path}")

    section = None
    for number in range(*found):
        words = lines[number].split()
        if words[0] == "*D_NET":
            lines[number] = f"*D_NET {words[1]} {scaled(words[2], args.factor)}\n"
        elif words[0] in ("*CONN", "*CAP", "*RES"):
            section = words[0]
        elif section in ("*CAP", "*RES") and len(words) in (3, 4):
            lines[number] = " ".join(words[:-1] + [scaled(words[-1], args.factor)]) + "\n"

    path.write_text("".join(lines))
    print(f"slow_net: net {lines[found[0]].split()[1]} into {args.instance}/{args.pin} "
          f"scaled by {args.factor:g} in {path}")


if __name__ == "__main__":
    main()
