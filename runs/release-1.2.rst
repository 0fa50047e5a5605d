Release 1.2
===========

1. Run
------

Release 1.2 is commit 0225127, the layout of commit 8d94fec (run
layout-trim-2) with its hand-off views. A clean clone of that commit, with an
empty build folder and an empty HOME, ran::

   make signoff SYNTH_THREADS=8 PNR_THREADS=8 SIGNOFF_FLAGS=--release
   make handoff-check

`make signoff` rebuilt synthesis, the layout to the routed database, sign-off's
extraction of it, the ECO on those parasitics, sign-off's extraction of the ECO
layout, the clock trim of the ECO layout and the hand-off views. It then ran
both sign-offs with the release bar on the same GDS and the own checks at both
grades. It took 126 minutes and exited with 2, because the own clock-tree check
failed at both grades. The four-thread rebuild, a CI run and the experiments of
run layout-trim-3 ran beside it, so the time is longer than a run alone would
take (81 minutes for candidate 1.2-rc1). `make handoff-check` passed in 6 min
22 s.

The layout stages printed::

   Stage figures: 7_finish   setup    31.2 ps  TNS       0.0 ps  hold   17.8 ps (slow   53.7)  cells  47107  area   6493.2 um2
   Stage figures: 8_eco      setup    25.1 ps  TNS       0.0 ps  hold   24.7 ps (slow   60.8)  cells  48275  area   6561.4 um2
   Stage figures: 10_trim    setup    29.7 ps  TNS       0.0 ps  hold   25.0 ps (slow   59.1)  cells  48275  area   6561.4 um2

2. Thread count
---------------

A second clean clone of the same commit ran the stages of `make signoff` up to
the hand-off views with the default thread counts (four for synthesis and
layout), in 34 minutes. Its files equal those of the eight-thread release build
byte for byte, and equal those of run layout-trim-2::

   cad948c9aedc  synth/antshrike_so.v
   5677bb4ebf9a  layout/final/antshrike_so.def
   6e25f24c1fa0  layout/9_eco_finish.def   (the ECO's own DEF)
   5b463c37bc87  layout/eco/antshrike_so.def (after the clock trim)

Of the hand-off views, the LEF, the six Liberty models, both netlists, the UPF
and the six SDC files are equal in the two builds, and the LEF and Liberty equal
the committed views. The SPEF files differ only in their ``*DATE`` line, and
the GDS only in the dates of its 268 library and structure headers.

3. Sign-off
-----------

Both runs passed the release bar, with the power goals met::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS antshrike_so: 31 passed; not applicable: frozen, antenna, levels
   ...
   SIGNOFF PASS antshrike_so_1000: 31 passed; not applicable: frozen, antenna, levels

The main figures of the two runs are given below.

=====================================  ===========================  ===========================
Figure                                 937.5 MHz                    1000 MHz
=====================================  ===========================  ===========================
Setup at SS, func                      +98.2 ps                     +31.6 ps
Hold at FF                             +25.0 ps                     +25.0 ps
Workload power at TT (goal)            32.959 mW (33.0)             35.161 mW (35.2)
Clock power in the workload            3.636 mW                     3.878 mW
Static IR, VDD_SO / VDD_AO / VSS       1.30 / 1.22 / 1.34%          1.39 / 1.31 / 1.42%
Clamp enable to l2_ outputs at SS      +136.3 ps                    +69.6 ps
Port skew at SS, clk                   10.8 ps                      10.8 ps
=====================================  ===========================  ===========================

The IR limit is 2.4% at the workload power. The deck found no marker beyond
the 41,485 in the 13 rules that stock blocks also break (39 of the 195
windows), and LVS found no short, 0 of 49,441 nets open and every one of the
1,090 ports labelled. Coverage was 98.6% of lines and 98.5% of branches, and
mutants 100% and 85% (the control survivors 99, 101 and 102, as in candidate
1.2-rc1). The bench measured 32 bytes a cycle, a completion latency of 7 cycles,
an age bound of 65 credit cycles and a BIST of 2,566 cycles.

4. Own checks and read-back
---------------------------

The own checks passed 10 of 12::

   own checks: check-clock-tree-antshrike_so failed
   own checks: check-clock-tree-antshrike_so_1000 failed
   own checks: 10 passed, 2 failed
   signoff: FAIL own checks: failed

The clock-tree check read, at both grades::

   Clock skew clk      slow  registers   21.4 ps, limit  23.2 ps: pass
   Clock skew clk_ao   slow  registers    9.3 ps, limit   9.9 ps: pass
   Clock skew clk_axi  slow  registers    7.7 ps, limit   4.3 ps: FAIL
   Clock skew clk      fast  registers   16.5 ps, limit  19.6 ps: pass
   Clock skew clk_ao   fast  registers    6.9 ps, limit   5.8 ps: FAIL
   Clock skew clk_axi  fast  registers    4.8 ps, limit   3.2 ps: FAIL

These stand in signoff/pending after three attempts (runs layout-trim-1 to
layout-trim-3). Scan (24 chains, 7,887 flops, up to 389 a chain, shift
passes), domains (8,338 always-on cells with 1,527 flops, 725 clamps, no load
of a switched net on VDD_AO but the clamps), the threshold mix (1,000 SLVT of
48,275 cells, 2.1%), flat timing (not applicable, one flat level), the
power-cycle tests (6 of 6) and the clock-gating tests on the final netlist (6
of 6) passed. The standby checks passed at both grades::

   Corner     Leakage  Internal  Switching     Total    (uW, 937.5 MHz)
   SS           39.77     142.8       63.7     246.2
   TT            3.88     172.8       80.9     257.6
   FF            2.39     237.2      102.3     341.9
   standby-power: PASS, antshrike_so within 300 uW at TT and 40 uW of leakage at SS

   Corner     Leakage  Internal  Switching     Total    (uW, 1000 MHz)
   SS           39.77     152.3       67.9     260.0
   TT            3.88     184.3       86.3     274.5
   FF            2.39     253.0      109.2     364.6
   standby-power: PASS, antshrike_so_1000 within 320 uW at TT and 40 uW of leakage at SS

Every pin of the always-on cells took its activity from the simulated standby
(45,476 of 45,476, clock pins 1,983 of 1,983). `make handoff-check` read the
views back in both power states at every corner and both grades::

   readback: timing so_off fast at 1000 MHz PASS
   handoff-check: 0 failed

5. Open
-------

The release commit's pending list still held the workload power row, whose
goals this run met at both grades, so a later commit removes it. The always-on
skews of clk at FF and of clk_axi at both corners remain over release 1.1's,
so release 1.2 is signed off by the command at both grades but not as a whole,
since two own checks fail. The leakage at SS is 0.23 uW within its limit. The
register files' timing views are typical only, as before.
