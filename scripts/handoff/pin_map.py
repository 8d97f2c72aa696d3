#!/usr/bin/env python3
# ==============================================================================
# pin_map.py   Pin map of a level from its final DEF
# ==============================================================================

import argparse
import csv
import re
import sys
from collections import Counter, OrderedDict
from pathlib import Path

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
LAYER = re.compile(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
DIRECTION = re.compile(r"\+\s*DIRECTION\s+(\w+)")
USE = re.compile(r"\+\s*USE\s+(\w+)")


class DefError(Exception):
    pass


# ------------------------------------------------------------------------------
# DEF reader
# ------------------------------------------------------------------------------

def read_pins(path):
    units = None
    die = None
    pins = []
    in_pins = False
    current = None
    with open(path, errors="replace") as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                start = PIN_START.match(line)
                if start:
                    current = {"name": start.group(1), "direction": "", "use": "SIGNAL", "shapes": [],
                               "origin": None}
                    pins.append(current)
                    line = start.group(3)
                if current is None:
                    continue
                if DIRECTION.search(line):
                    current["direction"] = DIRECTION.search(line).group(1)
                if USE.search(line):
                    current["use"] = USE.search(line).group(1)
                for shape in LAYER.finditer(line):
                    current["shapes"].append((shape.group(1), *(int(shape.group(i)) for i in range(2, 6))))
                placed = PLACED.search(line)
                if placed:
                    if placed.group(3) != "N":
                        raise DefError(f"{path}: pin {current['name']} is placed {placed.group(3)}, not N")
                    current["origin"] = (int(placed.group(1)), int(placed.group(2)))
    if units is None or die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA")
    if not pins:
        raise DefError(f"{path}: no PINS section")
    return units, die, pins


def side_of(x, y, die):
    left, bottom, right, top = die
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    return min(distances, key=distances.get)


def signal_rows(units, die, pins):
    rows = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["origin"] is None or len(pin["shapes"]) != 1:
            raise DefError(f"pin {pin['name']} has {len(pin['shapes'])} shapes and no single placement")
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        x = pin["origin"][0] + (x1 + x2) / 2
        y = pin["origin"][1] + (y1 + y2) / 2
        rows.append({"pin": pin["name"], "direction": pin["direction"].lower(), "layer": layer,
                     "side": side_of(x, y, die), "x_um": x / units, "y_um": y / units,
                     "width_um": (x2 - x1) / units, "height_um": (y2 - y1) / units})
    return rows


# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

def pitch_text(positions):
    steps = Counter(round(b - a, 3) for a, b in zip(positions, positions[1:]))
    if not steps:
        return ""
    usual = steps.most_common(1)[0][0]
    widest = max(steps)
    return f"{usual:.3f}" if widest == usual else f"{usual:.3f}, gaps to {widest:.3f}"


def group_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def signal_groups(rows):
    groups = OrderedDict()
    for row in sorted(rows, key=lambda row: (row["side"], row["x_um"], row["y_um"])):
        groups.setdefault(group_name(row["pin"]), []).append(row)
    table = []
    for name, members in sorted(groups.items(), key=lambda item: (item[1][0]["side"], item[1][0]["x_um"],
                                                                  item[1][0]["y_um"])):
        sides = sorted({member["side"] for member in members})
        layers = sorted({member["layer"] for member in members})
        along = "x_um" if sides[0] in ("north", "south") else "y_um"
        positions = sorted(member[along] for member in members)
        widths = sorted({member["width_um" if along == "x_um" else "height_um"] for member in members})
        table.append({"pins": name + (f"[{len(members) - 1}:0]" if len(members) > 1 else ""),
                      "count": len(members), "direction": members[0]["direction"],
                      "side": "/".join(sides), "layer": "/".join(layers),
                      "along": "x" if along == "x_um" else "y",
                      "from_um": f"{positions[0]:.3f}", "to_um": f"{positions[-1]:.3f}",
                      "pitch_um": pitch_text(positions), "width_um": "/".join(f"{w:.3f}" for w in widths)})
    return table


def supply_groups(units, pins):
    table = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        origin = pin["origin"] or (0, 0)
        by_layer = OrderedDict()
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            by_layer.setdefault(layer, []).append((origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2))
        for layer, shapes in by_layer.items():
            vertical = all(y2 - y1 > x2 - x1 for x1, y1, x2, y2 in shapes)
            centres = sorted(((x1 + x2) / 2 if vertical else (y1 + y2) / 2) / units for x1, y1, x2, y2 in shapes)
            widths = sorted({round(((x2 - x1) if vertical else (y2 - y1)) / units, 3) for x1, y1, x2, y2 in shapes})
            table.append({"pins": pin["name"], "count": len(shapes), "direction": pin["use"].lower(),
                          "side": "over the die", "layer": layer, "along": "x" if vertical else "y",
                          "from_um": f"{centres[0]:.3f}", "to_um": f"{centres[-1]:.3f}",
                          "pitch_um": pitch_text(centres), "width_um": "/".join(f"{width:.3f}" for width in widths)})
    return table


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def write_csv(path, fields, rows, header):
    with open(path, "w", newline="") as handle:
        handle.write(header)
        writer = csv.DictWriter(handle, fieldnames=fields, extrasaction="ignore", lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.3f}" if isinstance(value, float) else value)
                             for key, value in row.items()})


def main():
    parser = argparse.ArgumentParser(description="Writes the pin map of a final DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins", required=True, help="CSV of every signal pin")
    parser.add_argument("--groups", required=True, help="CSV of pin groups and supply stripes")
    parser.add_argument("--source", required=True, help="run and commit named in the files' first line")
    args = parser.parse_args()

    try:
        units, die, pins = read_pins(args.def_file)
        rows = signal_rows(units, die, pins)
    except (DefError, OSError) as error:
        print(f"pin_map: {error}", file=sys.stderr)
        return 2

    for path in (args.pins, args.groups):
        Path(path).parent.mkdir(parents=True, exist_ok=True)
    header = f"# Generated by scripts/handoff/pin_map.py from {args.def_file} of {args.source}\n"
    write_csv(args.pins, ["pin", "direction", "layer", "side", "x_um", "y_um", "width_um", "height_um"],
              rows, header)
    groups = signal_groups(rows) + supply_groups(units, pins)
    write_csv(args.groups, ["pins", "count", "direction", "side", "layer", "along", "from_um", "to_um",
                            "pitch_um", "width_um"], groups, "")
    counts = {}
    for row in rows:
        counts[row["side"]] = counts.get(row["side"], 0) + 1
    print(f"PIN_MAP {Path(args.def_file).name}: {len(rows)} signal pins "
          + ", ".join(f"{side} {count}" for side, count in sorted(counts.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
