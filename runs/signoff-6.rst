Sixth whole sign-off, with the figures recorded
===============================================

1. Run
------

signoff-6 ran `signoff run signoff/antshrike_so.toml --record` at commit 2501b76
on the layout that the ECO wrote after its slew repair (commit 4c88e7a), with
the hand-off views rebuilt from it and committed. The stages had been built with
eight threads for synthesis and layout. The own checks were left to the release
run of release 1.0 (commit 4d658a3, run release-1.0), which rebuilt the same
layout from a clean checkout.

2. Results
----------

Sign-off gave SIGNOFF PASS with 30 checks passed (frozen, antenna, levels and
record had nothing to judge), and wrote 21 figures to runs/signoff.csv::

   PASS  electrical   19 of 19 items passed, 407 s
   PASS  gatesim      24 of 24 items passed, 774 s
   PASS  rebuilt      7 of 7 items passed, 10 s
   PASS  faults       1 of 1 items passed, 12 s
   SIGNOFF PASS antshrike_so: 30 passed; not applicable: frozen, antenna, levels, record

The ECO's second slew repair resized the hold buffer on the shared read address,
and the gate-level runs, which had failed from one random start in signoff-5,
passed from all four. The main figures are given below.

=============================  ======================================
Figure                         signoff-6
=============================  ======================================
Setup slack, SS, func / so_off +8.8 ps / +8.8 ps
Setup slack, SS, shift         +704.5 ps
Hold slack, FF / TT / SS       +25.0 ps / +39.2 ps / +61.0 ps
Clock latency, skew (clk)      329.4 ps, 31.7 ps; port skew 16.9 ps
Synthesized, placed cells      34,810, 47,782
Cell area, utilization         6,506.6 um2, 55.7% as sign-off counts it
Power (workload, TT)           34.8 mW, macros 18.8 mW
IR drop VDD_SO / VSS / VDD_AO  1.27% / 1.34% / 1.21% (at most 2.4%)
Router violations, DRC         0, 0
LVS                            0 opens of 48,974 nets, 0 shorts
Coverage lines / branches      98.2% / 98.4%
Mutants all / control          96.7% / 90.0%
=============================  ======================================

Setup at SS has 8.8 ps left after the register-file derates. The hand-off
readback (`make handoff-check`), which sign-off does not run, failed on this
layout: the timing models read up to 16.8 ps more setup slack than flat timing
at the completion inputs, against a tolerance of 2 ps. It stands in the pending
list.
