# Antshrike-SO

Antshrike-SO is the stream-output unit of a desktop GPU's geometry front end, four
of which sit on each chip. Geometry-shader waves export vertex data to it in
256-bit beats. It packs the data into a staging buffer of eight 128x64 register
files, releases primitives in API order through a 64-entry reorder buffer, reserves
space in one of four ring buffers and writes the data to L2 as 64-byte requests on
a credit link, at one 32-byte beat per cycle. It is one flat block on ASAP7 at
937.5 MHz with ten register-file macros, a switched supply VDD_SO for the data path
and an always-on supply VDD_AO for the registers that the driver keeps, in an
L-shaped region along the south and east edges.

![Placed layout: the always-on L along the south and east edges, the keep-out at the north-east corner, the staging and metadata register files in three columns](doc/layout_placed.png)

The picture is the placed design of run signoff-4 (`make layout-picture`).

## Targets and results

The figures below come from commit 6796be4 and its whole sign-off run signoff-4
(`make signoff`), which gave SIGNOFF PASS, unless the row names another run. Run
records are in [runs/](runs/), with the run table in runs/runs.csv.

| Target (the specification's) | Result | Check |
|---|---|---|
| Setup at SS, 0.63 V, 100 C with 5% OCV in func / so_off / shift | +19.8 / +19.8 / +644.7 ps | sign-off slack |
| Hold in every mode at SS, TT and FF | +25.0 ps | sign-off slack |
| Clocks 937.5 MHz, 468.75 MHz divided from it, scan shift 100 MHz | periods 1.0667, 2.1333 and 10 ns | sign-off sdc |
| Port budgets, skew at port registers | met, port skew 13.8 ps | sign-off slack, clocks |
| SLVT at most 35% of cells | 1.1% | own check-vt |
| Static IR at most 3% at 1.25 times workload power (2.4% at its own) | VDD_SO 1.05%, VDD_AO 1.40%, VSS 1.09% | sign-off ir |
| Every switched cell in its region, every clamp and always-on flop on VDD_AO | 26,316 switched, 7,626 always-on, 688 clamps, no unclamped load | own check-domains |
| DRC and LVS with both rails | 0 markers beyond the stock rules, 0 opens, 0 shorts | sign-off drc, lvs |
| Power-cycle simulation on the final netlist | 4 of 4 four-state tests pass | own power-sim |
| Memory BIST on all ten macros on the final netlist | passes, 2,566 cycles | sign-off gatesim, own power-sim |
| Sustained throughput 32 B per cycle | 32.0 aligned, 32.0 misaligned | sign-off bench |
| First L2 request within 8 cycles of a completion at an empty head | 7 cycles | sign-off bench |
| Scan chains within one domain and clock | 24 chains of 317 to 372 flops, shift passes | own check-scan |
| Outline at 52% utilization, 1.2 times as tall as wide | 51.8% at the floorplan, 120.2 x 144.2 um | own check-floorplan |
| About 50,000 cells | 35,080 synthesized, 47,576 placed (planned size corrected to about 40,000) | sign-off size |
| Coverage and mutants | lines 98.3%, branches 97.9%, mutants 93.3% and 95.0% | sign-off coverage, mutants |

## What is closed and what is open

Closed at commit 6796be4: every exit criterion of the specification above. Sign-off
run signoff-4 passed 28 checks with none failed (antenna, frozen, rebuilt, levels,
faults and record had nothing to judge), and the project's own checks passed 7 of
7. The RTL is frozen at that commit. `make signoff` from a fresh clone at commit
d3bca79 (run signoff-clean) rebuilt everything and gave the same figures and
SIGNOFF PASS, with the recorded figures compared.

Open or estimated:

- The register files have typical-only timing views, so every timing figure that
  rests on them is an estimate. Their sign-off views are the kit's with the
  placeholder clock energy removed, so that each macro counts the specification's
  2.0 or 1.2 mW (doc/plan.rst, section 12).
- Flat timing across a hierarchy does not apply: the block is one level with no
  hardened sub-block.
- Two mutants survive the testbench because no test at the ports reaches them: a
  status clamp of a scan output that the RTL ties low, and the BIST flush state,
  which only a faulty macro shows (the own BIST test with a stuck bit catches it).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design and bench checks, the reference
model's tests, the four-state simulations on the RTL, synthesis, the layout flow
through placement, equivalence of the placed netlist with the RTL, the early
sign-off of the placed layout and the floorplan check. `make signoff` rebuilds
every stage from a clean checkout to GDS, the ECO included, runs the whole sign-off
and then the project's own checks (scan shift, domains, clock trees, threshold
mix, flat timing, power-cycle simulations, floorplan). `make handoff` writes the
integrator's views (GDS, LEF, Liberty for each power state, UPF, netlists, SPEF,
SDC) to build/handoff/. `make model` runs the Murphi protocol models, outside CI.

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
| signoff/ | Sign-off configuration, locked limits and the own checks' make fragment |
| tests/ | Own checks: floorplan, scan shift, domains, clock trees, four-state power tests, model tests, and their own test inputs in tests/cases/ |
| handoff/ | Scripts that write the integrator's views |
| tools/ | Everything that names the team's tools |
| doc/ | Specification, interface specification, integration notes, design review, protocol models |
| runs/ | Run table, run records and the recorded sign-off figures |
