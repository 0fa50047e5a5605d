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
  output logic [STREAMS-1:0][31:2] offset_written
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

    // Allocator
    assign needed_update  = upd_needed[s];
    assign written_update = upd_written[s];

    // The vertex count arrives late through its clamp, so it only meets an
    // 8-bit adder. Its carry picks bits 31:8 or their increment, and with a
    // flag that bits 31:8 are all ones, bits 63:32 or theirs. The increments
    // come from the registers alone, and the flag keeps the carry out of
    // bits 31:8 off the high half's path.
    assign {written_carry, written_sum[7:0]} = {1'b0, written[s][7:0]} + {1'b0, upd_vertices};
    assign {needed_carry, needed_sum[7:0]}   = {1'b0, needed[s][7:0]} + {1'b0, upd_vertices};

    assign written_sum[31:8]  = written_carry ? written[s][31:8] + 1'b1 : written[s][31:8];
    assign needed_sum[31:8]   = needed_carry ? needed[s][31:8] + 1'b1 : needed[s][31:8];
    assign written_sum[63:32] = (written_carry & written_middle_full) ? written[s][63:32] + 1'b1 : written[s][63:32];
    assign needed_sum[63:32]  = (needed_carry & needed_middle_full) ? needed[s][63:32] + 1'b1 : needed[s][63:32];

    // Register writes
    assign offset_write[s]    = axi_write & is_stream_reg(reg_write_addr, 2'(s), REG_WRITE_OFFSET);
    assign offset_written[s]  = (write_offset[s] & ~write_mask[31:2]) | (reg_write_data[31:2] & write_mask[31:2]);
    assign written_lo_write   = axi_write & is_stream_reg(reg_write_addr, 2'(s), REG_WRITTEN_LO);
    assign written_hi_write   = axi_write & is_stream_reg(reg_write_addr, 2'(s), REG_WRITTEN_HI);
    assign needed_lo_write    = axi_write & is_stream_reg(reg_write_addr, 2'(s), REG_NEEDED_LO);
    assign needed_hi_write    = axi_write & is_stream_reg(reg_write_addr, 2'(s), REG_NEEDED_HI);
    assign written_lo_written = (written[s][31:0] & ~write_mask) | (reg_write_data & write_mask);
    assign needed_lo_written  = (needed[s][31:0] & ~write_mask) | (reg_write_data & write_mask);

    // A register write wins over an allocator update in the same cycle. The
    // other half of a counter still takes the update.
    always_ff @(posedge clk) begin
      if (rst) begin
        write_offset[s] <= '0;
        written[s]      <= '0;
        needed[s]       <= '0;
      end else begin
        if (offset_write[s]) begin
          write_offset[s] <= offset_written[s];
        end else if (written_update) begin
          write_offset[s] <= upd_write_offset;
        end

        if (written_lo_write) begin
          written[s][31:0] <= written_lo_written;
        end else if (written_update) begin
          written[s][31:0] <= written_sum[31:0];
        end

        if (written_hi_write) begin
          written[s][63:32] <= (written[s][63:32] & ~write_mask) | (reg_write_data & write_mask);
        end else if (written_update) begin
          written[s][63:32] <= written_sum[63:32];
        end

        if (needed_lo_write) begin
          needed[s][31:0] <= needed_lo_written;
        end else if (needed_update) begin
          needed[s][31:0] <= needed_sum[31:0];
        end

        if (needed_hi_write) begin
          needed[s][63:32] <= (needed[s][63:32] & ~write_mask) | (reg_write_data & write_mask);
        end else if (needed_update) begin
          needed[s][63:32] <= needed_sum[63:32];
        end
      end
    end

    // Bits 31:8 all ones, kept with every change of them: an increment makes
    // them all ones from 24'hFF_FFFE alone
    always_ff @(posedge clk) begin
      if (rst) begin
        written_middle_full <= 1'b0;
        needed_middle_full  <= 1'b0;
      end else begin
        if (written_lo_write) begin
          written_middle_full <= &written_lo_written[31:8];
        end else if (written_update & written_carry) begin
          written_middle_full <= written[s][31:8] == 24'hFF_FFFE;
        end

        if (needed_lo_write) begin
          needed_middle_full <= &needed_lo_written[31:8];
        end else if (needed_update & needed_carry) begin
          needed_middle_full <= needed[s][31:8] == 24'hFF_FFFE;
        end
      end
    end
  end

endmodule
