Clock trim of the ECO layout by threshold
=========================================

1. Cause
--------

Run layout-trim-1 left three findings. The ECO's clock trim predicted its skews
on sign-off's extraction of the routed layout, but its new sizes and the ECO's
hold buffers were placed and routed after the prediction, and the check read
10.6 / 6.2 ps for the always-on tree of clk and 8.0 / 3.3 ps for clk_axi, where
5.3 / 4.7 and 4.3 / 3.0 ps had been predicted. The tree stage took about 55
minutes, most of it in the trims' RVT options, which no bank chose alone. And
the search of clock_trim.py had moved the root buffer of clk_axi, which shifts
the whole tree against clk and the ports.

A first reading on the ECO layout of layout-trim-1 showed the way. The arrival
tables taken from sign-off's own extraction of that layout gave exactly the
check's figures (10.6 / 6.2 and 8.0 / 3.3 ps). The router's extraction of the
same layout gave 13.1 / 6.6 and 8.0 / 3.1 ps, so it cannot stand in for
sign-off's. A search by threshold alone on sign-off's tables predicted 7.2 /
5.2 and 4.6 / 3.3 ps.

2. Changes
----------

- The tree stage's trims keep the ordering by clock power but drop the RVT
  options: sizes of the first buffer, then inserted buffers, each from the
  smallest.
- After the ECO, `make signoff` extracts the ECO layout with sign-off's
  parasitics check, and a new stage (flow/trim.tcl, `make trim`) trims the
  always-on trees again by threshold alone, from the arrival tables of that
  extraction. The wires stay, so the prediction holds. The stage stops when
  setup falls below the 25 ps repair margin or hold below zero, the bounds of
  the ECO's threshold recovery, and rewrites the ECO layout's DEF and netlists.
- clock_trim.py keeps every cell that lies above more than half of its tree's
  registers, tries pairs of changes when no single change helps, and counts a
  skew within 90% of its limit as met, so that the room left goes to higher
  thresholds.

3. First layout
---------------

The first layout of these changes kept the sizes in the ECO's trim and let
both trims use SLVT. It was built in the main working tree from the placed
database of release 1.2 with eight threads. The tree stage's trims took 199 s.
The ECO's trim predicted 8.8 / 5.2 ps for the always-on tree of clk and
3.8 / 2.6 ps for clk_axi, with 18 new sizes. Sign-off's extraction of the ECO
layout read 9.8 / 8.0 and 12.8 / 5.9 ps, so the routed sizes moved clk_axi
further than in layout-trim-1. The trim of the ECO layout then printed::

   clock-trim: slow, skew in ps clk 21.4 to 21.4, clk_so 21.4 to 21.4, clk_ao 9.8 to 8.8, clk_axi 12.8 to 5.7
   clock-trim: fast, skew in ps clk 16.4 to 16.4, clk_so 16.4 to 16.4, clk_ao 8.0 to 5.4, clk_axi 5.9 to 3.8
   Clock trim: 25 always-on clock cells change threshold, setup 26.5 to 26.5 ps, hold 21.9 to 23.3 ps

and the clock-tree check read 8.8 / 5.4 and 5.7 / 3.9 ps on the trimmed
layout, the prediction to the printed digit. The always-on tree of clk met its
limits, clk_axi did not. 21 of the 25 cells went to SLVT, and the standby check
read 46.50 uW of leakage at SS, more than release 1.2. SLVT was then left out
of both trims, and the ECO's trim was kept to thresholds, whose prediction the
ECO's routing leaves nearly intact.

4. Second layout
----------------

The second layout is that of commit 8d94fec: both trims by RVT and LVT alone.
It was built in a second working tree from the same placed database with eight
threads, through `make signoff`'s layout steps (the ECO on sign-off's
parasitics of the routed layout, sign-off's parasitics of the ECO layout, then
`make trim`). The tree stage's trims took 195 s. The steps printed::

   Stage figures: 7_finish   setup    31.2 ps  TNS       0.0 ps  hold   17.8 ps  cells  47107  area   6493.2 um2
   clock-trim: slow, skew in ps clk 21.5 to 21.4, clk_so 21.4 to 21.4, clk_ao 10.9 to 9.3, clk_axi 8.7 to 7.9
   clock-trim: fast, skew in ps clk 16.6 to 16.5, clk_so 16.5 to 16.5, clk_ao 7.1 to 6.9, clk_axi 4.9 to 4.5
   Threshold recovery: 1049 of 1624 always-on cells to a higher threshold, 999 to RVT, setup 31.0 to 25.1 ps,
   hold 24.7 to 24.7 ps, slew violations 0 to 0, capacitance violations 0 to 0
   Stage figures: 8_eco      setup    25.1 ps  TNS       0.0 ps  hold   24.7 ps  cells  48275  area   6561.4 um2
   clock-trim: slow, skew in ps clk 21.4 to 21.4, clk_so 21.4 to 21.4, clk_ao 9.3 to 9.3, clk_axi 7.9 to 7.7
   clock-trim: fast, skew in ps clk 16.5 to 16.5, clk_so 16.5 to 16.5, clk_ao 6.9 to 6.9, clk_axi 4.5 to 4.8
   Clock trim: 1 always-on clock cells change threshold, setup 29.7 to 29.7 ps, hold 25.0 to 25.0 ps

Sign-off's extraction of the ECO layout read the skews that the ECO's trim had
predicted before its repair (9.3 / 6.9 and 7.9 / 4.5 ps), so a new threshold
survives the ECO's routing. With thresholds alone, each change can only slow a
branch (RVT) or restore it (LVT), and little was left to gain after the ECO.

SLVT was tried once more on this layout, with `make trim
CLOCK_TRIM_FLAVOURS="R L SL"`. The search reached 7.8 / 5.4 and 5.2 / 3.9 ps
with 15 SLVT cells, but the stage stopped on its timing bound::

   Clock trim: 20 always-on clock cells change threshold, setup 29.7 to 9.9 ps, hold 25.0 to 23.5 ps
   Error: trim.tcl, 52 the clock trim left setup or hold below its margin (see the line above)

Earlier always-on clocks shorten the paths from the switched domain into the
counters, so this gain is not available without the repair margin. The stage
was run again with RVT and LVT, which restored the layout above.

The standby check of the 937.5 MHz grade read on this layout::

   SS           39.77     142.8       63.7     246.2
   TT            3.88     172.8       80.9     257.6
   standby-power: PASS, antshrike_so within 300 uW at TT and 40 uW of leakage at SS

5. Results
----------

The figures are given below, skews at SS / FF. The sign-off figures of the
second layout are those of the release run (runs/release-1.2.rst).

=====================================  ===============  ===============  ===============
Figure                                 Release 1.2      First layout     Second layout
=====================================  ===============  ===============  ===============
Skew, always-on tree of clk (ps)       12.4 / 9.0       8.8 / 5.4        9.3 / 6.9
Skew, clk_axi (ps)                     7.7 / 4.6        5.7 / 3.9        7.7 / 4.8
Skew, clk over both trees (ps)         21.6 / 16.8      21.4 / 16.4      21.4 / 16.5
Standby leakage at SS (uW)             42.77            46.50            39.77
Standby power at TT, 937.5 MHz (uW)    258.4            not read         257.6
Tree stage                             a few minutes    199 s            195 s
=====================================  ===============  ===============  ===============

The second layout meets the standby leakage limit, by 0.23 uW, and misses the
skew limits of the always-on trees at FF and of clk_axi at both corners. The
first met the always-on tree of clk but missed the leakage. The second was kept:
the skews of both always-on trees stay open on the pending list.

6. Not run
----------

Sign-off was not run on the first layout. The clock-tree check of the second
layout was not run apart from the release run, since its trim reads the same
extraction. The standby check of the 1000 MHz grade ran in the release run
only.
