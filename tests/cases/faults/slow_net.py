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


def path_pins(report):
    """Instance and pin of every point of the first path's data, after the launch clock."""
    pins = []
    for line in pathlib.Path(report).read_text().splitlines():
        if line.strip().endswith("data arrival time"):
            break
        match = re.search(r"\s[\^v]\s(\S+)/(\w+)\s\(", line)
        if match:
            pins.append(match.groups())
    if not pins:
        sys.exit(f"slow_net: no path in {report}")
    launch = next((k for k, (_, pin) in enumerate(pins) if pin == "CLK"), -1)
    return pins[launch + 1:]


def main():
    parser = argparse.ArgumentParser(description="Scales the parasitics of the net into one instance pin")
    parser.add_argument("spef")
    parser.add_argument("--instance")
    parser.add_argument("--pin")
    parser.add_argument("--worst-path", help="path report whose first endpoint gives instance and pin")
    parser.add_argument("--whole-path", action="store_true",
                        help="with --worst-path, every data net of that path")
    parser.add_argument("--factor", type=float, required=True, help="applied to every resistance and capacitance")
    args = parser.parse_args()
    if args.worst_path:
        targets = path_pins(args.worst_path)
        if not args.whole_path:
            targets = targets[-1:]
    elif args.instance and args.pin:
        targets = [(args.instance, args.pin)]
    else:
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

    # Nets as (first line, last line), and those whose connections hold a pin
    sinks = set()
    for instance, pin in targets:
        if instance not in names:
            sys.exit(f"slow_net: {instance} is not in the name map of {path}")
        sinks.add(f"{names[instance]}:{pin}")
    found = []
    start = None
    for number, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = number
        elif line.startswith("*END") and start is not None:
            if any(entry.startswith("*I ") and entry.split()[1] in sinks for entry in lines[start:number]):
                found.append((start, number))
            start = None
    if not found:
        sys.exit(f"slow_net: no net reaches {targets[-1][0]}/{targets[-1][1]} in {path}")

    for first, last in found:
        section = None
        for number in range(first, last):
            words = lines[number].split()
            if words[0] == "*D_NET":
                lines[number] = f"*D_NET {words[1]} {scaled(words[2], args.factor)}\n"
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif section in ("*CAP", "*RES") and len(words) in (3, 4):
                lines[number] = " ".join(words[:-1] + [scaled(words[-1], args.factor)]) + "\n"

    path.write_text("".join(lines))
    print(f"slow_net: {len(found)} nets of {targets[-1][0]}/{targets[-1][1]}'s path "
          f"scaled by {args.factor:g} in {path}")


if __name__ == "__main__":
    main()
