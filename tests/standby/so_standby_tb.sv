// -----------------------------------------------------------------------------
// so_standby_tb.sv
// Standby window after a workload, with driver polling
// -----------------------------------------------------------------------------

module so_standby_tb;

  timeunit      1ns;
  timeprecision 1ps;

  import so_tb_pkg::*;

  antshrike_so_tb tb ();

  // Forces on the switched inputs of the clamps, with probes of the clamps and
  // of the switched clock, generated from the netlist
  wire so_clock;
  wire clamps_closed;

  `include "clamp_forces.svh"

  // ===========================================================================
  // Run state
  // ===========================================================================

  localparam int          WAVE_PRIMS      = 16;
  localparam int          PRIM_BYTES      = 32;
  localparam int          POLL_AXI_CYCLES = 1024;
  localparam longint      RING_SIZE       = 64'h0010_0000;
  localparam int          OFFSET_STREAM   = 1;
  localparam logic [31:0] OFFSET_VALUE    = 32'h8000_4A40;

  int    window_cycles;
  string dump_file;
  bit    in_standby;
  bit    in_window;
  real   window_from_ns;
  real   window_to_ns;
  int    window_reads;
  int    window_writes;
  int    window_so_edges;
  int    polls;

  // Clamps closed in standby, and no switched clock in the window
  always @(tb.ticked)
    if (in_standby && !clamps_closed)
      tb.fail("clamps open in standby");

  always @(posedge so_clock)
    if (in_window)
      window_so_edges++;

  // ===========================================================================
  // Register access
  // ===========================================================================

  // The bench's own access tasks wait while its poll flag is set, which this
  // bench holds, so the transfers are called directly and the model is
  // updated here. A transfer counts for the window when it ends inside it.
  task automatic reg_write(int address, logic [31:0] data);
    tb.axi_write_body(address, data, 4'hF, tb.OKAY);
    tb.model_register_set(address, data);
    if (in_window)
      window_writes++;
  endtask

  task automatic reg_expect(int address, logic [31:0] expected, string name);
    logic [31:0] data;
    tb.axi_read_body(address, data, tb.OKAY);
    if (in_window)
      window_reads++;
    if (data !== expected)
      tb.fail($sformatf("%s (0x%03h) read 0x%08h, expected 0x%08h", name, address, data, expected));
  endtask

  // The given registers of every stream against the model
  task automatic expect_streams(int registers[$], string when);
    int address;
    for (int s = 0; s < STREAMS; s++)
      foreach (registers[r]) begin
        address = tb.stream_reg(s, registers[r]);
        reg_expect(address, tb.model_register(address),
                   $sformatf("%s[%0d] %s", tb.register_name(address & 'h3F), s, when));
      end
  endtask

  // Every register that the standby polls, and the write offsets
  task automatic check_registers(string when);
    expect_streams('{tb.REG_WRITE_OFFSET, tb.REG_COMMITTED, tb.REG_WRITTEN_LO, tb.REG_WRITTEN_HI, tb.REG_NEEDED_LO},
                   when);
  endtask

  // The driver's poll: STATUS, then COMMITTED and one WRITTEN_LO/HI pair of each stream
  task automatic poll();
    reg_expect(tb.REG_STATUS, 32'h2, "STATUS in standby");
    expect_streams('{tb.REG_COMMITTED, tb.REG_WRITTEN_LO, tb.REG_WRITTEN_HI}, "in standby");
    polls++;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  task automatic configure_streams();
    for (int s = 0; s < STREAMS; s++) begin
      reg_write(tb.stream_reg(s, tb.REG_BASE_LO), tb.stream_base(s) & 32'hFFFF_FFC0);
      reg_write(tb.stream_reg(s, tb.REG_BASE_HI), tb.stream_base(s) >> 32);
      reg_write(tb.stream_reg(s, tb.REG_SIZE), RING_SIZE);
      reg_write(tb.stream_reg(s, tb.REG_READ_OFFSET), tb.offset_word(1'b0, 16 * s));
      reg_write(tb.stream_reg(s, tb.REG_WRITE_OFFSET), tb.offset_word(1'b0, 16 * s));
    end
  endtask

  // Waves of 16 one-beat primitives, streams in turn, on a link whose credits
  // return six cycles after each request
  task automatic workload(int waves);
    so_wave wave;
    longint from;
    longint drained;
    tb.set_random_traffic(1'b0);
    for (int w = 0; w < waves; w++) begin
      wave = tb.make_wave(WAVE_PRIMS, 1, 1);
      for (int i = 0; i < WAVE_PRIMS; i++)
        tb.wave_add(wave, tb.make_prim(i % STREAMS, PRIM_BYTES, 3 + i % STREAMS, 1'b0));
      tb.fe_waiting.push_back(wave);
    end
    from = tb.cycle;
    tb.wait_idle(40 * waves * WAVE_PRIMS);
    drained = tb.cycle - 40;
    $display("standby: workload of %0d primitives in %0d cycles, %0d L2 requests, %0.2f bytes per cycle",
             tb.fe_prims_accepted, drained - from, tb.link_requests, real'(tb.link_bytes) / real'(drained - from));
  endtask

  task automatic power_down();
    longint requested;
    requested = tb.cycle;
    tb.power_down(2000);
    $display("standby: pwr_ack %0d cycles after the power request", tb.cycle - requested);
    in_standby = 1'b1;
  endtask

  // Called at the falling edge of clk at which pwr_ack is first seen high. The
  // window starts a quarter period after the next rising edge, so no edge
  // falls on its ends, and it holds a whole number of poll periods. Each poll
  // starts at the first slot of its period. The WRITE_OFFSET write comes
  // halfway through the fifth period.
  task automatic standby_window();
    real poll_ns;
    poll_ns = 2.0 * POLL_AXI_CYCLES * tb.period_ns;
    #(0.75 * tb.period_ns);
    window_from_ns = $realtime;
    window_to_ns   = window_from_ns + window_cycles * tb.period_ns;
    $dumpfile(dump_file);
    $dumpvars(0, tb.dut);
    in_window = 1'b1;

    for (int k = 0; k < window_cycles / (2 * POLL_AXI_CYCLES); k++) begin
      if ($realtime < window_from_ns + k * poll_ns)
        #(window_from_ns + k * poll_ns - $realtime);
      poll();
      if (k == 4) begin
        #(window_from_ns + 4.5 * poll_ns - $realtime);
        reg_write(tb.stream_reg(OFFSET_STREAM, tb.REG_WRITE_OFFSET), OFFSET_VALUE);
      end
    end

    #(window_to_ns - $realtime);
    in_window = 1'b0;
    $display("standby: window from_ns %0.3f to_ns %0.3f clk_cycles %0d period_ns %0.5f reads %0d writes %0d polls %0d",
             window_from_ns, window_to_ns, window_cycles, tb.period_ns, window_reads, window_writes, polls);
    #(tb.period_ns / 2.0);
    $dumpoff;
    if (window_reads != 13 * polls || window_writes != 1)
      tb.fail($sformatf("%0d reads and %0d writes in the window, expected %0d and 1", window_reads, window_writes,
                        13 * polls));
    if (window_so_edges != 0)
      tb.fail($sformatf("%0d edges of the switched clock in the window", window_so_edges));
  endtask

  task automatic power_up();
    in_standby = 1'b0;
    release_outputs();
    tb.power_up();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  // With its poll flag held set, the locked bench stops at the register read
  // that follows its reset, and its checks, front end, L2 link and model run
  // on under this sequence.
  initial tb.poll_busy = 1'b1;

  initial begin
    in_standby      = 1'b0;
    in_window       = 1'b0;
    window_reads    = 0;
    window_writes   = 0;
    window_so_edges = 0;
    polls           = 0;
    if (!$value$plusargs("window_cycles=%d", window_cycles))
      window_cycles = 20480;
    if (!$value$plusargs("dump=%s", dump_file))
      dump_file = "standby.vcd";

    wait (tb.axi_users == 1);
    if (window_cycles % (2 * POLL_AXI_CYCLES) != 0)
      tb.fail($sformatf("window of %0d clk cycles is not a whole number of poll periods", window_cycles));
    $display("standby: period %0.5f ns, window of %0d clk cycles", tb.period_ns, window_cycles);
    tb.cycles(30);
    reg_expect(tb.REG_STATUS, 32'h1, "STATUS after reset");
    configure_streams();
    workload(64);
    check_registers("after the workload");

    // VDD_SO may go once pwr_ack is high, so its outputs are unknown from then
    // on and stay so for the whole window
    power_down();
    force_outputs();
    standby_window();

    // The write landed in WRITE_OFFSET as well as COMMITTED
    check_registers("after the window");
    power_up();
    reg_expect(tb.REG_STATUS, 32'h1, "STATUS after the restore");
    check_registers("after the restore");

    $display("standby: %0d primitives, %0d records, %0d polls in the window", tb.fe_prims_accepted,
             tb.fe_records_accepted, polls);
    $display("standby: PASS");
    $finish;
  end

endmodule
