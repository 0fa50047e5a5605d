// -----------------------------------------------------------------------------
// so_pkg.sv
// Shared sizes of the stream-output unit
// -----------------------------------------------------------------------------

package so_pkg;

  // Reorder buffer
  localparam int ROB_DEPTH  = 80;
  localparam int TAG_W      = $clog2(ROB_DEPTH);
  localparam int COUNT_W    = $clog2(ROB_DEPTH + 1);

  // Staging lines
  localparam int LINES      = 128;
  localparam int LINE_W     = $clog2(LINES);
  localparam int MAX_LINES  = 16;
  localparam int BYTES_W    = $clog2(MAX_LINES * 64 + 1);

  // Streams and counters
  localparam int STREAMS    = 4;
  localparam int STREAM_W   = 2;
  localparam int VERTEX_W   = 8;

  // L2 link
  localparam int L2_CREDITS = 16;
  localparam int CREDIT_W   = $clog2(L2_CREDITS + 1);

  // Scan chains
  localparam int SCAN_CHAINS    = 24;
  localparam int SO_SCAN_CHAINS = 20;

endpackage
