#!/usr/bin/env python3
# =============================================================================
# scan_shift.py   Shift simulation through every scan chain
# =============================================================================

import argparse
import pathlib
import shlex

from checklib import CheckError, figure, main_wrapper, module_ports, read_design, require_file, run, verdict

CHECK = "SCAN_SHIFT"
PERIOD_NS = 10.0
EXTRA_CYCLES = 256


def read_chains(path):
    """Chain table of the flow: chain, own length and inversion, and the
    length and inversion through the partitions before it."""
    chains = {}
    lines = require_file(path, "chain table").read_text().splitlines()
    if not lines or lines[0].split()[:5] != ["chain", "length", "inverting", "length_in_all", "inverting_in_all"]:
        raise CheckError(f"unexpected header in {path}")
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if not words:
            continue
        if len(words) != 5 or words[2] not in ("yes", "no") or words[4] not in ("yes", "no"):
            raise CheckError(f"unparsed line {number} of {path}: {line}")
        chains[int(words[0])] = (int(words[3]), words[4] == "yes")
    if not chains:
        raise CheckError(f"no chains in {path}")
    return chains


def testbench(level, ports, clocks, resets, holds, chains, cycles):
    """Drives the scan inputs from one xorshift generator per chain and
    prints inputs and outputs once per cycle, with the clocks low."""
    count = max(chains) + 1
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            value = "'0"
            if name in holds:
                value = f"'{holds[name]}"
            for port, active in resets:
                if name == port:
                    value = "'1" if active == "low" else "'0"
            lines.append(f"  logic {vector}{name} = {value};")
        else:
            lines.append(f"  wire  {vector}{name};")
        connections.append(f"    .{name} ({name})")
    for needed in ["scan_in", "scan_out"] + clocks:
        if needed not in [name for _, name, _ in ports]:
            raise CheckError(f"{level} has no port {needed}")
    half = PERIOD_NS / 2
    lines += ["", f"  {level} dut (", ",\n".join(connections), "  );", ""]
    lines += [
        f"  logic [31:0] state [{count}];",
        f"  logic [{count - 1}:0] bits;",
        f"  logic [{count - 1}:0] sample;",
        "",
        "  initial begin",
        f"    for (int chain = 0; chain < {count}; chain++)",
        "      state[chain] = 32'h2545F491 + 32'h9E3779B9 * chain;",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        f"      #{half / 2};",
        f"      sample = scan_out[{count - 1}:0];",
        f"      for (int chain = 0; chain < {count}; chain++) begin",
        "        state[chain] ^= state[chain] << 13;",
        "        state[chain] ^= state[chain] >> 17;",
        "        state[chain] ^= state[chain] << 5;",
        "        bits[chain] = state[chain][0];",
        "      end",
        f"      scan_in[{count - 1}:0] = bits;",
        '      $display("SHIFT %0d %b %b", cycle, bits, sample);',
        f"      #{half / 2};",
    ]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines += [f"      #{half};"]
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += ["    end", '    $display("SHIFT_DONE");', "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def measure(inputs, outputs, length, inverting):
    """Checks the outputs against the inputs delayed by the chain's length,
    and finds the delay and inversion that the outputs do show."""
    cycles = len(inputs)
    judged = [(cycle, outputs[cycle], inputs[cycle - length]) for cycle in range(length, cycles)]
    unknown = sum(1 for _, out, _ in judged if out not in "01")
    wrong = sum(1 for _, out, bit in judged if out in "01" and (out != bit) != inverting)
    seen = None
    for delay in range(1, cycles - EXTRA_CYCLES // 2):
        for flip in (False, True):
            if all(outputs[cycle] in "01" and (outputs[cycle] != inputs[cycle - delay]) == flip
                   for cycle in range(delay, cycles)):
                seen = (delay, flip)
                break
        if seen:
            break
    return unknown, wrong, seen


def body():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a netlist")
    parser.add_argument("--level", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist first")
    parser.add_argument("--library", action="append", default=[], help="models, never tops")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during the shift")
    parser.add_argument("--sim", required=True, help="simulator command that takes -f FILE")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    if not args.sim.strip():
        raise CheckError("no simulator command")
    _, clocks, resets = read_design(args.design)
    holds = dict(item.split("=", 1) for item in args.hold)
    chains = read_chains(args.chains)
    ports = module_ports(args.netlist[0], args.level)
    for path in args.netlist[1:] + args.library:
        require_file(path, "simulation input")
    cycles = max(length for length, _ in chains.values()) + EXTRA_CYCLES

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    bench = work / "scan_shift_tb.sv"
    bench.write_text(testbench(args.level, ports, clocks, resets, holds, chains, cycles))
    files = work / "files.f"
    files.write_text("".join(f"-v {path}\n" for path in args.library)
                     + "".join(f"{path}\n" for path in args.netlist) + f"{bench}\n")
    print(f"scan shift of {args.level}: {len(chains)} chains, {cycles} cycles, netlist {args.netlist[0]}",
          flush=True)

    status, log = run(shlex.split(args.sim) + ["-f", files], work / "sim.log", args.timeout)
    rows = [line.split() for line in log.splitlines() if line.startswith("SHIFT ")]
    if status != 0 or "SHIFT_DONE" not in log or len(rows) != cycles:
        raise CheckError(f"simulation ended with status {status} after {len(rows)} of {cycles} cycles, "
                         f"see {work / 'sim.log'}")
    count = max(chains) + 1
    inputs = {chain: "" for chain in chains}
    outputs = {chain: "" for chain in chains}
    for row in rows:
        if len(row) != 4 or len(row[2]) != count or len(row[3]) != count:
            raise CheckError(f"unparsed simulator line: {' '.join(row)}")
        for chain in chains:
            inputs[chain] += row[2][count - 1 - chain]
            outputs[chain] += row[3][count - 1 - chain].lower()

    failing = 0
    flops = 0
    for chain, (length, inverting) in sorted(chains.items()):
        unknown, wrong, seen = measure(inputs[chain], outputs[chain], length, inverting)
        passed = unknown == 0 and wrong == 0 and seen == (length, inverting)
        failing += not passed
        flops += length
        shown = f"{seen[0]} {'inverting' if seen[1] else 'not inverting'}" if seen else "no delay fits"
        print(f"chain {chain}: expected {length} {'inverting' if inverting else 'not inverting'}, "
              f"seen {shown}, {unknown} unknown and {wrong} wrong of {cycles - length} judged cycles, "
              f"{'pass' if passed else 'FAIL'}", flush=True)
    figure(f"scan_chains_{args.level}", len(chains))
    figure(f"scan_flops_shifted_{args.level}", flops)
    figure(f"scan_chains_failing_{args.level}", failing)
    return verdict(CHECK, failing == 0, f"{args.level}: {len(chains) - failing} of {len(chains)} chains shift "
                   f"a pattern of {cycles} bits with their length and inversion")


if __name__ == "__main__":
    main_wrapper(CHECK, body)
