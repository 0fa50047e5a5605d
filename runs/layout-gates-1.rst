Clock gates in the layout
=========================

1. Run
------

The clock-gating RTL of rtl-freeze-4 (57 hand-instantiated gates, 21 of them in
u_ao, and 72 inferred in u_core) was synthesized and laid out at 1000 MHz with
eight threads at commit 079c940. The ECO read sign-off's parasitics of the routed
layout, as `make signoff` does. On the ECO layout `signoff run
signoff/antshrike_so_1000.toml --only slack,electrical,clocks`, `--only slack` at
937.5 MHz, `--only power` at both grades and the clock-tree check at both grades
were run, the check on the extraction of the 1000 MHz run.

2. Gate placement
-----------------

After the first global placement every gate but u_so_clock_gate is moved to the
centre of its registers, on the nearest row of its own region, and held there
while the timing-driven placement gathers the bank around it. It is centred again
after that placement. The four WRITE_OFFSET gates stand in the east strip, the
other 16 always-on gates in the south bar and the 108 switched-domain gates
outside the always-on region. The distances of the 128 gates from their
registers' centre are given below.

========================================  ===========  ==========
Step                                      Mean         Largest
========================================  ===========  ==========
First global placement, before the move   15.29 um     46.98 um
After the timing-driven placement         3.95 um      12.45 um
Placed, legalized and repaired            0.25 um      2.00 um
========================================  ===========  ==========

The placed WNS with ideal clocks at 1000 MHz and SS was +18.9 ps in func,
+31.7 ps in so_off and +648.1 ps in shift, with +22.6 ps of hold.

3. Clock trees
--------------

With the gates placed and no other change, the builder left every bank behind a
gate early against its tree's free registers, up to 20 ps on the always-on tree
of clk, and the check failed on all eight figures. Three causes were found.

- The gates were RVT and the tree's buffers LVT. An RVT gate slows more from the
  fast corner to the slow one, so a bank balanced at the slow corner came 4 ps
  early at the fast one. Every gate now takes the tree's threshold at the tree
  stage.
- Five of the ten macro clock buffers hung on one parent net, whose other leaves
  clock the packer's registers, and those came 12 ps late. A parent now takes
  one macro buffer where another parent is free.
- The builder balances a gated branch only roughly. After the tree, each bank
  is trimmed to the mean arrival of its tree's free registers at both corners,
  by a size of the buffer below its gate or by a buffer inserted after the gate.
  114 banks took an inserted buffer and 14 a new size.

The skews of the check, in ps at the slow and the fast corner, are given below.
The second column is the routed layout before the ECO with sign-off's own
extraction, the third the ECO layout.

===========================  ============  =============  =============  ===========
Skew (registers)             signoff-7     Gates placed   This run       Limit
===========================  ============  =============  =============  ===========
clk, both trees together     23.2 / 19.6   37.2 / 34.2    21.6 / 16.8    23.2 / 19.6
clk, switched tree           23.2 / 18.0   32.8 / 27.4    19.4 / 16.8    23.2 / 18.0
clk, always-on tree          9.9 / 5.8     30.5 / 24.2    12.4 / 9.0     9.9 / 5.8
clk_axi                      4.3 / 3.2     8.0 / 5.2      7.7 / 4.6      4.3 / 3.2
===========================  ============  =============  =============  ===========

The always-on trees miss their limits. Two further variants were tried and
dropped: trimming to the mean of all registers of a tree (clk_ao 10.0 / 8.4 ps,
clk_axi 9.8 / 7.3 ps before the ECO), and sizing every always-on leaf buffer once
more in the ECO on sign-off's parasitics (clk_ao 10.9 / 9.2 ps, clk_axi
10.3 / 7.2 ps). On clk_axi every bank spans 2.5 ps at most, and the skew comes
from the banks' offsets, up to 6 ps at the slow corner. The trims rest on the
placement's wire estimate, which put the 13 free clk_axi registers 4 ps later
than extraction does. On the always-on tree of clk the 21 free registers alone
span 9.3 / 7.6 ps and the counter bank of stream 1 (160 flops along the bar)
8.4 / 8.5 ps, more than the fast corner's limit, so no trim of whole banks can
meet it. The lines of the check on this run::

   Clock tree clk_ao   slow  registers   781 sinks  insertion  307.8  315.9  320.2 ps (min mean max)  skew   12.4 ps
   Clock tree clk_axi  slow  registers   746 sinks  insertion  178.4  182.5  186.0 ps (min mean max)  skew    7.7 ps
   Clock skew clk_ao   fast  registers    9.0 ps, limit   5.8 ps: FAIL
   Clock skew clk_axi  fast  registers    4.6 ps, limit   3.2 ps: FAIL

4. Clock-tree check
-------------------

The check now holds each figure of the table above to its limit at each corner,
and it fails when a register clock pin lies on no tree. On the layout of
release 1.1 (build of run release-1.1) it passed all eight figures, for example
``clk_so slow registers 23.2 ps, limit 23.2 ps: pass``. With the limit of the
switched tree at the slow corner set to 22.2 ps in a working copy, the same
layout failed::

   Clock skew clk_so   slow  registers   23.2 ps, limit  22.2 ps: FAIL
   Error: clock_tree.tcl, 173 1 clock skew figures over their limits at the slow corner
   check-clock-tree: FAIL

5. Timing and power
-------------------

The stages and sign-off gave the following figures, setup at SS and hold at FF.

==================================  ===========  ===========  ========  ==========
Stage                               Setup WNS    Hold WNS     Cells     Area (um2)
==================================  ===========  ===========  ========  ==========
Clock tree and repair               +17.6 ps     +23.2 ps     45,335    6,384.7
Global route, before repair         -1.0 ps      +1.2 ps      45,335    6,384.7
Routed                              +13.7 ps     +24.8 ps     47,386    6,512.0
ECO, flow's extraction              +29.2 ps     +25.1 ps     48,531    6,578.9
Sign-off, 1000 MHz                  +35.1 ps     +25.0 ps     48,531    6,578.9
Sign-off, 937.5 MHz                 +101.8 ps    +25.0 ps     48,531    6,578.9
==================================  ===========  ===========  ========  ==========

TNS was 0 at both grades. Routing left no overflow and no marker. Sign-off's
slack, electrical and clocks checks passed at 1000 MHz (54, 19 and 24 items).

The sign-off power check gave the workload power below, in mW at TT.

==================  ============  ===========  ===========
Grade               release-1.1   This run     Limit
==================  ============  ===========  ===========
937.5 MHz           34.76         33.03        33.0
1000 MHz            37.09         35.23        35.2
==================  ============  ===========  ===========

Both figures miss by 0.03 mW. The 114 trim buffers draw 0.163 and 0.174 mW of
it at the two grades, and the 129 gates 0.110 and 0.117 mW.

6. Not met and not checked
--------------------------

The always-on trees of clk and clk_axi miss their skew limits at both corners,
and the workload power misses its limit at both grades. The LVT gates add to the
standby leakage (about 26 nW a gate at SS by the kit's Liberty, 21 gates on
VDD_AO). Standby power, IR, DRC, LVS, the function and logic checks of sign-off,
the hand-off views and the own checks other than the clock-tree check were not
run on this layout.
