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
937.5 MHz for 30 Gb/s GDDR7 parts and 1000 MHz for 32 Gb/s parts.

![Routed layout: the always-on L along the south and east edges, the keep-out at the north-east corner, the staging and metadata register files in columns at the north-west](doc/layout_routed.png)

The picture is the routed design of runs signoff-7 and release-1.1, before the
ECO adds its hold buffers (`make routed-picture`). The placed design is in
doc/layout_placed.png.

## Targets and results

The figures below come from run signoff-7 (`make signoff-grades
SIGNOFF_FLAGS=--record` at commit 7723936), which gave SIGNOFF PASS with 30
checks at each grade on the same GDS, with the own checks passing 9 of 9,
unless the row names another run. The release run release-1.1 rebuilt the same
layout from a clean checkout of that commit. Run records are in [runs/](runs/),
with the run table in runs/runs.csv.

| Target (the specification's) | 937.5 MHz | 1000 MHz | Check |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C with 5% OCV in func / so_off / shift | +108.1 / +108.1 / +678.3 ps | +41.4 / +41.4 / +678.3 ps | sign-off slack |
| Hold in every mode at SS, TT and FF | +25.0 ps (FF), +55.2 ps (SS) | the same | sign-off slack |
| Clocks: core, AXI4-Lite divided by two, scan shift 100 MHz | 1.0667, 2.1333, 10 ns | 1.0, 2.0, 10 ns | sign-off sdc |
| Port budgets in ps, skew at port registers | met, port skew 14.3 ps | met, port skew 14.3 ps | sign-off slack, clocks |
| Clamp enable to the l2_ outputs (486.7 / 420 ps) | +169.8 ps | +103.1 ps | sign-off slack, runs/signoff-7.rst |
| SLVT at most 35% of cells | 4.6% (2,159 of 47,226) | the same | own check-vt |
| Static IR at most 3% at 1.25 times workload power (2.4% at its own) | VDD_SO 1.27%, VDD_AO 1.21%, VSS 1.24% at 34.76 mW | VDD_SO 1.35%, VDD_AO 1.29%, VSS 1.32% at 37.09 mW | sign-off power, ir |
| Every switched cell in its region, every clamp and always-on flop on VDD_AO | 25,090 switched cells and 10 macros, 8,175 always-on cells (1,526 flops), 725 clamps, no unclamped load | the same | own check-domains |
| DRC and LVS with both rails | 0 markers beyond the stock rules, 0 opens of 48,399 nets, 0 shorts | the same | sign-off drc, lvs |
| Power-cycle simulation on the final netlist | 6 of 6 four-state tests pass, 725 of 725 clamp inputs forced | the same netlist | own power-sim |
| Memory BIST on all ten macros on the final netlist | passes, 2,566 cycles | passes, 2,566 cycles | sign-off gatesim, own power-sim |
| Sustained throughput 32 B per cycle | 32.0 aligned, 32.0 misaligned | 32.0 aligned, 32.0 misaligned | sign-off bench |
| First L2 request within 8 cycles of a completion at an empty head | 7 cycles | 7 cycles | sign-off bench |
| Open line sent within the age bound of 64 credit cycles (68 with the wait) | 65 credit cycles | 65 credit cycles | sign-off bench |
| Scan chains within one domain and clock | 24 chains of 318 to 388 flops, shift passes | the same | own check-scan |
| Clock trees (clk, switched domain, SS) | 328.5 to 351.6 ps, skew 23.2 ps | the same | own check-clock-tree at each grade |
| Outline at 52% utilization, 1.2 times as tall as wide, die at most 17,400 um2 | 51.9% at the floorplan, 120.2 x 144.2 um, 17,331 um2 | the same | own check-floorplan, sign-off goals |
| About 50,000 cells, reorder depth within 32 to 80 | depth 80, 34,612 synthesized, 47,226 placed (planned size corrected to about 40,000) | the same | sign-off size |
| Coverage and mutants | lines 98.6%, branches 98.7%, mutants 100% and 90% | the same | sign-off coverage, mutants |
| Standby power on VDD_AO with VDD_SO off, simulated standby, SS / TT / FF | 1.62 / 1.96 / 2.52 mW | 1.72 / 2.09 / 2.69 mW | own standby-power, run standby-3 |

## Releases

A release is named by its commit on the main branch and by the run record of its
release run. The repository keeps no release tags, so a release is rebuilt from a
checkout of its commit. The releases are listed below.

| Release | Commit | Run record | Grades signed off |
|---|---|---|---|
| 1.0-rc1, withdrawn | f9a3a33 | release-1.0-rc1 | 937.5 MHz, before its timing models failed the readback |
| 1.0 | 4d658a3 | release-1.0 | 937.5 MHz |
| 1.1 | 7723936 | release-1.1 | 937.5 MHz and 1000 MHz |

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

Closed at commit 7723936: every exit criterion of the specification above at
both speed grades on one layout, and every view of the hand-off, written and
read back at both grades. Each grade's release-bar sign-off passed with none
failed, the own checks passed at both grades, `make handoff-check` passed, and
the pending list is empty. The 1000 MHz grade closed on the first layout built
for it and gained margin with the RTL of the third freeze and a setup margin in
repair (runs/speed-1.rst, runs/speed-2.rst). The speed grade review's three
cases each have a fix and a check, and the third RTL freeze was reviewed case
by case without a failing case (Antshrike-SO Design Review, sections 4 and 5).
The RTL is frozen at commit 40c20b8, and runs/rtl-freeze-3.rst gives the reason
for each change since the second freeze.

Open or estimated:

- The register files have typical-only timing views, so every timing figure that
  rests on them is an estimate. Their delays are derated by 1.67 late and 0.65
  early in every corner, from the kit's corner ratios of comparable cells
  (Antshrike-SO Specification, section 11), and their sign-off views carry the
  specification's power only (section 12), scaled by 1000/937.5 at the faster
  grade (section 14).
- The committed views and the recorded figures come from builds with eight
  threads for synthesis and layout. Release 1.0 showed a clean build at four
  threads to give the same netlist, layouts and views; that was not repeated
  for release 1.1.
- The timing models are compared with flat timing only at the ports' own
  conditions (zero input and clock slew, 10 fF load), and the move of their arcs
  is the same at every table point. The clock ports are left out of the
  comparison, the asynchronous ports are compared with their bounds counting
  the clock latency (runs/handoff-models-2.rst), and the three SPEF corners are
  equal because the kit has one set of extraction rules.
- Mutants that survive the benches, both in the control draw: the BIST flush
  state, which only a faulty register file shows (the stuck-bit run of the own
  power tests catches it, as a fault entry of sign-off), and bit 17 of the
  WRITTEN_HI increment of stream 3 stuck at 0, which shows only when bits 16:0
  of WRITTEN_HI are all ones as a carry comes in. The testbench is locked for
  this release and reaches neither. The formal comparison of the third RTL
  freeze with the released RTL covers that increment (Antshrike-SO Design
  Review, section 5).
- The standby power of this layout, from a simulated standby, is above the
  limits that the specification sets for release 1.2 (1.96 / 2.09 mW at TT
  against 0.30 / 0.32 mW, and 74.3 uW of leakage at SS against 40 uW), and both
  standby checks stand in signoff/pending. The kit's fast corner is at 0 C, so
  the leakage of a hot fast die is not given (runs/standby-3.rst).
- Flat timing across a hierarchy does not apply: the block is one level with no
  hardened sub-block.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It checks that the generated design file of the 1000 MHz grade
(signoff/antshrike_so_1000.design.json, written from design.json by `make
grade-design`) is current, and runs the sign-off command's lock, design, bench,
coverage and mutants checks, its design and bench checks at the 1000 MHz grade,
the reference model's tests, the four-state simulations on the RTL, synthesis, the layout flow
through placement, equivalence of the placed netlist with the RTL, the early
sign-off of the placed layout and the floorplan check, in about 17 minutes. `make
signoff` rebuilds every stage from a clean checkout to GDS, the ECO and the
hand-off views included. It then runs the whole sign-off at 937.5 MHz
(signoff/antshrike_so.toml) and at 1000 MHz (signoff/antshrike_so_1000.toml), one
after the other on the same layout, and the project's own checks (scan shift,
domains, clock trees, threshold mix, flat timing, power-cycle simulations,
standby power, floorplan). It fails when either sign-off run ends in SIGNOFF FAIL or ERROR, or an
own check fails, but only after all of them have run. `make signoff-grades` runs
that part alone on the layout in build/, where check-floorplan first rebuilds the
placement if its inputs have changed (run make-signoff-1). The clock-tree and flat-timing checks run
once for each grade, with its core period and the parasitics of its own sign-off
run (`make check-clock-tree GRADE=antshrike_so_1000`). `make handoff` writes the
integrator's views (GDS, LEF, Liberty for each power state, UPF, netlists, SPEF,
SDC) to build/handoff/, and `make handoff-check` reads them back. `make
standby-power` simulates a standby on the final netlist at each grade, reports
the power drawn on VDD_AO at each corner from that simulation, and fails above
the specification's standby limits (Antshrike-SO Integration Notes, section 12). `make model`
runs the Murphi protocol models, and `make model-variants` the broken variants
that each must fail, outside CI.

The machine needs the `signoff` command, which is the project's sign-off, and the
team's synthesis, place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), with Verilator, Yosys, OpenROAD, KLayout,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts. The Murphi models need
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
| tests/ | Own checks: floorplan, scan shift, domains, clock trees, four-state power tests, model tests, standby power, and their own test inputs in tests/cases/ |
| handoff/ | Scripts that write and read back the integrator's views, and the committed LEF and Liberty in handoff/views/ |
| tools/ | Everything that names the team's tools |
| doc/ | Specification, interface specification, integration notes, design review, protocol models |
| runs/ | Run table, run records and the recorded sign-off figures |
