// -----------------------------------------------------------------------------
// so_rob.sv
// Reorder buffer releasing primitives in tag order
// -----------------------------------------------------------------------------

module so_rob
  import so_pkg::ROB_DEPTH, so_pkg::TAG_W, so_pkg::COUNT_W, so_pkg::LINE_W, so_pkg::BYTES_W,
         so_pkg::STREAM_W, so_pkg::VERTEX_W;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                so_hold,
  input  logic                mbist_active,

  // Completion records
  input  logic                cmp_valid,
  output logic                cmp_ready,
  input  logic [TAG_W-1:0]    cmp_tag,
  input  logic [COUNT_W-1:0]  cmp_count,
  input  logic [COUNT_W-1:0]  cmp_data_count,
  output logic                cmp_tag_free,

  // Metadata from the packer
  input  logic                meta_we,
  input  logic [TAG_W-1:0]    meta_tag,
  input  logic [LINE_W-1:0]   meta_first_line,
  input  logic [BYTES_W-1:0]  meta_bytes,
  input  logic [VERTEX_W-1:0] meta_vertices,
  input  logic [STREAM_W-1:0] meta_stream,

  // Release to the allocator
  input  logic                rel_stall,
  output logic                rel_valid,
  output logic [LINE_W-1:0]   rel_first_line,
  output logic [BYTES_W-1:0]  rel_bytes,
  output logic [VERTEX_W-1:0] rel_vertices,
  output logic [STREAM_W-1:0] rel_stream,

  // Memory BIST
  input  logic                mb_meta_we,
  input  logic [5:0]          mb_meta_waddr,
  input  logic [63:0]         mb_meta_wdata,
  input  logic                mb_meta_re,
  input  logic [5:0]          mb_meta_raddr,
  output logic [127:0]        meta_rdata,

  output logic                rob_empty
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  // Tags alternate between two banks of 64 rows, so consecutive tags, the last
  // and tag 0 included, must fall in opposite banks.
  localparam int ROW_W   = TAG_W - 1;
  localparam int END_W   = TAG_W + 1;
  localparam int ENTRY_W = BYTES_W + VERTEX_W + LINE_W + STREAM_W;

  if (ROB_DEPTH % 2 != 0 || ROB_DEPTH < 32 || ROB_DEPTH > 80) begin : g_depth_check
    $error("so_rob: ROB_DEPTH must be even and from 32 to 80");
  end

  // ---------------------------------------------------------------------------
  // Completion record register
  // ---------------------------------------------------------------------------

  // The record is registered at the port as it arrives, so no logic lies
  // between the inputs and their flops, whose input budget leaves little room.
  logic               record_accept;
  logic               record_valid;
  logic [TAG_W-1:0]   record_tag;
  logic [COUNT_W-1:0] record_count;
  logic [COUNT_W-1:0] record_data_count;

  assign record_accept = cmp_valid & cmp_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmp_ready    <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      cmp_ready    <= ~so_hold & ~mbist_active;
      record_valid <= record_accept;
    end
  end

  // These load every cycle and count only with record_valid
  always_ff @(posedge clk) begin
    record_tag        <= cmp_tag;
    record_count      <= cmp_count;
    record_data_count <= cmp_data_count;
  end

  // ---------------------------------------------------------------------------
  // Tag range of the record
  // ---------------------------------------------------------------------------

  // The ends of the two ranges lie one past their last tags and are not
  // reduced modulo ROB_DEPTH, so an end runs past the last tag when its range
  // wraps. A tag at or above the first tag is in a range when it lies below
  // the end, and a tag below the first tag, reached after the wrap, when it
  // lies below the end less ROB_DEPTH. Each tag compares with constants alone.
  logic [END_W-1:0]     range_end;
  logic [END_W-1:0]     data_end;
  logic [ROB_DEPTH-1:0] set_complete;
  logic [ROB_DEPTH-1:0] set_has_data;

  assign range_end = END_W'(record_tag) + END_W'(record_count);
  assign data_end  = END_W'(record_tag) + END_W'(record_data_count);

  for (genvar t = 0; t < ROB_DEPTH - 1; t++) begin : g_range
    localparam logic [TAG_W-1:0] TAG         = TAG_W'(t);
    localparam logic [END_W-1:0] TAG_PLAIN   = END_W'(t);
    localparam logic [END_W-1:0] TAG_WRAPPED = END_W'(t + ROB_DEPTH);

    logic at_or_above_first;

    assign at_or_above_first = record_tag <= TAG;
    assign set_complete[t]   = record_valid & ((at_or_above_first & (range_end > TAG_PLAIN)) | (range_end > TAG_WRAPPED));
    assign set_has_data[t]   = (at_or_above_first & (data_end > TAG_PLAIN)) | (data_end > TAG_WRAPPED);
  end

  // The last tag is never below the first tag
  assign set_complete[ROB_DEPTH-1] = record_valid & (range_end > END_W'(ROB_DEPTH - 1));
  assign set_has_data[ROB_DEPTH-1] = data_end > END_W'(ROB_DEPTH - 1);

  // ---------------------------------------------------------------------------
  // Metadata macros
  // ---------------------------------------------------------------------------

  // Bank 0 holds the even tags and bank 1 the odd ones, one entry per row at
  // row tag / 2, in the low bits of the word.
  logic [TAG_W-1:0] head;
  logic [TAG_W-1:0] head_following;
  logic [63:0]      entry_word;
  logic [ROW_W-1:0] even_row;
  logic [ROW_W-1:0] odd_row;
  logic [1:0]       write_enable;
  logic [5:0]       write_address;
  logic [63:0]      write_data;
  logic             read_enable;
  logic [5:0]       read_address_even;
  logic [5:0]       read_address_odd;
  logic [63:0]      read_data_even;
  logic [63:0]      read_data_odd;

  assign entry_word = 64'({meta_bytes, meta_vertices, meta_first_line, meta_stream});

  // Both banks are read in every cycle, one at the head and the other at its
  // successor, so the head of the next cycle has its word whether or not the
  // present head is released. The addresses come from the head registers
  // alone, which keeps the release decision off the macro pins.
  assign odd_row  = head[TAG_W-1:1];
  assign even_row = head[0] ? head_following[TAG_W-1:1] : head[TAG_W-1:1];

  assign write_enable      = mbist_active ? {2{mb_meta_we}} : {meta_we & meta_tag[0], meta_we & ~meta_tag[0]};
  assign write_address     = mbist_active ? mb_meta_waddr : 6'(meta_tag[TAG_W-1:1]);
  assign write_data        = mbist_active ? mb_meta_wdata : entry_word;
  assign read_enable       = mbist_active ? mb_meta_re : 1'b1;
  assign read_address_even = mbist_active ? mb_meta_raddr : 6'(even_row);
  assign read_address_odd  = mbist_active ? mb_meta_raddr : 6'(odd_row);

  so_sram_2p_64x64 u_meta_even (
    .clk           (clk),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ({64{1'b1}}),
    .read_enable   (read_enable),
    .read_address  (read_address_even),
    .read_data     (read_data_even)
  );

  so_sram_2p_64x64 u_meta_odd (
    .clk           (clk),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ({64{1'b1}}),
    .read_enable   (read_enable),
    .read_address  (read_address_odd),
    .read_data     (read_data_odd)
  );

  assign meta_rdata = {read_data_odd, read_data_even};

  // ---------------------------------------------------------------------------
  // Write bypass
  // ---------------------------------------------------------------------------

  // The macro returns the old word when the prefetch read and a write of the
  // head meet at one edge. That write is kept for one cycle and used instead.
  logic                last_we;
  logic [TAG_W-1:0]    last_tag;
  logic [ENTRY_W-1:0]  last_entry;
  logic                prefetch_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_we        <= 1'b0;
      prefetch_valid <= 1'b0;
    end else begin
      last_we        <= meta_we;
      prefetch_valid <= ~mbist_active;
    end
  end

  always_ff @(posedge clk) begin
    if (meta_we) begin
      last_tag   <= meta_tag;
      last_entry <= entry_word[ENTRY_W-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Head decision
  // ---------------------------------------------------------------------------

  // The head is kept in binary, as its successor and one-hot, so that the flag
  // selection and the read addresses need no decoder or incrementer.
  logic [ROB_DEPTH-1:0] complete;
  logic [ROB_DEPTH-1:0] has_data;
  logic [ROB_DEPTH-1:0] meta_valid;
  logic [ROB_DEPTH-1:0] head_select;
  logic                 head_empty;
  logic                 head_waiting;
  logic                 head_stored;
  logic                 live_hit;
  logic                 last_hit;
  logic                 release_empty;
  logic                 release_data;
  logic                 release_head;
  logic [ENTRY_W-1:0]   head_entry;

  assign head_empty   = |(complete & ~has_data & head_select);
  assign head_waiting = |(complete & has_data & head_select);
  assign head_stored  = |(complete & has_data & meta_valid & head_select);

  // A write of the head in this cycle is taken straight from the packer
  assign live_hit      = meta_we & (meta_tag == head);
  assign last_hit      = last_we & (last_tag == head);

  assign release_empty = head_empty;
  assign release_data  = ~rel_stall & ((head_stored & prefetch_valid) | (head_waiting & (live_hit | last_hit)));
  assign release_head  = release_empty | release_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      head           <= '0;
      head_following <= TAG_W'(1);
      head_select    <= ROB_DEPTH'(1);
      cmp_tag_free   <= 1'b0;
    end else begin
      if (release_head) begin
        head           <= head_following;
        head_following <= (head_following == TAG_W'(ROB_DEPTH - 1)) ? '0 : head_following + 1'b1;
        head_select    <= {head_select[ROB_DEPTH-2:0], head_select[ROB_DEPTH-1]};
      end
      cmp_tag_free <= release_head;
    end
  end

  // Release fields
  always_comb begin
    if (live_hit) begin
      head_entry = entry_word[ENTRY_W-1:0];
    end else if (last_hit) begin
      head_entry = last_entry;
    end else if (head[0]) begin
      head_entry = read_data_odd[ENTRY_W-1:0];
    end else begin
      head_entry = read_data_even[ENTRY_W-1:0];
    end
  end

  assign {rel_bytes, rel_vertices, rel_first_line, rel_stream} = head_entry;
  assign rel_valid = release_data;

  // ---------------------------------------------------------------------------
  // Tag flags
  // ---------------------------------------------------------------------------

  for (genvar t = 0; t < ROB_DEPTH; t++) begin : g_flag
    logic released;
    logic written;

    assign released = release_head & head_select[t];
    assign written  = meta_we & (meta_tag == TAG_W'(t));

    // A write taken by the bypass in the cycle of its release leaves no flag
    always_ff @(posedge clk) begin
      if (rst) begin
        complete[t]   <= 1'b0;
        meta_valid[t] <= 1'b0;
      end else begin
        complete[t]   <= set_complete[t] | (complete[t] & ~released);
        meta_valid[t] <= (meta_valid[t] | written) & ~released;
      end
    end

    always_ff @(posedge clk) begin
      if (set_complete[t]) begin
        has_data[t] <= set_has_data[t];
      end
    end
  end

  assign rob_empty = ~record_valid & ~|complete & ~|meta_valid;

endmodule
