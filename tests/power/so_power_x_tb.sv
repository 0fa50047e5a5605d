// -----------------------------------------------------------------------------
// so_power_x_tb.sv
// Power-cycle run with the switched domain's outputs unknown
// -----------------------------------------------------------------------------

module so_power_x_tb;

  timeunit      1ns;
  timeprecision 1ps;

  antshrike_so_tb tb ();

  // ===========================================================================
  // Forced window
  // ===========================================================================

  // While VDD_SO may be absent (pwr_req and pwr_ack high), every output of
  // u_core is forced unknown, from ten cycles into the window until pwr_req
  // falls, which is when the supply is back. The power run pulses rst_n inside
  // its second window.
  int    windows;
  bit    forced;
  string dump_file;

  // Gated clock of the switched domain, and high while every clamp holds
  wire   so_clock;
  wire   clamps_closed;

  // The forces act on every output of u_core in RTL. A flat netlist has no
  // u_core ports, so there they act on the switched input of every clamp cell.
  // Both lists are written at run time, from so_core's ports or the netlist,
  // with the netlist's probes of the clamps and the switched clock.
`ifdef SO_NETLIST
  `include "clamp_forces.svh"
`else
  `include "core_forces.svh"

  assign so_clock      = tb.dut.u_ao.so_clk;
  assign clamps_closed = tb.dut.u_ao.u_clamps.iso_n_south === 1'b0 && tb.dut.u_ao.u_clamps.iso_n_east === 1'b0 &&
                         tb.dut.u_ao.u_clamps.iso_south === 1'b1;
`endif

  // The always-on block is dumped only inside the windows, or with
  // +reset_window only from a pulse of rst_n inside one until the clamps open
  // after its restore. A flat netlist is dumped whole and its always-on cells
  // are picked out by name.
  bit dump_started;
  bit reset_run;

  task automatic dump_on();
    if (!dump_started) begin
      $dumpfile(dump_file);
`ifdef SO_NETLIST
      $dumpvars(0, tb.dut);
`else
      $dumpvars(0, tb.dut.u_ao);
`endif
      dump_started = 1'b1;
    end else begin
      $dumpon;
    end
  endtask

  initial begin
    windows      = 0;
    forced       = 1'b0;
    dump_started = 1'b0;
    reset_run    = $test$plusargs("reset_window");
    if (!$value$plusargs("dump=%s", dump_file))
      dump_file = "so_power_x.vcd";
    forever begin
      wait (tb.pwr_req === 1'b1 && tb.pwr_ack === 1'b1);
      repeat (10) @(posedge tb.clk);
      if (tb.pwr_req === 1'b1) begin
        force_outputs();
        forced = 1'b1;
        if (!reset_run)
          dump_on();
        windows++;
        $display("power_x: window %0d forced at %0t", windows, $realtime);
        wait (tb.pwr_req !== 1'b1);
        if (!reset_run)
          $dumpoff;
        release_outputs();
        forced = 1'b0;
        $display("power_x: window %0d released at %0t", windows, $realtime);
      end
      wait (tb.pwr_ack === 1'b0);
    end
  end

  // ===========================================================================
  // rst_n while powered down
  // ===========================================================================

  // From the fall of rst_n inside a forced window until pwr_req falls, the unit
  // must stay off: pwr_ack high, clamps closed, the switched clock stopped and
  // every clamped output at its rest value. After the restore, beats and L2
  // requests must flow again, and the bench checks them against its model.
  int     reset_pulses;
  bit     reset_held;
  bit     restoring;
  bit     restored;
  longint held_cycles;
  int     so_clock_edges;
  longint restored_beats;
  longint restored_requests;
  int     problems;

  function automatic void problem(string reason);
    problems++;
    if (problems <= 10)
      $error("power_reset: FAIL %s at %0t", reason, $realtime);
  endfunction

  always @(negedge tb.rst_n) begin
    if (reset_run && forced && tb.pwr_req === 1'b1 && tb.pwr_ack === 1'b1) begin
      reset_held = 1'b1;
      dump_on();
      $display("power_reset: rst_n fell at %0t in window %0d", $realtime, windows);
    end
  end

  always @(posedge tb.rst_n) begin
    if (reset_held) begin
      reset_pulses++;
      $display("power_reset: rst_n rose at %0t", $realtime);
    end
  end

  // Outputs that carry no meaning in operation, such as scan_out, may be
  // unknown once the clamps open, so the dump stops in that time step. The
  // simulator writes the step's changes after $dumpoff, so none is judged.
  always @(negedge clamps_closed) begin
    if (restoring) begin
      $dumpoff;
      $display("power_reset: clamps opened at %0t", $realtime);
    end
  end

  always @(posedge so_clock) begin
    if (reset_held)
      so_clock_edges++;
  end

  // Sampled at the falling edge of clk, as the bench samples the outputs
  always @(negedge tb.clk) begin
    if (reset_held && tb.pwr_req !== 1'b1) begin
      reset_held = 1'b0;
      restoring  = 1'b1;
      $display("power_reset: held off for %0d cycles until pwr_req fell at %0t", held_cycles, $realtime);
    end
    if (reset_held) begin
      held_cycles++;
      if (tb.pwr_ack !== 1'b1)
        problem($sformatf("pwr_ack %b while powered down after rst_n", tb.pwr_ack));
      if (!clamps_closed)
        problem("clamps open while powered down after rst_n");
      if ({tb.emit_ready, tb.cmp_ready, tb.cmp_tag_free, tb.cmp_line_free, tb.l2_req_valid, tb.mbist_done,
           tb.mbist_fail} !== '0 || tb.l2_req_addr !== '0 || tb.l2_req_data !== '0 || tb.l2_req_be !== '0 ||
          tb.scan_out[19:0] !== '0)
        problem("clamped output off its rest value while powered down after rst_n");
      if ($isunknown({tb.axi_awready, tb.axi_wready, tb.axi_arready, tb.axi_bvalid, tb.axi_rvalid}))
        problem("unknown AXI4-Lite control output while powered down after rst_n");
    end
    if (restoring && tb.pwr_ack === 1'b0) begin
      restoring = 1'b0;
      restored  = 1'b1;
      $display("power_reset: restored at %0t", $realtime);
    end
    if (restored && tb.emit_valid === 1'b1 && tb.emit_ready === 1'b1)
      restored_beats++;
    if (restored && tb.l2_req_valid === 1'b1)
      restored_requests++;
  end

  final begin
    $display("power_x: %0d forced windows", windows);
    if (reset_run) begin
      if (so_clock_edges != 0)
        problem($sformatf("%0d edges of the switched clock while powered down after rst_n", so_clock_edges));
      if (reset_pulses == 0)
        problem("no rst_n pulse while powered down");
      else if (restored_beats == 0 || restored_requests == 0)
        problem("no beats or no L2 requests after the restore");
      $display("power_reset: %0d rst_n pulses while powered down, %0d cycles held off, %0d beats and %0d L2 requests after the restore",
               reset_pulses, held_cycles, restored_beats, restored_requests);
      $display("power_reset: %s", problems == 0 && reset_pulses > 0 && restored_beats > 0 && restored_requests > 0
                                  ? "PASS" : "FAIL");
    end
  end

endmodule
