Threshold recovery of the always-on cells in the ECO
====================================================

1. Run
------

Release 1.1 leaks 53.7 uW on VDD_AO at SS in standby, against 32.5 uW in
release 1.0, because the setup repair at 1000 MHz put SLVT buffers and LVT and
SLVT cells on the always-on counters' paths (runs/power-1.rst, section 5). The
ECO stage now puts these cells back to RVT where timing allows. After the
incremental route it extracts the routed wires as the finish stage does, then
takes each always-on LVT or SLVT cell outside the clock tree, largest leakage
first, and swaps it to the RVT flavour of the same cell. The kit's flavours of
a cell differ only in their implant layers, so no wire changes. A swap is kept
only if every path through the cell, through the nets that drive it and
through its loads' outputs keeps the 25 ps setup margin of repair at the slow
corner, at the flow's 1000 MHz, and if the cell's hold slack at the fast corner
stays above the 25 ps hold margin or where it was. The stage fails if the
worst setup or hold slack or the slew and capacitance violation counts end
worse than before the pass, setup below the margin counting as worse.

The ECO of commit 0aa1caa ran on a copy of the release-1.1 build (commit
7723936) with `make eco ECO_SIGNOFF=build/signoff/pre_eco PNR_THREADS=8`, so
its repair was that of release 1.1 and only the recovery was new. `make
standby-power` then ran on release 1.1's ECO layout (before) and on the new
one (after), and `signoff run signoff/antshrike_so.toml --only
slack,electrical` and the same with signoff/antshrike_so_1000.toml judged the
new layout, each with its own output folder.

2. First attempts
-----------------

The pass first ran before the incremental route, on sign-off's parasitics of
the layout before the ECO with estimates for the nets that the ECO touched. It
swapped 1,025 cells and kept 25.1 ps in that view, but the finish stage's
extraction then read +12.0 ps, on u_ao.u_counters.written and write_offset.
The swapped paths had no slack left for the difference on the 2,253 nets that
the ECO routed again, so the pass was moved behind the route, onto extracted
wires.

A trial of the pass in the router's shell on release 1.1's finished database,
timing only the cell's own pins and the pins that drive it, let the worst
setup slack fall from 36.2 to 22.9 ps. A slower output edge of a swapped cell
reaches the paths through its loads' other inputs, since the timer carries the
worst slew of a cell's arcs to its output. The loads' outputs are timed since.

3. Results
----------

The stage printed these lines::

   Threshold recovery: 1006 of 1519 always-on cells to RVT, setup 36.2 to 25.1 ps, hold 24.8 to 24.8 ps,
   slew violations 0 to 0, capacitance violations 0 to 0
   Stage figures: 8_eco      setup    25.1 ps  TNS       0.0 ps  hold   24.8 ps (slow   55.7)  cells  47226
   area   6457.1 um2 drc 0 fixed_drc 0 antenna 0 touched 2253 swapped 1006
   Stage figures: 9_eco_finish setup    25.1 ps  TNS       0.0 ps  hold   24.8 ps (slow   55.7)  cells  47226
   area   6457.1 um2 drc 0 fixed_drc 0 antenna 0 fill 216567 grid_failures 0

Of the 513 cells left as they were, the one-off trace of power-1 (section 5)
finds 342 in front of u_ao.u_counters and 153 in front of the ``l2_`` outputs.
The worst path at sign-off is now u_ao.u_counters.written[32] to written[63]
at +32.0 ps (1000 MHz, func, SS). The figures before and after the
recovery are given below. Those before are release 1.1's (runs standby-2 and
signoff-7).

==========================================  ===============  ===============
Figure                                      Release 1.1      leakage-1
==========================================  ===============  ===============
Always-on cells, RVT / LVT / SLVT           9,349 / 946 /    10,355 / 445 /
                                            651              146
Standby leakage on VDD_AO, SS / TT / FF     53.68 / 6.83 /   24.44 / 2.45 /
                                            4.28 uW          1.59 uW
Standby power on VDD_AO, SS, 937.5 MHz      1509.1 uW        1479.3 uW
Standby power on VDD_AO, TT, 937.5 / 1000   1848.1 /         1843.4 /
                                            1970.8 uW        1966.1 uW
Setup, flow's extraction, SS, 1000 MHz      +36.2 ps         +25.1 ps
Setup, sign-off, SS, 1000 / 937.5 MHz       +41.4 / +108.1   +32.0 / +98.7
                                            ps               ps
Hold, sign-off, FF                          +25.0 ps         +24.5 ps
Electrical at both grades                   passed           passed
SLVT share of all cells (make check-vt)     4.6%             3.5%
Cells, cell area                            47,226,          47,226,
                                            6,457.1 um2      6,457.1 um2
==========================================  ===============  ===============

Standby leakage at SS falls to 24.4 uW, under the 40 uW of the release 1.2
target and under release 1.0's 32.5 uW. The setup repair's buffers went from
18.93 to 3.90 uW and the port buffers from 6.06 to 1.92 uW (power-1, origin
table). The clock power of standby is unchanged, since the clock tree
keeps its LVT buffers.

4. Failing input
----------------

The pass was run once with a planted fault in the router's shell on release
1.1's finished database, with the swap's test replaced by one that keeps every
swap. The timing check stopped it::

   Threshold recovery: 1519 of 1519 always-on cells to RVT, setup 36.2 to -389.2 ps, hold 24.8 to 24.8 ps,
   slew violations 0 to 0, capacitance violations 0 to 0
   Error: planted.tcl, 103 threshold recovery left worse timing or electrical figures (see the line above)

5. Not checked
--------------

Only slack and electrical were judged by sign-off on the new layout. DRC, LVS,
IR, the power check and the rest of the whole sign-off were not run, nor the
own checks. The hand-off views were not renewed, so a whole sign-off of this
layout compares them with views of the old timing and will fail until `make
handoff` renews them. The swap decisions rest on the flow's extraction, whose
worst setup slack was 6.9 ps below sign-off's here. Hold was judged per cell
on the cells' own paths, and sign-off's hold at FF moved from +25.0 to
+24.5 ps. The RVT flavour was the only one tried, so an SLVT cell that failed
as RVT was not tried as LVT.
