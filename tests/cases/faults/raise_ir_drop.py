#!/usr/bin/env python3
# =============================================================================
# raise_ir_drop.py   One rail's drop raised in a sign-off report
# =============================================================================

import argparse
import json
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Sets one rail's static IR drop in a sign-off report")
    parser.add_argument("report")
    parser.add_argument("--rail", required=True)
    parser.add_argument("--pct", type=float, required=True)
    args = parser.parse_args()

    path = pathlib.Path(args.report)
    report = json.loads(path.read_text())
    items = ((report.get("checks") or {}).get("ir") or {}).get("items") or []
    item = next((entry for entry in items if entry.get("name") == f"drop/{args.rail}"), None)
    if item is None:
        sys.exit(f"raise_ir_drop: no drop/{args.rail} in {path}")

    item["text"] = re.sub(r"^\s*\d+(?:\.\d+)?\s*%", f"{args.pct:.5g} %", item["text"])
    figures = report.setdefault("figures", {})
    figures["ir_drop_pct"] = max(float(figures.get("ir_drop_pct", 0.0)), args.pct)
    path.write_text(json.dumps(report, indent=1) + "\n")
    print(f"raise_ir_drop: {args.rail} drops {args.pct:g}% in {path}")


if __name__ == "__main__":
    main()
