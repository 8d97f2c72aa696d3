#!/usr/bin/env python3
# ==============================================================================
# compare_layouts.py   Whether two builds hold the same final layouts
# ==============================================================================
# DEF, netlist and parasitics must be equal byte for byte. A GDS is compared
# with the dates of its library and structure headers (BGNLIB, BGNSTR)
# blanked, since the writer stamps the time of each run there; every other
# record must be equal. Any difference, or a missing file, fails.

import argparse
import hashlib
import struct
import sys
from pathlib import Path

EXACT = ("6_final.def", "6_final.v", "6_final.spef")
GDS = "6_final.gds"
DATED_RECORDS = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def gds_digest(path):
    """Digest of the records with header dates blanked, and how many were."""
    data = Path(path).read_bytes()
    sha = hashlib.sha256()
    position = blanked = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record cut short at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
            blanked += 1
        sha.update(record)
        position += length
        if kind == 0x0400:  # ENDLIB
            break
    return sha.hexdigest(), blanked


def main():
    parser = argparse.ArgumentParser(description="Compares the final layouts of two builds.")
    parser.add_argument("--build", required=True, type=Path, help="build folder with LEVEL/6_final.*")
    parser.add_argument("--other", required=True, type=Path, help="build folder to compare with")
    parser.add_argument("--level", action="append", required=True)
    args = parser.parse_args()

    differences = 0
    for level in args.level:
        for name in EXACT + (GDS,):
            mine, theirs = args.build / level / name, args.other / level / name
            missing = [str(path) for path in (mine, theirs) if not path.is_file()]
            if missing:
                print(f"LAYOUT_COMPARE FAIL {level} {name}: missing {' '.join(missing)}")
                differences += 1
                continue
            try:
                if name == GDS:
                    (left, dates), (right, _) = gds_digest(mine), gds_digest(theirs)
                    how = f"equal with the dates of its {dates} header records blanked" if left == right else "differ"
                    if left == right and digest(mine) == digest(theirs):
                        how = "equal byte for byte"
                else:
                    left, right = digest(mine), digest(theirs)
                    how = "equal byte for byte" if left == right else "differ"
            except ValueError as error:
                print(f"LAYOUT_COMPARE FAIL {level} {name}: {error}")
                differences += 1
                continue
            print(f"{'same' if left == right else 'DIFF'}  {level} {name}: {how}")
            differences += left != right
    if differences:
        print(f"LAYOUT_COMPARE FAIL {differences} files differ or are missing")
        return 1
    print(f"LAYOUT_COMPARE PASS {args.build} and {args.other} hold the same final layouts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
