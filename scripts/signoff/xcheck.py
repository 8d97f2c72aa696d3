#!/usr/bin/env python3
# =============================================================================
# xcheck.py   Four-state run: no unknown control output after reset
# =============================================================================

import argparse
import json
import pathlib
import re
import shlex

from checklib import CheckError, figure, main_wrapper, require_file, run, verdict

CHECK = "XCHECK"
BENCH = pathlib.Path(__file__).with_name("xcheck_tb.sv")


def body():
    parser = argparse.ArgumentParser(description="Four-state simulation of the top after reset")
    parser.add_argument("--name", required=True, help="label of the run (rtl, synth, final)")
    parser.add_argument("--design", required=True, help="design description of the top")
    parser.add_argument("--netlist", action="append", default=[],
                        help="netlists in place of the RTL, the top's first")
    parser.add_argument("--library", action="append", default=[], help="models, never tops")
    parser.add_argument("--replace", action="append", default=[],
                        help="DESIGN_FILE=STAND_IN, a file that stands in for one of the design's")
    parser.add_argument("--sim", required=True, help="simulator command that takes -f FILE")
    parser.add_argument("--cycles", type=int, default=3000)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    if not args.sim.strip():
        raise CheckError("no simulator command")
    design = json.loads(require_file(args.design, "design description").read_text())
    sources = args.netlist
    if not sources:
        sources = list(design["files"])
        for replacement in args.replace:
            original, _, stand_in = replacement.partition("=")
            if original not in sources or not stand_in:
                raise CheckError(f"{replacement} replaces no design file")
            sources[sources.index(original)] = stand_in
    for path in sources + args.library + [BENCH]:
        require_file(path, "simulation input")

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    files = work / "files.f"
    files.write_text("".join(f"-v {path}\n" for path in args.library)
                     + "".join(f"{path}\n" for path in sources) + f"{BENCH}\n")
    print(f"four-state run of {args.name}: {args.cycles} core cycles, from {sources[0]}", flush=True)

    status, log = run(shlex.split(args.sim) + ["-f", files, f"+cycles={args.cycles}"],
                      work / "sim.log", args.timeout)
    counts = {}
    for name, value in re.findall(r"^XCHECK (\w+) (\d+)$", log, flags=re.M):
        counts[name] = int(value)
    expected = ["judged_samples", "unknown_samples", "candidates", "exported", "requested", "acknowledged",
                "cycles"] + [f"accepted_pipe{pipe}" for pipe in range(4)]
    missing = [name for name in expected if name not in counts]
    if status != 0 or "XCHECK_DONE" not in log or missing:
        raise CheckError(f"simulation ended with status {status}, missing counts {missing}, "
                         f"see {work / 'sim.log'}")

    first = re.search(r"^XCHECK_FIRST_UNKNOWN (.*)$", log, flags=re.M)
    if first:
        print(f"first unknown: {first.group(1)}", flush=True)
    accepted = [counts[f"accepted_pipe{pipe}"] for pipe in range(4)]
    print(f"descriptors accepted by pipe {accepted}, {counts['candidates']} candidates, "
          f"{counts['exported']} records exported, {counts['acknowledged']} of {counts['requested']} "
          f"register accesses acknowledged", flush=True)

    # A run in which traffic, configuration or export never happened judged
    # too little and cannot pass.
    problems = []
    if counts["unknown_samples"]:
        problems.append(f"{counts['unknown_samples']} unknown samples")
    if counts["judged_samples"] == 0:
        problems.append("nothing judged")
    if min(accepted) == 0:
        problems.append("a pipe accepted no descriptor")
    if counts["acknowledged"] != counts["requested"]:
        problems.append("a register access was not acknowledged")
    if counts["exported"] == 0:
        problems.append("no record was exported")
    figure(f"xcheck_unknown_samples_{args.name}", counts["unknown_samples"])
    figure(f"xcheck_judged_samples_{args.name}", counts["judged_samples"])
    return verdict(CHECK, not problems, f"{args.name}: " + ("; ".join(problems) if problems else
                   f"no unknown control output in {counts['judged_samples']} samples after reset"))


if __name__ == "__main__":
    main_wrapper(CHECK, body)
