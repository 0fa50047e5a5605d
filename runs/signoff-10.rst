Sign-off run signoff-10: feed points of the current bump rows
==============================================================

1. Cause
--------

Static IR drop is solved from the feed points listed in the sign-off settings.
Those of VDD_SO were last written for the bump rows of release 1.1, whose
middle row had its pads at y = 60.48 to 76.48 um. Since the clock gating of
release 1.2 the always-on bar is two rows taller (19.44 um, top at
y = 20.52 um), so the power grid stage puts the bump rows at y = 19.02, 69.02
and 119.02 um and the middle row's pads at 61.02 to 77.02 um. Four of the 21
VDD_SO points, at y = 59.58 um, lay on an M8 strap south of the pads, and the
four crossings at y = 77.58 um were missing. The VSS and VDD_AO points matched.
Nothing compared the list with the grid stage's output, so releases 1.2 and
run signoff-9 judged VDD_SO on the old points.

2. Fix
------

Commit 1291ec1 adds signoff/power_sources.py. `make power-sources` writes the
three power.sources lines from the grid stage's power_sources.toml, and `make
check-power-sources` compares them. The check is a CI step after the placed
layout and a prerequisite of the grading in `make signoff`. On the old list,
with the grid stage's output of this layout, it failed (exit 1)::

   VDD_SO: grid stage's point ['M9', 5.58, 77.58] is missing from /tmp/stale_common.toml
   VDD_SO: grid stage's point ['M9', 11.58, 77.58] is missing from /tmp/stale_common.toml
   VDD_SO: grid stage's point ['M9', 17.58, 77.58] is missing from /tmp/stale_common.toml
   VDD_SO: grid stage's point ['M9', 101.58, 77.58] is missing from /tmp/stale_common.toml
   VDD_SO: point ['M9', 5.58, 59.58] of /tmp/stale_common.toml is not the grid stage's
   VDD_SO: point ['M9', 11.58, 59.58] of /tmp/stale_common.toml is not the grid stage's
   VDD_SO: point ['M9', 17.58, 59.58] of /tmp/stale_common.toml is not the grid stage's
   VDD_SO: point ['M9', 101.58, 59.58] of /tmp/stale_common.toml is not the grid stage's
   power_sources.py: FAIL, 8 differences from build/layout/power_sources.toml (make power-sources writes them)

It also failed on a grid file cut short, on one without VDD_AO and on a
missing grid file. The layout
is unchanged, so no layout script or patch was needed.

3. Run
------

A clean clone of commit 1291ec1, with an empty build folder and an empty HOME,
ran::

   make signoff SYNTH_THREADS=8 PNR_THREADS=8 SIGNOFF_FLAGS=--release
   make handoff-check

It took 96 minutes and exited with 2, because the own clock-tree check failed
at both grades as in signoff-9. CI ran beside it. `make handoff-check` then
passed at both grades in 5 min 28 s. The layout stages printed the same
figures as signoff-9, from synthesis (34,886 cells) to the trim stage::

   Stage figures: 10_trim    setup    29.7 ps  TNS       0.0 ps  hold   24.4 ps (slow   59.1)  cells  48289  area   6562.2 um2

The grading checked the feed points first::

   power_sources.py: signoff/antshrike_so.common.toml holds the grid stage's feed points, 21 on VDD_SO, 6 on VDD_AO, 36 on VSS

4. Sign-off
-----------

Both runs passed the release bar::

   SIGNOFF PASS antshrike_so: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS antshrike_so_1000: 31 passed; not applicable: frozen, antenna, levels

The power and IR checks gave the figures below. The same checks were then run
again with the old feed points on this build (`signoff run --only power,ir`
with the settings of commit a39261c, a separate clone and output folder), so
both columns rest on one layout and one activity.

==============================  ==================  ==================
Figure                          937.5 MHz           1000 MHz
==============================  ==================  ==================
Workload power at TT            32.961 mW           35.163 mW
VDD_SO, grid stage's points     1.2934% (9.05 mV)   1.3799% (9.66 mV)
VDD_SO, old points              1.3011% (9.11 mV)   1.3880% (9.72 mV)
VSS, both lists                 1.3353% (9.35 mV)   1.4244% (9.97 mV)
VDD_AO, both lists              1.2246% (8.57 mV)   1.3061% (9.14 mV)
==============================  ==================  ==================

The old points overstated the VDD_SO drop by 0.06 mV at both grades. The worst
VDD_SO cell is clkbuf_macro_7 at (43.90, 74.25) um in both cases, and the
limit is 2.4%. The other figures equal those of signoff-9: setup +98.2 /
+31.6 ps, hold +24.4 ps, port skew 10.9 ps, coverage 98.6 / 98.5%, mutants
100 / 85%, LVS clean.

5. Own checks
-------------

The own checks passed 10 of 12, with the figures of signoff-9.
check-clock-tree failed at both grades: the always-on tree of clk read 8.8 /
6.5 ps at SS / FF against 9.9 / 5.8 ps, and clk_axi 3.8 / 3.4 ps against
4.3 / 3.2 ps. Standby passed at 257.5 / 274.4 uW at TT and 38.82 uW of leakage
at SS. SLVT was 1,003 of 48,289 cells (2.1%).

6. CI
-----

`bash .ci/run` in another clean clone of commit 1291ec1 with an empty HOME,
beside this run, passed 12 of 12 steps in 14 min 42 s, the feed point check
included.
