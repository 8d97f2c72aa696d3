#!/usr/bin/env python3
# ==============================================================================
# cell_list_result.py   Cell-list result document from the cell checks
# ==============================================================================

import argparse
import re
import sys
import textwrap
from collections import Counter
from pathlib import Path

# The cell checks' own readers, kept beside them in scripts/cells
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "cells"))
from cellkit import Kit, ReadError, read_instances

SLVT_LIMIT_PCT = 25.0
EXEMPT_KINDS = (("FILLER", "filler"), ("TAPCELL", "tap"), ("DECAP", "decap"))


# ------------------------------------------------------------------------------
# Check outputs
# ------------------------------------------------------------------------------

def read_values(path):
    """KEY VALUE lines and the status counts of one check output."""
    values = {}
    counts = {}
    for line in path.read_text().splitlines():
        status = re.match(r"^\s+(approved|exempt|macro|block|removed|unknown|LVT|RVT|SLVT|SRAM)\s+(\d+)$", line)
        if status:
            counts[status.group(1)] = int(status.group(2))
            continue
        words = line.split(None, 1)
        if len(words) == 2 and words[0].isupper():
            values.setdefault(words[0], words[1].strip())
    return values, counts


def exempt_kinds(source, kit, blocks):
    """Fill, tap and decap instances of a checkpoint, by the kit's cell names."""
    _, leaves = read_instances(source)
    kinds = Counter()
    for _, master in leaves:
        if kit.classify(master, blocks) != "exempt":
            continue
        kind = next((name for prefix, name in EXEMPT_KINDS if master.startswith(prefix)), None)
        if kind is None:
            raise ReadError(f"{source}: exempt master {master} is neither filler, tap nor decap")
        kinds[kind] += 1
    return kinds


def checkpoint_rows(cells_dir, level, kit):
    summary = cells_dir / level / "summary.txt"
    if not summary.exists():
        raise ReadError(f"{summary} is missing; run make check-cells LEVEL={level}")
    names = [line.split()[0] for line in summary.read_text().splitlines()[1:] if line.strip()]
    if not names:
        raise ReadError(f"{summary} lists no checkpoint")
    blocks = {"sfr_pipe"} if level.endswith("sfr_top") else set()
    rows = []
    for name in names:
        cells, counts = read_values(cells_dir / level / f"{name}.cells.txt")
        slvt, _ = read_values(cells_dir / level / f"{name}.slvt.txt")
        for key, values in (("CELL_CHECK", cells), ("SLVT_CHECK", slvt)):
            if key not in values:
                raise ReadError(f"{cells_dir / level / name}: no {key} line")
        kinds = exempt_kinds(cells["FILE"], kit, blocks)
        if sum(kinds.values()) != counts.get("exempt", 0):
            raise ReadError(f"{name}: {sum(kinds.values())} fill, tap and decap instances against "
                            f"{counts.get('exempt', 0)} exempt in the check")
        rows.append({"name": name, "instances": int(cells["INSTANCES"]), "off_list": int(cells["OFF_LIST_COUNT"]),
                     "filler": kinds["filler"], "tap": kinds["tap"], "decap": kinds["decap"],
                     "slvt": float(slvt["SLVT_SHARE_PCT"]), "cell_check": cells["CELL_CHECK"],
                     "slvt_check": slvt["SLVT_CHECK"].split()[0]})
    return rows


# ------------------------------------------------------------------------------
# Document
# ------------------------------------------------------------------------------

def paragraph(text):
    return textwrap.fill(text, width=79, break_on_hyphens=False)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])




def level_section(number, level, rows):
    databases = {row["name"][:-4]: row for row in rows if row["name"].endswith(".odb")}
    shown = []
    def_notes = []
    for row in rows:
        name = row["name"]
        if name.endswith(".def"):
            twin = databases.get(name[:-4])
            if twin and all(twin[key] == row[key] for key in ("instances", "off_list", "filler", "tap", "decap",
                                                                "slvt")):
                continue
            def_notes.append(name)
        shown.append(row)
    body = table(["Checkpoint", "Instances", "Off list", "Filler", "Tap", "Decap", "SLVT %", "Verdict"],
                 [[f"``{row['name']}``", f"{row['instances']:,}", row["off_list"], f"{row['filler']:,}",
                   f"{row['tap']:,}", f"{row['decap']:,}", f"{row['slvt']:.2f}",
                   "pass" if row["cell_check"] == "PASS" and row["slvt_check"] == "PASS" else "FAIL"]
                  for row in shown])
    worst = max(row["slvt"] for row in rows)
    off = sum(row["off_list"] for row in rows)
    found = "none holds an instance" if off == 0 else f"{off} instances are"
    # A metal revision's checkpoints come as REVISION/LEVEL.
    revision, _, name = level.rpartition("/")
    level = f"{name}, metal revision {revision.removeprefix('eco_')}" if revision else name
    title = f"{number}. ``{name}``" + (f", metal revision ``{revision.removeprefix('eco_')}``" if revision else "")
    text = [title, "=" * len(title), "",
            paragraph(f"The checkpoints of ``{level}`` are listed below. Each DEF gave the same figures as the "
                      "database of its stage and is not shown." if not def_notes else
                      f"The checkpoints of ``{level}`` are listed below, DEFs that differ from their database "
                      "among them."),
            "", body, "",
            paragraph(f"Of the {len(rows)} files checked, {found} off the list, and the SLVT share is "
                      f"{worst:.2f}% at most against the specification's {SLVT_LIMIT_PCT:g}%."), ""]
    return text


def document(levels, kit_dir, tests, run, commit):
    report = (kit_dir / "report.txt").read_text().splitlines()
    kit_counts = {line.split()[0]: line.split()[1] for line in report[:3]}
    rule_rows = [line.split() for line in report if re.match(r"^[a-z_]+\s+(LVT|RVT|SLVT|SRAM)\s+\d+$", line)]
    rules = Counter()
    for rule, _, count in rule_rows:
        rules[rule] += int(count)

    lines = [".. " + "=" * 75,
             ".. cell_list_result.rst   Approved cell list at every checkpoint",
             ".. " + "=" * 75, "",
             ".. Generated by scripts/handoff/cell_list_result.py (make cell-list-result). Do not edit.", "",
             "=" * 34, "Visby-SFR cell-list result", "=" * 34, "",
             "1. Result", "=========", "",
             paragraph(f"Every instance of both levels was held to the approved cell list at each checkpoint: "
                       f"the synthesized netlist, the database and DEF of every layout stage, and the final "
                       f"netlist. The figures come from ``make check-cells`` on the layouts of {run}, run with "
                       f"{commit}. A filler, tap or decap instance is exempt and counted "
                       f"apart, and the SLVT share counts standard cells only."), ""]
    total_off = sum(row["off_list"] for _, rows in levels for row in rows)
    over = [row["name"] for _, rows in levels for row in rows if row["slvt_check"] != "PASS"]
    failed = [row["name"] for _, rows in levels for row in rows if row["cell_check"] != "PASS"]
    first = ("No instance is off the list at any checkpoint" if not failed else
             f"{total_off} instances are off the list, in the checkpoints marked FAIL")
    second = (f"every checkpoint is within the SLVT share of {SLVT_LIMIT_PCT:g}%" if not over else
              f"{len(over)} checkpoints exceed the SLVT share of {SLVT_LIMIT_PCT:g}%")
    lines += [paragraph(f"{first}, and {second}."), ""]
    all_pass = not failed and not over

    lines += ["2. Approved list", "================", "",
              paragraph(f"The set-up script derives the list from the installed libraries at every build and "
                        f"only removes cells. It kept {kit_counts.get('APPROVED')} cells, exempted "
                        f"{kit_counts.get('EXEMPT')} fill, tap and decap cells, and removed "
                        f"{kit_counts.get('REMOVED')} by the rules below. The record of each removed cell and its "
                        f"rule is ``cells/removed.tsv`` in the hand-off package."), "",
              table(["Rule", "Cells removed"], [[f"``{rule}``", count] for rule, count in sorted(rules.items())]), ""]

    number = 3
    for level, rows in levels:
        lines += level_section(number, level, rows)
        number += 1

    title = f"{number}. Bad inputs"
    lines += [title, "=" * len(title), "",
              paragraph("``make test-cells`` gives the checks off-list cells in a netlist, a DEF and a database, "
                        "and an SLVT share of 30% in a netlist, and passes only when each check fails with "
                        "exactly the expected findings. It printed the following in the same run::"), ""]
    lines += [f"    {line}" for line in tests]
    lines += [""]
    return "\n".join(lines), all_pass and total_off == 0


def main():
    parser = argparse.ArgumentParser(description="Writes the cell-list result from the cell checks' output.")
    parser.add_argument("--kit", required=True, type=Path)
    parser.add_argument("--cells", required=True, type=Path, help="folder of make check-cells output")
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--tests", required=True, type=Path, help="output of make test-cells")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True, help="commit of the checks, in words")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        kit = Kit(args.kit)
        levels = [(level, checkpoint_rows(args.cells, level, kit)) for level in args.level]
        tests = [line for line in args.tests.read_text().splitlines()
                 if re.match(r"^(netlist|def|odb|slvt): ", line)]
        if [line.split(":")[0] for line in tests] != ["netlist", "def", "odb", "slvt"] or \
                not all(line.endswith("fails as expected") for line in tests):
            raise ReadError(f"{args.tests}: the bad inputs did not each fail as expected")
        text, passed = document(levels, args.kit, tests, args.run, args.commit)
    except (ReadError, OSError, KeyError, ValueError) as error:
        print(f"cell_list_result: {error}", file=sys.stderr)
        print("CELL_LIST_RESULT ERROR")
        return 2
    args.out.write_text(text)
    print(f"CELL_LIST_RESULT {'PASS' if passed else 'FAIL'} written to {args.out}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
