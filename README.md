# Antshrike-SO

Antshrike-SO is the stream-output unit of a desktop GPU's geometry front end, four
of which sit on each chip. Geometry-shader waves export vertex data to it in
256-bit beats. It packs the data into a staging buffer of eight 128x64 register
files, releases primitives in API order through an 80-entry reorder buffer, reserves
space in one of four ring buffers and writes the data to L2 as 64-byte requests on
a credit link, at one 32-byte beat per cycle. A committed offset for each stream
tells the driver which data are in memory. It is one flat block on ASAP7 with ten
register-file macros, a switched supply VDD_SO for the data path and an always-on
supply VDD_AO for the registers that the driver keeps, in an L-shaped region along
the south and east edges. One layout serves two speed grades: a core clock of
937.5 MHz for 30 Gb/s GDDR7 parts and 1000 MHz for 32 Gb/s parts. Release 1.2
clock-gates the always-on register banks and the rarely loaded banks of the data
path, so that the block draws 0.26 mW on VDD_AO at TT in its common standby
state, with VDD_SO off and the driver polling.

![Routed layout: the always-on L along the south and east edges, the keep-out at the north-east corner, the staging and metadata register files in columns at the north-west](doc/layout_routed.png)

The picture is the routed design of release 1.2 (layout of commit 8d94fec),
before the ECO adds its hold buffers (`make routed-picture`). The placed design
is in doc/layout_placed.png.

## Targets and results

The figures below are those of release 1.2 (commit 0225127, layout of commit
8d94fec, which the committed hand-off views come from), from its release run
(runs/release-1.2.rst), but the gating tests on the RTL, which come from run
gating-tests-1 and run again in CI, and the static IR row, which comes from run
signoff-10 of the head's layout (commit ed34a94), solved at the feed points
that the power grid stage wrote for it. Run records
are in [runs/](runs/), with the run table in runs/runs.csv. A figure in bold
misses its limit and stands in signoff/pending.

| Target (the specification's) | 937.5 MHz | 1000 MHz | Release 1.1, 937.5 / 1000 MHz | Check |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C with 5% OCV in func | +98.2 ps | +31.6 ps | +108.1 / +41.4 ps | sign-off slack |
| Setup in so_off / shift | +98.2 / +668.6 ps | +31.6 / +668.6 ps | | sign-off slack |
| Hold in every mode at FF | +25.0 ps | the same | +25.0 ps | sign-off slack |
| Workload power at TT, at most 33.0 / 35.2 mW | 32.959 mW | 35.161 mW | 34.76 / 37.09 mW | sign-off power, goals |
| Standby power on VDD_AO at TT, simulated standby, at most 0.30 / 0.32 mW | 0.258 mW | 0.275 mW | 1.963 / 2.093 mW (run standby-3) | own check-standby |
| Standby leakage on VDD_AO at SS, 100 C, at most 40 uW | 39.77 uW | the same | 74.32 uW (run standby-3) | own check-standby |
| Standby power at SS / FF | 0.246 / 0.342 mW | 0.260 / 0.365 mW | 1.621 / 2.523, 1.724 / 2.691 mW | own check-standby |
| Clock skew of clk over both trees, across the offset loop and the clamps, SS / FF | 21.4 / 16.5 ps | the same | 23.2 / 19.6 ps | own check-clock-tree |
| Clock skew of the always-on tree of clk and of clk_axi, SS / FF, at most release 1.1's | 9.3 / **6.9 ps**, **7.7 / 4.8 ps** | the same | 9.9 / 5.8 ps, 4.3 / 3.2 ps | own check-clock-tree |
| Clocks: core, AXI4-Lite divided by two, scan shift 100 MHz | 1.0667, 2.1333, 10 ns | 1.0, 2.0, 10 ns | the same | sign-off sdc |
| Port budgets in ps, skew at port registers | met, port skew 10.8 ps | met, port skew 10.8 ps | met, port skew 14.3 ps | sign-off slack, clocks |
| Clamp enable to the l2_ outputs (486.7 / 420 ps) | met: every output path has at least +136.3 ps at SS | met: at least +69.6 ps | +169.8 / +103.1 ps | sign-off slack |
| SLVT at most 35% of cells | 2.1% (1,000) | the same | 4.6% | own check-vt |
| Static IR at most 3% at 1.25 times workload power (2.4% at its own) | VDD_SO 1.29%, VDD_AO 1.22%, VSS 1.34% at 32.96 mW | VDD_SO 1.38%, VDD_AO 1.31%, VSS 1.42% at 35.16 mW | 1.27 / 1.35% on VDD_SO | sign-off power, ir |
| Every switched cell in its region, every clamp and always-on flop on VDD_AO | 24,605 switched cells and 10 macros, 8,338 always-on cells (1,527 flops), 725 clamps, no unclamped load | the same | 1,526 always-on flops, 725 clamps | own check-domains |
| DRC and LVS with both rails | 0 markers beyond the stock rules, 0 shorts, 0 opens, every port labelled | the same GDS | 0 markers beyond the stock rules, 0 opens, 0 shorts | sign-off drc, lvs |
| Clock-gating tests (PR-1 to PR-3, resets alone, restore, BIST from a gated idle state) | 6 of 6 on the RTL and on the final netlist | the same netlist | not applicable | own gating-tests |
| Power-cycle simulation and memory BIST on the final netlist | 6 of 6, BIST 2,566 cycles | the same netlist | 6 of 6, BIST 2,566 cycles | own power-sim, sign-off gatesim |
| Scan chains within one domain and clock | 24 chains, 7,887 flops, up to 389 a chain, shift passes | the same | 24 chains of 318 to 388 flops | own check-scan |
| Sustained throughput 32 B per cycle, first request within 8 cycles, age bound | 32.0, 7 cycles, 65 credit cycles | the same | the same | sign-off bench |
| Outline at 52% utilization, die at most 17,400 um2 | 120.2 x 144.2 um, 17,331 um2 | the same | the same | sign-off goals |
| About 50,000 cells, reorder depth within 32 to 80 | depth 80, 34,886 synthesized, 48,275 after the ECO | the same | 34,612, 47,226 | sign-off size |
| Coverage and mutants | lines 98.6%, branches 98.5%, mutants 100% and 85% | the same RTL | 98.6 / 98.7%, 100 / 90% | sign-off coverage, mutants |

## Releases

A release is named by its commit on the main branch and by the run record of its
release run. The repository keeps no release tags, so a release is rebuilt from a
checkout of its commit. The releases are listed below.

| Release | Commit | Run record | Grades signed off |
|---|---|---|---|
| 1.0-rc1, withdrawn | f9a3a33 | release-1.0-rc1 | 937.5 MHz, before its timing models failed the readback |
| 1.0 | 4d658a3 | release-1.0 | 937.5 MHz |
| 1.1 | 7723936 | release-1.1 | 937.5 MHz and 1000 MHz |
| 1.2-rc1 | 01963c6 | release-1.2-rc1 | Not signed off: five misses stood in signoff/pending |
| 1.2 | 0225127 | release-1.2 | 937.5 MHz and 1000 MHz by the command; two own clock-tree checks fail (signoff/pending) |

For release 1.2, a clean clone of commit 0225127 with an empty build folder and
an empty HOME ran `make signoff SYNTH_THREADS=8 PNR_THREADS=8
SIGNOFF_FLAGS=--release`. It rebuilt every stage to GDS with the ECO, the clock
trim of the ECO layout and the hand-off views, and `signoff run
signoff/antshrike_so.toml --release` and `signoff run
signoff/antshrike_so_1000.toml --release` both gave SIGNOFF PASS with 31
checks. The own checks passed 10 of 12. The clock-tree check failed at both
grades on the always-on skews, which stand in signoff/pending, so the release
is not signed off as a whole. `make handoff-check` passed at both grades.
Another clean clone of the same commit rebuilt the stages up to the hand-off
views with four threads, and its netlist, layouts and views equalled those of
the release build byte for byte, but for dates (runs/release-1.2.rst). Later
commits change the pending list, the run records, the documents, the
recorded sign-off figures in runs/signoff.csv, which a run with `--record` on
the release layout wrote (run record-1.2), and the analysis of the clock trim.
None of those changes the design, the layout stages or the views. Commit
ed34a94 then changed the clock trims of the layout (run layout-trim-4), and the
views were renewed from its layout; that head is not a release (section What
is closed and what is open).

For candidate 1.2-rc1, a clean clone of commit 01963c6 ran the same command in
81 minutes. Both sign-offs passed 30 checks and failed the power goal (33.014
and 35.219 mW), the own checks passed 8 of 12, and a four-thread rebuild
equalled the release build (runs/release-1.2-rc1.rst).

For release 1.1, a clean clone with an empty build folder and an empty HOME ran
`make signoff SYNTH_THREADS=8 PNR_THREADS=8 SIGNOFF_FLAGS=--release`. It rebuilt
every stage to GDS with the ECO and the hand-off views, ran `signoff run
signoff/antshrike_so.toml --release` and `signoff run
signoff/antshrike_so_1000.toml --release` on the same GDS, and then the own
checks at both grades. `make handoff-check` read the views back at both grades
(runs/release-1.1.rst). The synthesized netlist, the routed and ECO layouts and
the hand-off views equalled those of signoff-7 byte for byte. Later commits
change only documents and run records.

For release 1.0, `make signoff SYNTH_THREADS=8 PNR_THREADS=8
SIGNOFF_FLAGS=--release` in a clean checkout of commit 4d658a3 rebuilt every
stage to GDS with the ECO and the hand-off views, and its `signoff run
signoff/antshrike_so.toml --release` gave SIGNOFF PASS with 31 checks. The own
checks passed 7 of 7 and `make handoff-check` passed (runs/release-1.0.rst).
Candidate 1.0-rc1 was withdrawn because its timing models failed the readback
(runs/release-1.0-rc1.rst).

`make handoff` writes the views below
into build/handoff/. The LEF and the Liberty models are also committed in
handoff/views/, and sign-off compares them with the rebuilt ones. The Antshrike-SO
Integration Notes describe each view and what it rests on.

| View | Files |
|---|---|
| Layout with both supplies | antshrike_so.gds |
| Abstract with VDD_SO, VDD_AO and VSS pins and the keep-out left open | antshrike_so.lef |
| Timing models, both rails on and VDD_SO off, at SS, TT and FF | antshrike_so_on_{slow,typical,fast}.lib, antshrike_so_so_off_{slow,typical,fast}.lib |
| Power intent, two domains, clamps and power states | antshrike_so.upf |
| Netlists without and with supplies | antshrike_so.v, antshrike_so.pg.v |
| Parasitics for each corner | antshrike_so.{slow,typical,fast}.spef |
| Constraints for each mode, at 937.5 MHz and at 1000 MHz | antshrike_so.{func,so_off,shift}.sdc, antshrike_so_1000.{func,so_off,shift}.sdc |

The model writer follows no arc from one cell output to another and takes no
slew from inputs held by case analysis, so `make handoff` moves each port
check's arcs to the layout's port timing in the open timer where the writer
reads more slack (up to 16.8 ps at the completion inputs at SS on the layout
of release 1.0, run handoff-models-1, and up to 2.8 ps at l2_req_valid on that
of release 1.1, run signoff-7). `make handoff-check` reads every view back in fresh sessions
of the open tools: a wrapper that instantiates the block from its LEF and
Liberty is linked and timed in both power states, and its setup and hold slack
for each transition at each port must lie within 2 ps above and 25 ps below the
block's flat timing.

## What is closed and what is open

Release 1.2 adds the clock gating of the Antshrike-SO Specification, section
15. Its plan was reviewed twice before the RTL, and each fault found has a fix
and a test or run (Antshrike-SO Design Review, section 6). The RTL is frozen at
commit 28ecea9 (runs/rtl-freeze-4.rst), with 20 always-on gates and 37 in the
switched domain. The locked testbench passes unchanged, and the own gating
tests, written from the specification, pass 6 of 6 on the RTL and on the final
netlist and catch each of the three planted faults of the review and the two
control mutants that the locked bench misses. Standby on VDD_AO fell from 1.96
to 0.26 mW at TT, and the always-on leakage at SS from 74.3 to 39.8 uW, within
their limits at both grades. The workload power fell from 34.76 to 32.96 mW at
937.5 MHz and from 37.09 to 35.16 mW at 1000 MHz, within the goals, and both
sign-offs of release 1.2 pass the release bar.

The clock trims that reached this (runs layout-trim-1 and layout-trim-2) choose
the tree stage's trims of the gated banks by clock power, trim the always-on
clock trees by threshold on sign-off's extraction of the routed layout in the
ECO and again on that of the ECO layout, and let the ECO's threshold recovery
try LVT for an SLVT cell that cannot take RVT.

Open in release 1.2, in signoff/pending:

- The always-on tree of clk has 9.3 / 6.9 ps of skew at SS / FF against
  release 1.1's 9.9 / 5.8 ps, and clk_axi 7.7 / 4.8 ps against 4.3 / 3.2 ps.
  The own clock-tree check fails on them at both grades, so the release is not
  signed off as a whole. Run layout-trim-3 showed that no choice of thresholds
  meets either tree on that layout: the spread lies inside the gated banks,
  leaf by leaf. The skew of clk across the offset loop and the clamps is within
  release 1.1's.
- The standby leakage at SS is 0.23 uW within its limit, so any later change
  of the always-on cells' thresholds must be judged against it.

After release 1.2, commit ed34a94 balances the always-on trees leaf by leaf
(run layout-trim-4). The ECO's clock trim also gives the always-on clock
buffers new sizes, and both trims choose exactly, with SCIP from the machine's
OR-Tools, under each register's setup and hold slack. Commit 0a505ee holds it
with the views of its layout. A clean clone of 0a505ee ran `make signoff
SYNTH_THREADS=8 PNR_THREADS=8 SIGNOFF_FLAGS=--release` (run signoff-9): both
sign-offs gave SIGNOFF PASS with 31 checks (setup +98.2 / +31.6 ps, hold +24.4
ps, workload power 32.961 / 35.163 mW within the goals, IR at most 1.42%), and
the own clock-tree check read 8.8 / 6.5 ps for the always-on tree of clk and
3.8 / 3.4 ps for clk_axi at both grades. Both trees now meet release 1.1's
figures at SS and still miss at FF, by 0.7 and 0.2 ps, so the two rows stay in
signoff/pending with these figures, and 0a505ee is not a release. The counter
banks of streams 1 and 3 hang on 48 um driver nets, which the ECO routes again
when one of their leaves takes a new size; that is where the ECO's prediction
missed. The other own checks passed, standby included: 257.5 / 274.4 uW at
TT and 38.82 uW of leakage at SS, 1.18 uW within its limit (runs/signoff-9.rst).

Commit 1291ec1 writes the sign-off settings' feed points from the power grid
stage's output, and CI and the grading fail when they differ from it. A clean
clone of 1291ec1 ran the same command in 96 minutes (run signoff-10). Both
sign-offs gave SIGNOFF PASS with 31 checks and the figures of signoff-9, but
for the VDD_SO drop, now solved at the feed points of the current bump rows
(1.29 / 1.38%). The own checks passed 10 of 12, with the same two clock-tree
misses, and `make handoff-check` passed at both grades (runs/signoff-10.rst).
The head is not a release.

Open or estimated as before:

- The register files have typical-only timing views, so every timing figure that
  rests on them is an estimate. Their delays are derated by 1.67 late and 0.65
  early in every corner, from the kit's corner ratios of comparable cells
  (Antshrike-SO Specification, section 11), and their sign-off views carry the
  specification's power only (section 12), scaled by 1000/937.5 at the faster
  grade (section 14).
- The timing models are compared with flat timing only at the ports' own
  conditions (zero input and clock slew, 10 fF load). The clock ports are left
  out of the comparison, and the three SPEF corners are equal because the kit
  has one set of extraction rules.
- Mutants that survive the locked testbench, all in the control draw: the BIST
  flush state, which only a faulty register file shows, and two of the fourth
  freeze that show only with the gates closed (a lost WRITTEN_HI write of
  stream 3 in standby, and a counter shadow that loads on every read). The own
  gating tests catch both of these (runs/gating-tests-1.rst), and the locked
  bench needs such a test in a later functional release.
- The standby figures come from a simulation without cell delays, so glitches
  are not counted, and the kit has no hot fast corner.
- The clock trims predict the skews as the sum of each move's shifts. The
  trim of the ECO layout, by threshold alone, read back exactly (17 changes,
  run layout-trim-4); the ECO's trim, whose new sizes are routed again, missed
  by up to 1.3 ps at FF. The solver's searches end at a node limit of 5,000
  where they cannot prove their optimum, so a better choice may exist.
- Flat timing across a hierarchy does not apply: the block is one level with no
  hardened sub-block.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It checks that the generated design file of the 1000 MHz grade
(signoff/antshrike_so_1000.design.json, written from design.json by `make
grade-design`) is current, and runs the sign-off command's lock, design, bench,
coverage and mutants checks, its design and bench checks at the 1000 MHz grade,
the reference model's tests, the four-state power simulations and clock-gating
tests on the RTL, synthesis, the layout flow through placement, equivalence of
the placed netlist with the RTL, the early sign-off of the placed layout, the
floorplan check and `make check-power-sources`, in about 15 minutes (14 min
58 s at commit 0c3799c, in a clean clone with an empty HOME; 12 of 12 steps
passed).
`make check-power-sources` fails when the feed points of the sign-off settings
(signoff/antshrike_so.common.toml) are not those that the power grid stage
wrote for the layout in build/, and `make power-sources` writes them from it.
`make signoff` rebuilds every stage from a clean checkout to GDS, the ECO, the
clock trim of the ECO layout and the hand-off views included. It then checks
the feed points and runs the whole sign-off at 937.5 MHz
(signoff/antshrike_so.toml) and at 1000 MHz (signoff/antshrike_so_1000.toml), one
after the other on the same layout, and the project's own checks (scan shift,
domains, clock trees, threshold mix, flat timing, power-cycle simulations,
clock-gating tests on the final netlist, standby power, floorplan). It fails when either sign-off run ends in SIGNOFF FAIL or ERROR, or an
own check fails, but only after all of them have run. `make signoff-grades` runs
that part alone on the layout in build/, where check-floorplan first rebuilds the
placement if its inputs have changed (run make-signoff-1). The clock-tree and flat-timing checks run
once for each grade, with its core period and the parasitics of its own sign-off
run (`make check-clock-tree GRADE=antshrike_so_1000`). `make handoff` writes the
integrator's views (GDS, LEF, Liberty for each power state, UPF, netlists, SPEF,
SDC) to build/handoff/, and `make handoff-check` reads them back. `make
standby-power` simulates a standby on the final netlist at each grade, reports
the power drawn on VDD_AO at each corner from that simulation, and fails above
the specification's standby limits (Antshrike-SO Integration Notes, section 12).
`make gating-faults` plants the review's gating faults in a copy of the RTL and
expects each to fail its test, and `make power-breakdown` writes the power
tables of run power-1. The layout's clock trims solve their choice with SCIP
from the machine's OR-Tools (/opt/or-tools/bin/scip, or CLOCK_TRIM_SOLVER) and
write their predicted skews and the span of each gated bank to
build/layout/clock_trim_report.txt and clock_trim_eco_report.txt (run
layout-trim-4). `make model`
runs the Murphi protocol models, and `make model-variants` the broken variants
that each must fail, outside CI.

The machine needs the `signoff` command, which is the project's sign-off, and the
team's synthesis, place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), with Verilator, Yosys, OpenROAD, KLayout,
Python 3 with NumPy, the ASAP7 platform of OpenROAD-flow-scripts, and the SCIP
solver of OR-Tools, which the layout's clock trims call. The Murphi models need
the Debian package rumur. build/ is a working folder and is not kept in the
repository.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file, and the register-file models in rtl/macros/ |
| tb/ | Self-checking top-level testbench, twelve runs |
| model/ | Reference model in Python and the two Murphi models |
| constraints/ | SDC by clock, interface and mode (func, so_off, shift) |
| flow/ | Layout stages: floorplan, pins, grid, scan, placement, clock tree, routing, finish, ECO |
| upf/ | Power intent of the two domains |
| signoff/ | Sign-off configuration, locked limits, the own checks' make fragment and the pending list |
| tests/ | Own checks: floorplan, scan shift, domains, clock trees, four-state power and clock-gating tests, model tests, standby power, and their own test inputs in tests/cases/ |
| handoff/ | Scripts that write and read back the integrator's views, and the committed LEF and Liberty in handoff/views/ |
| tools/ | Everything that names the team's tools |
| doc/ | Specification, interface specification, integration notes, design review, protocol models |
| runs/ | Run table, run records and the recorded sign-off figures |
