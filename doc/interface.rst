=====================================
Antshrike-SO Interface Specification
=====================================

1. Interfaces
=============

Antshrike-SO takes vertex data from shader export on its emit port, completion
records from the front end, and register accesses from the driver on an
AXI4-Lite port. It writes primitives to L2 on a credit link and answers the
chip's power controller on a four-phase handshake. The interfaces and their
edges are listed below. Each port name starts with the prefix of its interface,
and no other port uses these prefixes.

===================  ============  =========  ==========================
Interface            Prefix        Clock      Edge
===================  ============  =========  ==========================
Emit port            ``emit_``     clk        West
Completion records   ``cmp_``      clk        West, south end
L2 link              ``l2_``       clk        East, below the keep-out
AXI4-Lite            ``axi_``      clk_axi    South
Power handshake      ``pwr_``      async      South
Test                 ``scan_``,    mixed      South
                     test_mode,
                     ``mbist_``
===================  ============  =========  ==========================

A transfer on a valid/ready interface takes place at a rising clock edge at
which valid and ready are both high. Sizes used below are ROB_DEPTH (80
tags, numbered modulo 80 in TAG_W = 7 bits), 128 staging lines of 64 bytes, at
most 16 lines per primitive, four streams and an L2 credit pool of 16.

2. Clocks and resets
====================

The clock and reset ports are listed below. Their timing and the clock tree are
described in the Antshrike-SO Specification, sections 2 and 3.

===========  ===  =====  ==============================================================
Port         Dir  Width  Function
===========  ===  =====  ==============================================================
clk          in   1      Core clock, 937.5 MHz
clk_axi      in   1      AXI4-Lite clock, 468.75 MHz, divided by two from clk outside
                         the block, rising edges on clk rising edges, phase unknown
rst_n        in   1      Chip reset, active low, sampled by a two-flop synchronizer on
                         clk
rst_axi_n    in   1      AXI reset, active low, sampled by a two-flop synchronizer on
                         clk_axi
===========  ===  =====  ==============================================================

3. Emit port
============

The emit port takes the vertex data of each primitive as a burst of 256-bit
beats. Its ports are listed below.

=============  ===  =====  ======================================================
Port           Dir  Width  Function
=============  ===  =====  ======================================================
emit_valid     in   1      Beat valid
emit_ready     out  1      Beat accepted when emit_valid is also high
emit_data      in   256    Eight dwords, dword i in emit_data[32*i +: 32]
emit_dwords    in   4      Number of valid dwords in the beat, 1 to 8, dwords 0
                           up to emit_dwords - 1
emit_tag       in   7      Tag of the primitive, 0 to 79, sampled on its first beat
emit_stream    in   2      Output stream of the primitive, sampled on its first
                           beat
emit_last      in   1      Last beat of the primitive
emit_vertices  in   8      Vertex count of the primitive, 1 to 255, sampled with
                           emit_last
=============  ===  =====  ======================================================

The beats of one primitive form one burst that ends with emit_last. Bursts of
different primitives are never interleaved, but they may arrive in any tag
order, and emit_valid may be low between beats of a burst. The valid dwords of
consecutive beats are packed back to back, so byte k of valid dword i of a beat
is byte 4n + k of the primitive, where n counts the valid dwords of the
primitive before it. Byte k of a dword is bits 8k to 8k+7. A primitive holds
4 to 1,024 bytes.

While emit_valid is high and emit_ready is low, every ``emit_*`` input stays
unchanged. emit_ready is driven from a register, which is loaded at every clk
rising edge with 1 when the port's skid register will be empty, the power
controller is in operation and memory BIST is not running. emit_ready is
therefore low in every cycle in which the skid register holds a beat, in reset,
from the power-down request until the unit is back in operation (section 10),
and while memory BIST runs (section 12). In operation the unit accepts one beat
in every cycle on average, which is the sustained rate of section 6.4.

4. Completion records and returns
=================================

The front end sends one completion record for each wave, or for each batch of
a wave that is reserved in batches (section 5), and the unit returns tags and
staging lines as it frees them. The ports are listed below.

===============  ===  =====  =====================================================
Port             Dir  Width  Function
===============  ===  =====  =====================================================
cmp_valid        in   1      Completion record valid
cmp_ready        out  1      Record accepted when cmp_valid is also high
cmp_tag          in   7      First tag of the wave or batch, 0 to 79
cmp_count        in   7      Number of tags the wave or batch reserved, 1 to 80
cmp_data_count   in   7      Number of those tags that carry data, 0 to cmp_count
cmp_tag_free     out  1      One-cycle pulse for each tag released
cmp_line_free    out  1      One-cycle pulse for each staging line returned to
                             the free list
===============  ===  =====  =====================================================

A record covers the tags cmp_tag to cmp_tag + cmp_count - 1, modulo 80. The
first cmp_data_count of them carry data, and the rest were reserved but produced
no primitive. cmp_ready is driven from a register, which is loaded at every clk
rising edge with 1 when the power controller is in operation and memory BIST is
not running. It is therefore low in reset, from the power-down request until the
unit is back in operation (section 10), and while memory BIST runs (section 12),
and it does not depend on the number of records in flight. cmp_tag, cmp_count
and cmp_data_count go straight to flops at the port, with no logic in front of
them, and the record's tags are compared with its range in the next cycle.

cmp_tag_free pulses once for each released tag, in tag order, at most once per
cycle. A tag is released whether it carried data or not, and whether its
primitive was written or overflowed. A tag's pulse can come before its
primitive is allocated. The primitive is allocated before its first line is
returned on cmp_line_free. cmp_line_free pulses once for each staging
line returned to the free list, at most once per cycle. A line of a written
primitive is returned once the writer has merged its data. A line of an
overflowed primitive is returned once the writer has walked it. The first line
of an overflowed primitive is read and its data discarded, and its other lines
are not read. A line pulse comes no earlier than the cycle in which the line can
be taken from the free list again. Tag and line pulses are independent of each
other, and a line pulse can come before the L2 request that carries the line's
data. The front end may reuse a tag or a line from the cycle after its pulse.

5. Obligations of the front end
===============================

The unit relies on the front end for the following rules. A breach of any of
them is a protocol error, and the behaviour that follows is not specified.

1. Both sides start with tag 0 as the next tag, every tag free and all 128 lines
   free, after rst_n and after every power cycle. The front end resets its tag
   counter to 0 when it lowers pwr_req at the end of a power cycle.
2. Each launched primitive takes the next tag in API order, modulo 80. A wave is
   launched only while the front end holds free tags for the wave's largest
   primitive count, and free lines for that count times the most lines that one
   of its primitives can take. Both figures follow from the shader's declared
   output.
3. A wave whose figures exceed 80 tags or 128 lines is reserved in batches
   instead, in API order. Each batch takes the tags and lines that are free when
   it is reserved, up to what the rest of the wave can still need, and at least
   one tag and the lines of one primitive. The front end exports only primitives
   whose tags are reserved. A batch ends when its tags are used, when its
   remaining lines are fewer than one primitive can take, or when the wave has
   exported its last primitive, which makes it the wave's last batch, and it is
   completed by
   a record of its own, in which its unused tags carry no data. The next batch
   is reserved after that record is sent. A batch is the wave's last when its
   tags and lines cover every primitive that the wave can still export, and no
   later wave is launched before the last batch of an earlier wave is reserved.
4. A primitive of B bytes uses ceil(B / 64) lines. When the record of a wave or
   batch has been sent, the front end returns the unused part of its
   reservation to its own pool. It takes back the used lines from the
   cmp_line_free pulses and the tags from the cmp_tag_free pulses.
5. Beats are sent only for the tags that carry data in the wave or batch, and every beat
   of it is accepted before its record is presented. The record is
   therefore presented in the cycle after the last beat's transfer at the
   earliest.
6. No two records in flight cover the same tag.
7. pwr_req is raised only when the front end holds every tag and every line and
   has nothing left to send. A request raised with tags or lines outstanding is
   a protocol error. Nothing is sent on the emit port or the completion port
   while pwr_req or pwr_ack is high. After a pwr_req that fell before pwr_ack
   rose, the front end sends nothing until emit_ready and cmp_ready rise after
   the restore, and then starts at tag 0.
8. pwr_req is high whenever VDD_SO is not stable, also while rst_n is low and
   after it rises, until VDD_SO is stable.
9. mbist_en is raised only under the same condition as pwr_req and while pwr_req
   and pwr_ack are low, and nothing is sent while mbist_en or mbist_done is high.
   pwr_req is raised only while mbist_en and mbist_done are low, and mbist_en is
   low while rst_n is low.

6. L2 link
==========

6.1 Requests
------------

The unit writes to L2 in 64-byte requests on a credit link. The ports are listed
below.

=============  ===  =====  ================================================================
Port           Dir  Width  Function
=============  ===  =====  ================================================================
l2_req_valid   out  1      One request in this cycle, which takes one credit
l2_req_addr    out  42     l2_req_addr[47:6], the line address of the 48-bit byte address
l2_req_data    out  512    Byte b of the line in l2_req_data[8*b +: 8]
l2_req_be      out  64     Byte enables, l2_req_be[b] for byte b
l2_credit      in   1      One-cycle pulse that returns one credit
=============  ===  =====  ================================================================

A request writes byte b of the line at byte address {l2_req_addr, 6'b0} + b
where l2_req_be[b] is 1, and leaves every other byte of the line unchanged.
Every request has at least one byte enable set. l2_req_addr, l2_req_data and
l2_req_be have meaning only while l2_req_valid is high, and a byte whose enable
is 0 carries no data. The link has no ready. The unit sends at most one request
per cycle, and requests may follow each other in consecutive cycles.

6.2 Credits
-----------

The credit counter starts at 16 when the unit comes out of reset and at the end
of every restore. A request takes one credit and is sent only while the counter
is above zero. Each l2_credit pulse returns one credit, and a pulse in the same
cycle as a request is counted as well, so the counter is unchanged. The L2 side
returns exactly one credit for each request and never more than it has taken.
It returns the credits in the order of the requests, each once the request's
write is visible to every reader of memory. The committed offsets of section
8.5 rest on this rule.
l2_credit is ignored while the SO domain is in reset or off, when no credit can
be outstanding. The drain before power-down waits until the counter is back at
16.

6.3 Memory image and write order
--------------------------------

The bytes that each written primitive places in memory and their addresses are
given in section 9.4. The writer may split and merge them into requests in any
way that keeps the following two rules.

1. Memory image. After every request has been written, each byte address holds
   the value that the last primitive written to it gave it, and no byte outside
   the written primitives' bytes has been enabled. Bytes of an overflowed
   primitive are never enabled.
2. Order of writes to one byte. Each byte that a written primitive places in
   memory is enabled in exactly one request. For every byte address, the
   requests that enable it come in the release order of the primitives that
   write it.

Both rules hold among the primitives of one stream. Where software sets up rings
of different streams that share bytes in memory, the order of the writes to a
shared byte, and therefore its final value, is not specified.

The writer keeps one open 64-byte line for each stream and merges the data of
consecutive primitives of that stream into it. New data are the staging data of
a written primitive that reach the writer's merge in a cycle. The data of an
overflowed primitive are not new data. An open line is sent as a request in each
of these cases:

- New data fill the line up to its last byte. The line is sent with the bytes
  merged so far, and bytes beyond the end of the line open the next line of the
  stream.
- The stream's next new data fall in another line, or onto a byte that the open
  line already holds. The open line is sent first, and the new data are merged
  in the next cycle.
- In a cycle in which the writer takes no new data, one open line is sent.
  Open lines are therefore sent one per cycle while no new data arrive.
- The open line that takes the first new data after a cycle without new data is
  sent in the next cycle, ahead of any other line that has not aged.
- The line has aged, as described below.

Every request needs a credit, and a line waits while none is available. The
fourth case keeps the latency bound of section 9.5 when further primitives follow
the head primitive into the same line. Requests of different streams may be
sent in any order.

A credit is available in a cycle when 16, less the requests presented up to and
in that cycle, plus the l2_credit pulses up to two cycles before it, is above
zero. The age of an open line counts the cycles in which a credit is available
since the line last took new data. New data start it again at 0. A
line whose age has reached the open-line bound of 64 has aged. An aged line is
loaded into the request register in the next cycle in which a credit is
available, ahead of the line that the merge would send and of every line that
has not aged, with the lowest stream first among aged lines. It is not sent by
this rule in a cycle in which new data are merged into it, because they restart
its age. A merge that waits leaves the age unchanged, and an aged line that is
in the way of new data of its stream is sent by the second case above. Counting only the cycles in which a credit is available, an open line
is therefore loaded no later than the 68th such cycle after the one in which it
last took new data, and l2_req_valid presents it in the following cycle. This
holds also while other streams release in every cycle.

6.4 Throughput
--------------

With both rails on and the front end offering one beat in every cycle, the unit
writes 32 bytes per core cycle on average, with every l2_credit pulse at the
29th clk rising edge after the edge at which its request is presented, or
earlier. A request is presented at the edge at which l2_req_valid is high with
it, and a pulse comes at the edge at which l2_credit is high. A pulse L edges
after its request gives 1,024 / (L + 3) bytes per cycle. The writer registers
l2_credit, counts the pulse at the next edge and loads a request only while its
count is above zero, so a credit is used again L + 3 edges after the request
that it returned. This holds for four streams with one release per cycle, and
for write offsets that are not 32-byte aligned.

7. AXI4-Lite port
=================

7.1 Ports
---------

The AXI4-Lite port runs on clk_axi and gives the driver access to the registers
of section 8. Its ports are listed below. It has no PROT signals.

============  ===  =====  =========================================================
Port          Dir  Width  Function
============  ===  =====  =========================================================
axi_awvalid   in   1      Write address valid
axi_awready   out  1      Write address accepted
axi_awaddr    in   12     Write byte address, bits 1:0 ignored
axi_wvalid    in   1      Write data valid
axi_wready    out  1      Write data accepted
axi_wdata     in   32     Write data
axi_wstrb     in   4      Byte strobes, axi_wstrb[k] for axi_wdata[8k +: 8]
axi_bvalid    out  1      Write response valid
axi_bready    in   1      Write response taken
axi_bresp     out  2      OKAY (00) for a mapped address, SLVERR (10) otherwise
axi_arvalid   in   1      Read address valid
axi_arready   out  1      Read address accepted
axi_araddr    in   12     Read byte address, bits 1:0 ignored
axi_rvalid    out  1      Read data valid
axi_rready    in   1      Read data taken
axi_rdata     out  32     Read data
axi_rresp     out  2      OKAY (00) for a mapped address, SLVERR (10) otherwise
============  ===  =====  =========================================================

7.2 Transfers
-------------

The slave handles one write and one read at a time. The write address and write
data are accepted independently, and the write is performed once both have
been accepted. axi_awready and axi_wready stay low from their handshake until
the write response has been taken, and axi_bvalid rises within two clk_axi
cycles of the later of the two handshakes. axi_arready stays low from its
handshake until the read data has been taken, and axi_rvalid rises within three
clk_axi cycles of it.
While no transfer is pending, the ready outputs are high.

An access to an unmapped address returns SLVERR. A write to it changes nothing,
and a read returns 0. A write to STATUS or COMMITTED, which are read only,
returns OKAY and changes nothing. Each byte of a register is written only where its strobe is
set, and bytes without a strobe keep their value. Bits shown as 0 in section 8
read 0 and ignore writes.

7.3 Order of reads and writes
-----------------------------

A write has taken effect when its response is presented, and a read returns the
register's value at one clk_axi rising edge between its handshake and its
response. Reads and writes are served in the order in which they were accepted,
where a write counts as accepted at the later of its two handshakes. A read
accepted in the same cycle as a write is served after the write and returns the
written value. A read accepted in an earlier cycle returns the value before the
write.

8. Registers
============

8.1 Register map
----------------

Registers are 32 bits wide at byte addresses on the AXI4-Lite port. Stream s,
from 0 to 3, has its registers at 0x100 + 0x40 * s plus the offset in the table.
Every address not listed is unmapped.

===================  =============  ======  ========  =====  ===================================
Address              Name           Access  Clock     Reset  Fields
===================  =============  ======  ========  =====  ===================================
0x000                STATUS         RO      clk       Note   [0] ACTIVE, [1] PWR_ACK
0x100 + 0x40 * s     BASE_LO        RW      clk_axi   0      [31:6] base address bits 31:6
0x104 + 0x40 * s     BASE_HI        RW      clk_axi   0      [15:0] base address bits 47:32
0x108 + 0x40 * s     SIZE           RW      clk_axi   0      [30:6] ring size in bytes
0x10C + 0x40 * s     WRITE_OFFSET   RW      clk       0      [31] WRAP, [30:2] byte offset
0x110 + 0x40 * s     READ_OFFSET    RW      clk_axi   0      [31] WRAP, [30:2] byte offset
0x114 + 0x40 * s     WRITTEN_LO     RW      clk       0      Vertices written, bits 31:0
0x118 + 0x40 * s     WRITTEN_HI     RW      clk       0      Vertices written, bits 63:32
0x11C + 0x40 * s     NEEDED_LO      RW      clk       0      Vertices needed, bits 31:0
0x120 + 0x40 * s     NEEDED_HI      RW      clk       0      Vertices needed, bits 63:32
0x124 + 0x40 * s     COMMITTED      RO      clk       0      [31] WRAP, [30:2] byte offset
===================  =============  ======  ========  =====  ===================================

Registers on clk_axi are reset by rst_axi_n and registers on clk by rst_n. Bits
not named in the table read 0. STATUS reads ACTIVE = 1 while the SO domain runs
with its clamps released, and PWR_ACK with the value of the pwr_ack port.
ACTIVE falls two clk cycles before pwr_ack rises and rises one clk cycle before
pwr_ack falls. In reset it reads ACTIVE = 0 and PWR_ACK = 1.

8.2 Stream registers
--------------------

BASE holds the 48-bit byte address of the start of the ring, which is 64-byte
aligned. SIZE holds the ring size in bytes, a multiple of 64 below 2 GB. A size
of 0 disables the stream.

WRITE_OFFSET holds the byte offset at which the next primitive of the stream
starts, with the wrap bit in bit 31. The allocator advances it, and software may
write it. WRITE_OFFSET, WRITTEN and NEEDED advance when a primitive is
allocated, which is before its data have reached L2, so software must not take
them as a sign that the data are in memory. COMMITTED, in the same format as
WRITE_OFFSET, marks the end of the data that are in memory (section 8.5).
READ_OFFSET holds the byte offset of the oldest byte that the consumer still
needs, with its own wrap bit, which software toggles each time its offset
passes the end of the ring. All three offsets are dword aligned.

WRITTEN counts the vertices of the primitives of the stream that were written,
and NEEDED the vertices of every primitive of the stream that carried data,
written or overflowed. Both are 64-bit counters that wrap at 2^64. A primitive's
vertex count is the emit_vertices value of its last beat.

8.3 64-bit counters
-------------------

A read of WRITTEN_LO or NEEDED_LO returns bits 31:0 of the counter, and in the
same clk_axi edge captures bits 63:32 into the counter's own shadow register.
Each of the eight counters has its own shadow. A read of WRITTEN_HI or NEEDED_HI
returns that counter's shadow, so a read of LO followed by a read of HI returns
one consistent 64-bit value whatever increments come between them. The shadows
are clk_axi registers, reset to 0 by rst_axi_n, and are not changed by writes. A
write of a LO or HI register loads that half of the counter.

8.4 Writes to clk registers
---------------------------

A write of WRITE_OFFSET or of a counter half lands in exactly one clk cycle,
between its acceptance and its response. In that cycle it takes precedence over
an update by the allocator of the same register, whose update in that cycle is
lost. Bytes of the register without a strobe keep the value from before the
lost update. For a counter each half is its own register, so the other half
still takes the increment, including its carry. A read returns the value of the
register before the update of the clk cycle in which it samples.

8.5 Committed offsets
---------------------

Each written primitive has an end offset, which is the value {ww, wo} that its
allocation gave WRITE_OFFSET (section 9.2). Its last request is the request that
holds its last byte. When the credit of a primitive's last request returns,
COMMITTED of its stream takes the primitive's end offset, or the latest end
offset where that request is the last request of several primitives, no later than the third
clk rising edge after the edge at which the l2_credit pulse is high. Because
credits return in request order (section 6.2), every byte that this and every
earlier written primitive of the stream placed in memory is then visible. A
primitive that overflows does not change COMMITTED.

A WRITE_OFFSET write loads COMMITTED with the value that WRITE_OFFSET takes in
the cycle in which it lands, and cancels the update of every primitive of the
stream that was allocated up to and including that cycle. The credit returns of
those primitives leave COMMITTED unchanged, also when they come after further
WRITE_OFFSET writes, and a write that lands between a credit pulse and the
update that it would cause wins. Software may therefore write WRITE_OFFSET at
any time, and COMMITTED then counts only data placed after the write.

COMMITTED reads 0 after rst_n, together with WRITE_OFFSET. rst_axi_n alone
leaves COMMITTED unchanged, and primitives allocated before it still move
COMMITTED when their credits return.
Through a power cycle COMMITTED keeps its value. The drain before power-down
waits for every credit, so COMMITTED equals WRITE_OFFSET while VDD_SO is off.

9. Allocation and release
=========================

9.1 Release
-----------

The unit releases tags in tag order. The head tag is released once a completion
record covering it has been accepted and, if it carries data, once the last beat
of its primitive has been accepted. The completion record and the primitive's
data may arrive in either order. A tag without data is released without an
allocation, a counter change or an L2 write. A tag with data is allocated in the
stream given on its first beat, then written or overflowed, and its lines are
returned.

9.2 Allocation rule
-------------------

Let stream s have size S, write offset {ww, wo} and read offset {rw, ro}, where
ww and rw are the wrap bits, and let the primitive hold B bytes. The allocator
applies this rule in one core cycle, with free computed as a signed number::

    valid = (S != 0) and (wo < S) and (ro < S)
    free  = S - (wo - ro)   if ww == rw
          = ro - wo         if ww != rw
    fits  = valid and (free >= B)

    if fits:
        new = wo + B
        {ww, wo} = {not ww, new - S}   if new >= S
                 = {ww, new}           otherwise

    NEEDED  += vertices
    WRITTEN += vertices                if fits

Equal offsets with equal wrap bits mean an empty ring, and equal offsets with
different wrap bits mean a full one. A ring never takes data over bytes that the
consumer has not read, and a ring whose offsets and wrap bits are all zero is
empty. Software keeps the offsets consistent, so that wo >= ro when the wrap
bits are equal and wo <= ro when they differ. Other values are taken by the
rule as they stand.

9.3 Overflow
------------

A primitive that does not fit overflows. It is written to no stream, its lines
are returned without an L2 write, NEEDED advances by its vertex count and
WRITTEN does not. A primitive overflows in each of these cases:

- SIZE is 0, which includes a stream that was never configured and one whose
  configuration was reset by rst_axi_n alone.
- The write offset is not below SIZE.
- The read offset is not below SIZE.
- The free space is less than B bytes.

9.4 Placement
-------------

Byte p of a written primitive, counted from 0, goes to byte address

::

    (BASE + ((wo + p) mod S)) mod 2^48

where wo is the write offset before the allocation. A primitive that passes the
end of the ring continues at BASE. Each primitive uses BASE, SIZE and both
offsets as they stand in the core cycle of its allocation. A later register
write, or rst_axi_n, does not move a primitive that has already been allocated.

9.5 Latency
-----------

A completion record reaches an empty reorder head when every earlier tag has
been released and the record's first tag is the head. Count the cycle in which
the record is accepted as cycle 1. l2_req_valid is high in cycle 8 at the
latest, with a request that carries the first bytes of the head primitive, when
all of these hold:

- The unit is in operation with memory BIST idle.
- The writer holds no open line and no request waiting.
- At least one credit is available.
- The head tag carries data that fits its stream.
- The last beat of the head primitive was accepted before cycle 1.
- Every line of every earlier primitive has been returned on cmp_line_free.

The bound holds also when the record covers further primitives, which follow the
head primitive into the release pipeline and may fall into the same open line.

10. Power handshake
===================

The power handshake with the chip's power controller uses the ports below. The
sequence of the handshake is given in the Antshrike-SO Specification,
section 4.3.

=========  ===  =====  ================================================================
Port       Dir  Width  Function
=========  ===  =====  ================================================================
pwr_req    in   1      Power-down request, asynchronous, held high until pwr_ack rises
                       and low again once VDD_SO is stable
pwr_ack    out  1      Acknowledge, high while VDD_SO may be absent
=========  ===  =====  ================================================================

The ports of the other interfaces behave as follows in each step of the
handshake. Operation is the state in which pwr_req and pwr_ack are both low. In
the table, edge n is the n-th clk rising edge after pwr_req rises.

=============================  =======  =======  ================  ================  ==============================
Step                           pwr_req  pwr_ack  emit_ready,       l2_req_valid      l2_credit
                                                 cmp_ready
=============================  =======  =======  ================  ================  ==============================
Operation                      0        0        By flow           By work           Counted
Request seen, drain            1        0        0 from edge 4,    Until every open  Counted
                                                 or from edge 5    line is sent
Clamps enabled, clock stopped  1        0        0                 0                 Ignored
Off                            1        1        0                 0                 Ignored
Restore                        0        1        0                 0                 Ignored, except at the edge
                                                                                     at which pwr_ack falls and the
                                                                                     edge before it. No credit is
                                                                                     outstanding
Operation again                0        0        High no earlier   By work           Counted from 16
                                                 than the cycle
                                                 after pwr_ack
                                                 falls
=============================  =======  =======  ================  ================  ==============================

pwr_req passes a two-flop synchronizer without reset. The controller sees the
request after edge 2 and leaves operation at edge 3, and emit_ready and
cmp_ready, which are registers, fall at edge 4. When edge 1 comes too close to
the rise of pwr_req to sample it, each of these steps comes one edge later. A
beat or record can therefore still be accepted at edge 4. The front end sends
nothing while pwr_req is high, so no transfer is lost. After the restore,
emit_ready and cmp_ready rise at the clk rising edge after the one at which
pwr_ack falls.

cmp_tag_free and cmp_line_free do not pulse from the request to the end of the
restore, because the front end already holds every tag and line. pwr_ack falls
within 24 clk cycles after pwr_req falls. The AXI4-Lite port and the registers
work in every step. While VDD_SO is off, every output driven from the SO domain
is held at its clamp value, and the offsets, counters and configuration keep
their values. After the restore, tags start again from 0.

11. Resets
==========

11.1 rst_n alone
----------------

rst_n passes a two-flop synchronizer on clk that has no reset, so both its
fall and its rise reach the registers late. Count the first clk rising edge
after rst_n falls as edge 1. The synchronized reset closes the AXI4-Lite port
first. axi_awready, axi_wready and axi_arready fall at the next clk_axi rising
edge after edge 2, which is edge 3 or edge 4. The clk registers take a copy of
the synchronized reset that is two clk cycles later, and enter reset at edge 5.
The clamps are enabled and pwr_ack rises at that edge. When edge 1 comes too
close to the fall to sample it, each of these comes one edge later.

The release follows the same order. Counting the first clk rising edge after
rst_n rises as edge 1, the ready outputs rise at edge 3 or edge 4 and the clk
registers leave reset at edge 5, or each one edge later. The port therefore
reopens at least one clk cycle before the clk registers leave reset, and a
transfer that it accepts then is written after they have left it.

rst_n must stay low for at least six clk cycles. Until edge 5, or edge 6, the
SO domain runs and its outputs can still present a request or pulse a tag or
line. Six cycles put the outputs at rest before the L2 link and the front end,
which rst_n also resets, leave reset. Both flops of the pwr_req synchronizer,
which has no reset either, then hold pwr_req's level when the reset ends, and
the controller stays in the off state until the synchronized pwr_req is low.

When it takes effect, rst_n resets WRITE_OFFSET, COMMITTED, WRITTEN and NEEDED
of every stream to 0 and puts the power controller into the off state of section 10,
with the clamps enabled, the SO clock stopped and pwr_ack high. Every primitive
in flight, every open line and every queued request is dropped, and the SO
registers are reset in the restore that follows. rst_n is also the reset of the
L2 link and of the front end, so credits and tags restart together on both
sides.

The clk_axi registers keep their values. The AXI4-Lite slave accepts no
transfer while the clk registers are in reset. A write of a clk register that
was accepted up to the edge at which the ready outputs fall lands before the
reset or at its first edge, and the register holds its reset value afterwards
in both cases. A read of a clk register accepted then returns either the value
before the reset or the reset value. When rst_n has risen and pwr_req is low,
the controller runs the restore and pwr_ack falls within 24 clk cycles after
rst_n rises, or after pwr_req falls where that comes later. emit_ready and
cmp_ready rise after that, and the first beat or record offered then is
accepted.

11.2 rst_axi_n alone
--------------------

rst_axi_n passes a two-flop synchronizer on clk_axi that has no reset. It takes
effect at the third clk_axi rising edge after it falls, or at the fourth when
the first edge comes too close to the fall to sample it, and the clk_axi
registers leave reset at the third or fourth clk_axi rising edge after it
rises. The synchronized reset gates the ready outputs at once, so they are low
from the second edge on and no transfer is accepted at the edge at which the
slave enters reset. rst_axi_n must stay low for at least four clk_axi cycles,
so that the slave has entered reset, with axi_bvalid and axi_rvalid low, before
the AXI4-Lite master leaves reset. It resets BASE, SIZE and READ_OFFSET
of every stream, the counter shadows and the AXI4-Lite slave. A transfer in
flight when it falls may or may not take effect, and its response is not given.
rst_axi_n is also the reset of the AXI4-Lite master.

The SO domain keeps running. Primitives allocated before the reset are written
where they were placed. Every later primitive overflows until software
configures the stream again, because SIZE is 0. WRITE_OFFSET, COMMITTED, the
counters and the power controller keep their state, and
primitives allocated before the reset move COMMITTED when their credits return.
The ready outputs rise at the clk_axi rising edge at which the clk_axi registers
leave reset, so the first transfer is accepted at the next clk_axi rising edge.

11.3 Rest values
----------------

The outputs take the values below while each reset is in effect and while
VDD_SO is off. Under rst_n the AXI4-Lite ready outputs take their value from
edge 3 or edge 4 of section 11.1 and the other outputs from edge 5. A dash
means that the reset does not affect the output.

=========================================  ===========  =============  ===============
Output                                     rst_n        rst_axi_n      VDD_SO off
=========================================  ===========  =============  ===============
emit_ready, cmp_ready                      0            \-             0
cmp_tag_free, cmp_line_free                0            \-             0
All ``l2_req_*`` outputs                   0            \-             0
axi_awready, axi_wready, axi_arready       0            0              \-
axi_bvalid, axi_rvalid                     \-           0              \-
axi_bresp, axi_rresp                       \-           OKAY           \-
pwr_ack                                    1            \-             1
mbist_done, mbist_fail                     0            \-             0
scan_out[19:0]                             0            \-             0
=========================================  ===========  =============  ===============

A write or read response that was due when rst_n fell is still given. The
control outputs, which are every valid, ready and pulse output, pwr_ack and the
BIST flags, are never unknown once a reset has taken effect, also while VDD_SO
is off or being restored.

12. Test ports
==============

The test ports are listed below. In functional operation scan_en, test_mode and
mbist_en are low.

==========  ===  =====  ====================================================================
Port        Dir  Width  Function
==========  ===  =====  ====================================================================
scan_en     in   1      Scan shift enable, drives every clock gate's test enable
test_mode   in   1      Forces the clamps open and the reset synchronizers released
scan_in     in   24     Scan chain inputs
scan_out    out  24     Scan chain outputs, chains 0 to 19 through an AND clamp
mbist_en    in   1      Asynchronous, held high to run memory BIST
mbist_done  out  1      BIST finished, high while mbist_en stays high
mbist_fail  out  1      BIST found a mismatch, valid while mbist_done is high
==========  ===  =====  ====================================================================

scan_out carries no meaning in functional operation. The chains are assigned in
the Antshrike-SO Specification, section 6.

mbist_en passes a two-flop synchronizer without reset. BIST tests the ten
macros at the same time with two passes of March C-, one on a solid background
and one on a checkerboard (Antshrike-SO Specification, section 6). Counting the
first clk rising edge after mbist_en rises as edge 1, BIST starts at edge 3,
emit_ready and cmp_ready are low from edge 4, and mbist_done rises at edge
2,566. Each of these comes one edge later when edge 1 is too close to the rise
of mbist_en to sample it. mbist_fail rises with mbist_done if any word of any of
the ten macros read back a wrong value. emit_ready and cmp_ready rise again at
the edge after mbist_done rises. mbist_done and mbist_fail stay high until
mbist_en falls, and fall at the third clk rising edge after it falls, or at the
fourth. If mbist_en falls at least four clk cycles before mbist_done would rise,
BIST stops and mbist_done stays low, and mbist_fail has no meaning until the
next run ends. emit_ready and cmp_ready then rise at the fourth clk rising edge
after mbist_en falls, or at the fifth when the first edge comes too close to the
fall. A later fall can let the run end first, and mbist_done then rises and
falls as above. BIST overwrites the staging and metadata macros, which hold no
live data under the rules of section 5. Tags, lines, credits, offsets and counters
are unchanged by it.

13. Requests that meet
======================

The table below gives the outcome wherever two requests can meet on one
register, tag, line, byte or resource. Where the outcome is stated as free, no
test may depend on the order.

=================================================  ======================================================
Requests                                           Outcome
=================================================  ======================================================
AXI write of WRITE_OFFSET and an allocator update  The AXI write wins and the update is lost (8.4). The
of the same stream in one clk cycle                primitive is still written where it was placed, and
                                                   the next primitive starts at the written offset
AXI write of a counter half and an increment of    The written half takes the AXI bytes, the other half
that counter in one clk cycle                      takes the incremented value (8.4)
AXI read of a counter, WRITE_OFFSET or COMMITTED   The read returns the value before that cycle's
and its update in one clk cycle                    update
AXI write of WRITE_OFFSET and the credit return    The write loads COMMITTED, and the update of the
of a primitive of the same stream, or the update   primitive is cancelled (8.5)
that the return causes, in one clk cycle
Read of a LO half, increments, then the HI half    HI returns the shadow captured by the LO read (8.3)
AXI read and write accepted in one cycle           The write is served first and the read returns the
                                                   written value (7.3)
Two AXI writes, or two AXI reads                   One at a time, in the order of acceptance (7.2)
AXI write of BASE, SIZE or READ_OFFSET and an      The primitive uses the values before the write, and
allocation in the cycle in which the write lands   later primitives use the new ones (9.4)
Completion record and metadata of one tag          Either order. The tag is released when both have
                                                   happened (9.1)
Records and bursts of different tags               Any order. Release is in tag order
Tag release and reuse of that tag                  Reuse from the cycle after cmp_tag_free
Line return and reuse of that line                 Reuse from the cycle after cmp_line_free
Tag pulses, line pulses and L2 requests            Their order relative to each other is free
Credit return and a request in one cycle           Both are counted (6.2)
Open lines of several streams ready in one cycle   Sent one per cycle in a free order (6.3), except
                                                   that aged lines go first, lowest stream first
An aged line and new data of its stream in one     The data are merged and the line is not sent in
cycle                                              that cycle (6.3)
Two primitives of one stream writing one byte      Enabled in two requests, in release order (6.3)
Primitives of two streams writing one byte         Order and final value not specified (6.3)
pwr_req falling before pwr_ack rises               The unit completes the power-down and then restores,
                                                   and pwr_ack falls within 24 clk cycles after it rises
rst_n and rst_axi_n together                       Each acts as when alone
=================================================  ======================================================
