Standby power of the gated layout
=================================

1. Run
------

The standby check of ``make signoff`` (``make check-standby-antshrike_so`` and
``check-standby-antshrike_so_1000``) ran on the ECO layout of commit 23707e8, the
layout of release 1.2, in the main working tree, with the extraction of each
corner that ``make handoff`` made of that layout. Each grade simulated its own
standby on the final netlist (19 and 21 s) and read it onto the layout at SS, TT
and FF (216 and 238 s)::

   standby: workload of 1024 primitives in 1054 cycles, 516 L2 requests, 31.09 bytes per cycle
   standby: window from_ns 1594.375 to_ns 23439.367 clk_cycles 20480 period_ns 1.06665 reads 130 writes 1 polls 10
   standby: PASS
   11549 cells with Liberty views and 62737 fill and tap cells on VDD_AO. Pins with activity from the dump: 45470 of 45470 (100.00%), clock pins 1983 of 1983.
   standby-power: FAIL, SS standby leakage 42.77 uW is above the limit of 40 uW

2. Results
----------

The figures are given in the following table, in microwatts, with those of
release 1.1 under the same simulated standby (run standby-3).

==================  ================  ================  ===========
Figure              937.5 MHz         1000 MHz          Limit
==================  ================  ================  ===========
TT total            258.4 (1,963.1)   275.3 (2,093.3)   300 / 320
SS total            249.6 (1,621.2)   263.4 (1,724.3)
FF total            343.0 (2,522.9)   365.7 (2,690.7)
SS leakage          42.77 (74.32)     42.77 (74.32)     40
==================  ================  ================  ===========

The clock gates took the TT figure from 1.96 to 0.26 mW. What remains is the
clocked part named in the specification, section 15.3, the 20 always-on gates'
own clock pins and the two trees up to them, with the polls and the one write.

3. Leakage
----------

The always-on leakage at SS fell from 74.32 to 42.77 uW, 2.77 uW over the limit.
The ECO put 1,384 of 1,926 always-on logic cells back to RVT (runs leakage-1 and
power-2). The other 542 keep LVT or SLVT because an RVT cell there costs paths
the 25 ps repair margin at 1000 MHz, which the specification keeps. Clock
buffers and gates are left out of the swap and are LVT, the threshold of the
tree. The hold buffers of the ECO that land in the always-on region add cells as
well. The per-cell split of the remaining 42.77 uW was not made. The miss stands
in signoff/pending.

4. Not run
----------

Glitch power (the simulation has no cell delays) and a hot fast corner, which
the kit lacks.
