Clock trim by leaf sizes and thresholds, solved exactly
=======================================================

1. Cause
--------

Release 1.2 (runs/release-1.2.rst) left the always-on tree of clk at 9.3 /
6.9 ps of skew at SS / FF against release 1.1's 9.9 / 5.8 ps, and clk_axi at
7.7 / 4.8 ps against 4.3 / 3.2 ps. Run layout-trim-3 showed that no choice of
thresholds alone meets either tree, and that the spread lies inside the gated
banks, leaf by leaf.

This run read the release layout's trees leaf by leaf first. A throw-away
script (not kept) printed each register's clock arrival at SS and FF, with the
path of clock cells above it, from the release layout (the four-thread
rebuild of commit 0225127) and sign-off's extraction of it. Grouped by leaf
buffer, the registers of one leaf lie within 1 ps of each other nearly
everywhere. If every leaf's mean were equal, the skew left would be 2.5 / 2.4
ps for the always-on tree of clk and 1.4 / 1.5 ps for clk_axi; if only every
gated bank's mean were equal, 6.9 / 7.8 and 8.5 / 4.1 ps. The trees must
therefore be balanced at their leaves.

The tree stage cannot do that from its own estimate. The same script read the
arrivals of the final layout from the placement estimate that the tree stage
uses: against sign-off's extraction, a leaf's mean was off by up to 3.8 ps at
SS (standard deviation 1.3 to 1.9 ps) and 2.1 ps at FF. The balance has to be
struck on sign-off's extraction of the routed layout, which is where the ECO's
clock trim stands.

2. Change
---------

The ECO's clock trim (flow/clock_trim.tcl, flow/clock_trim.py, flow/eco.tcl,
settings in flow/clock_trim.mk) now also gives each always-on clock buffer the
sizes up to two steps from its own among BUFx2, x3, x4, x5, x6f, x8, x10 and
x12, each in RVT and LVT. A new size goes in after the ECO's net record, so the
buffer's nets are routed again, and the buffer is legalized with the repair's
cells. The trim of the ECO layout keeps to thresholds, whose pin shapes are
the same.

Each move's shifts are read at every register below the cell's driver, since
a new size also loads the cell's siblings. The choice is now solved exactly
for each tree by SCIP (/opt/or-tools/bin/scip): one binary for each move, the
tree's earliest and latest register at each corner as sums of the moves'
shifts, and the worst share of 90% of each limit as the objective, counting 1
within it. A second search keeps that share and takes the fewest changes.
Neither search may raise the tree's leakage at SS. A search ends at its
optimum or at its node limit of 5,000, so it repeats exactly; the 1,800 s time
limit only guards the run and fails it. The step-by-step search and
`make clock-trim-bound` (flow/clock_trim_bound.py), whose bound the exact
search now gives itself, are removed.

The trim's script was seen to fail on four bad inputs: a table cut short
(exit 1, with the line it could not read), a solver that exits 1 (exit 1), a
time limit of 2 s (exit 2, "time limit reached") and a limit list without the
other trees (exit 1).

3. First try: sizes without bounds
----------------------------------

The first try allowed BUFx12f and BUFx16f too, with no bound on the number of
new sizes under one driver, in a working tree on a copy of the four-thread
build of commit 0225127, with eight threads from the tree stage on (the tree
stage's inputs were unchanged, and it rebuilt the same routed layout). The
ECO's trim chose 63 changes and predicted 8.2 / 5.2 ps for the always-on tree
of clk and 3.9 / 2.7 ps for clk_axi. Sign-off's extraction of the ECO layout
then read 9.6 / 7.7 and 5.8 / 4.7 ps. The error sat in whole banks: under the
counter gate of stream 3 every leaf had taken a new size, and the sum of single
moves missed them by 2.7 to 3.6 ps; BUFx12f and BUFx16f load their driver
enough to shift each sibling by 2.5 ps at SS. The trim of the ECO layout then
chose 47 threshold changes, which cost setup (27.3 to 24.2 ps against the 25 ps
margin), and the stage stopped. Not kept.

4. Second try: at most three new sizes under a driver
------------------------------------------------------

BUFx12f and BUFx16f left the sizes, and at most three loads of one driver may
take a new size. The ECO's trim chose 24 changes (12 sizes, 9 sizes with a
threshold, 3 thresholds), 263 nW less leakage at SS, and predicted 8.8 / 5.2
and 3.9 / 2.9 ps. Sign-off's extraction of the ECO layout read 9.6 / 6.3 and
4.4 / 3.1 ps: clk_axi came within 0.6 ps of the prediction everywhere, but the
counter bank of stream 1 came 1.8 ps late as a whole. The trim of the ECO
layout chose 49 threshold changes for 9.8 / 5.8 and 4.1 / 3.0 ps. One of them,
an RVT leaf above free always-on registers, took setup from 27.3 to 18.1 ps;
the trim stage's new guard undid it (setup 28.9 ps), which left those
registers early. The clock-tree check on sign-off's extraction read 15.8 /
7.8 ps for the always-on tree of clk and 4.0 / 3.0 ps for clk_axi: clk_axi
met release 1.1's figures for the first time, the always-on tree of clk did
not. Not kept.

The trim stage's guard, which undoes the swap whose undoing gains the most
slack while setup or hold lies below its bound, stays. A filter by each move's
change of the worst slack alone, read without the derates, was tried next on
the same ECO layout and did not keep that leaf out: the derated worst path is
not the worst path without derates.

5. Third try: each register's slack in the choice
-------------------------------------------------

The tables now give each register's worst slack with the constraints' derates,
of the paths that it launches and of those that it captures: setup in the slow
session, hold in the fast one. The choice keeps each register whose slack lies
within 30 ps of its floor (the 25 ps repair margin for setup, 0 for hold, or
the slack itself where lower) above that floor, as the sum of the moves'
shifts of its clock moves it. This is commit ed34a94.

===============================  ===============  ===============
Skew at SS / FF (ps)             Always-on, clk   clk_axi
===============================  ===============  ===============
Release 1.1, the limit           9.9 / 5.8        4.3 / 3.2
Release 1.2                      9.3 / 6.9        7.7 / 4.8
ECO's trim, predicted            8.1 / 5.2        3.8 / 2.8
ECO layout, sign-off extraction  8.8 / 6.5        4.2 / 3.7
Trim of the ECO layout           8.8 / 6.5        3.8 / 3.4
===============================  ===============  ===============

The ECO's trim chose 27 changes (9 sizes, 7 sizes with a threshold, 11
thresholds) with 436 nW less leakage at SS, and cost no setup before the
repair (36.9 ps before and after it). The ECO ended at 25.0 ps setup and
24.9 ps hold at the flow's corners. Its prediction missed by up to 1.3 ps at
FF: the counter banks of streams 1 and 3 each hang on one driver whose net
runs 48 um along the bar, and a new size at one of their leaves routes that
whole net again. The trim of the ECO layout chose 17 threshold changes, 618 nW
less leakage, kept setup (29.7 ps) and predicted its result exactly; the
check on sign-off's extraction read the figures of the last row, with the
skew of clk across the offset loop and the clamps at 21.4 / 16.4 ps against
23.2 / 19.6 ps. Both trees still miss at FF, the always-on tree of clk by
0.7 ps and clk_axi by 0.2 ps; at SS both pass.

6. What is left
---------------

Thresholds cannot take the counter banks' spread out once the ECO has routed
them: in the ECO layout the banks of streams 1 and 3 span 5.4 and 6.1 ps at
FF from their own leaves. A cure would keep the ECO from routing a bank's long
driver net again, by trimming those leaves by threshold only, or would give
the banks shorter leaf nets in the tree stage. Neither was tried in this run.

Aiming lower does not help. A trim aimed at 80% of the limits instead of 90%
(a working tree of commit ed34a94 with that one setting, four threads, not
kept) predicted 7.9 / 4.6 and 3.6 / 2.5 ps in the ECO, but its ECO layout read
10.3 / 6.0 and 6.7 / 5.0 ps: more new sizes routed more driver nets again.
Its trim of the ECO layout then took setup from 29.7 to 17.0 ps in the trim
stage's session, whose guard undid two of 39 changes (a clock gate and a
buffer above it) to reach 27.5 ps, and the check read 11.1 / 5.8 and
12.8 / 5.8 ps. The slack that the trim's tables read, one corner a session,
did not foresee that loss; the gate's own enable check is not among the
registers' slacks. This is a weakness of the trim's slack model.

The figures come from a working build: the tree stage and the routed layout
of commit 0225127 rebuilt with eight threads (equal to the release build), and
the ECO, its extraction and the trim stage of commit ed34a94, with sign-off's
parasitics of each layout (signoff run --only parasitics). The clock-tree
check ran at both grades with those parasitics. No sign-off run, power or
standby figure of this layout was read in this run.
