==========================
Antshrike-SO Design Review
==========================

1. Cases
========

The architecture was reviewed against its requirements before design work,
by working concrete cases through it. A later review of the allocation rule added
the case of the full ring. The last two cases concern the reset of the AXI4-Lite
port. The first was found by the testbench run test=reset_core, and the gate
that first fixed it failed sign-off in signoff-1. Each case below failed on the
design as it then stood, and the design was changed. The last column names the
testbench run, script, check or model that covers it.

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - After a power cycle with the reorder head at tag 36, SO reset moves the
       head to 0 while the front end goes on at 36. Tags 36 to 39 never come
       back and the next drain never ends, or later primitives reach L2 before
       earlier ones.
     - Serious
     - Both sides restart from tag 0 after rst_n and after every power cycle.
     - test=power, which powers down with the head away from tag 0 and checks
       order after the restore. Power-cycle four-state simulation on the final
       netlist. Model test of tag order across a power cycle.
   * - A wave reserves four tags and four lines and emits one 32-byte
       primitive, and only one line comes back. Lines of overflowed primitives
       never come back. After 42 such waves nothing can launch.
     - Serious
     - A primitive takes ceil(bytes / 64) lines. The front end returns the
       unused reservation itself, and the unit pulses cmp_line_free for every
       line it frees, written or dropped.
     - test=random and the ring-full phase of test=unconfigured, whose
       front-end model checks that tags and lines in hand return to 80 and
       128 when idle. Tag and line
       conservation in the Murphi message model.
   * - A wave launched one cycle before pwr_req rises is unknown to the unit,
       which powers down, so its beats meet a clamped emit_ready. A beat
       accepted one cycle before the clamps close is lost.
     - Serious
     - pwr_req is raised only when the front end holds every tag and line
       and has nothing to send. Readies fall on the synchronized request, and the drain
       also waits for the port registers and the packer.
     - test=power, with the last beat one cycle before the request is seen and
       an assertion that a request with tags or lines out is a protocol error.
       Murphi message model.
   * - rst_n while VDD_SO is off resets the controller to operation, which
       opens the clamps onto unknown values. rst_n with requests outstanding
       resets the credit counter, and the late returns take it above 16.
     - Serious
     - rst_n puts the controller in the off state, which it leaves only
       through the restore with pwr_req low. rst_n also resets the L2 link and
       the front end.
     - test=reset_core, with rst_n alone in mid-traffic and an access in the
       first cycle after it. The four-state run of rst_n while powered down,
       with the SO outputs forced unknown, on the RTL and the netlist.
   * - pwr_req falls because new work arrived, one cycle before the drain
       ends and two before the clamps close. A withdrawal cannot be told from a
       restore.
     - Serious
     - The handshake is four-phase. pwr_req stays high until pwr_ack rises, the
       restore starts on pwr_req low with pwr_ack high, and VDD_SO is removed
       only while both are high.
     - Handshake assertions in test=power. Murphi message model with the
       regulator.
   * - Two columns of four staging macros are 134.4 um tall, and with the south
       bar they need about 146 um before halos, more than a 52% outline at an
       aspect of 1.2 gives. The bar was full before its buffers.
     - Serious
     - The staging macros stand in three columns of three, three and two,
       100.8 um tall. The south bar is sized from the always-on cell area, at
       about 14 um.
     - Floorplan check on utilization, keep-out, pin sides and macro
       orientation, from the first floorplan on.
   * - Four streams in turn with 32-byte primitives and every write offset at
       16 modulo 64 need 12 requests for 8 releases, which is 21.3 bytes per
       cycle.
     - Moderate
     - The writer keeps one open line per stream and merges into it. The
       rules for sending it are given in the Antshrike-SO Interface
       Specification, section 6.3.
     - test=misaligned, which reports l2_bytes_per_cycle beside the aligned
       figure of test=workload.
   * - rst_axi_n alone clears base, size and read offset while the write
       offset stays at 0xC000, and a 96-byte primitive is written at 0xC000
       from base 0. A stream never configured writes at address 0.
     - Moderate
     - Size zero, or a write or read offset not below the size, makes every
       primitive overflow.
     - test=reset_axi, with rst_axi_n alone in mid-traffic and an access in
       the first cycle after it. test=unconfigured. Model test of overflow on
       an unconfigured stream.
   * - The clamp enable path to the L2 outputs has 486.7 ps, but from one
       register at the west end of the south bar it reaches the top of the
       east strip in about 543 ps with OCV.
     - Moderate
     - Each arm of the L has an enable register at its middle with its own
       tree, budgeted at 486.7 ps.
     - Sign-off timing of the L2 outputs in func and so_off.
   * - A register loaded in cycle 6 drives the port in cycle 7, so the latency
       table had one spare cycle instead of two, and none with the retiming
       stage.
     - Moderate
     - The table is corrected, with l2_req_valid in cycle 7 and cycle 8 kept
       for one retiming stage. No other stage may be added.
     - test=latency, which asserts l2_req_valid within 8 cycles of a record
       reaching an empty head, on RTL and netlists. Murphi release-pipeline
       model.
   * - A full ring looks the same as an empty one, because both have equal
       write and read offsets.
     - Serious
     - The write and read offsets carry a wrap bit. Equal offsets with equal wrap
       bits mean empty, with different wrap bits full.
     - The ring-full phase of test=unconfigured, which fills a ring exactly and
       checks that the next primitive overflows. test=workload, which writes into freshly configured
       rings. Model tests of wrap and of full against empty.
   * - rst_n falls during AXI traffic. The clk registers enter reset at the
       clk edge after the synchronized reset rises, while the AXI readies,
       registers on clk_axi, fall only at the next clk_axi edge. A transfer can
       be taken in the cycle in which the clk registers enter reset.
     - Moderate
     - The synchronized rst_n closes the AXI port, and the clk registers enter
       reset two clk cycles later, so the readies have fallen first on either
       clk_axi phase.
     - test=reset_core, which requires the readies low from the fourth clk
       edge of rst_n and the rest values from the fifth.
   * - The first fix of the previous case gated the AXI readies with the
       synchronized clk reset. That reset can rise on the clk edge between two
       clk_axi edges, which leaves 107 ps from its register through the gate to
       an AXI output. Sign-off setup failed by 257 ps in signoff-1.
     - Moderate
     - As for the previous case. Each ready output is driven by its clk_axi
       register and gated only by the synchronized rst_axi_n.
     - Sign-off slack in func and so_off.

2. Protocol model findings
==========================

The message protocol and the release pipeline are model-checked in Murphi, as
described in Antshrike-SO Protocol Models. Each counterexample that the models
produced, and each rule that they showed to be needed, is listed below with the
change it caused and the test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A completion record reaches the reorder buffer before the packer writes
       the metadata of the wave's last primitive, because the completion path
       is shorter than the emit path. The flag is set ahead of the metadata.
     - Serious
     - Release waits for both the flag and the metadata. A metadata write for
       a tag whose flag is already set is legal.
     - test=latency, cases with the head's record one and two cycles after
       its last beat. test=random.
   * - rst_n clears pwr_req while VDD_SO is not yet stable, and the controller
       starts the restore with VDD_SO off.
     - Serious
     - pwr_req stays high whenever VDD_SO is not stable, through and after
       rst_n. This is a front-end rule in the Antshrike-SO Integration Notes,
       section 5.2, and the Antshrike-SO Interface Specification, section 5.
     - test=reset_off, with rst_n pulses of 3, 6 and 20 cycles while powered
       down. The four-state run of rst_n while powered down.
   * - The controller leaves the powered-down state after rst_n before it has
       seen the request. With a pwr_req synchronizer that comes out of reset
       low, VDD_SO is removed from a live domain.
     - Serious
     - The controller leaves OFF only on a synchronized low request. The
       synchronizer has no reset and is clocked through rst_n, which must stay
       low for at least six clk cycles, so it carries pwr_req's level when
       the reset ends.
     - test=reset_off, with rst_n pulses of 3, 6 and 20 cycles while powered
       down. The four-state run of rst_n while powered down.
   * - The front end keeps its tag counter over a power cycle while the unit's
       head returns to 0, and tags come back out of order.
     - Serious
     - Tag counters restart at 0 on both sides after a power cycle, as in the
       first case of section 1. The front end resets its counter when it
       lowers pwr_req.
     - test=power, with the head away from tag 0. Message model tag order
       invariant.
   * - pwr_req is raised with tags outstanding, and a return pulse is lost to
       the clamps.
     - Serious
     - Such a request is a protocol error of the front end. The drain does not
       wait for return pulses.
     - Testbench assertion on a request with tags or lines outstanding.
   * - Without the metadata bypass the head decision uses stale metadata, at an
       empty head and at back-to-back release.
     - Serious
     - The bypass of a metadata write into the head prefetch is kept for both
       cases and stated in the Antshrike-SO Specification, section 8.
     - test=latency, cases with the head's record one and two cycles after
       its last beat (empty head), and back-to-back release cases in which
       the next tag's metadata is written in the cycle the head is released.
   * - Under the original sending rule a primitive released one cycle behind
       the head, into the same line, holds the head's partial line, and no
       request is made by cycle 7.
     - Moderate
     - The open line that takes the first data after a cycle without new data
       is sent in the next cycle (Antshrike-SO Interface Specification,
       section 6.3).
     - test=latency, cases with a second 32-byte record on the same stream
       one to four cycles after the head's, l2_req_valid required by cycle 8.
   * - The worst empty-head latency is exactly cycle 7, and a limit of cycle 6
       fails.
     - Moderate
     - None needed, since the limit is cycle 8. The retiming stage of cycle 8
       is the only margin, so no other stage may be added.
     - test=latency. Release pipeline model.
   * - The model needed two stalls that the plan did not state: the head
       decision waits while the allocator stage still has staging reads to
       issue, and a merge waits while its line cannot be sent for lack of a
       credit.
     - Moderate
     - Both stalls are stated in the Antshrike-SO Specification, section 8.
     - test=latency and test=random.
   * - The write offset and WRITTEN advance at allocation, before the data
       reach L2, so software that reads them as a sign of data in memory reads
       stale memory.
     - Moderate
     - At first none, with a rule for software. Later replaced by the
       committed offset of section 3, which software reads instead.
     - test=commit, and the background check of COMMITTED in every run.

3. Second review and change review
==================================

A second review of the plan worked six cases through it after the first
layout. Five of them are listed below, and the sixth, the full ring, is the
last case of section 1. Their fixes changed the plan, and the changes were
reviewed in turn against the requirements, which found the faults marked
Change. The same review found nothing against reorder depth 80, and the
sizing case below is the plan's own wrong limit on that depth.

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A wave whose worst-case output needs more than the tags or the 128
       lines never launches, even with the unit idle, and every later wave
       waits behind it. Nine primitives of 1 KB need 144 lines.
     - Serious
     - Such a wave is reserved in batches in API order, each with its own
       completion record. Export waits for reserved tags (Antshrike-SO
       Interface Specification, section 5, rule 3).
     - test=batches, with a wave of 100 primitives of 32 bytes and one of
       nine 1 KB primitives. Murphi message model with two batches.
   * - rst_n pulsed while VDD_SO is off and pwr_req is high resets the
       controller into operation, which opens the clamps onto an unpowered
       domain.
     - Serious
     - Already handled. rst_n puts the controller in the off state, and the
       pwr_req synchronizer has no reset, so the restore starts only on a
       low pwr_req.
     - test=reset_off. Four-state run of rst_n while powered down, on RTL
       and netlist.
   * - An open line that takes no new data waits without bound while other
       streams keep the release pipeline busy, and software cannot tell when
       data are in memory.
     - Serious
     - An open line is sent after an age bound of 64 cycles with a credit
       available. Each stream has a COMMITTED register, advanced when the
       credit of a primitive's last request returns.
     - test=commit, with one 32-byte primitive on stream 0 and stream 1
       releasing in every cycle for 1,000 cycles.
   * - rst_axi_n asserted alone near a clk_axi edge clears base and size at
       different edges, and a primitive is written outside its ring.
     - Serious
     - Already handled. Both edges of rst_axi_n pass a two-flop
       synchronizer, so every clk_axi register enters reset at one edge.
     - test=reset_axi, with falls from 1 ps to half a cycle before a
       clk_axi edge, on RTL and netlists.
   * - One completion record covering eight primitives over four streams at
       an empty head keeps the first line from filling until cycle 9, and
       l2_req_valid comes in cycle 11.
     - Moderate
     - Already handled. The open line that takes the first data after a
       cycle without new data is sent in the next cycle.
     - test=latency, with eight 32-byte and eight 16-byte primitives in one
       record, l2_req_valid required by cycle 8.
   * - The plan limited the reorder depth to 64 because two 64x64 metadata
       macros were taken to hold 64 entries. An entry takes under 32 bits.
     - Moderate
     - Each macro keeps whole entries for half of the tags, banked by the
       tag's low bit, and the depth is 80 (Antshrike-SO Specification,
       section 10).
     - Synthesis at depths 32, 64 and 80. Every bench run at depth 80.
   * - Change. The committed offset advances when a request is sent, and
       software reads data that L2 still holds in a queue.
     - Serious
     - COMMITTED advances only when the credit of the primitive's last
       request returns. Credits return in request order once the write is
       visible.
     - test=commit, with credits held for 400 cycles, and the check in every
       run that COMMITTED covers no byte that is not yet in the L2 model's
       memory.
   * - Change. After software writes WRITE_OFFSET, a primitive of the old
       placement still moves COMMITTED, or a rebound ring reads the old
       value.
     - Serious
     - A WRITE_OFFSET write loads COMMITTED and toggles the stream's epoch
       bit, and a return with the old epoch is ignored. The one-bit epoch
       leaves a rule for software (Antshrike-SO Interface Specification,
       section 8.5).
     - test=commit, with a write while an old primitive is in flight and a
       ring rebound across a power cycle. test=reset_axi with primitives in
       flight. Model tests.
   * - Change. A later wave takes tags between two batches of one wave, out
       of API order, and the batch can starve.
     - Serious
     - No later wave is launched before the last batch of an earlier one,
       and a batch is sized from what is free when it is reserved.
     - test=batches, with small waves following the large ones at once.
       Murphi message model.
   * - Change. A batch keeps its unused lines until its wave completes, so
       the next batch never gets them.
     - Moderate
     - The unused tags and lines of a batch return when its record is sent.
     - test=batches, which checks that tags and lines return to 80 and 128.
       Its last phase then takes all 128 lines at once in four rounds, each
       while the lines of the round before are still returning, so a line
       that the free list hands out twice shows as wrong L2 data and a lost
       line stalls the round. Murphi message model, line ownership.
   * - Change. With one credit every four cycles, three busy streams take
       every credit and the aged line of the fourth waits without bound.
     - Moderate
     - An aged line takes the next credit ahead of the merge.
     - test=commit, with one credit in four cycles and three busy streams.
   * - Change. An aged line sent in the cycle in which new data of its
       stream reach the merge sends those bytes twice.
     - Moderate
     - An aged line is not sent in such a cycle, because the new data
       restart its age.
     - test=commit, with new data in the cycle the line ages. The byte-once
       check of the L2 model in every run.

4. Speed grade review
=====================

The 1000 MHz grade (Antshrike-SO Specification, section 14) and its sign-off
limits were reviewed against the requirements before work started, for faults
against the budgets. The three cases below changed the plan and the limits.

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - The draft limits scaled the outside delays with the period (emit 375
       ps). A path of 590 ps from an ``emit_`` input passes inside the block, but
       with the 400 ps that the chip really spends outside it takes 1020 ps.
       The clamp enable kept 454 ps to the ``l2_`` outputs where 420 ps exist.
     - Serious
     - The port budgets stay in picoseconds at both grades (emit 400,
       completion 500, credits 450, L2 550, AXI4-Lite 960 each way), and the
       clamp enable path is budgeted at 420 ps.
     - Sign-off's sdc and slack checks under the 1000 MHz configuration. The
       clamp paths to the ``l2_`` outputs with their slack in runs/signoff-7.rst.
   * - The register files' power for IR was left at the 937.5 MHz figures.
       At 1000 MHz they are accessed 1.0667 times as often, so a computed
       drop of 2.35% is about 2.42% in fact and passes the 2.4% bar.
     - Serious
     - The 1000 MHz limits take 2.134 and 1.28 mW a macro, and the workload
       runs at the 1.0 ns period.
     - Sign-off's power and ir checks under the 1000 MHz configuration, with
       the workload's period in runs/signoff-7.rst.
   * - The draft allowed a cycle of lag in counters that only software reads.
       WRITTEN_LO read with an allocation one cycle before the read samples
       then returns 0xFFFF_FF80 where 0x0000_0048 is due.
     - Serious
     - Registers that software reads keep the cycle timing of the Antshrike-SO
       Interface Specification. Their paths are closed by restructuring and
       placement beside the allocator, without added lag.
     - The testbench's register tests at both grades (bench at 1.0667 and
       1.0 ns), and runs/rtl-freeze-3.rst for each change to those paths.

5. Review of the third RTL freeze
=================================

The RTL changes of the third freeze (per-stream update enables across the
clamps, the completion record registered at the port, the writer's line counts,
the counters' carry flag, the line pool's one-hot search, and one WRITE_OFFSET
strobe for the always-on block) were reviewed against the requirements and the
specifications by working cases through them. No failing case was found. The
cases below were worked, each against the RTL of release 1.0 as a reference.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - How it was worked
   * - WRITE_OFFSET, WRITTEN and NEEDED writes in the cycle of an update, one
       cycle before and one after; counters about to carry into bits 63:32
     - Formal comparison of the old and new stream registers and counters,
       every input free in every cycle, to a depth of 10 cycles after reset
       (the next depth was stopped at its time limit)
   * - Rings of one to three lines, a primitive that ends on the ring's last
       line, bases near 2^48, WRITE_OFFSET writes and credit stalls
     - Allocator and writer of both RTLs in lockstep for 1.2 million random
       cycles over three seeds, compared at every output in every cycle,
       with no mismatch. Two planted faults in the line counts were caught.
   * - Lines taken and freed in any order, the pool full and empty
     - Line pools of both RTLs in lockstep for 300,000 random cycles
   * - Power-down with an update in flight, a completion range that wraps
       past tag 79, the age of a closed line, COMMITTED's offset register
     - Worked by hand through the RTL. The reorder buffer, the clamps and
       the resets alone in traffic were read, not simulated.

6. Clock-gating review
======================

The clock gating and standby plan of release 1.2 (Antshrike-SO Specification,
section 15) was reviewed twice before its RTL. The first review, of the plan,
found the three cases PR-1 to PR-3, which shaped the bank table. The second had
only the requirements and the specification with its section 15, and worked
cases through the gates edge by edge, through so_updates_open against the power
sequence, the enable timing at 1000 MHz, the line link table gates and the
clamp interface of release 1.1 with its one update enable for each stream. It
found the nine faults that follow the first three rows. It found no fault in
the clamp interface, in so_updates_open against the drain and the restore, or
in the enable budgets that the specification gives, and it could not check the
library delays or the clock trunk's power, which the specification does not
give. The specification was changed as each row says before the RTL was
written.

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - PR-1. A read gated on arvalid loads its data one clk_axi edge after the
       address is taken, when arvalid has fallen and rvalid has not risen, so a
       poll of STATUS returns the previous read's word. A gate on awvalid alone
       lets a second address overwrite the first while its data are awaited.
     - Serious
     - Read data and response are gated by reg_read, the term that loads them.
       The address and data registers keep their load conditions behind a gate
       that opens on the channel's valid (section 15.2).
     - The locked bench's register tests on RTL and netlists, the standby
       polling test of the gating tests and the polling checks of the
       simulated standby.
   * - PR-2. phase_seen frozen behind the stream's gate: a WRITE_OFFSET write
       whose axi_phase equals the frozen value forms no strobe and is lost
       with an OKAY response. A BIST engine gated as a whole never clocks its
       mbist_en synchronizer.
     - Serious
     - Registers that form a strobe or open a gate stay on the free-running
       clocks (section 15.3).
     - The WRITE_OFFSET test of the gating tests in both clk_axi phases, and
       BIST from a gated idle state on the final netlist.
   * - PR-3. rst_n held low for three clk cycles in standby: a gate opened by
       the synchronized reset passes the two edges after it, but the clk banks
       reset on the delayed copy two edges later, so WRITE_OFFSET, WRITTEN,
       NEEDED and COMMITTED keep old values.
     - Serious
     - Each gate is opened by the reset that its own registers use, for the
       whole of that reset (section 15.2).
     - The rst_n test with a pulse sampled at two clk edges, in standby and
       mid-traffic, checking every always-on register, on RTL and the final
       netlist.
      * - The switched-domain gates have no enable during the 16 cycles of
       so_rst, so after a restore the BIST flags keep the unknown values of
       the unpowered domain, mbist_done reaches its port unknown and a flag
       that so_idle reads could stop the next drain. The case also named the
       link table, which has no reset and needs none, since each entry is
       written before it is read.
     - Serious
     - Every switched-domain gate is also open while so_rst is asserted
       (section 15.4).
               - The restore test of the gating tests, which makes the switched
       registers unknown in standby and checks mbist_done and mbist_fail
       after the restore, with the workload after it matching the model while
       the link table is still unknown, and the power-cycle test on the final
       netlist.
   * - mbist_done and mbist_fail behind a BIST gate opened by the
       synchronized mbist_en stay high after mbist_en falls, and the front end
       then sends nothing.
     - Serious
     - mbist_done and mbist_fail stay on the free-running clock (section
       15.3).
     - BIST from a gated idle state, which checks that mbist_done falls on
       the third or fourth edge and runs BIST a second time.
   * - The rule that no register forming a gate enable is gated contradicts
       the gated write and read address registers, which feed the decodes of
       the bank enables.
     - Minor
     - The rule is restated: such a register may be gated if its own gate is
       open at every edge at which it loads, as the address registers'
       channel gates are (section 15.3).
     - The standby polling test's address-before-data writes and
       back-to-back transfers.
   * - The test list expected every always-on register to reset under rst_n
       alone, where the clk_axi registers keep their values, named a BIST run
       in standby, which needs VDD_SO, and left out each reset in mid-traffic
       and the first access after each reset.
     - Minor
     - The list of section 15.7 expects each reset to act on its own clock's
       registers only, runs BIST from a gated idle state with both rails on,
       and adds the mid-traffic and first-access cases.
     - The reset and first-access tests of the gating tests.
   * - Synthesis infers gates for enables of 32 bits or more. In the
       always-on block one would stand in series with a hand-instantiated gate,
       and the release 1.1 baseline already had one there.
     - Minor
     - Synthesis infers gates in the switched domain only, and the always-on
       block has its instantiated gates alone (section 15.3).
     - The synthesis report of runs/rtl-freeze-4.rst, which counts the gates
       in each domain.
   * - One gate for each stream's clk registers must clock WRITE_OFFSET in
       the east strip and the counters in the south bar, so its subtree crosses
       the corner and sets the offset loop's capture clock.
     - Minor
     - Each stream has two gates with one enable, one in each arm (section
       15.2).
     - The gate placement of the layout and the project's clock-tree check.
   * - The write strobe's registers axi_phase and phase_seen were not defined,
       and two flops of each clk bank had no stated load condition.
     - Minor
     - Section 2 defines both registers with their resets, and section 15.2
       names the two all-ones flags and when they load.
     - The WRITE_OFFSET test of the gating tests and the locked bench's counter
       tests.
   * - The RVT swap, which keeps the setup margin on data paths, would swap
       every clock buffer and gate, which lie on no data path, and move the
       skew that the plan holds.
     - Minor
     - Clock buffers and clock gates are left out of the swap (section 15.6).
     - The swap's report in the ECO stage and the clock-tree check after it.
   * - The standby stimulus (reads in a poll, start of the window) and the
       treatment of the unknown clamp inputs were left open, and the release
       1.1 figure named no run under the same definition.
     - Minor
     - The window starts at the first clk edge after pwr_ack rises, a poll
       reads 13 registers, and VDD_SO outputs count as 0 without toggles for
       power (section 15.1). Release 1.1 is measured again under it.
     - The simulated standby, with the release 1.1 baseline in
       runs/standby-3.rst.
