Fourth RTL freeze, clock gating
===============================

1. Cause
--------

Release 1.1 clocks every always-on register in standby, although nearly all of
them hold, and draws 1.85 mW on VDD_AO at TT and 937.5 MHz (run standby-2).
At the full-rate workload it draws 34.76 mW at 937.5 MHz and 37.09 mW at
1000 MHz (run release-1.1), against the targets of 33.0 and 35.2 mW of the
specification, section 15.1. The largest ungated bank of the sign-off power
check's instance report is the line link table::

   bank                                   flops  flop internal power (mW)
   u_core.u_pool.link_next                  896  1.016
   u_core.u_pool.free_flags                 128  0.148
   u_ao.u_counters.write_offset             120  0.135
   u_core.u_writer.open_end_offset          120  0.134
   u_ao.u_stream_regs.cfg_base              168  0.095
   u_core.u_rob.head_select                  80  0.094

The RTL was reopened at commit 447f110 to add the clock gates of the
specification, sections 15.2 to 15.4, with the design review's cases PR-1 to
PR-3 folded in, and frozen again at commit 28ecea9. No pipeline stage was added
or moved, so latency, throughput and every port cycle stay.

2. Changes
----------

The commits are listed in the following table.

========  ==========================================================  ===========================================
Commit    Change                                                      Reason
========  ==========================================================  ===========================================
a66414d   20 always-on gates, so_updates_open in the power            Specification, sections 15.2 and 15.3;
          controller, each bank in its stream's own block             review PR-1 to PR-3; standby-2
d3dfcbd   Synthesis infers gates in u_core only                       Specification, section 15.3: no inferred
                                                                      gate in series with an always-on gate
28ecea9   Link table and free flags in 16 gated groups of eight       Specification, section 15.4; the power
          lines, each stream's end offset behind its own gate         report above
2101c34   The strip's cell patterns follow the renamed offset         Specification, section 15.2: each gate
          registers and take their gates                              beside its bank
39a5480   Comment of the clock tree script on the always-on gates     Accuracy after a66414d
89eec54   Specification, sections 1.1, 1.5 and 2 name the bank        so_updates_open is a new always-on flop,
          gates, and section 15.2 counts 1,527 always-on flops        so section 15.2's 1,526 was one short
========  ==========================================================  ===========================================

The always-on gates and their enables are those of the table in section 15.2.
Each stream's clk registers have two gates on one enable, u_offset_gate for
WRITE_OFFSET in the east strip and u_counter_gate for WRITTEN, NEEDED,
COMMITTED and the two all-ones flags in the south bar. The enable is
so_updates_open, the stream's one-cycle write strobe to any of WRITE_OFFSET,
WRITTEN_LO/HI and NEEDED_LO/HI, or rst, the delayed clk reset that these
registers use (PR-3). The read data and read error are gated by reg_read, and
the write address, write data and read address registers by their channel's
valid, each keeping its handshake load condition (PR-1). axi_phase,
phase_seen, the power controller, the synchronizers, the reset delay and the
AXI4-Lite handshake state stay on the free-running clocks (PR-2).
so_updates_open is registered from the next state like the controller's other
outputs, so it has the value of clock_enable. It is a register of its own
because it drives the eight clk gates in the bar and the strip, the same way
as iso_en_south and iso_en_east are two registers of one value.

A bank whose registers take a clock of their own can no longer share one
variable with the other streams, since one variable written from blocks on
different clocks is a multiple-driver error in Verilator. Each bank is
therefore held in its stream's or group's generate block, and the register
names changed, for example ``u_ao.u_counters.write_offset[s]`` to
``u_ao.u_counters.g_stream[s].offset``, ``u_ao.u_stream_regs.cfg_base[s]`` to
``u_ao.u_stream_regs.g_stream[s].base`` and ``u_core.u_pool.link_next[k]`` to
``u_core.u_pool.g_link_group[k/8].link_next[k%8]``.

Every switched-domain gate also opens on so_rst. The banks behind them are
given below, with the share of clk edges at which each gate is open in the
steady window of the locked bench's workload run. The shares come from a
Verilator run of that test on the RTL with a VCD of the design (a wrapper
outside the repository), sampled at each clk edge from 854.4 to 5,223.6 ns.

==========================  =====  =====  ==================================================  ==============
Bank                        Flops  Gates  Gate enable                                         Open at the
                                                                                              workload
==========================  =====  =====  ==================================================  ==============
Line link table             896    16     link_we and the group of link_from, or so_rst       0
Free flags                  128    16     A push of a line of the group, a pop while the      7.1% on
                                          group holds the lowest flag, or so_rst              average
Writer end offset of        120    4      merge_valid, not merge_drop, merge_select[s] and    25%
stream s                                  merge_last (all registers), or so_rst
==========================  =====  =====  ==================================================  ==============

No primitive of the workload takes more than one line, so no link is written
in its steady window. Only groups 0 to 2 of the free flags open, at 41, 41 and
32% of the edges.

The banks below were left without a gate of their own, each with the reason.

======================================  =====================================================================
Bank                                    Reason
======================================  =====================================================================
u_rob.has_data (80 flops)               Late enable. A trial with ten gates of eight tags, opened by
                                        set_complete, met the gating check by 187.7 ps at 1000 MHz with ideal
                                        clocks, which leaves about 90 ps after the gate's subtree and before
                                        wires. set_complete comes from the record's range adders and 80
                                        compares. About 0.08 mW
u_rob.complete, meta_valid,             Late enable. Each clears with release_head, which the head
head_select (80 each)                   decision forms from the flags, the bypass compares and the
                                        allocator's stall. head_select is partly behind two inferred gates
u_writer request_data and               Not rare. The register loads at 50% of the workload's edges, and
request_enable (528 flops)              synthesis left it without a gate. Its enable, load_request, met the
                                        check of the inferred gate of request_address by 383.8 ps, so a gate
                                        would save about 0.5 mW by the estimate of section 6, if the layout
                                        needs more margin
u_writer walk and merge addresses       Behind inferred gates already (enables of 42 bits), which open
and base lines (42 each)                with every line walked or merged
u_mbist (about 50 flops)                The start state, mbist_done and mbist_fail stay free-running
                                        (section 15.3), and the compare stages load for three cycles after
                                        mbist_active falls, so the rest would need an enable that outlasts
                                        the engine, for about 0.06 mW. Not gated
======================================  =====================================================================

3. Synthesis
------------

Both netlists were synthesized at the 1000 ps clock with `make synth
SYNTH_THREADS=8`. The figures before are those of the release RTL (run
rtl-freeze-3, the same RTL as commit 447f110).

====================================  ====================  ====================
Figure                                Before (447f110)      After (28ecea9)
====================================  ====================  ====================
Cells                                 34,622                34,896
Registers                             7,894                 7,895
Area (um2)                            7,639.8               7,672.5
Threshold mix RVT / LVT / SLVT        90.0 / 6.2 / 3.8%     89.8 / 6.1 / 4.1%
Synthesis estimate at 1000 ps         met, 1 ps to spare    met, 0 ps to spare
Instantiated clock gates              1                     57 (21 in u_ao, 36 in u_core)
Inferred clock gates                  73 (1 in u_ao)        72 (0 in u_ao)
Always-on flops behind a gate         32 of 1,526           1,493 of 1,527
====================================  ====================  ====================

The 274 more cells are the 56 gates and their enable logic. The synthesis log
reports 72 inferred gates for 3,801 bits, all in u_core, and the netlist has
21 ICG cells in u_ao: the 20 bank gates and u_so_clock_gate. No gate's CLK pin
is driven by another gate, but for the switched domain's gate. The clock pins
of the netlist's registers were traced to their gates::

   u_ao.u_counters.g_stream[s].u_counter_gate      160 flops each
   u_ao.u_counters.g_stream[s].u_offset_gate        30 flops each
   u_ao.u_stream_regs.g_stream[s].u_config_gate     97 flops each
   u_ao.u_stream_regs.g_stream[s].u_shadow_gate     64 flops each
   u_ao.u_axi.u_read_data_gate                      33 flops
   u_ao.u_axi.u_write_data_gate                     36 flops
   u_ao.u_axi.u_write_address_gate                  10 flops
   u_ao.u_axi.u_read_address_gate                   10 flops
   clk, free-running                                21 flops
   clk_axi, free-running                            13 flops

4. Gate enables
---------------

The clock-gating check of every gate was taken in sta on the synthesized
netlist with constraints/func.sdc, SS, 5% OCV and ideal clocks at zero latency,
by find_timing_paths to each ENA pin. The worst setup and hold slack of each
kind of gate are given below in ps. The gate sees its clock earlier than the
bank's flops by the subtree below it, about 60 to 100 ps, which these figures
do not hold, so setup slack of 100 ps or less would count as late.

==============================================  =====  =============  =============  ======
Gates                                           Count  Setup 1000     Setup 937.5    Hold
==============================================  =====  =============  =============  ======
u_pool.g_flag_group[g].u_flag_gate              16     288.2          354.9          134.1
u_pool.g_link_group[g].u_link_gate              16     320.9          387.6          140.3
u_writer.g_open[s].u_end_offset_gate            4      684.9          751.6          119.2
u_counters.g_stream[s].u_offset_gate,           8      481.4          548.0          113.9
u_counter_gate
u_axi read address, write address, write data   3      917.3          1,050.6        25.5
u_stream_regs.g_stream[s].u_config_gate         4      1,491.8        1,625.1        150.8
u_stream_regs.g_stream[s].u_shadow_gate         4      1,520.6        1,653.9        187.4
u_axi.u_read_data_gate                          1      1,588.4        1,721.7        208.8
Inferred gates in u_core (for comparison)       72     383.8          450.4          38.6
==============================================  =====  =============  =============  ======

The worst link group's enable starts at the packer's room register and runs
through the line-crossing test and pool_pop, and the worst flag group's
through the flags' priority chain. The clk bank gates start at reg_write on
clk_axi, and the three channel gates at the valid ports, inside the 960 ps
budget. No new gate has a late enable. The hold figures of the channel gates
are port paths with a 0 ps minimum input delay, which layout repairs as it
does for the other port registers.

5. Placement and clock tree
---------------------------

The netlist was placed and its clock trees built at 1000 MHz in the flow of
release 1.1 (`make place layout-timing cts PNR_THREADS=6`, run rtl-freeze-4),
which also runs the scan swap and stitching. The scan swap took 7,887 flops
and joined the 72 inferred gates to scan_en, and the 24 chains kept one clock
and domain each. The four offset gates were placed in the east strip and the
other always-on gates in the south bar. The figures after the clock tree are
given below beside those of run release-1.1 at the same stage.

====================================  ==================  ==================
Figure (5_cts, SS, 1000 MHz)          release-1.1         rtl-freeze-4
====================================  ==================  ==================
Cells                                 44,579              45,144
Standard cell area (um2)              6,301.7             6,359.5
Setup WNS                             +15.8 ps            +12.4 ps
Hold WNS, FF                          +25.0 ps            +19.2 ps
clk tree latency, skew                342.4-350.4, 8.0    337.4-354.3, 16.9
clk_axi tree latency, skew            205.3-207.0, 1.7    205.7-210.6, 4.9
Clock buffers clk / clk_axi           660 / 42            552 / 120
Register spread by the timer,         64.2 / 33.4 ps      74.2 / 38.6 ps
clk / clk_axi
====================================  ==================  ==================

The placed WNS with ideal clocks was +17.1 ps in func and so_off and +663.4 ps
in shift. The gating checks were taken again on the clock tree stage, with
propagated clocks, the placement's wire estimate and the flow SDC's func
constraints, in ps.

==============================================  =====  =======  ======
Gates                                           Count  Setup    Hold
==============================================  =====  =======  ======
u_counters.g_stream[s].u_counter_gate           4      89.5     95.3
u_counters.g_stream[s].u_offset_gate            4      148.2    71.3
u_pool.g_link_group[g].u_link_gate              16     174.3    161.4
u_pool.g_flag_group[g].u_flag_gate              16     198.8    108.9
u_writer.g_open[s].u_end_offset_gate            4      369.5    139.7
u_axi channel gates                             3      763.5    59.5
u_stream_regs config and shadow gates           8      1,085.6  142.5
u_axi.u_read_data_gate                          1      1,347.8  200.8
Inferred gates in u_core (for comparison)       72     155.7    100.0
==============================================  =====  =======  ======

The clk bank gates drive 160 and 30 flops, so the tree reaches them about
160 ps ahead of phase_seen, which starts their strobe. Their enable is the
tightest of the new gates after the tree, at +89.5 ps, but met. The
always-on trees carry more skew than in release 1.1, since each gate starts a
subtree of its own, which the clock-tree check of the specification, section
15.5, has to hold on the final layout.

6. Workload power
-----------------

The saving at the workload is estimated from the release 1.1 instance report
of the sign-off power check at 937.5 MHz: each bank's flop internal power,
plus the share of the leaf clock buffers that drive its flops in the release
1.1 netlist, times the share of edges at which its gate stays closed. The
always-on clk banks save nothing there, because so_updates_open holds them
open while both rails are on.

======================================  =========  ========  ======  =========
Bank                                    Flops      Leaf      Open    Saving
                                        (mW)       (mW)              (mW)
======================================  =========  ========  ======  =========
Line link table                         1.016      0.395     0       1.411
Free flags                              0.148      0.058     7.1%    0.191
Writer end offsets                      0.134      0.054     25%     0.141
BASE, SIZE, READ_OFFSET                 0.220      0.093     0       0.313
Counter shadows                         0.146      0.062     0       0.207
AXI4-Lite channel registers             0.036      0.015     0-13%   0.049
New gates, 0.55 to 1.09 uW each                                      -0.055
Total                                                                2.26
======================================  =========  ========  ======  =========

That would bring the workload to about 32.5 mW at 937.5 MHz and, scaled by the
clock, about 34.7 mW at 1000 MHz, against 33.0 and 35.2 mW. The estimate leaves
out the tree that layout builds below each gate and the logic of the enables.
The figures of the layout follow in the row below.

=======================================================  ===========  ===========
Figure (layout of the RTL of commit 28ecea9)             937.5 MHz    1000 MHz
=======================================================  ===========  ===========
Workload power, TT, the sign-off power check (mW)          33.014       35.219
Standby power on VDD_AO, TT, simulated standby (mW)       0.258        0.275
=======================================================  ===========  ===========

The layout figures are those of runs signoff-8 and standby-4. The workload
power came out 0.5 mW above the estimate, 0.014 and 0.019 mW over the limits
(run power-2). The estimate left out the buffers that balance the gated banks'
clocks, about 0.16 mW (run layout-gates-1), and the ECO's hold buffers. The
rest of the difference was not traced.

7. Checks
---------

The checks below were run on the RTL of commit 28ecea9, which the later commits
of the table leave unchanged.

=============================================  =====================================================
Check                                          Result
=============================================  =====================================================
Bench at 937.5 MHz (design, bench)             16 of 16 items, 12 runs pass. 32.0 B per cycle aligned
                                               and misaligned, latency 7 cycles, age bound 65
                                               credit cycles, BIST 2,566 cycles
Bench at 1000 MHz (`make ci-bench-1000`)       16 of 16 items, 12 runs pass, same figures
Coverage (coverage)                            Lines 98.6%, branches 98.5%
Mutants (mutants)                              100% of all, 85% of control (17 of 20)
Four-state tests (`make power-sim-rtl`)        6 of 6 pass
Four-state tests on the synthesized netlist    6 of 6 pass
(`make power-sim VIEW_NETLIST=...`)
Model tests (`make ci-model`)                  24 pass
Equivalence of the synthesized netlist         EQUIVALENT, exit 0
(`make equiv`)
Equivalence of the placed netlist              EQUIVALENT, exit 0, against the synthesized one
(`make ci-equiv`)
Floorplan check of rtl-freeze-4's placement    0 failed
Early sign-off of that placement               lock N/A; placement, exceptions, constrained, sdc
(`make early`)                                 pass
Verilator lint with -Wall over rtl/            No warning in rtl/
Locked files                                   The two limits files and the bench equal those of
                                               the lock, compared file by file
=============================================  =====================================================

Three control mutants survive. The BIST flush state survives as at release
1.0. The other two show only with the gates closed, which the locked bench
never has while it writes or reads the registers concerned:

- survivor 102, written_hi_write of stream 3 inverted in the stream's gate
  enable, loses a WRITTEN_HI write of stream 3 made while so_updates_open is
  low, and
- survivor 101, the address decode of written_lo_read of stream 0 stuck at 1,
  opens the shadow gate and loads the WRITTEN_HI shadow on every read, which a
  WRITTEN_HI read after a WRITTEN_HI write and a read of another register
  would show.

They need tests of their own: a write of each clk register of each stream in
standby, read back, and that shadow sequence. The design was not changed to
remove them.

The sign-off lock check gives N/A in a worktree, which has no lock folder
beside it, so the locked files were compared with cmp instead. The first
version of the RTL wrote each array from blocks on different clocks. Its lint
showed eight multiple-driver warnings, which Verilator stops a bench build on,
and each bank was then moved into its own generate block.

8. Not checked
--------------

The layout went no further than the clock tree. Routing, sign-off timing with
extracted parasitics, the clock-tree check, the sign-off power check, the
standby simulation, gate-level simulation and the four-state tests on the
final netlist were not run. The power figures above are estimates from
release 1.1's report and the RTL's activity. The instantiated gates keep their
test enable on the scan_en port net, while the inferred ones are joined to
each domain's scan enable in layout, as before. The link table has no reset,
as before, so its entries stay unknown after rst_n until written.
