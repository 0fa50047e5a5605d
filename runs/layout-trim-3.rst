Clock trim by exact search, and the reach of thresholds
=======================================================

1. Cause
--------

After run layout-trim-2, the always-on tree of clk had 9.3 / 6.9 ps of skew at
SS / FF against release 1.1's 9.9 / 5.8 ps, and clk_axi 7.7 / 4.8 ps against
4.3 / 3.2 ps. The search of flow/clock_trim.py takes one change, or a pair, at
a time while the worst share of a limit falls, so it can stop short of a
choice of thresholds that meets the limits. This run asks how far the trim's
moves can reach at all, and tries an exact search in the layout.

2. Reach of the moves
---------------------

`make clock-trim-bound` (flow/clock_trim_bound.py) reads the two arrival tables
of the post-ECO trim and solves the choice of thresholds exactly with SCIP
(/opt/or-tools/bin/scip), for the same moves and the same rule that keeps the
cells above more than half of a tree. It minimises the largest share of the
specification's limits, first over each always-on tree alone and then over
both. On the tables of the release 1.2 layout, equal in the
eight- and four-thread builds, it printed::

   Trees judged        Share  Changes  clk_ao SS / FF (ps)   clk_axi SS / FF (ps)
   none, as routed                  0    9.25 /  6.90         7.89 /  4.51
   clk_ao              1.103       15   10.92 /  6.25         7.89 /  4.51
   clk_axi             1.207       90   10.91 /  7.10         5.19 /  3.82
   clk_ao and clk_axi  1.207       64    9.25 /  6.90         5.19 /  3.73
   clock-trim-bound: the limits of both trees are beyond the reach of the trim's moves

No choice of RVT and LVT for the trim's cells meets either tree's limits on
this layout. The step-by-step search had reached 9.3 / 6.9 and 7.7 / 4.8 ps,
so it left about 2.5 ps of clk_axi at SS unused, but not a pass.

The spread lies inside the gated banks. The same target prints the span of
each bank from the earliest register of its tree, of which these lines are a
part:

==================================  =========  ==============  ==============
Bank                                Registers  SS (ps)         FF (ps)
==================================  =========  ==============  ==============
Counters of stream 1, clk_ao        160        0.3 to 7.0      0.0 to 6.7
Counters of stream 3, clk_ao        160        0.0 to 6.3      0.9 to 6.3
Read address, clk_axi               10         1.1 to 5.4      0.9 to 1.9
Read data, clk_axi                  33         0.2 to 0.5      0.0 to 0.4
Write data, clk_axi                 36         6.6 to 7.5      2.2 to 2.8
Free registers, clk_axi             13         6.6 to 7.9      2.3 to 3.2
==================================  =========  ==============  ==============

The counter bank of stream 1 alone spans 6.7 ps at FF, more than the 5.8 ps
limit of the always-on tree, over its leaves along the bar. The tree builder
gives the ten read-address registers a BUFx16f and three leaf buffers, and the
four on the BUFx8 leaf are clocked 4.2 ps after the six on the BUFx4 leaves at
SS but only 0.9 ps after them at FF. The leaf buffers are among the trim's
cells, but a change of threshold shifts a leaf by a share of its delay at each
corner, so it cannot correct spreads whose corners disagree like these. The
cure lies in the tree stage: fewer, equally loaded leaves below the small
gates, and leaves balanced along the long banks.

3. Exact search in the layout
-----------------------------

The exact search was then tried as the trim's own search, in a working tree
of commit 0225127 with four threads, on a copy of the four-thread build of the
release run (runs/release-1.2.rst). It aimed at 90% of each limit, as the
step-by-step search does, then at the sum of the shares, then at the fewest
LVT cells. The ECO's trim printed::

   clock-trim: slow, skew in ps clk 21.5 to 21.5, clk_so 21.4 to 21.4, clk_ao 10.9 to 11.3, clk_axi 8.7 to 5.2
   clock-trim: fast, skew in ps clk 16.6 to 16.5, clk_so 16.5 to 16.5, clk_ao 7.1 to 5.3, clk_axi 4.9 to 3.7
   clock-trim: 129 of 226 always-on clock cells change threshold (129 now R), worst share 1.204 of the limits

The ECO then stopped on its own bound::

   Threshold recovery: 1088 of 1624 always-on cells to a higher threshold, 1042 to RVT, setup 23.6 to 23.5 ps, ...
   Error: eco.tcl, 254 threshold recovery left worse timing or electrical figures (see the line above)

The 129 slower always-on clock cells gave 283 hold endpoints to repair, where
the release layout had 210, and 1,240 hold buffers instead of 1,168. After
their routing the setup slack at the 1000 MHz slow corner was 23.6 ps, below
the 25 ps repair margin, where the release layout had 31.0 ps. The change was
not committed, and the step-by-step search stays.

4. Skew bound of the tree builder
---------------------------------

The tree stage gives the tree builder a skew bound of 30 ps, which no run had
changed. A bound of 5 ps was tried in the same working tree, from the tree stage
through the post-ECO trim, with `signoff run signoff/antshrike_so_1000.toml
--only parasitics,slack` and the clock-tree check of that grade after it. The
builder reported the same latencies and skews as before (317.6 to 328.8 ps on
clk, 3.2 ps on clk_axi), and the check read::

   Clock skew clk_ao   slow  registers   11.0 ps, limit   9.9 ps: FAIL
   Clock skew clk_axi  slow  registers    7.5 ps, limit   4.3 ps: FAIL
   Clock skew clk_ao   fast  registers    6.2 ps, limit   5.8 ps: FAIL
   Clock skew clk_axi  fast  registers    4.7 ps, limit   3.2 ps: FAIL

with setup +31.2 ps and hold +24.2 ps at 1000 MHz. The builder does not reach
5 ps on the gated nets either, so the bound was left at 30 ps.

5. Results
----------

========================================  ===============  =================  ===============
Figure                                    Release 1.2      Exact search, ECO  Best reachable
========================================  ===============  =================  ===============
Skew, always-on tree of clk, SS / FF      9.3 / 6.9 ps     11.3 / 5.3 ps      10.92 / 6.25 ps
Skew, clk_axi, SS / FF                    7.7 / 4.8 ps     5.2 / 3.7 ps       5.19 / 3.73 ps
Always-on clock cells to RVT              8, then 1 LVT    129                15 or 64
Setup at SS, 1000 MHz, after the ECO      25.1 ps          23.5 ps (stopped)  not built
========================================  ===============  =================  ===============

The ECO figures of the exact search are its prediction before repair, and the
best reachable figures are the bound's, each for one tree alone (clk_ao) or
both (clk_axi). This is the third attempt on the always-on skews, after the
trims of runs layout-trim-1 and layout-trim-2, and both trees stay on the
pending list with the release candidate's figures.

6. Not run
----------

The bound rests on the sum of the moves' shifts, which the trims of runs
layout-trim-1 and layout-trim-2 read back exactly for up to 25 cells, but
which was not read back for 64 or 129. The exact search's layout was not
routed to the end, so its skews were not read by the clock-tree check. The
bound was seen to fail on a cut table ("cannot read 'pin clk_ao broken'"), on
a solver that exits 1, and on a time limit of one second ("the solver did not
decide").
