Standby power of release 1.1 in a simulated standby
===================================================

1. Run
------

`make standby-power` was run at commit d579d54 on the ECO layout of release 1.1,
whose DEF and netlist equal those of the release build byte for byte, with
sign-off's extraction of each corner (SS, TT and FF, equal to the release
build's but for their dates). For each grade it simulates the final netlist in
four states with the kit's cell models and no delays, at the grade's core
period (1066.65 ps and 1000 ps, clk_axi at twice the period). The bench
(tests/standby/so_standby_tb.sv) resets the unit, sets up the four streams,
runs a full-rate workload of 1,024 one-beat primitives, powers down through the
handshake and forces every switched input of the clamps unknown once pwr_ack is
high. The window starts a quarter period after the first clk edge after pwr_ack
rises, so that no edge falls on its ends, and lasts 20,480 clk cycles, ten
periods of 1,024 clk_axi cycles. At the start of each period the driver reads
STATUS and COMMITTED, WRITTEN_LO and WRITTEN_HI of every stream, and halfway
through the fifth it writes WRITE_OFFSET of stream 1 once. Each read is compared with the
bench's model, and the written value is read back in COMMITTED by the later
polls and in WRITE_OFFSET after the window.

The bench dumps the whole netlist from the window's start and prints the
window's start and end. tests/standby/standby_window.py checks that the dump
begins there and reaches past the end, counts the clock edges in it and copies
the window, with times counted from its start. Three openroad sessions, one a
corner, read the layout, the so_off constraints at the grade's period, the SPEF
and the window, and sum the power of the 10,946 always-on cells that have
Liberty views.

The power engine takes the activity of every pin in a clock network from the
clock's definition, whatever the dump holds. With the clocks kept, 1,640 of the
44,160 always-on pins were valued that way. The sessions therefore remove both
clocks once the dump has been read, after which every pin takes its activity
from the dump. On this layout the power was the same either way (1,549.12 uW
of internal power at TT and 937.5 MHz), since every always-on clock runs at its
defined period here and the one gate in front of the read-data registers was
already valued from the dump. With gated banks the two would differ.

2. Simulation
-------------

The bench passed at both grades. Lines from the 937.5 MHz log::

   standby: workload of 1024 primitives in 1054 cycles, 516 L2 requests, 31.09 bytes per cycle
   standby: pwr_ack 9 cycles after the power request
   standby: window from_ns 1594.375 to_ns 23439.367 clk_cycles 20480 period_ns 1.06665 reads 130 writes 1 polls 10
   standby: PASS

At 1000 MHz the window ran from 1494.750 to 21974.750 ns with the same
transfers. Each simulation took 50 to 65 s, the check and copy of the window
(281 MB, 49.9 million value changes) about 50 s, and the three sessions about
4.5 minutes side by side. One grade took under 7 minutes and `make
standby-power` 13 min 30 s. A first run at commit 388981d, whose window started
111 cycles after pwr_ack with the outputs forced unknown 10 cycles after it,
gave the same figures to 0.1 uW.

3. Results
----------

Every always-on pin took its activity from the dump::

   10946 cells with Liberty views and 62366 fill and tap cells on VDD_AO. Pins with
   activity from the dump: 44160 of 44160 (100.00%), clock pins 1686 of 1686.

The power in microwatts is given below.

======  ======  =======  ========  =========  =======
Grade   Corner  Leakage  Internal  Switching  Total
======  ======  =======  ========  =========  =======
937.5   SS      74.32    1,233.0   313.9      1,621.2
937.5   TT      9.53     1,549.1   404.4      1,963.1
937.5   FF      5.91     1,996.5   520.5      2,522.9
1000    SS      74.32    1,315.2   334.8      1,724.3
1000    TT      9.53     1,652.4   431.4      2,093.3
1000    FF      5.91     2,129.6   555.2      2,690.7
======  ======  =======  ========  =========  =======

Both grades fail the specification's limits, as release 1.1 was expected to::

   standby-power: FAIL, TT standby power 1963.1 uW is above the limit of 300 uW
   standby-power: FAIL, SS standby leakage 74.32 uW is above the limit of 40 uW
   standby-power: FAIL, TT standby power 2093.3 uW is above the limit of 320 uW
   standby-power: FAIL, SS standby leakage 74.32 uW is above the limit of 40 uW

Against the idle state that run standby-2 assumed on the same layout, the
simulated standby draws more.

====================  ==========================  =====================
Figure                Assumed idle (standby-2)    Simulated (standby-3)
====================  ==========================  =====================
TT, 937.5 / 1000 MHz  1,848.1 / 1,970.8 uW        1,963.1 / 2,093.3 uW
SS leakage            53.68 uW                    74.32 uW
====================  ==========================  =====================

4. Cause of the difference
--------------------------

Both figures were taken again in one TT session with sign-off's extraction and
the dump of the first run, by cell class. The assumed state gave 1,829.4 uW
there.

===============================  ============  =========
Class at TT, 937.5 MHz (uW)      Assumed idle  Simulated
===============================  ============  =========
Register internal power          1,164.3       1,290.7
Clock tree, internal+switching   657.8         658.1
Leakage                          6.8           9.5
Data toggles and clock gates     0.5           4.8
===============================  ============  =========

The clock energy of the kit's scan flops is given per state of D, SE, SI and
QN, and the held state of the standby costs 126 uW more than inputs at 1 half
of the time. Leakage depends on input states in the same way. At SS the largest
rises are in SLVT inverters (9.68 to 16.96 uW), SLVT OR2 cells (4.55 to
7.20 uW) and RVT and SLVT AND2 cells (2.39 to 4.43 uW), the RVT ones mostly
clamps. The polls themselves add less than 5 uW.

5. Failing inputs
-----------------

The check was run on bad inputs with `make standby-check GRADE=antshrike_so
STANDBY_VCD=... STANDBY_OUT=...`, which reads a given dump without simulating::

   standby-power: FAIL, /tmp/sb/demo/none.vcd is missing or empty
   standby-power: FAIL, /tmp/sb/demo/empty.vcd is missing or empty
   standby-power: FAIL, the dump ends inside its header
   standby-power: FAIL, the dump ends at 12068078 ps, before the window's end at 23439367 ps

The last is the dump cut at 150 MB. The 1000 MHz bench log against the
937.5 MHz check gave::

   standby-power: FAIL, the bench ran at 1000.00 ps, not at 1066.65 ps

A simulation with a window of 18,432 clk cycles passed its bench and failed the
check, with its own log and with the full window's log::

   standby-power: FAIL, the window holds 18432 clk cycles, fewer than 20000
   standby-power: FAIL, the dump ends at 21626329 ps, before the window's end at 23439367 ps

With the variables of one clock net (clknet_leaf_24_clk_axi, 30 pins) taken out
of the dump's header, the pins were valued from the net's driver instead, and
the check failed at every corner::

   standby-power: FAIL, SS: 99.93% of the always-on pins have activity from the dump, fewer than 100.0%
   standby-power: FAIL, SS: 30 of 1686 always-on clock pins have no activity from the dump
   standby-power: FAIL, first pins without it: clkbuf_leaf_24_clk_axi/Y 9.37515e+08 0.500 propagated; ...

With the limits raised to 3,000 uW and 100 uW on the command line, the same
937.5 MHz check passed with the figures above::

   standby-power: PASS, antshrike_so within 3000 uW at TT and 100 uW of leakage at SS

The bench was run once with the enable of the read-data clock gate
(u_ao.clockgate$_1) held low from the window's start, as a gate with a wrong
enable would. The first poll failed::

   standby: FAIL cycle 1500: STATUS in standby (0x000) read 0x00000600, expected 0x00000002

0x600 is NEEDED_LO of stream 3, the last register read before the power-down.

6. Not checked
--------------

The simulation has no delays, so glitches are not counted. The power engine
counts an unknown value as 0, so the clamps' switched inputs are valued at 0
without toggles, as the specification takes them. WRITE_OFFSET is written in
one clk_axi phase only, and a write in each phase relative to a gate's closing
is left to the clock-gating tests. The bench checks the addresses
and byte count of the workload's L2 requests but not their data, which the
locked bench checks. The kit has no fast corner at a high temperature. The
register files are on VDD_SO and draw nothing here. Removing the clocks after
the dump has been read relies on the power engine's present handling of clock
pins; the count of pins valued from the dump would show a change.
