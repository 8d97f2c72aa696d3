# Visby-SFR

Visby-SFR is the sampled flow reporter of a four-pipe 1.6 Tb/s switch. Each
of the four ingress pipes feeds a hardened partition, `sfr_pipe`, that keeps a
count-min sketch of byte counts in four SRAMs and offers flows to the shared
top, `sfr_top`. The top keeps the 256 flows of lowest rank in the current
epoch in a heap, an index and a record table, and exports them at the end of
the epoch on a 192-bit valid/ready bus. The design targets ASAP7 at 850 MHz
with the yield-approved cell list: four partitions and the top, about 150,000
cells and 20 SRAM macros. It is not signed off yet.

![Placed partition](doc/images/sfr_pipe_placed.png)

The picture shows a placed `sfr_pipe` (run pipe-006): the four sketch SRAMs
face two logic channels, with the descriptor pins on the north edge. It is
written by `flow/picture.tcl`.

## Targets and measured results

The targets of the specification are listed below against the latest
measured figure, with the commit and run that produced it. Figures from
placement are estimates with ideal clocks and no extracted parasitics.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns, setup WNS >= 0 | sfr_pipe +9.3 ps at placement; sfr_top +58.0 ps at placement | b57a0eb pipe-006; 8d547ff top-004 |
| Hold at SS and FF | WNS >= 0 | not yet measured (no clock tree) | - |
| Register clock | 100 MHz, asynchronous | constrained; not yet timed on a layout | - |
| Clock insertion from the pin | <= 600 ps | not yet measured | - |
| Clock skew over all partitions and the top | <= 100 ps | not yet measured | - |
| SLVT share of instances | <= 25% | sfr_pipe 12.7% at placement; sfr_top 0.2% at synthesis | b57a0eb pipe-006; a16a0da `make synth` |
| Cells off the approved list | none at any checkpoint | none in sfr_pipe through placement, none in sfr_top synthesis | b57a0eb `make check-cells` |
| Partition utilization | 54% | 53.9% (70.5% with the SRAMs) | b57a0eb pipe-006 |
| Channels between partitions | <= 12 um | 10 um | 8d547ff top-004 |
| Throughput, all pipes | >= 1.7 G/s | 1.7007 G/s | 84c0697 bench `+test=workload` |
| Throughput, slowest pipe | >= 0.425 G/s | 0.42517 G/s | 84c0697 bench `+test=workload` |
| Static IR drop per rail | <= 3% (1% partition, 2% top) | 0.94% partition grid estimate at an assumed activity | 13de95c pipe-006 |
| Planned size (estimate) | 31,400 cells per partition, 24,200 top | 31,351 and 24,178 at synthesis | a16a0da `make synth-all` |
| Sign-off | SIGNOFF PASS at every level | not yet run on a routed layout | - |

## Use

The design is built and checked with make. `make help` lists the targets.
The test command, which the landing checks run, is

    make ci

It builds the approved cell list, runs the reference model's and the RTL's
unit tests, the testbench, mutants and coverage checks of the sign-off
command at both levels, the flow of `sfr_pipe` through placement with its
floorplan and cell checks, the equivalence of the placed netlist with the
RTL, synthesis of `sfr_top`, and the early sign-off of both levels.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and the ASAP7 kit with OpenROAD-flow-scripts' platform files. Synthesis,
place and route, simulation and the equivalence check are reached through
`tools/tools.mk`, and `tools/README.rst` names the tool of each step and its
version. Pictures use OpenROAD and the GDS merge uses KLayout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, and simulation models of the SRAM macros |
| `model/`, `tb/` | reference model and self-checking top-level testbench |
| `tests/` | unit benches, test inputs written here (`cases/`) and from elsewhere (`fixtures/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | one Tcl script per layout stage, settings by level |
| `scripts/` | approved cell list, floorplan and sign-off checks of the project |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records of the runs that decided something |
| `tools/` | tool command lines, synthesis script, versions |
