Hand-off timing models against the layout's port timing
========================================================

1. Cause
--------

On the layout of signoff-6, `make handoff-check` failed: the timing models read
up to 16.8 ps more setup slack than flat timing at the completion inputs at SS
(10.2 ps at TT, 6.2 ps at FF) and up to 6.7 ps more at the L2 outputs. All other
ports agreed within 0.4 ps on the optimistic side. The earlier guess, a missing
early derate on the capture clock, was tested first and is wrong. The models
were written again at SS with the global derates changed one at a time, and
each change moved the setup and hold arcs of cmp_count[5] by 5% of the data or
clock path, as it should:

=====================  ==================  =================
Derates early / late   Setup arc (ps)      Hold arc (ps)
=====================  ==================  =================
0.95 / 1.05            3.87                151.43
1.00 / 1.05            -10.71              141.97
0.95 / 1.00            -8.08               136.15
1.00 / 1.00            -22.66              126.69
=====================  ==================  =================

Flat timing gave a setup margin of 20.70 ps at that input through a full adder
of the completion count, on the arc from CON to SN of the same cell::

   56.70  662.30 ^ u_core._39980_/CON (FAx1_ASAP7_75t_R)
   31.59  693.88 v u_core._39980_/SN (FAx1_ASAP7_75t_R)

With that arc disabled in the model writer's own session, its timer read a
slack of 532.78 ps at cmp_count[5], exactly the model's. The writer follows no
arc from one output of a cell to another, and the kit's full adder has such an
arc on every SN.

At l2_req_valid the worst path runs from the isolation enable through the
clamp. Its NOR2 has test_mode, held at 0 by case analysis, on its other input.
The open timer (as sign-off and the readback run it) takes the slew of that
input into the NOR2's output slew (43.90 ps), and the place-and-route tool's
timer, in which the models are written, does not (16.60 ps). The rest of the
path then differs by 6.7 ps.

2. Fix
------

Neither omission can be set off in the writer. `make handoff` now times the
layout in the open timer (handoff/calibrate.tcl, the routed database with the
SPEF of the corner) and a wrapper of each finished model under the same
constraints, and reads setup and hold slack of a rising and a falling
transition at every port. Where the model's slack is higher, views.py moves
that check's arcs by the difference, rounded up to 0.01 ps. The readback now
compares the four slacks at each port as well, in the other timer on the
hand-off netlist.

3. Results
----------

The move counts and largest moves at commit 7753ec6 were the following.

=============  =================  ===================================
Model          Checks moved       Largest move
=============  =================  ===================================
on, slow       1,512              16.84 ps (cmp_count[5] setup fall)
on, typical    1,881              10.22 ps (cmp_count[3] setup fall)
on, fast       1,635              6.21 ps (cmp_count[3] setup fall)
so_off, each   42 to 45           0.09 ps
=============  =================  ===================================

The readback of the models before the move fails with the new comparison (844,
670 and 626 faults at SS, TT and FF, largest +16.84 ps at cmp_tag[4]), and after
it passes::

   readback: on slow: 4300 port checks compared, model slack from -20.30 ps
             (axi_wdata[20] hold fall) to +0.00 ps (none) of flat
   handoff-check: 0 failed

The renewed views were committed. The checkout of release candidate 1.0-rc1
(commit f9a3a33, run release-1.0-rc1), moved to commit cce5895 with its build kept, wrote LEF and Liberty equal to
them with `make handoff`, and its `make handoff-check` passed.

4. Not checked
--------------

The move is the same at every slew and load point of a table. It is exact at
the port's own conditions (zero input and clock slew, 10 fF load), where the
readback compares, and no other table point is compared. Hold at some AXI4-Lite
inputs stays up to 20.3 ps pessimistic, inside the 25 ps band.
