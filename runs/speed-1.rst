The released layout at 1000 MHz, and the layout flow closed there
=================================================================

1. Runs
-------

Two runs at commit 2eb7829, with the RTL of release 1.0 unchanged.

The first timed the released layout (release-1.0) under the 1000 MHz
configuration, `signoff run signoff/antshrike_so_1000.toml --only slack`. The
second rebuilt synthesis and the layout with the flow's constraints at 1000 MHz
(FLOW_PERIOD_PS), with four threads, took sign-off's parasitics of the routed
layout into the ECO as `make signoff` does, and timed the ECO layout at both
grades with `--only slack,electrical`.

2. The released layout at 1000 MHz
----------------------------------

Setup missed at SS in func and so_off, and every other item passed::

   fail setup/func/SS: -0.057857 ns (at least 0), cmp_tag[0] to u_core.u_rob.range_end[5]$_DFF_P_/D;
        83 of 17207 endpoints miss, by 1.57 ns in all

The endpoints under +15 ps fall in the classes below (worst slack, func, SS).

=====================================================  =========  ===========
Endpoints and their startpoint                         Endpoints  Worst slack
=====================================================  =========  ===========
u_rob range_end, data_end from cmp_tag                 10         -57.9 ps
u_writer walk_last_line from u_alloc entry_stream      23         -40.3 ps
u_writer walk_address, merge_next_address              44         -37.7 ps
u_counters needed, written from the allocator          33         -35.4 ps
u_counters written from write_offset (fit check)       19         -28.9 ps
u_counters write_offset, the offset loop               12         -18.3 ps
Staging read address from u_writer merge_address       6          -14.4 ps
u_pool free_flags                                      7          -3.9 ps
=====================================================  =========  ===========

The completion path is an adder ahead of the port register: cmp_tag enters
with 500 ps of budget and meets a five-stage full-adder carry chain and two hold
buffers before range_end. The writer's walk takes the stream's base and size
through the entry_stream multiplexer and then a 42-bit adder. The counters'
enables wait for the fit check, which reads the write offset across the domain
boundary.

3. The flow at 1000 MHz
-----------------------

Placement, repair and the ECO had worked toward 1066.65 ps, so the layout was
rebuilt with the flow's constraints at 1000 ps. The figures below are the
flow's own at each stage and sign-off's on the routed and ECO layouts.

==================================  ==========  =========  =======
Stage                               Setup (SS)  Hold       Cells
==================================  ==========  =========  =======
Placement, ideal clocks             +25.3 ps    --         --
Clock tree and repair               +6.1 ps     +25.0 ps   44,359
Global route and repair             +3.4 ps     +24.8 ps   45,920
Routed, sign-off at 1000 MHz        +16.7 ps    +15.8 ps   45,920
ECO, sign-off at 1000 MHz           +20.1 ps    +24.9 ps   47,108
ECO, sign-off at 937.5 MHz          +86.7 ps    +24.9 ps   47,108
==================================  ==========  =========  =======

Sign-off's slack and electrical checks passed at both grades on the ECO
layout. Its worst paths at 1000 MHz are still those of the first three classes,
now with +20.1 ps (u_rob data_end from cmp_tag), +20.6 ps (write_offset from
entry_stream) and +27.0 ps (walk_address from write_offset).

4. Outcome
----------

The flow alone closes the faster grade by 20 ps, so the RTL of release 1.0
meets it. The classes above still hold the worst paths, and the RTL was opened
to remove each at its cause (runs/rtl-freeze-3.rst). Nothing else of sign-off
was run on these layouts.
