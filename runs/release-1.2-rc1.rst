Release 1.2-rc1 run
===================

1. Run
------

Release candidate 1.2-rc1 is commit 01963c6, first named release 1.2. It is
not signed off, and release 1.2 (runs/release-1.2.rst) supersedes
it. A clean clone of that commit, with an empty build folder and an empty
HOME, runs::

   make signoff SYNTH_THREADS=8 PNR_THREADS=8 SIGNOFF_FLAGS=--release
   make handoff-check

A second clean clone of the same commit rebuilds the stages of ``make signoff``
up to the hand-off views with the default thread counts (four for synthesis and
layout), so that its synthesized netlist, routed and ECO layouts and views can
be compared with those of the eight-thread build.

``make signoff`` took 80 min 46 s and exited with 2, after both sign-offs and
all own checks had run. The release cannot pass the release bar, since five items stand in
signoff/pending (the workload power goal, the standby leakage at both grades and
the always-on clock skews at both grades). The run gives the remaining figures
of the README's table.

2. Thread count
---------------

The four-thread clone finished its stages at 08:12 UTC. Its synthesized netlist,
routed layout and ECO layout equal those of the eight-thread release build and
of the main working tree's build of commit 23707e8 byte for byte::

   cad948c9aedc  synth/antshrike_so.v           (both clones and the working tree)
   0b5a635351fb  layout/final/antshrike_so.def  (the same)
   cc3ac15341a6  layout/eco/antshrike_so.def    (the same)

Of the hand-off views, the LEF, the six Liberty models, both netlists, the UPF
and the SDC files are equal in the two clones and to the committed views. The
SPEF files differ only in their ``*DATE`` line and the GDS in the date records of
its header.

3. Sign-off at 937.5 MHz
------------------------

The rebuilt views passed (``rebuilt``, 7 of 7). The sign-off of
signoff/antshrike_so.toml with the release bar ended::

   FAIL  goals        2 of 3 items passed, 0 s
   SIGNOFF FAIL antshrike_so (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels

The failing item is the power goal, 33.014 mW against 33.0 mW, which stands in
signoff/pending. The release bar counts an item on the pending list as open, so
the verdict is FAIL rather than OPEN. Among the passing checks, IR drop was
1.32% on VDD_SO, 1.24% on VDD_AO and 1.35% on VSS against 2.4%, port skew 11.9
ps, the deck found no marker beyond the 41,302 of rules that stock blocks also
break, LVS found no short and every port labelled, coverage was 98.6% of lines
and 98.5% of branches, and mutants 100% and 85% (17 of 20 control mutants; the
survivors are the BIST flush state and mutants 101 and 102 of
runs/gating-tests-1.rst).

4. Sign-off at 1000 MHz
-----------------------

The sign-off of signoff/antshrike_so_1000.toml on the same GDS ended the same
way, with the power goal, 35.219 mW against 35.2 mW, as the only failure::

   SIGNOFF FAIL antshrike_so_1000 (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels

IR drop was 1.40% on VDD_SO, 1.32% on VDD_AO and 1.44% on VSS against 2.4%,
setup +32.5 ps and hold +24.8 ps.

5. Own checks and read-back
---------------------------

The own checks ran after both sign-offs and ended with 8 passed and 4 failed,
the four that stand in signoff/pending::

   own checks: check-clock-tree-antshrike_so failed
   own checks: check-clock-tree-antshrike_so_1000 failed
   own checks: check-standby-antshrike_so failed
   own checks: check-standby-antshrike_so_1000 failed
   own checks: 8 passed, 4 failed

Scan (24 chains, 7,887 flops, shift passes), domains (1,527 always-on flops,
725 clamps, no unclamped load), the threshold mix (SLVT 4.1%, 1,429 cells),
flat timing at both grades, the power-cycle tests and the clock-gating tests on
the final netlist, and the floorplan passed. The clock-tree and standby figures
equal those of runs layout-gates-1 and standby-4.

``make handoff-check`` then read the views back at both grades in 5 min 1 s and
passed, every state and corner at both grades within its bounds of the block's
flat timing::

   readback: timing so_off fast at 1000 MHz PASS
   handoff-check exit 0

6. Not run or open
------------------

The five pending items are the only failures of the run. The timing models are
still compared with flat timing only at the ports' own conditions. Glitch power
and a hot fast corner are not in the standby figures.

