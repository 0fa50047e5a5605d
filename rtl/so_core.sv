// -----------------------------------------------------------------------------
// so_core.sv
// Switched-domain units of the stream-output block
// -----------------------------------------------------------------------------

module so_core
  import so_pkg::*;
(
  input  logic                      so_clk,
  input  logic                      so_rst,
  input  logic                      so_hold,
  input  logic                      scan_en,

  // Stream registers in the always-on block
  input  logic [STREAMS-1:0][47:6]  cfg_base,
  input  logic [STREAMS-1:0][30:6]  cfg_size,
  input  logic [STREAMS-1:0][31:2]  cfg_write_offset,
  input  logic [STREAMS-1:0][31:2]  cfg_read_offset,
  input  logic [STREAMS-1:0]        cfg_offset_write,

  // Emit port
  input  logic                      emit_valid,
  output logic                      emit_ready,
  input  logic [255:0]              emit_data,
  input  logic [3:0]                emit_dwords,
  input  logic [TAG_W-1:0]          emit_tag,
  input  logic [STREAM_W-1:0]       emit_stream,
  input  logic                      emit_last,
  input  logic [VERTEX_W-1:0]       emit_vertices,

  // Completion records and returns
  input  logic                      cmp_valid,
  output logic                      cmp_ready,
  input  logic [TAG_W-1:0]          cmp_tag,
  input  logic [COUNT_W-1:0]        cmp_count,
  input  logic [COUNT_W-1:0]        cmp_data_count,
  output logic                      cmp_tag_free,
  output logic                      cmp_line_free,

  // L2 link
  output logic                      l2_req_valid,
  output logic [47:6]               l2_req_addr,
  output logic [511:0]              l2_req_data,
  output logic [63:0]               l2_req_be,
  input  logic                      l2_credit,

  // Offset update to the always-on block
  output logic [STREAMS-1:0]        upd_needed,
  output logic [STREAMS-1:0]        upd_written,
  output logic [31:2]               upd_write_offset,
  output logic [VERTEX_W-1:0]       upd_vertices,

  // Committed offsets to the always-on block
  output logic                      commit_valid,
  output logic [STREAM_W-1:0]       commit_stream,
  output logic [31:2]               commit_offset,

  // Status and test
  output logic                      so_idle,
  input  logic                      mbist_en,
  output logic                      mbist_done,
  output logic                      mbist_fail,
  output logic [SO_SCAN_CHAINS-1:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Unit connections
  // ---------------------------------------------------------------------------

  // Emit port to packer
  logic                beat_valid;
  logic                beat_ready;
  logic [255:0]        beat_data;
  logic [3:0]          beat_dwords;
  logic [TAG_W-1:0]    beat_tag;
  logic [STREAM_W-1:0] beat_stream;
  logic                beat_last;
  logic [VERTEX_W-1:0] beat_vertices;

  // Packer to line pool
  logic [LINE_W-1:0]   pool_line;
  logic                pool_empty;
  logic                pool_pop;
  logic                link_we;
  logic [LINE_W-1:0]   link_from;
  logic [LINE_W-1:0]   link_to;

  // Staging ports
  logic [7:0]          stg_we;
  logic [8*LINE_W-1:0] stg_waddr;
  logic [511:0]        stg_wdata;
  logic [63:0]         stg_wbe;
  logic                stg_re;
  logic [LINE_W-1:0]   stg_raddr;
  logic [511:0]        stg_rdata;

  // Packer to reorder buffer
  logic                meta_we;
  logic [TAG_W-1:0]    meta_tag;
  logic [LINE_W-1:0]   meta_first_line;
  logic [BYTES_W-1:0]  meta_bytes;
  logic [VERTEX_W-1:0] meta_vertices;
  logic [STREAM_W-1:0] meta_stream;

  // Reorder buffer to allocator
  logic                rel_valid;
  logic                rel_stall;
  logic [LINE_W-1:0]   rel_first_line;
  logic [BYTES_W-1:0]  rel_bytes;
  logic [VERTEX_W-1:0] rel_vertices;
  logic [STREAM_W-1:0] rel_stream;

  // Allocator to writer
  logic                place_valid;
  logic                place_ready;
  logic                place_drop;
  logic [STREAM_W-1:0] place_stream;
  logic [LINE_W-1:0]   place_first_line;
  logic [BYTES_W-1:0]  place_bytes;
  logic [47:6]         place_line;
  logic [3:0]          place_dword;
  logic [47:6]         place_base_line;
  logic                place_at_last;
  logic [4:0]          place_to_last;
  logic [4:0]          place_ring_last;

  // Writer to line pool
  logic                free_we;
  logic [LINE_W-1:0]   free_line;
  logic [LINE_W-1:0]   link_read_line;
  logic [LINE_W-1:0]   link_read_next;

  // Memory BIST
  logic                mbist_active;
  logic                mb_stg_we;
  logic [LINE_W-1:0]   mb_stg_waddr;
  logic [63:0]         mb_stg_wdata;
  logic                mb_stg_re;
  logic [LINE_W-1:0]   mb_stg_raddr;
  logic                mb_meta_we;
  logic [5:0]          mb_meta_waddr;
  logic [63:0]         mb_meta_wdata;
  logic                mb_meta_re;
  logic [5:0]          mb_meta_raddr;
  logic [127:0]        meta_rdata;

  // Idle flags
  logic                emit_idle;
  logic                packer_idle;
  logic                pool_all_free;
  logic                rob_empty;
  logic                alloc_idle;
  logic                writer_idle;

  // ---------------------------------------------------------------------------
  // Emission and staging
  // ---------------------------------------------------------------------------

  so_emit_port u_emit (
    .clk           (so_clk),
    .rst           (so_rst),
    .so_hold       (so_hold),
    .mbist_active  (mbist_active),
    .emit_valid    (emit_valid),
    .emit_ready    (emit_ready),
    .emit_data     (emit_data),
    .emit_dwords   (emit_dwords),
    .emit_tag      (emit_tag),
    .emit_stream   (emit_stream),
    .emit_last     (emit_last),
    .emit_vertices (emit_vertices),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_dwords   (beat_dwords),
    .beat_tag      (beat_tag),
    .beat_stream   (beat_stream),
    .beat_last     (beat_last),
    .beat_vertices (beat_vertices),
    .emit_idle     (emit_idle)
  );

  so_packer u_packer (
    .clk             (so_clk),
    .rst             (so_rst),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_dwords     (beat_dwords),
    .beat_tag        (beat_tag),
    .beat_stream     (beat_stream),
    .beat_last       (beat_last),
    .beat_vertices   (beat_vertices),
    .pool_line       (pool_line),
    .pool_empty      (pool_empty),
    .pool_pop        (pool_pop),
    .link_we         (link_we),
    .link_from       (link_from),
    .link_to         (link_to),
    .stg_we          (stg_we),
    .stg_waddr       (stg_waddr),
    .stg_wdata       (stg_wdata),
    .stg_wbe         (stg_wbe),
    .meta_we         (meta_we),
    .meta_tag        (meta_tag),
    .meta_first_line (meta_first_line),
    .meta_bytes      (meta_bytes),
    .meta_vertices   (meta_vertices),
    .meta_stream     (meta_stream),
    .packer_idle     (packer_idle)
  );

  so_line_pool u_pool (
    .clk            (so_clk),
    .rst            (so_rst),
    .scan_en        (scan_en),
    .pool_line      (pool_line),
    .pool_empty     (pool_empty),
    .pool_pop       (pool_pop),
    .link_we        (link_we),
    .link_from      (link_from),
    .link_to        (link_to),
    .free_we        (free_we),
    .free_line      (free_line),
    .link_read_line (link_read_line),
    .link_read_next (link_read_next),
    .cmp_line_free  (cmp_line_free),
    .pool_all_free  (pool_all_free)
  );

  so_staging u_staging (
    .clk          (so_clk),
    .stg_we       (stg_we),
    .stg_waddr    (stg_waddr),
    .stg_wdata    (stg_wdata),
    .stg_wbe      (stg_wbe),
    .stg_re       (stg_re),
    .stg_raddr    (stg_raddr),
    .stg_rdata    (stg_rdata),
    .mbist_active (mbist_active),
    .mb_stg_we    (mb_stg_we),
    .mb_stg_waddr (mb_stg_waddr),
    .mb_stg_wdata (mb_stg_wdata),
    .mb_stg_re    (mb_stg_re),
    .mb_stg_raddr (mb_stg_raddr)
  );

  // ---------------------------------------------------------------------------
  // Release, allocation and writing
  // ---------------------------------------------------------------------------

  so_rob u_rob (
    .clk             (so_clk),
    .rst             (so_rst),
    .so_hold         (so_hold),
    .mbist_active    (mbist_active),
    .cmp_valid       (cmp_valid),
    .cmp_ready       (cmp_ready),
    .cmp_tag         (cmp_tag),
    .cmp_count       (cmp_count),
    .cmp_data_count  (cmp_data_count),
    .cmp_tag_free    (cmp_tag_free),
    .meta_we         (meta_we),
    .meta_tag        (meta_tag),
    .meta_first_line (meta_first_line),
    .meta_bytes      (meta_bytes),
    .meta_vertices   (meta_vertices),
    .meta_stream     (meta_stream),
    .rel_stall       (rel_stall),
    .rel_valid       (rel_valid),
    .rel_first_line  (rel_first_line),
    .rel_bytes       (rel_bytes),
    .rel_vertices    (rel_vertices),
    .rel_stream      (rel_stream),
    .mb_meta_we      (mb_meta_we),
    .mb_meta_waddr   (mb_meta_waddr),
    .mb_meta_wdata   (mb_meta_wdata),
    .mb_meta_re      (mb_meta_re),
    .mb_meta_raddr   (mb_meta_raddr),
    .meta_rdata      (meta_rdata),
    .rob_empty       (rob_empty)
  );

  so_alloc u_alloc (
    .clk              (so_clk),
    .rst              (so_rst),
    .rel_valid        (rel_valid),
    .rel_first_line   (rel_first_line),
    .rel_bytes        (rel_bytes),
    .rel_vertices     (rel_vertices),
    .rel_stream       (rel_stream),
    .rel_stall        (rel_stall),
    .cfg_base         (cfg_base),
    .cfg_size         (cfg_size),
    .cfg_write_offset (cfg_write_offset),
    .cfg_read_offset  (cfg_read_offset),
    .upd_needed       (upd_needed),
    .upd_written      (upd_written),
    .upd_write_offset (upd_write_offset),
    .upd_vertices     (upd_vertices),
    .place_valid      (place_valid),
    .place_ready      (place_ready),
    .place_drop       (place_drop),
    .place_stream     (place_stream),
    .place_first_line (place_first_line),
    .place_bytes      (place_bytes),
    .place_line       (place_line),
    .place_dword      (place_dword),
    .place_base_line  (place_base_line),
    .place_at_last    (place_at_last),
    .place_to_last    (place_to_last),
    .place_ring_last  (place_ring_last),
    .alloc_idle       (alloc_idle)
  );

  so_writer u_writer (
    .clk              (so_clk),
    .rst              (so_rst),
    .scan_en          (scan_en),
    .place_valid      (place_valid),
    .place_ready      (place_ready),
    .place_drop       (place_drop),
    .place_stream     (place_stream),
    .place_first_line (place_first_line),
    .place_bytes      (place_bytes),
    .place_line       (place_line),
    .place_dword      (place_dword),
    .place_base_line  (place_base_line),
    .place_at_last    (place_at_last),
    .place_to_last    (place_to_last),
    .place_ring_last  (place_ring_last),
    .alloc_idle       (alloc_idle),
    .stg_re           (stg_re),
    .stg_raddr        (stg_raddr),
    .stg_rdata        (stg_rdata),
    .free_we          (free_we),
    .free_line        (free_line),
    .link_read_line   (link_read_line),
    .link_read_next   (link_read_next),
    .l2_req_valid     (l2_req_valid),
    .l2_req_addr      (l2_req_addr),
    .l2_req_data      (l2_req_data),
    .l2_req_be        (l2_req_be),
    .l2_credit        (l2_credit),
    .cfg_write_offset (cfg_write_offset),
    .offset_write     (cfg_offset_write),
    .commit_valid     (commit_valid),
    .commit_stream    (commit_stream),
    .commit_offset    (commit_offset),
    .writer_idle      (writer_idle)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  so_mbist u_mbist (
    .clk           (so_clk),
    .rst           (so_rst),
    .mbist_en      (mbist_en),
    .mbist_active  (mbist_active),
    .mb_stg_we     (mb_stg_we),
    .mb_stg_waddr  (mb_stg_waddr),
    .mb_stg_wdata  (mb_stg_wdata),
    .mb_stg_re     (mb_stg_re),
    .mb_stg_raddr  (mb_stg_raddr),
    .stg_rdata     (stg_rdata),
    .mb_meta_we    (mb_meta_we),
    .mb_meta_waddr (mb_meta_waddr),
    .mb_meta_wdata (mb_meta_wdata),
    .mb_meta_re    (mb_meta_re),
    .mb_meta_raddr (mb_meta_raddr),
    .meta_rdata    (meta_rdata),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // ---------------------------------------------------------------------------
  // Drain status and scan
  // ---------------------------------------------------------------------------

  // Registered so that the power controller sees a flop through its clamp
  always_ff @(posedge so_clk) begin
    so_idle <= emit_idle & packer_idle & pool_all_free & rob_empty & writer_idle;
  end

  // Chains 0 to 19 are stitched in layout
  assign scan_out = '0;

endmodule
