#!/usr/bin/env python3
# =============================================================================
# expect_failures.py   New tests seen to fail on the frozen design
# =============================================================================

import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Checks that every run of the named tests failed in a "
                                     "sign-off run's bench and gatesim checks, each by a check of its own.")
    parser.add_argument("--report", required=True, type=Path, help="report.json of the sign-off run")
    parser.add_argument("--test", action="append", required=True, help="TEST or TEST=PATTERN of its own failure")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    try:
        report = json.loads(args.report.read_text())
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"EXPECT_FAILURES FAIL {args.level}: no readable report ({error})")
        return 1

    out = args.report.parent
    failures = 0
    for item in args.test:
        test, _, pattern = item.partition("=")
        for check in ("bench", "gatesim"):
            if check not in checks:
                print(f"EXPECT_FAILURES FAIL {args.level}: the run has no {check} check")
                failures += 1
                continue
            runs = [run for run in checks[check]["items"] if f"test={test}," in run["name"]]
            if not runs:
                print(f"EXPECT_FAILURES FAIL {args.level}: {check} has no run of {test}")
                failures += 1
            for run in runs:
                if run["status"] != "fail":
                    print(f"EXPECT_FAILURES FAIL {args.level}: {check} {run['name']} passed on the frozen design")
                    failures += 1
                    continue
                own = "ID check only"
                if pattern:
                    logs = list((out / check).rglob(f"run.test={test},*.log"))
                    lines = [line for log in logs for line in log.read_text(errors="replace").splitlines()
                             if line.startswith(f"BENCH FAIL {test} ") and re.search(pattern, line)]
                    if not lines:
                        print(f"EXPECT_FAILURES FAIL {args.level}: {check} {run['name']} failed, "
                              f"but no log shows '{pattern}'")
                        failures += 1
                        continue
                    own = f"{len(lines)} failures of its own, such as: {lines[0].split(': ', 1)[-1]}"
                print(f"{args.level} {check} {run['name']}: fails ({own})")
    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"EXPECT_FAILURES {verdict} {args.level}: {', '.join(args.test)}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
