// -----------------------------------------------------------------------------
// so_line_pool.sv
// Free list and chain links of the staging lines
// -----------------------------------------------------------------------------

module so_line_pool
  import so_pkg::LINES, so_pkg::LINE_W;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // Packer side
  output logic [LINE_W-1:0] pool_line,
  output logic              pool_empty,
  input  logic              pool_pop,
  input  logic              link_we,
  input  logic [LINE_W-1:0] link_from,
  input  logic [LINE_W-1:0] link_to,

  // Writer side
  input  logic              free_we,
  input  logic [LINE_W-1:0] free_line,
  input  logic [LINE_W-1:0] link_read_line,
  output logic [LINE_W-1:0] link_read_next,

  // Returns and status
  output logic              cmp_line_free,
  output logic              pool_all_free
);

  // ---------------------------------------------------------------------------
  // Clock groups
  // ---------------------------------------------------------------------------

  // The flags and the link table are clocked in groups of eight lines, each
  // through its own gate, which also opens for the whole of the reset.
  localparam int GROUPS      = 16;
  localparam int GROUP_LINES = LINES / GROUPS;
  localparam int GROUP_W     = $clog2(GROUPS);

  // ---------------------------------------------------------------------------
  // Free list
  // ---------------------------------------------------------------------------

  // One flag for each line that is free and not the head. The head register
  // holds the line that the next pop hands out, straight from a flop, and is
  // refilled with the lowest free line. That line is found as a one-hot mask,
  // which clears its flag without a decoder and is encoded for the head.
  logic [LINES-1:0]  free_flags;
  logic [LINES-1:0]  flagged_below;
  logic [LINES-1:0]  lowest_mask;
  logic [LINE_W-1:0] head;
  logic [LINE_W:0]   count;
  logic [LINE_W:0]   count_up;
  logic [LINE_W:0]   count_down;
  logic              count_zero;
  logic              flags_empty;
  logic [LINE_W-1:0] lowest;
  logic              take_lowest;
  logic              take_pushed;
  logic              keep_pushed;

  assign count_zero  = count == '0;
  assign flags_empty = ~|free_flags;
  assign count_up    = count + 1'b1;
  assign count_down  = count - 1'b1;

  assign flagged_below[0] = 1'b0;

  for (genvar line = 1; line < LINES; line++) begin : g_below
    assign flagged_below[line] = |free_flags[line-1:0];
  end

  assign lowest_mask = free_flags & ~flagged_below;

  always_comb begin
    lowest = '0;
    for (int line = 0; line < LINES; line++) begin
      lowest = lowest | ({LINE_W{lowest_mask[line]}} & LINE_W'(line));
    end
  end

  // A pop takes the lowest flagged line, or the pushed line when no line is
  // flagged. A push without a pop fills an empty head.
  assign take_lowest = pool_pop & ~flags_empty;
  assign take_pushed = free_we & ((pool_pop & flags_empty) | (~pool_pop & count_zero));
  assign keep_pushed = free_we & ~take_pushed;

  // A group is clocked for a push of one of its lines, and for a pop while it
  // holds the lowest flag.
  localparam logic [LINES-1:0] FLAGS_RESET = {{(LINES-1){1'b1}}, 1'b0};

  for (genvar g = 0; g < GROUPS; g++) begin : g_flag_group
    localparam int FIRST = g * GROUP_LINES;

    logic [GROUP_LINES-1:0] flags;
    logic                   pushed_here;
    logic                   popped_here;
    logic                   flags_open;
    logic                   flag_clk;

    assign free_flags[FIRST +: GROUP_LINES] = flags;

    assign pushed_here = free_we & (free_line[LINE_W-1 -: GROUP_W] == GROUP_W'(g));
    assign popped_here = pool_pop & (|flags) & ~flagged_below[FIRST];
    assign flags_open  = pushed_here | popped_here | rst;

    so_clock_gate u_flag_gate (
      .clk         (clk),
      .enable      (flags_open),
      .test_enable (scan_en),
      .gated_clk   (flag_clk)
    );

    always_ff @(posedge flag_clk) begin
      if (rst) begin
        flags <= FLAGS_RESET[FIRST +: GROUP_LINES];
      end else begin
        for (int entry = 0; entry < GROUP_LINES; entry++) begin
          if (keep_pushed && free_line == LINE_W'(FIRST + entry)) begin
            flags[entry] <= 1'b1;
          end else if (take_lowest && lowest_mask[FIRST + entry]) begin
            flags[entry] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
    end else if (take_lowest) begin
      head <= lowest;
    end else if (take_pushed) begin
      head <= free_line;
    end
  end

  // Count of free lines, the head included
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= (LINE_W+1)'(LINES);
    end else if (free_we & ~pool_pop) begin
      count <= count_up;
    end else if (pool_pop & ~free_we) begin
      count <= count_down;
    end
  end

  assign pool_line     = head;
  assign pool_empty    = count_zero;
  assign pool_all_free = count[LINE_W];

  // ---------------------------------------------------------------------------
  // Line returns
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      cmp_line_free <= 1'b0;
    end else begin
      cmp_line_free <= free_we;
    end
  end

  // ---------------------------------------------------------------------------
  // Link table
  // ---------------------------------------------------------------------------

  // A group is clocked only for a link write into it, and each entry keeps its
  // own write enable behind the gate.
  logic [LINE_W-1:0] link_table [LINES];

  for (genvar g = 0; g < GROUPS; g++) begin : g_link_group
    localparam int FIRST = g * GROUP_LINES;

    logic [LINE_W-1:0] link_next [GROUP_LINES];
    logic              links_open;
    logic              link_clk;

    for (genvar entry = 0; entry < GROUP_LINES; entry++) begin : g_entry
      assign link_table[FIRST + entry] = link_next[entry];
    end

    assign links_open = (link_we & (link_from[LINE_W-1 -: GROUP_W] == GROUP_W'(g))) | rst;

    so_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (links_open),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      for (int entry = 0; entry < GROUP_LINES; entry++) begin
        if (link_we && link_from == LINE_W'(FIRST + entry)) begin
          link_next[entry] <= link_to;
        end
      end
    end
  end

  assign link_read_next = link_table[link_read_line];

endmodule
