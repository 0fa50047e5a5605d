Standby power of the released layout
====================================

1. Run
------

`make standby-power` was run with the script of commit fd4399b on the ECO
layout of release 1.0 (build/layout/eco/antshrike_so.def) with the flow's
extraction of it (antshrike_so.spef beside it). tests/standby/standby_power.py starts one
openroad session for each corner with four threads. Each session reads the
kit's Liberty of the corner, the layout, the so_off constraints at the grade's
core period and the SPEF. It takes every cell whose power pin the layout
connects to VDD_AO, closes both clock gates on VDD_AO, sets every data input and
register output idle, and sums the power of those cells at both grades. The
three sessions took 19 min 13 s.

The cells and clocks that the sessions found are the following::

   11116 cells with Liberty views and 61709 fill and tap cells on VDD_AO,
   1487 register clock pins toggling
   Clock gates closed: u_ao.clockgate$_1, u_ao.u_so_clock_gate.u_icg

u_ao.clockgate$_1 is the gate that synthesis put on the 32 AXI read-data
registers, which load only on a read. The 1,487 toggling clock pins are the
other always-on registers, 773 on clk and 714 on clk_axi. No register clock pin
on VDD_SO toggles, which the script requires.

2. Results
----------

The report, in microwatts::

   Corner    Core MHz   AXI MHz   Leakage  Internal  Switching     Total
   SS           937.5    468.76     32.49    1118.6      322.6    1473.7
   SS          1000.0    500.00     32.49    1193.2      344.1    1569.7
   TT           937.5    468.76      3.77    1407.0      414.9    1825.7
   TT          1000.0    500.00      3.77    1500.8      442.6    1947.1
   FF           937.5    468.76      2.42    1821.2      532.8    2356.4
   FF          1000.0    500.00      2.42    1942.6      568.3    2513.3

The AXI column reads 468.76 MHz because the constraints time clk at 1066.65 ps
and clk_axi at twice that. The clock power scales with the clock frequency, and
leakage is the same at both grades. The run printed its core-frequency column
with two decimals, which fd4399b rounds to one, and the table above was printed
again from the same session logs by the committed script.

3. Failing inputs
-----------------

The script was run twice on bad parasitics, each time with a copy of the SPEF
cut short. Cut in the middle of a net, the session stopped on the syntax error::

   [ERROR STA-1670] /tmp/mk-bad/antshrike_so.spef line 1312196, syntax error
   standby-power: FAIL, the slow session ended with 1 (log /tmp/mk-bad/out/standby_slow.log)

Cut after a whole net, so that the rest of the nets had no parasitics, the
annotation test stopped it::

   Error: standby_power.tcl, 53 no parasitics on the always-on driver clkbuf_0_clk/Y
   standby-power: FAIL, the slow session ended with 1 (log /tmp/mk-bad/out/standby_slow.log)

A missing SPEF stops it before any session::

   standby-power: FAIL, build/layout/eco/missing.spef is missing or empty

4. Not checked
--------------

The idle state is assumed, not simulated: no activity from a testbench was
read, and the enables of both clock gates are taken as low. The kit has no fast
corner at a high temperature, and its FF Liberty is at 0 C, so hot leakage of
a fast die is not given. The SPEF is the flow's extraction, not sign-off's, and
the register files are on VDD_SO, so their fixed power does not enter.
