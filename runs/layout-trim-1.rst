Clock trims by power and by sign-off's extraction
=================================================

1. Cause
--------

Release candidate 1.2-rc1 (commit 01963c6) missed three of its targets (runs
release-1.2-rc1, layout-gates-1 and standby-4). The workload power was 33.014 and 35.219 mW
against 33.0 and 35.2 mW. The always-on tree of clk had 12.4 / 9.0 ps of skew at
SS / FF against 9.9 / 5.8 ps, and clk_axi 7.7 / 4.6 ps against 4.3 / 3.2 ps.
The always-on leakage in standby was 42.77 uW at SS against 40 uW.

Three readings of the release layout set the changes of this run.

- The 114 buffers that the tree stage inserts below early gates drew 0.174 mW
  at 1000 MHz. Most were BUFx8 to BUFx16f, chosen as the nearest trim however
  much clock power they add.
- Per leaf buffer, the always-on registers span at most 2.4 ps at FF, but the
  leaves lie from 171.6 to 180.6 ps. The counter bank of stream 1 alone spans
  8.5 ps over its 10 leaves along the bar, and three free registers sit 6 ps
  after the other 18. The trims of the tree stage rest on the placement's wire
  estimate and judge whole banks, so no bank trim can reach these.
- Of the 42.7 uW of standby leakage at SS, the 207 always-on clock cells
  (LVT) leak 9.9 uW and 153 SLVT logic and repair cells 9.2 uW. The ECO's
  recovery had tried RVT alone, so an SLVT cell that failed as RVT stayed SLVT.

2. Changes
----------

- The tree stage trims each gated bank with the first option, in the order of
  its clock power, that comes within 0.5 ps of the nearest: a size of the
  bank's first buffer, the bank's buffers at RVT, then a buffer inserted below
  the gate, from the smallest, alone or over RVT buffers.
- The ECO trims the always-on trees on sign-off's extraction of the routed
  layout before its repair. flow/clock_trim.tcl reads the arrival of every
  register clock pin, and the change that every other threshold and size of
  each always-on clock buffer and gate makes, in one session for each corner
  (1,728 trials a corner). flow/clock_trim.py chooses step by step the change
  that lowers the largest share of a skew limit most, aiming at 90% of each
  limit, and keeps RVT among equal choices. A new threshold keeps the wires;
  a new size is placed and its nets are routed again.
- The ECO's threshold recovery tries LVT for an SLVT cell that cannot take RVT.
- The skew limits stand once, in CLOCK_SKEW_LIMITS, for the check and the trim.

3. Run
------

The layout was built in a working tree with eight threads from the placed
database of release 1.2 (same netlist and placement) through the ECO on
sign-off's parasitics of the routed layout, as `make signoff` does. The views
were renewed from it at commit 38eb149 (`make handoff-views`, whose
handoff-check passed at both grades). `signoff run signoff/antshrike_so_1000.toml
--only slack,electrical,clocks,power`, `signoff run signoff/antshrike_so.toml
--only slack,power`, the clock-tree check of the 1000 MHz grade and the standby
checks of both grades ran on the ECO layout. The stages printed::

   Stage figures: 5_cts      setup    18.4 ps  TNS       0.0 ps  hold   23.2 ps  cells  45354  area   6372.5 um2
   Stage figures: 6_route    setup    13.9 ps  TNS       0.0 ps  hold   24.8 ps  cells  47271  area   6507.3 um2
   Stage figures: 7_finish   setup    33.2 ps  TNS       0.0 ps  hold   22.0 ps  cells  47271  area   6507.3 um2
   clock-trim: slow, skew in ps clk 20.1 to 20.1, clk_so 20.1 to 20.1, clk_ao 8.9 to 5.3, clk_axi 9.7 to 4.3
   clock-trim: fast, skew in ps clk 15.6 to 14.4, clk_so 13.2 to 13.2, clk_ao 7.1 to 4.7, clk_axi 5.2 to 3.0
   Clock trim: 7 always-on clock cells change threshold, 29 size
   Threshold recovery: 902 of 1327 always-on cells to a higher threshold, 829 to RVT, setup 30.6 to 25.0 ps,
   hold 25.3 to 25.3 ps, slew violations 0 to 0, capacitance violations 0 to 0
   Stage figures: 8_eco      setup    25.0 ps  TNS       0.0 ps  hold   25.3 ps  cells  48439  area   6575.1 um2

Of the 128 gated banks, the tree stage now inserted 61 buffers of size x2 to x4
(29 before) and 24 of size x8 to x16f (57 before).

4. Results
----------

The figures of this run against those of release 1.2 are given below. Skews are
the clock-tree check's, at SS / FF.

==========================================  ===================  ===================
Figure                                      Release 1.2          This run
==========================================  ===================  ===================
Trim buffers, power at 1000 MHz             0.174 mW             0.159 mW
Workload power, 1000 MHz                    35.219 mW            35.200 mW
Workload power, 937.5 MHz                   33.014 mW            32.996 mW
Setup at SS, 1000 / 937.5 MHz               +32.5 / +99.1 ps     +30.2 / +96.8 ps
Hold at FF                                  +24.8 ps             +24.7 ps
Skew, clk over both trees                   21.6 / 16.8 ps       20.1 / 14.0 ps
Skew, switched tree                         19.4 / 16.8 ps       20.1 / 13.2 ps
Skew, always-on tree of clk                 12.4 / 9.0 ps        10.6 / 6.2 ps
Skew, clk_axi                               7.7 / 4.6 ps         8.0 / 3.3 ps
Standby leakage on VDD_AO at SS             42.77 uW             41.26 uW
Standby power on VDD_AO at TT, 937.5 MHz    258.4 uW             264.2 uW
Standby power on VDD_AO at TT, 1000 MHz     275.3 uW             281.5 uW
Cells after the ECO, cell area              48,531, 6,578.9 um2  48,439, 6,575.1 um2
==========================================  ===================  ===================

Sign-off's slack, electrical, clocks and power checks passed at 1000 MHz
(54, 19, 24 and 4 items), and its slack and power checks at 937.5 MHz.

5. Findings
-----------

The trim of the tree stage by power saved 0.015 mW of its 0.174 mW. The
workload power fell by 0.018 mW at 937.5 MHz, to 32.996 mW within its goal, and
by 0.019 mW at 1000 MHz, to the limit as printed, so that goal passes or fails
on the fourth decimal. It is the third attempt on
the workload power after the gating itself and the gate on the request
register (run power-2).

The always-on leakage at SS fell by 1.5 uW, less than the 153 SLVT cells
promised, because the recovery moved 73 of them to LVT and the clock trim put 5
clock cells to SLVT and upsized others. The resized clock buffers also raised
the standby power at TT by 5.8 and 6.2 uW.

The ECO's clock trim predicted 5.3 / 4.7 ps for the always-on tree of clk and
4.3 / 3.0 ps for clk_axi, from sign-off's extraction of the routed layout. The
check read 10.6 / 6.2 and 8.0 / 3.3 ps on sign-off's extraction of the ECO
layout. The prediction holds exactly for a threshold, whose wires stay, but not
for the 29 new sizes. Their cells were placed again and their nets routed
again, and the ECO's 1,167 hold buffers moved other wires. With thresholds
alone, the same search on the release layout predicted only 11.0 / 6.7 and
5.4 / 3.6 ps, so the sizes stay. The always-on tree of clk
improved at both corners and clk_axi at FF, but clk_axi at SS lost 0.3 ps, and
no figure of these two trees meets its limit.

The tree stage evaluates up to 22 options for each early bank, each with a new
wire estimate of the whole layout, and took about 55 minutes of this run, where
the whole flow from synthesis to the ECO had taken about 15 minutes. The trims
need a cheaper estimate before the next release run.

6. Not run
----------

The clock-tree check was seen to fail on a missing limit ("no skew limit for
clk_axi at the fast corner") with CLOCK_SKEW_LIMITS given without that entry.

DRC, LVS, IR, routing, the function and logic checks of sign-off and the
recorded figures (runs/signoff.csv, still those of signoff-8) were not run on
this layout, nor the goals check, the own checks other than the clock-tree and
standby checks, or a whole `make signoff`. The clock-tree check ran at
1000 MHz only; its figures do not depend on the period.
