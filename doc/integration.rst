==============================
Antshrike-SO Integration Notes
==============================

1. Block
========

Antshrike-SO is the stream-output unit of the geometry front end, and the chip
contains four of them. Each shader engine integrates the block with the front
end and shader export on its west edge, the L2 link on its east edge, and the
AXI4-Lite register bus, the chip's power controller and the test controller on
its south edge. The block is hardened as one flat level with two supplies and a
common ground. VDD_SO feeds the data path and is switched by the board
regulator. VDD_AO stays on and feeds the registers that the driver expects to
keep, the power controller and the clamps.

The outline is a rectangle of 120.204 x 144.180 um with a 30 x 30 um keep-out at
its north-east corner, which is left for the shader engine's thermal and process
monitor. The ports and registers are specified in the Antshrike-SO Interface
Specification, and the design in the Antshrike-SO Specification.

2. Hand-off views
=================

2.1 Views
---------

``make handoff`` writes the views into build/handoff/ from the signed-off
layout, which is the layout after the ECO, and from sign-off's extraction of it.
``make handoff-check`` reads every view back in fresh sessions of the open tools
and compares the timing models with flat timing of the netlist. The abstract
and the six timing models are also kept in the repository in handoff/views/,
and the header of each names the commit of the layout that it was made from.
Every view but the SDC serves both speed grades (section 11). The views and
their sources are listed below.

==========  ==============================================  ==============================================
View        Files                                           Made from
==========  ==============================================  ==============================================
GDS         antshrike_so.gds                                Signed-off layout merged with the kit's
                                                            standard-cell layouts, with supply pins added
LEF         antshrike_so.lef                                Routed database, with the keep-out opened and
                                                            the supply pins added under the bumps
Liberty     antshrike_so_on_{slow,typical,fast}.lib,        Routed netlist, the SPEF of the corner and the
            antshrike_so_so_off_{slow,typical,fast}.lib     func or so_off constraints
UPF         antshrike_so.upf                                The block's power intent and the supplies of
                                                            the routed cells
Netlist     antshrike_so.v, antshrike_so.pg.v               Routed database, without and with supplies
SPEF        antshrike_so.{slow,typical,fast}.spef           Sign-off's extraction of the signed-off layout
SDC         antshrike_so.{func,so_off,shift}.sdc,           The block's constraints of each mode at each
            antshrike_so_1000.{func,so_off,shift}.sdc       speed grade, read on the layout
==========  ==============================================  ==============================================

The corners of the timing views are the kit's, as the following table shows.

=========  =======  =======  ===========
Corner     Process  Supply   Temperature
=========  =======  =======  ===========
slow       SS       0.63 V   100 C
typical    TT       0.70 V   25 C
fast       FF       0.77 V   0 C
=========  =======  =======  ===========

2.2 Layout and abstract
-----------------------

The GDS is the signed-off layout with the supply pins of the abstract added as
pin shapes and labels on the kit's M9 pin and label layers. The shapes that the
DEF reader writes for floorplan regions and placement blockages lie on layers
that the kit's layer map does not name and carry no mask data, and are left
out. The kit has no layout for the register files, so the ten macros are empty
cells named fakeregfile_128x64 and fakeregfile_64x64.

The LEF abstract is a CLASS BLOCK macro of the full outline. Signal pins lie on
M4 to M7, each on its own edge. The supply pins VDD_SO, VDD_AO and VSS are the
pieces of the M9 straps of each net that lie under the pads of its bumps
(section 8.3). Obstructions over the block's own shapes stand on every layer
from M1 to M9 outside the keep-out, and no pin or obstruction lies in the
keep-out on any layer.

2.3 Timing models
-----------------

Each Liberty file models the block as one cell, antshrike_so, in one power state
at one corner. The on models take the case analysis of func, with both rails on
and scan_en and test_mode low. The so_off models take that of so_off, in which
every arc of the VDD_SO cells is cut. Each model carries pg_pin groups for
VDD_SO, VDD_AO and VSS, a voltage map, and related_power_pin and
related_ground_pin on every pin. The inputs read only in the switched domain
(the ``emit_*`` and ``cmp_*`` inputs, l2_credit, mbist_en and the scan inputs of
chains 0 to 19) relate to VDD_SO. Every other pin relates to VDD_AO, every
output included, because every output leaves an always-on register or clamp.

In the so_off models the VDD_SO inputs have no arcs, and the clamped outputs
carry their rest value as a constant function, as the Antshrike-SO Interface
Specification, section 11.3, gives it. pwr_ack rests at 1 in an always-on
register and keeps its clock arc. axi_bresp[0] and axi_rresp[0] are constant 0
in both states.

The models hold timing and leakage, the leakage split by supply, and no
switching power. Their arcs already include the on-chip variation derates of
the block's constraints, so a chip-level derate on these arcs counts the
variation twice. Early times stand in the timing groups that carry an sdf_cond,
and a reader that takes the two groups as parallel arcs uses the early ones for
hold and the late ones for setup. The leakage of each model is printed by
``make handoff``.

2.4 Netlists, parasitics and constraints
----------------------------------------

Both netlists are written from the routed database with the scan chains, the
clamps and every buffer of the layout, and without tap and fill cells. The
netlist with supplies has the ports VDD_SO, VDD_AO and VSS and connects the
supply pins of every cell as the layout does. Instance names are flat and keep
the path of their domain, so every cell name starts with u_core or u_ao.

The three SPEF files are sign-off's extraction at the SS, TT and FF corners.
The SDC files are the block's constraints of each mode at each speed grade,
written after they were read on the layout with its clock trees built. Their port delays count from a
register clock pin at the mean clock arrival, and the so_off file holds the
outputs of the two clamp-enable registers at their clamping values. They time
the block's own netlist with its SPEF, and because they name pins inside the
block they do not apply to the timing models.

3. Clocks
=========

The block takes clk at 937.5 MHz and clk_axi at 468.75 MHz, or clk at 1000 MHz
and clk_axi at 500 MHz in the faster speed grade (section 11). Both enter on the
south edge, where the roots of the block's clock trees sit. The constraints set
the clk period to 1,066.65 ps, the period of 937.5 MHz rounded down, so that
clk_axi at twice the period stays within 2,133.3 ps.

clk_axi is divided by two from clk in the shader engine, outside the block, and
its rising edges must fall on clk rising edges at the block's ports. Which clk
edges carry them is not known to the block and does not matter to it, so the
phase is unknown and no phase signal is needed. The constraints define clk_axi
as a clock generated from the clk port with its edges aligned there, and every
transfer between the two clocks is timed as a single-cycle clk path. Skew
between the two ports is not part of the block's timing and is covered only by
the clock uncertainty of the constraints, 30 ps for setup and 8 ps for hold.

Every register uses a synchronous reset, so both clocks must run while their
resets are asserted. clk must also run through the power handshake, whose steps
the power controller takes on clk. The insertion delays of the block's trees are
part of the clock-to-output and setup arcs of the timing models.

In scan shift the test controller drives clk and clk_axi at 100 MHz with aligned
edges, with scan_en and test_mode high and both rails on. test_mode opens the
clamps and holds both synchronized resets released. The 24 chains are assigned
in the Antshrike-SO Specification, section 6. Chains 0 to 19 lie in the switched
domain and their outputs pass AND clamps, so they read 0 while VDD_SO is off.

4. Resets
=========

The block has two reset ports, and each passes a two-flop synchronizer on its
own clock. Both are asynchronous at the pins. What each reset also resets
outside the block and its minimum low time are given below.

==========  ==========  ===================  ===========================================
Reset       Clock       Minimum low time     Must also reset
==========  ==========  ===================  ===========================================
rst_n       clk         6 clk cycles         The L2 link and the front end
rst_axi_n   clk_axi     4 clk_axi cycles     The AXI4-Lite master
==========  ==========  ===================  ===========================================

rst_n is the chip reset. It closes the AXI4-Lite port, resets WRITE_OFFSET,
COMMITTED, WRITTEN and NEEDED of every stream, and puts the power controller
into its powered-down state with the clamps enabled and pwr_ack high. The
switched domain is reset in the restore that follows, once rst_n has risen and
pwr_req is low. The L2 link and the front end must be reset with it, so that the
credit count and the tag and line accounting restart together on both sides.
The block's outputs come to rest only at the fifth or sixth clk edge after the
fall, so rst_n must stay low for six clk cycles to keep them at rest when the
L2 link and the front end leave reset.
rst_n alone leaves the AXI clock registers as they were, so BASE, SIZE and
READ_OFFSET keep their values while WRITE_OFFSET restarts at 0. The driver must
therefore write consistent offsets for each stream before work resumes
(Antshrike-SO Interface Specification, section 9.2).

rst_axi_n resets the AXI4-Lite slave, BASE, SIZE, READ_OFFSET and the counter
shadows. A transfer in flight when it falls may or may not take effect and gets
no response, which is why the AXI4-Lite master must be reset with it. It must
stay low for four clk_axi cycles, so that the slave has entered reset, with
axi_bvalid and axi_rvalid low, before the master leaves reset. rst_axi_n
alone leaves the switched domain running. Primitives allocated before it are
still written where they were placed, and every later primitive overflows,
because SIZE is 0, until the driver configures the stream again.

The two resets may be asserted together, and each then acts as when alone. The
edges at which each reset takes effect and ends, and the values of the outputs
in reset, are given in the Antshrike-SO Interface Specification, section 11.

5. Power
========

5.1 Power states
----------------

The block has the power states below. Both rails have the same nominal voltage,
0.70 V, so no level shifter is needed.

=======  ======  ======  =======  ========  =========  ========  =========
State    VDD_AO  VDD_SO  pwr_ack  Clamps    UPF state  Liberty   SDC mode
=======  ======  ======  =======  ========  =========  ========  =========
On       On      On      0        Released  both_on    on        func
SO off   On      Off     1        Enabled   so_off     so_off    so_off
=======  ======  ======  =======  ========  =========  ========  =========

VDD_SO must never be on while VDD_AO is off, because the clamps and the power
controller that hold the switched domain's outputs are on VDD_AO. Removing
VDD_AO loses the configuration, offsets and counters of every stream, and the
block must then be started again as from power-up (section 5.2).

5.2 Regulator sequence
----------------------

The chip's power controller drives pwr_req, reads pwr_ack and commands the board
regulator of VDD_SO. pwr_req is asynchronous and is synchronized on clk in the
always-on domain. The power-down and restore run as follows.

1. The controller raises pwr_req once the front end is idle under the rules of
   section 6.4.
2. The block drains its work, waits for every L2 credit, enables the clamps,
   stops the switched clock and raises pwr_ack. The drain time depends on the
   work in flight and on the credit returns of the L2 side, so the block gives
   no bound for it.
3. The regulator may remove VDD_SO only while pwr_req and pwr_ack are both high.
4. Once VDD_SO is back and stable, the controller lowers pwr_req.
5. pwr_ack falls within 24 clk cycles. emit_ready and cmp_ready rise at the clk
   edge after that, and the front end sends again from tag 0.

pwr_req must be high whenever VDD_SO is not stable. This includes the time while
VDD_SO is off, the whole of rst_n and the time after rst_n until VDD_SO is
stable. The block leaves its powered-down state only on a low pwr_req, so a low
request while the supply is still ramping would restore an unpowered domain. At
power-up VDD_AO therefore comes up first, and both resets are applied with both
clocks running and pwr_req high. VDD_SO may come up during or after the resets,
and pwr_req falls once it is stable.

A pwr_req that falls before pwr_ack has risen breaks the handshake. The block
then completes the power-down and restores at once, and VDD_SO must stay on.
Where several instances share one regulator, VDD_SO may be removed only while
every instance on it holds pwr_ack high. The behaviour of the other ports in
each step is given in the Antshrike-SO Interface Specification, section 10, and
the sequence inside the block in the Antshrike-SO Specification, section 4.3.

5.3 Power intent
----------------

The hand-off UPF describes the flat netlist. It has the supply ports and nets
VDD_AO, VDD_SO and VSS and two domains. PD_AO is the top scope, supplied by
VDD_AO and VSS. PD_SO, supplied by VDD_SO and VSS, lists every cell of the
netlist on VDD_SO. The power-state table pst_antshrike_so holds the two states
both_on and so_off. set_port_attributes marks the inputs that only the switched
domain reads with the receiver supply of PD_SO. The UPF in the repository's upf/
folder describes the same intent on the RTL's hierarchy, with u_core as PD_SO,
and is not the one to use with the netlists.

Isolation is the RTL's own clamps. Every signal that leaves VDD_SO passes one
AND gate, which rests at 0, or one OR gate, which rests at 1, on VDD_AO. The
clamps are enabled by two always-on registers, iso_en_south and iso_en_east,
after the drain and before pwr_ack rises. The UPF describes them with one
set_isolation strategy for each clamp value and enable net, at the parent
location on the supply of PD_AO, and names each clamp with -instance together
with the PD_SO pin that it isolates. It asks no tool to insert isolation cells.
The inputs into PD_SO carry no isolation in the block, and the front end sends
nothing on them while VDD_SO may be off.

The block has no retention, since the state that must persist is on VDD_AO, and
no power switch, since the board regulator switches VDD_SO. The level-shifter
strategy states that no level shifter is needed.

6. Front end
============

6.1 Shared accounting
---------------------

The front end and the unit share the accounting of tags and staging lines, and
neither side can recover it alone. A breach of any rule in this section is a
protocol error, and the behaviour that follows is not specified. The rules are
stated exactly in the Antshrike-SO Interface Specification, section 5, and the
ports in sections 3 and 4.

Tags are 7 bits wide and take the values 0 to 79, numbered modulo 80. The front
end's tag counter must therefore wrap from 79 to 0, not at 128, and a record's
tag range also wraps past 79. The unit has 128 staging lines of 64 bytes, and a
primitive of B bytes, 4 to 1,024, takes ceil(B / 64) lines, at most 16. Both
sides start with tag 0 as the next tag, every tag free and all 128 lines free,
after rst_n and after every power cycle.

6.2 Reservation
---------------

Each launched primitive takes the next tag in API order. The front end launches
a wave only while it holds free tags for the wave's largest primitive count and
free lines for that count times the most lines that one of its primitives can
take. Both figures follow from the shader's declared output.

A wave whose figures exceed 80 tags or 128 lines is reserved in batches, in API
order (Antshrike-SO Interface Specification, section 5, rule 3). Each batch
takes the tags and lines that are free when it is reserved, up to what the rest
of the wave can still need, and at least one tag and the lines of one primitive.
Only primitives whose tags are reserved are exported. A batch ends when its tags
are used, when its remaining lines are fewer than one primitive can take, or
when the wave has exported its last primitive. Each batch is completed by a
record of its own, in which its unused tags carry no data, and the next batch is
reserved after that record has been sent. No later wave is launched before the
last batch of an earlier wave has been reserved.

When the record of a wave or batch has been sent, the front end returns the
unused part of its reservation to its own pool. It takes back a tag on each
cmp_tag_free pulse and a line on each cmp_line_free pulse, and may reuse either
from the cycle after the pulse.

6.3 Sending
-----------

Beats are sent only for the tags that carry data. The beats of one primitive
form one burst that ends with emit_last, bursts of different primitives are
never interleaved, and every ``emit_*`` input stays unchanged while emit_valid
is high and emit_ready is low. Every beat of a wave or batch must be accepted
before its record is presented, so the record comes in the cycle after the last
beat's transfer at the earliest. No two records in flight may cover the same
tag.

6.4 Power and memory BIST
-------------------------

pwr_req is raised only when the front end holds every tag and every line and
has nothing left to send, and nothing is sent on the emit or completion port
while pwr_req or pwr_ack is high. The front end resets its tag counter to 0 when
it lowers pwr_req at the end of a power cycle, as the unit does. pwr_req also
stays high whenever VDD_SO is not stable (section 5.2).

mbist_en is raised only under the same condition as pwr_req and while pwr_req
and pwr_ack are low, and nothing is sent while mbist_en or mbist_done is high.
Memory BIST runs with both rails on, and its timing at the ports is given in the
Antshrike-SO Interface Specification, section 12.

7. L2 link and driver
=====================

7.1 L2 link
-----------

The unit writes 64-byte requests with byte enables on a credit link that has no
ready, so the L2 side must take every request that the credits allow. The unit
sends at most one request per cycle, requests may follow each other in
consecutive cycles, and every request takes one credit from a pool of 16. The
credit counter starts at 16 after rst_n and at the end of every restore, and no
credit is outstanding while VDD_SO is off, because the drain waits for all of
them.

The L2 side must return exactly one credit on l2_credit for each request and
never more than it has taken. It must return the credits in the order of the
requests, each once the write of its request is visible to every reader of
memory. The committed offsets rest on this rule.

The unit writes 32 bytes per core cycle, the full rate, with every l2_credit
pulse at the 29th clk rising edge after the edge at which its request is
presented, or earlier. Both edges are those at which the signal is high. A pulse
L edges after its request gives 1,024 / (L + 3) bytes per cycle. The link and
its order of writes are specified in the Antshrike-SO Interface Specification,
section 6.

7.2 Committed offsets
---------------------

WRITE_OFFSET, WRITTEN and NEEDED advance when a primitive is allocated, before
its data have reached L2, so the driver must not take them as a sign that the
data are in memory. Each stream has a read-only COMMITTED register instead, in
the format of WRITE_OFFSET. COMMITTED marks the end of the stream's data that
are in memory. When the credit of the request that holds a primitive's last
byte returns, COMMITTED takes the offset at which that primitive ends, no later
than the third clk rising edge after the credit pulse. Because credits return
in request order, every byte of that primitive and of every earlier written
primitive of the stream is then visible. An overflowed primitive does not move
it.

The driver reads COMMITTED whenever it needs to know how far a stream's data
are in memory, for example before a consumer reads the ring. The data up to
COMMITTED are in memory, and those between COMMITTED and WRITE_OFFSET are still
on their way. COMMITTED equals WRITE_OFFSET once every allocated primitive of
the stream has been sent and its credits have returned, which is always the
case while VDD_SO is off, and it keeps its value through a power cycle. rst_n
sets it to 0 together with WRITE_OFFSET, and rst_axi_n leaves it unchanged.

A write of WRITE_OFFSET also loads COMMITTED with the written offset and cancels
the pending updates of every primitive of the stream allocated up to that
cycle. Their credit returns then leave COMMITTED unchanged, and COMMITTED counts
only data placed after the write. A driver that still needs to know when the
earlier data are in memory must therefore wait until COMMITTED has reached
WRITE_OFFSET before writing it. The register and its cases are specified in the
Antshrike-SO Interface Specification, section 8.5.

8. Floorplan and supplies
=========================

8.1 Outline and pins
--------------------

The die of the block is 120.204 x 144.180 um, with its origin at the south-west
corner, and the LEF gives this full rectangle as its size. Pins lie on three
edges, as the Antshrike-SO Interface Specification, section 1, assigns them.
The emit and completion ports are on the west edge, with cmp_ready and the two
return pulses at its south end. The L2 link is on the east edge below the
keep-out. The AXI4-Lite port, the power handshake, both clocks, both resets and
the test ports are on the south edge. Pins on the west and east edges use M4
and M6, and pins on the south edge M5 and M7. The north edge and the east edge
beside the keep-out carry no pins. Inside the block signals use M1 to M7, and M8
and M9 carry only the power grid.

8.2 Keep-out and monitor
------------------------

The keep-out is the 30 x 30 um square at the north-east corner of the die, from
x = 90.204 um and y = 114.180 um to the corner. The block has nothing in it on
any layer, in the GDS and in the LEF. The block's power straps end 1.0 um short
of it on M8 and M9 and 0.2 um short on the layers below. Other shapes of the
block may reach its edge, so the monitor must keep the spacing of each layer
from the edge, and the chip's design-rule check covers the pair.

The kit's technology LEF has no OVERLAP layer, so the abstract cannot describe
the notched outline, and its size is the full rectangle. The monitor is placed
in the keep-out as a separate instance that overlaps the block's box, and the
integrator's placement and checks must allow that overlap. The block has no
connection to the monitor and no feedthrough for it, so the monitor's signals
and supplies come in across the north and east edges of the die.

8.3 Power grid and bumps
------------------------

VSS forms one grid over the whole block. VDD_SO has its own grid over the
switched region, and VDD_AO its own grid inside the L-shaped always-on region
along the south edge and along the east edge below the keep-out. No always-on
strap crosses the switched region. M8 carries horizontal and M9 vertical
straps, 2.0 um wide in pairs 1.0 um apart on a 6.0 um pitch. The grid is given
in full in the Antshrike-SO Specification, section 7.5.

The block is fed only through its bumps, which sit on a 50 um grid with 16 um
pads. The south row alternates VSS and VDD_AO to feed the always-on region, and
the rows above alternate VSS and VDD_SO. The nets of the bumps are given below,
at their centres from the die's origin.

============  ============  ============  ================
Row           x = 10.1 um   x = 60.1 um   x = 110.1 um
============  ============  ============  ================
y = 119.02    VSS           VDD_SO        None (keep-out)
y = 69.02     VDD_SO        VSS           VDD_SO
y = 19.02     VSS           VDD_AO        VSS
============  ============  ============  ================

Each bump feeds its net at every crossing of an M9 and an M8 strap of that net
under its pad. The supply pins of the abstract are the M9 strap pieces under the
pads, and the chip's bump structure must contact each of them over the pad's
whole width, which the block's IR figures assume. The VDD_SO bump at x =
110.1 um lies over the always-on strip and reaches only the west edge of one
VDD_SO strap, so its pin shape is a narrow strip along the pad's west edge. The
south row's centres lie over the always-on bar, and its pads reach 6.5 um above
the bar's top edge.

8.4 Static IR drop
------------------

The requirement limits static IR drop to 3% on each rail at 1.25 times the power
of the full-rate workload, which runs four streams with one emit beat and one
release per cycle. Static drop is linear in the load current, so the limit is
2.4% at the workload's own power, which is 16.8 mV of the 0.70 V supply.
Sign-off judges VDD_SO, VDD_AO and VSS against 2.4% at that power, with each
register file at the specification's 2.0 mW (128x64) or 1.2 mW (64x64).

In a hierarchy the IR-drop limit is divided between the levels, since their
drops add. The block is one level and takes the 2.4% as its own share, measured
from its bump pads to the supply pins of its cells. The drop in the package and
in the chip's supply network up to the bumps is not part of it, and the
integrator budgets it in addition. The figures of the signed-off layout are
reported by ``make signoff`` and recorded by run in the Antshrike-SO
Specification, section 12.

9. Port budgets
===============

The block was closed against the port budgets of the Antshrike-SO
Specification, section 11, which are the same at both speed grades. Each budget
counts from the mean clock arrival at the block's registers, and the time left
inside the block is the period less the budget and the 30 ps setup
uncertainty, as the following table shows for each grade.

======================================  =========  ========  ==============  ==============
Path                                    Clock      Budget    Left at         Left at
                                                             937.5 MHz       1000 MHz
======================================  =========  ========  ==============  ==============
``emit_*`` inputs, emit_ready           clk        400 ps    636.7 ps        570.0 ps
``cmp_*`` inputs, cmp_ready, returns    clk        500 ps    536.7 ps        470.0 ps
l2_credit                               clk        450 ps    586.7 ps        520.0 ps
``l2_req_*`` outputs                    clk        550 ps    486.7 ps        420.0 ps
``axi_*`` inputs and outputs            clk_axi    960 ps    1,143.3 ps      1,010.0 ps
======================================  =========  ========  ==============  ==============

The budgets are maximum delays outside the block, and the minimum delays are
0 ps both ways. Every input is taken as driven by a BUFx2_ASAP7_75t_R and every
output as loaded with 10 fF. In every mode the scan inputs and outputs take
400 ps each way on the clock of their chain, and scan_en and test_mode take
400 ps as inputs on clk. pwr_req, rst_n, rst_axi_n and mbist_en are asynchronous
inputs, and pwr_ack, mbist_done and mbist_fail are read through synchronizers
outside the block. The block bounds the path between each of these pins and its
register to 1,000 ps and checks no hold on it.

10. Limits of the models
========================

The views have the following limits, which the integrator must allow for.

- The register files have a typical view only (TT, 0.70 V, 25 C). The
  constraints derate their delays by 1.67 late and 0.65 early in every corner
  (Antshrike-SO Specification, section 11). Every timing figure through them,
  in the block's sign-off and in the models, is an estimate.
- The register files' power is the specification's fixed figure, 18.4 mW for
  the ten, and the models' leakage leaves them out. The kit's register-file
  Liberty holds one placeholder clock energy for both sizes, 1.345 pJ on each
  edge of each clock pin, or 5.04 mW a macro at 937.5 MHz. A chip power estimate
  that reads it counts the ten at 50.4 mW instead of 18.4 mW.
- The timing-model writer leaves out path exceptions that use -to or -through,
  among them the bounds on the asynchronous outputs. The arcs at the seven
  asynchronous ports are ordinary setup and clock-to-output arcs, which count
  from the clock pin and hold the insertion delay of the clock tree, so a
  bound that ignores clock latency, as the block's own do (section 9), cannot
  be expressed at the model's pins. A chip-level bound on these pins must count
  the latency at the block's clock pins for the same reason.
  ``make handoff-check`` compares these arcs with flat timing in which the
  bounds count the clock latency, which is what the arcs give, under the same
  band as the other ports (below). Their arcs are not moved by the hand-off,
  since they lay within 0.8 ps of flat timing at every corner and none was
  more than 0.02 ps optimistic (run handoff-models-2). With VDD_SO off,
  mbist_en has no arcs, like every input read only in the switched domain,
  and is not compared.
- The clock ports are left out of the comparison. The slack at a clock port is
  the worst of every path that its clock times inside the block, which the
  model does not hold, and the clocks' arrival is compared through the arcs
  of every other port.
- The writer also leaves the on-chip variation out of the clock-to-output arcs,
  and the hand-off scales those arcs by the constraints' early and late derates
  afterwards.
- The writer follows no arc from one output of a cell to another, such as a
  full adder's CON to SN, and its timer takes no slew from an input that case
  analysis holds constant. Its models therefore read up to 16.8 ps more setup
  slack than the layout at the completion inputs (SS) and up to 6.7 ps more at
  the L2 outputs. ``make handoff`` times the layout in the open timer, times a
  wrapper of each model under the same constraints, and moves the arcs of each
  optimistic port check by the difference, for each transition at the port.
  The move is the same at every slew and load point of a table, and it is
  exact only at the port's own conditions, which are a zero input slew, a
  zero clock slew and a 10 fF load.
- At every port but the clock ports, ``make handoff-check`` holds each model's
  slack within 2 ps above and 25 ps below flat timing of the netlist with the
  SPEF of the same corner, for setup and hold of a rising and a falling
  transition, under the constraints of each speed grade, and reports the
  largest difference for each grade, state and corner. Hold checks at
  some AXI4-Lite inputs come out pessimistic within that band (up to 20.3 ps
  at SS). The flat timing runs in another timer, on the hand-off netlist, so
  it does not share the calibration's session. Table points away from the
  port's own conditions are not compared.
- The kit's extraction rules have one RC corner, so the three SPEF files are
  identical and the corners differ only in their cells.
- No tool of the flow reads the UPF as a whole. ``make handoff-check`` checks it
  against the netlist with supplies, so that PD_SO holds exactly the cells on
  VDD_SO and every clamp named by a strategy is an AND or OR gate on VDD_AO
  that takes its enable and its switched pin. The -instance form of the
  isolation strategies may need to be rewritten for the integrator's tool.
- The LEF size is the full rectangle, keep-out included (section 8.2).
- Sign-off ran design-rule and layout-versus-schematic checks on the signed-off
  layout, not on the hand-off GDS with its added supply pins. The register
  files are empty cells in the GDS (section 2.2).

11. Speed grades
================

One layout of the block serves two speed grades, which differ only in their
clocks. The core clock of each grade is the pin rate of the chip's GDDR7
memory divided by 32, as the following table shows.

=========  ========  ===========  ===============  =========================================
Grade      Pin rate  clk period   clk_axi period   Hand-off SDC
=========  ========  ===========  ===============  =========================================
937.5 MHz  30 Gb/s   1,066.65 ps  2,133.3 ps       antshrike_so.{func,so_off,shift}.sdc
1000 MHz   32 Gb/s   1,000 ps     2,000 ps         antshrike_so_1000.{func,so_off,shift}.sdc
=========  ========  ===========  ===============  =========================================

The GDS, the LEF, the Liberty models of both power states at every corner, the
UPF, the netlists and the SPEF are one set for both grades. The models count
every arc from the clock pins and carry no clock period, so the integrator
times them under the chip's clocks of its grade. The minimum_period on clk in
each model is the block's own at that corner, and it must lie within the clk
period of the grade that the chip runs.

The SDC is written for each mode at each grade. The files of the two grades
differ only in the clk period, from which clk_axi is divided by two. The port
budgets, the clock uncertainty and the derates are the same, and the shift
files are equal, since scan shift runs at 100 MHz in both grades. The 937.5 MHz
files keep the names of release 1.0.

12. Standby power
=================

While VDD_SO is off, the block draws power only on VDD_AO. The always-on
register banks are clock-gated (Antshrike-SO Specification, section 15.2), so in
standby only the power controller, the synchronizers, the AXI4-Lite handshake
state, the gates and the clock trees up to them are clocked. The figures are for
one instance. They come from the standby check of ``make signoff`` in the
release run of release 1.2, on the ECO layout of commit 8d94fec, which the views
come from, with sign-off's extraction of each corner. The activity is that of a
standby simulated on the final netlist at each grade's clocks, as follows.

- A full-rate workload of 1,024 primitives runs first, and the block is then
  powered down through the handshake. Once pwr_ack is high, every output of the
  switched domain is unknown, and it is taken at 0 without toggles for power.
- The standby window starts at the first clk edge after pwr_ack rises and
  lasts 20,480 clk cycles, in which pwr_req stays high.
  Once every 1,024 clk_axi cycles the driver reads STATUS and, for each stream,
  COMMITTED, WRITTEN_LO and WRITTEN_HI. It writes WRITE_OFFSET of one stream
  once, and no other transfer is made.
- Every pin of the always-on cells, clock pins included, takes its toggle rate
  and its share of time at 1 from that window. Both clock trees on VDD_AO
  toggle up to the always-on registers, and the clock gates close as their
  enables give.
- The switched cells and the register files draw nothing. Their inputs count
  only as load on the always-on nets that reach them. The clock input nets are
  charged by the chip's clock drivers and are not counted.
- Leakage and internal power are the kit's Liberty figures of the corner, taken
  in the states that the window holds, and switching power uses the
  capacitance of the extracted layout.

The commits after release 1.2 that change the clock trims are not releases,
and they come with views of their own layout. Run signoff-9 measured that layout's standby in the same way: 244.8 /
258.5 uW at SS, 257.5 / 274.4 uW at TT and 341.4 / 364.0 uW at FF at 937.5 /
1000 MHz, with 38.82 uW of leakage at SS. The table below stays that of
release 1.2.

The power at each corner and grade is given in the following table, in
microwatts, with the figures of release 1.1 under the same simulated standby
(run standby-3) beside them. The corners are those of section 2.1.

=======  ==================  =======  ========  =========  =======  ===========
Corner   Core / AXI clock    Leakage  Internal  Switching  Total    Release 1.1
=======  ==================  =======  ========  =========  =======  ===========
SS       937.5 / 468.75 MHz  39.8     142.8     63.7       246.2    1,621.2
SS       1000 / 500 MHz      39.8     152.3     67.9       260.0    1,724.3
TT       937.5 / 468.75 MHz  3.9      172.8     80.9       257.6    1,963.1
TT       1000 / 500 MHz      3.9      184.3     86.3       274.5    2,093.3
FF       937.5 / 468.75 MHz  2.4      237.2     102.3      341.9    2,522.9
FF       1000 / 500 MHz      2.4      253.0     109.2      364.6    2,690.7
=======  ==================  =======  ========  =========  =======  ===========

The specification's limits are 300 uW at TT at 937.5 MHz, 320 uW at 1000 MHz
and 40 uW of leakage at SS. Every figure is within them, the leakage at SS by
0.2 uW. The figures
rest on the Liberty of the kit's cells, on the extraction of the final layout
and on a simulation without cell delays, so glitches are not counted.

The clock power grows with the clock frequency, by 1000 / 937.5 from one grade
to the other, and leakage does not depend on the grade. Leakage is highest at SS
because its Liberty is at 100 C, while the FF Liberty is at 0 C. The kit has no
fast corner at a high temperature, so the leakage of a fast die when hot is not
given here. On the release 1.1 layout, an idle state assumed rather than
simulated, with every input of a cell at 1 half of the time, gave about 6% less
power and 28% less leakage (run standby-2), because the leakage and the clock
energy of the kit's cells depend on the states that their inputs hold (run
standby-3).
