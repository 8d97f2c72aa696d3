#!/usr/bin/env python3
# ==============================================================================
# test_compare_layouts.py   compare_layouts.py on small good and bad builds
# ==============================================================================
# Writes two-level builds of a few bytes into a folder and expects a pass
# where only GDS header dates differ, and a failure for each bad case.

import shutil
import struct
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("compare_layouts.py")


def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload


def gds(year, text=b"TOP\0"):
    date = struct.pack(">12H", year, 1, 2, 3, 4, 5, year, 1, 2, 3, 4, 5)
    return b"".join([record(0x0002, struct.pack(">H", 600)), record(0x0102, date), record(0x0206, b"LIB\0"),
                     record(0x0502, date), record(0x0606, text), record(0x0700), record(0x0400)])


def build(folder, year, def_text=b"DESIGN a ;\n", gds_text=b"TOP\0", skip=None):
    for level in ("sfr_pipe", "sfr_top"):
        path = folder / level
        path.mkdir(parents=True, exist_ok=True)
        files = {"6_final.def": def_text, "6_final.v": b"module a; endmodule\n", "6_final.spef": b"*SPEF\n",
                 "6_final.gds": gds(year, gds_text)}
        for name, data in files.items():
            if name != skip:
                (path / name).write_bytes(data)


def run(work, other):
    result = subprocess.run([sys.executable, str(SCRIPT), "--build", str(work / "base"), "--other", str(work / other),
                             "--level", "sfr_pipe", "--level", "sfr_top"], capture_output=True, text=True)
    return result.returncode, result.stdout.strip().splitlines()[-1]


def main():
    work = Path(sys.argv[1] if len(sys.argv) > 1 else "build/test_compare_layouts")
    shutil.rmtree(work, ignore_errors=True)
    build(work / "base", 2026)
    build(work / "dates", 2027)
    build(work / "def", 2026, def_text=b"DESIGN b ;\n")
    build(work / "gds", 2026, gds_text=b"TOQ\0")
    build(work / "missing", 2026, skip="6_final.spef")
    cases = [("dates", 0), ("def", 1), ("gds", 1), ("missing", 1)]
    failures = 0
    for other, expected in cases:
        status, last = run(work, other)
        good = status == expected
        failures += not good
        print(f"{'ok  ' if good else 'MISS'} {other}: exit {status}, expected {expected}: {last}")
    print(f"TEST_COMPARE_LAYOUTS {'PASS' if not failures else 'FAIL'} {len(cases) - failures} of {len(cases)} cases")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
