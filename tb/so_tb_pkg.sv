// -----------------------------------------------------------------------------
// so_tb_pkg.sv
// Primitive and wave records of the testbench
// -----------------------------------------------------------------------------

package so_tb_pkg;

  // ---------------------------------------------------------------------------
  // Sizes of the interface
  // ---------------------------------------------------------------------------

  // Taken from the interface, not from the RTL's package, so that the bench
  // holds the unit to the specified depth
  localparam int ROB_DEPTH  = 80;
  localparam int TAG_W      = 7;
  localparam int COUNT_W    = 7;
  localparam int LINES      = 128;
  localparam int STREAMS    = 4;
  localparam int L2_CREDITS = 16;

  // ---------------------------------------------------------------------------
  // Primitive
  // ---------------------------------------------------------------------------

  class so_prim;
    int          uid;
    int          tag;
    int          stream;
    int          bytes;
    int          vertices;
    int          lines;
    int          beat_dwords[$];
    bit          fits;
    longint      first_address;

    // Placement and end offset of a written primitive
    longint      ring_base;
    longint      ring_size;
    bit          start_wrap;
    longint      start_offset;
    logic [31:0] end_word;
    longint      release_cycle;

    // Seen on the L2 link: bytes sent, bytes made visible by their credits
    int          bytes_sent;
    int          bytes_visible;
    longint      first_request_cycle;
    longint      visible_cycle;

    // Allocated close to an rst_axi_n, so it may fit or overflow
    bit          optional;
  endclass

  // ---------------------------------------------------------------------------
  // Wave
  // ---------------------------------------------------------------------------

  class so_wave;
    int     count;
    int     data_count;
    int     lines_per_prim;
    int     first_tag;
    int     bursts_left;
    int     record_gap;
    longint last_beat_cycle;
    so_prim prims[$];

    // Reservation: a wave too large for the pool is reserved in batches, each
    // a record of its own
    int     lines_reserved;
    int     exported;
    int     batches;
    bit     sent;
    so_wave open_batch;

    // Record withheld until the sequence clears it
    bit     held;

    // Directed timing: the record waits for the anchor wave's last beat plus
    // an offset, and for a spacing after the previous record
    bit     watch_latency;
    so_wave record_anchor;
    int     record_anchor_offset;
    int     record_spacing;
  endclass

  // ---------------------------------------------------------------------------
  // L2 request awaiting its credit
  // ---------------------------------------------------------------------------

  class so_request;
    longint due;
    int     uids[$];
    int     counts[$];
  endclass

  // ---------------------------------------------------------------------------
  // Data pattern
  // ---------------------------------------------------------------------------

  // Every dword of every primitive differs, so a misplaced byte cannot match.
  function automatic logic [31:0] data_dword(int uid, int index);
    logic [31:0] value;
    value = (uid * 32'h9E3779B1) ^ (index * 32'h85EBCA77) ^ 32'h5BD1E995;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    value = value * 32'h297A2D39;
    value = value ^ (value >> 15);
    return value;
  endfunction

  function automatic logic [7:0] data_byte(int uid, int index);
    logic [31:0] dword;
    dword = data_dword(uid, index / 4);
    return dword[8 * (index % 4) +: 8];
  endfunction

endpackage
