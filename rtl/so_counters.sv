// -----------------------------------------------------------------------------
// so_counters.sv
// Write offsets and vertex counters on the core clock
// -----------------------------------------------------------------------------

module so_counters
  import so_pkg::*;
  import so_reg_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     so_updates_open,

  // Register writes from the clk_axi side
  input  logic                     axi_phase,
  input  logic                     reg_write,
  input  logic [11:2]              reg_write_addr,
  input  logic [31:0]              reg_write_data,
  input  logic [3:0]               reg_write_strb,

  // Allocator updates, after their clamps
  input  logic [STREAMS-1:0]       upd_needed,
  input  logic [STREAMS-1:0]       upd_written,
  input  logic [31:2]              upd_write_offset,
  input  logic [VERTEX_W-1:0]      upd_vertices,

  output logic [STREAMS-1:0][31:2] write_offset,
  output logic [STREAMS-1:0][63:0] written,
  output logic [STREAMS-1:0][63:0] needed,

  // WRITE_OFFSET writes as they land, for COMMITTED and the writer
  output logic [STREAMS-1:0]       offset_write,
  output logic [STREAMS-1:0][31:2] offset_written,

  // Gated clock of each stream's counter bank, COMMITTED included
  output logic [STREAMS-1:0]       counter_clk
);

  // ---------------------------------------------------------------------------
  // Write strobe
  // ---------------------------------------------------------------------------

  // reg_write is held for one clk_axi cycle, which is two clk cycles. It is
  // taken only in the first of them, where axi_phase differs from its clk
  // sample, so each register write lands exactly once.
  logic        phase_seen;
  logic        first_half;
  logic        axi_write;
  logic [31:0] write_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_seen <= 1'b0;
    end else begin
      phase_seen <= axi_phase;
    end
  end

  assign first_half = axi_phase ^ phase_seen;
  assign axi_write  = reg_write & first_half;
  assign write_mask = byte_mask(reg_write_strb);

  // ---------------------------------------------------------------------------
  // Per-stream registers
  // ---------------------------------------------------------------------------

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic [31:2] offset;
    logic [63:0] written_count;
    logic [63:0] needed_count;
    logic        needed_update;
    logic        written_update;
    logic        written_lo_write;
    logic        written_hi_write;
    logic        needed_lo_write;
    logic        needed_hi_write;
    logic [31:0] written_lo_written;
    logic [31:0] needed_lo_written;
    logic        written_carry;
    logic        needed_carry;
    logic        written_middle_full;
    logic        needed_middle_full;
    logic [63:0] written_sum;
    logic [63:0] needed_sum;

    assign write_offset[s] = offset;
    assign written[s]      = written_count;
    assign needed[s]       = needed_count;

    // Allocator
    assign needed_update  = upd_needed[s];
    assign written_update = upd_written[s];

    // The vertex count arrives late through its clamp, so it only meets an
    // 8-bit adder. Its carry picks bits 31:8 or their increment, and with a
    // flag that bits 31:8 are all ones, bits 63:32 or theirs. The increments
    // come from the registers alone, and the flag keeps the carry out of
    // bits 31:8 off the high half's path.
    assign {written_carry, written_sum[7:0]} = {1'b0, written_count[7:0]} + {1'b0, upd_vertices};
    assign {needed_carry, needed_sum[7:0]}   = {1'b0, needed_count[7:0]} + {1'b0, upd_vertices};

    assign written_sum[31:8]  = written_carry ? written_count[31:8] + 1'b1 : written_count[31:8];
    assign needed_sum[31:8]   = needed_carry ? needed_count[31:8] + 1'b1 : needed_count[31:8];
    assign written_sum[63:32] = (written_carry & written_middle_full) ? written_count[63:32] + 1'b1 : written_count[63:32];
    assign needed_sum[63:32]  = (needed_carry & needed_middle_full) ? needed_count[63:32] + 1'b1 : needed_count[63:32];

    // Register writes
    assign offset_write[s]    = axi_write & is_stream_reg(reg_write_addr, 2'(s), REG_WRITE_OFFSET);
    assign offset_written[s]  = (offset & ~write_mask[31:2]) | (reg_write_data[31:2] & write_mask[31:2]);
    assign written_lo_write   = axi_write & is_stream_reg(reg_write_addr, 2'(s), REG_WRITTEN_LO);
    assign written_hi_write   = axi_write & is_stream_reg(reg_write_addr, 2'(s), REG_WRITTEN_HI);
    assign needed_lo_write    = axi_write & is_stream_reg(reg_write_addr, 2'(s), REG_NEEDED_LO);
    assign needed_hi_write    = axi_write & is_stream_reg(reg_write_addr, 2'(s), REG_NEEDED_HI);
    assign written_lo_written = (written_count[31:0] & ~write_mask) | (reg_write_data & write_mask);
    assign needed_lo_written  = (needed_count[31:0] & ~write_mask) | (reg_write_data & write_mask);

    // Clock gates
    logic stream_write;
    logic bank_open;
    logic offset_clk;

    // The offset lies in the east strip and the counters in the south bar, so
    // each has a gate of its own, both on one enable. While so_updates_open is
    // low the clamps hold every update at 0, and only a register write or the
    // reset of these registers can change them.
    assign stream_write = offset_write[s] | written_lo_write | written_hi_write | needed_lo_write | needed_hi_write;
    assign bank_open    = so_updates_open | stream_write | rst;

    so_clock_gate u_offset_gate (
      .clk         (clk),
      .enable      (bank_open),
      .test_enable (scan_en),
      .gated_clk   (offset_clk)
    );

    so_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (bank_open),
      .test_enable (scan_en),
      .gated_clk   (counter_clk[s])
    );

    // A register write wins over an allocator update in the same cycle. The
    // other half of a counter still takes the update.
    always_ff @(posedge offset_clk) begin
      if (rst) begin
        offset <= '0;
      end else if (offset_write[s]) begin
        offset <= offset_written[s];
      end else if (written_update) begin
        offset <= upd_write_offset;
      end
    end

    always_ff @(posedge counter_clk[s]) begin
      if (rst) begin
        written_count <= '0;
        needed_count  <= '0;
      end else begin
        if (written_lo_write) begin
          written_count[31:0] <= written_lo_written;
        end else if (written_update) begin
          written_count[31:0] <= written_sum[31:0];
        end

        if (written_hi_write) begin
          written_count[63:32] <= (written_count[63:32] & ~write_mask) | (reg_write_data & write_mask);
        end else if (written_update) begin
          written_count[63:32] <= written_sum[63:32];
        end

        if (needed_lo_write) begin
          needed_count[31:0] <= needed_lo_written;
        end else if (needed_update) begin
          needed_count[31:0] <= needed_sum[31:0];
        end

        if (needed_hi_write) begin
          needed_count[63:32] <= (needed_count[63:32] & ~write_mask) | (reg_write_data & write_mask);
        end else if (needed_update) begin
          needed_count[63:32] <= needed_sum[63:32];
        end
      end
    end

    // Bits 31:8 all ones, kept with every change of them: an increment makes
    // them all ones from 24'hFF_FFFE alone
    always_ff @(posedge counter_clk[s]) begin
      if (rst) begin
        written_middle_full <= 1'b0;
        needed_middle_full  <= 1'b0;
      end else begin
        if (written_lo_write) begin
          written_middle_full <= &written_lo_written[31:8];
        end else if (written_update & written_carry) begin
          written_middle_full <= written_count[31:8] == 24'hFF_FFFE;
        end

        if (needed_lo_write) begin
          needed_middle_full <= &needed_lo_written[31:8];
        end else if (needed_update & needed_carry) begin
          needed_middle_full <= needed_count[31:8] == 24'hFF_FFFE;
        end
      end
    end
  end

endmodule
