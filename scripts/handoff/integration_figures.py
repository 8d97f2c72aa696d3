#!/usr/bin/env python3
# ==============================================================================
# integration_figures.py   Clock, power, supply and scan tables for integration
# ==============================================================================

import argparse
import csv
import hashlib
import json
import re
import statistics
import sys
import tomllib
from pathlib import Path

LEVELS = ("sfr_pipe", "sfr_top")
CORNERS = (("slow", "SS"), ("fast", "FF"))
PARTITIONS = 4


class FigureError(Exception):
    pass


# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(signoff_dir, layout_dir, level, grade=""):
    """A whole sign-off report of the level at a grade, taken on the layout in its folder."""
    path = signoff_dir / f"{level}{grade}" / "report.json"
    if not path.exists():
        raise FigureError(f"{path} is missing")
    report = json.loads(path.read_text())
    if report.get("verdict") not in ("PASS", "OPEN") or report.get("not_run"):
        raise FigureError(f"{path} is not a whole run (verdict {report.get('verdict')})")
    layout = f"{layout_dir}/6_final.def"
    recorded = report.get("inputs", {}).get(layout)
    if recorded != sha256(Path(layout)):
        raise FigureError(f"{path} was not run on the layout in {layout_dir}")
    return report


def figure(report, name):
    value = report["figures"].get(name)
    if value is None:
        raise FigureError(f"{report['name']}: no figure {name}")
    return value


def item_percent(report, check, item):
    for entry in report["checks"][check]["items"]:
        if entry["name"] == item:
            return float(entry["text"].split()[0])
    raise FigureError(f"{report['name']}: no item {check}/{item}")


def read_arrivals(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "late_ps" not in rows[0]:
        raise FigureError(f"{path}: no clock arrivals")
    return rows


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def clock_table(checks_dir, reports):
    rows = []
    for corner, name in CORNERS:
        arrivals = read_arrivals(checks_dir / "flat" / f"func_{corner}.clock.tsv")
        late = [float(row["late_ps"]) for row in arrivals]
        srams = [float(row["late_ps"]) for row in arrivals if row["master"].startswith("fakeram")]
        rows.append(["clk", name, "every flip-flop and SRAM of both levels", len(late), f"{min(late):.1f}",
                     f"{statistics.fmean(late):.1f}", f"{max(late):.1f}", f"{max(late) - min(late):.1f}"])
        rows.append(["clk", name, "SRAMs alone", len(srams), f"{min(srams):.1f}", f"{statistics.fmean(srams):.1f}",
                     f"{max(srams):.1f}", f"{max(srams) - min(srams):.1f}"])
    for clock in ("clk", "reg_clk"):
        for corner, name in CORNERS:
            mean = figure(reports["sfr_top"], f"clock_arrival_{clock}_func_{name}_ns") * 1000
            rows.append([clock, name, "the top's own registers, sign-off mean", "", "", f"{mean:.1f}", "", ""])
    return ["Clock", "Corner", "Sinks", "Count", "Earliest ps", "Mean ps", "Latest ps", "Spread ps"], rows


def power_table(reports):
    rows = []
    for level in LEVELS:
        report = reports[level]
        rows.append([level if level == "sfr_pipe" else f"{level} with its {PARTITIONS} partitions",
                     f"{figure(report, 'power_mw'):.1f}", f"{figure(report, 'macro_power_mw'):.1f}",
                     f"{figure(report, 'clock_power_mw'):.2f}", f"{figure(report, 'leakage_power_mw'):.2f}",
                     f"{figure(report, 'workload_ns') / 1000:.2f}"])
    own = figure(reports["sfr_top"], "power_mw") - PARTITIONS * figure(reports["sfr_pipe"], "power_mw")
    rows.append(["sfr_top alone", f"{own:.1f}", "", "", "", ""])
    return ["Level", "Total mW", "Macros mW", "Clock mW", "Leakage mW", "Workload us"], rows


def ir_table(reports, limits):
    rows = []
    sums = {"VDD": 0.0, "VSS": 0.0}
    for level in LEVELS:
        drops = {rail: item_percent(reports[level], "ir", f"drop/{rail}") for rail in sums}
        for rail in sums:
            sums[rail] += drops[rail]
        rows.append([level, f"{limits[level]:g}", f"{drops['VDD']:.3f}", f"{drops['VSS']:.3f}"])
    rows.append(["both levels", f"{sum(limits.values()):g}", f"{sums['VDD']:.3f}", f"{sums['VSS']:.3f}"])
    return ["Level", "Budget %", "VDD drop %", "VSS drop %"], rows


def power_sources(configuration):
    """[power.sources] of a configuration or of the files that it includes."""
    settings = tomllib.loads(configuration.read_text())
    sources = settings.get("power", {}).get("sources")
    included = settings.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        sources = sources or power_sources(Path(name))
    return sources


def bump_table(configuration):
    sources = power_sources(configuration)
    if not sources:
        raise FigureError(f"{configuration}: no [power.sources]")
    rows = []
    for rail, points in sources.items():
        layers = sorted({point[0] for point in points})
        xs = sorted({point[1] for point in points})
        ys = sorted({point[2] for point in points})
        steps = sorted({round(b - a, 2) for a, b in zip(xs, xs[1:])})
        rows.append([rail, len(points), "/".join(layers), ", ".join(f"{y:g}" for y in ys),
                     f"{xs[0]:g} to {xs[-1]:g}", " or ".join(f"{step:g}" for step in steps)])
    return ["Rail", "Points", "Layer", "Rows at y (um)", "x (um)", "x steps (um)"], rows


def scan_table(chains_file, settings_file):
    match = re.search(r"^set scan_chain_ports\s+\{(.*)\}\s*$", settings_file.read_text(), re.M)
    if not match:
        raise FigureError(f"{settings_file}: no scan_chain_ports")
    clock_of = {}
    for clock, chains in re.findall(r"(\w+)\s+\{([\d\s]+)\}", match.group(1)):
        for chain in chains.split():
            clock_of[chain] = clock
    rows = []
    lines = chains_file.read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["chain", "length", "inverting"]:
        raise FigureError(f"{chains_file}: unexpected header")
    for line in lines[1:]:
        chain, length, inverting, length_all, inverting_all = line.split()
        rows.append([chain, clock_of.get(chain, "?"), length, length_all, inverting_all])
    return ["Chain", "Clock", "Top flip-flops", "Length in all", "Inverting"], rows


def write_csv(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)




def main():
    parser = argparse.ArgumentParser(description="Writes the generated tables of the integration notes.")
    parser.add_argument("--signoff", required=True, type=Path, help="folder of a whole sign-off run")
    parser.add_argument("--checks", required=True, type=Path, help="folder of the project's checks of that run")
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--layout", action="append", default=[],
                        help="LEVEL=FOLDER of a level's final layout, by default BUILD/LEVEL")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True, help="commit of the scripts, in words")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        layouts = {level: f"{args.build}/{level}" for level in LEVELS}
        layouts.update(item.split("=", 1) for item in args.layout)
        reports = {level: read_report(args.signoff, layouts[level], level) for level in LEVELS}
        reports_1ghz = {level: read_report(args.signoff, layouts[level], level, "_1ghz") for level in LEVELS}
        limits = {level: tomllib.loads(Path(f"signoff/{level}.limits.toml").read_text())["limits"]["ir_drop_pct"]
                  for level in LEVELS}
        tables = {"clock": clock_table(args.checks, reports), "power": power_table(reports),
                  "ir": ir_table(reports, limits), "power_1ghz": power_table(reports_1ghz),
                  "ir_1ghz": ir_table(reports_1ghz, limits), "bumps": bump_table(Path("signoff/sfr_top.toml")),
                  "scan": scan_table(Path(layouts["sfr_top"]) / "scan_chains.txt",
                                     Path("flow/settings/sfr_top.tcl"))}
    except (FigureError, OSError, KeyError, ValueError) as error:
        print(f"integration_figures: {error}", file=sys.stderr)
        print("INTEGRATION_FIGURES ERROR")
        return 2

    args.out.mkdir(parents=True, exist_ok=True)
    for name, (header, rows) in tables.items():
        write_csv(args.out / f"{name}.csv", header, rows)
    (args.out / "source.rst").write_text(
        ".. Generated by scripts/handoff/integration_figures.py (make integration-figures). Do not edit.\n\n"
        f"The tables of this document are generated from the final layouts of {args.run}, the whole sign-off "
        f"run on them and the project's checks of the same run, tabulated with {args.commit}.\n")
    print(f"INTEGRATION_FIGURES {len(tables)} tables written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
