Hand-off views at both speed grades
===================================

1. Run
------

The hand-off scripts were changed in commits a7e2477 to 8d8b140 and run on the
build of the released layout, the ECO layout of release 1.0 at 937.5 MHz with
sign-off's extraction of it. `make handoff` and `make handoff-check` ran with
HANDOFF_JOBS=4 after each change. The last `make handoff-check`, on the views
of commit 8d8b140, took about 5 minutes.

2. Changes
----------

Code that was written twice in the hand-off scripts was merged. One rewrite of
a table's values serves the derates and the calibration's moves, one rule names
the early clock-to-output groups (those with an sdf_cond), and one function in
readback.py gives the port checks that two port tables can be compared at. The
calibration's sessions go through readback_session and skip the clock and
asynchronous ports before their loop over checks. The port slack files drop
the worst setup and hold columns, which were the minimum of the rise and fall
columns on every line of every file. The views of the released layout were written at commit 2eb7829
(with the released period given to make), after the mends and after the last
change, each time with the header's commit held at 7753ec6. The LEF, the six
Liberty models, the UPF, both netlists, the SPEF and the 937.5 MHz SDC were
equal byte for byte in all three, to the committed views and to the earlier
build in build/. The GDS differed only in the dates of its library and
structure records.

Commit 2eb7829 gave the layout's environment CORE_PERIOD_PS=1000, and the
hand-off sessions inherit it, so `make handoff` would have written the 1000 MHz
period into antshrike_so.func.sdc and antshrike_so.so_off.sdc. The models do not
depend on the period except for their minimum_period on clk, which moved from
1043.36755 to 1043.36768 ps at SS. The hand-off sessions now take the released
period, and the SDC of each mode is written for each grade with the grade's own
period. The files of the two grades differ only in the create_clock line of
clk, and the shift files are equal.

The readback left the seven asynchronous ports out, because the model writer
drops their bounds. The models' arcs at these ports hold the insertion delay of
the clock tree, while the bounds ignore the clock latency, so the two views
differed by the tree's delay. With the bounds counting the latency in both
views, the models agree with flat timing at every corner and grade, from
-0.78 ps (mbist_fail setup fall) to +0.02 ps. The differences (model less flat,
setup of a rising transition, on at SS) are given below.

=============  =======================  ========================
Port           Bound ignores latency    Bound counts latency
=============  =======================  ========================
pwr_req        +286.24 ps               -0.01 ps
rst_axi_n      +116.01 ps               -0.01 ps
pwr_ack        -325.88 ps               -0.76 ps
mbist_done     -327.82 ps               -0.36 ps
=============  =======================  ========================

The largest optimism at an asynchronous port was +0.02 ps (pwr_req setup fall,
SS), so their arcs are not moved by the calibration, which still leaves them
out. With VDD_SO off, mbist_en has no arcs and its flat path ends at cut cells,
so the inputs of PD_SO are left out in that state. The clock ports stay out,
since their slack is the worst of the block's own paths.

3. Results
----------

`make handoff-check` passed at both grades with the same spread, since the
models' slack and flat slack move together with the period::

   readback: on slow at 937.5 MHz: 4314 port checks compared (14 at asynchronous
             ports), model slack from -20.30 ps (axi_wdata[20] hold fall) to
             +0.02 ps (pwr_req setup fall) of flat
   readback: on slow at 1000 MHz: 4314 port checks compared (14 at asynchronous
             ports), model slack from -20.30 ps (axi_wdata[20] hold fall) to
             +0.02 ps (pwr_req setup fall) of flat
   handoff-check: 0 failed

The comparison of each state and corner is given below, for each grade.

============  ========  ===========  ===================  ==================
State         Corner    Checks       Most pessimistic     Most optimistic
============  ========  ===========  ===================  ==================
on            slow      4,314 (14)   -20.30 ps            +0.02 ps
on            typical   4,314 (14)   -14.06 ps            none
on            fast      4,314 (14)   -10.27 ps            none
so_off        slow      448 (8)      -20.30 ps            +0.02 ps
so_off        typical   448 (8)      -14.06 ps            none
so_off        fast      448 (8)      -10.27 ps            none
============  ========  ===========  ===================  ==================

Before the change, each state compared 14 and 8 fewer checks (4,300 and 440).
The hand-off SDC of each mode, read back on the hand-off netlist at SS, gave the
following worst slack. These are the readback's figures, not sign-off's. The
shift files gave +736.33 ps of setup slack at both grades.

=========  ============  ===========  =============  ===========
Grade      clk period    func setup   so_off setup   Hold
=========  ============  ===========  =============  ===========
937.5 MHz  1,066.65 ps   +14.83 ps    +14.83 ps      +61.02 ps
1000 MHz   1,000 ps      -51.82 ps    -51.82 ps      +61.02 ps
=========  ============  ===========  =============  ===========

The released layout was closed at 937.5 MHz, so it misses 1000 MHz at SS. The
models agree: their minimum_period on clk is 1,043.37 ps at SS (785 ps at TT,
688 ps at FF). The 1000 MHz figures of the final layout are left to its rebuild.

4. Checks seen to fail
----------------------

Each new judgement failed once on a planted input in build/, which was not
committed. The on model at SS was moved 5 ps optimistic at pwr_req (setup fall)
and at pwr_ack (setup rise) with the calibration's own move::

   readback: FAIL on slow at 937.5 MHz: pwr_ack setup rise slack 415.45 ps in the model, 411.21 ps flat
   readback: FAIL on slow at 937.5 MHz: pwr_req setup fall slack 1229.90 ps in the model, 1224.88 ps flat
   readback: FAIL on slow at 1000 MHz: pwr_ack setup rise slack 415.45 ps in the model, 411.21 ps flat
   readback: FAIL on slow at 1000 MHz: pwr_req setup fall slack 1229.90 ps in the model, 1224.88 ps flat
   handoff-check: 2 failed

The comparison of commit a7e2477 passed the same port slack files, since it
left both ports out. Flat constraints without the bounds failed the guard that
some asynchronous port is compared::

   readback: FAIL on slow at 1000 MHz: no check compared at an asynchronous port (0 bounded)

The 1000 MHz file copied over antshrike_so.func.sdc, as commit 2eb7829 would
have written it, failed the period readback::

   readback: FAIL antshrike_so.func.sdc does not time clk at 1066.65 ps
   handoff-check: 1 failed

5. Not checked
--------------

Sign-off's rebuilt check fails on the LEF, whose header names the commit of the
last change to the layout's sources and the hand-off scripts. That commit is
2eb7829 from the speed grade's constraints on, and was 8d8b140 in this run,
against 7753ec6 in the committed views. The Liberty models pass within sign-off's 1%::

   FAIL  rebuilt      6 of 7 items passed, 7 s
           fail handoff/views/antshrike_so.lef: differs from build/handoff/antshrike_so.lef

The committed views were left as they are, and are renewed with `make
handoff-views` on the final layout. The 1000 MHz grade has not been signed off
on any layout, and no calibration was tried at the asynchronous ports. The
comparison is still made only at the ports' own conditions, and the clock
ports stay out of it.
