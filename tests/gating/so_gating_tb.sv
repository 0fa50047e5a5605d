// -----------------------------------------------------------------------------
// so_gating_tb.sv
// Standby, reset and BIST cases of the clock gates
// -----------------------------------------------------------------------------

module so_gating_tb;

  timeunit      1ns;
  timeprecision 1ps;

  import so_tb_pkg::*;

  antshrike_so_tb tb ();

  // The netlist's force file also drives these probes
  wire so_clock;
  wire clamps_closed;

`ifdef SO_NETLIST
  `include "clamp_forces.svh"
`else
  `include "core_forces.svh"
`endif
  `include "register_probes.svh"

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam int OKAY             = 0;
  localparam int SLVERR           = 2;

  localparam int REG_STATUS       = 'h000;
  localparam int REG_BASE_LO      = 'h00;
  localparam int REG_BASE_HI      = 'h04;
  localparam int REG_SIZE         = 'h08;
  localparam int REG_WRITE_OFFSET = 'h0C;
  localparam int REG_READ_OFFSET  = 'h10;
  localparam int REG_WRITTEN_LO   = 'h14;
  localparam int REG_WRITTEN_HI   = 'h18;
  localparam int REG_NEEDED_LO    = 'h1C;
  localparam int REG_NEEDED_HI    = 'h20;
  localparam int REG_COMMITTED    = 'h24;

  function automatic int stream_reg(int stream, int register);
    return 'h100 + 'h40 * stream + register;
  endfunction

  function automatic bit is_stream_page(int address);
    return address >= 'h100 && address < 'h200 && (address & 3) == 0;
  endfunction

  function automatic bit is_mapped(int address);
    return address == REG_STATUS || (is_stream_page(address) && (address & 'h3F) <= REG_COMMITTED);
  endfunction

  function automatic string register_name(int address);
    string names[10] = '{"BASE_LO", "BASE_HI", "SIZE", "WRITE_OFFSET", "READ_OFFSET", "WRITTEN_LO", "WRITTEN_HI",
                         "NEEDED_LO", "NEEDED_HI", "COMMITTED"};
    if (address == REG_STATUS)
      return "STATUS";
    if (!is_mapped(address))
      return "unmapped";
    return $sformatf("%s[%0d]", names[(address & 'h3F) / 4], (address >> 6) & 3);
  endfunction

  // Registers that a write changes, COMMITTED and STATUS being read only
  function automatic bit is_writable(int address);
    return is_stream_page(address) && (address & 'h3F) <= REG_NEEDED_HI;
  endfunction

  // ===========================================================================
  // Expected register values
  // ===========================================================================

  // The bench's model holds the registers. This bench adds STATUS and the
  // counter shadows, which a read of a low half loads.
  string       test;
  bit          powered_down;
  logic [31:0] shadow_written[STREAMS];
  logic [31:0] shadow_needed [STREAMS];

  function automatic logic [31:0] expected_read(int address);
    int index;
    int s;
    if (address == REG_STATUS)
      return powered_down ? 32'h2 : 32'h1;
    if (!is_mapped(address))
      return 32'h0;
    index = address & 'h3F;
    s     = (address >> 6) & 3;
    if (index == REG_WRITTEN_HI)
      return shadow_written[s];
    if (index == REG_NEEDED_HI)
      return shadow_needed[s];
    if (index == REG_COMMITTED)
      return committed(s);
    return tb.model_register(address);
  endfunction

  // COMMITTED holds the value last loaded, moved on to the end offset of each
  // written primitive whose credits are back. Only values that have stood
  // for the three clk edges that an update may take are asked for.
  function automatic logic [31:0] committed(int s);
    logic [31:0] value;
    value = tb.commit_value[s][0];
    for (int k = 1; k < tb.commit_value[s].size(); k++) begin
      if (tb.commit_prim[s][k].visible_cycle < 0)
        break;
      if (tb.commit_prim[s][k].visible_cycle + 3 > tb.cycle)
        tb.fail($sformatf("gating: COMMITTED[%0d] asked for while it may be moving", s));
      value = tb.commit_value[s][k];
    end
    return value;
  endfunction

  // A read as it is served: a low half loads its counter's shadow
  function automatic logic [31:0] model_read(int address);
    int s;
    s = (address >> 6) & 3;
    if (is_stream_page(address) && (address & 'h3F) == REG_WRITTEN_LO)
      shadow_written[s] = tb.model_register(address + 4);
    if (is_stream_page(address) && (address & 'h3F) == REG_NEEDED_LO)
      shadow_needed[s] = tb.model_register(address + 4);
    return expected_read(address);
  endfunction

  function automatic void model_write(int address, logic [31:0] data, logic [3:0] strobe);
    if (is_writable(address))
      tb.model_register_set(address, tb.strobe_merge(tb.model_register(address), data, strobe));
  endfunction

  function automatic void shadows_reset();
    for (int s = 0; s < STREAMS; s++) begin
      shadow_written[s] = '0;
      shadow_needed[s]  = '0;
    end
  endfunction

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================

  // One access of a list that runs on both channels at once. A valid rises
  // once its channel is free and the given number of clk_axi cycles have
  // passed, no earlier than cycle at of the list and clk cycle from_cycle. A
  // write address may therefore run ahead of its data, and a later write's
  // address may wait while an earlier write waits for its data.
  class axi_access;
    bit          write;
    int          address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          address_wait;
    int          data_wait;
    int          at;
    longint      from_cycle;
    int          address_slot;
    int          data_slot;
    int          accepted;
    longint      accepted_cycle;
    logic [31:0] expected;
    int          response;
  endclass

  // Values of the last transfer, which the channel registers keep
  int          last_write_address;
  logic [31:0] last_write_data;
  logic [3:0]  last_write_strobe;
  bit          last_write_error;
  int          last_read_address;
  logic [31:0] last_read_data;
  bit          last_read_error;

  int          accesses_done;
  int          same_cycle_reads;
  int          address_leads;
  int          response_stall_permille;

  function automatic axi_access access(bit write, int address, logic [31:0] data, logic [3:0] strobe,
                                       int address_wait, int data_wait, int at);
    axi_access item;
    item              = new;
    item.write        = write;
    item.address      = address;
    item.data         = data;
    item.strobe       = strobe;
    item.address_wait = address_wait;
    item.data_wait    = data_wait;
    item.at           = at;
    item.from_cycle   = 0;
    item.accepted     = -1;
    item.response     = is_mapped(address) ? OKAY : SLVERR;
    return item;
  endfunction

  // Runs the accesses from the current clk cycle. The handshakes of each
  // clk_axi edge are decided in the clk cycle before it, from the valids
  // driven then and the readies, which change only at clk_axi edges, so a
  // valid raised in any clk cycle is seen at the next clk_axi edge. The
  // model takes a write once its later handshake has passed, and a read
  // takes its expected value after any write accepted at the same edge, as
  // the ordering rule of the AXI4-Lite port requires.
  task automatic axi_run(axi_access accesses[$]);
    axi_access writes[$];
    axi_access reads[$];
    int        slot;
    int        aw_index;
    int        w_index;
    int        b_index;
    int        ar_index;
    int        r_index;
    int        aw_free;
    int        w_free;
    int        ar_free;
    bit        aw_taken;
    bit        w_taken;
    bit        ar_taken;
    bit        b_taken;
    bit        r_taken;
    axi_access item;
    foreach (accesses[i])
      if (accesses[i].write)
        writes.push_back(accesses[i]);
      else
        reads.push_back(accesses[i]);
    aw_index = 0;
    w_index  = 0;
    b_index  = 0;
    ar_index = 0;
    r_index  = 0;
    aw_free  = 0;
    w_free   = 0;
    ar_free  = 0;
    slot     = 0;
    tb.axi_write_open = 1'b1;
    while (b_index < writes.size() || r_index < reads.size()) begin
      if (slot > 400 + 40 * accesses.size())
        tb.fail($sformatf("gating: AXI accesses not done after %0d clk_axi cycles (%0d of %0d writes, %0d of %0d reads)",
                          slot, b_index, writes.size(), r_index, reads.size()));

      // Valids of this cycle
      if (!tb.axi_awvalid && aw_index < writes.size() && slot >= aw_free + writes[aw_index].address_wait &&
          slot >= writes[aw_index].at && tb.cycle >= writes[aw_index].from_cycle) begin
        tb.axi_awvalid = 1'b1;
        tb.axi_awaddr  = 12'(writes[aw_index].address);
      end
      if (!tb.axi_wvalid && w_index < writes.size() && slot >= w_free + writes[w_index].data_wait &&
          slot >= writes[w_index].at && tb.cycle >= writes[w_index].from_cycle) begin
        tb.axi_wvalid = 1'b1;
        tb.axi_wdata  = writes[w_index].data;
        tb.axi_wstrb  = writes[w_index].strobe;
      end
      if (!tb.axi_arvalid && ar_index < reads.size() && slot >= ar_free + reads[ar_index].address_wait &&
          slot >= reads[ar_index].at && tb.cycle >= reads[ar_index].from_cycle) begin
        tb.axi_arvalid = 1'b1;
        tb.axi_araddr  = 12'(reads[ar_index].address);
      end
      tb.axi_bready = !tb.random_chance(response_stall_permille);
      tb.axi_rready = !tb.random_chance(response_stall_permille);

      // A clk cycle in the high half of clk_axi comes before a falling edge
      // of clk_axi, so the decision waits for the next cycle
      if (tb.clk_axi !== 1'b0) begin
        tb.step();
        continue;
      end

      // Handshakes at the coming clk_axi edge. Responses are checked now,
      // and the rest is booked after the edge, when the registers take it.
      aw_taken = tb.axi_awvalid && tb.axi_awready === 1'b1;
      w_taken  = tb.axi_wvalid && tb.axi_wready === 1'b1;
      ar_taken = tb.axi_arvalid && tb.axi_arready === 1'b1;
      b_taken  = tb.axi_bvalid === 1'b1 && tb.axi_bready;
      r_taken  = tb.axi_rvalid === 1'b1 && tb.axi_rready;
      if (b_taken) begin
        if (b_index >= writes.size() || writes[b_index].accepted < 0)
          tb.fail("gating: write response without an accepted write");
        item = writes[b_index];
        if (tb.axi_bresp !== 2'(item.response))
          tb.fail($sformatf("gating: write of 0x%08h to %s (0x%03h): bresp %0d, expected %0d", item.data,
                            register_name(item.address), item.address, tb.axi_bresp, item.response));
      end
      if (r_taken) begin
        if (r_index >= reads.size() || reads[r_index].accepted < 0)
          tb.fail("gating: read data without an accepted read");
        item = reads[r_index];
        if (tb.axi_rdata !== item.expected || tb.axi_rresp !== 2'(item.response))
          tb.fail($sformatf("gating: read of %s (0x%03h) returned 0x%08h with rresp %0d, expected 0x%08h with %0d",
                            register_name(item.address), item.address, tb.axi_rdata, tb.axi_rresp, item.expected,
                            item.response));
      end

      tb.step();

      // A write is accepted with its later handshake, and a read accepted at
      // the same edge comes after it
      if (aw_taken) begin
        tb.axi_awvalid = 1'b0;
        writes[aw_index].address_slot = slot;
        last_write_address = writes[aw_index].address;
        aw_index++;
        aw_free = slot + 1;
      end
      if (w_taken) begin
        tb.axi_wvalid = 1'b0;
        writes[w_index].data_slot = slot;
        last_write_data   = writes[w_index].data;
        last_write_strobe = writes[w_index].strobe;
        w_index++;
        w_free = slot + 1;
      end
      if ((aw_taken || w_taken) && aw_index > b_index && w_index > b_index && writes[b_index].accepted < 0) begin
        item                = writes[b_index];
        item.accepted       = slot;
        item.accepted_cycle = tb.cycle;
        if (item.data_slot > item.address_slot)
          address_leads++;
        model_write(item.address, item.data, item.strobe);
        last_write_error = item.response != OKAY;
      end
      if (ar_taken) begin
        tb.axi_arvalid = 1'b0;
        item                = reads[ar_index];
        item.accepted       = slot;
        item.accepted_cycle = tb.cycle;
        item.expected  = model_read(item.address);
        if (b_index < writes.size() && writes[b_index].accepted == slot)
          same_cycle_reads++;
        last_read_address = item.address;
        last_read_data    = item.expected;
        last_read_error   = item.response != OKAY;
        ar_index++;
        ar_free = slot + 1;
      end
      if (b_taken) begin
        b_index++;
        accesses_done++;
      end
      if (r_taken) begin
        r_index++;
        accesses_done++;
      end
      slot++;
    end
    tb.axi_idle();
    tb.axi_write_open = 1'b0;
  endtask

  task automatic reg_write(int address, logic [31:0] data);
    axi_access accesses[$];
    accesses.push_back(access(1'b1, address, data, 4'hF, 0, 0, 0));
    axi_run(accesses);
  endtask

  task automatic reg_read(int address);
    axi_access accesses[$];
    accesses.push_back(access(1'b0, address, '0, '0, 0, 0, 0));
    axi_run(accesses);
  endtask

  // Every register of every stream and STATUS, each low half before its high
  // half, one access at a time
  task automatic check_registers();
    axi_access accesses[$];
    accesses.push_back(access(1'b0, REG_STATUS, '0, '0, 0, 0, 0));
    for (int s = 0; s < STREAMS; s++)
      for (int index = 0; index <= REG_COMMITTED; index += 4)
        accesses.push_back(access(1'b0, stream_reg(s, index), '0, '0, 1, 0, 0));
    axi_run(accesses);
  endtask

  task automatic configure_stream(int stream, longint base, longint size, bit wrap, longint offset);
    reg_write(stream_reg(stream, REG_BASE_LO), {base[31:6], 6'b0});
    reg_write(stream_reg(stream, REG_BASE_HI), {16'b0, base[47:32]});
    reg_write(stream_reg(stream, REG_SIZE), {1'b0, size[30:6], 6'b0});
    reg_write(stream_reg(stream, REG_READ_OFFSET), tb.offset_word(wrap, offset));
    reg_write(stream_reg(stream, REG_WRITE_OFFSET), tb.offset_word(wrap, offset));
  endtask

  // ===========================================================================
  // Always-on registers
  // ===========================================================================

  // Each register is compared with the value that the specification and the
  // model give it. The checks run at one of three points: right after rst_n
  // has held the clk registers (the clk cycle after its last reset edge),
  // right after rst_axi_n has held the clk_axi registers, and with the unit
  // settled. The AXI4-Lite channel registers are left to the settled check
  // after rst_n, since the port may be taking an access then.
  localparam int IN_RESET     = 0;
  localparam int IN_AXI_RESET = 1;
  localparam int SETTLED      = 2;

  int          flops_checked;
  int          flops_deferred;
  bit          deferring;
  int          groups_wrong;
  string       check_point;

  function automatic void check_group(string name, logic [255:0] seen, logic [255:0] expected, int bits);
    int wrong;
    int first;
    if (deferring) begin
      flops_deferred += bits;
      return;
    end
    wrong = 0;
    first = -1;
    for (int b = 0; b < bits; b++)
      if (seen[b] !== expected[b]) begin
        wrong++;
        if (first < 0)
          first = b;
      end
    flops_checked += bits;
    if (wrong == 0)
      return;
    groups_wrong++;
    if (groups_wrong <= 20)
      $display("registers %s: %s has %0d of %0d bits wrong, first bit %0d is %b, expected %b (0x%0h, expected 0x%0h)",
               check_point, name, wrong, bits, first, seen[first], expected[first], seen, expected);
  endfunction

  function automatic void check_always_on(int point, bit running, string label);
    logic [255:0] expected;
    logic [31:0]  word;
    bit           axi_reset;
    axi_reset     = point == IN_AXI_RESET;
    flops_checked  = 0;
    flops_deferred = 0;
    deferring      = 1'b0;
    groups_wrong   = 0;
    check_point    = label;

    // Offsets and counters on clk, from the model
    expected = '0;
    for (int s = 0; s < STREAMS; s++) begin
      word = tb.model_register(stream_reg(s, REG_WRITE_OFFSET));
      expected[30 * s +: 30] = word[31:2];
    end
    check_group("WRITE_OFFSET", ao_write_offset, expected, 120);
    expected = '0;
    for (int s = 0; s < STREAMS; s++) begin
      word = committed(s);
      expected[30 * s +: 30] = word[31:2];
    end
    check_group("COMMITTED", ao_committed, expected, 120);
    expected = '0;
    for (int s = 0; s < STREAMS; s++)
      expected[64 * s +: 64] = tb.model_written[s];
    check_group("WRITTEN", ao_written, expected, 256);
    expected = '0;
    for (int s = 0; s < STREAMS; s++)
      expected[64 * s +: 64] = tb.model_needed[s];
    check_group("NEEDED", ao_needed, expected, 256);

    // Carry flags of the counters: bits 31:8 all ones
    expected = '0;
    for (int s = 0; s < STREAMS; s++)
      expected[s] = &tb.model_written[s][31:8];
    check_group("WRITTEN carry flag", ao_written_full, expected, 4);
    expected = '0;
    for (int s = 0; s < STREAMS; s++)
      expected[s] = &tb.model_needed[s][31:8];
    check_group("NEEDED carry flag", ao_needed_full, expected, 4);

    // Power controller, off or running
    check_group("power state", ao_power_state, running ? AO_PWR_RUN : AO_PWR_OFF, 3);
    check_group("power count", ao_power_count, '0, 4);
    check_group("so_hold", ao_so_hold, !running, 1);
    check_group("iso_en_south", ao_iso_en_south, !running, 1);
    check_group("iso_en_east", ao_iso_en_east, !running, 1);
    check_group("SO clock enable", ao_clock_enable, running, 1);
    check_group("so_rst", ao_so_rst, !running, 1);
    check_group("pwr_ack", ao_pwr_ack, !running, 1);
    check_group("so_updates_open", ao_updates_open, running, 1);

    // Synchronizers hold their port's level, and the rst delay is released
    check_group("pwr_req synchronizer 1", ao_request_sync_1, tb.pwr_req, 1);
    check_group("pwr_req synchronizer 2", ao_request_sync_2, tb.pwr_req, 1);
    check_group("rst_n synchronizer 1", ao_reset_sync_1, 1'b1, 1);
    check_group("rst_n synchronizer 2", ao_reset_sync_2, 1'b1, 1);
    check_group("rst_axi_n synchronizer 1", ao_axi_reset_sync_1, 1'b1, 1);
    check_group("rst_axi_n synchronizer 2", ao_axi_reset_sync_2, 1'b1, 1);
    check_group("rst delay", ao_reset_delay, 1'b0, 1);
    check_group("rst delayed", ao_reset_delayed, 1'b0, 1);

    // Configuration and counter shadows on clk_axi
    expected = '0;
    for (int s = 0; s < STREAMS; s++)
      expected[42 * s +: 42] = tb.model_base[s][47:6];
    check_group("BASE", ao_base, expected, 168);
    expected = '0;
    for (int s = 0; s < STREAMS; s++)
      expected[25 * s +: 25] = tb.model_size[s][30:6];
    check_group("SIZE", ao_size, expected, 100);
    expected = '0;
    for (int s = 0; s < STREAMS; s++) begin
      word = tb.model_register(stream_reg(s, REG_READ_OFFSET));
      expected[30 * s +: 30] = word[31:2];
    end
    check_group("READ_OFFSET", ao_read_offset, expected, 120);
    expected = '0;
    for (int s = 0; s < STREAMS; s++)
      expected[32 * s +: 32] = shadow_written[s];
    check_group("WRITTEN shadow", ao_written_shadow, expected, 128);
    expected = '0;
    for (int s = 0; s < STREAMS; s++)
      expected[32 * s +: 32] = shadow_needed[s];
    check_group("NEEDED shadow", ao_needed_shadow, expected, 128);

    // AXI4-Lite handshake state: idle, with the readies low only in rst_axi_n.
    // The error flags give the last responses.
    deferring = point == IN_RESET;
    check_group("write address held", ao_aw_held, 1'b0, 1);
    check_group("write data held", ao_w_held, 1'b0, 1);
    check_group("awready", ao_awready, !axi_reset, 1);
    check_group("wready", ao_wready, !axi_reset, 1);
    check_group("register write", ao_reg_write, 1'b0, 1);
    check_group("bvalid", ao_bvalid, 1'b0, 1);
    check_group("write error", ao_write_error, !axi_reset && last_write_error, 1);
    check_group("read pending", ao_read_pending, 1'b0, 1);
    check_group("arready", ao_arready, !axi_reset, 1);
    check_group("rvalid", ao_rvalid, 1'b0, 1);
    check_group("read error", ao_read_error, !axi_reset && last_read_error, 1);

    // The channel registers have no reset and keep the last transfer
    word = last_write_address;
    check_group("write address", ao_write_address, word[11:2], 10);
    check_group("write data", ao_write_data, last_write_data, 32);
    check_group("write strobes", ao_write_strobe, last_write_strobe, 4);
    word = last_read_address;
    check_group("read address", ao_read_address, word[11:2], 10);
    check_group("read data", ao_read_data, last_read_data, 32);
    deferring = 1'b0;

    // The clk_axi phase toggles in every clk_axi cycle from 0 after rst_axi_n,
    // and phase_seen is its sample on clk, reset by rst, so the two differ in
    // the first clk cycle of a clk_axi cycle and agree in the second
    if (axi_reset)
      check_group("clk_axi phase", ao_axi_phase, 1'b0, 1);
    else
      check_group("clk_axi phase", ao_axi_phase, $isunknown(ao_axi_phase) ? 1'b0 : ao_axi_phase, 1);
    if (point == IN_RESET)
      check_group("phase_seen", ao_phase_seen, 1'b0, 1);
    else if (point == SETTLED)
      check_group("phase_seen", ao_phase_seen, tb.clk_axi === 1'b1 ? ~ao_axi_phase : ao_axi_phase, 1);
    else
      check_group("phase_seen", ao_phase_seen, $isunknown(ao_phase_seen) ? 1'b0 : ao_phase_seen, 1);

    $display("registers %s: %0d of %0d always-on flops checked, %0d left to the settled check, %0d groups wrong",
             label, flops_checked, AO_FLOPS, flops_deferred, groups_wrong);
    if (flops_checked + flops_deferred != AO_FLOPS)
      tb.fail($sformatf("gating: %0d always-on flops checked %s, the design has %0d", flops_checked, label, AO_FLOPS));
    if (groups_wrong != 0)
      tb.fail($sformatf("gating: %0d always-on register groups wrong %s", groups_wrong, label));
  endfunction

  // ===========================================================================
  // Standby
  // ===========================================================================

  // While VDD_SO may be absent, every output of the switched domain is forced
  // unknown from ten cycles after pwr_ack until pwr_req falls, as in the
  // power-cycle test. The restore test also makes the link table and the
  // BIST flags unknown then, which the restore must set again.
  int windows;
  bit switched_lost;

  initial begin
    windows = 0;
    forever begin
      wait (tb.pwr_req === 1'b1 && tb.pwr_ack === 1'b1);
      repeat (10) @(posedge tb.clk);
      if (tb.pwr_req === 1'b1) begin
        force_outputs();
        if (switched_lost)
          switched_unknown();
        windows++;
        wait (tb.pwr_req !== 1'b1);
        release_outputs();
      end
      wait (tb.pwr_ack === 1'b0);
    end
  end

  task automatic power_down();
    tb.power_down(2000);
    powered_down = 1'b1;
  endtask

  task automatic power_up();
    tb.power_up();
    powered_down = 1'b0;
  endtask

  // ===========================================================================
  // Traffic
  // ===========================================================================

  localparam longint RING_BASE = 64'h0000_0A50_0000_0000;
  localparam longint RING_SIZE = 64'h0000_8000;

  // Rings apart and offsets unlike each other, so that each register differs
  task automatic configure_streams();
    for (int s = 0; s < STREAMS; s++)
      configure_stream(s, RING_BASE + 64'h0040_0000 * s + 64'h1_0000_0000 * s, RING_SIZE, 1'b0, 64'h40 * s + 8);
  endtask

  task automatic workload(int waves);
    tb.set_random_traffic(1'b1);
    tb.queue_random_waves(waves);
    tb.wait_idle(60000);
    check_registers();
  endtask

  // ===========================================================================
  // Standby polling
  // ===========================================================================

  // STATUS, COMMITTED and each counter of WRITTEN, low half first, as the
  // driver polls them
  task automatic poll(int address_wait);
    axi_access accesses[$];
    accesses.push_back(access(1'b0, REG_STATUS, '0, '0, address_wait, 0, 0));
    for (int s = 0; s < STREAMS; s++) begin
      accesses.push_back(access(1'b0, stream_reg(s, REG_COMMITTED), '0, '0, address_wait, 0, 0));
      accesses.push_back(access(1'b0, stream_reg(s, REG_WRITTEN_LO), '0, '0, address_wait, 0, 0));
      accesses.push_back(access(1'b0, stream_reg(s, REG_WRITTEN_HI), '0, '0, address_wait, 0, 0));
    end
    axi_run(accesses);
  endtask

  function automatic int random_address();
    int pick;
    pick = tb.random_range(0, 99);
    if (pick < 8)
      return REG_STATUS;
    if (pick < 12)
      return 4 * tb.random_range(0, 1023);
    return stream_reg(tb.random_range(0, STREAMS - 1), 4 * tb.random_range(0, 9));
  endfunction

  // Reads and writes on both channels at once, mostly back to back, with
  // write addresses that lead their data and data that lead their address
  task automatic mixed_accesses(int count);
    axi_access accesses[$];
    axi_access item;
    int        address;
    for (int i = 0; i < count; i++) begin
      address = random_address();
      if (tb.random_chance(450)) begin
        item = access(1'b1, address, tb.random_word(), 4'(tb.random_range(1, 15)),
                      tb.random_chance(700) ? 0 : tb.random_range(1, 6),
                      tb.random_chance(600) ? 0 : tb.random_range(1, 8), 0);
        if (tb.random_chance(150))
          item.strobe = 4'hF;
      end else begin
        item = access(1'b0, address, '0, '0, tb.random_chance(700) ? 0 : tb.random_range(1, 4), 0, 0);
      end
      accesses.push_back(item);
    end
    axi_run(accesses);
  endtask

  task automatic test_standby_poll();
    axi_access accesses[$];
    configure_streams();
    workload(10);
    power_down();
    check_registers();

    // Polls at the driver's interval of 1,024 clk_axi cycles
    for (int p = 0; p < 3; p++) begin
      repeat (1024) tb.axi_slot();
      poll(0);
    end
    $display("standby: three polls 1,024 clk_axi cycles apart, %0d forced windows", windows);

    // Back-to-back polls, each read presented in the cycle after the one before
    repeat (4) poll(0);

    // STATUS read straight after the high half of stream 3, whose value the
    // read data still hold
    accesses.delete();
    accesses.push_back(access(1'b0, stream_reg(3, REG_WRITTEN_LO), '0, '0, 0, 0, 0));
    accesses.push_back(access(1'b0, stream_reg(3, REG_WRITTEN_HI), '0, '0, 0, 0, 0));
    accesses.push_back(access(1'b0, REG_STATUS, '0, '0, 0, 0, 0));
    accesses.push_back(access(1'b0, stream_reg(0, REG_COMMITTED), '0, '0, 0, 0, 0));
    axi_run(accesses);
    repeat (40) tb.axi_slot();
    reg_read(REG_STATUS);

    // A write whose address leads its data by 2 to 6 cycles, while the next
    // write's address waits, followed by that write
    for (int lead = 2; lead <= 6; lead++) begin
      accesses.delete();
      accesses.push_back(access(1'b1, stream_reg(1, REG_WRITTEN_LO), 32'h1111_0000 + lead, 4'hF, 0, lead, 0));
      accesses.push_back(access(1'b1, stream_reg(2, REG_NEEDED_LO), 32'h2222_0000 + lead, 4'hF, 0, 0, 0));
      accesses.push_back(access(1'b0, stream_reg(1, REG_WRITTEN_LO), '0, '0, 0, 0, 3 + lead));
      accesses.push_back(access(1'b0, stream_reg(2, REG_NEEDED_LO), '0, '0, 0, 0, 0));
      axi_run(accesses);
    end

    // A read accepted one cycle before, with and after the last handshake of
    // a write: of the written register and of another one
    for (int slot = 1; slot <= 3; slot++) begin
      accesses.delete();
      accesses.push_back(access(1'b1, stream_reg(0, REG_WRITE_OFFSET), 32'h8000_0100 + 32'h40 * slot, 4'hF, 0, 0, 2));
      accesses.push_back(access(1'b0, stream_reg(0, REG_WRITE_OFFSET), '0, '0, 0, 0, slot));
      accesses.push_back(access(1'b0, stream_reg(0, REG_COMMITTED), '0, '0, 0, 0, 0));
      axi_run(accesses);
      accesses.delete();
      accesses.push_back(access(1'b1, stream_reg(3, REG_WRITTEN_HI), 32'h0303_0000 + slot, 4'hF, 0, 0, 2));
      accesses.push_back(access(1'b0, REG_STATUS, '0, '0, 0, 0, slot));
      accesses.push_back(access(1'b0, stream_reg(3, REG_WRITTEN_LO), '0, '0, 0, 0, 0));
      accesses.push_back(access(1'b0, stream_reg(3, REG_WRITTEN_HI), '0, '0, 0, 0, 0));
      axi_run(accesses);
    end
    if (same_cycle_reads < 2)
      tb.fail("gating: no read was accepted in the cycle of a write's last handshake");

    // Random reads and writes on both channels, without and with the
    // responses held back
    response_stall_permille = 0;
    mixed_accesses(300);
    response_stall_permille = 300;
    mixed_accesses(200);
    response_stall_permille = 0;
    repeat (4) poll(0);
    check_registers();
    $display("standby: %0d accesses, %0d reads in the cycle of a write's last handshake, %0d write addresses ahead of their data",
             accesses_done, same_cycle_reads, address_leads);

    // The rings are set up again before the restore, since the random writes
    // left offsets and sizes that no longer agree
    configure_streams();
    for (int s = 0; s < STREAMS; s++) begin
      reg_write(stream_reg(s, REG_WRITTEN_HI), 32'h0);
      reg_write(stream_reg(s, REG_NEEDED_HI), 32'h0);
    end
    power_up();
    check_registers();
    workload(6);
  endtask

  // ===========================================================================
  // WRITE_OFFSET around the closing and opening of the gates
  // ===========================================================================

  int     offset_writes;
  longint offset_accepted;

  // A WRITE_OFFSET write of stream s whose valids rise the given number of
  // clk_axi cycles later, then reads of WRITE_OFFSET and COMMITTED. The
  // response must be OKAY and both reads the written value.
  task automatic offset_write_after(int s, int slots, logic [31:0] value);
    axi_access accesses[$];
    repeat (slots) tb.axi_slot();
    accesses.push_back(access(1'b1, stream_reg(s, REG_WRITE_OFFSET), value, 4'hF, 0, 0, 0));
    accesses.push_back(access(1'b0, stream_reg(s, REG_WRITE_OFFSET), '0, '0, 0, 0, 3));
    accesses.push_back(access(1'b0, stream_reg(s, REG_COMMITTED), '0, '0, 0, 0, 0));
    axi_run(accesses);
    if (accesses[1].expected !== {value[31:2], 2'b0} || accesses[2].expected !== {value[31:2], 2'b0})
      tb.fail($sformatf("gating: WRITE_OFFSET[%0d] read back before its write was taken", s));
    offset_accepted = accesses[0].accepted_cycle;
    offset_writes++;
  endtask

  // The gate of each stream's clk registers closes with the power-down, one
  // clk edge before pwr_ack rises, and opens at the start of the restore.
  // The writes are accepted from well before the acknowledge to well after
  // it, and from the fall of the request to well past the restore. In the
  // second pass the request moves by one clk cycle, so that the clk edge at
  // which the gate changes falls on the other clk_axi phase.
  task automatic test_offset_write();
    int          s;
    logic [31:0] value;
    longint      acknowledge;
    longint      release_cycle;
    longint      delta;
    longint      closing_first[2];
    longint      closing_last[2];
    longint      opening_first[2];
    longint      opening_last[2];
    bit          acknowledge_phase[2];
    configure_streams();
    workload(4);
    for (int phase = 0; phase < 2; phase++) begin
      closing_first[phase] = 1000;
      closing_last[phase]  = -1000;
      opening_first[phase] = 1000;
      opening_last[phase]  = -1000;
      for (int slots = 0; slots <= 12; slots++) begin
        s     = slots % STREAMS;
        value = {1'(slots), 19'(phase * 4096 + 256 * slots), 12'h40 * s + 12'h10};
        tb.axi_slot();
        if (phase == 1)
          tb.step();
        fork
          begin
            power_down();
            acknowledge = tb.cycle;
            acknowledge_phase[phase] = tb.clk_axi === 1'b1;
          end
          offset_write_after(s, slots, value);
        join
        delta = offset_accepted - acknowledge;
        closing_first[phase] = delta < closing_first[phase] ? delta : closing_first[phase];
        closing_last[phase]  = delta > closing_last[phase] ? delta : closing_last[phase];
        tb.cycles(12);
        power_up();
      end
      for (int slots = 0; slots <= 16; slots++) begin
        s     = (slots + 1) % STREAMS;
        value = {1'(~slots), 19'(phase * 4096 + 256 * slots + 8192), 12'h40 * s + 12'h20};
        power_down();
        tb.cycles(16);
        tb.axi_slot();
        if (phase == 1)
          tb.step();
        release_cycle = tb.cycle;
        fork
          power_up();
          offset_write_after(s, slots, value);
        join
        delta = offset_accepted - release_cycle;
        opening_first[phase] = delta < opening_first[phase] ? delta : opening_first[phase];
        opening_last[phase]  = delta > opening_last[phase] ? delta : opening_last[phase];
      end
      $display("offset write pass %0d: pwr_ack rose on a clk edge %s a clk_axi edge; writes accepted %0d to %0d clk cycles from pwr_ack rising, and %0d to %0d from pwr_req falling",
               phase, acknowledge_phase[phase] ? "with" : "between", closing_first[phase], closing_last[phase],
               opening_first[phase], opening_last[phase]);
      if (closing_first[phase] > -4 || closing_last[phase] < 4 || opening_first[phase] > 2 || opening_last[phase] < 24)
        tb.fail("gating: WRITE_OFFSET writes did not straddle the closing and the opening of the gates");
    end
    if (acknowledge_phase[0] == acknowledge_phase[1])
      tb.fail("gating: both passes closed the gates on the same clk_axi phase");

    // Deep in standby, with the gaps alternating so that the writes land in
    // both clk_axi phases
    power_down();
    tb.cycles(40);
    for (int slots = 0; slots < 8; slots++)
      offset_write_after(slots % STREAMS, 1 + slots % 2, 32'h0000_0400 + 32'h40 * slots);
    check_registers();
    check_always_on(SETTLED, 1'b0, "deep in standby");
    $display("offset write: %0d WRITE_OFFSET writes, each read back with COMMITTED", offset_writes);
    configure_streams();
    power_up();
    workload(4);
  endtask

  // ===========================================================================
  // rst_n alone
  // ===========================================================================

  // Distinct values in every clk register, so that a missed reset edge shows
  task automatic fill_clk_registers(logic [31:0] pattern);
    for (int s = 0; s < STREAMS; s++) begin
      reg_write(stream_reg(s, REG_WRITE_OFFSET), pattern ^ (32'h0000_1000 << s));
      reg_write(stream_reg(s, REG_WRITTEN_LO), pattern);
      reg_write(stream_reg(s, REG_WRITTEN_HI), pattern ^ 32'h0000_00F0);
      reg_write(stream_reg(s, REG_NEEDED_LO), pattern ^ 32'h0000_0F00);
      reg_write(stream_reg(s, REG_NEEDED_HI), pattern ^ 32'h0000_F000);
      reg_read(stream_reg(s, REG_WRITTEN_LO));
      reg_read(stream_reg(s, REG_NEEDED_LO));
    end
  endtask

  // rst_n low across the given number of clk rising edges. Two edges, less
  // than the minimum low time, is how a pulse of three clk cycles appears
  // when both of its ends come too close to an edge to be sampled. The clk registers are in reset
  // from the fifth edge after the fall to the fourth after the rise, and are
  // checked in the clk cycle after that, the first out of reset. A write and
  // a read are offered in that cycle. phase moves the pulse by one clk cycle
  // against clk_axi. An early write is offered instead in
  // the first cycle after rst_n rises, which the port may still take before
  // it closes, and a clk register so written must then hold its reset value.
  // In traffic, the front end and the L2 side share rst_n and take nothing
  // until the unit's reset has acted.
  task automatic reset_pulse(int edges, bit phase, bit traffic, bit early, int write_address, int read_address);
    axi_access accesses[$];
    bit        running;
    longint    cleared;
    running = !powered_down;
    tb.axi_slot();
    if (phase)
      tb.step();
    if (traffic) begin
      tb.fe_enable = 1'b0;
      force tb.l2_req_valid  = 1'b0;
      force tb.cmp_tag_free  = 1'b0;
      force tb.cmp_line_free = 1'b0;
    end
    tb.rst_n = 1'b0;
    tb.fe_reset();
    tb.link_reset();
    tb.model_core_reset();
    tb.cycles(edges);
    tb.rst_n = 1'b1;
    cleared = tb.cycle + 4;
    accesses.push_back(access(1'b1, write_address, 32'h7654_3210 ^ 32'(write_address), 4'hF, 0, 0, 0));
    accesses.push_back(access(1'b0, read_address, '0, '0, 0, 0, 0));
    accesses[1].from_cycle = cleared;
    if (!early)
      accesses[0].from_cycle = cleared;
    fork
      axi_run(accesses);
      begin
        while (tb.cycle < cleared)
          tb.step();
        tb.model_core_reset();
        check_always_on(IN_RESET, 1'b0, $sformatf("in rst_n of %0d edges", edges));
        if (traffic) begin
          tb.step();
          release tb.l2_req_valid;
          release tb.cmp_tag_free;
          release tb.cmp_line_free;
          tb.fe_enable = 1'b1;
        end
      end
    join
    $display("rst_n of %0d edges: write of 0x%03h accepted %0d clk cycles and read of 0x%03h %0d clk cycles after the clk registers left reset",
             edges, write_address, accesses[0].accepted_cycle - cleared, read_address,
             accesses[1].accepted_cycle - cleared);
    if (running) begin
      tb.wait_running();
      powered_down = 1'b0;
    end
  endtask

  // Traffic with tags, lines and credits outstanding
  task automatic traffic_start();
    tb.set_random_traffic(1'b1);
    tb.queue_random_waves(30);
    tb.cycles(300);
    while (tb.fe_tags_free == ROB_DEPTH || tb.link_outstanding == 0)
      tb.step();
    $display("traffic: %0d tags, %0d lines, %0d credits outstanding", ROB_DEPTH - tb.fe_tags_free,
             LINES - tb.fe_lines_free, tb.link_outstanding);
  endtask

  task automatic test_reset_clk();
    configure_streams();
    workload(8);

    // In standby, a write and a read of each clock in the first cycle out of
    // reset, and early writes at the port
    power_down();
    fill_clk_registers(32'hFFFF_FFFF);
    check_always_on(SETTLED, 1'b0, "before rst_n");
    reset_pulse(2, 1'b0, 1'b0, 1'b0, stream_reg(1, REG_WRITE_OFFSET), stream_reg(1, REG_BASE_LO));
    tb.cycles(20);
    check_always_on(SETTLED, 1'b0, "after rst_n in standby");
    fill_clk_registers(32'hFEFE_FEFE);
    reset_pulse(2, 1'b1, 1'b0, 1'b0, stream_reg(2, REG_SIZE), stream_reg(2, REG_WRITTEN_LO));
    tb.cycles(20);
    check_always_on(SETTLED, 1'b0, "after rst_n in standby");
    fill_clk_registers(32'hFDFD_FDFD);
    reset_pulse(3, 1'b0, 1'b0, 1'b1, stream_reg(3, REG_NEEDED_HI), stream_reg(3, REG_COMMITTED));
    tb.cycles(20);
    check_always_on(SETTLED, 1'b0, "after rst_n in standby");
    fill_clk_registers(32'hFBFB_FBFB);
    reset_pulse(2, 1'b1, 1'b0, 1'b1, stream_reg(0, REG_WRITE_OFFSET), stream_reg(0, REG_WRITE_OFFSET));
    tb.cycles(20);
    check_always_on(SETTLED, 1'b0, "after rst_n in standby");
    check_registers();

    // The rings again around offsets that the writes left
    configure_streams();
    power_up();
    check_registers();
    workload(6);
    check_always_on(SETTLED, 1'b1, "running after rst_n in standby");

    // In traffic, once with each clock's register written first
    traffic_start();
    reset_pulse(2, 1'b0, 1'b1, 1'b0, stream_reg(2, REG_WRITE_OFFSET), stream_reg(0, REG_READ_OFFSET));
    tb.wait_idle(60000);
    check_registers();
    check_always_on(SETTLED, 1'b1, "after rst_n in traffic");
    configure_streams();
    traffic_start();
    reset_pulse(2, 1'b1, 1'b1, 1'b0, stream_reg(3, REG_BASE_HI), stream_reg(1, REG_WRITE_OFFSET));
    tb.wait_idle(60000);
    check_registers();
    check_always_on(SETTLED, 1'b1, "after rst_n in traffic");
  endtask

  // ===========================================================================
  // rst_axi_n alone
  // ===========================================================================

  // rst_axi_n low across one clk_axi rising edge, which is how a pulse of two
  // clk_axi cycles, less than the minimum low time, appears when its ends are
  // not sampled. The
  // clk_axi registers are in reset at the third clk_axi edge after the fall
  // alone, and are checked in the clk cycle after it. A write and a read are
  // offered in that cycle, so the first clk_axi edge out of reset sees them.
  task automatic axi_reset_pulse(int write_address, int read_address);
    axi_access accesses[$];
    tb.axi_slot();
    tb.rst_axi_n = 1'b0;
    tb.model_axi_reset();
    shadows_reset();
    last_write_error = 1'b0;
    last_read_error  = 1'b0;
    tb.axi_slot();
    tb.rst_axi_n = 1'b1;
    repeat (2) tb.axi_slot();
    check_always_on(IN_AXI_RESET, !powered_down, "in rst_axi_n");
    accesses.push_back(access(1'b1, write_address, 32'h0000_C000 ^ 32'(write_address), 4'hF, 0, 0, 0));
    accesses.push_back(access(1'b0, read_address, '0, '0, 0, 0, 0));
    axi_run(accesses);
  endtask

  // Ones in every clk_axi register and in the counter shadows
  task automatic fill_axi_registers();
    for (int s = 0; s < STREAMS; s++) begin
      for (int index = 0; index <= REG_READ_OFFSET; index += 4)
        if (index != REG_WRITE_OFFSET)
          reg_write(stream_reg(s, index), 32'hFFFF_FFFF);
      reg_write(stream_reg(s, REG_WRITTEN_HI), 32'hFFFF_FFFF);
      reg_write(stream_reg(s, REG_NEEDED_HI), 32'hFFFF_FFFF);
      reg_read(stream_reg(s, REG_WRITTEN_LO));
      reg_read(stream_reg(s, REG_NEEDED_LO));
    end
  endtask

  task automatic test_reset_axi();
    configure_streams();
    workload(8);

    // In standby, once with each clock's register written first
    power_down();
    fill_axi_registers();
    fill_clk_registers(32'h5A5A_C3C3);
    check_always_on(SETTLED, 1'b0, "before rst_axi_n");
    axi_reset_pulse(stream_reg(2, REG_SIZE), stream_reg(1, REG_NEEDED_LO));
    tb.cycles(20);
    check_always_on(SETTLED, 1'b0, "after rst_axi_n in standby");
    check_registers();
    fill_axi_registers();
    fill_clk_registers(32'h0F0F_3C3C);
    axi_reset_pulse(stream_reg(0, REG_WRITTEN_HI), stream_reg(3, REG_READ_OFFSET));
    tb.cycles(20);
    check_always_on(SETTLED, 1'b0, "after rst_axi_n in standby");
    check_registers();
    configure_streams();
    for (int s = 0; s < STREAMS; s++) begin
      reg_write(stream_reg(s, REG_WRITTEN_HI), 32'h0);
      reg_write(stream_reg(s, REG_NEEDED_HI), 32'h0);
    end
    power_up();
    workload(6);

    // In traffic: beats flow and the records wait, so that no allocation or
    // commit falls near the reset, and the primitives released after it
    // overflow, since SIZE is 0
    for (int pass = 0; pass < 2; pass++) begin
      traffic_start();
      tb.fe_hold_records = 1'b1;
      tb.queue_random_waves(6);
      tb.cycles(50);
      while (tb.bytes_pending != 0 || tb.link_outstanding != 0)
        tb.step();
      tb.cycles(20);
      $display("rst_axi_n in traffic: %0d tags, %0d lines held, %0d beats accepted", ROB_DEPTH - tb.fe_tags_free,
               LINES - tb.fe_lines_free, tb.fe_beats_accepted);
      if (pass == 0)
        axi_reset_pulse(stream_reg(1, REG_WRITE_OFFSET), stream_reg(0, REG_SIZE));
      else
        axi_reset_pulse(stream_reg(2, REG_READ_OFFSET), stream_reg(3, REG_WRITTEN_LO));
      tb.fe_hold_records = 1'b0;
      tb.wait_idle(60000);
      check_registers();
      check_always_on(SETTLED, 1'b1, "after rst_axi_n in traffic");
      configure_streams();
    end
    workload(6);
    check_always_on(SETTLED, 1'b1, "running after rst_axi_n");
  endtask

  // ===========================================================================
  // Restore after standby
  // ===========================================================================

  function automatic int unknown_bits(logic [895:0] bits);
    int count;
    count = 0;
    foreach (bits[b])
      count += $isunknown(bits[b]);
    return count;
  endfunction

  task automatic test_restore();
    longint      offset;
    logic [31:0] value;
    int          link_unknown;
    logic [1:0]  flags;
    switched_lost = 1'b1;
    configure_streams();
    workload(10);
    power_down();
    for (int p = 0; p < 2; p++) begin
      repeat (256) tb.axi_slot();
      poll(0);
    end

    // One WRITE_OFFSET write, ahead of the stream's data
    offset = tb.model_write[2] + 64'h240;
    value  = tb.offset_word(tb.model_write_wrap[2], offset);
    reg_write(stream_reg(2, REG_WRITE_OFFSET), value);
    repeat (256) tb.axi_slot();
    poll(0);
    check_always_on(SETTLED, 1'b0, "in standby");
    if (!$isunknown(so_link_table) || so_bist_done !== 1'bx)
      tb.fail("gating: link table or BIST flags not unknown in standby");
    power_up();
    link_unknown = unknown_bits(so_link_table);
    flags        = {so_bist_done, so_bist_fail};
    check_registers();

    // The primitives after the restore continue from the kept offsets
    workload(12);
    check_always_on(SETTLED, 1'b1, "after the restore");
    $display("restore: stream 2 moved to 0x%08h in standby, %0d bytes written to L2 in all", value, tb.link_bytes);
        // The link table has no reset and stays unknown until each entry is
    // written, which the workload above must survive.
    $display("restore: after it %0d of 896 link table bits unknown, BIST flags %b", link_unknown, flags);
    if ($isunknown(flags))
      tb.fail($sformatf("gating: after the restore the BIST flags are %b", flags));
  endtask

  // ===========================================================================
  // Memory BIST from a gated idle state
  // ===========================================================================

  // BIST starts at the third clk edge after mbist_en rises and mbist_done
  // rises at edge 2,566, and mbist_done and mbist_fail fall at the third or
  // fourth edge after mbist_en falls, each one edge later for an edge too
  // close to sample
  task automatic bist(string label);
    int waited;
    tb.mbist_en = 1'b1;
    waited = 0;
    while (tb.mbist_done !== 1'b1) begin
      tb.step();
      waited++;
      if (waited > 2567)
        tb.fail($sformatf("gating: mbist_done not high by edge 2,567 of BIST %s", label));
    end
    if (waited < 2566)
      tb.fail($sformatf("gating: mbist_done high at edge %0d of BIST %s, before edge 2,566", waited, label));
    repeat (20) begin
      if (tb.mbist_fail !== 1'b0)
        tb.fail($sformatf("gating: mbist_fail %b in BIST %s", tb.mbist_fail, label));
      tb.step();
    end
    tb.mbist_en = 1'b0;
    tb.cycles(2);
    if (tb.mbist_done !== 1'b1)
      tb.fail($sformatf("gating: mbist_done fell before the third edge after BIST %s ended", label));
    tb.cycles(2);
    if (tb.mbist_done !== 1'b0 || tb.mbist_fail !== 1'b0)
      tb.fail($sformatf("gating: mbist_done or mbist_fail high at the fourth edge after BIST %s ended", label));
    $display("bist %s: mbist_done at edge %0d, mbist_fail low, both low by the fourth edge after mbist_en fell",
             label, waited);
  endtask

  task automatic test_bist();
    // After reset, with no traffic since, and once more
    tb.cycles(200);
    bist("after reset and idle");
    tb.cycles(50);
    bist("run again");
    configure_streams();
    workload(6);

    // After a power cycle and idle
    power_down();
    tb.cycles(400);
    power_up();
    tb.cycles(200);
    bist("after a restore and idle");
    workload(6);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  // The locked bench runs its reset and then stops at its first register
  // read, since its poll flag is held set, so this bench drives the ports
  // while the bench's checks, front end, L2 link and model run on.
  initial tb.poll_busy = 1'b1;

  initial begin
    powered_down            = 1'b0;
    switched_lost           = 1'b0;
    accesses_done           = 0;
    same_cycle_reads        = 0;
    address_leads           = 0;
    response_stall_permille = 0;
    offset_writes           = 0;
    last_write_address      = 0;
    last_write_data         = 'x;
    last_write_strobe       = 'x;
    last_write_error        = 1'b0;
    last_read_address       = 0;
    last_read_data          = 'x;
    last_read_error         = 1'b0;
    shadows_reset();
    if (!$value$plusargs("gating=%s", test))
      test = "standby_poll";

    wait (tb.axi_users == 1);
    tb.step();
    case (test)
      "standby_poll": test_standby_poll();
      "offset_write": test_offset_write();
      "reset_clk":    test_reset_clk();
      "reset_axi":    test_reset_axi();
      "restore":      test_restore();
      "bist":         test_bist();
      default:        tb.fail($sformatf("gating: unknown test %s", test));
    endcase
    tb.wait_idle(60000);
    check_registers();
    $display("gating: %0d cycles, %0d forced windows", tb.cycle, windows);
    $display("gating: %s PASS", test);
    $finish;
  end

endmodule
