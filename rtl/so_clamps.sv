// -----------------------------------------------------------------------------
// so_clamps.sv
// Clamps on every signal leaving the switched domain
// -----------------------------------------------------------------------------

module so_clamps
  import so_pkg::*;
(
  input  logic                      iso_en_south,
  input  logic                      iso_en_east,
  input  logic                      test_mode,

  // From the switched domain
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
  input  logic [SO_SCAN_CHAINS-1:0] so_scan_out,

  // Clamped
  output logic                      emit_ready,
  output logic                      cmp_ready,
  output logic                      cmp_tag_free,
  output logic                      cmp_line_free,
  output logic                      l2_req_valid,
  output logic [47:6]               l2_req_addr,
  output logic [511:0]              l2_req_data,
  output logic [63:0]               l2_req_be,
  output logic [STREAMS-1:0]        upd_needed,
  output logic [STREAMS-1:0]        upd_written,
  output logic [31:2]               upd_write_offset,
  output logic [VERTEX_W-1:0]       upd_vertices,
  output logic                      commit_valid,
  output logic [STREAM_W-1:0]       commit_stream,
  output logic [31:2]               commit_offset,
  output logic                      idle,
  output logic                      mbist_done,
  output logic                      mbist_fail,
  output logic [SO_SCAN_CHAINS-1:0] scan_out
);

  localparam int WEST_W   = 4;
  localparam int L2_W     = 1 + 42 + 512 + 64;
  localparam int UPD_W    = 2 * STREAMS + 30 + VERTEX_W;
  localparam int COMMIT_W = 1 + STREAM_W + 30;
  localparam int STATUS_W = 2 + SO_SCAN_CHAINS;

  // ---------------------------------------------------------------------------
  // Enables
  // ---------------------------------------------------------------------------

  logic iso_n_south;
  logic iso_n_east;
  logic iso_south;

  assign iso_n_south = ~iso_en_south | test_mode;
  assign iso_n_east  = ~iso_en_east | test_mode;
  assign iso_south   = iso_en_south & ~test_mode;

  // ---------------------------------------------------------------------------
  // Clamp groups
  // ---------------------------------------------------------------------------

  logic [WEST_W-1:0]   west_in;
  logic [WEST_W-1:0]   west_out;
  logic [L2_W-1:0]     l2_in;
  logic [L2_W-1:0]     l2_out;
  logic [UPD_W-1:0]    upd_in;
  logic [UPD_W-1:0]    upd_out;
  logic [COMMIT_W-1:0] commit_in;
  logic [COMMIT_W-1:0] commit_out;
  logic [STATUS_W-1:0] status_in;
  logic [STATUS_W-1:0] status_out;

  assign west_in   = {so_emit_ready, so_cmp_ready, so_cmp_tag_free, so_cmp_line_free};
  assign l2_in     = {so_l2_req_valid, so_l2_req_addr, so_l2_req_data, so_l2_req_be};
  assign upd_in    = {so_upd_needed, so_upd_written, so_upd_write_offset, so_upd_vertices};
  assign commit_in = {so_commit_valid, so_commit_stream, so_commit_offset};
  assign status_in = {so_mbist_done, so_mbist_fail, so_scan_out};

  assign {emit_ready, cmp_ready, cmp_tag_free, cmp_line_free}                = west_out;
  assign {l2_req_valid, l2_req_addr, l2_req_data, l2_req_be}                 = l2_out;
  assign {upd_needed, upd_written, upd_write_offset, upd_vertices}           = upd_out;
  assign {commit_valid, commit_stream, commit_offset}                        = commit_out;
  assign {mbist_done, mbist_fail, scan_out}                                  = status_out;

  // West edge returns
  for (genvar i = 0; i < WEST_W; i++) begin : g_west
    so_iso_and u_clamp (
      .in    (west_in[i]),
      .iso_n (iso_n_south),
      .out   (west_out[i])
    );
  end

  // L2 link, east strip
  for (genvar i = 0; i < L2_W; i++) begin : g_l2
    so_iso_and u_clamp (
      .in    (l2_in[i]),
      .iso_n (iso_n_east),
      .out   (l2_out[i])
    );
  end

  // Allocator updates
  for (genvar i = 0; i < UPD_W; i++) begin : g_upd
    so_iso_and u_clamp (
      .in    (upd_in[i]),
      .iso_n (iso_n_south),
      .out   (upd_out[i])
    );
  end

  // Committed offsets
  for (genvar i = 0; i < COMMIT_W; i++) begin : g_commit
    so_iso_and u_clamp (
      .in    (commit_in[i]),
      .iso_n (iso_n_south),
      .out   (commit_out[i])
    );
  end

  // BIST status and scan outputs
  for (genvar i = 0; i < STATUS_W; i++) begin : g_status
    so_iso_and u_clamp (
      .in    (status_in[i]),
      .iso_n (iso_n_south),
      .out   (status_out[i])
    );
  end

  // Drain status rests high, so a clamped domain reads as idle
  so_iso_or u_idle_clamp (
    .in  (so_idle),
    .iso (iso_south),
    .out (idle)
  );

endmodule
