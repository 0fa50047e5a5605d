Seventh whole sign-off, both speed grades, with the figures recorded
====================================================================

1. Run
------

signoff-7 judged the layout of speed-2b, rebuilt at commit c69246b with eight
threads for synthesis and layout: the RTL of the third freeze, closed at 1000
MHz with a repair margin of 25 ps, the ECO on sign-off's parasitics of the
routed layout, and the hand-off views, which were renewed from it and committed
(commit 2b5d099). `make signoff-grades SIGNOFF_FLAGS=--record` then ran
`signoff run signoff/antshrike_so.toml --record` and `signoff run
signoff/antshrike_so_1000.toml --record` one after the other on the same GDS,
and the own checks at both grades, in 86 minutes. The recorded figures are
commit 7723936. `make handoff-check` read the views back at both grades.
When the views were written, the calibration moved the arcs of 1,370 port
checks of the SS model with both rails on, by at most 2.76 ps (l2_req_valid
setup rise).

2. Results
----------

Both configurations passed, and the own checks passed 9 of 9::

   SIGNOFF PASS antshrike_so: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS antshrike_so_1000: 30 passed; not applicable: frozen, antenna, levels, record
   own checks: 9 passed, 0 failed
   signoff: no grade failed, own checks passed
   handoff-check: 0 failed

The main figures of the two grades are given below. Hold, the clock tree,
DRC and LVS do not depend on the grade, and their figures are equal.

=================================  =====================  =====================
Figure                             937.5 MHz              1000 MHz
=================================  =====================  =====================
Setup slack, SS, func / so_off     +108.1 / +108.1 ps     +41.4 / +41.4 ps
Setup slack, SS, shift             +678.3 ps              +678.3 ps
Hold slack, FF / TT / SS           +25.0 / +38.5 /        +25.0 / +38.5 /
                                   +55.2 ps               +55.2 ps
Clock latency, skew (clk)          326.8 ps, 21.4 ps      326.8 ps, 21.4 ps
Port skew                          14.3 ps                14.3 ps
Clamp enable to ``l2_`` outputs    +169.8 ps              +103.1 ps
Synthesized, placed cells          34,612, 47,226         34,612, 47,226
Cell area                          6,457.1 um2            6,457.1 um2
Workload period                    1.0667 ns              1.0 ns
Power (workload, TT), macros       34.76 mW, 18.80 mW     37.09 mW, 20.06 mW
IR drop VDD_SO / VSS / VDD_AO      1.27 / 1.24 / 1.21%    1.35 / 1.32 / 1.29%
DRC markers beyond stock rules     0                      0
LVS opens, shorts                  0 of 48,399 nets, 0    0 of 48,399 nets, 0
Coverage lines / branches          98.6% / 98.7%          98.6% / 98.7%
Mutants all / control              100% / 90%             100% / 90%
SLVT share                         4.6% of 47,226 cells   4.6% of 47,226 cells
=================================  =====================  =====================

The worst setup path at 1000 MHz runs within the always-on counters, from one
half of NEEDED to the other, and the worst paths of the released layout at this
grade (completion inputs, the writer's walk, the offset loop) have more than
50 ps::

   slack max setup 0.041434 u_ao.u_counters.needed[126]$_DFFE_PP_/D u_ao.u_counters.needed[97]$_DFFE_PP_/QN
   slack max setup 0.046612 u_ao.u_counters.written[63]$_DFFE_PP_/D u_ao.u_counters.written[33]$_DFFE_PP_/QN

The clamp enable paths run from iso_en_east through its buffer tree and an AND
clamp to the ``l2_`` outputs. All 432 of them were timed in func, and the worst,
to l2_req_data[497], has +103.1 ps inside the 420 ps that the 1000 MHz grade
leaves (Antshrike-SO Specification, section 14). In so_off the clamp enables
are held by case analysis and the outputs are constant.

The IR drop of the 1000 MHz grade rests on the workload run at the 1.0 ns
period and on the register files at 2.134 and 1.28 mW each, as its limits
give them. Both are at most 2.4%, which is 3% at 1.25 times the workload's
power.

The own checks found 24 scan chains of 318 to 388 flops that shift without
error, 8,175 always-on cells with 1,526 flops and 725 clamps, no load of a
switched net on VDD_AO other than a clamp input, 725 of 725 clamp inputs
forced in the power tests on the ECO netlist, and the same clock trees at both
grades (clk of the switched domain 328.5 to 351.6 ps at SS, skew 23.2 ps).

3. Not run or estimated
-----------------------

Every figure through a register file is an estimate, since their views are
typical only. The mutants that survive are both in the control draw: the BIST
flush state, which the stuck-bit run of the power tests catches, and bit 17
of the WRITTEN_HI increment of stream 3 stuck at 0, which needs bits 16:0 of
WRITTEN_HI all ones as a carry comes in. The release bar was not applied in
this run; the release run does that from a clean checkout (runs/release-1.1.rst).
