# =============================================================================
# checklib.py   Common routines of the sign-off scripts
# =============================================================================

import json
import pathlib
import re
import shlex
import subprocess
import sys


class CheckError(Exception):
    """A check that cannot run, which fails like a miss."""


def figure(name, value):
    print(f"FIGURE {name} {value}", flush=True)


def verdict(check, passed, text):
    print(f"{check} {'PASS' if passed else 'FAIL'} {text}", flush=True)
    return 0 if passed else 1


def require_file(path, what):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"missing {what}: {path}")
    return path


def read_design(path):
    design = json.loads(require_file(path, "design description").read_text())
    clocks = [clock["port"] for clock in design.get("clocks") or []]
    resets = []
    for entry in [design.get("reset")] + list(design.get("more_resets") or []):
        if entry:
            resets.append((entry["port"], entry.get("active", "low")))
    return design, clocks, resets


def module_ports(netlist, module):
    """Ports of one module of a netlist, as (direction, name, width)."""
    text = require_file(netlist, "netlist").read_text()
    match = re.search(rf"^\s*module\s+{re.escape(module)}\s*\((.*?)\);(.*?)^\s*endmodule",
                      text, flags=re.S | re.M)
    if not match:
        raise CheckError(f"no module {module} in {netlist}")
    order = [name.strip().lstrip("\\") for name in match.group(1).replace("\n", " ").split(",")]
    declared = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(2), flags=re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            declared[name.strip()] = (direction, width)
    ports = []
    for name in order:
        if name not in declared:
            raise CheckError(f"port {name} of {module} has no declaration in {netlist}")
        ports.append((declared[name][0], name, declared[name][1]))
    return ports


def run(command, log, timeout, cwd=None):
    """Runs a command with its output in a log, and gives the log's text."""
    log = pathlib.Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as handle:
        handle.write("# " + " ".join(shlex.quote(str(word)) for word in command) + "\n")
        handle.flush()
        try:
            status = subprocess.run([str(word) for word in command], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"timed out after {timeout} s, see {log}")
        except FileNotFoundError as error:
            raise CheckError(f"cannot start {command[0]}: {error}")
    return status, log.read_text(errors="replace")


def main_wrapper(check, body):
    """Runs a check's body; a check that cannot run fails."""
    try:
        sys.exit(body())
    except CheckError as error:
        print(f"{check} FAIL cannot run: {error}", flush=True)
        sys.exit(2)
