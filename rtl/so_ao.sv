// -----------------------------------------------------------------------------
// so_ao.sv
// Always-on registers, power control and clamps
// -----------------------------------------------------------------------------

module so_ao
  import so_pkg::*;
(
  input  logic                      clk,
  input  logic                      clk_axi,
  input  logic                      rst_n,
  input  logic                      rst_axi_n,

  // AXI4-Lite
  input  logic                      axi_awvalid,
  output logic                      axi_awready,
  input  logic [11:0]               axi_awaddr,
  input  logic                      axi_wvalid,
  output logic                      axi_wready,
  input  logic [31:0]               axi_wdata,
  input  logic [3:0]                axi_wstrb,
  output logic                      axi_bvalid,
  input  logic                      axi_bready,
  output logic [1:0]                axi_bresp,
  input  logic                      axi_arvalid,
  output logic                      axi_arready,
  input  logic [11:0]               axi_araddr,
  output logic                      axi_rvalid,
  input  logic                      axi_rready,
  output logic [31:0]               axi_rdata,
  output logic [1:0]                axi_rresp,

  // Power handshake and test
  input  logic                      pwr_req,
  output logic                      pwr_ack,
  input  logic                      scan_en,
  input  logic                      test_mode,
  output logic [SCAN_CHAINS-1:0]    scan_out,
  output logic                      mbist_done,
  output logic                      mbist_fail,

  // Clamped block outputs
  output logic                      emit_ready,
  output logic                      cmp_ready,
  output logic                      cmp_tag_free,
  output logic                      cmp_line_free,
  output logic                      l2_req_valid,
  output logic [47:6]               l2_req_addr,
  output logic [511:0]              l2_req_data,
  output logic [63:0]               l2_req_be,

  // Control of the switched domain
  output logic                      so_clk,
  output logic                      so_rst,
  output logic                      so_hold,
  output logic [STREAMS-1:0][47:6]  cfg_base,
  output logic [STREAMS-1:0][30:6]  cfg_size,
  output logic [STREAMS-1:0][31:2]  cfg_write_offset,
  output logic [STREAMS-1:0][31:2]  cfg_read_offset,
  output logic [STREAMS-1:0]        cfg_offset_write,

  // From the switched domain, before the clamps
  input  logic                      so_emit_ready,
  input  logic                      so_cmp_ready,
  input  logic                      so_cmp_tag_free,
  input  logic                      so_cmp_line_free,
  input  logic                      so_l2_req_valid,
  input  logic [47:6]               so_l2_req_addr,
  input  logic [511:0]              so_l2_req_data,
  input  logic [63:0]               so_l2_req_be,
  input  logic [STREAMS-1:0]        so_upd_needed,
  input  logic [STREAMS-1:0]        so_upd_written,
  input  logic [31:2]               so_upd_write_offset,
  input  logic [VERTEX_W-1:0]       so_upd_vertices,
  input  logic                      so_commit_valid,
  input  logic [STREAM_W-1:0]       so_commit_stream,
  input  logic [31:2]               so_commit_offset,
  input  logic                      so_idle,
  input  logic                      so_mbist_done,
  input  logic                      so_mbist_fail,
  input  logic [SO_SCAN_CHAINS-1:0] so_scan_out
);

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  logic rst_notice;
  logic rst_delay;
  logic rst_delayed;
  logic rst;
  logic rst_axi;

  so_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst_notice)
  );

  // The clk registers enter reset two cycles after the AXI port has been told,
  // so that the ready registers on clk_axi have fallen first on either phase.
  // A clk-domain gate on the readies themselves leaves the port path 107 ps.
  always_ff @(posedge clk) begin
    rst_delay   <= rst_notice;
    rst_delayed <= rst_delay;
  end

  assign rst = rst_delayed & ~test_mode;

  so_reset_sync u_rst_axi_sync (
    .clk       (clk_axi),
    .rst_n     (rst_axi_n),
    .test_mode (test_mode),
    .rst       (rst_axi)
  );

  // ---------------------------------------------------------------------------
  // AXI4-Lite slave
  // ---------------------------------------------------------------------------

  logic        axi_phase;
  logic        reg_write;
  logic [11:2] reg_write_addr;
  logic [31:0] reg_write_data;
  logic [3:0]  reg_write_strb;
  logic        reg_read;
  logic [11:2] reg_read_addr;
  logic [31:0] reg_read_data;

  so_axi_slave u_axi (
    .clk_axi          (clk_axi),
    .rst_axi          (rst_axi),
    .clk_domain_reset (rst_notice),
    .scan_en          (scan_en),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_phase        (axi_phase),
    .reg_write        (reg_write),
    .reg_write_addr   (reg_write_addr),
    .reg_write_data   (reg_write_data),
    .reg_write_strb   (reg_write_strb),
    .reg_read         (reg_read),
    .reg_read_addr    (reg_read_addr),
    .reg_read_data    (reg_read_data)
  );

  // ---------------------------------------------------------------------------
  // Stream registers
  // ---------------------------------------------------------------------------

  logic [STREAMS-1:0][63:0] written;
  logic [STREAMS-1:0][63:0] needed;
  logic [STREAMS-1:0][31:2] offset_written;
  logic                     status_active;
  logic [STREAMS-1:0]       upd_needed;
  logic [STREAMS-1:0]       upd_written;
  logic [31:2]              upd_write_offset;
  logic [VERTEX_W-1:0]      upd_vertices;
  logic                     commit_valid;
  logic [STREAM_W-1:0]      commit_stream;
  logic [31:2]              commit_offset;
  logic [STREAMS-1:0]       counter_clk;
  logic                     so_updates_open;

  so_stream_regs u_stream_regs (
    .clk_axi         (clk_axi),
    .rst_axi         (rst_axi),
    .rst             (rst),
    .scan_en         (scan_en),
    .counter_clk     (counter_clk),
    .reg_write       (reg_write),
    .reg_write_addr  (reg_write_addr),
    .reg_write_data  (reg_write_data),
    .reg_write_strb  (reg_write_strb),
    .reg_read        (reg_read),
    .reg_read_addr   (reg_read_addr),
    .reg_read_data   (reg_read_data),
    .cfg_base        (cfg_base),
    .cfg_size        (cfg_size),
    .cfg_read_offset (cfg_read_offset),
    .commit_valid    (commit_valid),
    .commit_stream   (commit_stream),
    .commit_offset   (commit_offset),
    .offset_write    (cfg_offset_write),
    .offset_written  (offset_written),
    .write_offset    (cfg_write_offset),
    .written         (written),
    .needed          (needed),
    .status_active   (status_active),
    .status_pwr_ack  (pwr_ack)
  );

  so_counters u_counters (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .so_updates_open  (so_updates_open),
    .axi_phase        (axi_phase),
    .reg_write        (reg_write),
    .reg_write_addr   (reg_write_addr),
    .reg_write_data   (reg_write_data),
    .reg_write_strb   (reg_write_strb),
    .upd_needed       (upd_needed),
    .upd_written      (upd_written),
    .upd_write_offset (upd_write_offset),
    .upd_vertices     (upd_vertices),
    .write_offset     (cfg_write_offset),
    .written          (written),
    .needed           (needed),
    .offset_write     (cfg_offset_write),
    .offset_written   (offset_written),
    .counter_clk      (counter_clk)
  );

  // ---------------------------------------------------------------------------
  // Power controller and SO clock gate
  // ---------------------------------------------------------------------------

  logic idle;
  logic clock_enable;
  logic iso_en_south;
  logic iso_en_east;

  so_power_ctrl u_power (
    .clk             (clk),
    .rst             (rst),
    .pwr_req         (pwr_req),
    .pwr_ack         (pwr_ack),
    .so_idle         (idle),
    .so_hold         (so_hold),
    .so_rst          (so_rst),
    .clock_enable    (clock_enable),
    .iso_en_south    (iso_en_south),
    .iso_en_east     (iso_en_east),
    .so_updates_open (so_updates_open),
    .active          (status_active)
  );

  so_clock_gate u_so_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (so_clk)
  );

  // ---------------------------------------------------------------------------
  // Clamps
  // ---------------------------------------------------------------------------

  // Chains 20 to 23 hold always-on flops and are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:SO_SCAN_CHAINS] = '0;

  so_clamps u_clamps (
    .iso_en_south        (iso_en_south),
    .iso_en_east         (iso_en_east),
    .test_mode           (test_mode),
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
    .so_scan_out         (so_scan_out),
    .emit_ready          (emit_ready),
    .cmp_ready           (cmp_ready),
    .cmp_tag_free        (cmp_tag_free),
    .cmp_line_free       (cmp_line_free),
    .l2_req_valid        (l2_req_valid),
    .l2_req_addr         (l2_req_addr),
    .l2_req_data         (l2_req_data),
    .l2_req_be           (l2_req_be),
    .upd_needed          (upd_needed),
    .upd_written         (upd_written),
    .upd_write_offset    (upd_write_offset),
    .upd_vertices        (upd_vertices),
    .commit_valid        (commit_valid),
    .commit_stream       (commit_stream),
    .commit_offset       (commit_offset),
    .idle                (idle),
    .mbist_done          (mbist_done),
    .mbist_fail          (mbist_fail),
    .scan_out            (scan_out[SO_SCAN_CHAINS-1:0])
  );

endmodule
