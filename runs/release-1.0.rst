Release 1.0
===========

Release 1.0 is commit 4d658a3 of the main branch, and this record, run
release-1.0, is its release run. The repository keeps no release tag, so the
release is found by that commit.

1. Run
------

A clean clone of commit 4d658a3 was made with an empty build folder and an
empty HOME. `make signoff SYNTH_THREADS=8 PNR_THREADS=8 SIGNOFF_FLAGS=--release`
rebuilt every stage in it: synthesis, the layout to the routed database,
sign-off's extraction of the routed layout, the ECO on those parasitics and the
hand-off views. It then ran `signoff run signoff/antshrike_so.toml --release` on
the ECO layout, and the own checks followed, in 48 minutes in all. `make
handoff-check` read the views back afterwards.

A first start of this run, in a clean clone of commit 0d78919, was stopped
during placement so that the release would include the power tests' change of
commit 4d658a3. It judged nothing.

The synthesized netlist and the ECO layout's DEF equalled those of the build
that signoff-6 judged, byte for byte. The two GDS files differ only in the dates
of their library and structure records (1 and 275 records). The hand-off LEF and
Liberty equalled the committed views, which were made from commit 7753ec6.

2. Results
----------

The release-bar run passed::

   PASS  mutants      2 of 2 items passed, 1148 s
   PASS  rebuilt      7 of 7 items passed, 10 s
   PASS  faults       1 of 1 items passed, 10 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS antshrike_so: 31 passed; not applicable: frozen, antenna, levels

The own checks passed 7 of 7::

   own checks: 7 passed, 0 failed

`make handoff-check` passed, with no model slack above flat timing at any
port, transition and corner::

   readback: on slow: 4300 port checks compared, model slack from -20.30 ps
             (axi_wdata[20] hold fall) to +0.00 ps (none) of flat
   handoff-check: 0 failed

The layout is that of signoff-6, so its figures are unchanged. Coverage and
mutants moved with the full-pool phase that test=batches gained: the line
pool's lost-flag mutant (line 87) is now caught, and every mutant of the "all"
draw is. The main figures are given below.

=============================  ======================================
Figure                         release-1.0
=============================  ======================================
Setup slack, SS, func / so_off +8.8 ps / +8.8 ps
Setup slack, SS, shift         +704.5 ps
Hold slack, FF / TT / SS       +25.0 ps / +39.2 ps / +61.0 ps
Port skew                      16.9 ps
Synthesized, placed cells      34,810, 47,782
Power (workload, TT)           34.8 mW, macros 18.8 mW
IR drop VDD_SO / VSS / VDD_AO  1.27% / 1.34% / 1.21%
DRC, LVS                       0 markers beyond the stock rules, 0 opens
                               of 48,974 nets, 0 shorts
Coverage lines / branches      98.5% / 98.7%
Mutants all / control          100% / 90.0%
=============================  ======================================

3. Thread count
---------------

The stages of `make signoff` up to the hand-off views were run again in another
clean clone of 4d658a3 with the default thread counts (four for synthesis and
layout). The synthesized netlist, the routed and the ECO layouts' DEF and the
hand-off LEF and Liberty equalled those of the eight-thread build byte for byte.
Sign-off was not run on that build.

4. Hand-off GDS
---------------

Sign-off's drc and lvs checks were also run on the hand-off GDS, which adds
supply pins on M9 to the signed-off layout, with the ECO layout's DEF beside it
(`signoff run ... -D layout=handoff_gds --only drc,lvs` on a folder holding
both, in the main working tree at commit 19d088f)::

   PASS  lvs          7 of 7 items passed, 245 s
   PASS  drc          3 of 3 items passed, 437 s

As in every run, the deck covered 39 of the die's 195 windows, and the 41,530
markers in rules that stock blocks also break were not judged.

5. Not run or open
------------------

CI (`bash .ci/run` in a fresh clone of 4d658a3 with an empty HOME) passed 8 of 8
steps in 14 min 39 s. The two control mutants that survive are the commit
register's load enable, which changes only registers that nothing reads while
the commit is not valid, and the BIST flush state, which the fault entry of
sign-off covers. The register files have typical-only timing, so every figure
through them is an estimate.
