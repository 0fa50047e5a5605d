==========================
Antshrike-SO Specification
==========================

1. Design
=========

Antshrike-SO is the stream-output unit of the geometry front end of a desktop
GPU, and the chip contains four of them. Geometry-shader waves emit a variable
number of vertices to up to four output streams. The unit holds the vertex data
of each primitive until every earlier primitive has been released, reserves
space for it in the ring buffer of its stream and writes it to L2 as 64-byte
write requests. It is one flat block on ASAP7 at 937.5 MHz with about 50,000
cells and ten SRAM macros.

The block has two supplies. VDD_SO feeds the data path and is removed by the
board regulator while stream output is idle. VDD_AO stays on and feeds only the
state that the driver expects to persist: the AXI4-Lite registers, the base,
size, offsets and counters of each stream, and the power controller. No
retention flops are used. Every port, register and transfer rule is given in
the Antshrike-SO Interface Specification.

1.1 Data flow
-------------

A primitive passes through the units in the order of the following table. Every
unit runs on the core clock and handles one beat or one primitive per cycle.

=================  ===============  ======  ============================================================
Unit               Module           Domain  Function
=================  ===============  ======  ============================================================
Emit port          so_emit_port     SO      Registered valid/ready skid buffer for 256-bit beats
Packer             so_packer        SO      Rotates dwords to the fill position, writes staging lines
                                            and, on the last beat, the primitive's metadata
Line pool          so_line_pool     SO      Free list of the 128 staging lines and the link table that
                                            chains the lines of a primitive
Staging buffer     so_staging       SO      Eight 128x64 two-port macros holding 128 lines of 64 bytes
Reorder buffer     so_rob           SO      Completion flags in flops, metadata in two 64x64 macros,
                                            release in tag order
Allocator          so_alloc         SO      Ring reservation per stream with wrap and overflow in one
                                            cycle
Output writer      so_writer        SO      Walks the lines, rotates to the destination alignment,
                                            merges and issues L2 requests on credits
Memory BIST        so_mbist         SO      March test of the ten macros through their functional ports
Always-on block    so_ao            AO      AXI4-Lite slave, stream registers, offsets, counters, power
                                            controller, reset synchronizers, SO clock gate, bank clock
                                            gates, clamps
=================  ===============  ======  ============================================================

The top module antshrike_so contains two instances. u_core (so_core) holds every
unit on VDD_SO, and u_ao (so_ao) holds every always-on cell, the clamps
included. Macros, clock gates, synchronizers and clamp gates are instantiated
only through the wrappers so_sram_2p_128x64, so_sram_2p_64x64, so_clock_gate,
so_sync, so_iso_and and so_iso_or.

1.2 Emission and staging
------------------------

The front end gives every launched primitive a tag, which is its API order
modulo the reorder depth. It launches a wave only while it holds enough free
tags and staging lines for the wave's largest possible output, so the packer
never waits for a line and the staging buffer cannot fill up behind a primitive
that has not arrived yet. A wave larger than the tags or lines is reserved in
batches, each with its own completion record (Antshrike-SO Interface
Specification, section 5).

The free list keeps one flag for each free line, and a head register holds the
lowest free line, refilled by a priority encoder in the cycle of each pop. The
packer takes a fresh line from the head for the first beat of a
primitive and another one each time the fill position passes a 64-byte
boundary. A primitive therefore takes ceil(bytes / 64) lines, at most 16. The
lines of one primitive are chained in the link table of the line pool. On the
last beat the packer writes the first line, byte length, vertex count and
stream of the primitive into the reorder buffer under its tag.

Staging macro k holds bytes 8k to 8k+7 of every line, so a whole line is read
in one cycle across the eight macros. Each macro has its own write address, so
the packer can finish one line and start the next in the same cycle.

1.3 Reorder buffer
------------------

Completion flags are kept in flops, one for each tag. The metadata of a tag
(first line, byte length, vertex count and stream) takes 28 bits and is kept
whole in one of the two 64x64 macros. The macro is chosen by the low bit of the
tag and the row is the tag divided by two, so 80 tags use 40 rows of each macro.
Consecutive tags lie in different macros, also across the wrap from tag 79 to
tag 0, which is why the reorder depth must be even. Both macros are read in
every cycle, one at the head tag and the other at the tag after it, with
addresses taken from the head register alone. The head of the next cycle
therefore finds its metadata whether or not the present head is released.

A completion record is registered at the port as it arrives, with its first
tag and its two counts, so no logic lies between the ``cmp_*`` inputs and their
flops. In the next cycle the ends of the two ranges (all tags, and the tags
with data) are added, each the first tag plus the count without reduction
modulo 80, and each tag is compared with them and sets its flag, also in a
range that wraps past tag 79.
The head tag is released when its flag is set and, if it carries data, its
metadata has been written. A metadata write of the head tag in the cycle of the
head decision, or in the cycle before it, is bypassed to the release, because
the macro returns old data for a read and a write of one address at the same
edge.

1.4 Allocation and writing
--------------------------

At release the allocator reads the write offset from the always-on block and
the read offset and size from the stream registers, decides in the same cycle
whether the primitive fits, computes the new write offset with its wrap bit and
returns it on the upd interface. The always-on block loads it at the end of
that cycle, so the next release to the same stream sees it. Both candidate
offsets, with and without wrap, are computed in parallel. The allocator keeps
the stream of its entry one-hot, and sends one enable of each stream for
NEEDED and one for WRITTEN and WRITE_OFFSET, so that neither side decodes a
stream number on the path of the fit decision. The allocation rule
itself is given in the Antshrike-SO Interface Specification, section 9.2. Each
primitive carries the base, size and offset that stood in the cycle of its
allocation down the pipeline, so later register writes do not move a primitive
that has already been placed.

The writer reads one staging line per cycle along the link table, rotates it by
the dword distance between its position in the line and its destination
address, and merges it into the open line of its stream. Bytes that pass the
end of the open line are carried into the next one. Because bases are 64-byte
aligned and ring sizes are multiples of 64 bytes, a wrap to the start of the
ring does not change the rotation. The allocator gives the writer the address
of the first line and the number of lines from it to the last line of the
ring, and the writer counts that number down as it walks, so that no line
address is compared or added beyond the increment from one line to the next. The conditions under which an open line is
sent are given in the Antshrike-SO Interface Specification, section 6.3.

The allocator decides the fit in the cycle in which the writer reads the first
staging line of the primitive. That read is issued for an overflowed primitive
too, and its data are discarded at the merge, so that the fit decision does not
drive the staging read enable. The further lines of an overflowed primitive are
not read. Every line of it is walked through the link table and returned to the
free list, and no L2 request is made for it.

The write offset and the WRITTEN and NEEDED counters advance at allocation, in
cycle 4 of the latency budget of section 8, before the data have reached L2.
The committed offset of each stream shows instead which data are in memory
(Antshrike-SO Interface Specification, section 8.5).

Each open line counts its age in cycles with a credit available, and a line
that reaches the bound of 64 goes to the request register ahead of the merge
and of the line of the latency rule. When a primitive's last line merges, the
writer takes the stream's write offset as the primitive's end offset, since the
next allocation comes no earlier than that merge, and the open line carries it.
Every request pushes an entry into a queue of 16, one for each credit, with the
end offset of the newest primitive whose last byte it holds. Credits return in
request order, so each one pops the oldest entry, and the entry is registered
before it passes a clamp into COMMITTED in the always-on block. A WRITE_OFFSET
write clears the commit of its stream in the open line, the request register,
the queue and that register, and wins over a commit in COMMITTED's own cycle.

1.5 Always-on block
-------------------

u_ao contains the AXI4-Lite slave and the stream configuration registers on
clk_axi, the write offsets, vertex counters and power controller on clk, the
reset synchronizers, the SO clock gate, the two clamp-enable registers
(iso_en_south and iso_en_east) and every clamp gate. Its register banks are
clocked through 20 clock gates of their own, while the power controller, the
synchronizers and the AXI4-Lite handshake state run on the free-running clocks
(section 15.2).

2. Clocks
=========

The block uses the clocks below. Their SDC names are the port names.

=========  ================  ===========  ==========  ================================================
Clock      Port              Frequency    Period      Sinks
=========  ================  ===========  ==========  ================================================
Core       clk               937.5 MHz    1.0667 ns   Every SO register, AO write offsets, counters and
                                                      power controller
AXI4-Lite  clk_axi           468.75 MHz   2.1333 ns   AXI4-Lite slave, configuration registers and
                                                      counter shadows (AO only)
Scan       clk and clk_axi   100 MHz      10 ns       Every scan flop, in shift mode
=========  ================  ===========  ==========  ================================================

The core frequency is the 30 Gb/s GDDR7 pin rate divided by 32, so the L2 write
rate follows the memory channel. The same layout also serves a 1000 MHz grade
for 32 Gb/s parts, with clk_axi at 500 MHz, as section 14 describes. clk_axi is divided by two from clk outside the
block, and its rising edges fall on clk rising edges at the ports. Which clk
edge carries a clk_axi edge is not known to the block. clk_axi is therefore
timed as a clock generated from clk, every transfer between the two is a
single-cycle synchronous path, and a register write from the AXI side reaches a
clk register through a strobe that lasts exactly one clk cycle. The strobe is
formed by two registers. axi_phase is a clk_axi register that toggles every
clk_axi cycle and is reset by rst_axi. phase_seen is its sample on clk, reset by
rst. The strobe is high in the clk cycle in which the two differ, which is the
first clk cycle of each clk_axi cycle, and reg_write is held for exactly one
clk_axi cycle, so each register write lands once.

Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode. Sign-off
applies 5% on-chip variation on top.

Both clock ports enter on the south edge, and the roots of both trees sit in
the south always-on bar. The AO sinks of clk have their own tree inside the
L-shaped always-on region. The SO tree hangs below so_clock_gate in u_ao, an
always-on integrated clock gate that the power controller closes during
power-down. Its test enable is scan_en. clk_axi reaches AO sinks only. The
latency of the SO tree is balanced against the AO tree of clk, because the
offset loop and every clamped signal cross between them. Within both trees, the
always-on register banks and the rarely loaded banks of the switched domain
are clocked through gates of their own (section 15).

3. Resets
=========

The block has two reset ports and one internal reset.

- rst_n is the chip reset. It resets every clk register of the always-on
  domain and puts the power controller into its powered-down state, which
  closes the SO clock gate and enables the clamps. The SO registers are reset
  afterwards by so_rst, in the restore sequence of section 4.3, which is the
  only way out of that state.
- rst_axi_n is the AXI reset. It resets every clk_axi register, which are the
  AXI4-Lite slave, BASE, SIZE, READ_OFFSET and the counter shadows.
- so_rst is a register of the power controller. It resets the SO registers
  alone, with the SO clock running, for 16 cycles of every restore.

Each reset port passes a two-flop synchronizer (so_sync) on its own clock in
u_ao, which drives an active-high synchronous reset. The synchronizer flops have
no reset, so both the assertion and the release of the port pass through them.
test_mode holds both synchronized resets released.

The synchronized rst_axi_n resets the clk_axi registers at the next clk_axi
edge and holds the AXI4-Lite ready outputs low at once. The synchronized rst_n
acts in two steps. It first closes the AXI4-Lite port, whose ready registers on
clk_axi fall at the next clk_axi edge, which is by the fourth clk edge after
rst_n falls. The clk registers (write offsets, counters and power controller,
and through the controller the SO domain) take a copy of it that is delayed by
two more clk cycles, so they enter reset at the fifth or sixth clk edge, when
the clamps close and pwr_ack rises. The release follows the same order. The
port reopens at least one clk cycle before the clk registers leave reset, and a
transfer that it takes then is written after they have left it.

The delay replaces a gate on the ready outputs from the synchronized rst_n.
That reset could rise on the clk edge between two clk_axi edges, which left
107 ps (the clk period less the 960 ps port budget) for the path from its
register through the gate to an AXI4-Lite output. The path failed sign-off
setup by 257 ps in signoff-1. The edges of each reset at the ports and the
minimum low time are given in the Antshrike-SO Interface Specification,
section 11.

Every register uses a synchronous reset so that each can become a scan flop, and
a clock gate is opened while its reset is asserted. Both clocks must run while
their resets are asserted. What each reset alone does at the ports, and the
rest values in reset, are given in the Antshrike-SO Interface Specification,
section 11. No port accepts a transfer while the logic behind it is in reset.

4. Power domains
================

4.1 Domains and clamps
----------------------

VSS is common to the whole block. VDD_SO feeds u_core, and VDD_AO feeds u_ao,
which is placed in the L-shaped always-on region of section 7.2. Every signal
that leaves VDD_SO, into the always-on block or out of the block, passes exactly
one clamp gate in u_ao. An AND gate (so_iso_and) clamps a signal that rests low
and an OR gate (so_iso_or) one that rests high. Both are ordinary kit gates on
VDD_AO. Signals from VDD_AO into VDD_SO need no clamp. The clamped signals are
listed below.

================================================================  =====  ====
Signals                                                           Clamp  Bits
================================================================  =====  ====
l2_req_valid, l2_req_addr, l2_req_data, l2_req_be                 AND    619
upd_needed, upd_written, upd_write_offset, upd_vertices           AND    46
emit_ready, cmp_ready, cmp_tag_free, cmp_line_free                AND    4
commit_valid, commit_stream, commit_offset                        AND    33
mbist_done, mbist_fail                                            AND    2
scan_out[19:0]                                                    AND    20
so_idle                                                           OR     1
Total                                                                    725
================================================================  =====  ====

The clamp enable is held in two registers, iso_en_east at the middle of the
east strip and iso_en_south at the middle of the south bar. Each drives the
clamps of its own arm of the L through its own always-on buffer tree. The
layout fixes both registers after the first global placement, at (60.0, 9.5) um
in the bar and (114.0, 66.2) um in the strip in run layout-full-3.

4.2 Power controller
--------------------

The power controller in u_ao runs on clk and has the four main states below.
One-cycle steps lie between them, CLAMP and STOP on the way into OFF, and
RELEASE and OPEN on the way out of RESTORE. pwr_req is asynchronous and passes
a two-flop synchronizer on VDD_AO before the controller sees it.

=========  ====================================================================
State      Behaviour
=========  ====================================================================
RUN        Both rails on, clamps released, SO clock running
DRAIN      New transfers refused, in-flight work completed and every L2 credit
           awaited
OFF        Clamps enabled, SO clock stopped, so_rst asserted, pwr_ack high.
           VDD_SO may be absent
RESTORE    SO clock running with so_rst held for 16 cycles, then so_rst
           released, clamps released and pwr_ack lowered
=========  ====================================================================

rst_n puts the controller into OFF whatever VDD_SO is doing, and the controller
leaves OFF only through RESTORE once the synchronized pwr_req is low. A chip
reset therefore never opens the clamps onto an unpowered domain. The pwr_req
synchronizer has no reset. It is clocked through the whole of rst_n, which is
held low long enough for both of its flops to take pwr_req's level (Antshrike-SO
Interface Specification, section 11.1). The front end keeps pwr_req high
whenever VDD_SO is not stable, during and after rst_n too, so the controller
finds the request high when the reset ends and waits in OFF until the supply is
back and pwr_req falls.

4.3 Four-phase handshake
------------------------

pwr_req and pwr_ack form a four-phase handshake with the chip's power
controller. pwr_req stays high until pwr_ack has risen, and VDD_SO may be
removed only while both are high. The steps follow in this order.

1. The front end raises pwr_req only when it holds every tag and every staging
   line and has nothing left to send. It sends nothing while pwr_req or pwr_ack
   is high.
2. When the synchronized request is seen, the controller enters DRAIN, and
   emit_ready and cmp_ready fall one cycle later. The controller waits until
   so_idle has been high for four cycles in a row. so_idle means that the port
   registers, the packer and the reorder buffer are empty, every staging line
   is free, the writer has sent every open line and every L2 credit has
   returned.
3. The clamps are enabled. In the next cycle the SO clock gate is closed and
   so_rst is asserted.
4. pwr_ack rises and the controller is in OFF. The regulator may now remove
   VDD_SO.
5. Once VDD_SO is stable again, pwr_req falls. The controller runs the SO clock
   with so_rst held for 16 cycles, releases so_rst, releases the clamps and
   lowers pwr_ack. Both sides then restart from tag 0, with every tag and all
   128 lines free and the credit counter at its pool size. The front end resets
   its tag counter when it lowers pwr_req, and the unit's head returns to 0
   with so_rst.

The offsets, counters and configuration of every stream are kept across the
cycle. A request that falls before pwr_ack has risen breaks the handshake. The
controller still completes the power-down and then restores at once.

5. Modes
========

The block is signed off in three modes. Their names are fixed and the limits
refer to them.

=======  ===============================================  =====================================
Mode     Description                                      Case analysis
=======  ===============================================  =====================================
func     Functional with both rails on                    scan_en 0, test_mode 0
so_off   Functional with VDD_SO off and clamps enabled    As func, clamp enables at 1 and the
                                                          SO clock gate closed
shift    Scan shift at 100 MHz on both clocks             scan_en 1, test_mode 1
=======  ===============================================  =====================================

In so_off the clamp outputs are constant, so no timing path starts in the SO
domain, and the always-on logic is timed with the functional port budgets. In
shift every clock gate is open through its test enable, and only the scan paths
and scan ports are timed. Memory BIST runs in func.

6. Scan and memory BIST
=======================

The block has full scan with 24 chains. No chain crosses a power domain or a
clock, and every chain holds fewer than 500 flops. The split of the chains is
given in the following table. The flop count of each chain is set at the first
synthesis.

========  ======  ==========  ==========================================
Chains    Domain  Clock       Scan output
========  ======  ==========  ==========================================
0 to 19   SO      clk         Through an AND clamp in u_ao
20, 21    AO      clk         Direct
22, 23    AO      clk_axi     Direct
========  ======  ==========  ==========================================

The scan ports are declared in the RTL with their outputs tied low. Flops are
replaced by scan flops after the floorplan, and the chains are stitched in
placement order after the first global placement. Every clock gate is an ICG
cell whose test enable is driven by scan_en. test_mode forces the clamps open
and releases the reset synchronizers, so every flop can be controlled.

Memory BIST (so_mbist) tests all ten macros at the same time through their
functional ports. The staging buffer and the reorder buffer multiplex the BIST
ports in while BIST runs. Every macro receives the same address and the same
64-bit word in each cycle. The sequence walks the 128 staging rows, and the two
metadata macros take part in the operations on rows 0 to 63. The algorithm is
March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) with one
operation per cycle, run twice. The first pass uses a solid background. The
second uses a checkerboard, in which adjacent bits of a word alternate and every
other row holds the inverse pattern. Each macro's read word is compared on its
own one cycle after the read.

mbist_en is asynchronous and passes a two-flop synchronizer in the SO domain.
BIST runs at the core clock in func mode with both rails on. The two passes take
2,560 operation cycles. The port timing is given in the Antshrike-SO Interface Specification, section 12.

7. Floorplan
============

7.1 Outline
-----------

The outline is a rectangle about 1.2 times as tall as it is wide, at 52%
utilization. Utilization is taken as standard-cell area after scan insertion
plus macro area, over the core area less the keep-out. The core area A and the
width W and height H follow from these relations::

    A = (A_cells + A_macros) / 0.52 + 900 um2
    W = sqrt(A / 1.2)
    H = 1.2 W

where 900 um2 is the 30 x 30 um keep-out. The macro area is fixed by the kit's
abstracts, as the next table shows.

===================  =====  ================  ===========
Macro                Count  Size (um)         Area (um2)
===================  =====  ================  ===========
fakeregfile_128x64   8      8.36 x 33.6       2,247
fakeregfile_64x64    2      8.36 x 28.0       468
Total                10                         2,715
===================  =====  ================  ===========

Until the first synthesis the outline rested on the unit estimate of section
10, which gives a core of about 17,000 um2, or about 119 x 143 um. The
floorplan stage derives the outline by these relations from the cell area of
the netlist that it places, and adds a margin of 1.08 um on every side. The
outline as built is given in the following table.

=========================================  ===========================  ===============
Item                                       Figure                       Source
=========================================  ===========================  ===============
Die                                        120.20 x 144.18 um           signoff-1
Core                                       118.04 x 142.02 um,          signoff-1
                                           16,765 um2
Keep-out inside the core                   28.92 x 28.92 um, 836 um2    signoff-1
Utilization, cells after scan and macros   51.1%                        signoff-4, own
                                                                        check
Utilization as sign-off counts it          55.1%                        signoff-4
=========================================  ===========================  ===============

The frozen outline follows from the scan netlist of the RTL frozen at
signoff-4. Its standard cells take 5,418 um2 before the layout adds tree, repair
and port buffers, and the macros 2,715 um2. At 52% that asks for a core of
15,640 um2 plus the keep-out. The core was sized in whole rows and sites from
the cell area placed then (51.8%), and the die with its 1.08 um margin is
120.20 x 144.18 um, 17,331 um2. The die area is held at 17,400 um2 at most, which
is this outline with two rows of rounding.

The floorplan stage now takes the die as fixed figures (120.204 x 144.180 um)
instead of deriving it from the netlist, so that later RTL changes do not move
it. Utilization then follows the netlist, and the floorplan check holds it
within 51 to 54%.

The project's own check counts 5,400 um2 of cells after scan insertion and
2,715 um2 of macros over the core less the keep-out, on the layout of
layout-full-3 that signoff-1 judged. Sign-off counts the cells as routed, with
those that layout added.

7.2 Regions
-----------

The regions of the outline are listed below. The always-on region is an L made
of the south bar and the east strip, with a grid of its own, so that no
always-on strap crosses the SO region.

==============  =========================================  ==================================================
Region          Place                                      Contents
==============  =========================================  ==================================================
Keep-out        30 x 30 um at the north-east corner        Nothing on any layer, reserved for the shader
                                                           engine's thermal and process monitor
AO south bar    Full width, 17.28 um tall                  AXI slave, stream registers, counters, power
                                                           controller, clock roots, test port buffers,
                                                           clamps of the west and south outputs
AO east strip   10.04 um wide, from the south bar up to    L2 clamps and port buffers, iso_en_east, write
                the keep-out                               offsets at its south end
SO west         About 11 um of logic and the metadata      Emit port, packer, reorder control, metadata macros
                macro column
SO centre       Three staging macro columns                Macro pin edges facing logic channels at least
                                                           8 um wide, line pool, BIST multiplexers
SO east         Between the staging macros and the east    Allocator at its south end next to the offsets,
                strip                                      writer, rotator, open lines, request register
==============  =========================================  ==================================================

The strip holds the L2 clamps, their port buffers, iso_en_east and the write
offsets. The bar holds every other always-on cell. Its height is the area of
those cells, with 9% added for the buffers that placement and repair put there,
divided by 55% of the core width and rounded up to an even number of rows. With
the clock gates and their banks, about 1,131 um2 of always-on cells give
19.44 um (72 rows of 0.27 um) in signoff-10, so the bar's top edge lies at
y = 20.52 um. The strip is 10.04 um wide, the 10 um setting on the site grid,
and 93.66 um tall, from the bar's top edge to the keep-out at y = 114.18 um.

7.3 Macros
----------

Four staging macros stacked would be 134.4 um tall, and with the south bar they
would need about 150 um, more than the outline gives. The staging macros are
therefore placed in three columns of three, three and two macros, which are
100.8 um tall at most. The columns stand against the north edge of the core and
reach down to y = 42.3 um, about 22 um above the bar. Two of the columns face
each other across one shared logic channel, and the third faces the SO east
region. Every macro has all its pins on one edge on M4, and that edge faces a
channel at least 8 um wide for the hold buffers on its pins. The two metadata
macros stand in the SO west region with their pins toward the reorder control.

The floorplan stage sets the widths of the west logic, the channel and the east
region from the cell area of their units in the netlist that it places, at one
density. In layout-full-1 they were 11.1, 22.4 and 38.7 um at 55.2%, and later
netlists have moved them by less than 0.3 um.

7.4 Pins
--------

Pins are placed by edge as follows.

=========================  ============================================================  =====
Edge                       Ports                                                         Count
=========================  ============================================================  =====
West                       ``emit_*``, ``cmp_*`` (cmp_ready and the returns at the       290
                           south end, next to their clamps)
East, below the keep-out   ``l2_*``                                                      620
South                      ``axi_*``, ``pwr_*``, clk, clk_axi, rst_n, rst_axi_n,         170
                           ``scan_*``, test_mode, ``mbist_*``
=========================  ============================================================  =====

The east edge below the keep-out is about 114 um long, so the 620 L2 pins are
about 0.18 um apart, which is nearly four M4 tracks at 0.048 um. The west and
south edges give about 0.5 um and 0.7 um for each pin.

7.5 Layers, grids and bumps
---------------------------

Signals route on M1 to M7. M8 and M9 carry power only. Staging read data cross
the macros toward the writer on M6, the horizontal layer above them.

VSS forms one grid over the whole block. VDD_SO has its own grid over the SO
region, and VDD_AO its own grid inside the L-shaped region. The grid is built
as one mesh of VDD_SO and VSS, and the VDD_SO shapes inside the L are then
handed to VDD_AO. Each power wire that crosses the L's boundary is cut there
with a gap of its layer's spacing, 1.2 um on M8 and M9 and 0.24 um below, so no
always-on strap crosses the SO region. Straps end 1.0 um short of the keep-out
on M8 and M9 and 0.2 um short below. The straps of each layer are listed below.

=======  ==========  ======  ============================================================
Layer    Direction   Width   Placement
=======  ==========  ======  ============================================================
M1, M2   Horizontal  0.018   Rails along every cell row
M5       Vertical    0.120   A pair every 5.4 um over the block. Over each register file
                             a pair every 0.96 um, each strap with a via onto every M4
                             rail of its net
M6       Horizontal  0.288   A pair every 5.4 um
M7       Vertical    0.544   A pair every 10.8 um
M8       Horizontal  2.000   A pair every 6.0 um, 1.0 um apart
M9       Vertical    2.000   A pair every 6.0 um, 1.0 um apart
=======  ==========  ======  ============================================================

Widths are in um. Each pair holds one strap of VSS and one of the region's
supply. The dense M5 over the register files and the feed points under each
pad came from the IR closure recorded in the run record Static IR drop of the
switched and ground grids. M6 and M7 at 3.6 and 2.7 um were tried there and
dropped again, because they overflowed global routing on the rebuilt netlist.

Bumps sit on a 50 um grid with 16 um pads, in three columns at x = 10.1, 60.1
and 110.1 um. The south row lies at y = 19.02 um, 1.5 um inside the top edge of
the bar, so the bump centres lie over the always-on bar and the pads reach 6.5 um
above it. This brings the rows above as far north as the bar allows, at 69.02
and 119.02 um. The nets of the bumps are given in the following table.

============  ============  ============  ================
Row           x = 10.1 um   x = 60.1 um   x = 110.1 um
============  ============  ============  ================
y = 119.02    VSS           VDD_SO        None (keep-out)
y = 69.02     VDD_SO        VSS           VDD_SO
y = 19.02     VSS           VDD_AO        VSS
============  ============  ============  ================

The south row alternates VSS and VDD_AO, and the rows above alternate VSS and
VDD_SO. A bump site whose pad would reach into the keep-out is left empty. Each
bump feeds its net at every crossing of an M9 and an M8 strap of that net under
its pad, since the pad covers those straps over their whole width. This gives
21 feed points on VDD_SO, 36 on VSS and 6 on VDD_AO. The power grid stage
writes the bumps and their feed points for each layout, and sign-off's feed
points are generated from that list. The VDD_SO bump at x =
110.1 um lies over the always-on strip and reaches only the VDD_SO strap at
x = 101.58 um, at the west edge of its pad, with three feed points.

8. Latency budget
=================

A completion record that reaches an empty reorder head produces its first L2
request within 8 core cycles. The exact condition is given in the
Antshrike-SO Interface Specification, section 9.5. It includes that every line
of every earlier primitive has been returned on cmp_line_free, because the
allocation stall below holds the head primitive while the writer still reads
or walks earlier lines. The cycles are spent as
follows, counting the cycle in which the record is accepted at the port as
cycle 1.

=====  ===================================================================
Cycle  Stage
=====  ===================================================================
1      Record accepted and registered at the port
2      Completion flags set for the record's tag range
3      Head decision with the prefetched metadata, a metadata write of this
       cycle bypassed
4      Allocator updates the offset, staging read address issued in parallel
5      Staging read data rotated and merged into the open line
6      Open line loaded into the request register
7      l2_req_valid high at the port
8      Spare, for one retiming stage on the path to the east edge
=====  ===================================================================

No other stage may be added between the completion port and the request
register. The head primitive's last beat is accepted in cycle 0 at the latest,
so the packer must issue its metadata write by cycle 3 and finish its staging
writes by the end of cycle 3. The worst empty-head case reaches l2_req_valid
in exactly cycle 7 in the release pipeline model, which fails with a limit of
cycle 6, so the retiming stage of cycle 8 is the only margin.

The release pipeline has the one bypass and the two stalls listed below, and no
other.

- Metadata bypass. A metadata write of the tag that is the head is taken
  straight from the packer in its own cycle, or from a copy held for one cycle
  after it, because the macro returns the old word when one address is read
  and written in the same cycle. The bypass is needed at an empty head, where
  the metadata write comes in the cycle in which the flags are set, and at
  back-to-back release, where the next head's metadata is written in the cycle
  in which the current head is released.
- Allocation stall. A primitive is allocated in the cycle in which the writer
  reads its first staging line. That read waits while the writer still has
  staging reads to issue for the previous primitive, or repeats a read. A
  released primitive waits meanwhile in the allocator's entry register and then
  in its skid register, and the head decision waits while the skid register is
  full. A tag without data is released without waiting.
- Merge stall. A merge that completes a line waits while no credit is
  available or while an urgent line takes the request register. A merge also
  waits while its stream's open line is sent first, because the new data fall
  outside it or overlap it, and while its stream's urgent line is sent. The
  staging line is then read again in the next cycle, and the reads behind it
  and the allocation wait with it.

The open-line rules of the Antshrike-SO Interface Specification, section 6.3,
are part of this budget. The line that takes the first data after a cycle
without new data is sent in the next cycle. Without that rule a primitive
released one cycle behind the head, into the same line, holds the head's
partial line in the writer, and no request is made by cycle 7.

9. Throughput
=============

The sustained rate is one 32-byte emit beat per core cycle, which is 30 GB/s at
937.5 MHz. The writer reads one 64-byte staging line per cycle and the L2 link
takes one 64-byte request per cycle, so both have twice the emit rate. That
margin is spent when a stream's write offset is not 32-byte aligned. With four
streams in turn, 32-byte primitives and every write offset at 16 modulo 64,
sending each primitive alone would take 12 requests for 8 releases, which is
21.3 bytes per cycle. Merging into one open line per stream keeps 32 bytes per
cycle in that case.

The workload testbench run measures the rate as FIGURE l2_bytes_per_cycle, the
bytes with their enables set per core cycle over a steady-state window of 4,096
cycles, and the misaligned run reports FIGURE l2_bytes_per_cycle_misaligned.
Each run fails below 32. In signoff-1 both figures were 32.0.

10. Sizing
==========

The reorder depth ROB_DEPTH is the parameter that moves the size most. It is
planned at 64 and accepted from 32 to 80. An entry's metadata takes 28 bits, so
each 64x64 metadata macro keeps whole entries for half of the tags, and the
whole accepted range is reachable with the ten required macros. The depth is
set within that range to come nearest 50,000 cells, and if that is still far
from 50,000 the planned size is corrected here, while neither the macros nor
the logic are changed to reach it. The starting estimate by unit is given below.

=====================  ======  =================
Unit                   Flops   Cells (estimate)
=====================  ======  =================
Emit port and packer   2,300   8,500
Line pool              1,800   5,000
Reorder buffer         350     3,500
Allocator              150     3,000
Output writer          3,700   14,000
Memory BIST            150     3,500
Always-on block        1,400   6,500
Total                  9,850   44,000 plus buffers
=====================  ======  =================

The first full synthesis at ROB_DEPTH 64 and the first full layout are
recorded in the following table. Synthesis timing is taken at the slow corner
with the synthesis tool's estimate of the layout. The layout figures are those
of run backend-full-1 in the table of runs, after its hold repair, and that run
started from an earlier full netlist of 32,910 cells. In synthesis the ten
macros count 2,660 um2 by their Liberty area, against 2,715 um2 by their
abstracts, and the standard-cell area is the rest.

==============================================  ====================  =====================
Item                                            Figure                Source
==============================================  ====================  =====================
Cells, macros included                          34,899                First full synthesis
Registers                                       7,748                 First full synthesis
Standard-cell area plus macros (um2)            7,620                 First full synthesis
Standard-cell area before scan (um2)            4,960                 First full synthesis
Always-on cells and their area (um2)            7,629 and 1,014       First full synthesis
SLVT share of cells                             4.1%                  First full synthesis
Setup slack by the layout estimate              6 ps                  First full synthesis
Cells after scan, clock tree and hold repair    40,568                backend-full-1
ROB_DEPTH of the first synthesis                64                    First full synthesis
==============================================  ====================  =====================

The two largest units are the output writer, with about 11,300 cells, and the
line pool, with about 7,200. The line pool then held its free list and link
table of 128 entries each in flops, which the estimate did not foresee. The free
list has since become one flag a line. These unit
figures come from synthesis of each unit alone at the core clock, because the
flat netlist does not keep the unit boundaries.

The layout adds about a quarter to the synthesized cell count, in scan flops,
clock buffers and hold buffers. The depth was first held at 64, in the belief
that the two 64x64 metadata macros hold at most 64 entries. That was wrong,
because an entry takes under 32 bits. Synthesis at the three depths of the next
table, run synth-2, moved the count by about 25 cells a tag, so depth 80 comes
nearest 50,000 cells and is chosen.

============  ========  ==========  ===========  ===========
ROB_DEPTH     Cells     Registers   Area (um2)   Source
============  ========  ==========  ===========  ===========
32            34,030    7,612       7,510.8      synth-2
64            34,944    7,750       7,620.7      synth-2
80            35,224    7,824       7,667.3      synth-2
============  ========  ==========  ===========  ===========

The committed offsets and the open-line age bound then added about 2,400
cells, and the free list of the line pool, rebuilt as one flag a line, saved
about 2,100, so the design synthesizes to 34,820 cells (7,917 registers,
7,668.0 um2) in run synth-3. The RTL of the third freeze, synthesized at 1000
MHz, takes 34,622 cells (7,894 registers, 7,639.8 um2) in run rtl-freeze-3.
Even at depth 80 the block stays far from the
original 50,000 cells, so the planned size is corrected to about 40,000 cells
after layout, the figure of the final layout being given in the README. Neither
the macros are changed nor logic is added to reach the original figure.

11. Timing budgets
==================

Every port budget counts from the mean clock arrival at the block's registers.
The time left inside the block is the period less the budget and the 30 ps setup
uncertainty, as the next table shows.

======================================  =========  ========  ==============
Path                                    Clock      Budget    Left in block
======================================  =========  ========  ==============
``emit_*`` inputs, emit_ready           clk        400 ps    636.7 ps
``cmp_*`` inputs, cmp_ready, returns    clk        500 ps    536.7 ps
l2_credit                               clk        450 ps    586.7 ps
``l2_req_*`` outputs                    clk        550 ps    486.7 ps
``axi_*`` inputs and outputs            clk_axi    960 ps    1,143.3 ps
======================================  =========  ========  ==============

Every output leaves a register, or a clamp fed by a register. pwr_req, rst_n,
rst_axi_n and mbist_en are asynchronous, and the test ports carry no functional
budget.

The clamp enable has the same 486.7 ps as an L2 output (1,066.7 - 550 - 30 ps),
from the iso_en_east register through its buffer tree and an AND clamp to an
L2 port, not a full cycle. One register at the far end of the L would need
about 231 um of reach to the top of the east strip, which does not fit in that
time at the slow corner. This is why each arm of the L has its own register.

The offset loop runs from a write offset register in u_ao through the allocator
in u_core and a clamp back into the same register within one core cycle. The
allocator is placed at the south end of the SO east region against the offset
registers to keep that loop short.

The register files have a typical view only (25 C, 0.70 V), so their own delays
are derated in every corner. The factors come from the kit's comparable cells:
the clock-to-output of DFFHQNx1 and the delay of BUFx2, in the R, L, SL and
SRAM flavours, at 20 ps input slew and the third load point of each table
(2.88 fF for the flop and 5.76 fF for the buffer). The
slow-to-typical ratios lie between 1.32 and 1.58 and the fast-to-typical ones
between 0.68 and 0.80, as the next table shows for the flavour with the widest
spread.

=====================================  ============  ============
Cell (SRAM flavour)                    SS over TT    FF over TT
=====================================  ============  ============
DFFHQNx1, clock to QN, rise            1.533         0.693
DFFHQNx1, clock to QN, fall            1.584         0.685
BUFx2, rise                            1.471         0.724
BUFx2, fall                            1.498         0.719
=====================================  ============  ============

The largest slow ratio, 1.584, times the 1.05 on-chip variation gives a late
derate of 1.67, and the smallest fast ratio, 0.685, times 0.95 gives an early
derate of 0.65. Both apply to the register files' delay arcs in every corner,
because the constraints are written by mode and not by corner. A late derate at
the fast corner and an early one at the slow corner only add margin. The read
delay of 218 ps becomes 364 ps for setup and 142 ps for hold. The register
files' setup and hold requirements of 50 ps stay as the typical view gives them.
Every figure through a register file remains an estimate.

12. Static IR drop
==================

Static IR drop is limited to 3% on VDD_SO and on VDD_AO at 1.25 times the power
of the full-rate workload, which runs four streams with one emit beat and one
release per cycle. Static drop is linear in the load current, so the limit is
2.4% at the workload's own power, which is 16.8 mV on the 0.70 V nominal
supply.

Macro power is taken as the specification gives it, 2.0 mW for each 128x64
macro and 1.2 mW for each 64x64 macro, 18.4 mW for the ten, and sign-off adds
it to each instance. The kit's register-file Liberty carries power of its own,
one placeholder clock energy of 1.345 pJ on each edge of each clock pin for both
sizes, which is 5.04 mW a macro at 937.5 MHz. Sign-off therefore reads views of
the register files that are the kit's with their power groups removed and their
leakage set to zero, so each macro counts exactly 2.0 or 1.2 mW. In signoff-1
both figures were counted, and the macros drew 70.5 of the 87.1 mW of the
workload at the typical corner. The standard cells drew the other 16.6 mW, with
the activity of the workload testbench run.

In a hierarchy the drops of the levels add, so the limit is shared out between
them. Antshrike-SO is one level, so its whole share is the 2.4% at this level,
measured from its bumps to the supply pins of its cells. The package and the
chip's bump grid lie outside the block, and their drop is budgeted by the
integrator in addition to this limit.

The drop on VDD_SO and on VSS is the larger one, because the ten macros and the
data path draw their current through few bumps, and the north macros lie 30 to
50 um from the nearest bump of each net. The grid of section 7.5 was set by the
runs in the following table, each judged by sign-off at the workload's own
power against 2.4%.

==========  ==============================================  =======  ======  =====  ======
Run         Grid                                            Power    VDD_SO  VSS    VDD_AO
==========  ==============================================  =======  ======  =====  ======
signoff-1   M5, M6 and M7 at 5.4, 5.4 and 10.8 um           87.1 mW  5.44%   4.76%  1.52%
            everywhere, one feed point at each bump's
            centre, south bump row at y = 9.72 um
ir-grid-5   M6 and M7 at 3.6 and 2.7 um, dense M5 over the  86.8 mW  2.30%   2.02%  1.08%
            register files, feed points under each pad,
            south bump row at y = 16.86 um
signoff-3   Grid of section 7.5, register files at the      35.0 mW  1.07%   1.13%  1.48%
            specification's power
signoff-6   As signoff-3 at depth 80, south bump row at     34.8 mW  1.27%   1.34%  1.21%
            y = 18.48 um
signoff-7   As signoff-6, layout of release 1.1 at 937.5    34.8 mW  1.27%   1.24%  1.21%
            MHz
signoff-7   The same layout at 1000 MHz, register files at  37.1 mW  1.35%   1.32%  1.29%
            2.134 and 1.28 mW (section 14)
signoff-10  Clock-gated layout of commit ed34a94, bar top   33.0 mW  1.29%   1.34%  1.22%
            at y = 20.52 um, bump rows at y = 19.02, 69.02
            and 119.02 um, at 937.5 MHz
signoff-10  The same layout at 1000 MHz                     35.2 mW  1.38%   1.42%  1.31%
==========  ==============================================  =======  ======  =====  ======

Runs signoff-1 and ir-grid-5 still count the kit's placeholder macro power on
top of the specification's. Run ir-grid-5 is recorded with the other grids tried
in the run record Static IR drop of the switched and ground grids, under
ir-grid-1. Run signoff-3 is the whole sign-off of the ECO layout, recorded in the
run record Second and third whole sign-off. Solving the grid of signoff-1 again
with the specification's macro power gave 1.57% on VDD_SO and 1.58% on VSS.

The flow also estimates the drop after placement and after the clock tree, at
1.25 times the power and against 3%. It assumes a toggle rate of 0.2 on every
net and the specification's macro power, since no workload activity exists at
that stage, so its figures are estimates. After the tree of layout-full-3 it
read 2.64% on VDD_SO, 2.16% on VSS and 1.82% on VDD_AO.

13. Verification
================

The specification and the reference model come before the RTL. The reference
model is a transaction-level model of the function of section 1, of the rules
in the Antshrike-SO Interface Specification and of power cycles. The
self-checking top-level testbench is written from the two specifications
independently of the RTL, and checks the L2 writes, counters, offsets and
returns against the model. The message
protocol (tags, lines, completion, L2 credits, power drain) and the release
pipeline (head prefetch, allocator, writer) are model-checked in Murphi. The
models, their results and what they leave out are described in Antshrike-SO
Protocol Models. The Antshrike-SO Design Review lists each case found against
the design and each counterexample of the models, with the test or run that
covers it.

Antshrike-SO is signed off as one flat level, antshrike_so, with no hardened
sub-block. Flat timing across a hierarchy therefore does not apply. Timing is
checked in func, so_off and shift at SS, 0.63 V, 100 C with on-chip variation,
and hold also at FF. Memory BIST and a power-cycle simulation run on the final
netlist.

The RTL is frozen at the commit named in the README. A later change to it needs
a reason from a sign-off or test report, a design review case or a failing
test, and is recorded with that reason in the run records.

14. Speed grades
================

GDDR7 parts also come at 32 Gb/s per pin, and a chip built with them runs the
core clock at that rate divided by 32. The block serves both grades with one
netlist, one layout and one set of hand-off views, signed off once under each
grade's configuration.

=======  =========  ==========  ===========  ==========
Grade    clk        Period      clk_axi      Period
=======  =========  ==========  ===========  ==========
937.5    937.5 MHz  1.0667 ns   468.75 MHz   2.1333 ns
1000     1000 MHz   1.0 ns      500 MHz      2.0 ns
=======  =========  ==========  ===========  ==========

Only the clocks differ. Function, modes, domains, outline, pins, throughput of
32 bytes per core cycle and the latency of 8 core cycles are those of the
sections above at both grades. The port budgets are outside delays in
picoseconds, which a faster clock does not shorten, so they stay as section 11
gives them, and the time left inside the block is 66.7 ps shorter at 1000 MHz.

=======================  ========  ==============  ==============
Path                     Budget    Left at 937.5   Left at 1000
=======================  ========  ==============  ==============
``emit_*``               400 ps    636.7 ps        570 ps
``cmp_*``                500 ps    536.7 ps        470 ps
l2_credit                450 ps    586.7 ps        520 ps
``l2_req_*``, clamp      550 ps    486.7 ps        420 ps
``axi_*``                960 ps    1,143.3 ps      1,010 ps
=======================  ========  ==============  ==============

Uncertainty, on-chip variation and the register files' derates are the same at
both grades. The constraints take the core period from one variable,
CORE_PERIOD_PS, which each sign-off configuration sets for the functional
modes. Synthesis and layout close at 1000 MHz, so the 937.5 MHz grade keeps the
difference of 66.7 ps as margin.

For static IR drop the register files are accessed 1000/937.5 times as often at
the faster grade, so their power is taken as 2.134 mW for each 128x64 macro and
1.28 mW for each 64x64 macro, and the workload that gives the standard cells'
activity runs at the 1.0 ns period. The limit stays 2.4% at the workload's own
power.


15. Clock gating and standby power
==================================

15.1 Standby
------------

VDD_SO is off most of the time in current titles, so the block's common state
is standby. In standby VDD_SO is off, the clamps are enabled, clk and clk_axi
keep running and the driver polls a few registers. Release 1.1 clocked every
always-on register in that state although nearly all of them hold, and drew
1.85 mW on VDD_AO at TT and 937.5 MHz. Release 1.2 gates the always-on register
banks, gates the rarely loaded register banks of the switched domain and puts
always-on cells back to RVT where timing allows. Function, ports, outline,
macros and both grades are unchanged.

The targets of release 1.2 are given in the following table.

==============================================================  ===========  ===========
Figure                                                          937.5 MHz    1000 MHz
==============================================================  ===========  ===========
Standby power on VDD_AO, TT, simulated standby                  0.30 mW      0.32 mW
Standby leakage on VDD_AO, SS, 100 C                            40 uW        40 uW
Workload power, TT, the sign-off power check                    33.0 mW      35.2 mW
==============================================================  ===========  ===========

Standby is simulated on the final netlist as follows. A full-rate workload runs
first and the block is then powered down through the handshake of section 4.3.
The standby window starts at the first clk edge after pwr_ack rises and lasts at
least 20,000 clk cycles. In it pwr_req stays high and the driver makes one poll
every 1,024 clk_axi cycles, which reads STATUS and then COMMITTED, WRITTEN_LO
and WRITTEN_HI of each stream, 13 reads in all. It writes WRITE_OFFSET of one
stream once, and makes no other transfer. VDD_SO outputs are unknown in the
window for the functional checks. For power they are taken at 0 without toggles,
as an unpowered driver leaves them.
The power of the window is taken from its simulated activity, clock pins
included, on the VDD_AO cells of the final layout with extracted parasitics, at
SS, TT and FF and at the period of each grade. An activity file that is missing
or does not cover the window, or that leaves a VDD_AO cell pin unannotated,
fails the check.

15.2 Always-on clock gates
--------------------------

Each always-on register bank is clocked through its own clock gate, an
so_clock_gate whose test enable is scan_en. The registers keep their own load
conditions behind the gate, so a gate only removes clock edges in which no
register of its bank would change. The banks and their gate enables are given
in the following table.

==================================  =======  =====  ==========================================================
Bank                                Clock    Flops  Gate enable
==================================  =======  =====  ==========================================================
Stream s BASE, SIZE, READ_OFFSET    clk_axi  97     reg_write to a configuration register of stream s, or
                                                    rst_axi
Stream s counter shadows            clk_axi  64     reg_read of WRITTEN_LO or NEEDED_LO of stream s, or
                                                    rst_axi
Read data and read response         clk_axi  33     The read-issue term reg_read, which loads them, or rst_axi
Write address                       clk_axi  10     axi_awvalid, or rst_axi
Write data and strobes              clk_axi  36     axi_wvalid, or rst_axi
Read address                        clk_axi  10     axi_arvalid, or rst_axi
Stream s WRITE_OFFSET               clk      30     so_updates_open, or the one-cycle write strobe to a clk
                                                    register of stream s, or rst
Stream s WRITTEN, NEEDED,           clk      160    The same as WRITE_OFFSET
COMMITTED
==================================  =======  =====  ==========================================================

The flop counts are for one stream where the bank is per stream. The gated banks
hold 1,493 of the 1,527 always-on flops behind 20 gates. The write offsets lie
in the east strip and the counters in the south bar (section 7.2), so each
stream's clk registers have two gates with one enable, each beside its own part.
The WRITTEN and NEEDED bank also holds two flags that mark bits 31:8 of each
counter as all ones. A flag loads with a write of the counter's low half or with
an update that carries into bit 8, so it changes only on edges that load its
counter.

rst_axi is the synchronized clk_axi reset and rst is the delayed copy of the
synchronized rst_n that the clk registers use (section 3). A gate is therefore
open for every cycle of the reset that its own registers see. A gate enabled by
the synchronized rst_n before its delay would pass the two edges after it and
block the two edges on which the clk banks actually reset.

so_updates_open is a register of the power controller. It is high in every
state but STOP and OFF. It rises with the entry into RESTORE, before so_rst and
the clamps are released, and falls with the entry into STOP, one clk cycle
after the clamps have been enabled in CLAMP. Every allocator update, writer
commit and WRITE_OFFSET request that crosses the clamps therefore lands with
the gate open, the last COMMITTED update of the drain included. Between STOP
and RESTORE the clamps hold every update input at 0, so the clk banks change
only on a register write or a reset, which open their gate.

The write strobe is the one that loads the clk registers today. reg_write is
held for one clk_axi cycle, and the strobe is taken in the first clk cycle of
it, where axi_phase differs from its clk sample phase_seen (section 2). The
strobe for stream s is high for a write to any of its WRITE_OFFSET, WRITTEN_LO,
WRITTEN_HI, NEEDED_LO and NEEDED_HI registers, and COMMITTED follows a
WRITE_OFFSET write in the same edge.

The read data registers are gated by reg_read, the term that loads them. A gate
on the read channel's valid would miss the cycle in which the data load,
because arvalid has fallen by then and rvalid has not yet risen. The address and
data registers of the channels keep their load conditions (the transfer taken,
or held while the response is pending) behind a gate that opens on the
channel's valid, so an address that leads its data still waits in its register.

15.3 Free-running registers
---------------------------

A register whose value opens a gate or forms a strobe that opens one is behind a
gate only if that gate is open at every edge at which the register loads, since
a gate would otherwise freeze the value that should open it. The write and read
address registers are such cases. They load only on a channel handshake, which
needs the channel's valid and so opens their own gate. The following registers
stay on the free-running clocks.

==========================================  =======  ============================================================
Registers                                   Clock    Reason
==========================================  =======  ============================================================
Power controller, so_updates_open included  clk      Forms so_updates_open, the clamp enables and the SO gate
Reset synchronizers and the rst delay       both     Form the resets that open every gate
pwr_req synchronizer                        clk      Feeds the power controller
phase_seen                                  clk      Forms the write strobe with axi_phase
axi_phase                                   clk_axi  Forms the write strobe
AXI4-Lite handshake state                   clk_axi  reg_write, reg_read, readies, valids and error flags form
                                                     the enables and must follow every channel
==========================================  =======  ============================================================

STATUS is formed from the power controller and needs no register of its own.
Inside the switched domain the mbist_en synchronizer, the BIST engine's start
state and the mbist_done and mbist_fail registers stay free-running. BIST then
starts from a gated idle state, and mbist_done and mbist_fail fall on the third
or fourth clk edge after mbist_en falls, which a gate opened by the synchronized
mbist_en alone would block.

Every gate enable is formed from register outputs by a few gates, or for the
channel registers from a valid input port inside its 960 ps budget. The gate
latches its enable before the clock's rising edge at the gate, which is earlier
than at the bank's flops by the subtree below the gate. An enable's budget is
therefore the register-to-register budget less that subtree's latency, and it
is timed as a clock-gating check at both grades.

In shift every gate is open through scan_en. In capture the gates follow their
functional enables. Scan chains keep to one domain and one clock as before.

Synthesis infers gates only in the switched domain, for enables of 32 bits or
more, with the same ICG cell as so_clock_gate and scan_en joined to its test
enable in layout. The always-on block has its hand-instantiated gates only, so
no inferred gate stands in series with them. Release 1.1 had one inferred gate
there, on the 32 read data flops, which the figures of section 15.1 include.

15.4 Switched-domain clock gates
--------------------------------

The workload's power is reduced by gating the banks of the switched domain
whose enables are rare at the full-rate workload, chosen by clock pin power from
the instance report of the sign-off power check (run power-1). Synthesis already
infers gates for enables of 32 bits or more. The line link table, 896 flops in
128 entries of 7 bits that are written at most once a cycle, is the largest bank
left ungated and draws about 1 mW at the workload. Each bank keeps its own load
conditions behind its gate. The gated banks are given in the following table.

======================  =====  =====  =====================================================
Bank                    Flops  Gates  Gate enable
======================  =====  =====  =====================================================
Line link table         896    16     A link write into the group of eight lines, or so_rst
Free-line flags         128    16     A push into the group of eight lines, or a pop while
                                      the group holds the lowest flag, or so_rst
Writer end offset       120    4      A merge into the open line of stream s that ends
                                      there, or so_rst
======================  =====  =====  =====================================================

Every switched-domain gate is also open while so_rst is asserted, so each bank
that has a reset takes its reset values in the 16 reset cycles of RESTORE and
after rst_n. A gate closed through the restore would leave such a bank unknown
after VDD_SO returns, and a flag that so_idle reads could then stop the next
drain. The link table has no reset, as in release 1.1, because each entry is
written when its line is chained and before it is read.

A bank whose enable arrives late at the 1000 MHz slow corner keeps its enable
multiplexer and gets no gate. The completion, metadata and head flags of the
reorder buffer are such banks, since their enables come from the record's
range compares and from the head decision. The BIST engine's compare stages
load for three cycles after the engine stops, and the engine is left ungated.
No pipeline stage of the data path is added or moved, so latency, throughput
and every cycle at the ports stay as sections 8 and 9 give them.

15.5 Clock trees and placement
------------------------------

Each always-on gate is placed in the always-on region beside the bank that it
clocks, and each switched-domain gate next to its bank. The clock trees balance
gated and free sinks, so the skew across the offset loop and the clamps, on clk
and on clk_axi, stays within that of release 1.1. The project's clock-tree check
holds the register skews of the following table, measured on sign-off's
extraction without OCV derates, one corner a session.

===============================================  ===========  ===========
Registers                                        SS (ps)      FF (ps)
===============================================  ===========  ===========
clk, switched and always-on trees together       23.2         19.6
clk, switched tree (u_core)                      23.2         18.0
clk, always-on tree                              9.9          5.8
clk_axi                                          4.3          3.2
===============================================  ===========  ===========

The tree builder balances a gated branch only coarsely. After the tree, each
gated bank is trimmed to the mean arrival of its tree's free registers at both
corners. The trim takes, in the order of the clock power that it adds, a size of
the bank's first buffer or a buffer inserted below the gate, each from the
smallest, and keeps the first that comes within 0.5 ps of the nearest option.
The trims rest on the placement's wire estimate, so the always-on trees are
trimmed twice more on sign-off's extraction, before the ECO's repair and after
the ECO with its new cells routed. Each always-on clock buffer and gate may
take the other of RVT and LVT, which leaves every wire in place. SLVT is left
out for its leakage in standby. Both choices come from each corner's arrivals,
read in a session of its own, and make the largest share of a limit above
least, aiming at 90% of each limit. A cell above more than half of its tree
keeps its threshold, so the tree does not move against the other clock or the
ports. Among equal choices RVT is kept for its leakage.

15.6 Leakage
------------

Standby leakage on VDD_AO at SS rose from 32.5 uW in release 1.0 to 53.7 uW in
release 1.1, both with the always-on registers in an assumed idle state (runs
standby-1 and standby-2). The simulated standby of release 1.1 reads 74.3 uW
(run standby-3), because the cells' leakage depends on the state that they hold.
The rise is traced by cell type and threshold voltage over the always-on cells
in run power-1. In the ECO stage every always-on logic cell that is not RVT is
put back to RVT, or an SLVT cell to LVT, where the slow corner at 1000 MHz keeps
the 25 ps repair margin on every path through it, and hold stays met at the fast
corner. Clock buffers and clock gates lie on no data path and take their
thresholds from the trim of section 15.5 instead. The RVT, LVT and SLVT cells of
ASAP7 share one footprint, so the swap needs no routing change.

15.7 Verification
-----------------

The gates are verified by the locked testbench on the RTL and the netlists, and
by the project's own tests on the RTL and the final netlist listed below.

=============================================  ==================================================================
Test                                           Checks
=============================================  ==================================================================
Standby polling                                Polling reads during standby equal the model, with reads and
                                               writes back to back and a write address that leads its data
WRITE_OFFSET in standby                        A write in either clk_axi phase relative to the closing of the
                                               stream's gate lands in WRITE_OFFSET and COMMITTED
rst_n alone, minimum width                     In standby and in mid-traffic, every clk register of u_ao takes
                                               its reset value and every clk_axi register keeps its value
rst_axi_n alone, minimum width                 In standby and in mid-traffic, every clk_axi register takes its
                                               reset value and every clk register keeps its value
First access after each reset                  A read and a write of a clk register and of a clk_axi register
                                               in the first cycle after each reset ends
Restore after standby                          Output after restore equals the model from the kept offsets, and
                                               mbist_done and mbist_fail are known
BIST from a gated idle state                   With both rails on and the gates closed, memory BIST passes on all
                                               ten macros, mbist_done falls on the third or fourth clk edge
                                               after mbist_en falls, and a second run passes
Simulated standby                              The standby power figures of section 15.1
=============================================  ==================================================================
