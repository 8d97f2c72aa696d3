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

The picture shows the routed `sfr_pipe` of run pipe-015, metal revision 1
of pipe-014: the four sketch SRAMs face two logic channels, with the
descriptor pins on the north edge and the candidate and control pins on the
south edge. It is drawn by `flow/picture.tcl`. The routed top of run top-014
is in `doc/images/sfr_top_routed.png`, and `doc/images/sfr_pipe_rev01.png`
and `doc/images/sfr_top_rev01.png` show the revision's new nets over the
spare clusters (`flow/eco_picture.tcl`).

The RTL is frozen at commit 4d9baa6 (design specification, section 8.3).
Metal revision 1 changes it, the model and the testbench only through the
patches in `eco/rev01` (design specification, section 12).

## Release 1.2

Release 1.2 is commit 824803d. It is metal revision 1 of the release 1.1
layouts: `STATUS` bit 4 (`EXPORT_STALLED`) of the top, `STATUS` bit 2
(`NO_CREDIT`) of each partition and the revision 0x01 in `ID` bits 7:0, wired
onto 7 spare cells of the partition and 20 of the top. Every cell, filler,
tap, pin and the clock tree stay where 1.1 placed them; only metal and via
shapes change (M1 to M6 in the partition, M1 to M7 at the top; M8 and M9 are
unchanged at both levels). Commit 4684034 built the 1.1 layouts, applied the
revision (runs pipe-015 and top-014) and signed off the result in a fresh
clone with an empty build folder and home, by `make signoff
SIGNOFF_FLAGS=--record`: SIGNOFF PASS at both levels and 18 of 18 summary
items. 824803d adds that run's record; the same clone, brought to it, redid
no stage, and `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS at
`sfr_pipe` (31 checks) and `sfr_top` (32 checks), every check of the project
passed (18 of 18), and nothing is pending. The run record is
`runs/sfr_eco_rev01.rst`, and `make handoff` packages the revision with its
patches named in the manifest.

## Release 1.1

Release 1.1 is commit a1bde83. It removes hold buffers at their causes:
port budgets derived from measured clock offsets, the partitions balanced
against the top's registers, and SRAM clocks ahead of the registers. Hold
buffers fell from 2,140 to 1,233 in each partition and from 1,261 to 861 at
the top, 9,821 to 5,793 over the chip (record `runs/sfr_hold_recovery.rst`);
the aim of at most 700 per level was not met, and the record lists the
classes that stay above it, their worst paths and what limits them.
Commit 06e2f50 built both layouts (runs pipe-014 and top-013) in a fresh
clone with an empty build folder and home, by `make signoff
SIGNOFF_FLAGS=--record`: SIGNOFF PASS at both levels, 16 of 16 summary items.
a1bde83 adds that run's record and two document changes; the same clone,
brought to it, redid no layout stage, and `make signoff
SIGNOFF_FLAGS=--release` gave SIGNOFF PASS at `sfr_pipe` (30 checks) and
`sfr_top` (31 checks), every check of the project passed (16 of 16), and
nothing is pending. The release notes are in
`doc/release_notes.rst`, and `make handoff` builds the package that chip
integration takes (integration notes, section 1).

## Release 1.0

Release 1.0 is commit ac7a85a (layouts pipe-013 and top-012, built by
38062b5), signed off with `--release` at both levels and 15 of 15 project
checks (record `runs/sfr_release.rst`). It still builds: a clone of
68fb64f, whose layout inputs are those of 38062b5, rebuilt both layouts on
this machine with the same hold-buffer class tables, and they served as
the 1.0 side of release 1.1's comparison.

## Targets and measured results

The targets of the specification are listed below against the measured
figures of the release 1.2 layouts, runs pipe-015 and top-014 (metal
revision 1 of pipe-014 and top-013) of commit 4684034. The figures come
from its clean-checkout `make signoff` with `--record` ("record run"), and
the release run of 824803d times the same databases
(`runs/sfr_eco_rev01.rst`). Figures that involve the SRAMs rest on their
typical-only timing and power views and are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 1.176 ns | WNS >= 0 | sfr_pipe +25.2 ps; sfr_top +87.0 ps (sign-off); flat over both levels +15.05 ps | 4684034 record run: pipe-015, top-014, `signoff-timing` |
| Hold at SS and FF | WNS >= 0 | sfr_pipe +6.2 ps; sfr_top +2.6 ps (sign-off); flat +5.25 ps | as above |
| Register clock | 100 MHz, asynchronous | constrained, crossings pass at the top | 4684034 record run: top-014 |
| Clock insertion from the pin, flat | <= 600 ps | 571.5 ps at SS, 374.3 ps at FF | 4684034 record run: `signoff-timing` |
| Clock skew over all partitions and the top, flat | <= 100 ps | 76.7 ps at SS with the SRAMs (50.7 ps over flip-flops), 58.3 ps at FF | 4684034 record run: `signoff-timing` |
| Partition clock offset against its strip and the top, flat (port budgets) | <= 12 ps; top's mean within 8 ps | 11.7 ps; 5.8 ps | 4684034 record run: `signoff-timing` |
| Partition clock (sign-off) | - | latency 223.1 ps, skew 40.7 ps (227.2 and 24.8 ps in 1.0) | 4684034 record run: pipe-015 |
| SLVT share of instances | <= 25% | sfr_pipe 9.49% final; sfr_top 4.07% | 4684034 record run: `signoff-cells` |
| Cells off the approved list | none at any checkpoint | none at any checkpoint file of both levels | 4684034 record run: `signoff-cells` |
| Partition utilization, after placement | 54% | 54.70% with 364 spare cells (58.24% routed, not judged) | 4684034 record run: `signoff-floorplan` |
| Channels between partitions | <= 12 um | at most 10.038 um | 4684034 record run: `signoff-floorplan` |
| Outline (die area) | 16,112 um2 partition, 102,350 um2 top | 16,111 and 102,349 um2 | 4684034 record run: sign-off `goals` |
| Throughput, all pipes | >= 1.7 G/s | 1.7007 G/s | 4684034 record run: bench `+test=workload` |
| Throughput, slowest pipe | >= 0.425 G/s | 0.42517 G/s | 4684034 record run: bench `+test=workload` |
| Static IR drop | 1% partition, 2% top, 3% in all | sfr_pipe 0.108%; sfr_top 1.468%; 1.576% in all | 4684034 record run: pipe-015, top-014, `signoff-ir` |
| Router violations, DRC, LVS | none | none at either level | 4684034 record run: pipe-015, top-014 |
| Scan | chains shift at both levels | 8 of 8 in sfr_pipe, 9 of 9 in sfr_top | 4684034 record run: `signoff-scan` |
| No unknown control output after reset | none | none in 51,275 samples on RTL, synthesized and final netlists | 4684034 record run: `signoff-xcheck` |
| Hold buffers (aim of release 1.1, not a target) | <= 700 per level | sfr_pipe 1,233, sfr_top 861, missed (2,140 and 1,261 in 1.0); 5,793 over the chip; metal revision 1 changes no cell | 06e2f50: `runs/sfr_hold_recovery.rst` |
| Planned size (estimate) | 31,400 cells per partition, 24,200 top | 31,766 and 24,769 at synthesis of the patched RTL; 151,795 over all levels | 4684034 record run: sign-off `size` |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at sfr_pipe and sfr_top with `--release`, and every check of the project passes (18 of 18); `signoff/pending` is empty | 824803d release run |

## Use

The design is built and checked with make. `make help` lists the targets.
The test command, which the landing checks run, is

    make ci

It builds the approved cell list, runs the reference model's and the RTL's
unit tests, the sign-off command's design, testbench, coverage and mutant
checks at both levels, the flow of `sfr_pipe` through placement with its
floorplan and cell checks, the equivalence of the placed netlist with the
RTL, synthesis of `sfr_top`, and the early sign-off of both levels.
`make signoff` rebuilds both levels to GDS, applies the release's metal
revision (`RELEASE_ECO`, `rev01`), and runs the whole sign-off and the
project's own checks on the revision (`doc/verification.rst`); it runs
outside the landing checks, and took about 70 minutes with eight jobs from
a clean checkout.
`SIGNOFF_FLAGS=--release` or `--record` is passed to the sign-off command.
`make handoff` builds the hand-off package of both levels, `make eco` and
`make eco-spare` run timing and functional ECO rounds (`doc/eco.rst`),
`make eco-before ECO=rev01` shows the revision's new tests failing on the
release 1.1 design, and `make prove-mutants` reruns the proofs of the
mutants listed as equivalent.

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
| `eco/` | patches, edit lists and expectations of each metal revision |
| `model/`, `tb/` | reference model and self-checking top-level testbench |
| `tests/` | unit benches, test inputs written here (`cases/`) and from elsewhere (`fixtures/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | one Tcl script per layout stage, settings by level |
| `scripts/` | approved cell list, floorplan and sign-off checks of the project, hand-off generators, mutant proofs |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, integration notes, design review, verification plan, ECO guide, cell-list result, release notes |
| `runs/` | run table and records of the runs that decided something |
| `tools/` | tool command lines, synthesis script, versions |
