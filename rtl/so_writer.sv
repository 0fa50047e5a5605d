// -----------------------------------------------------------------------------
// so_writer.sv
// Rotates staging lines into merged L2 write requests
// -----------------------------------------------------------------------------

module so_writer
  import so_pkg::STREAMS, so_pkg::LINE_W, so_pkg::BYTES_W, so_pkg::STREAM_W, so_pkg::L2_CREDITS,
         so_pkg::CREDIT_W;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // Placement from the allocator
  input  logic                     place_valid,
  output logic                     place_ready,
  input  logic                     place_drop,
  input  logic [STREAM_W-1:0]      place_stream,
  input  logic [LINE_W-1:0]        place_first_line,
  input  logic [BYTES_W-1:0]       place_bytes,
  input  logic [47:6]              place_line,
  input  logic [3:0]               place_dword,
  input  logic [47:6]              place_base_line,
  input  logic                     place_at_last,
  input  logic [4:0]               place_to_last,
  input  logic [4:0]               place_ring_last,
  input  logic                     alloc_idle,

  // Staging read port
  output logic                     stg_re,
  output logic [LINE_W-1:0]        stg_raddr,
  input  logic [511:0]             stg_rdata,

  // Line pool
  output logic                     free_we,
  output logic [LINE_W-1:0]        free_line,
  output logic [LINE_W-1:0]        link_read_line,
  input  logic [LINE_W-1:0]        link_read_next,

  // L2 link
  output logic                     l2_req_valid,
  output logic [47:6]              l2_req_addr,
  output logic [511:0]             l2_req_data,
  output logic [63:0]              l2_req_be,
  input  logic                     l2_credit,

  // Write offsets in the always-on block, and their software writes
  input  logic [STREAMS-1:0][31:2] cfg_write_offset,
  input  logic [STREAMS-1:0]       offset_write,

  // Committed offsets to the always-on block
  output logic                     commit_valid,
  output logic [STREAM_W-1:0]      commit_stream,
  output logic [31:2]              commit_offset,

  output logic                     writer_idle
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // Walk: the rest of a primitive whose lines are still to be read, with the
  // address of the line read last and its place in the ring
  logic                walk_valid;
  logic [LINE_W-1:0]   walk_line;
  logic                walk_drop;
  logic [STREAM_W-1:0] walk_stream;
  logic [41:0]         walk_address;
  logic [BYTES_W-1:0]  walk_remaining;
  logic [3:0]          walk_dword;
  logic [41:0]         walk_base_line;
  logic                walk_at_last;
  logic [4:0]          walk_to_last;
  logic [4:0]          walk_ring_last;

  // Merge: the line whose staging data arrive in this cycle
  logic                merge_valid;
  logic [LINE_W-1:0]   merge_line;
  logic                merge_drop;
  logic [STREAM_W-1:0] merge_stream;
  logic [STREAMS-1:0]  merge_select;
  logic [41:0]         merge_address;
  logic [41:0]         merge_base_line;
  logic                merge_at_last;
  logic [3:0]          merge_dword;
  logic [4:0]          merge_end;
  logic                merge_last;

  // Open lines, one for each stream, with dword enables, the commit of the
  // newest primitive that ended in the line, and the age
  logic [STREAMS-1:0]  open_valid;
  logic [41:0]         open_address    [STREAMS];
  logic [15:0]         open_enable     [STREAMS];
  logic [511:0]        open_data       [STREAMS];
  logic [STREAMS-1:0]  open_commit;
  logic [29:0]         open_end_offset [STREAMS];
  logic [6:0]          open_age        [STREAMS];

  // Request register and credits
  logic                request_valid;
  logic [41:0]         request_address;
  logic [15:0]         request_enable;
  logic [511:0]        request_data;
  logic                request_commit;
  logic [STREAM_W-1:0] request_stream;
  logic [29:0]         request_end_offset;
  logic [CREDIT_W-1:0] credits;
  logic                credit_return;
  logic                credit_ok;

  logic                replay;
  logic [STREAMS-1:0]  urgent;
  logic                aged_send;
  logic                urgent_send;
  logic                urgent_conflict;
  logic                request_free;

  assign credit_ok = credits != '0;

  // ---------------------------------------------------------------------------
  // Read stage
  // ---------------------------------------------------------------------------

  // A replay reads the merge line again and holds everything behind it. The
  // walk of a primitive goes before the next placement.
  logic                take_walk;
  logic                take_place;
  logic                take_line;
  logic [LINE_W-1:0]   next_line;
  logic                next_drop;
  logic [STREAM_W-1:0] next_stream;
  logic [47:6]         next_address;
  logic [BYTES_W-1:0]  next_remaining;
  logic [3:0]          next_dword;
  logic [47:6]         next_base_line;
  logic                next_at_last;
  logic [4:0]          next_to_last;
  logic [4:0]          next_ring_last;
  logic [4:0]          next_dwords_in_line;
  logic                next_more;
  logic [47:6]         walk_following;
  logic                walk_following_at_last;
  logic [4:0]          walk_following_to_last;

  assign place_ready = ~replay & ~walk_valid;
  assign take_walk   = ~replay & walk_valid;
  assign take_place  = place_ready & place_valid;
  assign take_line   = take_walk | take_place;

  // The ring continues at its base after its last line. The flag of the line
  // read last picks the address, so no address compare lies in the walk.
  assign walk_following         = walk_at_last ? walk_base_line : walk_address + 1'b1;
  assign walk_following_at_last = walk_at_last ? (walk_ring_last == '0) : (walk_to_last == 5'd1);
  assign walk_following_to_last = walk_at_last ? walk_ring_last : walk_to_last - 1'b1;

  assign next_line      = walk_valid ? walk_line : place_first_line;
  assign next_drop      = walk_valid ? walk_drop : place_drop;
  assign next_stream    = walk_valid ? walk_stream : place_stream;
  assign next_address   = walk_valid ? walk_following : place_line;
  assign next_remaining = walk_valid ? walk_remaining : place_bytes;
  assign next_dword     = walk_valid ? walk_dword : place_dword;
  assign next_base_line = walk_valid ? walk_base_line : place_base_line;
  assign next_at_last   = walk_valid ? walk_following_at_last : place_at_last;
  assign next_to_last   = walk_valid ? walk_following_to_last : place_to_last;
  assign next_ring_last = walk_valid ? walk_ring_last : place_ring_last;

  assign next_dwords_in_line = (|next_remaining[BYTES_W-1:6]) ? 5'd16 : {1'b0, next_remaining[5:2]};
  assign next_more           = (|next_remaining[BYTES_W-1:7]) | (next_remaining[6] & (|next_remaining[5:0]));

  // Lines of an overflowed primitive are walked and freed but not read. The
  // first line is read in the cycle of the fit decision, which is too late to
  // stop that read, and its data are dropped at the merge.
  assign stg_re         = replay | (take_walk & ~walk_drop) | take_place;
  assign stg_raddr      = replay ? merge_line : next_line;
  assign link_read_line = next_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_valid <= 1'b0;
    end else if (take_line) begin
      walk_valid <= next_more;
    end
  end

  always_ff @(posedge clk) begin
    if (take_line) begin
      walk_line      <= link_read_next;
      walk_drop      <= next_drop;
      walk_stream    <= next_stream;
      walk_address   <= next_address;
      walk_remaining <= next_remaining - BYTES_W'(64);
      walk_dword     <= next_dword;
      walk_base_line <= next_base_line;
      walk_at_last   <= next_at_last;
      walk_to_last   <= next_to_last;
      walk_ring_last <= next_ring_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else if (~replay) begin
      merge_valid <= take_line;
    end
  end

  always_ff @(posedge clk) begin
    if (take_line) begin
      merge_line         <= next_line;
      merge_drop         <= next_drop;
      merge_stream       <= next_stream;
      merge_select       <= STREAMS'(1) << next_stream;
      merge_address      <= next_address;
      merge_base_line    <= next_base_line;
      merge_at_last      <= next_at_last;
      merge_dword        <= next_dword;
      merge_end          <= {1'b0, next_dword} + next_dwords_in_line;
      merge_last         <= ~next_more;
    end
  end

  // ---------------------------------------------------------------------------
  // Merge stage
  // ---------------------------------------------------------------------------

  logic                     merge_active;
  logic                     overlap;
  logic                     open_in_way;
  logic                     finished;
  logic                     carry;
  logic                     send_merge;
  logic                     evict;
  logic                     merge_done;
  logic [15:0]              low_mask;
  logic [15:0]              carry_mask;
  logic [15:0]              kept;
  logic [15:0]              merged_enable;
  logic [15:0]              take_new;
  logic [15:0]              keep_old;
  logic [511:0]             rotated;
  logic [511:0]             merged_data;
  logic [511:0]             open_next_data;
  logic [511:0]             open_current_data;
  logic [15:0]              open_current_enable;
  logic                     open_current_valid;
  logic                     open_current_commit;
  logic [29:0]              open_current_end_offset;
  logic [STREAMS-1:0]       address_match;
  logic [41:0]              merge_next_address;

  // The wide selection runs from a one-hot copy of the stream, and each open
  // address is compared on its own, to keep both off the replay decision.
  always_comb begin
    open_current_data       = '0;
    open_current_enable     = '0;
    open_current_valid      = 1'b0;
    open_current_commit     = 1'b0;
    open_current_end_offset = '0;
    for (int s = 0; s < STREAMS; s++) begin
      open_current_data       = open_current_data | ({512{merge_select[s]}} & open_data[s]);
      open_current_enable     = open_current_enable | ({16{merge_select[s]}} & open_enable[s]);
      open_current_valid      = open_current_valid | (merge_select[s] & open_valid[s]);
      open_current_commit     = open_current_commit | (merge_select[s] & open_valid[s] & open_commit[s]);
      open_current_end_offset = open_current_end_offset | ({30{merge_select[s]}} & open_end_offset[s]);
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_match
    assign address_match[s] = open_address[s] == merge_address;
  end

  // Bytes beyond the line go to the following line of the ring
  assign merge_next_address = merge_at_last ? merge_base_line : merge_address + 1'b1;

  // The open line is in the way when it holds another address, or a byte that
  // the new data would write again, since each byte goes out in one request
  assign merge_active = merge_valid & ~merge_drop;
  assign overlap      = |(low_mask & open_current_enable);
  assign open_in_way  = open_valid[merge_stream] & (~address_match[merge_stream] | overlap);
  assign finished     = merge_end[4];
  assign carry        = merge_end[4] & (|merge_end[3:0]);

  // The last byte of a primitive stays in this line, or is carried into the
  // next one with the bytes beyond the line
  logic last_in_line;
  logic last_in_next;

  assign last_in_line = merge_last & ~carry;
  assign last_in_next = merge_last & carry;

  // A primitive's end offset is WRITE_OFFSET as it stands while its last line
  // merges, since the next primitive is allocated no earlier than the edge at
  // which that merge is done. Reading it here keeps the offset loop free of
  // extra loads. After a WRITE_OFFSET write in between, the commit carries the
  // written value, which COMMITTED already holds, so it changes nothing.
  logic [29:0] merge_end_offset;

  always_comb begin
    merge_end_offset = '0;
    for (int s = 0; s < STREAMS; s++) begin
      merge_end_offset = merge_end_offset | ({30{merge_select[s]}} & cfg_write_offset[s]);
    end
  end

  // A line that has to send needs the request register and a credit. Without
  // them, or while the open line in the way goes out first, or while its own
  // open line is being sent, the line is read again in the next cycle.
  assign replay     = merge_active & (open_in_way | (finished & ~request_free) | urgent_conflict);
  assign evict      = merge_active & open_in_way & request_free;
  assign send_merge = merge_active & ~open_in_way & finished & request_free;
  assign merge_done = merge_active & ~replay;

  // Dword masks of the line after rotation
  logic [15:0] from_start;
  logic [15:0] before_end;

  assign from_start = 16'hffff << merge_dword;
  assign before_end = ~(16'hffff << merge_end[3:0]);
  assign low_mask   = from_start & (merge_end[4] ? 16'hffff : before_end);
  assign carry_mask = merge_end[4] ? before_end : '0;

  // A merge takes effect only when the addresses match, so the data selects
  // can use the valid flag and leave the address compare to the control.
  assign kept          = open_current_valid ? open_current_enable : '0;
  assign merged_enable = kept | low_mask;
  assign take_new      = finished ? carry_mask : low_mask;
  assign keep_old      = finished ? '0 : kept;

  // Rotation by the destination dword, in steps of 1, 2, 4 and 8 dwords
  logic [511:0] rotate_step [5];

  assign rotate_step[0] = stg_rdata;

  for (genvar step = 0; step < 4; step++) begin : g_rotate
    localparam int SHIFT = 32 << step;

    assign rotate_step[step+1] = merge_dword[step] ?
                                 {rotate_step[step][511-SHIFT:0], rotate_step[step][511 -: SHIFT]} :
                                 rotate_step[step];
  end

  assign rotated = rotate_step[4];

  // Bytes outside the enables are kept at zero
  for (genvar p = 0; p < 16; p++) begin : g_merge
    assign merged_data[32*p +: 32]    = ({32{low_mask[p]}} & rotated[32*p +: 32]) |
                                        ({32{kept[p]}} & open_current_data[32*p +: 32]);
    assign open_next_data[32*p +: 32] = ({32{take_new[p]}} & rotated[32*p +: 32]) |
                                        ({32{keep_old[p]}} & open_current_data[32*p +: 32]);
  end

  // ---------------------------------------------------------------------------
  // Open lines
  // ---------------------------------------------------------------------------

  // Open lines are flushed one per cycle in a cycle in which no data reaches
  // the merge. A line that takes the first data after such a cycle is marked
  // urgent and goes out in the next cycle, ahead of the merge, so that a
  // primitive released behind the head cannot hold the head's line back.
  logic                quiet_before;
  logic                flush;
  logic [STREAMS-1:0]  merge_here;
  logic [STREAMS-1:0]  aged_ready;
  logic [STREAMS-1:0]  urgent_ready;
  logic [STREAM_W-1:0] aged_stream;
  logic [STREAM_W-1:0] urgent_stream;
  logic [STREAM_W-1:0] flush_stream;
  logic [STREAM_W-1:0] pick_stream;

  // A line whose age has reached 64 credit cycles goes out ahead of both,
  // lowest stream first, so that busy streams cannot hold it back. It is
  // skipped while data of its own stream reach the merge, because the merge
  // keeps the bytes that such a send would take and sends them again.
  for (genvar s = 0; s < STREAMS; s++) begin : g_ready
    assign merge_here[s] = merge_active & merge_select[s];
    assign aged_ready[s] = open_valid[s] & open_age[s][6] & ~merge_here[s];
  end

  assign urgent_ready = urgent & open_valid;

  always_comb begin
    aged_stream   = '0;
    urgent_stream = '0;
    flush_stream  = '0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (aged_ready[s]) begin
        aged_stream = STREAM_W'(s);
      end
      if (urgent_ready[s]) begin
        urgent_stream = STREAM_W'(s);
      end
      if (open_valid[s]) begin
        flush_stream = STREAM_W'(s);
      end
    end
  end

  assign aged_send       = credit_ok & (|aged_ready);
  assign urgent_send     = credit_ok & ~aged_send & (|urgent_ready);
  assign urgent_conflict = urgent_send & (urgent_stream == merge_stream);
  assign request_free    = credit_ok & ~aged_send & ~urgent_send;
  assign flush           = ~merge_active & request_free & (|open_valid);

  always_comb begin
    if (aged_send) begin
      pick_stream = aged_stream;
    end else if (urgent_send) begin
      pick_stream = urgent_stream;
    end else if (evict) begin
      pick_stream = merge_stream;
    end else begin
      pick_stream = flush_stream;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_before <= 1'b1;
    end else begin
      quiet_before <= ~merge_active;
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_open
    logic write_here;
    logic clear_here;

    assign write_here = merge_done & merge_select[s];
    assign clear_here = (aged_send | urgent_send | evict | flush) & (pick_stream == STREAM_W'(s));

    always_ff @(posedge clk) begin
      if (rst) begin
        open_valid[s] <= 1'b0;
        urgent[s]     <= 1'b0;
      end else if (write_here) begin
        open_valid[s] <= ~finished | carry;
        urgent[s]     <= (~finished | carry) & (urgent[s] | quiet_before);
      end else if (clear_here) begin
        open_valid[s] <= 1'b0;
        urgent[s]     <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (write_here) begin
        open_address[s] <= finished ? merge_next_address : merge_address;
        open_enable[s]  <= finished ? carry_mask : merged_enable;
        open_data[s]    <= open_next_data;
      end
    end

    // The end offset changes only with the merge of a primitive's last line
    // into this stream, and its gate opens on that from the merge registers.
    logic [29:0] end_offset;
    logic        end_offset_open;
    logic        end_offset_clk;

    assign open_end_offset[s] = end_offset;
    assign end_offset_open    = (merge_active & merge_select[s] & merge_last) | rst;

    so_clock_gate u_end_offset_gate (
      .clk         (clk),
      .enable      (end_offset_open),
      .test_enable (scan_en),
      .gated_clk   (end_offset_clk)
    );

    always_ff @(posedge end_offset_clk) begin
      if (write_here && merge_last) begin
        end_offset <= merge_end_offset;
      end
    end

    // A WRITE_OFFSET write cancels the commit that the line carries
    always_ff @(posedge clk) begin
      if (offset_write[s]) begin
        open_commit[s] <= 1'b0;
      end else if (write_here) begin
        open_commit[s] <= finished ? last_in_next : (merge_last | open_current_commit);
      end
    end

    // Credit cycles since the line last took new data, held at 64. A closed
    // line holds its count, since the next data start it again at 0.
    always_ff @(posedge clk) begin
      if (rst) begin
        open_age[s] <= '0;
      end else if (write_here) begin
        open_age[s] <= '0;
      end else if (open_valid[s] & credit_ok & ~open_age[s][6]) begin
        open_age[s] <= open_age[s] + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------

  // Reset clears the whole request so that no port is unknown after a restore
  logic load_request;

  assign load_request = aged_send | urgent_send | send_merge | evict | flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid   <= 1'b0;
      request_address <= '0;
      request_enable  <= '0;
      request_data    <= '0;
    end else begin
      request_valid <= load_request;
      if (send_merge) begin
        request_address <= merge_address;
        request_enable  <= merged_enable;
        request_data    <= merged_data;
      end else if (load_request) begin
        request_address <= open_address[pick_stream];
        request_enable  <= open_enable[pick_stream];
        request_data    <= open_data[pick_stream];
      end
    end
  end

  // The request carries the commit of the newest primitive whose last byte it
  // holds
  always_ff @(posedge clk) begin
    if (send_merge) begin
      request_commit     <= (last_in_line | open_current_commit) & ~offset_write[merge_stream];
      request_stream     <= merge_stream;
      request_end_offset <= last_in_line ? merge_end_offset : open_current_end_offset;
    end else if (load_request) begin
      request_commit     <= open_commit[pick_stream] & ~offset_write[pick_stream];
      request_stream     <= pick_stream;
      request_end_offset <= open_end_offset[pick_stream];
    end
  end

  assign l2_req_valid = request_valid;
  assign l2_req_addr  = request_address;
  assign l2_req_data  = request_data;

  for (genvar p = 0; p < 16; p++) begin : g_enable
    assign l2_req_be[4*p +: 4] = {4{request_enable[p]}};
  end

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
      credits       <= CREDIT_W'(L2_CREDITS);
    end else begin
      credit_return <= l2_credit;
      if (load_request & ~credit_return) begin
        credits <= credits - 1'b1;
      end else if (~load_request & credit_return) begin
        credits <= credits + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Commit queue
  // ---------------------------------------------------------------------------

  // One entry for each request in flight, in request order. Credits return in
  // that order, so each one pops the oldest entry. The pool size is a power of
  // two, so the pointers wrap by themselves.
  localparam int QUEUE_W = $clog2(L2_CREDITS);

  logic [QUEUE_W-1:0]    queue_write;
  logic [QUEUE_W-1:0]    queue_read;
  logic [L2_CREDITS-1:0] queue_commit;
  logic [STREAM_W-1:0]   queue_stream     [L2_CREDITS];
  logic [29:0]           queue_end_offset [L2_CREDITS];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
    end else begin
      if (request_valid) begin
        queue_write <= queue_write + 1'b1;
      end
      if (credit_return) begin
        queue_read <= queue_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      queue_stream[queue_write]     <= request_stream;
      queue_end_offset[queue_write] <= request_end_offset;
    end
  end

  // A WRITE_OFFSET write cancels every commit of its stream still in the queue,
  // and the one entering it
  for (genvar entry = 0; entry < L2_CREDITS; entry++) begin : g_queue
    always_ff @(posedge clk) begin
      if (request_valid && queue_write == QUEUE_W'(entry)) begin
        queue_commit[entry] <= request_commit & ~offset_write[request_stream];
      end else if (offset_write[queue_stream[entry]]) begin
        queue_commit[entry] <= 1'b0;
      end
    end
  end

  // Registered ahead of the clamps. A WRITE_OFFSET write in the cycle in which
  // the always-on side loads COMMITTED wins there.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= credit_return & queue_commit[queue_read] & ~offset_write[queue_stream[queue_read]];
    end
  end

  always_ff @(posedge clk) begin
    if (credit_return) begin
      commit_stream <= queue_stream[queue_read];
      commit_offset <= queue_end_offset[queue_read];
    end
  end

  // ---------------------------------------------------------------------------
  // Line returns and status
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      free_we <= 1'b0;
    end else begin
      free_we <= merge_valid & ~replay;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      free_line <= merge_line;
    end
  end

  assign writer_idle = alloc_idle & ~walk_valid & ~merge_valid & ~|open_valid &
                       (credits == CREDIT_W'(L2_CREDITS));

endmodule
