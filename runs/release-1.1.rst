Release 1.1
===========

1. Run
------

A clean clone of the main branch was made at commit 387f02a with an empty build
folder and an empty HOME, and `make signoff SYNTH_THREADS=8 PNR_THREADS=8
SIGNOFF_FLAGS=--release` was started in it. While its build stages ran, the
clone was fast-forwarded to commit 7723936, which adds only the recorded
figures of signoff-7 in runs/signoff.csv, so both sign-off runs read them.
Commit 7723936 is release 1.1. The run rebuilt synthesis, the layout to the
routed database, sign-off's extraction of it, the ECO on those parasitics and
the hand-off views. It then ran `signoff run signoff/antshrike_so.toml
--release` and `signoff run signoff/antshrike_so_1000.toml --release` on the
ECO layout, and the own checks at both grades, in 84 minutes. `make
handoff-check` read the views back at both grades beside the second run.

The synthesized netlist, the routed and ECO layouts' DEF, the hand-off
netlists, UPF, SDC, LEF and Liberty equalled those of the build that signoff-7
judged, byte for byte, and the LEF and Liberty equalled the committed views.
The GDS and SPEF files differ only in their dates.

2. Results
----------

Both release-bar runs passed with none failed, and the own checks passed 9 of
9 with the target ending in success::

   PASS  rebuilt      7 of 7 items passed, 8 s
   PASS  mutants      2 of 2 items passed, 1297 s
   PASS  faults       1 of 1 items passed, 11 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS antshrike_so: 31 passed; not applicable: frozen, antenna, levels
   PASS  rebuilt      7 of 7 items passed, 10 s
   PASS  mutants      2 of 2 items passed, 1180 s
   PASS  faults       1 of 1 items passed, 11 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS antshrike_so_1000: 31 passed; not applicable: frozen, antenna, levels
   own checks: 9 passed, 0 failed
   signoff: no grade failed, own checks passed

`make handoff-check` passed at both grades, with no model slack above flat
timing beyond the tolerance at any port, transition and corner::

   readback: on slow at 937.5 MHz: 4314 port checks compared (14 at asynchronous ports),
             model slack from -19.47 ps (axi_wdata[18] hold fall) to +0.03 ps (pwr_req setup fall) of flat
   readback: on slow at 1000 MHz: 4314 port checks compared (14 at asynchronous ports),
             model slack from -19.47 ps (axi_wdata[18] hold fall) to +0.03 ps (pwr_req setup fall) of flat
   handoff-check: 0 failed

The layout is that of signoff-7, so its figures are those of runs/signoff-7.rst,
and the record check compared the run's main figures with runs/signoff.csv at
each grade.

3. Not run
----------

The standby power was not measured again in this run; runs/standby-2.rst
measured the same layout. No other thread count was tried for this release.
