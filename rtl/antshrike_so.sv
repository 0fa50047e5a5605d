// -----------------------------------------------------------------------------
// antshrike_so.sv
// Stream-output unit with switched and always-on domains
// -----------------------------------------------------------------------------

module antshrike_so
  import so_pkg::*;
(
  input  logic                   clk,
  input  logic                   clk_axi,
  input  logic                   rst_n,
  input  logic                   rst_axi_n,

  // Emit port
  input  logic                   emit_valid,
  output logic                   emit_ready,
  input  logic [255:0]           emit_data,
  input  logic [3:0]             emit_dwords,
  input  logic [TAG_W-1:0]       emit_tag,
  input  logic [STREAM_W-1:0]    emit_stream,
  input  logic                   emit_last,
  input  logic [VERTEX_W-1:0]    emit_vertices,

  // Completion records and returns
  input  logic                   cmp_valid,
  output logic                   cmp_ready,
  input  logic [TAG_W-1:0]       cmp_tag,
  input  logic [COUNT_W-1:0]     cmp_count,
  input  logic [COUNT_W-1:0]     cmp_data_count,
  output logic                   cmp_tag_free,
  output logic                   cmp_line_free,

  // L2 link
  output logic                   l2_req_valid,
  output logic [47:6]            l2_req_addr,
  output logic [511:0]           l2_req_data,
  output logic [63:0]            l2_req_be,
  input  logic                   l2_credit,

  // AXI4-Lite
  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [11:0]            axi_awaddr,
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  input  logic [31:0]            axi_wdata,
  input  logic [3:0]             axi_wstrb,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [1:0]             axi_bresp,
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  input  logic [11:0]            axi_araddr,
  output logic                   axi_rvalid,
  input  logic                   axi_rready,
  output logic [31:0]            axi_rdata,
  output logic [1:0]             axi_rresp,

  // Power handshake and test
  input  logic                   pwr_req,
  output logic                   pwr_ack,
  input  logic                   scan_en,
  input  logic                   test_mode,
  // Scan inputs are stitched to the chains in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   mbist_en,
  output logic                   mbist_done,
  output logic                   mbist_fail
);

  // ---------------------------------------------------------------------------
  // Domain crossing signals
  // ---------------------------------------------------------------------------

  logic                         so_clk;
  logic                         so_rst;
  logic                         so_hold;
  logic [STREAMS-1:0][47:6]     cfg_base;
  logic [STREAMS-1:0][30:6]     cfg_size;
  logic [STREAMS-1:0][31:2]     cfg_write_offset;
  logic [STREAMS-1:0][31:2]     cfg_read_offset;
  logic [STREAMS-1:0]           cfg_offset_write;

  logic                         so_emit_ready;
  logic                         so_cmp_ready;
  logic                         so_cmp_tag_free;
  logic                         so_cmp_line_free;
  logic                         so_l2_req_valid;
  logic [47:6]                  so_l2_req_addr;
  logic [511:0]                 so_l2_req_data;
  logic [63:0]                  so_l2_req_be;
  logic [STREAMS-1:0]           so_upd_needed;
  logic [STREAMS-1:0]           so_upd_written;
  logic [31:2]                  so_upd_write_offset;
  logic [VERTEX_W-1:0]          so_upd_vertices;
  logic                         so_commit_valid;
  logic [STREAM_W-1:0]          so_commit_stream;
  logic [31:2]                  so_commit_offset;
  logic                         so_idle;
  logic                         so_mbist_done;
  logic                         so_mbist_fail;
  logic [SO_SCAN_CHAINS-1:0]    so_scan_out;

  // ---------------------------------------------------------------------------
  // Switched domain
  // ---------------------------------------------------------------------------

  so_core u_core (
    .so_clk           (so_clk),
    .so_rst           (so_rst),
    .so_hold          (so_hold),
    .scan_en          (scan_en),
    .cfg_base         (cfg_base),
    .cfg_size         (cfg_size),
    .cfg_write_offset (cfg_write_offset),
    .cfg_read_offset  (cfg_read_offset),
    .cfg_offset_write (cfg_offset_write),
    .emit_valid       (emit_valid),
    .emit_ready       (so_emit_ready),
    .emit_data        (emit_data),
    .emit_dwords      (emit_dwords),
    .emit_tag         (emit_tag),
    .emit_stream      (emit_stream),
    .emit_last        (emit_last),
    .emit_vertices    (emit_vertices),
    .cmp_valid        (cmp_valid),
    .cmp_ready        (so_cmp_ready),
    .cmp_tag          (cmp_tag),
    .cmp_count        (cmp_count),
    .cmp_data_count   (cmp_data_count),
    .cmp_tag_free     (so_cmp_tag_free),
    .cmp_line_free    (so_cmp_line_free),
    .l2_req_valid     (so_l2_req_valid),
    .l2_req_addr      (so_l2_req_addr),
    .l2_req_data      (so_l2_req_data),
    .l2_req_be        (so_l2_req_be),
    .l2_credit        (l2_credit),
    .upd_needed       (so_upd_needed),
    .upd_written      (so_upd_written),
    .upd_write_offset (so_upd_write_offset),
    .upd_vertices     (so_upd_vertices),
    .commit_valid     (so_commit_valid),
    .commit_stream    (so_commit_stream),
    .commit_offset    (so_commit_offset),
    .so_idle          (so_idle),
    .mbist_en         (mbist_en),
    .mbist_done       (so_mbist_done),
    .mbist_fail       (so_mbist_fail),
    .scan_out         (so_scan_out)
  );

  // ---------------------------------------------------------------------------
  // Always-on domain
  // ---------------------------------------------------------------------------

  so_ao u_ao (
    .clk                 (clk),
    .clk_axi             (clk_axi),
    .rst_n               (rst_n),
    .rst_axi_n           (rst_axi_n),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .pwr_req             (pwr_req),
    .pwr_ack             (pwr_ack),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_out            (scan_out),
    .mbist_done          (mbist_done),
    .mbist_fail          (mbist_fail),
    .emit_ready          (emit_ready),
    .cmp_ready           (cmp_ready),
    .cmp_tag_free        (cmp_tag_free),
    .cmp_line_free       (cmp_line_free),
    .l2_req_valid        (l2_req_valid),
    .l2_req_addr         (l2_req_addr),
    .l2_req_data         (l2_req_data),
    .l2_req_be           (l2_req_be),
    .so_clk              (so_clk),
    .so_rst              (so_rst),
    .so_hold             (so_hold),
    .cfg_base            (cfg_base),
    .cfg_size            (cfg_size),
    .cfg_write_offset    (cfg_write_offset),
    .cfg_read_offset     (cfg_read_offset),
    .cfg_offset_write    (cfg_offset_write),
    .so_emit_ready       (so_emit_ready),
    .so_cmp_ready        (so_cmp_ready),
    .so_cmp_tag_free     (so_cmp_tag_free),
    .so_cmp_line_free    (so_cmp_line_free),
    .so_l2_req_valid     (so_l2_req_valid),
    .so_l2_req_addr      (so_l2_req_addr),
    .so_l2_req_data      (so_l2_req_data),
    .so_l2_req_be        (so_l2_req_be),
    .so_upd_needed       (so_upd_needed),
    .so_upd_written      (so_upd_written),
    .so_upd_write_offset (so_upd_write_offset),
    .so_upd_vertices     (so_upd_vertices),
    .so_commit_valid     (so_commit_valid),
    .so_commit_stream    (so_commit_stream),
    .so_commit_offset    (so_commit_offset),
    .so_idle             (so_idle),
    .so_mbist_done       (so_mbist_done),
    .so_mbist_fail       (so_mbist_fail),
    .so_scan_out         (so_scan_out)
  );

endmodule
