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

The picture shows the routed `sfr_pipe` of run pipe-013: the four sketch
SRAMs face two logic channels, with the descriptor pins on the north edge and
the candidate and control pins on the south edge. It is drawn by
`flow/picture.tcl`. The routed top of run top-012 is in
`doc/images/sfr_top_routed.png`.

The RTL is frozen at commit 4d9baa6 (design specification, section 8.3).

## Release 1.0

Release 1.0 is commit ac7a85a. `make signoff SIGNOFF_FLAGS=--release` ran
in a fresh clone that had built both layouts from commit 38062b5 and was
then brought to ac7a85a, whose later commits touch no input of the layout.
It gave SIGNOFF PASS at `sfr_pipe` (30 checks) and at `sfr_top` (31 checks),
every check of the project passed (15 of 15), and nothing is pending (record
`runs/sfr_release.rst`). The release notes are in `doc/release_notes.rst`,
and `make handoff` builds the package that chip integration takes
(integration notes, section 1).

## Targets and measured results

The targets of the specification are listed below against the measured
figures of the release layouts, runs pipe-013 and top-012 of commit 38062b5.
The figures come from its clean-checkout `make signoff` with `--record`
("record run"), and the release run of ac7a85a times the same databases
(`runs/sfr_release.rst`). Figures that involve the SRAMs rest on their
typical-only timing and power views and are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 1.176 ns | WNS >= 0 | sfr_pipe +28.4 ps; sfr_top +43.9 ps (sign-off); flat over both levels +18.5 ps | 38062b5 record run: pipe-013, top-012, `signoff-timing` |
| Hold at SS and FF | WNS >= 0 | sfr_pipe +6.4 ps; sfr_top +6.7 ps (sign-off); flat +7.7 ps | as above |
| Register clock | 100 MHz, asynchronous | constrained, crossings pass at the top | 38062b5 record run: top-012 |
| Clock insertion from the pin, flat | <= 600 ps | 573.4 ps at SS, 386.4 ps at FF | 38062b5 record run: `signoff-timing` |
| Clock skew over all partitions and the top, flat | <= 100 ps | 66.7 ps at SS with the SRAMs (56.9 ps over flip-flops), 54.4 ps at FF | 38062b5 record run: `signoff-timing` |
| Partition clock (sign-off) | - | latency 227.2 ps, skew 24.8 ps | 38062b5 record run: pipe-013 |
| SLVT share of instances | <= 25% | sfr_pipe 7.34% final, 13.44% at most at any checkpoint; sfr_top 8.53% | 38062b5 record run: `signoff-cells` |
| Cells off the approved list | none at any checkpoint | none at any of 54 checkpoint files of both levels | 38062b5 record run: `signoff-cells`; `doc/cell_list_result.rst` |
| Partition utilization, after placement | 54% | 54.71% with 364 spare cells (59.00% routed, not judged) | 38062b5 record run: `signoff-floorplan` |
| Channels between partitions | <= 12 um | 9.99 to 10.04 um | 38062b5 record run: `signoff-floorplan` |
| Outline (die area) | 16,112 um2 partition, 102,350 um2 top | 16,111 and 102,349 um2 | 38062b5 record run: sign-off `goals` |
| Throughput, all pipes | >= 1.7 G/s | 1.7007 G/s | 38062b5 record run: bench `+test=workload` |
| Throughput, slowest pipe | >= 0.425 G/s | 0.42517 G/s | 38062b5 record run: bench `+test=workload` |
| Static IR drop | 1% partition, 2% top, 3% in all | sfr_pipe 0.10%; sfr_top 1.47% (VSS); 1.56% in all | 38062b5 record run: pipe-013, top-012, `signoff-ir` |
| Router violations, DRC, LVS | none | none at either level | 38062b5 record run: pipe-013, top-012 |
| Scan | chains shift at both levels | 8 of 8 in sfr_pipe, 9 of 9 in sfr_top | 38062b5 record run: `signoff-scan` |
| No unknown control output after reset | none | none in 51,275 samples on RTL, synthesized and final netlists | 38062b5 record run: `signoff-xcheck` |
| Hold buffers (not a target) | under the router's default cap | sfr_pipe 2,140, sfr_top 1,261 (3,726 and 10,655 before) | 38062b5: `runs/sfr_hold_classes.rst` |
| Planned size (estimate) | 31,400 cells per partition, 24,200 top | 31,620 and 24,866 at synthesis; 151,308 over all levels | 38062b5 record run: sign-off `size` |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at sfr_pipe and sfr_top with `--release`, and every check of the project passes; `signoff/pending` is empty | ac7a85a release run |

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
landing checks, and took 81 minutes with eight cores from a clean checkout.
`SIGNOFF_FLAGS=--release` or `--record` is passed to the sign-off command.
`make handoff` builds the hand-off package of both levels, `make eco` and
`make eco-spare` run timing and functional ECO rounds (`doc/eco.rst`), and
`make prove-mutants` reruns the proofs of the mutants listed as equivalent.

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
| `scripts/` | approved cell list, floorplan and sign-off checks of the project, hand-off generators, mutant proofs |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, integration notes, design review, verification plan, ECO guide, cell-list result, release notes |
| `runs/` | run table and records of the runs that decided something |
| `tools/` | tool command lines, synthesis script, versions |
