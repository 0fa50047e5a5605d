// -----------------------------------------------------------------------------
// antshrike_so_tb.sv
// Self-checking top-level testbench of the stream-output unit
// -----------------------------------------------------------------------------

module antshrike_so_tb;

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

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // clk_axi toggles on every rising edge of clk, so its rising edges fall on
  // every other clk rising edge. Edge times are kept absolute to avoid drift.
  real period_ns;
  real next_edge_ns;

  initial begin
    period_ns = 1.0667;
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

  localparam int OKAY         = 0;
  localparam int SLVERR       = 2;

  localparam int TAG_FREE     = 0;
  localparam int TAG_LAUNCHED = 1;
  localparam int TAG_COMPLETE = 2;

  string           test_name;
  int              seed;
  longint          cycle;
  longint          cycle_limit;
  longint unsigned random_state;

  // Specification model
  longint model_base      [STREAMS];
  longint model_size      [STREAMS];
  longint model_read      [STREAMS];
  bit     model_read_wrap [STREAMS];
  longint model_write     [STREAMS];
  bit     model_write_wrap[STREAMS];
  longint model_written   [STREAMS];
  longint model_needed    [STREAMS];
  int     model_fits;
  int     model_overflows;
  int     model_head;
  bit     tag_modeled     [ROB_DEPTH];
  so_prim tag_prim        [ROB_DEPTH];

  // Values each byte address must still receive, in release order, and
  // where each comes from (primitive number times 2048 plus byte index)
  byte    expect_value    [longint][$];
  int     expect_origin   [longint][$];
  longint bytes_pending;
  so_prim all_prims[$];

  // Front end
  so_wave fe_waiting[$];
  so_wave fe_records[$];
  so_prim fe_pool[$];
  so_wave tag_wave        [ROB_DEPTH];
  int     tag_state       [ROB_DEPTH];
  int     fe_tags_free;
  int     fe_lines_free;
  int     fe_next_tag;
  int     fe_release_tag;
  longint fe_lines_completed;
  longint fe_lines_returned;
  int     fe_uid;
  so_prim fe_burst;
  bit     fe_burst_active;
  bit     fe_beat_pending;
  int     fe_beat;
  int     fe_dword;
  so_wave fe_record_wave;
  int     fe_record_index;
  bit     fe_enable;
  bit     fe_random_order;
  bit     fe_garbage;
  int     fe_bubble_permille;
  bit     fe_hold_records;
  bit     fe_access_override;
  longint fe_beats_accepted;
  longint fe_prims_accepted;
  longint fe_records_accepted;
  longint fe_last_record_cycle;

  // Completion latency
  bit     latency_watch;
  bit     latency_pending;
  longint latency_start;
  longint latency_address;
  int     latency_worst;
  int     latency_last;
  int     latency_samples;

  // Cycles of a record that reaches an empty head with its data already in,
  // the record's cycle being 1, and of a register access, counted from the
  // testbench cycle in which its later handshake is seen. The specification
  // bounds the access cycles only by the transfer, so the meet cases pin the
  // unit's own values:
  //   ALLOC_CYCLE    allocator updates the write offset and counters
  //   CLK_LANDS      a write loads a clk register (WRITE_OFFSET, counters)
  //   AXI_LANDS      a write loads a clk_axi register (BASE, SIZE, READ_OFFSET)
  //   READ_SAMPLES   a read returns the registers as they stand in this cycle
  localparam int ALLOC_CYCLE  = 4;
  localparam int CLK_LANDS    = 2;
  localparam int AXI_LANDS    = 3;
  localparam int READ_SAMPLES = 3;

  // COMMITTED moves by the third clk edge after the edge that samples the
  // credit, and a read samples at or after the clk_axi edge that follows its
  // handshake, so a read handshaked COMMIT_LAG testbench cycles after the
  // credit must see the new value. An open line is loaded by the 68th cycle
  // with a credit after it last took new data.
  localparam int COMMIT_LAG   = 3;
  localparam int AGE_BOUND    = 68;

  // Timed register model: allocations, register writes and read samples
  // enter the model in the clk cycle in which they act
  bit          model_timed;
  so_prim      deferred_prims[$];
  longint      deferred_cycles[$];
  bit          landing_pending;
  longint      landing_cycle;
  int          landing_address;
  logic [31:0] landing_data;
  logic [3:0]  landing_strobe;
  bit          sample_pending;
  longint      sample_cycle;
  int          sample_address;
  logic [31:0] sample_value;
  logic [31:0] sample_shadow;
  bit          axi_write_open;

  // L2 link: credits return in request order, each making its request's
  // write visible
  so_request link_pending[$];
  int     link_outstanding;
  int     link_latency_min;
  int     link_latency_max;
  int     link_stall_permille;
  longint link_stall_until;
  bit     link_hold;
  int     link_credit_spacing;
  longint link_last_credit;
  longint link_requests;
  longint link_bytes;
  bit     measure_on;
  longint measure_bytes;
  longint measure_beats;

  // Committed offsets: per stream, the value last loaded (entry 0) and the
  // end offsets of the written primitives placed since, in allocation order
  logic [31:0] commit_value[STREAMS][$];
  so_prim      commit_prim [STREAMS][$];
  longint      commit_reads;
  longint      axi_read_taken;
  longint      axi_write_taken;

  // Accesses handed to the AXI4-Lite processes, and background reads of
  // COMMITTED, which stop for resets and timed cases. The flags that those
  // processes wait on are set at declaration, since the processes start
  // together with the sequence that would otherwise set them.
  int          write_asked  = 0;
  int          write_served = 0;
  int          write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  int          write_response;
  int          read_asked   = 0;
  int          read_served  = 0;
  int          read_address;
  int          read_response;
  logic [31:0] read_data;
  bit          poll_enable  = 1'b0;
  bit          poll_busy    = 1'b0;
  int          axi_users    = 0;
  int          poll_stream;
  int          poll_gap;
  longint      poll_next;

  // Open-line age bound: a watched primitive and the one released after it
  so_prim      age_prim;
  so_prim      age_next;
  int          age_extra;
  int          age_other_stream;
  int          age_other_requests;
  int          age_worst;
  bit          credit_log[longint];

  // rst_axi_n in traffic: primitives released near it may fit or overflow
  bit          axi_reset_window;
  longint      api_last_uid;

  // Resets, handshake and BIST
  bit     started;
  bit     reset_acted;
  bit     reset_axi_acted;
  int     reset_low_cycles;
  int     reset_axi_low_cycles;
  longint reset_low_last;
  longint reset_any_last;
  int     request_high_cycles;
  int     mbist_high_cycles;
  bit     previous_pwr_req;
  bit     previous_pwr_ack;

  bit     failed;

  // Only the first failure is reported; $finish ends the run after this step
  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL cycle %0d test %s: %s", cycle, test_name, reason);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_chance(int permille);
    return (random_word() % 1000) < permille;
  endfunction

  // ===========================================================================
  // Specification model: allocation and placement
  // ===========================================================================

  function automatic void model_core_reset();
    for (int s = 0; s < STREAMS; s++) begin
      model_write[s]      = 0;
      model_write_wrap[s] = 1'b0;
      model_written[s]    = 0;
      model_needed[s]     = 0;
    end
    expect_value.delete();
    expect_origin.delete();
    deferred_prims.delete();
    deferred_cycles.delete();
    landing_pending = 1'b0;
    sample_pending  = 1'b0;
    bytes_pending = 0;
    model_head    = 0;
    for (int t = 0; t < ROB_DEPTH; t++) begin
      tag_modeled[t] = 1'b0;
      tag_prim[t]    = null;
    end
    for (int s = 0; s < STREAMS; s++)
      commit_load(s, 32'h0);
  endfunction

  function automatic void model_axi_reset();
    for (int s = 0; s < STREAMS; s++) begin
      model_base[s]      = 0;
      model_size[s]      = 0;
      model_read[s]      = 0;
      model_read_wrap[s] = 1'b0;
    end
  endfunction

  function automatic void model_release(so_prim prim);
    int     s;
    longint size;
    longint free_bytes;
    longint offset;
    longint next_offset;
    longint address;
    bit     usable;
    s      = prim.stream;
    size   = model_size[s];
    usable = (size != 0) && (model_write[s] < size) && (model_read[s] < size);
    if (model_write_wrap[s] == model_read_wrap[s])
      free_bytes = size - (model_write[s] - model_read[s]);
    else
      free_bytes = model_read[s] - model_write[s];
    if (prim.uid <= api_last_uid)
      fail($sformatf("primitive %0d released after primitive %0d, out of API order", prim.uid, api_last_uid));
    api_last_uid       = prim.uid;
    prim.release_cycle = cycle;
    model_needed[s]   += prim.vertices;
    prim.fits = 1'b0;
    if (!usable || free_bytes < prim.bytes) begin
      model_overflows++;
      return;
    end

    prim.fits         = 1'b1;
    prim.optional     = axi_reset_window;
    prim.ring_base    = model_base[s];
    prim.ring_size    = size;
    prim.start_wrap   = model_write_wrap[s];
    prim.start_offset = model_write[s];
    model_fits++;
    model_written[s] += prim.vertices;
    for (int b = 0; b < prim.bytes; b++) begin
      offset = model_write[s] + b;
      if (offset >= size)
        offset -= size;
      address = (model_base[s] + offset) & 64'hFFFF_FFFF_FFFF;
      if (b == 0)
        prim.first_address = address;
      expect_value[address].push_back(data_byte(prim.uid, b));
      expect_origin[address].push_back(prim.uid * 2048 + b);
      bytes_pending++;
    end
    next_offset = model_write[s] + prim.bytes;
    if (next_offset >= size) begin
      model_write[s]      = next_offset - size;
      model_write_wrap[s] = !model_write_wrap[s];
    end else begin
      model_write[s] = next_offset;
    end
    prim.end_word = offset_word(model_write_wrap[s], model_write[s]);
    commit_value[s].push_back(prim.end_word);
    commit_prim[s].push_back(prim);
  endfunction

  // ===========================================================================
  // Specification model: committed offsets
  // ===========================================================================

  // rst_n and every WRITE_OFFSET write load the register and cancel the
  // updates of every primitive placed before
  function automatic void commit_load(int s, logic [31:0] value);
    commit_value[s].delete();
    commit_prim[s].delete();
    commit_value[s].push_back(value);
    commit_prim[s].push_back(null);
  endfunction

  // A read of COMMITTED must return the end offset of a primitive whose writes
  // were all visible in the L2 model when the response came, and no earlier
  // one than the last whose credit was back COMMIT_LAG cycles before the
  // handshake. Credits return in request order, so visibility follows
  // allocation order. A value once read bounds every later read from below.
  function automatic void commit_check(int s, logic [31:0] value, longint handshake);
    int     low;
    int     high;
    int     match;
    so_prim prim;
    string  note;
    low  = 0;
    high = 0;
    for (int k = 1; k < commit_value[s].size(); k++) begin
      prim = commit_prim[s][k];
      if (prim.visible_cycle < 0 || prim.visible_cycle >= cycle)
        break;
      high = k;
      if (prim.visible_cycle + COMMIT_LAG <= handshake)
        low = k;
    end
    match = -1;
    for (int k = low; k <= high && match < 0; k++)
      if (commit_value[s][k] == value)
        match = k;
    commit_reads++;
    if (match < 0) begin
      for (int k = 0; k < commit_value[s].size() && k <= high + 4; k++) begin
        note = "";
        if (k == low)
          note = {note, ", lowest allowed"};
        if (k == high)
          note = {note, ", last with its writes visible"};
        $display("COMMITTED[%0d] entry %0d: 0x%08h%s", s, k, commit_value[s][k], note);
      end
      fail($sformatf("COMMITTED[%0d] read 0x%08h, outside the allowed entries %0d to %0d", s, value, low, high));
    end
    repeat (match) begin
      void'(commit_value[s].pop_front());
      void'(commit_prim[s].pop_front());
    end
  endfunction

  // Release in tag order, as far as completion allows
  function automatic void model_advance();
    while (tag_state[model_head] == TAG_COMPLETE && !tag_modeled[model_head]) begin
      if (tag_prim[model_head] != null && model_timed) begin
        deferred_prims.push_back(tag_prim[model_head]);
        deferred_cycles.push_back(cycle + ALLOC_CYCLE - 1);
      end else if (tag_prim[model_head] != null) begin
        model_release(tag_prim[model_head]);
      end
      tag_modeled[model_head] = 1'b1;
      model_head = (model_head + 1) % ROB_DEPTH;
    end
  endfunction

  // ===========================================================================
  // Specification model: registers and their timing
  // ===========================================================================

  function automatic logic [31:0] strobe_merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] mask;
    mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    return (old_value & ~mask) | (data & mask);
  endfunction

  function automatic bit is_clk_register(int address);
    int index;
    index = address & 'h3F;
    return index == 'h0C || (index >= 'h14 && index <= 'h20);
  endfunction

  // Register value of a stream register; a HI address gives the counter's own
  // high half, not the shadow that a read returns, and COMMITTED is given as
  // WRITE_OFFSET, which it equals once every credit is back
  function automatic logic [31:0] model_register(int address);
    int s;
    s = (address >> 6) & 3;
    case (address & 'h3F)
      'h00:    return {model_base[s][31:6], 6'b0};
      'h04:    return {16'b0, model_base[s][47:32]};
      'h08:    return {1'b0, model_size[s][30:6], 6'b0};
      'h0C:    return offset_word(model_write_wrap[s], model_write[s]);
      'h10:    return offset_word(model_read_wrap[s], model_read[s]);
      'h14:    return model_written[s][31:0];
      'h18:    return model_written[s][63:32];
      'h1C:    return model_needed[s][31:0];
      'h20:    return model_needed[s][63:32];
      'h24:    return offset_word(model_write_wrap[s], model_write[s]);
      default: return '0;
    endcase
  endfunction

  function automatic void model_register_set(int address, logic [31:0] value);
    int s;
    s = (address >> 6) & 3;
    case (address & 'h3F)
      'h00: model_base[s]  = longint'({model_base[s][47:32], value[31:6], 6'b0});
      'h04: model_base[s]  = longint'({value[15:0], model_base[s][31:6], 6'b0});
      'h08: model_size[s]  = longint'({value[30:6], 6'b0});
      'h0C: begin
        model_write_wrap[s] = value[31];
        model_write[s]      = longint'({value[30:2], 2'b0});
        commit_load(s, offset_word(model_write_wrap[s], model_write[s]));
      end
      'h10: begin
        model_read_wrap[s] = value[31];
        model_read[s]      = longint'({value[30:2], 2'b0});
      end
      'h14: model_written[s][31:0]  = value;
      'h18: model_written[s][63:32] = value;
      'h1C: model_needed[s][31:0]   = value;
      'h20: model_needed[s][63:32]  = value;
      default: ;
    endcase
  endfunction

  // Events of this clk cycle, in the order the registers see them. A read
  // returns the value before the cycle's updates. An allocation uses the
  // registers before a write that lands in its cycle, and a clk register
  // written in that cycle loses the allocator's update, its unstrobed bytes
  // keeping the value from before it.
  function automatic void model_events();
    bit          allocating;
    bit          landing;
    logic [31:0] previous;
    if (deferred_cycles.size() > 0 && deferred_cycles[0] < cycle)
      fail("testbench missed a deferred allocation");
    allocating = deferred_cycles.size() > 0 && deferred_cycles[0] == cycle;
    landing    = landing_pending && landing_cycle == cycle;
    if (sample_pending && sample_cycle == cycle) begin
      sample_value   = model_register(sample_address);
      sample_shadow  = model_register(sample_address + 4);
      sample_pending = 1'b0;
    end
    if (landing)
      previous = model_register(landing_address);
    if (allocating) begin
      model_release(deferred_prims.pop_front());
      void'(deferred_cycles.pop_front());
    end
    if (landing) begin
      if (!is_clk_register(landing_address))
        previous = model_register(landing_address);
      model_register_set(landing_address, strobe_merge(previous, landing_data, landing_strobe));
      landing_pending = 1'b0;
    end
  endfunction

  // Called in the testbench cycle in which the later write handshake is seen
  function automatic void model_write_taken(int address, logic [31:0] data, logic [3:0] strobe);
    if (!model_timed || address < 'h100 || address >= 'h200 || (address & 'h3F) > 'h20)
      return;
    landing_pending = 1'b1;
    landing_cycle   = cycle + (is_clk_register(address) ? CLK_LANDS : AXI_LANDS);
    landing_address = address;
    landing_data    = data;
    landing_strobe  = strobe;
  endfunction

  function automatic void model_read_taken(int address);
    if (!model_timed)
      return;
    sample_pending = 1'b1;
    sample_cycle   = cycle + READ_SAMPLES;
    sample_address = address;
  endfunction

  // ===========================================================================
  // Front-end model
  // ===========================================================================

  function automatic void fe_reset();
    fe_waiting.delete();
    fe_records.delete();
    fe_pool.delete();
    for (int t = 0; t < ROB_DEPTH; t++) begin
      tag_wave[t]  = null;
      tag_state[t] = TAG_FREE;
    end
    fe_tags_free       = ROB_DEPTH;
    fe_lines_free      = LINES;
    fe_next_tag        = 0;
    fe_release_tag     = 0;
    fe_lines_completed = 0;
    fe_lines_returned  = 0;
    fe_burst           = null;
    fe_burst_active    = 1'b0;
    fe_beat_pending    = 1'b0;
    fe_beat            = 0;
    fe_dword           = 0;
    fe_record_wave     = null;
    fe_last_record_cycle = 0;
    emit_valid         = 1'b0;
    emit_last          = 1'b0;
    cmp_valid          = 1'b0;
  endfunction

  function automatic bit fe_idle();
    return fe_waiting.size() == 0 && fe_records.size() == 0 && fe_pool.size() == 0 &&
           !fe_burst_active && fe_tags_free == ROB_DEPTH && fe_lines_free == LINES;
  endfunction

  function automatic bit fe_may_send();
    if (!rst_n || !fe_enable || pwr_req || mbist_en || mbist_done)
      return 1'b0;
    return !pwr_ack || fe_access_override;
  endfunction

  // Primitive and wave construction
  function automatic so_prim make_prim(int stream, int bytes, int vertices, bit random_beats);
    so_prim prim;
    int     dwords;
    int     chunk;
    prim          = new;
    prim.uid      = fe_uid;
    fe_uid++;
    all_prims.push_back(prim);
    prim.stream   = stream;
    prim.bytes    = bytes;
    prim.vertices = vertices;
    prim.lines    = (bytes + 63) / 64;
    prim.optional            = 1'b0;
    prim.release_cycle       = -1;
    prim.bytes_sent          = 0;
    prim.bytes_visible       = 0;
    prim.first_request_cycle = -1;
    prim.visible_cycle       = -1;
    dwords        = bytes / 4;
    while (dwords > 0) begin
      chunk = random_beats ? random_range(1, 8) : 8;
      if (chunk > dwords)
        chunk = dwords;
      prim.beat_dwords.push_back(chunk);
      dwords -= chunk;
    end
    return prim;
  endfunction

  function automatic so_wave make_wave(int count, int lines_per_prim, int record_gap);
    so_wave wave;
    wave                = new;
    wave.count          = count;
    wave.data_count     = 0;
    wave.lines_per_prim = lines_per_prim;
    wave.record_gap     = record_gap;
    wave.lines_reserved = count * lines_per_prim;
    wave.exported       = 0;
    wave.batches        = 0;
    wave.sent           = 1'b0;
    wave.open_batch     = null;
    wave.held           = 1'b0;
    wave.watch_latency  = latency_watch;
    wave.record_anchor  = null;
    wave.record_anchor_offset = 0;
    wave.record_spacing = 0;
    return wave;
  endfunction

  function automatic void wave_add(so_wave wave, so_prim prim);
    if (wave.prims.size() >= wave.count || prim.lines > wave.lines_per_prim)
      fail("testbench wave built beyond its reservation");
    wave.prims.push_back(prim);
    wave.data_count = wave.prims.size();
  endfunction

  // Launch: tags and lines for the whole reservation, or for the next batch
  // of a wave that exceeds the tags or lines of the pool
  function automatic void fe_launch();
    so_wave wave;
    so_wave batch;
    int     tags;
    int     lines;
    int     used;
    if (fe_waiting.size() == 0 || !fe_may_send())
      return;
    wave = fe_waiting[0];
    if (wave.count <= ROB_DEPTH && wave.lines_reserved <= LINES) begin
      if (fe_tags_free < wave.count || fe_lines_free < wave.lines_reserved)
        return;
      void'(fe_waiting.pop_front());
      fe_reserve(wave);
      return;
    end

    // A batch takes what is free, up to what the rest of the wave can need,
    // and exports until its tags are used or its lines run below one
    // primitive. The next one waits for this one's record, and later waves
    // wait until the wave has exported its last primitive.
    if (wave.open_batch != null && !wave.open_batch.sent)
      return;
    tags  = wave.count - wave.exported;
    lines = tags * wave.lines_per_prim;
    if (tags > fe_tags_free)
      tags = fe_tags_free;
    if (lines > fe_lines_free)
      lines = fe_lines_free;
    if (tags < 1 || lines < wave.lines_per_prim)
      return;
    batch = make_wave(tags, wave.lines_per_prim, wave.record_gap);
    batch.lines_reserved = lines;
    batch.watch_latency  = 1'b0;
    used = 0;
    while (wave.exported < wave.prims.size() && batch.prims.size() < tags && lines - used >= wave.lines_per_prim) begin
      used += wave.prims[wave.exported].lines;
      wave_add(batch, wave.prims[wave.exported]);
      wave.exported++;
    end
    wave.batches++;
    wave.open_batch = batch;
    if (wave.exported == wave.prims.size())
      void'(fe_waiting.pop_front());
    fe_reserve(batch);
  endfunction

  function automatic void fe_reserve(so_wave wave);
    int tag;
    wave.first_tag       = fe_next_tag;
    wave.bursts_left     = wave.data_count;
    wave.last_beat_cycle = cycle;
    for (int i = 0; i < wave.count; i++) begin
      tag = (wave.first_tag + i) % ROB_DEPTH;
      if (tag_state[tag] != TAG_FREE)
        fail($sformatf("testbench launched tag %0d that is still in use", tag));
      tag_state[tag] = TAG_LAUNCHED;
      tag_wave[tag]  = wave;
      tag_prim[tag]  = null;
      if (i < wave.data_count) begin
        wave.prims[i].tag = tag;
        tag_prim[tag]     = wave.prims[i];
        fe_pool.push_back(wave.prims[i]);
      end
    end
    fe_next_tag   = (wave.first_tag + wave.count) % ROB_DEPTH;
    fe_tags_free  -= wave.count;
    fe_lines_free -= wave.lines_reserved;
    fe_records.push_back(wave);
  endfunction

  // Emit port driver
  function automatic void fe_drive_idle_beat();
    emit_valid = 1'b0;
    emit_last  = 1'b0;
    if (fe_garbage) begin
      emit_data     = {8{random_word()}};
      emit_dwords   = 4'(random_word());
      emit_tag      = TAG_W'(random_word());
      emit_stream   = 2'(random_word());
      emit_vertices = 8'(random_word());
    end
  endfunction

  // Every field of a beat is a function of its primitive and position, so a
  // beat held against a low emit_ready stays unchanged.
  function automatic void fe_emit();
    int          dwords;
    int          index;
    logic [31:0] filler;
    so_wave      wave;
    if (!fe_beat_pending) begin
      if (!fe_burst_active && fe_pool.size() > 0 && fe_may_send()) begin
        index = fe_random_order ? random_range(0, fe_pool.size() - 1) : 0;
        fe_burst = fe_pool[index];
        fe_pool.delete(index);
        fe_burst_active = 1'b1;
        fe_beat         = 0;
        fe_dword        = 0;
      end
      if (!fe_burst_active || !fe_may_send() || random_chance(fe_bubble_permille)) begin
        fe_drive_idle_beat();
        return;
      end
    end else if (!fe_may_send()) begin
      fe_beat_pending = 1'b0;
      fe_drive_idle_beat();
      return;
    end

    dwords        = fe_burst.beat_dwords[fe_beat];
    filler        = data_dword(fe_burst.uid ^ 32'h0F0F_0F0F, 8192 + fe_beat);
    emit_valid    = 1'b1;
    emit_dwords   = 4'(dwords);
    emit_last     = (fe_beat == fe_burst.beat_dwords.size() - 1);
    emit_tag      = TAG_W'(fe_burst.tag);
    emit_stream   = 2'(fe_burst.stream);
    emit_vertices = 8'(fe_burst.vertices);
    for (int i = 0; i < 8; i++)
      emit_data[32 * i +: 32] = (i < dwords) ? data_dword(fe_burst.uid, fe_dword + i)
                                             : data_dword(fe_burst.uid ^ 32'h0F0F_0F0F, 4096 + i);
    if (fe_garbage && fe_beat != 0) begin
      emit_tag    = TAG_W'(filler);
      emit_stream = 2'(filler >> 8);
    end
    if (fe_garbage && !emit_last)
      emit_vertices = 8'(filler >> 16);

    fe_beat_pending = 1'b1;
    if (emit_ready !== 1'b1)
      return;

    // Taken at the coming clock edge
    fe_beat_pending = 1'b0;
    if (pwr_req || pwr_ack)
      fail("emit beat accepted while pwr_req or pwr_ack is high");
    fe_beats_accepted++;
    fe_dword += dwords;
    fe_beat++;
    if (emit_last) begin
      wave = tag_wave[fe_burst.tag];
      wave.bursts_left--;
      wave.last_beat_cycle = cycle;
      fe_prims_accepted++;
      fe_burst_active = 1'b0;
      fe_burst        = null;
    end
  endfunction

  // Completion records, once all the wave's bursts are taken: in wave order,
  // or in any order when the traffic is random
  function automatic void fe_record();
    so_wave wave;
    int     lines_used;
    int     eligible[$];
    if (!fe_may_send() || fe_hold_records) begin
      cmp_valid = 1'b0;
      return;
    end
    if (fe_record_wave == null) begin
      foreach (fe_records[i])
        if (fe_records[i].bursts_left == 0 && !fe_records[i].held &&
            cycle >= fe_records[i].last_beat_cycle + fe_records[i].record_gap &&
            cycle >= fe_last_record_cycle + fe_records[i].record_spacing && record_anchor_done(fe_records[i]) &&
            (fe_random_order || i == 0))
          eligible.push_back(i);
      if (eligible.size() == 0) begin
        cmp_valid = 1'b0;
        return;
      end
      fe_record_index = eligible[random_range(0, eligible.size() - 1)];
      fe_record_wave  = fe_records[fe_record_index];
    end
    wave           = fe_record_wave;
    cmp_valid      = 1'b1;
    cmp_tag        = TAG_W'(wave.first_tag);
    cmp_count      = COUNT_W'(wave.count);
    cmp_data_count = COUNT_W'(wave.data_count);
    if (cmp_ready !== 1'b1)
      return;

    // Taken at the coming clock edge
    if (pwr_req || pwr_ack)
      fail("completion record accepted while pwr_req or pwr_ack is high");
    if (wave.watch_latency && (wave.first_tag != model_head || fe_release_tag != model_head))
      fail("latency record does not reach an empty reorder head");
    fe_records.delete(fe_record_index);
    fe_record_wave = null;
    wave.sent      = 1'b1;
    fe_records_accepted++;
    fe_last_record_cycle = cycle;
    lines_used = 0;
    for (int i = 0; i < wave.count; i++)
      tag_state[(wave.first_tag + i) % ROB_DEPTH] = TAG_COMPLETE;
    foreach (wave.prims[i])
      lines_used += wave.prims[i].lines;
    model_advance();
    fe_lines_completed += lines_used;
    fe_lines_free      += wave.lines_reserved - lines_used;
    if (wave.watch_latency) begin
      if (wave.data_count == 0 || !wave.prims[0].fits)
        fail("latency record without a head primitive that fits");
      latency_pending = 1'b1;
      latency_start   = cycle;
      latency_address = wave.prims[0].first_address;
    end
  endfunction

  function automatic bit record_anchor_done(so_wave wave);
    if (wave.record_anchor == null)
      return 1'b1;
    return wave.record_anchor.bursts_left == 0 &&
           cycle >= wave.record_anchor.last_beat_cycle + wave.record_anchor_offset;
  endfunction

  // Tag and line returns
  function automatic void fe_returns();
    if (cmp_tag_free === 1'b1) begin
      if (tag_state[fe_release_tag] != TAG_COMPLETE || !tag_modeled[fe_release_tag])
        fail($sformatf("tag %0d released before its completion record was accepted", fe_release_tag));
      tag_state[fe_release_tag]   = TAG_FREE;
      tag_modeled[fe_release_tag] = 1'b0;
      tag_wave[fe_release_tag]    = null;
      tag_prim[fe_release_tag]    = null;
      fe_release_tag              = (fe_release_tag + 1) % ROB_DEPTH;
      fe_tags_free++;
      if (fe_tags_free > ROB_DEPTH)
        fail("more tags returned than were launched");
    end
    if (cmp_line_free === 1'b1) begin
      fe_lines_free++;
      fe_lines_returned++;
      if (fe_lines_free > LINES)
        fail("more lines returned than were reserved");
      if (fe_lines_returned > fe_lines_completed)
        fail($sformatf("line returned before its wave's record was accepted (%0d returned, %0d completed)",
                       fe_lines_returned, fe_lines_completed));
    end
  endfunction

  // ===========================================================================
  // L2 link model
  // ===========================================================================

  function automatic void link_reset();
    link_outstanding = 0;
    link_pending.delete();
    link_stall_until = 0;
    link_last_credit = 0;
    l2_credit        = 1'b0;
  endfunction

  function automatic void link_request();
    longint      line_address;
    longint      address;
    int          count;
    int          origin;
    logic [7:0]  value;
    so_prim      prim;
    so_request   request;
    int          bytes_of[int];
    count        = $countones(l2_req_be);
    line_address = {l2_req_addr, 6'b0};
    link_requests++;
    link_outstanding++;
    if (link_outstanding > L2_CREDITS)
      fail($sformatf("L2 request without a credit (%0d outstanding)", link_outstanding));
    request     = new;
    request.due = cycle + random_range(link_latency_min, link_latency_max);
    link_pending.push_back(request);
    if (count == 0)
      fail($sformatf("L2 request to line 0x%012h with no byte enabled", line_address));
    if (latency_pending &&
        (!l2_req_be[latency_address[5:0]] || (line_address >> 6) != (latency_address >> 6)))
      fail($sformatf("first L2 request after the record does not carry the head primitive's first byte 0x%012h",
                     latency_address));

    // Each enabled byte takes the oldest value still owed to its address, so
    // a byte enabled twice finds nothing owed or another primitive's value
    for (int b = 0; b < 64; b++) begin
      if (!l2_req_be[b])
        continue;
      address = line_address + b;
      if (!expect_value.exists(address))
        fail($sformatf("L2 write to 0x%012h, which no pending primitive writes (enables %016h)",
                       address, l2_req_be));
      value  = expect_value[address].pop_front();
      origin = expect_origin[address].pop_front();
      if (expect_value[address].size() == 0) begin
        expect_value.delete(address);
        expect_origin.delete(address);
      end
      bytes_pending--;
      prim = all_prims[origin / 2048];
      prim.bytes_sent++;
      if (prim.first_request_cycle < 0)
        prim.first_request_cycle = cycle;
      if (bytes_of.exists(prim.uid))
        bytes_of[prim.uid]++;
      else
        bytes_of[prim.uid] = 1;
      if (l2_req_data[8 * b +: 8] !== value) begin
        $display("L2 write to line 0x%012h, enables %016h, byte %0d: expected byte %0d of primitive %0d (tag %0d, stream %0d, %0d bytes); dword seen there is %s",
                 line_address, l2_req_be, b, origin % 2048, origin / 2048, all_prims[origin / 2048].tag,
                 all_prims[origin / 2048].stream, all_prims[origin / 2048].bytes,
                 dword_origin(l2_req_data[32 * (b / 4) +: 32]));
        fail($sformatf("L2 write to 0x%012h: data %02h, expected %02h", address, l2_req_data[8 * b +: 8], value));
      end
    end
    foreach (bytes_of[uid]) begin
      request.uids.push_back(uid);
      request.counts.push_back(bytes_of[uid]);
    end
    if (age_prim != null && age_next.first_request_cycle >= 0 && prim.stream == age_other_stream)
      age_other_requests++;
    link_bytes += count;
    if (measure_on)
      measure_bytes += count;
  endfunction

  // Names the primitive dword that a wrong value came from, for the report
  function automatic string dword_origin(logic [31:0] seen);
    foreach (all_prims[p])
      for (int i = 0; i < all_prims[p].bytes / 4; i++)
        if (data_dword(all_prims[p].uid, i) == seen)
          return $sformatf("dword %0d of primitive %0d (tag %0d, stream %0d)", i, p, all_prims[p].tag,
                           all_prims[p].stream);
    return "no primitive's data";
  endfunction

  // The oldest request's write becomes visible with its credit
  function automatic void link_credits();
    so_request request;
    so_prim    prim;
    l2_credit = 1'b0;
    if (!rst_n)
      return;
    if (link_stall_until <= cycle && random_chance(link_stall_permille))
      link_stall_until = cycle + random_range(40, 300);
    if (link_hold || link_stall_until > cycle || link_pending.size() == 0)
      return;
    if (link_pending[0].due > cycle || cycle < link_last_credit + link_credit_spacing)
      return;
    request = link_pending.pop_front();
    link_outstanding--;
    link_last_credit = cycle;
    l2_credit        = 1'b1;
    foreach (request.uids[i]) begin
      prim = all_prims[request.uids[i]];
      prim.bytes_visible += request.counts[i];
      if (prim.bytes_visible == prim.bytes)
        prim.visible_cycle = cycle;
    end
  endfunction

  // ===========================================================================
  // Open-line age bound
  // ===========================================================================

  // The watched primitive merged before the one released after it, which
  // fills its line and is sent from the merge no earlier than the next
  // cycle. Two cycles before that request is therefore no earlier than the
  // watched line's last new data, and the bound counts from there. A
  // returned credit is counted from the second clk edge after its pulse,
  // which allows for a register at the port.
  function automatic void age_track();
    longint start;
    longint load;
    longint limit;
    int     credited;
    credit_log[cycle] = link_outstanding + (l2_credit ? 1 : 0) < L2_CREDITS;
    if (age_prim.first_request_cycle < 0)
      return;
    if (age_next.first_request_cycle < 0 || age_next.first_request_cycle > age_prim.first_request_cycle)
      fail($sformatf("stream %0d line was sent before the primitive after it, so it never aged", age_prim.stream));
    start    = age_next.first_request_cycle - 2;
    load     = age_prim.first_request_cycle - 1;
    limit    = -1;
    credited = 0;
    for (longint c = start + 1; c <= load; c++) begin
      if (!credit_log.exists(c))
        fail("testbench lost the credit log of the age bound");
      if (credit_log[c]) begin
        credited++;
        if (credited == AGE_BOUND)
          limit = c;
      end
    end
    $display("age bound: stream %0d line loaded %0d cycles after its last new data at the latest, %0d of them with a credit (bound %0d, allowance %0d cycles), while stream %0d sent %0d requests",
             age_prim.stream, load - start, credited, AGE_BOUND, age_extra, age_other_stream, age_other_requests);
    if (limit >= 0 && load > limit + age_extra)
      fail($sformatf("stream %0d line loaded %0d cycles after the %0dth cycle with a credit since its last new data",
                     age_prim.stream, load - limit, AGE_BOUND));
    if (credited > age_worst)
      age_worst = credited;
    age_prim = null;
    age_next = null;
    credit_log.delete();
  endfunction

  // ===========================================================================
  // Per-cycle checks
  // ===========================================================================

  // Control outputs once their domain's reset has acted; buses while valid.
  // scan_out carries no meaning in operation, and only its rest value in
  // reset and while powered down is checked, by check_rest.
  function automatic void check_unknowns();
    if (reset_acted && $isunknown({emit_ready, cmp_ready, cmp_tag_free, cmp_line_free, l2_req_valid, pwr_ack,
                                   mbist_done, mbist_fail}))
      fail($sformatf("unknown value on a control output: emit_ready %b cmp_ready %b returns %b%b l2_req_valid %b pwr_ack %b mbist %b%b",
                     emit_ready, cmp_ready, cmp_tag_free, cmp_line_free, l2_req_valid, pwr_ack,
                     mbist_done, mbist_fail));
    if (reset_acted && l2_req_valid && $isunknown({l2_req_addr, l2_req_be}))
      fail("unknown value on the L2 request address or byte enables");
    if (reset_axi_acted && $isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
      fail("unknown value on an AXI4-Lite control output");
    // Both write readies rest at the same level, low in reset and high when idle
    if (reset_axi_acted && !axi_write_open && axi_awready !== axi_wready)
      fail($sformatf("axi_awready %b and axi_wready %b differ with no write pending", axi_awready, axi_wready));
    if (reset_axi_acted && axi_bvalid && $isunknown(axi_bresp))
      fail("unknown value on axi_bresp");
    if (reset_axi_acted && axi_rvalid && $isunknown({axi_rdata, axi_rresp}))
      fail("unknown value on axi_rdata or axi_rresp");
  endfunction

  // Rest values of the SO outputs, in reset and while powered down
  function automatic void check_rest(string state);
    if ({emit_ready, cmp_ready, cmp_tag_free, cmp_line_free, l2_req_valid, mbist_done, mbist_fail} !== '0 ||
        l2_req_addr !== '0 || l2_req_data !== '0 || l2_req_be !== '0 || scan_out[19:0] !== '0 || pwr_ack !== 1'b1)
      fail($sformatf("output off its rest value %s: emit_ready %b cmp_ready %b returns %b%b l2_req_valid %b pwr_ack %b scan_out[19:0] %h",
                     state, emit_ready, cmp_ready, cmp_tag_free, cmp_line_free, l2_req_valid, pwr_ack, scan_out[19:0]));
  endfunction

  // rst_n closes the AXI port by the fourth clk edge and takes effect at the
  // others by the fifth, rst_axi_n by the third clk_axi edge
  function automatic void check_resets();
    if (!rst_n && !test_mode) begin
      reset_low_cycles++;
      reset_low_last = cycle;
    end else begin
      reset_low_cycles = 0;
    end
    if (reset_low_cycles >= 5)
      reset_acted = 1'b1;
    if (reset_axi_low_cycles >= 6)
      reset_axi_acted = 1'b1;
    if (!rst_axi_n && !test_mode)
      reset_axi_low_cycles++;
    else
      reset_axi_low_cycles = 0;
    if (!rst_n || !rst_axi_n)
      reset_any_last = cycle;

    if (reset_low_cycles >= 5)
      check_rest("in rst_n");
    if (reset_low_cycles >= 4 && {axi_awready, axi_wready, axi_arready} !== '0)
      fail($sformatf("AXI ready high at clk edge %0d of rst_n (awready %b wready %b arready %b)",
                     reset_low_cycles, axi_awready, axi_wready, axi_arready));
    if (reset_axi_low_cycles >= 6 &&
        ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_bresp, axi_rresp} !== '0))
      fail("AXI outputs off their rest values while rst_axi_n is low");
  endfunction

  function automatic void check_handshake();
    bit drained;
    if (pwr_req)
      request_high_cycles++;
    else
      request_high_cycles = 0;

    // A netlist's outputs mean nothing until the first reset has acted
    if (!reset_acted) begin
      previous_pwr_req = pwr_req;
      previous_pwr_ack = pwr_ack;
      return;
    end
    if (previous_pwr_req && !pwr_req && !previous_pwr_ack)
      fail("pwr_req fell before pwr_ack rose");
    if (previous_pwr_ack && !pwr_ack && pwr_req)
      fail("pwr_ack fell while pwr_req is high");
    if (!previous_pwr_ack && pwr_ack && reset_low_cycles == 0 && cycle > reset_low_last + 5) begin
      if (!pwr_req)
        fail("pwr_ack rose without a request");
      drained = fe_tags_free == ROB_DEPTH && fe_lines_free == LINES && link_outstanding == 0 && bytes_pending == 0;
      if (!drained)
        fail($sformatf("pwr_ack rose before the drain: tags %0d of %0d, lines %0d of %0d, credits out %0d, bytes unwritten %0d",
                       fe_tags_free, ROB_DEPTH, fe_lines_free, LINES, link_outstanding, bytes_pending));
    end
    if (request_high_cycles >= 5 && (emit_ready || cmp_ready))
      fail("emit_ready or cmp_ready high in the fifth cycle after pwr_req rose");
    if ((pwr_req || pwr_ack) && (cmp_tag_free || cmp_line_free))
      fail("tag or line returned between the power request and the end of the restore");
    if (pwr_ack && (emit_ready || cmp_ready || l2_req_valid))
      fail($sformatf("port active while pwr_ack is high: emit_ready %b cmp_ready %b l2_req_valid %b",
                     emit_ready, cmp_ready, l2_req_valid));
    if (pwr_req && pwr_ack && reset_low_cycles == 0)
      check_rest("while powered down");
    previous_pwr_req = pwr_req;
    previous_pwr_ack = pwr_ack;
  endfunction

  function automatic void check_mbist();
    if (mbist_en)
      mbist_high_cycles++;
    else
      mbist_high_cycles = 0;
    if (mbist_high_cycles > 4 && !mbist_done && (emit_ready || cmp_ready))
      fail("emit_ready or cmp_ready high while memory BIST runs");
  endfunction

  // A record at an empty head gives l2_req_valid by cycle 8, the record's cycle being 1
  function automatic void check_latency();
    int elapsed;
    if (!latency_pending)
      return;
    elapsed = int'(cycle - latency_start) + 1;
    if (l2_req_valid) begin
      latency_pending = 1'b0;
      latency_samples++;
      latency_last = elapsed;
      if (elapsed > latency_worst)
        latency_worst = elapsed;
      $display("latency: first L2 request in cycle %0d after the completion record", elapsed);
      if (elapsed > 8)
        fail($sformatf("first L2 request in cycle %0d after the completion record, limit 8", elapsed));
    end else if (elapsed >= 8) begin
      fail("no L2 request by cycle 8 after a completion record at an empty reorder head");
    end
  endfunction

  // Runs at every falling edge of clk: outputs are stable, inputs are driven
  // for the next rising edge, and a transfer is decided as it is driven.
  function automatic void tick();
    cycle++;
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
    if (!started)
      return;

    check_resets();
    check_unknowns();
    check_handshake();
    check_mbist();
    // The front end and the L2 link are in reset with the unit and take nothing
    check_latency();
    if (rst_n && l2_req_valid === 1'b1)
      link_request();
    if (age_prim != null)
      age_track();
    if (rst_n)
      fe_returns();
    link_credits();
    fe_launch();
    fe_emit();
    fe_record();
    model_events();
    if (measure_on && emit_valid && emit_ready)
      measure_beats++;
  endfunction

  // The sequence waits on this event, so it acts after each cycle's checks
  event ticked;

  // A four-state clock starts unknown, so its first fall at time 0 is no cycle
  always @(negedge clk) begin
    if ($realtime > 0.0) begin
      tick();
      ->ticked;
    end
  end

  task automatic step();
    @(ticked);
  endtask

  task automatic cycles(int count);
    repeat (count) step();
  endtask

  // ===========================================================================
  // Registers
  // ===========================================================================

  localparam int REG_STATUS       = 12'h000;
  localparam int REG_BASE_LO      = 12'h100;
  localparam int REG_BASE_HI      = 12'h104;
  localparam int REG_SIZE         = 12'h108;
  localparam int REG_WRITE_OFFSET = 12'h10C;
  localparam int REG_READ_OFFSET  = 12'h110;
  localparam int REG_WRITTEN_LO   = 12'h114;
  localparam int REG_WRITTEN_HI   = 12'h118;
  localparam int REG_NEEDED_LO    = 12'h11C;
  localparam int REG_NEEDED_HI    = 12'h120;
  localparam int REG_COMMITTED    = 12'h124;

  // ===========================================================================
  // AXI4-Lite driver
  // ===========================================================================

  // A slot is a falling edge of clk inside the high phase of clk_axi
  task automatic axi_slot();
    do step(); while (clk_axi !== 1'b1);
  endtask

  task automatic axi_idle();
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready  = 1'b0;
  endtask

  function automatic bit axi_settled();
    return cycle > reset_any_last + 30;
  endfunction

  // Accesses are served by one process for writes and one for reads, so
  // that their code is built once and not at every call. The sequence's
  // accesses wait for a background read of COMMITTED to finish, and no
  // background read starts while the sequence has an access open.
  task automatic axi_write(int address, logic [31:0] data, logic [3:0] strobe, int response);
    axi_users++;
    while (poll_busy)
      step();
    write_address  = address;
    write_data     = data;
    write_strobe   = strobe;
    write_response = response;
    write_asked++;
    wait (write_served == write_asked);
    axi_users--;
  endtask

  task automatic axi_read(int address, output logic [31:0] data, input int response);
    axi_users++;
    while (poll_busy)
      step();
    read_address  = address;
    read_response = response;
    read_asked++;
    wait (read_served == read_asked);
    data = read_data;
    axi_users--;
  endtask

  initial begin
    forever begin
      wait (write_served != write_asked);
      axi_write_body(write_address, write_data, write_strobe, write_response);
      write_served = write_asked;
    end
  end

  // Background reads of COMMITTED take turns over the streams
  initial begin
    logic [31:0] value;
    forever begin
      wait (read_served != read_asked || (poll_enable && axi_users == 0 && cycle >= poll_next));
      if (read_served != read_asked) begin
        axi_read_body(read_address, read_data, read_response);
        read_served = read_asked;
      end else begin
        poll_busy = 1'b1;
        axi_read_body(stream_reg(poll_stream, REG_COMMITTED), value, OKAY);
        poll_busy   = 1'b0;
        poll_stream = (poll_stream + 1) % STREAMS;
        poll_next   = cycle + poll_gap;
      end
    end
  end

  task automatic axi_write_body(int address, logic [31:0] data, logic [3:0] strobe, int response);
    bit address_done;
    bit data_done;
    int slots;
    axi_slot();
    if (axi_settled() && (axi_awready !== 1'b1 || axi_wready !== 1'b1))
      fail("axi_awready or axi_wready low with no transfer pending");
    axi_write_open = 1'b1;
    axi_awvalid  = 1'b1;
    axi_awaddr   = 12'(address);
    axi_wvalid   = 1'b1;
    axi_wdata    = data;
    axi_wstrb    = strobe;
    address_done = 1'b0;
    data_done    = 1'b0;
    slots        = 0;
    while (!address_done || !data_done) begin
      if (axi_awvalid && axi_awready)
        address_done = 1'b1;
      if (axi_wvalid && axi_wready)
        data_done = 1'b1;
      if (address_done && data_done) begin
        model_write_taken(address, data, strobe);
        axi_write_taken = cycle;
      end
      axi_slot();
      if (address_done)
        axi_awvalid = 1'b0;
      if (data_done)
        axi_wvalid = 1'b0;
      slots++;
      if (slots > 200)
        fail($sformatf("AXI write to 0x%03h not accepted", address));
    end

    // Response within two clk_axi cycles of the later handshake
    axi_bready = 1'b1;
    slots      = 0;
    while (axi_bvalid !== 1'b1) begin
      axi_slot();
      slots++;
      if (slots > 2 && axi_settled())
        fail($sformatf("AXI write to 0x%03h: no response within two cycles", address));
      if (slots > 200)
        fail($sformatf("AXI write to 0x%03h got no response", address));
    end
    if (axi_bresp !== 2'(response))
      fail($sformatf("AXI write to 0x%03h: bresp %0d, expected %0d", address, axi_bresp, response));
    axi_slot();
    axi_bready     = 1'b0;
    axi_write_open = 1'b0;
  endtask

  task automatic axi_read_body(int address, output logic [31:0] data, input int response);
    int slots;
    axi_slot();
    if (axi_settled() && axi_arready !== 1'b1)
      fail("axi_arready low with no transfer pending");
    axi_arvalid = 1'b1;
    axi_araddr  = 12'(address);
    slots       = 0;
    while (axi_arready !== 1'b1) begin
      axi_slot();
      slots++;
      if (slots > 200)
        fail($sformatf("AXI read of 0x%03h not accepted", address));
    end
    model_read_taken(address);
    axi_read_taken = cycle;

    // Data within three clk_axi cycles of the handshake
    axi_slot();
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;
    slots       = 0;
    while (axi_rvalid !== 1'b1) begin
      axi_slot();
      slots++;
      if (slots > 3 && axi_settled())
        fail($sformatf("AXI read of 0x%03h: no data within three cycles", address));
      if (slots > 200)
        fail($sformatf("AXI read of 0x%03h got no data", address));
    end
    data = axi_rdata;
    if (axi_rresp !== 2'(response))
      fail($sformatf("AXI read of 0x%03h: rresp %0d, expected %0d", address, axi_rresp, response));
    if (response == OKAY && address >= 'h100 && address < 'h200 && (address & 'h3F) == 'h24)
      commit_check((address >> 6) & 3, data, axi_read_taken);
    axi_slot();
    axi_rready = 1'b0;
  endtask

  // ===========================================================================
  // Background reads of COMMITTED
  // ===========================================================================

  task automatic poll_start();
    poll_enable = 1'b1;
  endtask

  task automatic poll_stop();
    poll_enable = 1'b0;
    while (poll_busy)
      step();
  endtask

  // ===========================================================================
  // Register access
  // ===========================================================================

  function automatic int stream_reg(int stream, int register);
    return register + 32'h40 * stream;
  endfunction

  task automatic reg_write(int address, logic [31:0] data);
    axi_write(address, data, 4'hF, OKAY);
  endtask

  task automatic reg_expect(int address, logic [31:0] expected, string name);
    logic [31:0] data;
    axi_read(address, data, OKAY);
    if (data !== expected)
      fail($sformatf("register %s (0x%03h) read 0x%08h, expected 0x%08h", name, address, data, expected));
  endtask

  function automatic logic [31:0] offset_word(bit wrap, longint offset);
    return {wrap, offset[30:2], 2'b00};
  endfunction

  task automatic configure_stream(int stream, longint base, longint size, bit read_wrap, longint read_offset,
                                  bit write_wrap, longint write_offset);
    reg_write(stream_reg(stream, REG_BASE_LO), {base[31:6], 6'b0});
    reg_write(stream_reg(stream, REG_BASE_HI), {16'b0, base[47:32]});
    reg_write(stream_reg(stream, REG_SIZE), {1'b0, size[30:6], 6'b0});
    reg_write(stream_reg(stream, REG_READ_OFFSET), offset_word(read_wrap, read_offset));
    reg_write(stream_reg(stream, REG_WRITE_OFFSET), offset_word(write_wrap, write_offset));
    model_base[stream]       = base & 64'hFFFF_FFFF_FFC0;
    model_size[stream]       = size & 64'h7FFF_FFC0;
    model_read_wrap[stream]  = read_wrap;
    model_read[stream]       = read_offset & 64'h7FFF_FFFC;
    model_write_wrap[stream] = write_wrap;
    model_write[stream]      = write_offset & 64'h7FFF_FFFC;
    commit_load(stream, offset_word(write_wrap, model_write[stream]));
  endtask

  task automatic set_read_offset(int stream, bit wrap, longint offset);
    reg_write(stream_reg(stream, REG_READ_OFFSET), offset_word(wrap, offset));
    model_read_wrap[stream] = wrap;
    model_read[stream]      = offset & 64'h7FFF_FFFC;
  endtask

  // The consumer has read everything the stream holds
  task automatic consume_stream(int stream);
    set_read_offset(stream, model_write_wrap[stream], model_write[stream]);
  endtask

  task automatic check_stream_registers();
    check_streams(0, STREAMS - 1);
  endtask

  // Writes a stream register while no allocation is in flight
  task automatic reg_write_model(int address, logic [31:0] data);
    reg_write(address, data);
    model_register_set(address, strobe_merge(model_register(address), data, 4'hF));
  endtask

  task automatic check_stream(int stream);
    check_streams(stream, stream);
  endtask

  function automatic string register_name(int index);
    case (index)
      'h00:    return "BASE_LO";
      'h04:    return "BASE_HI";
      'h08:    return "SIZE";
      'h0C:    return "WRITE_OFFSET";
      'h10:    return "READ_OFFSET";
      'h14:    return "WRITTEN_LO";
      'h18:    return "WRITTEN_HI";
      'h1C:    return "NEEDED_LO";
      'h20:    return "NEEDED_HI";
      default: return "COMMITTED";
    endcase
  endfunction

  // Every register of the streams, each counter's low half first, so that
  // its high half returns the shadow that the low read took
  task automatic check_streams(int first, int last);
    int          address;
    logic [31:0] data;
    for (int s = first; s <= last; s++) begin
      for (int index = 'h00; index <= 'h24; index += 4) begin
        address = stream_reg(s, REG_BASE_LO + index);
        axi_read(address, data, OKAY);
        if (data !== model_register(address))
          fail($sformatf("%s[%0d] (0x%03h) read 0x%08h, expected 0x%08h", register_name(index), s, address, data,
                         model_register(address)));
      end
    end
  endtask

  // ===========================================================================
  // Sequencing
  // ===========================================================================

  // pwr_ack falls within 24 cycles of the end of reset or of pwr_req falling
  task automatic wait_running();
    int waited;
    waited = 0;
    while (pwr_ack !== 1'b0) begin
      step();
      waited++;
      if (waited > 24)
        fail("pwr_ack still high 24 cycles after the reset ended or pwr_req fell");
    end
  endtask

  // A read of a clk register around rst_n may return either value, so the
  // background reads stop first
  task automatic assert_core_reset();
    poll_stop();
    rst_n = 1'b0;
    fe_reset();
    link_reset();
    model_core_reset();
  endtask

  task automatic reset_all();
    rst_n     = 1'b0;
    rst_axi_n = 1'b0;
    started   = 1'b1;
    fe_reset();
    link_reset();
    model_core_reset();
    model_axi_reset();
    cycles(10);
    rst_n     = 1'b1;
    rst_axi_n = 1'b1;
    wait_running();
    reg_expect(REG_STATUS, 32'h1, "STATUS");
  endtask

  // Waits until every tag and line is back, every credit returned and every
  // expected byte written, then for a quiet spell in which nothing moves.
  task automatic wait_idle(int limit);
    int     waited;
    longint requests;
    waited = 0;
    while (!(fe_idle() && link_outstanding == 0 && bytes_pending == 0)) begin
      step();
      waited++;
      if (waited > limit)
        fail($sformatf("not idle after %0d cycles: tags %0d of %0d, lines %0d of %0d, waves waiting %0d, records %0d, credits out %0d, bytes unwritten %0d",
                       limit, fe_tags_free, ROB_DEPTH, fe_lines_free, LINES, fe_waiting.size(),
                       fe_records.size(), link_outstanding, bytes_pending));
    end
    requests = link_requests;
    cycles(40);
    if (link_requests != requests || !fe_idle())
      fail("activity after the unit went idle");
  endtask

  // The front end raises the request only while it holds every tag and line
  task automatic power_request();
    if (!fe_idle())
      fail($sformatf("protocol error: pwr_req raised with %0d tags and %0d lines outstanding",
                     ROB_DEPTH - fe_tags_free, LINES - fe_lines_free));
    pwr_req = 1'b1;
  endtask

  task automatic power_down(int limit);
    int waited;
    power_request();
    waited = 0;
    while (pwr_ack !== 1'b1) begin
      step();
      waited++;
      if (waited > limit)
        fail("no pwr_ack after the power request");
    end
  endtask

  task automatic power_up();
    if (pwr_ack !== 1'b1)
      fail("testbench lowered pwr_req before pwr_ack");
    pwr_req = 1'b0;
    wait_running();

    // Both sides restart from tag 0 after a power cycle
    if (!fe_idle())
      fail("front end not idle at the end of a power cycle");
    fe_next_tag    = 0;
    fe_release_tag = 0;
    model_head     = 0;
  endtask

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // One 32-byte beat per primitive, streams in turn
  task automatic queue_full_rate_waves(int waves, int vertices);
    so_wave wave;
    for (int w = 0; w < waves; w++) begin
      wave = make_wave(16, 1, 1);
      for (int i = 0; i < 16; i++)
        wave_add(wave, make_prim(i % STREAMS, 32, vertices, 1'b0));
      fe_waiting.push_back(wave);
    end
  endtask

  // Sizes weighted to small primitives, with whole and just-over line counts
  function automatic int random_bytes(int lines);
    int limit;
    limit = lines * 16;
    case (random_range(0, 9))
      0:       return limit * 4;
      1:       return ((lines - 1) * 16 + 1) * 4;
      2, 3, 4: return random_range(1, limit < 32 ? limit : 32) * 4;
      default: return random_range(1, limit) * 4;
    endcase
  endfunction

  // Most waves fit the pool; some exceed its 80 tags or 128 lines and are
  // reserved in batches
  function automatic so_wave random_wave();
    so_wave wave;
    int     count;
    int     lines;
    int     data;
    if (random_chance(40)) begin
      count = random_range(81, 200);
      lines = random_range(1, 2);
    end else if (random_chance(40)) begin
      count = random_range(9, 40);
      lines = random_range(128 / count + 1, 16);
    end else begin
      count = random_chance(150) ? random_range(17, ROB_DEPTH) : random_range(1, 16);
      lines = random_range(1, 128 / count < 16 ? 128 / count : 16);
    end
    if (random_chance(100))
      data = 0;
    else if (random_chance(300))
      data = random_range(1, count);
    else
      data = count;
    wave = make_wave(count, lines, random_chance(700) ? 1 : random_range(2, 12));
    for (int i = 0; i < data; i++)
      wave_add(wave, make_prim(random_range(0, STREAMS - 1), random_bytes(random_range(1, lines)),
                               random_range(1, 255), 1'b1));
    return wave;
  endfunction

  task automatic queue_random_waves(int waves);
    for (int w = 0; w < waves; w++)
      fe_waiting.push_back(random_wave());
  endtask

  task automatic queue_single(int stream, int bytes, int vertices, int lines_per_prim, int record_gap);
    so_wave wave;
    wave = make_wave(1, lines_per_prim, record_gap);
    wave_add(wave, make_prim(stream, bytes, vertices, 1'b0));
    fe_waiting.push_back(wave);
  endtask

  task automatic set_random_traffic(bit on);
    fe_random_order     = on;
    fe_garbage          = on;
    fe_bubble_permille  = on ? 150 : 0;
    link_latency_min    = on ? 1 : 6;
    link_latency_max    = on ? 40 : 6;
    link_stall_permille = on ? 4 : 0;
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  localparam longint RING_BASE = 64'h0000_1234_0000_0000;

  function automatic longint stream_base(int stream);
    return RING_BASE + 64'h0100_0000 * stream;
  endfunction

  // Sustained rate with the given starting offsets
  task automatic test_throughput(int offset0, int offset1, int offset2, int offset3, string figure);
    int     offsets[STREAMS];
    longint measure_from;
    longint measure_cycles;
    real    rate;
    offsets = '{offset0, offset1, offset2, offset3};
    for (int s = 0; s < STREAMS; s++)
      configure_stream(s, stream_base(s), 64'h0010_0000, 1'b0, offsets[s], 1'b0, offsets[s]);
    set_random_traffic(1'b0);
    queue_full_rate_waves(330, 3);

    // Steady state after the first waves, over a whole number of line periods
    cycles(600);
    measure_cycles = 4096;
    measure_from   = cycle;
    measure_bytes  = 0;
    measure_beats  = 0;
    measure_on     = 1'b1;
    $display("FIGURE steady_from_ns %0.1f", $realtime);
    cycles(int'(measure_cycles));
    measure_on = 1'b0;
    $display("FIGURE steady_to_ns %0.1f", $realtime);
    rate = real'(measure_bytes) / real'(measure_cycles);
    $display("steady state: cycles %0d to %0d, %0d L2 bytes, %0d emit beats",
             measure_from, cycle, measure_bytes, measure_beats);
    $display("FIGURE %s %0.3f", figure, rate);
    wait_idle(4000);
    check_stream_registers();
    if (rate < 32.0)
      fail($sformatf("%s is %0.3f, the specification's figure is 32", figure, rate));
  endtask

  task automatic test_random();
    int     unconfigured;
    longint size;
    longint offset;
    bit     wrap;
    set_random_traffic(1'b1);
    unconfigured = seed % STREAMS;
    for (int s = 0; s < STREAMS; s++) begin
      size   = 64'd1024 << random_range(0, 4);
      offset = random_range(0, int'(size / 4) - 1) * 4;
      wrap   = random_chance(500);
      if (s != unconfigured)
        configure_stream(s, stream_base(s) + 64 * random_range(0, 1000), size, wrap, offset, wrap, offset);
    end
    for (int phase = 0; phase < 10; phase++) begin
      // Some phases return one credit in four cycles, or hold credits long
      link_credit_spacing = random_chance(300) ? 4 : 0;
      link_latency_max    = random_chance(200) ? 400 : 40;
      queue_random_waves(18);
      wait_idle(60000);
      check_stream_registers();
      $display("phase %0d: %0d fit, %0d overflowed, %0d L2 bytes in %0d requests, credit spacing %0d, latency up to %0d",
               phase, model_fits, model_overflows, link_bytes, link_requests, link_credit_spacing, link_latency_max);

      // The consumer catches up on most streams; the unconfigured one is set up late
      for (int s = 0; s < STREAMS; s++)
        if (s != unconfigured && random_chance(700))
          consume_stream(s);
      if (phase == 2)
        configure_stream(unconfigured, stream_base(unconfigured), 64'd4096, 1'b0, 0, 1'b0, 0);
      if (phase == 6) begin
        // Smallest rings, where a wrap comes back to the same line
        configure_stream(0, stream_base(0), 64, 1'b0, 16, 1'b0, 16);
        configure_stream(1, stream_base(1), 128, 1'b1, 124, 1'b1, 124);
      end
    end
  endtask

  task automatic test_reset_core();
    set_random_traffic(1'b1);
    for (int s = 0; s < STREAMS; s++)
      configure_stream(s, stream_base(s), 64'h0001_0000, 1'b0, 0, 1'b0, 0);
    queue_random_waves(40);
    cycles(400);
    while (fe_tags_free == ROB_DEPTH || link_outstanding == 0)
      step();
    $display("rst_n in traffic: %0d tags, %0d lines, %0d credits outstanding",
             ROB_DEPTH - fe_tags_free, LINES - fe_lines_free, link_outstanding);
    for (int s = 0; s < STREAMS; s++)
      if (model_write[s] == 0)
        fail($sformatf("stream %0d wrote nothing before rst_n, so its reset is not seen", s));

    // Unit, front end and L2 link share rst_n
    assert_core_reset();
    cycles(12);

    // A beat offered in the first cycle after the reset ends, and an AXI read
    rst_n              = 1'b1;
    fe_hold_records    = 1'b1;
    fe_access_override = 1'b1;
    fe_bubble_permille = 0;
    queue_single(1, 96, 7, 2, 1);
    fe_launch();
    fe_emit();
    if (!emit_valid)
      fail("testbench did not offer the beat after reset");
    reg_expect(stream_reg(0, REG_WRITE_OFFSET), 32'h0, "WRITE_OFFSET[0] after rst_n");
    while (pwr_ack)
      step();
    fe_access_override = 1'b0;
    set_random_traffic(1'b1);
    for (int s = 0; s < STREAMS; s++)
      reg_expect(stream_reg(s, REG_COMMITTED), 32'h0, $sformatf("COMMITTED[%0d] after rst_n", s));
    poll_start();

    // Offsets and counters restart from zero, the configuration stays
    fe_hold_records = 1'b0;
    queue_random_waves(20);
    wait_idle(60000);
    check_stream_registers();

    // test_mode holds both reset synchronizers released, so neither reset acts
    poll_stop();
    test_mode = 1'b1;
    cycles(4);
    rst_n     = 1'b0;
    rst_axi_n = 1'b0;
    repeat (12) begin
      step();
      if ({pwr_ack, emit_ready, cmp_ready, axi_arready} !== 4'b0111)
        fail($sformatf("reset acted with test_mode high: pwr_ack %b emit_ready %b cmp_ready %b axi_arready %b",
                       pwr_ack, emit_ready, cmp_ready, axi_arready));
    end
    check_stream_registers();
    rst_n     = 1'b1;
    rst_axi_n = 1'b1;
    cycles(4);
    test_mode = 1'b0;
    poll_start();
    queue_random_waves(4);
    wait_idle(60000);
    check_stream_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Requests that meet on one register
  // ---------------------------------------------------------------------------

  localparam int MEET_EARLIER = 0;
  localparam int MEET_SAME    = 1;
  localparam int MEET_LATER   = 2;

  int     meet_count[3];
  longint planned_landing;

  function automatic int meet_relation(int delta);
    return delta < 0 ? MEET_EARLIER : (delta == 0 ? MEET_SAME : MEET_LATER);
  endfunction

  // One 32-byte primitive of 200 vertices, its beats taken and its record held
  task automatic meet_primitive(int stream);
    fe_hold_records = 1'b1;
    queue_single(stream, 32, 200, 1, 1);
    while (fe_waiting.size() > 0 || fe_pool.size() > 0 || fe_burst_active || fe_records.size() == 0 ||
           fe_records[0].bursts_left != 0)
      step();
    cycles(4);
  endtask

  // Lets the held record go so that its allocation falls in the given cycle
  task automatic meet_record(longint alloc_cycle);
    while (cycle < alloc_cycle - ALLOC_CYCLE)
      step();
    fe_hold_records = 1'b0;
  endtask

  // A register write whose landing cycle lies delta cycles before the
  // allocation of a primitive of the same stream
  task automatic meet_write(int stream, int register, logic [31:0] data, logic [3:0] strobe, int delta);
    int address;
    address = stream_reg(stream, register);
    meet_primitive(stream);
    axi_slot();
    planned_landing = cycle + 10 + (is_clk_register(address) ? CLK_LANDS : AXI_LANDS);
    fork
      begin
        repeat (4) axi_slot();
        axi_write(address, data, strobe, OKAY);
      end
      meet_record(planned_landing + delta);
    join
    meet_count[meet_relation(delta)]++;
    wait_idle(2000);
    check_stream(stream);
  endtask

  // A register read that samples delta cycles before the allocation; a low
  // counter half is followed by the high half, which returns the shadow
  task automatic meet_read(int stream, int register, int delta);
    int          address;
    logic [31:0] data;
    logic [31:0] shadow;
    address = stream_reg(stream, register);
    meet_primitive(stream);
    axi_slot();
    fork
      begin
        repeat (4) axi_slot();
        axi_read(address, data, OKAY);
      end
      meet_record(cycle + 10 + READ_SAMPLES + delta);
    join
    if (data !== sample_value)
      fail($sformatf("read of 0x%03h sampling %0d cycles before the allocation returned 0x%08h, expected 0x%08h",
                     address, delta, data, sample_value));
    if (register == REG_WRITTEN_LO || register == REG_NEEDED_LO) begin
      shadow = sample_shadow;
      wait_idle(2000);
      axi_read(address + 4, data, OKAY);
      if (data !== shadow)
        fail($sformatf("high half 0x%03h after its low half returned 0x%08h, expected the shadow 0x%08h",
                       address + 4, data, shadow));
    end
    meet_count[meet_relation(delta)]++;
    wait_idle(2000);
    check_stream(stream);
  endtask

  // A read accepted one clk_axi cycle before, with, or after a write of the
  // same register; the write is served first when both are accepted together
  task automatic meet_read_write(int address, logic [31:0] data, int read_slot);
    logic [31:0] previous;
    logic [31:0] seen;
    logic [31:0] expected;
    previous = model_register(address);
    expected = read_slot < 0 ? previous : strobe_merge(previous, data, 4'hF);
    fork
      begin
        repeat (2) axi_slot();
        axi_write(address, data, 4'hF, OKAY);
      end
      begin
        repeat (2 + read_slot) axi_slot();
        axi_read(address, seen, OKAY);
      end
    join
    if (seen !== expected)
      fail($sformatf("read of 0x%03h accepted %0d cycles from a write returned 0x%08h, expected 0x%08h",
                     address, read_slot, seen, expected));
    meet_count[meet_relation(read_slot)]++;
  endtask

  task automatic meet_report(string name);
    $display("meet: %s: %0d with the second request earlier, %0d in the same cycle, %0d later",
             name, meet_count[MEET_EARLIER], meet_count[MEET_SAME], meet_count[MEET_LATER]);
    if (meet_count[MEET_SAME] == 0)
      fail($sformatf("meet: %s never met in one cycle", name));
    meet_count = '{0, 0, 0};
  endtask

  // Counter halves start just below a carry, so the 200 vertices carry into the high half
  task automatic meet_counters(int stream);
    reg_write_model(stream_reg(stream, REG_WRITTEN_LO), 32'hFFFF_FF80);
    reg_write_model(stream_reg(stream, REG_NEEDED_LO), 32'hFFFF_FF90);
  endtask

  task automatic test_meet();
    poll_stop();
    set_random_traffic(1'b0);
    model_timed = 1'b1;
    meet_count  = '{0, 0, 0};
    for (int s = 0; s < STREAMS; s++)
      configure_stream(s, stream_base(s), 64'h0001_0000, 1'b0, 0, 1'b0, 0);
    for (int s = 0; s < STREAMS; s++) begin
      reg_write_model(stream_reg(s, REG_WRITTEN_HI), 32'h0000_0010 * (s + 1));
      reg_write_model(stream_reg(s, REG_NEEDED_HI), 32'h0000_0020 * (s + 1));
    end

    // Writes against the allocator
    for (int delta = -2; delta <= 2; delta++)
      meet_write(0, REG_WRITE_OFFSET, 32'h0000_4A5C + 32'h100 * delta, 4'b0011, delta);
    meet_report("WRITE_OFFSET write, bytes 1 and 0, against an allocation");
    for (int delta = -2; delta <= 2; delta++)
      meet_write(1, REG_WRITE_OFFSET, 32'h0000_3700, 4'b0010, delta);
    meet_report("WRITE_OFFSET write, byte 1, against an allocation");
    for (int delta = -2; delta <= 2; delta++) begin
      meet_counters(2);
      meet_write(2, REG_WRITTEN_LO, 32'h1234_56A7, 4'b0001, delta);
    end
    meet_report("WRITTEN_LO write, byte 0, against an increment with carry");
    for (int delta = -2; delta <= 2; delta++) begin
      meet_counters(3);
      meet_write(3, REG_WRITTEN_HI, 32'h0BAD_0000 + delta, 4'hF, delta);
    end
    meet_report("WRITTEN_HI write against an increment with carry");
    for (int delta = -2; delta <= 2; delta++) begin
      meet_counters(0);
      meet_write(0, REG_NEEDED_LO, 32'h0000_0100 + delta, 4'hF, delta);
    end
    meet_report("NEEDED_LO write against an increment with carry");
    for (int delta = -2; delta <= 2; delta++) begin
      meet_counters(1);
      meet_write(1, REG_NEEDED_HI, 32'h0000_00C3, 4'b0001, delta);
    end
    meet_report("NEEDED_HI write, byte 0, against an increment with carry");
    for (int delta = -2; delta <= 2; delta++)
      meet_write(2, REG_BASE_LO, 32'h0080_0000 * (delta + 3), 4'hF, delta);
    meet_report("BASE_LO write against an allocation");

    // Reads against the allocator
    for (int delta = -2; delta <= 2; delta++)
      meet_read(3, REG_WRITE_OFFSET, delta);
    meet_report("WRITE_OFFSET read against an allocation");
    for (int delta = -2; delta <= 2; delta++) begin
      meet_counters(0);
      meet_read(0, REG_WRITTEN_LO, delta);
    end
    meet_report("WRITTEN_LO then WRITTEN_HI read against an increment with carry");
    for (int delta = -2; delta <= 2; delta++) begin
      meet_counters(1);
      meet_read(1, REG_NEEDED_LO, delta);
    end
    meet_report("NEEDED_LO then NEEDED_HI read against an increment with carry");

    // Reads against writes
    for (int slot = -1; slot <= 1; slot++)
      meet_read_write(stream_reg(2, REG_SIZE), 32'h0000_8000 + 32'h40 * slot, slot);
    meet_report("SIZE read against a write");
    for (int slot = -1; slot <= 1; slot++)
      meet_read_write(stream_reg(2, REG_WRITE_OFFSET), 32'h8000_0100 + 32'h10 * slot, slot);
    meet_report("WRITE_OFFSET read against a write");
    for (int slot = -1; slot <= 1; slot++)
      meet_read_write(stream_reg(3, REG_NEEDED_LO), 32'h0000_5000 + slot, slot);
    meet_report("NEEDED_LO read against a write");

    wait_idle(2000);
    check_stream_registers();
    model_timed     = 1'b0;
    fe_hold_records = 1'b0;
  endtask

  task automatic test_reset_axi();
    logic [31:0] data;
    test_meet();
    poll_start();
    set_random_traffic(1'b1);
    for (int s = 0; s < STREAMS; s++)
      configure_stream(s, stream_base(s), 64'h0000_8000, 1'b0, 64 * s + 4, 1'b0, 64 * s + 4);
    queue_random_waves(12);
    wait_idle(60000);

    // Beats keep flowing and records wait, so every release after the reset overflows
    fe_hold_records = 1'b1;
    queue_random_waves(10);
    cycles(150);
    poll_stop();

    // A read in flight when the reset arrives
    axi_slot();
    axi_arvalid = 1'b1;
    axi_araddr  = 12'(stream_reg(2, REG_SIZE));
    axi_slot();
    rst_axi_n = 1'b0;
    axi_idle();
    model_axi_reset();
    cycles(12);

    // An access in the first AXI cycle after the reset ends
    axi_slot();
    rst_axi_n = 1'b1;
    axi_read(stream_reg(0, REG_WRITE_OFFSET), data, OKAY);
    if (data !== offset_word(model_write_wrap[0], model_write[0]))
      fail($sformatf("WRITE_OFFSET[0] after rst_axi_n read 0x%08h, expected 0x%08h",
                     data, offset_word(model_write_wrap[0], model_write[0])));
    fe_hold_records = 1'b0;
    poll_start();
    wait_idle(60000);
    check_stream_registers();
    if (model_fits == 0 || model_overflows == 0)
      fail("reset_axi run saw no fit or no overflow");

    // Configured again around the kept write offsets
    for (int s = 0; s < STREAMS; s++)
      configure_stream(s, stream_base(s), 64'h0000_8000, model_write_wrap[s], model_write[s],
                       model_write_wrap[s], model_write[s]);
    queue_random_waves(10);
    wait_idle(60000);
    check_stream_registers();

    reset_axi_edges();
    reset_axi_held_credits();
  endtask

  task automatic test_power();
    so_wave wave;
    set_random_traffic(1'b1);
    for (int s = 0; s < STREAMS; s++)
      configure_stream(s, stream_base(s), 64'h0000_4000, 1'b0, 64 * s + 8, 1'b0, 64 * s + 8);

    // 100 primitives, so the head stops at tag 20
    for (int w = 0; w < 10; w++) begin
      wave = make_wave(10, 4, 1);
      for (int i = 0; i < 10; i++)
        wave_add(wave, make_prim(random_range(0, 3), random_bytes(4), random_range(1, 255), 1'b1));
      fe_waiting.push_back(wave);
    end
    wait_idle(60000);
    if (fe_next_tag != 100 % ROB_DEPTH)
      fail("power run did not stop with the head at tag 20");

    // Power cycle; offsets and counters are kept
    $display("power: request at cycle %0d with the head at tag %0d", cycle, fe_next_tag);
    power_down(2000);
    reg_expect(REG_STATUS, 32'h2, "STATUS while powered down");
    check_stream_registers();
    cycles(200);
    power_up();
    $display("power: restored at cycle %0d", cycle);
    reg_expect(REG_STATUS, 32'h1, "STATUS after restore");
    queue_random_waves(8);
    wait_idle(60000);
    check_stream_registers();

    // Request in the cycle after the last return, with the writer still busy
    // and credits held long
    set_random_traffic(1'b0);
    link_latency_min = 250;
    link_latency_max = 250;
    queue_single(2, 1024, 9, 16, 1);
    queue_single(3, 36, 9, 1, 1);
    while (!fe_idle())
      step();
    $display("power request with %0d bytes unwritten and %0d credits out", bytes_pending, link_outstanding);
    power_down(2000);
    cycles(20);
    power_up();
    set_random_traffic(1'b1);
    queue_random_waves(6);
    wait_idle(60000);
    check_stream_registers();
  endtask

  task automatic test_latency();
    int gaps[5];
    set_random_traffic(1'b0);
    for (int s = 0; s < STREAMS; s++)
      configure_stream(s, stream_base(s), 64'h0001_0000, 1'b0, 16 * s, 1'b0, 16 * s);
    gaps = '{1, 2, 3, 5, 20};
    foreach (gaps[g]) begin
      for (int s = 0; s < STREAMS; s++) begin
        latency_watch = 1'b1;
        queue_single(s, s == 3 ? 1024 : 32 * (s + 1), 3, 16, gaps[g]);
        wait_idle(2000);
        latency_watch = 1'b0;
      end
    end
    if (latency_samples != 20)
      fail("latency run measured fewer records than it sent");
    latency_cases();
    $display("FIGURE completion_latency_cycles %0d", latency_worst);
    check_stream_registers();
  endtask

  // Runs the queued waves to idle and names the head record's latency
  task automatic latency_case(string name);
    int samples;
    samples = latency_samples;
    wait_idle(2000);
    if (latency_samples != samples + 1)
      fail($sformatf("latency case %s: no measured record", name));
    $display("latency case %s: first L2 request in cycle %0d", name, latency_last);
  endtask

  // Cases found by the release pipeline model, each at an empty reorder head
  task automatic latency_cases();
    so_wave head;
    so_wave next;

    // The head's record one and two cycles after its last beat, so that its
    // flag is set in or after the cycle of its metadata write
    for (int gap = 1; gap <= 2; gap++) begin
      latency_watch = 1'b1;
      queue_single(0, 100, 5, 2, gap);
      latency_watch = 1'b0;
      queue_single(0, 40, 6, 1, 1);
      latency_case($sformatf("record %0d cycle(s) after the head's last beat, follower on the same stream", gap));
    end

    // The next tag's last beat is taken with the head's record, so its
    // metadata is written in the cycle in which the head is released
    for (int offset = 0; offset <= 2; offset++) begin
      latency_watch = 1'b1;
      head = make_wave(1, 1, 1);
      wave_add(head, make_prim(1, 64, 7, 1'b0));
      latency_watch = 1'b0;
      next = make_wave(1, 2, 1);
      wave_add(next, make_prim(1, 96, 8, 1'b0));
      head.record_anchor        = next;
      head.record_anchor_offset = offset;
      next.record_spacing       = 1;
      fe_waiting.push_back(head);
      fe_waiting.push_back(next);
      latency_case($sformatf("head record %0d cycle(s) after the next tag's last beat, back-to-back release", offset));
    end

    // A 32-byte head and a 32-byte follower into the same line, whose record
    // comes some cycles after the head's
    for (int spacing = 1; spacing <= 4; spacing++) begin
      configure_stream(2, stream_base(2), 64'h0001_0000, 1'b0, 64'h400, 1'b0, 64'h400);
      latency_watch = 1'b1;
      head = make_wave(1, 1, 1);
      wave_add(head, make_prim(2, 32, 9, 1'b0));
      latency_watch = 1'b0;
      next = make_wave(1, 1, 1);
      wave_add(next, make_prim(2, 32, 10, 1'b0));
      head.record_anchor        = next;
      head.record_anchor_offset = 1;
      next.record_spacing       = spacing;
      fe_waiting.push_back(head);
      fe_waiting.push_back(next);
      latency_case($sformatf("second record on the same stream %0d cycle(s) after the head's", spacing));
    end

    // Eight primitives over the four streams in one record, at aligned offsets
    for (int bytes = 32; bytes >= 16; bytes -= 16) begin
      for (int s = 0; s < STREAMS; s++)
        configure_stream(s, stream_base(s), 64'h0001_0000, 1'b0, 64'h800, 1'b0, 64'h800);
      latency_watch = 1'b1;
      head = make_wave(8, 1, 1);
      latency_watch = 1'b0;
      for (int i = 0; i < 8; i++)
        wave_add(head, make_prim(i % STREAMS, bytes, 20 + i, 1'b0));
      fe_waiting.push_back(head);
      latency_case($sformatf("eight %0d-byte primitives over four streams in one record", bytes));
    end
  endtask

  // With +mbist_faulty the simulation carries a macro model with a stuck bit
  task automatic test_mbist();
    int waited;
    bit faulty;
    faulty = $test$plusargs("mbist_faulty");
    set_random_traffic(1'b0);
    for (int s = 0; s < STREAMS; s++)
      configure_stream(s, stream_base(s), 64'h0001_0000, 1'b0, 0, 1'b0, 0);
    queue_random_waves(3);
    wait_idle(60000);

    mbist_en = 1'b1;
    waited   = 0;
    while (mbist_done !== 1'b1) begin
      step();
      waited++;
      if (waited > 4096)
        fail("mbist_done not high within 4,096 cycles of mbist_en");
    end
    $display("FIGURE mbist_cycles %0d", waited);
    repeat (50) begin
      step();
      if (mbist_done !== 1'b1)
        fail("mbist_done fell while mbist_en is high");
      if (mbist_fail !== faulty)
        fail(faulty ? "mbist_fail low with a stuck bit in a macro" : "mbist_fail high with the project's macro models");
    end
    if (faulty)
      $display("mbist_fail high with a stuck bit in a macro, as expected");
    mbist_en = 1'b0;
    cycles(4);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail("mbist_done or mbist_fail still high four cycles after mbist_en fell");
    cycles(10);

    // Offsets, counters, tags and lines unchanged, and function after the test
    check_stream_registers();
    if (faulty)
      return;
    set_random_traffic(1'b1);
    queue_random_waves(6);
    wait_idle(60000);
    check_stream_registers();
  endtask

  task automatic test_ring_full();
    int fits;
    int overflows;
    fits      = model_fits;
    overflows = model_overflows;
    set_random_traffic(1'b0);

    // Exactly full: the wrap bit alone tells full from empty
    configure_stream(0, stream_base(0), 1024, 1'b0, 0, 1'b0, 0);
    queue_single(0, 1024, 10, 16, 1);
    wait_idle(4000);
    check_stream_registers();
    if (model_write_wrap[0] != 1'b1 || model_write[0] != 0)
      fail("model did not fill the ring exactly");
    queue_single(0, 4, 1, 1, 1);
    wait_idle(4000);
    check_stream_registers();
    if (model_overflows != overflows + 1)
      fail("primitive into a full ring was not an overflow in the model");

    // The consumer frees half; a half-ring primitive fits, then the ring is full again
    set_read_offset(0, 1'b0, 512);
    queue_single(0, 512, 11, 8, 1);
    queue_single(0, 4, 1, 1, 1);
    wait_idle(4000);
    check_stream_registers();

    // Empty again, and a whole-ring primitive wraps
    set_read_offset(0, 1'b1, 512);
    queue_single(0, 1024, 12, 16, 1);
    queue_single(0, 4, 1, 1, 1);
    wait_idle(4000);
    check_stream_registers();

    // A freshly configured ring with zero offsets
    configure_stream(1, stream_base(1), 4096, 1'b0, 0, 1'b0, 0);
    queue_single(1, 100, 13, 2, 1);
    wait_idle(4000);
    check_stream_registers();
    if (model_fits != fits + 4 || model_overflows != overflows + 3)
      fail($sformatf("ring_full model counts: %0d fits, %0d overflows", model_fits - fits, model_overflows - overflows));
  endtask

  // Distinct values in every register of every stream, then a write to every
  // unmapped word whose low address bits name a register, none of which may
  // change a register
  task automatic register_walk();
    int address;
    int writes;
    for (int s = 0; s < STREAMS; s++)
      for (int index = 'h00; index <= 'h20; index += 4)
        reg_write_model(stream_reg(s, REG_BASE_LO + index), data_dword(7000 + s, index));
    check_stream_registers();
    writes = 0;
    for (int page = 0; page < 16; page++) begin
      for (int word = 0; word < 64; word++) begin
        address = 'h100 * page + 4 * word;
        if (address == REG_STATUS || (page == 1 && (word & 'hF) <= 9))
          continue;
        if (page != 1 && (word & 'hF) > 9)
          continue;
        axi_write(address, ~model_register('h100 + (address & 'hFF)), 4'hF, SLVERR);
        writes++;
      end
    end
    check_stream_registers();

    // COMMITTED is read only: the write is answered and changes nothing
    for (int s = 0; s < STREAMS; s++) begin
      axi_write(stream_reg(s, REG_COMMITTED), ~model_register(stream_reg(s, REG_COMMITTED)), 4'hF, OKAY);
      axi_write(stream_reg(s, REG_COMMITTED), 32'h0, 4'b0101, OKAY);
    end
    check_stream_registers();
    $display("register walk: 36 registers written and read, %0d unmapped writes and 8 writes of COMMITTED changed none",
             writes);

    // Every bit of every register, COMMITTED through WRITE_OFFSET, once set
    // and once clear
    for (int pass = 0; pass < 2; pass++) begin
      for (int s = 0; s < STREAMS; s++)
        for (int index = 'h00; index <= 'h20; index += 4)
          reg_write_model(stream_reg(s, REG_BASE_LO + index), pass == 0 ? 32'hFFFF_FFFF : 32'h0);
      check_stream_registers();
    end
  endtask

  task automatic test_unconfigured();
    logic [31:0] data;
    set_random_traffic(1'b1);

    // Reset values
    check_stream_registers();
    register_walk();

    // Register fields, strobes and unmapped addresses
    reg_write(stream_reg(3, REG_BASE_LO), 32'hFFFF_FFFF);
    reg_expect(stream_reg(3, REG_BASE_LO), 32'hFFFF_FFC0, "BASE_LO[3] written with ones");
    reg_write(stream_reg(3, REG_BASE_HI), 32'hFFFF_FFFF);
    reg_expect(stream_reg(3, REG_BASE_HI), 32'h0000_FFFF, "BASE_HI[3] written with ones");
    reg_write(stream_reg(3, REG_SIZE), 32'hFFFF_FFFF);
    reg_expect(stream_reg(3, REG_SIZE), 32'h7FFF_FFC0, "SIZE[3] written with ones");
    reg_write(stream_reg(3, REG_READ_OFFSET), 32'hFFFF_FFFF);
    reg_expect(stream_reg(3, REG_READ_OFFSET), 32'hFFFF_FFFC, "READ_OFFSET[3] written with ones");
    axi_write(stream_reg(3, REG_SIZE), 32'h1234_5678, 4'b0101, OKAY);
    reg_expect(stream_reg(3, REG_SIZE), 32'h7F34_FF40, "SIZE[3] after a strobed write");
    axi_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
    reg_expect(REG_STATUS, 32'h1, "STATUS after a write");
    axi_write(12'h004, 32'hFFFF_FFFF, 4'hF, SLVERR);
    axi_write(12'h0FC, 32'hFFFF_FFFF, 4'hF, SLVERR);
    axi_read(12'h128, data, SLVERR);
    if (data !== 32'h0)
      fail("unmapped read returned data");
    axi_read(12'h0A4, data, SLVERR);
    if (data !== 32'h0)
      fail("unmapped read returned data");
    axi_read(12'h200, data, SLVERR);
    if (data !== 32'h0)
      fail("unmapped read returned data");
    reg_write(stream_reg(2, REG_NEEDED_HI), 32'h0000_0001);
    reg_write(stream_reg(2, REG_NEEDED_LO), 32'hFFFF_FF00);
    model_needed[2] = 64'h0000_0001_FFFF_FF00;

    // Size zero; write offset at the size; write offset past the size; read offset at the size
    configure_stream(0, stream_base(0), 0, 1'b0, 0, 1'b0, 0);
    configure_stream(1, stream_base(1), 4096, 1'b0, 0, 1'b0, 4096);
    configure_stream(2, stream_base(2), 4096, 1'b1, 0, 1'b0, 8192);
    configure_stream(3, stream_base(3), 4096, 1'b0, 4096, 1'b0, 0);
    queue_random_waves(12);
    wait_idle(60000);
    check_stream_registers();
    if (model_fits != 0 || link_requests != 0)
      fail("unconfigured streams wrote to L2");

    // Configured properly, the same streams write
    for (int s = 0; s < STREAMS; s++)
      configure_stream(s, stream_base(s), 8192, 1'b0, 0, 1'b0, 0);
    queue_random_waves(8);
    wait_idle(60000);
    check_stream_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Directed traffic
  // ---------------------------------------------------------------------------

  // Waves of 16 primitives of one beat each, all in one stream
  task automatic queue_stream_waves(int stream, int waves);
    so_wave wave;
    for (int w = 0; w < waves; w++) begin
      wave = make_wave(16, 1, 1);
      for (int i = 0; i < 16; i++)
        wave_add(wave, make_prim(stream, 32, 3, 1'b0));
      fe_waiting.push_back(wave);
    end
  endtask

  // Primitives in API order, packed into waves of 16
  task automatic queue_in_waves(so_prim prims[$]);
    so_wave wave;
    wave = null;
    foreach (prims[i]) begin
      if (wave == null || wave.prims.size() == 16) begin
        wave = make_wave(16, 1, 1);
        fe_waiting.push_back(wave);
      end
      wave_add(wave, prims[i]);
    end
    wave.count          = wave.prims.size();
    wave.lines_reserved = wave.count;
  endtask

  // Waits until the front end holds every tag and line, every credit is back
  // and nothing has moved for 40 cycles, with bytes of primitives that may
  // have overflowed still owed
  task automatic wait_quiet(int limit);
    int     waited;
    longint requests;
    waited = 0;
    do begin
      requests = link_requests;
      while (!(fe_idle() && link_outstanding == 0)) begin
        step();
        waited++;
        if (waited > limit)
          fail($sformatf("not quiet after %0d cycles", limit));
      end
      cycles(40);
    end while (link_requests != requests || !fe_idle());
  endtask

  // ---------------------------------------------------------------------------
  // Open-line age bound
  // ---------------------------------------------------------------------------

  task automatic age_watch(so_prim watched, so_prim next, int other_stream, int extra);
    credit_log.delete();
    age_prim           = watched;
    age_next           = next;
    age_other_stream   = other_stream;
    age_other_requests = 0;
    age_extra          = extra;
  endtask

  task automatic age_wait(int limit);
    int waited;
    waited = 0;
    while (age_prim != null) begin
      step();
      waited++;
      if (waited > limit)
        fail($sformatf("watched stream %0d line not sent within %0d cycles", age_prim.stream, limit));
    end
  endtask

  // Stream 0 releases one 32-byte primitive into an empty line between
  // primitives of stream 1, which releases in every cycle for 1,000 cycles
  task automatic age_busy_stream();
    so_prim prims[$];
    so_prim watched;
    so_prim next;
    int     waited;
    for (int s = 0; s < 2; s++)
      configure_stream(s, stream_base(s), 64'h0001_0000, 1'b0, 0, 1'b0, 0);
    set_random_traffic(1'b0);

    // 33 primitives of stream 1 before the watched one, so the one after it
    // completes a stream 1 line
    for (int i = 0; i < 33; i++)
      prims.push_back(make_prim(1, 32, 3, 1'b0));
    watched = make_prim(0, 32, 5, 1'b0);
    next    = make_prim(1, 32, 3, 1'b0);
    prims.push_back(watched);
    prims.push_back(next);
    for (int i = 0; i < 1000; i++)
      prims.push_back(make_prim(1, 32, 3, 1'b0));
    queue_in_waves(prims);
    age_watch(watched, next, 1, 0);
    age_wait(4000);
    if (age_other_requests < 25)
      fail($sformatf("stream 1 sent only %0d requests while stream 0's line aged", age_other_requests));

    // COMMITTED[0] takes the primitive's end once its credit is back
    waited = 0;
    while (watched.visible_cycle < 0) begin
      step();
      waited++;
      if (waited > 400)
        fail("no credit for stream 0's request");
    end
    cycles(COMMIT_LAG);
    reg_expect(stream_reg(0, REG_COMMITTED), 32'h20, "COMMITTED[0] after its request's credit");
    wait_idle(20000);
    check_stream_registers();
  endtask

  // One credit in four cycles and three busy streams writing whole lines:
  // stream 3's half line still goes within the bound plus one credit's wait
  task automatic age_slow_credits();
    so_prim prims[$];
    so_prim watched;
    so_prim next;
    for (int s = 0; s < STREAMS; s++)
      configure_stream(s, stream_base(s), 64'h0001_0000, 1'b0, 0, 1'b0, 0);
    set_random_traffic(1'b0);
    link_credit_spacing = 4;
    for (int i = 0; i < 48; i++)
      prims.push_back(make_prim(i % 3, 64, 4, 1'b0));
    watched = make_prim(3, 32, 6, 1'b0);
    next    = make_prim(0, 64, 4, 1'b0);
    prims.push_back(watched);
    prims.push_back(next);
    for (int i = 1; i < 400; i++)
      prims.push_back(make_prim(i % 3, 64, 4, 1'b0));
    queue_in_waves(prims);
    age_watch(watched, next, 0, 4);
    age_wait(8000);
    if (age_other_requests < 10)
      fail($sformatf("stream 0 sent only %0d requests while stream 3's line aged", age_other_requests));
    wait_idle(20000);
    link_credit_spacing = 0;
    check_stream_registers();
  endtask

  // Stream 2's next 16 bytes reach the merge 56 to 72 releases after its
  // last, one of which is the cycle in which its open line ages; the monitor
  // fails a byte that is enabled twice. Within a line, the shorter gaps
  // must share a request and the longer ones must not.
  task automatic age_merge_at_bound();
    so_prim prims[$];
    so_prim watched[$];
    int     shared;
    int     aged;
    for (int s = 1; s < 3; s++)
      configure_stream(s, stream_base(s), 64'h0001_0000, 1'b0, 0, 1'b0, 0);
    set_random_traffic(1'b0);
    for (int i = 0; i < 32; i++)
      prims.push_back(make_prim(1, 32, 3, 1'b0));
    for (int gap = 56; gap <= 72; gap++) begin
      watched.push_back(make_prim(2, 16, 2, 1'b0));
      prims.push_back(watched[$]);
      for (int i = 1; i < gap; i++)
        prims.push_back(make_prim(1, 32, 3, 1'b0));
    end
    watched.push_back(make_prim(2, 16, 2, 1'b0));
    prims.push_back(watched[$]);
    for (int i = 0; i < 32; i++)
      prims.push_back(make_prim(1, 32, 3, 1'b0));
    queue_in_waves(prims);
    wait_idle(20000);
    check_stream_registers();

    shared = 0;
    aged   = 0;
    for (int k = 0; k < 17; k++) begin
      if (k % 4 == 3)
        continue;
      if (watched[k].first_request_cycle == watched[k + 1].first_request_cycle)
        shared++;
      else
        aged++;
    end
    $display("merge at the age bound: of 13 stream 2 gaps of 56 to 72 releases within a line, %0d merged into one request and %0d sent the line by age",
             shared, aged);
    if (shared == 0 || aged == 0)
      fail("stream 2 gaps did not straddle the cycle in which its line ages");
  endtask

  // ---------------------------------------------------------------------------
  // Committed offsets
  // ---------------------------------------------------------------------------

  task automatic wait_outstanding(int count, int limit);
    int waited;
    waited = 0;
    while (link_outstanding != count) begin
      step();
      waited++;
      if (waited > limit)
        fail($sformatf("%0d credits outstanding after %0d cycles, expected %0d", link_outstanding, limit, count));
    end
  endtask

  // The L2 side holds every credit of 1 KB for 400 cycles
  task automatic commit_held_credits();
    so_prim prim;
    int     waited;
    configure_stream(0, stream_base(0), 64'h0001_0000, 1'b0, 0, 1'b0, 0);
    set_random_traffic(1'b0);
    link_hold = 1'b1;
    queue_single(0, 1024, 7, 16, 1);
    prim = all_prims[all_prims.size() - 1];
    wait_outstanding(16, 400);
    cycles(400);
    reg_expect(stream_reg(0, REG_COMMITTED), 32'h0, "COMMITTED[0] with every credit held");
    link_hold = 1'b0;
    waited = 0;
    while (prim.visible_cycle < 0) begin
      step();
      waited++;
      if (waited > 400)
        fail("credits of stream 0 not back after the hold");
    end
    cycles(COMMIT_LAG);
    reg_expect(stream_reg(0, REG_COMMITTED), 32'h400, "COMMITTED[0] once the credits are back");
    $display("commit: COMMITTED[0] held at 0 for %0d cycles with 16 credits out, 0x400 %0d cycles after the last credit",
             400 + waited, COMMIT_LAG);
    wait_idle(4000);
  endtask

  // WRITE_OFFSET writes while a primitive of the old placement waits for its
  // credit, or for a credit to be sent at all: COMMITTED takes each written
  // value and the old primitive no longer moves it, however many writes come
  task automatic commit_rebind_in_flight(bit unsent, int writes);
    logic [31:0] data;
    int          waited;
    configure_stream(0, stream_base(0), 64'd4096, 1'b0, 64'hF00, 1'b0, 64'hF00);
    configure_stream(1, stream_base(1), 64'h0001_0000, 1'b0, 0, 1'b0, 0);
    set_random_traffic(1'b0);
    link_hold = 1'b1;
    if (unsent) begin
      queue_single(1, 1024, 7, 16, 1);
      wait_outstanding(16, 400);
    end
    queue_single(0, 64, 9, 1, 1);
    if (unsent) begin
      waited = 0;
      do begin
        axi_read(stream_reg(0, REG_WRITE_OFFSET), data, OKAY);
        waited++;
        if (waited > 40)
          fail("primitive of stream 0 not allocated while the credits are held");
      end while (data !== 32'h0000_0F40);
      if (link_outstanding != 16)
        fail("stream 0 request sent without a credit");
    end else begin
      wait_outstanding(1, 400);
    end
    for (int w = writes - 1; w >= 0; w--) begin
      reg_write_model(stream_reg(0, REG_WRITE_OFFSET), 32'h100 * w);
      reg_expect(stream_reg(0, REG_COMMITTED), 32'h100 * w, "COMMITTED[0] after a WRITE_OFFSET write");
    end
    link_hold = 1'b0;
    wait_idle(4000);
    check_stream(0);
    if (unsent)
      $display("commit: %0d WRITE_OFFSET write(s) with the primitive at 0xF00 not yet sent, COMMITTED[0] stayed 0", writes);
    else
      $display("commit: %0d WRITE_OFFSET write(s) with the primitive at 0xF00 waiting for its credit, COMMITTED[0] stayed 0",
               writes);
  endtask

  // A WRITE_OFFSET write that lands from about eight cycles before the credit
  // of a primitive of the old placement to eight after it: the write wins
  // also between the credit pulse and the update that it causes
  task automatic commit_write_at_credit();
    longint start;
    longint response;
    so_prim prim;
    int     credit_first;
    int     credit_during;
    int     credit_last;
    credit_first  = 0;
    credit_during = 0;
    credit_last   = 0;
    for (int delta = -8; delta <= 8; delta++) begin
      configure_stream(0, stream_base(0), 64'd4096, 1'b0, 64'hF00, 1'b0, 64'hF00);
      set_random_traffic(1'b0);
      link_hold = 1'b1;
      queue_single(0, 64, 9, 1, 1);
      prim = all_prims[all_prims.size() - 1];
      wait_outstanding(1, 400);
      cycles(20);
      axi_slot();
      start = cycle;
      fork
        begin
          reg_write_model(stream_reg(0, REG_WRITE_OFFSET), 32'h200);
          response = cycle;
        end
        begin
          while (cycle < start + 6 + delta)
            step();
          link_hold = 1'b0;
        end
      join
      wait_idle(4000);
      check_stream(0);
      if (prim.visible_cycle < axi_write_taken)
        credit_first++;
      else if (prim.visible_cycle < response)
        credit_during++;
      else
        credit_last++;
    end
    $display("commit: WRITE_OFFSET written around the old primitive's credit, credit %0d times before the write's handshake, %0d times up to its response, %0d times after; COMMITTED[0] took the write each time",
             credit_first, credit_during, credit_last);
    if (credit_first == 0 || credit_during == 0 || credit_last == 0)
      fail("WRITE_OFFSET writes did not straddle the credit");
  endtask

  // A draw ends at 0x800, and the stream is bound to a new buffer while
  // powered down
  task automatic commit_rebind_power();
    so_prim prims[$];
    configure_stream(0, stream_base(0), 64'd4096, 1'b0, 0, 1'b0, 0);
    set_random_traffic(1'b0);
    for (int i = 0; i < 32; i++)
      prims.push_back(make_prim(0, 64, 4, 1'b0));
    queue_in_waves(prims);
    wait_idle(4000);
    reg_expect(stream_reg(0, REG_COMMITTED), 32'h800, "COMMITTED[0] at the end of the draw");
    power_down(2000);
    configure_stream(0, stream_base(0) + 64'h0010_0000, 64'd4096, 1'b0, 0, 1'b0, 0);
    reg_expect(stream_reg(0, REG_COMMITTED), 32'h0, "COMMITTED[0] after rebinding while powered down");
    cycles(50);
    power_up();
    prims.delete();
    for (int i = 0; i < 16; i++)
      prims.push_back(make_prim(0, 64, 4, 1'b0));
    queue_in_waves(prims);
    wait_idle(4000);
    check_stream(0);
  endtask

  task automatic test_commit();
    commit_held_credits();
    commit_rebind_in_flight(1'b0, 1);
    commit_rebind_in_flight(1'b1, 1);
    commit_rebind_in_flight(1'b0, 2);
    commit_rebind_in_flight(1'b1, 3);
    commit_write_at_credit();
    commit_rebind_power();
    age_busy_stream();
    age_slow_credits();
    age_merge_at_bound();
    $display("FIGURE age_bound_credit_cycles %0d", age_worst);
  endtask

  // ---------------------------------------------------------------------------
  // Batches
  // ---------------------------------------------------------------------------

  task automatic test_batches();
    so_wave many;
    so_wave heavy;
    so_wave partial;
    so_wave empty;
    so_wave follower;
    for (int s = 0; s < STREAMS; s++)
      configure_stream(s, stream_base(s), 64'h0001_0000, 1'b0, 0, 1'b0, 0);

    // 100 primitives of 32 bytes and nine of 1 KB, follower waves right behind
    set_random_traffic(1'b0);
    many = make_wave(100, 1, 1);
    for (int i = 0; i < 100; i++)
      wave_add(many, make_prim(i % STREAMS, 32, 3, 1'b0));
    fe_waiting.push_back(many);
    heavy = make_wave(9, 16, 1);
    for (int i = 0; i < 9; i++)
      wave_add(heavy, make_prim(i % STREAMS, 1024, 9, 1'b0));
    fe_waiting.push_back(heavy);
    for (int w = 0; w < 12; w++) begin
      follower = make_wave(4, 2, 1);
      for (int i = 0; i < 4; i++)
        wave_add(follower, make_prim((w + i) % STREAMS, random_bytes(2), random_range(1, 255), 1'b0));
      fe_waiting.push_back(follower);
    end
    wait_idle(60000);
    check_stream_registers();
    $display("batches: 100 32-byte primitives in %0d batches, nine 1 KB primitives in %0d, then tags %0d of %0d and lines %0d of %0d",
             many.batches, heavy.batches, fe_tags_free, ROB_DEPTH, fe_lines_free, LINES);
    if (many.batches < 2 || heavy.batches < 2)
      fail("a wave beyond the pool was reserved in one batch");

    // Unused tags in the last batch, slow and held credits, records in any order
    set_random_traffic(1'b1);
    link_credit_spacing = 4;
    queue_random_waves(4);
    partial = make_wave(150, 1, 1);
    for (int i = 0; i < 120; i++)
      wave_add(partial, make_prim(random_range(0, STREAMS - 1), random_bytes(1), random_range(1, 255), 1'b1));
    empty = make_wave(200, 2, 1);
    fe_waiting.push_back(partial);
    fe_waiting.push_back(empty);
    heavy = make_wave(20, 8, 1);
    for (int i = 0; i < 13; i++)
      wave_add(heavy, make_prim(random_range(0, STREAMS - 1), random_bytes(8), random_range(1, 255), 1'b1));
    fe_waiting.push_back(heavy);
    queue_random_waves(10);
    wait_idle(60000);
    link_credit_spacing = 0;
    check_stream_registers();
    $display("batches: 120 of 150 primitives in %0d batches, a wave of 200 tags without data in %0d, 13 of 20 primitives of 8 lines in %0d",
             partial.batches, empty.batches, heavy.batches);

    pool_full();
  endtask

  // ---------------------------------------------------------------------------
  // Every line taken
  // ---------------------------------------------------------------------------

  // Waves of one primitive size each whose lines add up to exactly 128, with
  // their records withheld. A primitive takes at least two lines while fewer
  // tags than lines are left, so the 80 tags always suffice.
  task automatic queue_pool_fill(output so_wave waves[$]);
    so_wave wave;
    int     lines_left;
    int     tags_left;
    int     lines;
    int     count;
    int     bytes;
    waves.delete();
    lines_left = LINES;
    tags_left  = ROB_DEPTH;
    while (lines_left > 0) begin
      lines = random_range(tags_left >= lines_left ? 1 : 2, 16);
      if (lines > lines_left)
        lines = lines_left;
      count = random_range(1, 4);
      if (count > lines_left / lines)
        count = lines_left / lines;
      wave      = make_wave(count, lines, 1);
      wave.held = 1'b1;
      for (int i = 0; i < count; i++) begin
        bytes = random_range((lines - 1) * 16 + 1, lines * 16) * 4;
        wave_add(wave, make_prim(random_range(0, STREAMS - 1), bytes, random_range(1, 255), 1'b1));
      end
      fe_waiting.push_back(wave);
      waves.push_back(wave);
      lines_left -= count * lines;
      tags_left  -= count;
    end
  endtask

  // Every wave of the round reserved and every burst of it accepted
  function automatic bit pool_fill_in(so_wave waves[$]);
    if (fe_waiting.size() != 0)
      return 1'b0;
    foreach (waves[i])
      if (waves[i].bursts_left != 0)
        return 1'b0;
    if (fe_lines_free != 0)
      fail($sformatf("full pool: %0d lines free with every wave of the round reserved", fe_lines_free));
    return 1'b1;
  endfunction

  // Each round fills all 128 lines while the lines of the round before are
  // still coming back. Bursts go in random tag order, so lines return to the
  // pool in an order unlike the one they were taken in. A line handed out
  // twice shows as wrong data on the L2 link, and a line the pool loses
  // stalls the round.
  task automatic pool_full();
    so_wave waves[$];
    so_wave previous[$];
    int     prims;
    int     waited;
    for (int s = 0; s < STREAMS; s++)
      consume_stream(s);
    set_random_traffic(1'b1);
    link_credit_spacing = 0;
    for (int round = 0; round < 4; round++) begin
      queue_pool_fill(waves);
      foreach (previous[i])
        previous[i].held = 1'b0;
      waited = 0;
      while (!pool_fill_in(waves)) begin
        step();
        waited++;
        if (waited > 20000)
          fail($sformatf("round %0d of the full pool: lines %0d of %0d still free after %0d cycles",
                         round, fe_lines_free, LINES, waited));
      end
      prims = 0;
      foreach (waves[i])
        prims += waves[i].data_count;
      $display("pool: round %0d holds all %0d lines in %0d primitives of %0d waves, cycle %0d",
               round, LINES, prims, waves.size(), cycle);
      cycles(random_range(0, 30));
      previous = waves;
    end
    foreach (previous[i])
      previous[i].held = 1'b0;
    wait_idle(60000);
    check_stream_registers();
  endtask

  // ---------------------------------------------------------------------------
  // rst_n while powered down
  // ---------------------------------------------------------------------------

  task automatic test_reset_off();
    int pulses[3];
    set_random_traffic(1'b1);
    for (int s = 0; s < STREAMS; s++)
      configure_stream(s, stream_base(s), 64'h0000_4000, 1'b0, 64 * s, 1'b0, 64 * s);
    queue_random_waves(8);
    wait_idle(60000);
    check_stream_registers();

    // The unit stays off with its clamps until pwr_req falls
    power_down(2000);
    pulses = '{3, 6, 20};
    foreach (pulses[p]) begin
      cycles(20);
      assert_core_reset();
      cycles(pulses[p]);
      rst_n = 1'b1;
      repeat (100) begin
        step();
        if (pwr_ack !== 1'b1)
          fail("unit left the powered-down state after rst_n while pwr_req is high");
      end
      poll_start();
      reg_expect(REG_STATUS, 32'h2, "STATUS after rst_n while powered down");
      check_stream_registers();
      $display("reset_off: rst_n low for %0d cycles while powered down, unit stayed off", pulses[p]);
    end
    power_up();
    for (int s = 0; s < STREAMS; s++)
      set_read_offset(s, 1'b0, 0);
    queue_random_waves(8);
    wait_idle(60000);
    check_stream_registers();

    // rst_n in the drain, with data in the writer and credits held
    set_random_traffic(1'b0);
    link_latency_min = 150;
    link_latency_max = 150;
    queue_single(2, 1024, 9, 16, 1);
    queue_single(3, 36, 9, 1, 1);
    while (!fe_idle())
      step();
    power_request();
    cycles(8);
    if (pwr_ack !== 1'b0)
      fail("drain finished with credits still held");
    $display("reset_off: rst_n in the drain with %0d credits out", link_outstanding);
    assert_core_reset();
    cycles(5);
    rst_n = 1'b1;
    repeat (100) begin
      step();
      if (pwr_ack !== 1'b1)
        fail("unit left the powered-down state after rst_n in the drain");
    end
    poll_start();
    check_stream_registers();
    power_up();
    set_random_traffic(1'b1);
    queue_random_waves(8);
    wait_idle(60000);
    check_stream_registers();
  endtask

  // ---------------------------------------------------------------------------
  // rst_axi_n at one clk_axi edge
  // ---------------------------------------------------------------------------

  // Primitives released from 40 cycles before the fall to 40 after it may
  // be allocated on either side of the edge at which the reset acts
  task automatic axi_reset_open();
    for (int i = all_prims.size() - 1; i >= 0; i--) begin
      if (all_prims[i].release_cycle == -1)
        continue;
      if (all_prims[i].release_cycle < cycle - 40)
        break;
      if (all_prims[i].fits)
        all_prims[i].optional = 1'b1;
    end
    axi_reset_window = 1'b1;
  endtask

  // Those written completely must come first in release order, the others
  // are taken as overflows
  function automatic void axi_reset_settle(int s, output int written, output int dropped);
    so_prim prim;
    longint address;
    bit     cut;
    written = 0;
    dropped = 0;
    cut     = 1'b0;
    foreach (all_prims[i]) begin
      prim = all_prims[i];
      if (!prim.optional || !prim.fits || prim.stream != s)
        continue;
      prim.optional = 1'b0;
      if (prim.bytes_sent == prim.bytes && !cut) begin
        written++;
        continue;
      end
      if (prim.bytes_sent == prim.bytes)
        fail($sformatf("primitive %0d written after one that overflowed across rst_axi_n", prim.uid));
      if (prim.bytes_sent != 0)
        fail($sformatf("primitive %0d partly written across rst_axi_n", prim.uid));
      if (!cut) begin
        model_write[s]      = prim.start_offset;
        model_write_wrap[s] = prim.start_wrap;
        cut = 1'b1;
      end
      for (int b = 0; b < prim.bytes; b++) begin
        address = (prim.ring_base + (prim.start_offset + b) % prim.ring_size) & 64'hFFFF_FFFF_FFFF;
        if (expect_origin[address][$] != prim.uid * 2048 + b)
          fail("testbench lost the bytes of a primitive near rst_axi_n");
        void'(expect_value[address].pop_back());
        void'(expect_origin[address].pop_back());
        if (expect_value[address].size() == 0) begin
          expect_value.delete(address);
          expect_origin.delete(address);
        end
      end
      for (int k = commit_prim[s].size() - 1; k > 0; k--)
        if (commit_prim[s][k] == prim) begin
          commit_prim[s].delete(k);
          commit_value[s].delete(k);
        end
      bytes_pending    -= prim.bytes;
      model_written[s] -= prim.vertices;
      model_fits--;
      model_overflows++;
      prim.fits = 1'b0;
      dropped++;
    end
  endfunction

  // rst_axi_n falls 1, 50, 200 and 500 ps and half a clk_axi cycle before a
  // clk_axi edge while stream 0 releases in every cycle
  task automatic reset_axi_edges();
    real    before_ns[5];
    longint base;
    longint fall;
    int     overflows;
    int     written;
    int     dropped;
    before_ns = '{0.001, 0.050, 0.200, 0.500, period_ns};
    poll_stop();
    set_random_traffic(1'b0);
    foreach (before_ns[i]) begin
      base = 64'h0000_0ABC_0000_0000 + 64'h0004_0040 * (i + 1);
      configure_stream(0, base, 64'h0001_0000, model_write_wrap[0], model_write[0], model_write_wrap[0],
                       model_write[0]);
      queue_stream_waves(0, 20);
      cycles(150);
      overflows = model_overflows;
      axi_slot();
      #(1.5 * period_ns - before_ns[i]);
      rst_axi_n = 1'b0;
      fall      = cycle;
      axi_reset_open();
      cycles(12);
      axi_slot();
      rst_axi_n = 1'b1;
      while (cycle < fall + 40)
        step();
      axi_reset_window = 1'b0;
      model_axi_reset();
      wait_quiet(20000);
      axi_reset_settle(0, written, dropped);
      wait_idle(4000);
      check_stream_registers();
      $display("reset_axi: rst_axi_n %0d ps before a clk_axi edge, %0d primitives near it written, %0d overflowed, %0d overflowed after",
               int'(before_ns[i] * 1000.0), written, dropped, model_overflows - overflows - dropped);
      if (written == 0 || model_overflows - overflows - dropped == 0)
        fail("rst_axi_n did not fall in the middle of the traffic");
    end
  endtask

  // rst_axi_n with every credit of the stream held: the primitives placed
  // before it still move COMMITTED when their credits return
  task automatic reset_axi_held_credits();
    so_prim prims[$];
    configure_stream(0, 64'h0000_0ABC_0100_0000, 64'h0001_0000, 1'b0, 0, 1'b0, 0);
    link_hold = 1'b1;
    for (int i = 0; i < 8; i++)
      prims.push_back(make_prim(0, 64, 4, 1'b0));
    queue_in_waves(prims);
    wait_outstanding(8, 400);
    axi_slot();
    rst_axi_n = 1'b0;
    model_axi_reset();
    cycles(12);
    axi_slot();
    rst_axi_n = 1'b1;
    reg_expect(stream_reg(0, REG_COMMITTED), 32'h0, "COMMITTED[0] after rst_axi_n with its credits held");
    link_hold = 1'b0;
    wait_idle(4000);
    check_stream_registers();
    poll_start();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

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
    axi_awaddr     = '0;
    axi_wdata      = '0;
    axi_wstrb      = '0;
    axi_araddr     = '0;
    axi_idle();
    pwr_req        = 1'b0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;
    mbist_en       = 1'b0;

    cycle                = 0;
    failed               = 1'b0;
    started              = 1'b0;
    reset_acted          = 1'b0;
    reset_axi_acted      = 1'b0;
    reset_low_cycles     = 0;
    reset_axi_low_cycles = 0;
    reset_low_last       = 0;
    reset_any_last       = 0;
    request_high_cycles  = 0;
    mbist_high_cycles    = 0;
    previous_pwr_req     = 1'b0;
    previous_pwr_ack     = 1'b1;
    latency_watch        = 1'b0;
    latency_pending      = 1'b0;
    latency_start        = 0;
    latency_address      = 0;
    latency_worst        = 0;
    latency_last         = 0;
    latency_samples      = 0;
    measure_on           = 1'b0;
    measure_bytes        = 0;
    measure_beats        = 0;
    link_requests        = 0;
    link_bytes           = 0;
    model_fits           = 0;
    model_overflows      = 0;
    api_last_uid         = -1;
    axi_reset_window     = 1'b0;
    commit_reads         = 0;
    axi_read_taken       = 0;
    axi_write_taken      = 0;
    poll_stream          = 0;
    poll_gap             = 8;
    poll_next            = 0;
    age_prim             = null;
    age_next             = null;
    age_extra            = 0;
    age_other_stream     = 0;
    age_other_requests   = 0;
    age_worst            = 0;
    link_hold            = 1'b0;
    link_credit_spacing  = 0;
    link_last_credit     = 0;
    fe_uid               = 0;
    fe_enable            = 1'b1;
    fe_hold_records      = 1'b0;
    fe_access_override   = 1'b0;
    fe_last_record_cycle = 0;
    model_timed          = 1'b0;
    landing_pending      = 1'b0;
    sample_pending       = 1'b0;
    axi_write_open       = 1'b0;
    fe_record_index      = 0;
    fe_beats_accepted    = 0;
    fe_prims_accepted    = 0;
    fe_records_accepted  = 0;
    set_random_traffic(1'b0);

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    cycle_limit  = 400000;
    $display("test %s seed %0d period %0.4f ns", test_name, seed, period_ns);

    reset_all();
    poll_start();
    case (test_name)
      "workload":     test_throughput(0, 16, 32, 48, "l2_bytes_per_cycle");
      "misaligned":   test_throughput(4, 20, 40, 60, "l2_bytes_per_cycle_misaligned");
      "random":       test_random();
      "reset_core":   test_reset_core();
      "reset_axi":    test_reset_axi();
      "reset_off":    test_reset_off();
      "power": begin
        test_power();
        test_mbist();
      end
      "latency":      test_latency();
      "commit":       test_commit();
      "batches":      test_batches();
      "mbist":        test_mbist();
      "ring_full":    test_ring_full();
      "unconfigured": begin
        test_unconfigured();
        test_ring_full();
      end
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle(60000);
    check_stream_registers();

    $display("summary: %0d primitives (%0d fit, %0d overflowed), %0d records, %0d L2 requests, %0d bytes, %0d COMMITTED reads checked",
             fe_prims_accepted, model_fits, model_overflows, fe_records_accepted, link_requests, link_bytes,
             commit_reads);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog in simulated time, for a run whose clock stops
  initial begin
    #(2.0ms);
    $display("BENCH FAIL test %s: watchdog at 2 ms of simulated time", test_name);
    $finish;
  end

endmodule
