Standby power of the release 1.1 layout
=======================================

1. Run
------

`make standby-power` was run at commit 2b5d099 on the ECO layout of release 1.1
(the layout of speed-2b, closed at 1000 MHz) with the flow's extraction of it,
in the way that runs/standby-1.rst describes. The three sessions found::

   10946 cells with Liberty views and 62366 fill and tap cells on VDD_AO,
   1494 register clock pins toggling
   Clock gates closed: u_ao.clockgate$_1, u_ao.u_so_clock_gate.u_icg

2. Results
----------

The report, in microwatts::

   Corner    Core MHz   AXI MHz   Leakage  Internal  Switching     Total
   SS           937.5    468.76     53.68    1128.3      327.1    1509.1
   SS          1000.0    500.00     53.68    1203.6      348.9    1606.1
   TT           937.5    468.76      6.83    1420.7      420.6    1848.1
   TT          1000.0    500.00      6.83    1515.4      448.6    1970.8
   FF           937.5    468.76      4.28    1837.5      539.9    2381.6
   FF          1000.0    500.00      4.28    1959.9      575.9    2540.1

Against the layout of release 1.0 (standby-1), leakage rose from 32.5 to
53.7 uW at SS, although the always-on block holds 170 cells fewer. The rise
was not traced cell by cell. Its likely cause is the repair to a setup margin
of 25 ps at 1000 MHz, which swaps in faster cells, and those leak more. The
clock power rose by 2 to 3% with seven more clock
pins and the new tree. Nearly all of the standby power is still the power of
the two clocks.
