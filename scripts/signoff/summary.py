#!/usr/bin/env python3
# =============================================================================
# summary.py   One table of the sign-off runs and the project's checks
# =============================================================================

import argparse
import json
import pathlib
import re

VERDICT = re.compile(r"^([A-Z_]+) (PASS|FAIL) (.*)$")


def main():
    parser = argparse.ArgumentParser(description="Summary of the sign-off runs and the project's checks")
    parser.add_argument("--report", action="append", default=[], help="NAME=report.json of a sign-off run")
    parser.add_argument("--log", action="append", default=[], help="NAME=log of one of the project's checks")
    args = parser.parse_args()

    rows = []
    for item in args.report:
        name, path = item.split("=", 1)
        path = pathlib.Path(path)
        try:
            verdict = json.loads(path.read_text()).get("verdict") or "no verdict"
        except (OSError, ValueError):
            verdict = "no report"
        rows.append((f"signoff {name}", verdict, str(path), verdict in ("PASS",)))

    for item in args.log:
        name, path = item.split("=", 1)
        path = pathlib.Path(path)
        found = []
        if path.is_file():
            found = [match.groups() for match in map(VERDICT.match, path.read_text(errors="replace").splitlines())
                     if match]
        if not found:
            rows.append((name, "FAIL", f"no verdict in {path}", False))
        for check, result, text in found:
            rows.append((name, result, text, result == "PASS"))
        for line in path.read_text(errors="replace").splitlines() if path.is_file() else []:
            if line.startswith("FIGURE "):
                print(f"  {name:<18} {line}")

    print()
    width = max(len(row[0]) for row in rows) if rows else 10
    for name, result, text, _ in rows:
        print(f"{name:<{width}}  {result:<8} {text}")
    passed = bool(rows) and all(row[3] for row in rows)
    print(f"SIGNOFF_SUMMARY {'PASS' if passed else 'FAIL'} "
          f"{sum(row[3] for row in rows)} of {len(rows)} items pass")
    raise SystemExit(0 if passed else 1)


if __name__ == "__main__":
    main()
