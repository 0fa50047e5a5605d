Workload power of the gated layouts
===================================

1. Cause
--------

The specification's workload limits of release 1.2 are 33.0 mW at 937.5 MHz
and 35.2 mW at 1000 MHz at TT, by the sign-off power check (section 15.1).
Release 1.1 drew 34.76 and 37.09 mW (run power-1). The first full layout of the
fourth freeze, with its 57 gates, gate placement, trimmed trees and the RVT
recovery of the ECO, missed both limits by less than 0.1%.

2. First gated layout
---------------------

The layout was built in the main working tree at commit 11d4918 with eight
threads, through the ECO on sign-off's parasitics of the routed layout, as `make
signoff` does. `signoff run ... --only
size,placement,constrained,exceptions,slack,power,routing` then ran at both
grades, and every check passed but the power figure against the new goal::

   figures: synth_cells=34886 cell_area_um2=6578.9 power_mw=33.014 period_ns=1.0667 setup_slack_ns=0.099132 hold_slack_ns=0.024818
   figures: synth_cells=34886 cell_area_um2=6578.9 power_mw=35.219 period_ns=1 setup_slack_ns=0.032482 hold_slack_ns=0.024818

The ECO put 1,384 of 1,926 always-on logic cells back to RVT and inserted 1,145
hold buffers, against about 380 in release 1.1. The breakdown against release
1.1 is given in the following table, in mW at 937.5 MHz.

==============  ===========  ===========  ===========
Group           Release 1.1  11d4918      Change
==============  ===========  ===========  ===========
Clock           3.779        3.650        -0.129
Sequential      7.057        5.458        -1.599
Combinational   5.124        5.103        -0.021
Macros          18.804       18.803       0.0
Total           34.764       33.014       -1.750
==============  ===========  ===========  ===========

The gates removed 1.6 mW of register power, close to the 1.75 mW that the
fourth freeze estimated for its banks less the always-on counters, which stay
open at the workload. The clock tree gained little, because the trims of the
gated banks add 114 buffers (about 0.16 mW, run layout-gates-1) and the gated
subtrees still switch whenever their gates are open.

3. Second attempt: the request register behind a gate
----------------------------------------------------

The writer's request data and byte enables (528 flops) load in about half of the
workload's cycles, and the fourth freeze estimated about 0.5 mW for a gate on
them (runs/rtl-freeze-4.rst), with an enable that met the gating check of the
request address's inferred gate by 383.8 ps. Commit 00c009e put them behind an
so_clock_gate opened by load_request or the reset. The locked testbench passed
unchanged on that RTL (`--only lock,design,bench`, the same bench figures) and
the gating tests passed 6 of 6.

The layout of that RTL did not keep the setup margin. Global routing stopped
first on one M4 edge over the layer reserve at the south clamp-enable register,
within its tracks, which the flow then accepted (commit daec6b3). The routed
layout read +3.2 ps at 1000 MHz in the flow's extraction, against +29.2 ps for
the first layout, and the ECO's repair with its 25 ps margin stopped at +6.9 ps::

   Stage figures: 7_finish   setup     3.2 ps  TNS       0.0 ps  hold   16.0 ps
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Stage figures: 8_eco      setup     6.9 ps  TNS       0.0 ps  hold   22.9 ps
   Error: eco.tcl, 231 threshold recovery left worse timing or electrical figures

The worst endpoints were the write offset of stream 1 in the strip and the
writer's merge address, neither of them in the gated bank, so the loss came with
the changed placement and trees rather than with the new gate's own paths. The
specification gives up no margin for power, so the gate was taken out again
(commit 23707e8) and the layout of the first attempt was built again. Its power
was not measured, since the ECO stopped.

4. Result
---------

The workload power of the released layout is that of the first attempt, 33.014
mW at 937.5 MHz and 35.219 mW at 1000 MHz, 0.014 and 0.019 mW over the limits.
It stands in signoff/pending with that figure. Only two attempts were made, the
second of which could not keep the margin. A third, for example gating the
request register with its trims and the placement of its bank tuned to keep the
offset loop's slack, was not run for lack of time.
