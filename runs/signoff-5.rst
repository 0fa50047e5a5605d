Fifth whole sign-off, the first at depth 80
===========================================

1. Run
------

signoff-5 ran `make signoff PNR_THREADS=8` at commit 7f66915 with the reorder
depth of 80, the committed offsets, the open-line age bound, the flag free list
and the register-file derates of 1.67 and 0.65, on the frozen outline. It was
the first run after the RTL changes, and was run to find what they break. The
layout was rebuilt from synthesis. The ECO and the hand-off views were rebuilt
while its last checks were still running, so those checks (clocks, sdc,
constrained, exceptions and the own checks) were stopped, and their verdicts
are not used.

Before it, global routing stopped on one gcell edge of M6 at the east side of
the third staging column, nine wires on eight tracks with the ninth free::

   violation type: Horizontal congestion
     comment: capacity:8 usage:9 congestion:1
     bbox = (60.9900, 94.0500) - (61.5600, 94.6200)

The nets were read data of the staging macros, which cross the third column on
M6, the only horizontal layer over the macros. The edge has nine M6 tracks, so
any reserve from 1 to 11% leaves eight. With no reserve on M6 alone, global
routing ended with no overflow and detailed routing with 0 markers (commit
394a488).

2. Results
----------

Of the checks that finished on the ECO layout, every one passed but three::

   fail slew/func/SS: 1 pins over; worst hold14370/Y 0.4175 ns (at most 0.32)
   fail synth/test=workload: fails from seed1: BENCH FAIL cycle 1 test workload:
        tag or line returned between the power request and the end of the restore
   fail handoff/views/antshrike_so.lef: differs from build/handoff/antshrike_so.lef

The ECO's hold repair had put a weak buffer (HB1xp67) on the read address that
three staging macros share. The ECO now runs the slew repair once more after the
hold repair (commit d814dea). A second hold repair behind it found no violation
but still padded 954 endpoints, so it was removed again (commit 4c88e7a). The
gate-level failure came from a random start: the bench judged the handshake
before the first reset had acted, which the testbench now waits for. The
committed hand-off views were those of the previous layout, and were
regenerated.

The main figures are given below, with signoff-4 for comparison.

=============================  ======================  ======================
Figure                         signoff-4               signoff-5
=============================  ======================  ======================
Synthesized cells              35,080                  34,810
Cells after layout             47,576                  47,782
Cell area (um2)                6,414.6                 6,506.6
Setup slack, SS, func          +19.8 ps                +8.8 ps
Hold slack                     +25.0 ps                +25.0 ps
Power (workload, TT)           35.1 mW                 34.8 mW
Coverage lines / branches      98.3% / 97.9%           passed
Mutants                        passed                  passed, 4 survivors
=============================  ======================  ======================

Setup lost 11 ps to the register-file derates, which add 146 ps to every read
of a register file at the slow corner. The survivors were a bit of COMMITTED
that no test set (now set by the register walk), the clear of the flags of the
line pool, the load enable of the commit offset register, which only changes
registers that nothing reads while the commit is not valid, and the BIST flush
state, which a fault entry now covers with the stuck-bit register file.
