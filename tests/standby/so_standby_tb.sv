// -----------------------------------------------------------------------------
// so_standby_tb.sv
// Standby window after a workload, with driver polling
// -----------------------------------------------------------------------------

module so_standby_tb;

  timeunit      1ns;
  timeprecision 1ps;

  import so_tb_pkg::*;

  // ===========================================================================
  // Ports of the unit
  // ===========================================================================

  logic                 clk;
  logic                 clk_axi;
  logic                 rst_n;
  logic                 rst_axi_n;

  logic                 emit_valid;
  logic                 emit_ready;
  logic [255:0]         emit_data;
  logic [3:0]           emit_dwords;
  logic [TAG_W-1:0]     emit_tag;
  logic [1:0]           emit_stream;
  logic                 emit_last;
  logic [7:0]           emit_vertices;

  logic                 cmp_valid;
  logic                 cmp_ready;
  logic [TAG_W-1:0]     cmp_tag;
  logic [COUNT_W-1:0]   cmp_count;
  logic [COUNT_W-1:0]   cmp_data_count;
  logic                 cmp_tag_free;
  logic                 cmp_line_free;

  logic                 l2_req_valid;
  logic [47:6]          l2_req_addr;
  logic [511:0]         l2_req_data;
  logic [63:0]          l2_req_be;
  logic                 l2_credit;

  logic                 axi_awvalid;
  logic                 axi_awready;
  logic [11:0]          axi_awaddr;
  logic                 axi_wvalid;
  logic                 axi_wready;
  logic [31:0]          axi_wdata;
  logic [3:0]           axi_wstrb;
  logic                 axi_bvalid;
  logic                 axi_bready;
  logic [1:0]           axi_bresp;
  logic                 axi_arvalid;
  logic                 axi_arready;
  logic [11:0]          axi_araddr;
  logic                 axi_rvalid;
  logic                 axi_rready;
  logic [31:0]          axi_rdata;
  logic [1:0]           axi_rresp;

  logic                 pwr_req;
  logic                 pwr_ack;
  logic                 scan_en;
  logic                 test_mode;
  logic [23:0]          scan_in;
  logic [23:0]          scan_out;
  logic                 mbist_en;
  logic                 mbist_done;
  logic                 mbist_fail;

  antshrike_so dut (.*);

  // Forces on the switched inputs of the clamps, with probes of the clamps and
  // of the switched clock, generated from the netlist
  wire so_clock;
  wire clamps_closed;

  `include "clamp_forces.svh"

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // clk_axi toggles on every rising edge of clk, so its rising edges fall on
  // every other clk rising edge. Edge times are kept absolute to avoid drift.
  real period_ns;
  real next_edge_ns;

  initial begin
    period_ns = 1.06665;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk          = 1'b0;
    clk_axi      = 1'b0;
    next_edge_ns = 0.0;
    forever begin
      next_edge_ns = next_edge_ns + period_ns / 2.0;
      #(next_edge_ns - $realtime);
      clk     = 1'b1;
      clk_axi = ~clk_axi;
      next_edge_ns = next_edge_ns + period_ns / 2.0;
      #(next_edge_ns - $realtime);
      clk     = 1'b0;
    end
  end

  // ===========================================================================
  // Run state
  // ===========================================================================

  localparam int     WAVE_PRIMS       = 16;
  localparam int     PRIM_BYTES       = 32;
  localparam int     CREDIT_LATENCY   = 6;
  localparam int     POLL_AXI_CYCLES  = 1024;
  localparam longint RING_BASE        = 64'h0000_1234_0000_0000;
  localparam longint RING_SIZE        = 64'h0010_0000;

  localparam int REG_STATUS       = 12'h000;
  localparam int REG_BASE_LO      = 12'h100;
  localparam int REG_BASE_HI      = 12'h104;
  localparam int REG_SIZE         = 12'h108;
  localparam int REG_WRITE_OFFSET = 12'h10C;
  localparam int REG_READ_OFFSET  = 12'h110;
  localparam int REG_WRITTEN_LO   = 12'h114;
  localparam int REG_WRITTEN_HI   = 12'h118;
  localparam int REG_NEEDED_LO    = 12'h11C;
  localparam int REG_COMMITTED    = 12'h124;

  longint cycle;
  bit     started;
  bit     failed;

  // Register model: every primitive fits, so WRITTEN and NEEDED move together
  // and COMMITTED equals WRITE_OFFSET once the drain is over.
  longint      model_write    [STREAMS];
  longint      model_written  [STREAMS];
  logic [31:0] model_offset   [STREAMS];
  logic [31:0] model_committed[STREAMS];

  // Front end and L2 link
  int     waves_left;
  int     tags_free;
  int     lines_free;
  int     next_tag;
  bit     wave_open;
  int     wave_first_tag;
  int     wave_index;
  int     uid;
  int     record_tags[$];
  longint record_due[$];
  longint credit_due[$];
  int     credits_out;
  longint beats_taken;
  longint records_taken;
  longint requests;
  longint request_bytes;
  longint workload_from;
  longint workload_to;

  // Standby window
  int     window_cycles;
  bit     in_standby;
  bit     in_window;
  real    window_from_ns;
  real    window_to_ns;
  int     window_reads;
  int     window_writes;
  int     window_so_edges;
  int     polls;
  int     offset_stream;
  logic [31:0] offset_value;
  string  dump_file;

  function automatic void fail(string reason);
    if (!failed)
      $display("standby: FAIL cycle %0d: %s", cycle, reason);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic int stream_reg(int stream, int register);
    return register + 32'h40 * stream;
  endfunction

  function automatic logic [31:0] offset_word(longint offset);
    return {1'b0, offset[30:2], 2'b00};
  endfunction

  function automatic longint stream_base(int stream);
    return RING_BASE + 64'h0100_0000 * stream;
  endfunction

  // ===========================================================================
  // Front end and L2 link, once a cycle at the falling edge of clk
  // ===========================================================================

  // Waves of 16 one-beat primitives, streams in turn, launched as soon as the
  // pool has their tags and lines. Each record follows its wave's last beat.
  function automatic bit may_send();
    return rst_n && !pwr_req && !pwr_ack;
  endfunction

  function automatic void front_end();
    int stream;
    if (!may_send()) begin
      emit_valid = 1'b0;
      cmp_valid  = 1'b0;
      return;
    end

    // Launch
    if (!wave_open && waves_left > 0 && tags_free >= WAVE_PRIMS && lines_free >= WAVE_PRIMS) begin
      wave_open      = 1'b1;
      wave_first_tag = next_tag;
      wave_index     = 0;
      next_tag       = (next_tag + WAVE_PRIMS) % ROB_DEPTH;
      tags_free     -= WAVE_PRIMS;
      lines_free    -= WAVE_PRIMS;
      waves_left--;
    end

    // Beats
    emit_valid = 1'b0;
    emit_last  = 1'b0;
    if (wave_open) begin
      stream        = wave_index % STREAMS;
      emit_valid    = 1'b1;
      emit_last     = 1'b1;
      emit_dwords   = 4'(PRIM_BYTES / 4);
      emit_tag      = TAG_W'((wave_first_tag + wave_index) % ROB_DEPTH);
      emit_stream   = 2'(stream);
      emit_vertices = 8'(3 + stream);
      for (int i = 0; i < 8; i++)
        emit_data[32 * i +: 32] = data_dword(uid, i);
      if (emit_ready === 1'b1) begin
        beats_taken++;
        uid++;
        model_write[stream]   += PRIM_BYTES;
        model_written[stream] += 3 + stream;
        wave_index++;
        if (wave_index == WAVE_PRIMS) begin
          wave_open = 1'b0;
          record_tags.push_back(wave_first_tag);
          record_due.push_back(cycle + 1);
        end
      end
    end

    // Records
    cmp_valid = 1'b0;
    if (record_tags.size() > 0 && record_due[0] <= cycle) begin
      cmp_valid      = 1'b1;
      cmp_tag        = TAG_W'(record_tags[0]);
      cmp_count      = COUNT_W'(WAVE_PRIMS);
      cmp_data_count = COUNT_W'(WAVE_PRIMS);
      if (cmp_ready === 1'b1) begin
        records_taken++;
        void'(record_tags.pop_front());
        void'(record_due.pop_front());
      end
    end
  endfunction

  // Every request lies inside a ring, and its credit comes back a fixed time later
  function automatic void l2_link();
    longint address;
    bit     in_ring;
    l2_credit = 1'b0;
    if (!rst_n)
      return;
    if (l2_req_valid === 1'b1) begin
      address = {l2_req_addr, 6'b0};
      in_ring  = 1'b0;
      for (int s = 0; s < STREAMS; s++)
        if (address >= stream_base(s) && address < stream_base(s) + RING_SIZE)
          in_ring = 1'b1;
      if (!in_ring)
        fail($sformatf("L2 request to 0x%012h, outside every ring", address));
      if ($isunknown(l2_req_be) || l2_req_be == '0)
        fail("L2 request without a known byte enable");
      requests++;
      request_bytes += $countones(l2_req_be);
      credits_out++;
      if (credits_out > L2_CREDITS)
        fail($sformatf("L2 request without a credit (%0d outstanding)", credits_out));
      credit_due.push_back(cycle + CREDIT_LATENCY);
    end
    if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      credits_out--;
      l2_credit = 1'b1;
    end
  endfunction

  function automatic void returns();
    if (!rst_n || pwr_ack === 1'b1)
      return;
    if (cmp_tag_free === 1'b1)
      tags_free++;
    if (cmp_line_free === 1'b1)
      lines_free++;
    if (tags_free > ROB_DEPTH || lines_free > LINES)
      fail($sformatf("more returns than reservations: %0d tags, %0d lines", tags_free, lines_free));
  endfunction

  // Rest values with VDD_SO off, and the window's own conditions
  function automatic void check_standby();
    if (!in_standby)
      return;
    if (pwr_ack !== 1'b1)
      fail($sformatf("pwr_ack %b in standby", pwr_ack));
    if (!clamps_closed)
      fail("clamps open in standby");
    if ({emit_ready, cmp_ready, cmp_tag_free, cmp_line_free, l2_req_valid, mbist_done, mbist_fail} !== '0 ||
        l2_req_addr !== '0 || l2_req_data !== '0 || l2_req_be !== '0 || scan_out[19:0] !== '0)
      fail("output off its rest value in standby");
    if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
      fail("unknown AXI4-Lite control output in standby");
  endfunction

  always @(negedge clk) begin
    if ($realtime > 0.0) begin
      cycle++;
      if (started) begin
        returns();
        l2_link();
        front_end();
        check_standby();
      end
    end
  end

  always @(posedge so_clock) begin
    if (in_window)
      window_so_edges++;
  end

  // ===========================================================================
  // AXI4-Lite driver
  // ===========================================================================

  // A slot is a falling edge of clk inside the high phase of clk_axi. A
  // transfer seen with valid and ready at a slot is taken at the next clk_axi edge.
  task automatic axi_slot();
    do @(negedge clk); while (clk_axi !== 1'b1);
  endtask

  task automatic axi_write(int address, logic [31:0] data);
    bit address_done;
    bit data_done;
    int slots;
    axi_slot();
    axi_awvalid  = 1'b1;
    axi_awaddr   = 12'(address);
    axi_wvalid   = 1'b1;
    axi_wdata    = data;
    axi_wstrb    = 4'hF;
    address_done = 1'b0;
    data_done    = 1'b0;
    slots        = 0;
    while (!address_done || !data_done) begin
      if (axi_awvalid && axi_awready === 1'b1)
        address_done = 1'b1;
      if (axi_wvalid && axi_wready === 1'b1)
        data_done = 1'b1;
      if (address_done && data_done && in_window)
        window_writes++;
      axi_slot();
      if (address_done)
        axi_awvalid = 1'b0;
      if (data_done)
        axi_wvalid = 1'b0;
      slots++;
      if (slots > 200)
        fail($sformatf("AXI write to 0x%03h not accepted", address));
    end
    axi_bready = 1'b1;
    slots      = 0;
    while (axi_bvalid !== 1'b1) begin
      axi_slot();
      slots++;
      if (slots > 200)
        fail($sformatf("AXI write to 0x%03h got no response", address));
    end
    if (axi_bresp !== 2'b00)
      fail($sformatf("AXI write to 0x%03h: bresp %b", address, axi_bresp));
    axi_slot();
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(int address, output logic [31:0] data);
    int slots;
    axi_slot();
    axi_arvalid = 1'b1;
    axi_araddr  = 12'(address);
    slots       = 0;
    while (axi_arready !== 1'b1) begin
      axi_slot();
      slots++;
      if (slots > 200)
        fail($sformatf("AXI read of 0x%03h not accepted", address));
    end
    if (in_window)
      window_reads++;
    axi_slot();
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;
    slots       = 0;
    while (axi_rvalid !== 1'b1) begin
      axi_slot();
      slots++;
      if (slots > 200)
        fail($sformatf("AXI read of 0x%03h got no data", address));
    end
    data = axi_rdata;
    if (axi_rresp !== 2'b00)
      fail($sformatf("AXI read of 0x%03h: rresp %b", address, axi_rresp));
    axi_slot();
    axi_rready = 1'b0;
  endtask

  task automatic reg_expect(int address, logic [31:0] expected, string name);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected)
      fail($sformatf("%s (0x%03h) read 0x%08h, expected 0x%08h", name, address, data, expected));
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_all();
    int waited;
    rst_n     = 1'b0;
    rst_axi_n = 1'b0;
    cycles(10);
    started   = 1'b1;
    rst_n     = 1'b1;
    rst_axi_n = 1'b1;
    waited    = 0;
    while (pwr_ack !== 1'b0) begin
      cycles(1);
      waited++;
      if (waited > 24)
        fail("pwr_ack still high 24 cycles after the reset");
    end
    cycles(30);
    reg_expect(REG_STATUS, 32'h1, "STATUS after reset");
  endtask

  task automatic configure_streams();
    for (int s = 0; s < STREAMS; s++) begin
      axi_write(stream_reg(s, REG_BASE_LO), stream_base(s) & 32'hFFFF_FFC0);
      axi_write(stream_reg(s, REG_BASE_HI), stream_base(s) >> 32);
      axi_write(stream_reg(s, REG_SIZE), RING_SIZE);
      axi_write(stream_reg(s, REG_READ_OFFSET), offset_word(16 * s));
      axi_write(stream_reg(s, REG_WRITE_OFFSET), offset_word(16 * s));
      model_write[s]   = 16 * s;
      model_written[s] = 0;
    end
  endtask

  task automatic workload(int waves);
    int waited;
    waves_left    = waves;
    workload_from = cycle;
    waited        = 0;
    while (waves_left > 0 || wave_open || record_tags.size() > 0 || tags_free != ROB_DEPTH ||
           lines_free != LINES || credits_out != 0) begin
      cycles(1);
      waited++;
      if (waited > 40 * waves * WAVE_PRIMS)
        fail($sformatf("workload not drained: %0d waves left, %0d tags and %0d lines free, %0d credits out",
                       waves_left, tags_free, lines_free, credits_out));
    end
    workload_to = cycle;
    cycles(40);
    if (request_bytes != beats_taken * PRIM_BYTES)
      fail($sformatf("%0d bytes written to L2 for %0d primitives of %0d bytes", request_bytes, beats_taken,
                     PRIM_BYTES));
    $display("standby: workload of %0d primitives in %0d cycles, %0d L2 requests, %0.2f bytes per cycle",
             beats_taken, workload_to - workload_from, requests,
             real'(request_bytes) / real'(workload_to - workload_from));
  endtask

  // Every register that the standby polls, and the write offsets, against the model
  task automatic check_registers(string when);
    for (int s = 0; s < STREAMS; s++) begin
      reg_expect(stream_reg(s, REG_WRITE_OFFSET), model_offset[s], $sformatf("WRITE_OFFSET[%0d] %s", s, when));
      reg_expect(stream_reg(s, REG_COMMITTED), model_committed[s], $sformatf("COMMITTED[%0d] %s", s, when));
      reg_expect(stream_reg(s, REG_WRITTEN_LO), model_written[s][31:0], $sformatf("WRITTEN_LO[%0d] %s", s, when));
      reg_expect(stream_reg(s, REG_WRITTEN_HI), model_written[s][63:32], $sformatf("WRITTEN_HI[%0d] %s", s, when));
      reg_expect(stream_reg(s, REG_NEEDED_LO), model_written[s][31:0], $sformatf("NEEDED_LO[%0d] %s", s, when));
    end
  endtask

  // The driver's poll: STATUS, then COMMITTED and one WRITTEN_LO/HI pair of each stream
  task automatic poll();
    reg_expect(REG_STATUS, 32'h2, "STATUS in standby");
    for (int s = 0; s < STREAMS; s++) begin
      reg_expect(stream_reg(s, REG_COMMITTED), model_committed[s], $sformatf("COMMITTED[%0d] in standby", s));
      reg_expect(stream_reg(s, REG_WRITTEN_LO), model_written[s][31:0], $sformatf("WRITTEN_LO[%0d] in standby", s));
      reg_expect(stream_reg(s, REG_WRITTEN_HI), model_written[s][63:32], $sformatf("WRITTEN_HI[%0d] in standby", s));
    end
    polls++;
  endtask

  task automatic power_down();
    int waited;
    pwr_req = 1'b1;
    waited  = 0;
    while (pwr_ack !== 1'b1) begin
      cycles(1);
      waited++;
      if (waited > 2000)
        fail("no pwr_ack within 2000 cycles of the power request");
    end
    $display("standby: pwr_ack %0d cycles after the power request", waited);
    in_standby = 1'b1;
  endtask

  // Called at the falling edge of clk at which pwr_ack is first seen high. The
  // window starts a quarter period after the next rising edge, so no edge
  // falls on its ends, and it holds a whole number of poll periods. Each poll
  // starts at the first slot of its period. The WRITE_OFFSET write comes
  // halfway through the fifth period.
  task automatic standby_window();
    real poll_ns;
    poll_ns = 2.0 * POLL_AXI_CYCLES * period_ns;
    #(0.75 * period_ns);
    window_from_ns = $realtime;
    window_to_ns   = window_from_ns + window_cycles * period_ns;
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    in_window = 1'b1;

    for (int k = 0; k < window_cycles / (2 * POLL_AXI_CYCLES); k++) begin
      if ($realtime < window_from_ns + k * poll_ns)
        #(window_from_ns + k * poll_ns - $realtime);
      poll();
      if (k == 4) begin
        #(window_from_ns + 4.5 * poll_ns - $realtime);
        axi_write(stream_reg(offset_stream, REG_WRITE_OFFSET), offset_value);
        model_offset[offset_stream]    = offset_value;
        model_committed[offset_stream] = offset_value;
      end
    end

    #(window_to_ns - $realtime);
    in_window = 1'b0;
    $display("standby: window from_ns %0.3f to_ns %0.3f clk_cycles %0d period_ns %0.5f reads %0d writes %0d polls %0d",
             window_from_ns, window_to_ns, window_cycles, period_ns, window_reads, window_writes, polls);
    #(period_ns / 2.0);
    $dumpoff;
    if (window_reads != 13 * polls || window_writes != 1)
      fail($sformatf("%0d reads and %0d writes in the window, expected %0d and 1", window_reads, window_writes,
                     13 * polls));
    if (window_so_edges != 0)
      fail($sformatf("%0d edges of the switched clock in the window", window_so_edges));
  endtask

  task automatic power_up();
    int waited;
    in_standby = 1'b0;
    release_outputs();
    pwr_req = 1'b0;
    waited  = 0;
    while (pwr_ack !== 1'b0) begin
      cycles(1);
      waited++;
      if (waited > 24)
        fail("pwr_ack still high 24 cycles after pwr_req fell");
    end
    next_tag = 0;
  endtask

  initial begin
    rst_n          = 1'b0;
    rst_axi_n      = 1'b0;
    emit_valid     = 1'b0;
    emit_data      = '0;
    emit_dwords    = '0;
    emit_tag       = '0;
    emit_stream    = '0;
    emit_last      = 1'b0;
    emit_vertices  = '0;
    cmp_valid      = 1'b0;
    cmp_tag        = '0;
    cmp_count      = '0;
    cmp_data_count = '0;
    l2_credit      = 1'b0;
    axi_awvalid    = 1'b0;
    axi_awaddr     = '0;
    axi_wvalid     = 1'b0;
    axi_wdata      = '0;
    axi_wstrb      = '0;
    axi_bready     = 1'b0;
    axi_arvalid    = 1'b0;
    axi_araddr     = '0;
    axi_rready     = 1'b0;
    pwr_req        = 1'b0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;
    mbist_en       = 1'b0;

    cycle           = 0;
    started         = 1'b0;
    failed          = 1'b0;
    waves_left      = 0;
    tags_free       = ROB_DEPTH;
    lines_free      = LINES;
    next_tag        = 0;
    wave_open       = 1'b0;
    uid             = 0;
    credits_out     = 0;
    beats_taken     = 0;
    records_taken   = 0;
    requests        = 0;
    request_bytes   = 0;
    in_standby      = 1'b0;
    in_window       = 1'b0;
    window_reads    = 0;
    window_writes   = 0;
    window_so_edges = 0;
    polls           = 0;
    offset_stream   = 1;
    offset_value    = 32'h8000_4A40;

    if (!$value$plusargs("window_cycles=%d", window_cycles))
      window_cycles = 20480;
    if (!$value$plusargs("dump=%s", dump_file))
      dump_file = "standby.vcd";
    if (window_cycles % (2 * POLL_AXI_CYCLES) != 0)
      fail($sformatf("window of %0d clk cycles is not a whole number of poll periods", window_cycles));
    $display("standby: period %0.5f ns, window of %0d clk cycles", period_ns, window_cycles);

    reset_all();
    configure_streams();
    workload(64);
    for (int s = 0; s < STREAMS; s++) begin
      model_offset[s]    = offset_word(model_write[s]);
      model_committed[s] = model_offset[s];
    end
    check_registers("after the workload");

    // VDD_SO may go once pwr_ack is high, so its outputs are unknown from then
    // on and stay so for the whole window
    power_down();
    force_outputs();
    standby_window();

    // The write landed in WRITE_OFFSET as well as COMMITTED
    check_registers("after the window");
    power_up();
    reg_expect(REG_STATUS, 32'h1, "STATUS after the restore");
    check_registers("after the restore");

    $display("standby: %0d primitives, %0d records, %0d polls in the window", beats_taken, records_taken, polls);
    $display("standby: PASS");
    $finish;
  end

  // Watchdog in simulated time, for a run whose clock stops
  initial begin
    #(200us);
    fail("watchdog at 200 us of simulated time");
  end

endmodule
