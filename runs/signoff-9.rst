Sign-off run signoff-9: the head after release 1.2
=================================================

1. Run
------

Commit 0a505ee holds the leaf-level clock trims of commit ed34a94 (run
layout-trim-4) and the hand-off views of their layout. It is not a release. A
clean clone of that commit, with an empty build folder and an empty HOME, ran::

   make signoff SYNTH_THREADS=8 PNR_THREADS=8 SIGNOFF_FLAGS=--release
   make handoff-check

`make signoff` rebuilt every stage from synthesis to the hand-off views and ran
both sign-offs with the release bar on the same GDS, then the own checks at
both grades. It took 125 minutes and exited with 2, because the own
clock-tree check failed at both grades. The four-thread experiment of run
layout-trim-4 and a CI run ran beside it. `make handoff-check` then
passed at both grades in 5 min 48 s (handoff-check: 0 failed).

The layout stages printed the same figures as the working build of run
layout-trim-4, and the ECO's and the trim stage's clock trims chose the same
changes::

   Stage figures: 7_finish   setup    31.2 ps  TNS       0.0 ps  hold   17.8 ps (slow   53.7)  cells  47107  area   6493.2 um2
   Stage figures: 8_eco      setup    25.0 ps  TNS       0.0 ps  hold   24.9 ps (slow   60.8)  cells  48289  area   6562.2 um2
   Stage figures: 10_trim    setup    29.7 ps  TNS       0.0 ps  hold   24.4 ps (slow   59.1)  cells  48289  area   6562.2 um2

No four-thread rebuild was made of this commit.

2. Sign-off
-----------

Both runs passed the release bar, with the power goals met::

   SIGNOFF PASS antshrike_so: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS antshrike_so_1000: 31 passed; not applicable: frozen, antenna, levels

====================================  =================  =================  =============
Figure                                937.5 MHz          1000 MHz           Release 1.2
====================================  =================  =================  =============
Setup at SS (func)                    +98.2 ps           +31.6 ps           +98.2 / +31.6
Hold at FF                            +24.4 ps           +24.4 ps           +25.0
Clamp enable to the l2_ outputs, SS   +136.0 ps          +69.4 ps           +136.3 / +69.6
Workload power at TT (goal)           32.961 mW (33.0)   35.163 mW (35.2)   32.959 / 35.161
IR drop VDD_SO / VDD_AO / VSS         1.30 / 1.22 / 1.34%  1.39 / 1.31 / 1.42%  the same
Port skew                             10.9 ps            10.9 ps            10.8
LVS opens                             0 of 49,455 nets   the same GDS       0 of 49,441
Coverage lines / branches             98.6 / 98.5%       the same RTL       the same
Mutants all / control                 100 / 85%          the same           the same
====================================  =================  =================  =============

The figures come from each run's report.json. The workload power rose by
2 uW at both grades against release 1.2 and stays within its goal by 39 and
37 uW. Hold at FF fell from +25.0 to +24.4 ps; the sign-off's bound is 0.

3. Own checks
-------------

The own checks passed 10 of 12::

   own checks: 10 passed, 2 failed

check-clock-tree failed at both grades on the same figures, with each grade's
sign-off parasitics:

============  ===============  ===============  ==================
Tree          SS (ps)          FF (ps)          Limit, SS / FF
============  ===============  ===============  ==================
clk           21.4             16.4             23.2 / 19.6
clk_so        21.4             16.4             23.2 / 18.0
clk_ao        8.8              **6.5**          9.9 / 5.8
clk_axi       3.8              **3.4**          4.3 / 3.2
============  ===============  ===============  ==================

The standby check passed at both grades, on VDD_AO, in uW:

=======  ==================  =======  ========  =========  =======
Corner   Core / AXI clock    Leakage  Internal  Switching  Total
=======  ==================  =======  ========  =========  =======
SS       937.5 / 468.75 MHz  38.82    142.3     63.7       244.8
SS       1000 / 500 MHz      38.82    151.8     67.9       258.5
TT       937.5 / 468.75 MHz  3.80     172.8     80.9       257.5
TT       1000 / 500 MHz      3.80     184.3     86.3       274.4
FF       937.5 / 468.75 MHz  2.35     236.8     102.3      341.4
FF       1000 / 500 MHz      2.35     252.6     109.1      364.0
=======  ==================  =======  ========  =========  =======

The SS leakage is 0.95 uW below release 1.2's 39.77 uW, 1.18 uW within its
40 uW limit. The scan, domain, threshold-mix (1,003 SLVT cells of 48,289,
2.1%), flat-timing, floorplan, power-cycle and gating checks passed.

4. CI
-----

`bash .ci/run` in another clean clone of commit 0a505ee with an empty HOME,
beside this run, passed 11 of 11 steps in 17 min 31 s.
