Release candidate 1.0-rc1
=========================

Release candidate 1.0-rc1 is commit f9a3a33 of the main branch, and this record,
run release-1.0-rc1, is its release run. It was withdrawn because its timing
models failed the hand-off readback (section 3). Release 1.0, commit 4d658a3,
was made once the models were mended (run records handoff-models-1 and
release-1.0).

1. Run
------

A clean clone of commit fa42a68 was made with an empty build folder and an
empty HOME. The stages of `make signoff` ran in it with eight threads for
synthesis and layout: synthesis, the layout to the routed database, sign-off's
extraction of the routed layout, the ECO on those parasitics and the hand-off
views. `signoff run signoff/antshrike_so.toml --release` then judged the ECO
layout, and the own checks followed.

The synthesized netlist, every stage figure of the layout, the hand-off LEF and
Liberty and every sign-off figure but the simulation time equalled those of the
build that signoff-6 judged, so the flow repeats exactly at a fixed thread
count.

2. Results
----------

The release-bar run passed at fa42a68::

   PASS  rebuilt      7 of 7 items passed, 8 s
   PASS  faults       1 of 1 items passed, 9 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS antshrike_so: 31 passed; not applicable: frozen, antenna, levels

Two own checks failed on faults of their own scripts, not of the design::

   Error: clock_tree.tcl, 6 can't read "::env(LAYOUT_FLOW)": no such element in array
   6 clamps without one switched and one always-on input

The clock-tree check sources the shared corner procedures, which had moved into
the flow's load script without the check getting the flow's environment. The
clamp trace of the power tests took HB1xp67, the ECO's hold buffer, for a
driver and not a repeater, because its pattern wanted a whole drive strength.
Both were mended in commit f9a3a33, which changed no input of any stage. The
clone was moved to f9a3a33, no stage was built again, and the release-bar run
and the seven own checks were repeated there.

At f9a3a33 the release-bar run passed again, and the own checks passed 7 of 7::

   PASS  rebuilt      7 of 7 items passed, 10 s
   PASS  faults       1 of 1 items passed, 12 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS antshrike_so: 31 passed; not applicable: frozen, antenna, levels
   own check passed: check-scan, check-domains, check-clock-tree, check-vt,
                     check-flat, power-sim, check-floorplan

The main figures are given below. They are those of signoff-6.

=============================  ======================================
Figure                         release-1.0-rc1
=============================  ======================================
Setup slack, SS, func / so_off +8.8 ps / +8.8 ps
Setup slack, SS, shift         +704.5 ps
Hold slack, FF                 +25.0 ps
Port skew                      16.9 ps
Synthesized, placed cells      34,810, 47,782
SLVT                           990 of 47,782 cells, 2.1%
Power (workload, TT)           34.8 mW, macros 18.8 mW
IR drop VDD_SO / VSS / VDD_AO  1.27% / 1.34% / 1.21%
DRC, LVS                       0 markers beyond the stock rules, 0 opens
                               of 48,974 nets, 0 shorts
Scan                           24 chains of 319 to 385 flops, shift passes
Power tests on the netlist     6 of 6, 721 of 721 clamp inputs forced
Coverage lines / branches      98.2% / 98.4%
Mutants all / control          96.7% / 90.0%
=============================  ======================================

3. Not run or open
------------------

`make handoff-check` was not part of this run. On the same layout it failed in
the main working tree, and it stands in signoff/pending: the timing models read
up to 16.8 ps more setup slack than flat timing at the completion inputs. DRC and
LVS were not run on the hand-off copy of the GDS.
