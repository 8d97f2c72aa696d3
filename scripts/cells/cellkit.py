# ==============================================================================
# cellkit.py   Kit cell table and instance readers
# ==============================================================================

import gzip
import re
from pathlib import Path


class ReadError(Exception):
    pass


# ------------------------------------------------------------------------------
# Kit table
# ------------------------------------------------------------------------------

class Kit:
    def __init__(self, kit_dir):
        kit_dir = Path(kit_dir)
        table = kit_dir / "cells.tsv"
        if not table.exists():
            raise ReadError(f"{table} is missing; run the kit set-up first")
        self.cells = {}
        lines = table.read_text().splitlines()
        if not lines or lines[0].split("\t")[:5] != ["cell", "flavour", "kind", "area_um2", "status"]:
            raise ReadError(f"{table}: unexpected header")
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != 6:
                raise ReadError(f"{table}:{number}: expected six fields")
            name, flavour, kind, area, status, rules = fields
            self.cells[name] = {"flavour": flavour, "kind": kind, "area": float(area),
                                "status": status, "rules": rules}
        approved = {line.strip() for line in (kit_dir / "approved.txt").read_text().splitlines() if line.strip()}
        listed = {name for name, cell in self.cells.items() if cell["status"] == "approved"}
        if approved != listed:
            raise ReadError(f"{kit_dir}: approved.txt and cells.tsv disagree")

    def classify(self, master, blocks):
        """approved, exempt, macro, block, removed or unknown."""
        if master in blocks:
            return "block"
        cell = self.cells.get(master)
        if cell is None:
            return "unknown"
        return cell["status"]


# ------------------------------------------------------------------------------
# Instance readers
# ------------------------------------------------------------------------------

def open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\"(?:\\.|[^\"\\])*\"|\\\S+|[A-Za-z_][\w$]*|\d[\w']*|'[\w]+|.",
    re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor",
                "supply0", "supply1", "assign", "parameter", "localparam", "defparam",
                "genvar", "integer", "real", "time", "timescale", "specparam"}


def verilog_tokens(text):
    for match in VERILOG_TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("//") or token.startswith("/*") or token.startswith("(*"):
            continue
        yield token


def skip_balanced(tokens, index, opening="(", closing=")"):
    """Index after the group that opens at tokens[index]."""
    depth = 0
    while index < len(tokens):
        if tokens[index] == opening:
            depth += 1
        elif tokens[index] == closing:
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ReadError("unbalanced parentheses")


def read_verilog(path):
    """Modules of a structural netlist: name -> list of (instance, master)."""
    with open_text(path) as handle:
        tokens = list(verilog_tokens(handle.read()))
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            if tokens[index].startswith("`"):
                index += 1
                continue
            raise ReadError(f"{path}: unexpected '{tokens[index]}' outside a module")
        name = tokens[index + 1]
        index += 2
        while tokens[index] != ";":
            index = skip_balanced(tokens, index) if tokens[index] == "(" else index + 1
        index += 1
        instances = []
        while tokens[index] != "endmodule":
            word = tokens[index]
            if word in DECLARATIONS:
                while tokens[index] != ";":
                    index += 1
                index += 1
                continue
            if word in ("always", "initial", "function", "task", "generate", "begin"):
                raise ReadError(f"{path}: module {name} is not structural ('{word}')")
            master = word
            index += 1
            if tokens[index] == "#":
                index = skip_balanced(tokens, index + 1)
            while True:
                instance = tokens[index]
                index += 1
                if tokens[index] == "[":
                    index = skip_balanced(tokens, index, "[", "]")
                if tokens[index] != "(":
                    raise ReadError(f"{path}: module {name}: instance {instance} has no connections")
                index = skip_balanced(tokens, index)
                instances.append((instance.lstrip("\\"), master))
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ";":
                    raise ReadError(f"{path}: module {name}: ';' expected after {instance}")
                index += 1
                break
        modules[name] = instances
        index += 1
    if not modules:
        raise ReadError(f"{path}: no module")
    return modules


def flatten(modules, top=None):
    """Leaf instances under the top module, with hierarchical names."""
    if top is None:
        used = {master for instances in modules.values() for _, master in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise ReadError(f"cannot tell the top module among {', '.join(sorted(tops)) or 'none'}")
        top = tops[0]
    if top not in modules:
        raise ReadError(f"no module {top}")
    leaves = []

    def walk(module, prefix, depth):
        if depth > 64:
            raise ReadError("hierarchy deeper than 64 levels")
        for instance, master in modules[module]:
            if master in modules:
                walk(master, f"{prefix}{instance}/", depth + 1)
            else:
                leaves.append((prefix + instance, master))

    walk(top, "", 0)
    return top, leaves


def read_def(path):
    """Components of a DEF file as (instance, master)."""
    leaves = []
    design = None
    inside = False
    statement = []
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif words[0] == "COMPONENTS":
                    inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                inside = False
                break
            statement.extend(words)
            if statement and statement[-1] == ";":
                if statement[0] != "-" or len(statement) < 3:
                    raise ReadError(f"{path}: unreadable component {' '.join(statement)[:80]}")
                leaves.append((statement[1].replace("\\", ""), statement[2]))
                statement = []
    if inside or design is None:
        raise ReadError(f"{path}: no complete COMPONENTS section")
    return design, leaves


def read_masters(path):
    """Instance and master pairs written from a database, one pair a line."""
    leaves = []
    design = None
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if number == 1:
                if not line.startswith("design\t"):
                    raise ReadError(f"{path}: first line must name the design")
                design = line.split("\t", 1)[1]
                continue
            fields = line.split("\t")
            if len(fields) != 2:
                raise ReadError(f"{path}:{number}: expected instance and master")
            leaves.append((fields[0], fields[1]))
    if design is None:
        raise ReadError(f"{path}: empty")
    return design, leaves


def read_instances(path, top=None):
    """Design name and leaf instances of a netlist, DEF or master list."""
    name = Path(path).name
    if name.endswith((".v", ".v.gz", ".sv")):
        return flatten(read_verilog(path), top)
    if name.endswith((".def", ".def.gz")):
        return read_def(path)
    if name.endswith(".masters.tsv"):
        return read_masters(path)
    raise ReadError(f"{path}: not a netlist (.v), DEF (.def) or master list (.masters.tsv)")
