Third RTL freeze, for the 1000 MHz grade
========================================

1. Cause
--------

The released layout, timed with the 1000 MHz constraints at SS, missed setup by
57.9 ps, with 183 endpoints under +15 ps. The worst paths lay in the reorder
buffer's completion inputs, the writer's line walk, the allocator's stream
multiplexers and the always-on counters fed by the allocator::

   slack max setup 0 -0.057857 u_core.u_rob.range_end[5]$_DFF_P_/D           cmp_tag[0]
   slack max setup 0 -0.040282 u_core.u_writer.walk_last_line[38]$_DFFE_PP_/D u_core.u_alloc.entry_stream[0]$_DFFE_PP_/QN
   slack max setup 0 -0.034662 u_ao.u_counters.needed[86]$_DFFE_PP_/D         u_ao.u_counters.phase_seen$_DFF_P_/QN
   slack max setup 0 -0.028885 u_ao.u_counters.written[13]$_DFFE_PP_/D        u_ao.u_counters.write_offset[31]$_DFFE_PP_/QN

That layout had been placed and repaired for 937.5 MHz. The RTL was reopened
at commit 2eb7829 to take logic depth out of these paths, and frozen again at
commit 40c20b8. Every change is listed below with its reason. The bench runs
of both grades passed after each change.

==========  ===================================================  ==============================================
Commit      Change                                               Reason
==========  ===================================================  ==============================================
007ac99     Completion record registered at the port as it       range_end and data_end <- cmp_tag, -57.9 and
            arrives, the range ends added in the flag cycle      -51.3 ps: two 8-bit adders before the flops
                                                                 of a 500 ps input
e623e2e     The walk keeps the line read last with a 5-bit       walk_last_line, walk_address and
            count of lines to the ring's last line, and the      merge_next_address, -40.3 to -31.0 ps: two
            merge stage forms the following line                 42-bit adders behind the stream multiplexer
                                                                 and a 42-bit compare in the walk loop
03bd7a7     commit_offset is the register itself                 Review: commit_end_offset was only an alias
9869278     An open line's age counts only while it is open      Review: closed lines toggled their counters
                                                                 for nothing
a8fc568     One WRITE_OFFSET strobe and written value, from      Review: so_stream_regs kept its own phase_seen
            the counters, for COMMITTED and the writer           flop, strobe and written-value merge
a15dd3c     The entry's stream held one-hot, and one enable of   written and write_offset <- entry_stream and
            each stream for NEEDED and for WRITTEN and           <- write_offset, -28.9 to -6.4 ps: decoders
            WRITE_OFFSET across the clamps                       of the stream on both sides of the fit
304a670     A registered flag that bits 31:8 are all ones        needed <- needed and written <- written, -9.4
            carries each counter's increment into bits 63:32     and -1.6 ps: one 56-bit increment chain
d09ddb8     The writer's line counts from a 5-bit difference     walk_at_last and walk_to_last, the worst paths
            and two equality tests                               after the clock tree of commit 304a670 (1.3
                                                                 and 8.2 ps)
40c20b8     The lowest free line found as a one-hot mask         free_flags <- free_flags, -3.9 ps: a 7-bit
                                                                 compare at each of the 128 flags
==========  ===================================================  ==============================================

The completion record is now registered at the port, as the latency table of
the specification has it, and the latency stays at 7 cycles. No stage was
added, the offset update keeps its single cycle with its carries in parallel,
and WRITE_OFFSET, WRITTEN, NEEDED and COMMITTED keep their cycle timing. The
twins of the review were removed without a change of function. The four more
clamps of commit a15dd3c bring the count to 725.

2. Runs
-------

Each RTL was synthesized and placed at 1000 MHz in a build folder of its own
(`make synth place layout-timing cts SYNTH_THREADS=4 PNR_THREADS=4`). Run
rtl-freeze-3-base is the released RTL, commit 2eb7829, and run rtl-freeze-3 the
RTL of commit 40c20b8. The placed timing is that of `layout-timing`, with ideal
clocks at SS. The timing after the clock tree, with propagated clocks and the
flow's repair, is added because the released layout's misses at SS came with
clock skew and hold buffers that placement does not show. The worst slack of
each class was taken with `find_timing_paths` from and to the registers named.

3. Results
----------

The design figures of both runs are given below.

================================  ===================  ===================
Figure                            rtl-freeze-3-base    rtl-freeze-3
================================  ===================  ===================
Cells after synthesis             34,922               34,622
Registers                         7,917                7,894
Area after synthesis (um2)        7,678.6              7,639.8
Always-on bar cells (um2)         1,117.2              1,116.7
Utilization at the floorplan      52.2%                51.9%
Placed WNS func / so_off / shift  +25.3 / +32.0 /      +30.4 / +43.9 /
                                  +655.9 ps            +662.2 ps
Setup after the clock tree        +6.1 ps              +18.9 ps
Hold after the clock tree (FF)    +25.0 ps             +25.0 ps
================================  ===================  ===================

The classes of the 1000 MHz timing of the released layout are given below, in
ps, placed and after the clock tree. Where a register was removed, the row
gives its successor.

================================================  ========  ===============  ===============
Class (endpoint <- start)                         Released  Base (placed,    New (placed,
                                                  layout    after tree)      after tree)
================================================  ========  ===============  ===============
range_end, data_end <- cmp_tag; now the record    -57.9     75.8, 7.1        330.2, 191.6
flops <- cmp_*
Flag decode of the record                                   214.5, 184.6     131.7, 208.6
walk_last_line <- entry_stream; now the walk      -40.3     43.7, 6.1        62.2, 80.2
counts
walk_address <- walk_address                      -37.7     62.0, 74.1       46.8, 43.7
walk_address <- entry stream                      -36.3     32.7, 11.9       48.8, 18.9
merge_next_address <- write_offset; now           -34.9     61.0, 17.8       55.6, 27.2
merge_address
merge_next_address <- entry stream; now           -34.3     32.7, 12.0       48.8, 21.1
merge_address
walk_address <- write_offset                      -31.0     61.0, 17.7       55.6, 24.7
needed <- entry_vertices                          -35.4     131.4, 21.9      201.3, 154.5
needed <- phase_seen                              -34.7     209.8, 97.1      185.7, 144.9
written <- write_offset                           -28.9     69.4, 44.6       43.9, 52.7
written <- entry stream                           -23.0     52.6, 37.7       41.5, 21.3
needed <- merge_address                           -20.2     147.9, 83.0      136.3, 139.8
write_offset <- write_offset                      -18.3     56.3, 47.3       36.6, 41.5
Staging read address <- merge_address             -14.4     204.0, 48.7      183.8, 125.2
needed <- needed                                  -9.4      32.3, 57.9       43.9, 62.7
write_offset <- entry stream                      -6.4      50.9, 25.4       44.5, 41.4
free_flags <- free_flags                          -3.9      107.8, 105.3     164.4, 350.0
merge_address <- entry stream                     -3.5      84.0, 33.8       48.8, 21.1
written <- written                                -1.6      25.3, 55.1       53.8, 42.3
================================================  ========  ===============  ===============

Synthesis builds every path to the 1000 ps clock with no margin by its own
estimate, and placement repairs to no margin, so a path whose logic got
shorter mostly comes out smaller rather than faster. Paths whose logic did
not change moved by up to 40 ps from one build to the next during this work. The changes that moved logic across a
register or removed a decoder or a carry chain show through that spread: the
completion inputs, the walk counts, needed <- entry_vertices after the tree,
the counters' own increments and the line pool. The writer's first line
address (base + write line behind the stream multiplexer) and the fit decision
into WRITTEN now set the worst paths after the tree, at 18.9 to 21.3 ps.

To measure logic depth apart from that equalization, both RTLs were also built
at an 800 ps clock with every port budget shortened by 200 ps (400 ps for
AXI4-Lite), so that the time inside the block at the ports stays that of
1000 MHz (runs rtl-freeze-3-base-800 and rtl-freeze-3-800, constraints copied
outside the repository). Both placed with positive slack. The released RTL took
35,511 cells and 7,799.9 um2 for it, 121.3 um2 more than at 1000 ps, and the new
RTL 35,048 cells and 7,699.7 um2, 59.9 um2 more.

The same two RTLs were also synthesized aimed at 95% of the period, which
the synthesis estimate gave as met with 54 and 50 ps to spare (runs
rtl-freeze-3-base-aim and rtl-freeze-3-aim, with a copy of the synthesis script
outside the repository). They placed at +16.0 and +29.8 ps and reached +4.1 and
+4.7 ps after the clock tree, so the layout's repair to no margin, not the
synthesis target, sets the figures after the tree.

4. Checks
---------

The checks below were run on the RTL of commit 40c20b8.

=============================================  =====================================================
Check                                          Result
=============================================  =====================================================
Bench at 937.5 MHz (design, bench)             16 of 16 items, 12 runs pass. 32.0 B per cycle aligned
                                               and misaligned, latency 7 cycles, age bound 65
                                               credit cycles, BIST 2,566 cycles
Bench at 1000 MHz (design, bench)              16 of 16 items, 12 runs pass, same figures
Coverage (coverage)                            Lines 98.6%, branches 98.7%
Mutants (mutants)                              100% of all, 90% of control (18 of 20)
Four-state tests (`make power-sim-rtl`)        6 of 6 pass
Equivalence of the synthesized netlist         EQUIVALENT, exit 0
(`make synth equiv`)
Floorplan check of rtl-freeze-3's layout       0 failed
Early sign-off at 1000 MHz of that layout      lock, placement, exceptions, constrained, sdc pass
=============================================  =====================================================

The two control mutants that survive are the BIST flush state, as at release
1.0, and bit 17 of the increment of WRITTEN_HI of stream 3 stuck at 0. That one
shows only when bits 16:0 of WRITTEN_HI are all ones as an increment carries
into it, which no run of the locked bench reaches. Its expression is new in
commit 304a670. The design was not changed to remove it.

5. Not checked
--------------

No layout was routed and no sign-off timing was run on these netlists, so the
placed and clock-tree figures above are the flow's own estimates. The
classes needed <- phase_seen and the staging read address kept their logic,
and needed <- merge_address changed only by the enables of commit a15dd3c. All
three placed with more than 130 ps of slack in both runs, so their misses at SS
came with the released layout's clock skew and hold buffers, which belong to
placement and the clock tree. The always-on bar holds 1,116.7 um2 of cells against 1,125.7 um2,
at which the floorplan stage raises the bar by two rows and moves the bump
rows with it.
