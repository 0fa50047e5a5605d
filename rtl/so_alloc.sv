// -----------------------------------------------------------------------------
// so_alloc.sv
// Ring space reservation for each released primitive
// -----------------------------------------------------------------------------

module so_alloc
  import so_pkg::STREAMS, so_pkg::LINE_W, so_pkg::BYTES_W, so_pkg::STREAM_W, so_pkg::VERTEX_W;
(
  input  logic                          clk,
  input  logic                          rst,

  // Release from the reorder buffer
  input  logic                          rel_valid,
  input  logic [LINE_W-1:0]             rel_first_line,
  input  logic [BYTES_W-1:0]            rel_bytes,
  input  logic [VERTEX_W-1:0]           rel_vertices,
  input  logic [STREAM_W-1:0]           rel_stream,
  output logic                          rel_stall,

  // Stream registers in the always-on block
  input  logic [STREAMS-1:0][47:6]      cfg_base,
  input  logic [STREAMS-1:0][30:6]      cfg_size,
  input  logic [STREAMS-1:0][31:2]      cfg_write_offset,
  input  logic [STREAMS-1:0][31:2]      cfg_read_offset,

  // Offset update to the always-on block, with one enable of each stream for
  // NEEDED and one for WRITTEN and WRITE_OFFSET
  output logic [STREAMS-1:0]            upd_needed,
  output logic [STREAMS-1:0]            upd_written,
  output logic [31:2]                   upd_write_offset,
  output logic [VERTEX_W-1:0]           upd_vertices,

  // Placement to the writer
  output logic                          place_valid,
  input  logic                          place_ready,
  output logic                          place_drop,
  output logic [STREAM_W-1:0]           place_stream,
  output logic [LINE_W-1:0]             place_first_line,
  output logic [BYTES_W-1:0]            place_bytes,
  output logic [47:6]                   place_line,
  output logic [3:0]                    place_dword,
  output logic [47:6]                   place_base_line,
  output logic                          place_at_last,
  output logic [4:0]                    place_to_last,
  output logic [4:0]                    place_ring_last,

  output logic                          alloc_idle
);

  // ---------------------------------------------------------------------------
  // Release registers
  // ---------------------------------------------------------------------------

  // The entry register feeds the offset loop straight from flops, with its
  // stream one-hot so that the stream multiplexers need no decoder. A release
  // that finds the entry held lands in the skid register, which stalls the
  // reorder buffer until it has moved on.
  logic                entry_valid;
  logic [LINE_W-1:0]   entry_first_line;
  logic [BYTES_W-1:0]  entry_bytes;
  logic [VERTEX_W-1:0] entry_vertices;
  logic [STREAMS-1:0]  entry_select;
  logic [STREAM_W-1:0] entry_stream;
  logic                skid_valid;
  logic [LINE_W-1:0]   skid_first_line;
  logic [BYTES_W-1:0]  skid_bytes;
  logic [VERTEX_W-1:0] skid_vertices;
  logic [STREAM_W-1:0] skid_stream;
  logic                entry_open;
  logic                entry_load;
  logic                skid_load;

  assign entry_open = ~entry_valid | place_ready;
  assign entry_load = entry_open & (skid_valid | rel_valid);
  assign skid_load  = ~entry_open & rel_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
      skid_valid  <= 1'b0;
    end else begin
      if (entry_open) begin
        entry_valid <= skid_valid | rel_valid;
      end
      skid_valid <= ~entry_open & (skid_valid | rel_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (entry_load) begin
      entry_first_line <= skid_valid ? skid_first_line : rel_first_line;
      entry_bytes      <= skid_valid ? skid_bytes : rel_bytes;
      entry_vertices   <= skid_valid ? skid_vertices : rel_vertices;
      entry_select     <= STREAMS'(1) << (skid_valid ? skid_stream : rel_stream);
    end
  end

  always_comb begin
    entry_stream = '0;
    for (int s = 0; s < STREAMS; s++) begin
      entry_stream = entry_stream | ({STREAM_W{entry_select[s]}} & STREAM_W'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_first_line <= rel_first_line;
      skid_bytes      <= rel_bytes;
      skid_vertices   <= rel_vertices;
      skid_stream     <= rel_stream;
    end
  end

  assign rel_stall  = skid_valid;
  assign alloc_idle = ~entry_valid & ~skid_valid;

  // ---------------------------------------------------------------------------
  // Stream state
  // ---------------------------------------------------------------------------

  // Offsets and sizes are counted in dwords: the ring size is a multiple of 64
  // bytes and every offset and length a multiple of 4.
  logic [47:6] base_line;
  logic [24:0] size_line;
  logic [28:0] size_dwords;
  logic        write_wrap;
  logic [28:0] write_dwords;
  logic        read_wrap;
  logic [28:0] read_dwords;
  logic [8:0]  length_dwords;

  always_comb begin
    base_line    = '0;
    size_line    = '0;
    write_wrap   = 1'b0;
    write_dwords = '0;
    read_wrap    = 1'b0;
    read_dwords  = '0;
    for (int s = 0; s < STREAMS; s++) begin
      base_line    = base_line | ({42{entry_select[s]}} & cfg_base[s]);
      size_line    = size_line | ({25{entry_select[s]}} & cfg_size[s]);
      write_wrap   = write_wrap | (entry_select[s] & cfg_write_offset[s][31]);
      write_dwords = write_dwords | ({29{entry_select[s]}} & cfg_write_offset[s][30:2]);
      read_wrap    = read_wrap | (entry_select[s] & cfg_read_offset[s][31]);
      read_dwords  = read_dwords | ({29{entry_select[s]}} & cfg_read_offset[s][30:2]);
    end
  end

  assign size_dwords   = {size_line, 4'b0000};
  assign length_dwords = entry_bytes[BYTES_W-1:2];

  // ---------------------------------------------------------------------------
  // Fit
  // ---------------------------------------------------------------------------

  // Each signed sum is reduced to two terms by a carry-save row, so the space
  // checks and the new offset each cost one adder and run side by side.
  logic        ring_valid;
  logic [31:0] read_term;
  logic [31:0] write_term;
  logic [31:0] length_term;
  logic [31:0] size_term;
  logic [31:0] diff_sum;
  logic [30:0] diff_majority;
  logic [31:0] diff_carry;
  logic        diff_short;
  logic [31:0] same_sum;
  logic [30:0] same_majority;
  logic [31:0] same_carry;
  logic        same_short;
  logic        fits;

  assign ring_valid = (size_line != '0) & (write_dwords < size_dwords) & (read_dwords < size_dwords);

  assign read_term   = {3'b000, read_dwords};
  assign write_term  = ~{3'b000, write_dwords};
  assign length_term = ~{23'd0, length_dwords};
  assign size_term   = {3'b000, size_dwords};

  // read - write - length, as read + ~write + ~length + 2
  assign diff_sum      = read_term ^ write_term ^ length_term;
  assign diff_majority = (read_term[30:0] & write_term[30:0]) | (read_term[30:0] & length_term[30:0]) |
                         (write_term[30:0] & length_term[30:0]);
  assign diff_carry    = {diff_majority, 1'b1};
  assign diff_short    = $signed(diff_sum + diff_carry + 32'd1) < 0;

  // size + read - write - length, as the row above plus size
  assign same_sum      = diff_sum ^ diff_carry ^ size_term;
  assign same_majority = (diff_sum[30:0] & diff_carry[30:0]) | (diff_sum[30:0] & size_term[30:0]) |
                         (diff_carry[30:0] & size_term[30:0]);
  assign same_carry    = {same_majority, 1'b0};
  assign same_short    = $signed(same_sum + same_carry + 32'd1) < 0;

  assign fits = ring_valid & ((write_wrap == read_wrap) ? ~same_short : ~diff_short);

  // ---------------------------------------------------------------------------
  // New write offset
  // ---------------------------------------------------------------------------

  // write + length and write + length - size, the second deciding the wrap.
  // Both are only used when the ring is valid, so write < size and 30 bits
  // hold the signed difference.
  logic [28:0] unwrapped;
  logic [29:0] wrap_write;
  logic [29:0] wrap_length;
  logic [29:0] wrap_size;
  logic [29:0] wrap_sum;
  logic [28:0] wrap_majority;
  logic [29:0] wrap_carry;
  logic [29:0] wrapped;
  logic        wrap;

  assign unwrapped     = write_dwords + {20'd0, length_dwords};

  assign wrap_write    = {1'b0, write_dwords};
  assign wrap_length   = {21'd0, length_dwords};
  assign wrap_size     = ~{1'b0, size_dwords};
  assign wrap_sum      = wrap_write ^ wrap_length ^ wrap_size;
  assign wrap_majority = (wrap_write[28:0] & wrap_length[28:0]) | (wrap_write[28:0] & wrap_size[28:0]) |
                         (wrap_length[28:0] & wrap_size[28:0]);
  assign wrap_carry    = {wrap_majority, 1'b1};
  assign wrapped       = wrap_sum + wrap_carry;
  assign wrap          = ~wrapped[29];

  assign upd_needed       = {STREAMS{entry_valid & place_ready}} & entry_select;
  assign upd_written      = {STREAMS{fits}} & upd_needed;
  assign upd_write_offset = wrap ? {~write_wrap, wrapped[28:0]} : {write_wrap, unwrapped};
  assign upd_vertices     = entry_vertices;

  // ---------------------------------------------------------------------------
  // Placement
  // ---------------------------------------------------------------------------

  // The writer finds the ring's end by counting lines, not by comparing line
  // addresses: the lines from the first line to the ring's last one, and the
  // ring's last line index, each held at 31 once it reaches that. A primitive
  // takes at most 16 lines, so a held count never runs down to the end.
  //
  // Both counts are size - 1 - line taken apart at bit 5: a 5-bit difference
  // below, and above it two equality tests, for a high difference of 0 or,
  // after a borrow, of 1, which need no carry chain. A write line beyond the
  // ring makes the primitive overflow, so its counts are never used.
  logic [24:0] write_line;
  logic [19:0] size_high;
  logic [19:0] line_high;
  logic        lines_no_borrow;
  logic [4:0]  lines_low;
  logic        lines_near;
  logic        ring_no_borrow;
  logic [4:0]  ring_low;
  logic        ring_near;

  assign write_line = write_dwords[28:4];
  assign size_high  = size_line[24:5];
  assign line_high  = write_line[24:5];

  assign {lines_no_borrow, lines_low} = {1'b0, size_line[4:0]} + {1'b0, ~write_line[4:0]};
  assign lines_near                   = lines_no_borrow ? (size_high == line_high) : is_next(size_high, line_high);

  assign {ring_no_borrow, ring_low} = {1'b0, size_line[4:0]} + 6'h1F;
  assign ring_near                  = ring_no_borrow ? (size_high == '0) : (size_high == 20'd1);

  assign place_valid      = entry_valid;
  assign place_drop       = ~fits;
  assign place_stream     = entry_stream;
  assign place_first_line = entry_first_line;
  assign place_bytes      = entry_bytes;
  assign place_line       = base_line + {17'd0, write_line};
  assign place_dword      = write_dwords[3:0];
  assign place_base_line  = base_line;
  assign place_at_last    = lines_near & (lines_low == '0);
  assign place_to_last    = lines_near ? lines_low : 5'd31;
  assign place_ring_last  = ring_near ? ring_low : 5'd31;

  // Whether high equals low + 1, from the sum high + ~low, which is zero when
  // its bit 0 is 0 and each bit's carry out, high | ~low, is the next bit's
  // half sum
  function automatic logic is_next(logic [19:0] high, logic [19:0] low);
    logic [19:0] half_sum;
    logic [18:0] carry_out;
    half_sum  = high ^ ~low;
    carry_out = high[18:0] | ~low[18:0];
    return ~half_sum[0] & (half_sum[19:1] == carry_out[18:0]);
  endfunction

endmodule
