# Visby-SFR

Visby-SFR is the sampled flow reporter of a four-pipe 1.6 Tb/s switch. Each
of the four ingress pipes feeds a hardened partition, `sfr_pipe`, that keeps a
count-min sketch of byte counts in four SRAMs and offers flows to the shared
top, `sfr_top`. The top keeps the 256 flows of lowest rank in the current
epoch in a heap, an index and a record table, and exports them at the end of
the epoch on a 192-bit valid/ready bus. The design targets ASAP7 with the
yield-approved cell list, in two speed grades from one layout, 1 GHz and 850
MHz: four partitions and the top, about 150,000 cells and 20 SRAM macros.

![Routed partition](doc/images/sfr_pipe_routed.png)

The picture shows the routed `sfr_pipe` of run pipe-016, the partition
layout of releases 2.0 to 2.2: the four sketch SRAMs face two logic
channels, with the descriptor pins on the north edge and the candidate and
control pins on the south edge. It is drawn by `flow/picture.tcl`. The
routed top of run top-022, release 2.2's, is in
`doc/images/sfr_top_routed.png`.

The RTL was frozen at commit 4d9baa6 (design specification, section 8.3).
Release 2.0 folds metal revision 1 of release 1.2 into it, and no path at 1
GHz asked for a further change (design specification, sections 1.2 and 12).
Release 2.1 changes three units of the top for function faults found by
simulation (commits 69ee684 to 50510fc), and release 2.2 the collector's
stage and the `ID` (commits 19380a9 and 345ab61); the partition's RTL is
unchanged.

## Release 2.2

Release 2.2 is commit ef6b810. It mends two faults of release 2.1 in the
top and lays the top out again (run top-022), with the partition layout of
release 2.0 (run pipe-016, rebuilt byte for byte):

- The collector fills a slot that nobody claimed from the first pipe, from
  pipe 0 eastward, that holds a candidate, claimed or not, and a claim whose
  pipe has no candidate left when its slot passes lapses. The owner still
  claims its slot first, then the pipes west of it. A pipe that is busy
  alone fills every slot while it holds a candidate and loses no candidate
  for credit (design specification, section 3.1).
- `ID` reads 0x5F520300, the identification 0x5F5203 of the new base layout
  with metal revision 0x00 (section 6). Release 2.1 read release 2.0's
  0x5F520200.

The lone-pipe unit bench now also runs with the partition's RTL and fails on
release 2.1's collector (verification plan, section 2.1). The locked
testbench passes on the new RTL at both grades and `tb/pending` stays empty.
The top's first layout of the new RTL (top-020) clocked the partitions'
registers up to 605.2 ps at SS, past the 600 ps insertion cap, behind a
gated branch whose gate sat at one end of its registers; commit de43066
moves the top's clock gates amid their registers and keeps BUFx8 out of its
trees, and top-022's flat insertion is 546.3 ps.

In a fresh clone of 256a111 with an empty build folder and home, `make
signoff SIGNOFF_FLAGS=--record` rebuilt both layouts and gave SIGNOFF PASS
at `sfr_pipe` (29 checks), `sfr_pipe_1ghz` (28), `sfr_top` (30) and
`sfr_top_1ghz` (29) and SIGNOFF_SUMMARY PASS 19 of 19; commit ef6b810
records its figures in `runs/signoff.csv`. The release run of ef6b810 in the same clone redid no layout stage
and gave SIGNOFF PASS at all four configurations with `--release` (30, 29,
31 and 30 checks) and SIGNOFF_SUMMARY PASS 19 of 19, with every project
figure equal to the record run's, and `make handoff` packaged that build
(`doc/handoff_manifest.txt`, release 2.2). The record is
`runs/sfr_release_2.2.rst`.

The scripts and patches of metal revision 1 (`eco/rev01`) stay in the tree,
outside the build and the landing checks. `make eco-fold ECO=rev01` runs at
commit 979c479 and earlier, back to 73541ed, since the top's RTL has changed
since; the revision itself rebuilds at commit 824803d (release 1.2).

## Release 2.1

Release 2.1 is commit e1af067. It mends three function faults of the
top and lays the top out again (run top-019), with the partition layout of
release 2.0 (run pipe-016, rebuilt byte for byte):

- The collector's offers carry claims: the owner, then the pipes west of
  it, and a slot that nobody claimed goes to the owner or a pipe east of
  it. Pipe 0 or pipe 3 busy alone loses no candidate for credit; pipe 1 or
  pipe 2 busy alone still loses about one in six or one in four, which
  release 2.2 mends.
- Only a late update of an evicted flow, decided after the insert has
  written the slot's record, is discarded. A new flow's own updates and
  updates behind an abandoned insert are applied (section 3.3).
- The register bridge keeps its core-side handshake out of the core reset,
  so a core reset after the acknowledge never changes `hold_q` while the
  register side may load it (section 5).

Each fault has a unit bench that fails on release 2.0.1 and passes now
(verification plan, section 2.1). The locked testbench passes on the new
RTL at both grades, `tb/pending` stays empty, and `ID` still reads
0x5F520200. The top's first layout of the new RTL (top-018) placed
partition 1 13.4 ps after its strip, past the 12 ps that the port budgets
allow; commit ed62a4d chooses the partitions' last delay buffers against
their strips as well, and top-019 keeps every offset within 9.5 ps.

In a fresh clone of 4323da0 with an empty build folder and home, `make
signoff SIGNOFF_FLAGS=--record` rebuilt both layouts and gave SIGNOFF PASS
at `sfr_pipe` (29 checks), `sfr_pipe_1ghz` (28), `sfr_top` (30) and
`sfr_top_1ghz` (29) and SIGNOFF_SUMMARY PASS 19 of 19; commit e1af067
records its figures in `runs/signoff.csv`. The release run of e1af067 in the same clone redid no layout stage and gave SIGNOFF PASS at all four configurations with `--release` (30, 29, 31 and 30 checks) and SIGNOFF_SUMMARY PASS 19 of 19, with every project figure equal to the record run's, and `make handoff` packaged that build (`doc/handoff_manifest.txt` as kept at commit eb56da1). The record is
`runs/sfr_release_2.1.rst`.

## Release 2.0.1

Release 2.0.1 is commit c6e531a: release 2.0's layouts (runs pipe-016 and
top-015) with the testbench's two 1.0 ns faults mended in the locked
testbench, signed off at both speed grades. It changes no RTL, netlist,
placement or wiring. Commit d6b4ec8 synced `tb/` to the locked files and
emptied `tb/pending`, and `signoff lock` passes; the commits up to c6e531a
add `make bench-fault`, `make bench-probe` and `make compare-layouts`. The
later commits add records and documents only.

In a fresh clone of c6e531a with an empty build folder and home, `make
signoff SIGNOFF_FLAGS=--record` rebuilt both layouts, with final databases,
DEFs and parasitics whose SHA-256 equal those of release 2.0's hand-off
manifest, and gave SIGNOFF PASS at `sfr_pipe`, `sfr_pipe_1ghz`, `sfr_top`
and `sfr_top_1ghz` and SIGNOFF_SUMMARY PASS 19 of 19. Every recorded figure
equals release 2.0's, so `runs/signoff.csv` did not change and c6e531a is
the recording commit. The release run of the same commit in the same
clone gave SIGNOFF PASS at all four configurations with `--release` and
SIGNOFF_SUMMARY PASS 19 of 19, and `make handoff` rebuilt the package from
that build. The package equals release 2.0's in every file but the two GDS,
whose header times are now zero, and its manifest names release 2.0.1. The record is
`runs/sfr_release_2.0.1.rst`.

`make bench-fault` shows release 2.0's testbench failing `threshold` seed
6 and `set_full` seed 8 at 1.0 ns and `tb/` passing them. `make
bench-probe` runs `tb/` on the RTL over `threshold` seeds 1-200, `set_full`
seeds 1-300 and the other listed tests at seeds 1-20 at both periods: it
passed every run except seven listed misses over its two simulators, which
the testbench's own set-up limits stop with the RTL and the model in
agreement (verification plan, section 6).

Release 2.0 (73541ed) stays as it was signed off: at 850 MHz, and not at 1
GHz.

## Release 2.0

Release 2.0 is commit 73541ed. The later commits add checks and tests and
change no netlist, placement or wiring (release notes, section 4.5). It is a new base layout of both levels on the
outlines of 1.x, built with the 1 GHz constraints and judged by sign-off at
1 GHz (`sfr_pipe_1ghz`, `sfr_top_1ghz`) and at 850 MHz (`sfr_pipe`,
`sfr_top`).
Its sources hold the function of metal revision 1 (`STATUS.EXPORT_STALLED`
at the top, `STATUS.NO_CREDIT` in each partition), and `ID` reads
0x5F520200. `make eco-fold ECO=rev01` proves the sources equal to release
1.2's patched RTL with the `ID` set aside. Synthesis at 1.000 ns at the
highest effort keeps the partition at 55.8% utilization after placement, and
the repair after the clock tree closes every path class of 1.2 without an
RTL change (run record `runs/sfr_speed_grade_1ghz.rst`).

Commit 598c553 built both layouts (runs pipe-016 and top-015) in a fresh
clone with an empty build folder and home, by `make signoff
SIGNOFF_FLAGS=--record` with ten jobs in 70 minutes, and every project
check passed at both periods. Its 850 MHz top was open, because the top's
configuration named no partition run and took the 1 GHz one; commit
7830321 names it, and commit 73541ed re-records the top's power from the
same clone. That clone, brought to 73541ed, redid no stage, and `make
signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS at `sfr_pipe` (30
checks) and `sfr_top` (31 checks), SIGNOFF FAIL at `sfr_pipe_1ghz` and
`sfr_top_1ghz` on the testbench's two misses alone (bench, coverage,
mutants, gatesim and the top's level check), every project check passed at
both periods, and `signoff lock` passes.

Release 2.0's testbench failed two of its runs at `+period_ns=1.0`, by
faults of its own: `threshold` seed 6 and `set_full` seed 8 (verification
plan, section 3.1). Both passed at 1.176 ns, and cycle traces showed the RTL
and model acting as the specification states. They stood as open rows in
`tb/pending`, so the 1 GHz configurations could not pass with `--release`.
Release 2.0 is therefore signed off at 850 MHz and not at 1 GHz. Release
2.0.1 carries the mend in the locked testbench.

## Release 1.2

Release 1.2 is commit 824803d, metal revision 1 of the release 1.1 layouts
(`runs/sfr_eco_rev01.rst`), signed off with `--release` at both levels and
18 of 18 project checks. It still builds from its commit: in a clone of
824803d with `build/` linked to an empty folder, `make signoff
SIGNOFF_FLAGS=--release` rebuilds the 1.1 layouts, applies the revision and
signs the result off, as its record run did. Its sign-off compares the
project with today's locked files, which hold the 1 GHz limits and release
1.2's testbench with the revision's patch applied, so its lock check now
fails on five files (`signoff lock` in a clone of 824803d). A fresh clone of
824803d with an empty build folder and home rebuilt both 1.1 layouts and the
revision (`make final`, then `make eco-synth eco-spare ECO=rev01`, for each
level) with final DEFs equal byte for byte to those of the 1.2 release
build; its sign-off was not run again.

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
figures of the release 2.2 layouts, runs pipe-016 and top-022, built by the
clean-checkout `make signoff` with `--record` of commit 256a111 ("record
run"), whose sign-off of each configuration and project checks give the
figures, and the release run of ef6b810 on the same databases. Where
a figure differs between the grades, the 1 GHz value comes first. The
partition's figures equal release 2.0's, since its layout is rebuilt byte
for byte. Figures that involve the SRAMs rest on their typical-only timing
and power views and are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty, 1.000 ns | WNS >= 0 | sfr_pipe +1.4 ps (descriptor input port); sfr_top +44.0 ps (sign-off); flat over both levels +29.0 ps (inside a partition's hash stage) | 256a111 record run: pipe-016, top-022, `signoff-timing` |
| Setup, the same at 1.176 ns | WNS >= 0 | sfr_pipe +177.4 ps; sfr_top +220.0 ps; flat +205.0 ps | as above |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | sfr_pipe +7.9 ps; sfr_top +3.3 ps (sign-off, both grades); flat +5.3 ps | as above |
| Register clock | 100 MHz, asynchronous | constrained, crossings pass at the top at both grades | 256a111 record run: top-022 |
| Scan shift | 100 MHz, 8 and 9 chains | timed in `shift` at both grades; 8 of 8 chains shift in sfr_pipe, 9 of 9 in sfr_top | 256a111 record run: `signoff-scan` |
| Clock insertion from the pin, flat | <= 600 ps | 546.3 ps at SS, 370.5 ps at FF | 256a111 record run: `signoff-timing` |
| Clock skew over all partitions and the top, flat | <= 100 ps | 84.6 ps at SS with the SRAMs (52.5 ps over flip-flops), 67.0 ps at FF | 256a111 record run: `signoff-timing` |
| Partition clock offset against its strip and the top, flat (port budgets) | <= 12 ps; top's mean within 8 ps | 7.9 ps; 4.0 ps | 256a111 record run: `signoff-timing` |
| Partition clock (sign-off) | - | latency 246.3 ps, skew 39.0 ps | 256a111 record run: pipe-016 |
| SLVT share of instances | <= 25% | sfr_pipe 13.26% final; sfr_top 5.41% | 256a111 record run: `signoff-cells` |
| Cells off the approved list | none at any checkpoint | none at any checkpoint file of both levels | 256a111 record run: `signoff-cells` |
| Partition utilization, after placement | 54% within 2 points | 55.77% with 364 spare cells (59.18% routed, not judged) | 256a111 record run: `signoff-floorplan` |
| Channels between partitions | <= 12 um | at most 10.038 um | 256a111 record run: `signoff-floorplan` |
| Outline (die area) | 16,112 um2 partition, 102,350 um2 top | 16,111 and 102,349 um2 | 256a111 record run: sign-off `goals` at both grades |
| Port budgets | absolute, as specified | unchanged at both grades; offset terms of 1.1 kept (specification, section 10.1) | 256a111 record run |
| Throughput, all pipes | >= 2.0 G/s at 1 GHz; >= 1.7 G/s at 850 MHz | 2.0 G/s at 1.0 ns; 1.7007 G/s at 1.176 ns | 256a111 record run: bench `+test=workload` |
| Throughput, slowest pipe | >= 0.5 G/s; >= 0.425 G/s | 0.5 G/s; 0.42517 G/s | as above |
| Static IR drop | 1% partition, 2% top, 3% in all | at 1 GHz sfr_pipe 0.126%, sfr_top 1.641%, 1.767% in all; at 850 MHz sfr_pipe 0.107%, sfr_top 1.484%, 1.591% in all | 256a111 record run: `signoff-ir` |
| Power at the workload | - | sfr_pipe 37.41 mW at 1 GHz, 33.84 mW at 850 MHz; sfr_top with its partitions 180.24 mW at 1 GHz, 162.71 mW at 850 MHz | 256a111 record run: sign-off `power` |
| Router violations, DRC, LVS | none | none at either level | 256a111 record run: pipe-016, top-022 |
| No unknown control output after reset | none | none in 51,275 samples on RTL, synthesized and final netlists | 256a111 record run: `signoff-xcheck` |
| Hold buffers (aim of release 1.1, not a target) | <= 700 per level | sfr_pipe 1,307, sfr_top 720; 5,948 over the chip (2.1: 1,307, 702, 5,930) | 256a111 record run: pipe-016, top-022 final DEFs |
| Planned size (estimate) | 31,400 cells per partition, 24,400 top | 31,042 and 24,413 at synthesis; 148,543 over all levels | 256a111 record run: sign-off `size` |
| Sign-off, 850 MHz | SIGNOFF PASS at every level | 2.2: SIGNOFF PASS at sfr_pipe (30 checks passed) and sfr_top (31) with `--release` | ef6b810 release run |
| Sign-off, 1 GHz | SIGNOFF PASS at every level | 2.2: SIGNOFF PASS at sfr_pipe_1ghz (29 checks passed) and sfr_top_1ghz (30) with `--release` | ef6b810 release run |
| Project checks at both periods | pass | all 15 project items pass at both periods; SIGNOFF_SUMMARY PASS 19 of 19 with the four sign-off runs | ef6b810 release run |

## Use

The design is built and checked with make. `make help` lists the targets.
The test command, which the landing checks run, is

    make ci

It builds the approved cell list, shows the cell, equivalence, view
corner-order and layout comparison checks failing on their bad inputs, runs the reference model's
and the RTL's unit tests, the sign-off command's design, testbench, coverage and mutant
checks at both levels at 850 MHz and the lock, design and testbench checks
of both 1 GHz configurations, the flow of `sfr_pipe` through placement at 1
GHz with its floorplan and cell checks, the equivalence of the placed
netlist with the RTL, synthesis of `sfr_top`, and the early sign-off of both
levels at both grades.
`make signoff` rebuilds both levels to GDS and runs the whole sign-off of
the four configurations and the project's own checks at both periods
(`doc/verification.rst`); it runs outside the landing checks, and took about
60 to 80 minutes with ten jobs from a clean checkout (59 minutes for
release 2.2's record run).
`SIGNOFF_FLAGS=--release` or `--record` is passed to the sign-off command.
`make grade-designs` writes the design descriptions of the 1 GHz grade,
`make handoff` builds the hand-off package of both levels, `make eco` and
`make eco-spare` run timing and functional ECO rounds (`doc/eco.rst`),
`make eco-fold ECO=rev01` proves the sources of commits 73541ed to 979c479
equal to release 1.2's patched RTL, and `make prove-mutants` reruns the proofs of the mutants listed as
equivalent. `make bench-fault` rebuilds release 2.0's testbench from `tb/`
by reversing the mend of `tests/cases/tb_mended` and shows it failing its
two 1.0 ns runs, which `tb/` passes; `make bench-probe` runs `tb/` over wide
seed ranges at both periods (`BENCH_SIM=project` for the project's
simulator) against the listed misses of `tests/cases/bench_probe`; and
`make compare-layouts OTHER=DIR` compares the final layouts of both levels
with another build's. None of these three is part of `make ci`.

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
| `model/`, `tb/` | reference model, self-checking top-level testbench (locked) and its open items (`tb/pending`, empty) |
| `tests/` | unit benches, test inputs written here (`cases/`) and from elsewhere (`fixtures/`) |
| `constraints/` | SDC by level, mode and speed grade |
| `flow/` | one Tcl script per layout stage, settings by level |
| `scripts/` | approved cell list, floorplan and sign-off checks of the project, hand-off generators, mutant proofs, testbench runs beyond the run list, layout comparison |
| `signoff/` | sign-off configurations of both grades and the specification's limits |
| `doc/` | specification, interface, integration notes, design review, verification plan, ECO guide, cell-list result, release notes |
| `runs/` | run table and records of the runs that decided something |
| `tools/` | tool command lines, synthesis script, versions |
