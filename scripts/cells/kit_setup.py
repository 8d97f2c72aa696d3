#!/usr/bin/env python3
# ==============================================================================
# kit_setup.py   Approved cell list from the installed kit
# ==============================================================================

import argparse
import gzip
import itertools
import multiprocessing
import re
import struct
import sys
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
LOGIC_FLAVOURS = ("LVT", "RVT", "SLVT")
CORNERS = ("SS", "TT", "FF")
MAX_AND_OR_INPUTS = 6

LIBERTY_NAME = re.compile(
    r"^asap7sc7p5t_(?P<family>[A-Z0-9]+)_(?P<flavour>LVT|RVT|SLVT|SRAM)_"
    r"(?P<corner>SS|TT|FF)_nldm_(?P<date>[0-9A-Z]+)\.lib(\.gz)?$")
CELL_NAME = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<suffix>L|R|SL|SRAM)$")
DRIVE = re.compile(r"x(?P<whole>\d*)(?:p(?P<fraction>\d+))?[A-Za-z]*$")


class KitError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------

def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


GROUP_OPEN = re.compile(r"^(\w+)\s*\(([^)]*)\)\s*\{(.*)$")
ATTRIBUTE = re.compile(r"^(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;?\s*$")


def read_liberty(path):
    """Cells of one Liberty file, with the facts that the rules need."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group(0).count("\n"), text, flags=re.S)

    cells = {}
    depth = 0
    cell = None
    pin = None
    lines = iter(enumerate(text.splitlines(), 1))
    for number, line in lines:
        while line.rstrip().endswith("\\"):
            line = line.rstrip()[:-1] + " " + next(lines, (number, ""))[1]
        line = line.strip()
        if not line or line[0] == '"' or line[0].isdigit():
            continue
        opened = GROUP_OPEN.match(line)
        if opened:
            kind, argument = opened.group(1), opened.group(2).strip().strip('"')
            depth += 1
            if kind == "cell" and depth == 2:
                if argument in cells:
                    raise KitError(f"{path}:{number}: cell {argument} defined twice")
                cell = {"name": argument, "pins": {}, "state": set(), "area": None,
                        "clock_gate": None, "dont_use": False}
                cells[argument] = cell
            elif cell is not None and depth == 3:
                pin = None
                if kind in ("pin", "bus", "bundle"):
                    pin = {"direction": None, "function": None, "clock": False}
                    cell["pins"][argument] = pin
                elif kind in ("ff", "ff_bank", "latch", "latch_bank", "statetable"):
                    cell["state"].add(kind)
            depth -= opened.group(3).count("}")
            continue
        if line[0] == "}":
            if line.strip("} ;"):
                raise KitError(f"{path}:{number}: unreadable line")
            depth -= line.count("}")
            if depth < 0:
                raise KitError(f"{path}:{number}: unbalanced braces")
            if depth < 2:
                cell = None
            if depth < 3:
                pin = None
            continue
        if "{" in line or "}" in line:
            raise KitError(f"{path}:{number}: unreadable line")
        attribute = ATTRIBUTE.match(line)
        if not attribute or cell is None:
            continue
        name, value = attribute.group(1), attribute.group(2).strip().strip('"')
        if depth == 2:
            if name == "area":
                cell["area"] = float(value)
            elif name == "clock_gating_integrated_cell":
                cell["clock_gate"] = value
            elif name == "dont_use":
                cell["dont_use"] = value.lower() == "true"
        elif depth == 3 and pin is not None:
            if name == "direction":
                pin["direction"] = value
            elif name == "function":
                pin["function"] = value
            elif name == "clock":
                pin["clock"] = value.lower() == "true"
    if depth != 0:
        raise KitError(f"{path}: file ends inside a group")
    return cells


# ------------------------------------------------------------------------------
# Boolean functions
# ------------------------------------------------------------------------------

def parse_function(text):
    """Liberty function text to a Python callable over a dict of inputs."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&|+^~]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = term()
        while peek() in ("+", "|"):
            take()
            right = term()
            node = ("or", node, right)
        return node

    def term():
        node = factor()
        while True:
            if peek() in ("*", "&"):
                take()
                node = ("and", node, factor())
            elif peek() == "^":
                take()
                node = ("xor", node, factor())
            elif peek() is not None and peek() not in ("+", "|", ")"):
                node = ("and", node, factor())
            else:
                return node

    def factor():
        word = take()
        if word in ("!", "~"):
            node = ("not", factor())
        elif word == "(":
            node = expression()
            if take() != ")":
                raise KitError(f"unbalanced function {text!r}")
        elif word in ("0", "1"):
            node = ("const", word == "1")
        elif re.match(r"[A-Za-z_]", word):
            node = ("var", word)
        else:
            raise KitError(f"unreadable function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = expression()
    if peek() is not None:
        raise KitError(f"unreadable function {text!r}")

    def evaluate(node, values):
        kind = node[0]
        if kind == "var":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return not evaluate(node[1], values)
        left = evaluate(node[1], values)
        right = evaluate(node[2], values)
        if kind == "and":
            return left and right
        if kind == "or":
            return left or right
        return left != right

    return lambda values: evaluate(tree, values)


def is_and_or_gate(function, inputs):
    # Such a gate is unate in every input, and neither it nor its complement
    # is a single AND or OR of literals. XOR forms are binate.
    evaluate = parse_function(function)
    table = {}
    for bits in itertools.product((False, True), repeat=len(inputs)):
        table[bits] = evaluate(dict(zip(inputs, bits)))

    for index in range(len(inputs)):
        rises = falls = False
        for bits, value in table.items():
            if bits[index]:
                continue
            flipped = bits[:index] + (True,) + bits[index + 1:]
            if table[flipped] and not value:
                rises = True
            if value and not table[flipped]:
                falls = True
        if rises and falls:
            return False

    def single_gate(values):
        ones = sum(values.values())
        return ones == 1 or ones == len(values) - 1 or ones in (0, len(values))

    complement = {bits: not value for bits, value in table.items()}
    return not (single_gate(table) or single_gate(complement))


# ------------------------------------------------------------------------------
# LEF and GDS readers
# ------------------------------------------------------------------------------

def read_lef_macros(path):
    """Class and size of each LEF macro."""
    macros = {}
    macro = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            macro = words[1]
            macros[macro] = {"class": None, "size": None}
        elif macro and words[0] == "CLASS" and macros[macro]["class"] is None:
            macros[macro]["class"] = " ".join(words[1:])
        elif macro and words[0] == "SIZE" and len(words) >= 4:
            macros[macro]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None
    return macros


def read_gds_structures(path):
    data = path.read_bytes()
    names = set()
    position = 0
    while position + 4 <= len(data):
        length, record, _ = struct.unpack(">HBB", data[position:position + 4])
        if length < 4:
            break
        if record == 0x06:
            names.add(data[position + 4:position + length].rstrip(b"\0").decode())
        position += length
    return names


# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------

def drive_strength(name):
    base = CELL_NAME.match(name).group("base")
    match = DRIVE.search(base)
    if not match or (not match.group("whole") and not match.group("fraction")):
        raise KitError(f"{name}: no drive strength in the name")
    whole = int(match.group("whole") or 0)
    fraction = match.group("fraction")
    return whole + (int(fraction) / 10 ** len(fraction) if fraction else 0.0)


def sequential_kind(cell):
    if cell["clock_gate"]:
        return "clock_gate"
    if cell["state"] & {"latch", "latch_bank"}:
        return "latch"
    if cell["state"] & {"ff", "ff_bank"}:
        return "flip_flop"
    if "statetable" in cell["state"]:
        return "latch"
    return None


def yield_rules(name, flavour, cell):
    """Rules of the approved list that remove this cell, with details."""
    rules = []
    drive = drive_strength(name)
    below_unit = drive < 1.0
    if below_unit != ("xp" in CELL_NAME.match(name).group("base")):
        raise KitError(f"{name}: drive {drive} disagrees with the name")
    if below_unit:
        rules.append(("below_unit_drive", f"drive {drive:g}"))

    inputs = sorted(pin for pin, facts in cell["pins"].items() if facts["direction"] == "input")
    outputs = [facts for facts in cell["pins"].values() if facts["direction"] == "output"]
    kind = sequential_kind(cell)
    if kind is None and len(outputs) == 1 and outputs[0]["function"] and len(inputs) > 2:
        if is_and_or_gate(outputs[0]["function"], inputs):
            if len(inputs) > MAX_AND_OR_INPUTS:
                rules.append(("and_or_over_six_inputs", f"{len(inputs)} inputs"))

    if kind == "latch":
        rules.append(("latch", "level-sensitive storage"))
    if kind and flavour == "SLVT":
        rules.append(("slvt_sequential", kind.replace("_", " ")))
    return rules


# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

def find_liberty(platform):
    groups = {}
    for path in sorted((platform / "lib" / "NLDM").iterdir()):
        match = LIBERTY_NAME.match(path.name)
        if match:
            key = (match.group("family"), match.group("flavour"), match.group("corner"))
            groups.setdefault(key, []).append(path)
    if not groups:
        raise KitError(f"no Liberty files under {platform}/lib/NLDM")
    return groups


def derive(platform, macros, jobs):
    notes = []
    liberty = {}
    library_files = {}
    groups = sorted(find_liberty(platform).items())
    paths = [path for _, group in groups for path in group]
    with multiprocessing.Pool(jobs) as pool:
        contents = dict(zip(paths, pool.map(read_liberty, paths)))
    for (family, flavour, corner), paths in groups:
        chosen = paths[0]
        cells = contents[chosen]
        for other in paths[1:]:
            if set(contents[other]) != set(cells):
                raise KitError(f"{chosen.name} and {other.name} hold different cells")
            notes.append(f"duplicate view {other.name} holds the cells of {chosen.name}; "
                         f"the first is used")
        library_files[(family, flavour, corner)] = chosen
        for name, cell in cells.items():
            if not CELL_NAME.match(name):
                raise KitError(f"{chosen.name}: cell {name} has no flavour suffix")
            liberty.setdefault(name, {})[corner] = (family, flavour, cell)

    lef_macros = {}
    lef_files = {}
    for suffix, flavour in FLAVOURS.items():
        path = platform / "lef" / f"asap7sc7p5t_28_{suffix}_1x_220121a.lef"
        if not path.exists():
            raise KitError(f"missing cell LEF {path}")
        lef_files[flavour] = path
        lef_macros.update(read_lef_macros(path))
    for path in sorted((platform / "lef").glob("asap7sc7p5t_*.lef")):
        for macro, facts in read_lef_macros(path).items():
            lef_macros.setdefault(macro, facts)

    gds_files = {}
    layouts = set()
    for suffix, flavour in FLAVOURS.items():
        path = platform / "gds" / f"asap7sc7p5t_28_{suffix}_220121a.gds"
        if not path.exists():
            raise KitError(f"missing cell GDS {path}")
        gds_files[flavour] = path
        layouts |= read_gds_structures(path)

    approved, removed, exempt = [], [], []
    table = []
    for name, views in sorted(liberty.items()):
        family, flavour, cell = views.get("SS") or next(iter(views.values()))
        missing = [corner for corner in CORNERS if corner not in views]
        if missing:
            raise KitError(f"{name}: no Liberty at {', '.join(missing)}")
        for corner in CORNERS:
            pins = {pin: facts["direction"] for pin, facts in views[corner][2]["pins"].items()}
            if pins != {pin: facts["direction"] for pin, facts in cell["pins"].items()}:
                raise KitError(f"{name}: pins differ between SS and {corner}")

        kind = sequential_kind(cell) or "logic"
        if flavour not in LOGIC_FLAVOURS:
            rules = [("sram_flavour", "outside the logic flavours")]
        elif name not in lef_macros or name not in layouts:
            rules = [("no_layout", "no LEF macro" if name not in lef_macros else "no GDS cell")]
        elif cell["dont_use"]:
            rules = [("liberty_dont_use", "marked by the kit")]
        else:
            rules = yield_rules(name, flavour, cell)
        if rules:
            rule_names = ",".join(rule for rule, _ in rules)
            removed.append((name, flavour, rule_names, "; ".join(detail for _, detail in rules)))
            table.append((name, flavour, kind, cell["area"], "removed", rule_names))
        else:
            approved.append(name)
            table.append((name, flavour, kind, cell["area"], "approved", "-"))

    for name, facts in sorted(lef_macros.items()):
        if name in liberty:
            continue
        kind = {"CORE SPACER": "filler", "CORE WELLTAP": "tap"}.get(facts["class"])
        if kind:
            exempt.append((name, facts["class"]))
            width, height = facts["size"]
            table.append((name, flavour_of(name), kind, width * height, "exempt", "-"))

    macro_views = {}
    for macro in macros:
        lef = platform / "lef" / f"{macro}.lef"
        lib = platform / "lib" / "NLDM" / f"{macro}.lib"
        for path in (lef, lib):
            if not path.exists():
                raise KitError(f"macro {macro}: missing {path}")
        facts = read_lef_macros(lef).get(macro)
        if facts is None or facts["size"] is None:
            raise KitError(f"macro {macro}: {lef.name} has no MACRO {macro} with a size")
        macro_views[macro] = (lef, lib)
        width, height = facts["size"]
        table.append((macro, "-", "macro", width * height, "macro", "-"))

    return {
        "approved": approved, "removed": removed, "exempt": exempt, "notes": notes, "table": table,
        "library_files": library_files, "cells_of": contents, "lef_files": lef_files, "gds_files": gds_files,
        "tech_lef": platform / "lef" / "asap7_tech_1x_201209.lef", "macros": macro_views,
    }


def flavour_of(name):
    return FLAVOURS[CELL_NAME.match(name).group("suffix")]


def write_outputs(kit, out):
    out.mkdir(parents=True, exist_ok=True)

    (out / "approved.txt").write_text("".join(f"{name}\n" for name in kit["approved"]))

    lines = ["cell\tflavour\trules\tdetail\n"]
    lines += [f"{name}\t{flavour}\t{rules}\t{detail}\n" for name, flavour, rules, detail in kit["removed"]]
    (out / "removed.tsv").write_text("".join(lines))

    (out / "exempt.txt").write_text("".join(f"{name}\n" for name, _ in kit["exempt"]))

    lines = ["cell\tflavour\tkind\tarea_um2\tstatus\trules\n"]
    lines += [f"{name}\t{flavour}\t{kind}\t{area:.6f}\t{status}\t{rules}\n"
              for name, flavour, kind, area, status, rules in kit["table"]]
    (out / "cells.tsv").write_text("".join(lines))

    logic_removed = [name for name, flavour, _, _ in kit["removed"] if flavour in LOGIC_FLAVOURS]
    (out / "dont_use.txt").write_text("".join(f"{name}\n" for name in logic_removed))

    approved = set(kit["approved"])
    logic_files = {key: path for key, path in kit["library_files"].items()
                   if key[1] in LOGIC_FLAVOURS and approved & set(kit["cells_of"][path])}
    for corner, role in zip(CORNERS, ("slow", "typical", "fast")):
        files = [str(path) for (family, vt, cor), path in sorted(logic_files.items()) if cor == corner]
        (out / f"{role}_lib.txt").write_text("".join(f"{path}\n" for path in files))
    (out / "cells_lef.txt").write_text("".join(f"{kit['lef_files'][flavour]}\n" for flavour in LOGIC_FLAVOURS))

    counts = {}
    for name, flavour, rules, _ in kit["removed"]:
        for rule in rules.split(","):
            counts[(rule, flavour)] = counts.get((rule, flavour), 0) + 1
    approved_by_flavour = {}
    for name in kit["approved"]:
        approved_by_flavour[flavour_of(name)] = approved_by_flavour.get(flavour_of(name), 0) + 1

    with open(out / "report.txt", "w") as report:
        report.write(f"APPROVED {len(kit['approved'])}\n")
        report.write(f"REMOVED {len(kit['removed'])}\n")
        report.write(f"EXEMPT {len(kit['exempt'])}\n\n")
        report.write(f"{'flavour':<8} {'approved':>8}\n")
        for flavour in LOGIC_FLAVOURS:
            report.write(f"{flavour:<8} {approved_by_flavour.get(flavour, 0):>8}\n")
        report.write(f"\n{'rule':<24} {'flavour':<8} {'cells':>6}\n")
        for (rule, flavour), count in sorted(counts.items()):
            report.write(f"{rule:<24} {flavour:<8} {count:>6}\n")
        if kit["notes"]:
            report.write("\n")
            report.write("".join(f"note: {note}\n" for note in kit["notes"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    try:
        kit = derive(args.platform, args.macro, args.jobs)
    except KitError as error:
        print(f"kit_setup: {error}", file=sys.stderr)
        return 2
    if not kit["approved"]:
        print("kit_setup: no cell is left on the approved list", file=sys.stderr)
        return 2
    write_outputs(kit, args.out)
    print((args.out / "report.txt").read_text(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
