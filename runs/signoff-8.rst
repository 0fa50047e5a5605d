Record run of the release 1.2 layout
====================================

1. Run
------

The layout of the fourth RTL freeze was built in the main working tree with
eight threads through the ECO, as ``make signoff`` builds it, at commit 11d4918
and again at commit 23707e8, which gave the same stage figures and the same
sign-off figures. On the ECO layout both configurations then ran the checks
that give the recorded figures, with ``--record``::

   signoff run signoff/antshrike_so.toml --only size,placement,constrained,exceptions,slack,power,routing,goals --record
   signoff run signoff/antshrike_so_1000.toml --only size,placement,constrained,exceptions,slack,power,routing,goals --record

runs/signoff.csv holds their figures. Each check passed but two. The goal on
the workload power failed at both grades::

   FAIL  goals        1 of 3 items passed, 0 s
           fail power_mw: 33.014 (at most 33)
   figures: synth_cells=34886 die_area_um2=17331 core_area_um2=16765 cell_area_um2=6578.9 wire_length_um=3.3816e+05 power_mw=33.014 period_ns=1.0667 setup_slack_ns=0.099132 hold_slack_ns=0.024818
   figures: synth_cells=34886 die_area_um2=17331 core_area_um2=16765 cell_area_um2=6578.9 wire_length_um=3.3816e+05 power_mw=35.219 period_ns=1 setup_slack_ns=0.032482 hold_slack_ns=0.024818

The routing check ended in ERROR at both grades on its rules item, whose
router session was killed (exit -9) while both configurations' routing checks
and the hand-off extraction ran side by side and used the memory. The wire
length and the other routing items passed. The goal's other failing item
(bench_l2_bytes_per_cycle) had no figure, since the bench was not in the run.

2. Figures
----------

The figures are given in the following table against those of release 1.1
(run signoff-7).

================================  ====================  ====================  ====================
Figure                            937.5 MHz             1000 MHz              Release 1.1
================================  ====================  ====================  ====================
Setup, SS, func / so_off / shift  +99.1 / +99.1 /       +32.5 / +32.5 /       +108.1 / +41.4 ps
                                  +670.5 ps             +670.5 ps             in func
Hold, FF / SS                     +24.8 / +60.5 ps      +24.8 / +60.5 ps      +25.0 / +55.2 ps
Workload power, TT                33.014 mW             35.219 mW             34.76 / 37.09 mW
Clock / sequential /              3.650 / 5.458 /       3.893 / 5.821 /       3.779 / 7.057 /
combinational power               5.103 mW              5.442 mW              5.124 mW
Cells synthesized, after the ECO  34,886, 48,531        the same              34,612, 47,226
Cell area                         6,578.9 um2           the same              6,457.1 um2
Wire length                       338,160 um            the same              334,797 um
================================  ====================  ====================  ====================

The slowest path at SS runs from WRITTEN of stream 1 into its own upper half
through the counter's increment, and the slowest output is l2_req_data[182]
(+129.8 and +63.1 ps). The clock-tree, standby and gating checks of this layout
are in runs/layout-gates-1.rst, runs/standby-4.rst and runs/gating-tests-1.rst.

3. Not run
----------

Lock, design, bench, coverage, mutants, equivalence, crossings, the layout's
decks, IR and the other checks of a whole run were left to the release run.
