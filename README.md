# Visby-SFR

Visby-SFR is the sampled flow reporter of a four-pipe 1.6 Tb/s switch. Each
of the four ingress pipes feeds a hardened partition, `sfr_pipe`, that keeps a
count-min sketch of byte counts in four SRAMs and offers flows to the shared
top, `sfr_top`. The top keeps the 256 flows of lowest rank in the current
epoch in a heap, an index and a record table, and exports them at the end of
the epoch on a 192-bit valid/ready bus. The design targets ASAP7 at 850 MHz
with the yield-approved cell list: four partitions and the top, about 150,000
cells and 20 SRAM macros.

![Routed partition](doc/images/sfr_pipe_routed.png)

The picture shows the routed `sfr_pipe` of run pipe-012 (the same layout as
pipe-011): the four sketch
SRAMs face two logic channels, with the descriptor pins on the north edge and
the candidate and control pins on the south edge. It is drawn by
`flow/picture.tcl`. The routed top of run top-011 is in
`doc/images/sfr_top_routed.png`.

The RTL is frozen at commit 4d9baa6 (design specification, section 8.3).

## Targets and measured results

The targets of the specification are listed below against the latest
measured figure, with the commit and run that produced it. Runs are listed
in `runs/runs.csv`. Figures that involve the SRAMs rest on their typical-only
timing and power views and are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 1.176 ns | WNS >= 0 | sfr_pipe +35.8 ps; sfr_top +98.6 ps (sign-off); flat over both levels +27.9 ps | ec2f878 and 9836078 `make signoff`: pipe-012, top-011, flat timing |
| Hold at SS and FF | WNS >= 0 | sfr_pipe +9.0 ps; sfr_top +9.9 ps (sign-off); flat +9.7 ps | as above |
| Register clock | 100 MHz, asynchronous | constrained, crossings pass at the top | ec2f878 and 9836078 `make signoff`: top-011 |
| Clock insertion from the pin, flat | <= 600 ps | 568.9 ps at SS | ec2f878 and 9836078 `make signoff`: `signoff-timing` |
| Clock skew over all partitions and the top, flat | <= 100 ps | 68.3 ps at SS with the SRAMs, 56.3 ps over flip-flops | ec2f878 and 9836078 `make signoff`: `signoff-timing` |
| Partition clock (sign-off) | - | latency 220.6 ps, skew 27.6 ps | ec2f878 and 9836078 `make signoff`: pipe-012 |
| SLVT share of instances | <= 25% | sfr_pipe 9.5%; sfr_top 6.24% | ec2f878 and 9836078 `make signoff`: `signoff-cells` |
| Cells off the approved list | none at any checkpoint | none at every checkpoint of both levels | ec2f878 and 9836078 `make signoff`: `signoff-cells` |
| Partition utilization, after placement | 54% | 54.29% (59.72% routed, not judged); sign-off `utilisation_pct` 74.3% with the SRAMs | ec2f878 and 9836078 `make signoff`: `signoff-floorplan` |
| Channels between partitions | <= 12 um | 9.99 to 10.04 um | ec2f878 and 9836078 `make signoff`: `signoff-floorplan` |
| Throughput, all pipes | >= 1.7 G/s | 1.7007 G/s | ec2f878 and 9836078 `make signoff`: bench `+test=workload` |
| Throughput, slowest pipe | >= 0.425 G/s | 0.42517 G/s | ec2f878 and 9836078 `make signoff`: bench `+test=workload` |
| Static IR drop | 1% partition, 2% top, 3% in all | sfr_pipe 0.11%; sfr_top 1.46% (VSS); 1.56% in all | ec2f878 and 9836078 `make signoff`: pipe-012, top-011, `signoff-ir` |
| Router violations, DRC, LVS | none | none at either level | ec2f878 and 9836078 `make signoff`: pipe-012, top-011 |
| Scan | chains shift at both levels | 8 of 8 in sfr_pipe, 9 of 9 in sfr_top | ec2f878 and 9836078 `make signoff`: `signoff-scan` |
| No unknown control output after reset | none | none in 51,275 samples on RTL, synthesized and final netlists | ec2f878 and 9836078 `make signoff`: `signoff-xcheck` |
| Planned size (estimate) | 31,400 cells per partition, 24,200 top | 31,620 and 24,821 at synthesis; 151,263 over all levels | ec2f878 and 9836078 `make signoff`: sign-off `size` |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at sfr_pipe and sfr_top, and every check of the project passes | ec2f878 and 9836078 `make signoff` |

The design is signed off: `make signoff`, run from a clean checkout of
commit ec2f878 and again of commit 9836078, gave SIGNOFF PASS at both levels
and every check of the project passed (record `runs/sfr_signoff_clean.rst`).
Later commits changed the testbench alone; their gate-level runs pass, and
the whole sign-off was not repeated on them. `signoff/pending` is
empty. Figures through an SRAM rest on its typical-only views and are
estimates.

## Use

The design is built and checked with make. `make help` lists the targets.
The test command, which the landing checks run, is

    make ci

It builds the approved cell list, runs the reference model's and the RTL's
unit tests, the sign-off command's design, testbench, coverage and mutant
checks at both levels, the flow of `sfr_pipe` through placement with its
floorplan and cell checks, the equivalence of the placed netlist with the
RTL, synthesis of `sfr_top`, and the early sign-off of both levels.
`make signoff` rebuilds both levels to GDS and runs the whole sign-off and
the project's own checks (`doc/verification.rst`); it runs outside the
landing checks, and took 79 to 88 minutes with eight cores from a clean
checkout.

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
