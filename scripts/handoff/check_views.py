#!/usr/bin/env python3
# ============================================================================
# check_views.py     Corner order of a block's timing views
# ============================================================================
"""Fails unless every delay arc of a block's views is faster at the fast
corner than at the typical one, and faster there than at the slow one.

A view written in a session that has several corners loaded takes the slow
delays into the fast view, which hides hold misses at the level above. Each
arc is compared at its first table entry (zero input slew, least load), where
the corners share their index values.
"""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("fast", "typical", "slow")
DELAY_TYPES = {"rising_edge", "falling_edge", "combinational",
               "min_clock_tree_path", "max_clock_tree_path"}
TABLES = ("cell_rise", "cell_fall")

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}();:,]|[^\s{}();:,"]+', re.S)


class ViewError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty groups
# ----------------------------------------------------------------------------

def parse_groups(text):
    """Returns the top group as (name, args, attributes, children)."""
    tokens = [t for t in TOKEN.findall(text) if not t.startswith("/*")]
    position = 0

    def parse_group(name, args):
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (name, args, attributes, children)
            if token == ";":
                position += 1
                continue
            key = token
            position += 1
            if position >= len(tokens):
                break
            if tokens[position] == ":":
                position += 1
                values = []
                while position < len(tokens) and tokens[position] != ";":
                    values.append(tokens[position])
                    position += 1
                position += 1
                attributes[key] = " ".join(values).strip('"')
            elif tokens[position] == "(":
                position += 1
                group_args = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        group_args.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(parse_group(key, group_args))
                else:
                    attributes.setdefault(key, group_args)
            else:
                raise ViewError(f"unparsed token {key!r} before {tokens[position]!r}")
        raise ViewError(f"group {name} is not closed")

    if len(tokens) < 4 or tokens[0] != "library" or tokens[1] != "(":
        raise ViewError("no library group")
    position = 2
    library_args = []
    while position < len(tokens) and tokens[position] != ")":
        library_args.append(tokens[position].strip('"'))
        position += 1
    if position + 1 >= len(tokens) or tokens[position + 1] != "{":
        raise ViewError("library group has no body")
    position += 2
    return parse_group("library", library_args)


def first_value(table):
    values = table[2].get("values")
    if not values:
        raise ViewError(f"table {table[0]} has no values")
    first = values[0] if isinstance(values, list) else values
    try:
        return float(first.strip('"').split(",")[0])
    except ValueError as error:
        raise ViewError(f"table {table[0]} has an unreadable value {first!r}") from error


def pins(group):
    for child in group[3]:
        if child[0] == "pin":
            yield child
        elif child[0] == "bus":
            yield from pins(child)


def delay_arcs(path):
    """Returns {(pin, related pin, timing type, condition, table): delay}."""
    library = parse_groups(Path(path).read_text())
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, expected one")
    arcs = {}
    for pin in pins(cells[0]):
        for timing in (child for child in pin[3] if child[0] == "timing"):
            timing_type = timing[2].get("timing_type", "combinational")
            if timing_type not in DELAY_TYPES:
                continue
            for table in (child for child in timing[3] if child[0] in TABLES):
                key = (pin[1][0], timing[2].get("related_pin", ""), timing_type,
                       timing[2].get("sdf_cond", ""), table[0])
                if key in arcs:
                    raise ViewError(f"{path}: arc {key} appears twice")
                arcs[key] = first_value(table)
    if not arcs:
        raise ViewError(f"{path}: no delay arcs")
    return arcs


def clock_mean(path):
    match = re.search(r"^mean_ps\s+([-0-9.]+)\s*$", Path(path).read_text(), re.M)
    if not match:
        raise ViewError(f"{path}: no mean_ps line")
    return float(match.group(1))


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def check(views, level):
    failures = []
    arcs = {corner: delay_arcs(views / f"{level}_{corner}.lib") for corner in CORNERS}

    keys = set(arcs["slow"])
    for corner in ("fast", "typical"):
        if set(arcs[corner]) != keys:
            missing = len(keys - set(arcs[corner]))
            extra = len(set(arcs[corner]) - keys)
            failures.append(f"{corner} view: {missing} arcs missing and {extra} extra against the slow view")

    ratios = []
    for key in sorted(keys & set(arcs["fast"]) & set(arcs["typical"])):
        fast, typical, slow = (arcs[corner][key] for corner in CORNERS)
        if not fast < typical < slow:
            failures.append("arc {} {} {} {} {}: fast {:.2f}, typical {:.2f}, slow {:.2f} ps".format(
                *key, fast, typical, slow))
        elif slow > 0:
            ratios.append(fast / slow)

    means = {}
    for corner in CORNERS:
        clock_file = views / f"{level}_{corner}_clock.txt"
        if clock_file.exists():
            means[corner] = clock_mean(clock_file)
    if means:
        if len(means) != len(CORNERS):
            failures.append(f"clock means only for {', '.join(sorted(means))}")
        elif not means["fast"] < means["typical"] < means["slow"]:
            failures.append("clock mean: fast {fast:.2f}, typical {typical:.2f}, slow {slow:.2f} ps".format(**means))

    return len(keys), ratios, means, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views", type=Path, help="folder of LEVEL_CORNER.lib")
    parser.add_argument("level")
    options = parser.parse_args()

    try:
        count, ratios, means, failures = check(options.views, options.level)
    except (ViewError, OSError) as error:
        print(f"views: FAIL {error}")
        return 1

    for failure in failures[:20]:
        print(f"views: {failure}")
    if len(failures) > 20:
        print(f"views: {len(failures) - 20} more")
    if ratios:
        print(f"views: {options.level}, {count} delay arcs, fast/slow {min(ratios):.3f} to {max(ratios):.3f}")
    if means:
        print("views: clock mean fast {fast:.2f}, typical {typical:.2f}, slow {slow:.2f} ps".format(**means)
              if len(means) == 3 else f"views: clock means {means}")
    if failures:
        print(f"views: FAIL {len(failures)} arcs or figures out of corner order")
        return 1
    print("views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
