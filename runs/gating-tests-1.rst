Clock-gating tests on the RTL and the netlists
==============================================

1. Run
------

The clock-gating tests of the Antshrike-SO Specification, section 15.7, were
run with `make gating-tests` on the gated RTL and with `make
gating-tests-netlist` on two netlists, at commit 2a24d8d. Their bench,
tests/gating/so_gating_tb.sv, holds the locked testbench's own sequence at its
first register read and drives the ports itself, so the locked bench's
per-cycle checks, front end, L2 link and model run on and give every expected
value. STATUS and the counter shadows come from the interface specification.
Each always-on register is probed by its name, in RTL from the elaborated
registers of u_ao and in a netlist from the flop instances found by pattern,
and the generator fails when a register belongs to no group or a group finds
no flop or the wrong count. The six tests are listed below.

==============  ==================================================================================
Test            What it does and checks
==============  ==================================================================================
standby_poll    Polls at 1,024 clk_axi cycles and back to back, address ahead of data by 2 to 6
                cycles while the next address waits, reads in the cycle of a write's last
                handshake, 500 random accesses on both channels, all against the model
offset_write    WRITE_OFFSET writes accepted from 8 cycles before pwr_ack rises to 17 after, and
                from pwr_req falling to past the restore, the gate edge on either clk_axi phase,
                each read back in WRITE_OFFSET and COMMITTED with an OKAY response
reset_clk       rst_n across two clk edges (the minimum width) and three, in standby four times
                and in traffic twice, every always-on register checked in the first cycle out
                of reset and when settled, a write and a read of each clock's register then
reset_axi       rst_axi_n across one clk_axi edge, in standby twice and in traffic twice, with
                the same checks
restore         Workload, standby with polls and one WRITE_OFFSET write, restore and workload
                from the kept offsets, with the link table and BIST flags made unknown in
                standby and required known after the restore
bist            Memory BIST from reset and idle, once more, and after a restore and idle
==============  ==================================================================================

2. Results
----------

Five of the six tests pass on every design. The restore test's workload after
the restore matches the model, and then the test fails because the line link
table is still unknown::

   restore: stream 2 moved to 0x000012c0 in standby, 32820 bytes written to L2 in all
   restore: after it 896 of 896 link table bits unknown, BIST flags 00
   BENCH FAIL cycle 6231 test gating_restore: gating: after the restore 896 link table bits are unknown, BIST flags 00

The link table has no reset in either RTL, so the open gates of the restore
have nothing to load. The requirement came from a row of the specification's
test list that was wrong. Each entry is written when its line is chained and
before it is read, so the table needs no reset, and the workload after the
restore above shows it. The row was corrected in the specification, and the
test now requires the BIST flags known after the restore and reports the link
table's unknown bits. On the gated RTL of commit d21629f it then passed with
the other five (6 of 6, 19 s), with 896 link table bits still unknown after the
restore and the workload after it matching the model.

The results are given in the following table. The ungated RTL and the release
1.1 netlist ran the bench of commit 947ea0a, whose probes carry the register
names of release 1.1.

==============  ===========  ===========  ====================  ==========================
Test            Ungated RTL  Gated RTL    Release 1.1 netlist   Gated synthesis netlist
==============  ===========  ===========  ====================  ==========================
standby_poll    pass         pass         pass                  pass
offset_write    pass         pass         pass                  pass
reset_clk       pass         pass         pass                  pass
reset_axi       pass         pass         pass                  pass
restore         fail         fail         fail                  fail
bist            pass         pass         pass                  pass
Flops probed    1,526        1,527        1,526                 1,527
Wall time       7 s          7 s          56 s to 3 min 14 s    1 min 7 s
==============  ===========  ===========  ====================  ==========================

The release 1.1 netlist is the ECO netlist of a build of the release 1.1 RTL
(commit 7723936, the same RTL up to 690cb14). The gated synthesis netlist was written by `make
synth` from commit 2a24d8d into build/synth/antshrike_so.v, and holds the 20
always-on gates of the RTL and no scan flops. No layout of the gated RTL exists
yet, so the final netlist has not been tested. The longer netlist times came
with the machine loaded by other runs.

3. Planted faults
-----------------

`make gating-faults` applies each patch of tests/cases to a copy of the tracked
files and runs its test there. Each fault was caught::

   CAUGHT  gating_read_data_on_arvalid: BENCH FAIL cycle 1753 test gating_standby_poll: unknown value on axi_rdata or axi_rresp
   CAUGHT  gating_phase_seen_gated: BENCH FAIL cycle 3864 test gating_offset_write: gating: read of WRITE_OFFSET[2] (0x18c) returned 0x00000090 with rresp 0, expected 0x000000a0 with 0
   CAUGHT  gating_reset_undelayed: BENCH FAIL cycle 2113 test gating_reset_clk: gating: 5 always-on register groups wrong in rst_n of 2 edges

The read data gated on arvalid load nothing once arvalid has fallen, so the
first read of the run already returns an unknown word. With phase_seen behind
stream 0's gate, a write in the closing sweep whose clk_axi phase matched the
frozen value was lost with an OKAY response. With the gates opened by the
undelayed reset, rst_n across two edges left WRITE_OFFSET, COMMITTED, WRITTEN,
NEEDED and the carry flags at the values written before it (116 of 120
WRITE_OFFSET bits wrong). The three-edge pulse does not show this fault, since
its gate then passes the first reset edge.

4. Surviving mutants of sign-off's draw
---------------------------------------

Two control mutants of the fourth freeze survive the locked testbench, which
sign-off's mutants check runs alone (runs/rtl-freeze-4.rst). Each was applied by
hand to a copy of the RTL at commit eaef5e3 and the gating tests were run on it.
Both are caught::

   mutant 101, the WRITTEN_LO read decode of stream 0 stuck at 1, so its shadow loads on every read
   FAIL  standby_poll: read of WRITTEN_HI[0] (0x118) returned 0x00a90000 with rresp 0, expected 0x00000000 with 0
   FAIL  reset_clk, reset_axi: 1 always-on register group wrong after the reset in standby

   mutant 102, the WRITTEN_HI write term of stream 3's clk gate inverted
   FAIL  standby_poll: read of WRITTEN_HI[3] (0x1d8) returned 0x00000000 with rresp 0, expected 0x03030001 with 0
   FAIL  reset_clk, reset_axi: 2 always-on register groups wrong before the reset

The locked testbench needs, in a later functional release, a register test that
writes the counter halves while the updates are closed (VDD_SO off) and reads a
high half after other reads between it and its low half, as standby_poll does.

The final netlist of release 1.2 (the ECO netlist of the layout of commit
23707e8) ran the tests with `make gating-tests-netlist` after the layout was
built, and passed 6 of 6 (7 to 21 s a test, with the machine loaded).

5. Not checked
--------------

- That the gates are closed when BIST starts or in standby. The tests check
  function only, and the gate activity is left to the simulated standby.
- That BIST reaches all ten macros. It passes with the project's macro models,
  and only the power tests plant a stuck bit, in the staging macros.
- rst_axi_n in traffic is taken with the records held and the L2 link idle, so
  that no allocation or commit falls at the reset.
- The netlists run without delays, and a pulse at the minimum width is given
  as the two sampled edges that it can amount to.
