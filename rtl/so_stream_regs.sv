// -----------------------------------------------------------------------------
// so_stream_regs.sv
// Stream registers, committed offsets and register read-back
// -----------------------------------------------------------------------------

module so_stream_regs
  import so_pkg::*;
  import so_reg_pkg::*;
(
  input  logic                     clk_axi,
  input  logic                     rst_axi,
  input  logic                     rst,
  input  logic                     scan_en,

  // Gated clk of each stream's counter bank, for COMMITTED
  input  logic [STREAMS-1:0]       counter_clk,

  // Register access
  input  logic                     reg_write,
  input  logic [11:2]              reg_write_addr,
  input  logic [31:0]              reg_write_data,
  input  logic [3:0]               reg_write_strb,
  input  logic                     reg_read,
  input  logic [11:2]              reg_read_addr,
  output logic [31:0]              reg_read_data,

  // Stream configuration
  output logic [STREAMS-1:0][47:6] cfg_base,
  output logic [STREAMS-1:0][30:6] cfg_size,
  output logic [STREAMS-1:0][31:2] cfg_read_offset,

  // Committed offsets, after their clamps, and WRITE_OFFSET writes as they
  // land on clk
  input  logic                     commit_valid,
  input  logic [STREAM_W-1:0]      commit_stream,
  input  logic [31:2]              commit_offset,
  input  logic [STREAMS-1:0]       offset_write,
  input  logic [STREAMS-1:0][31:2] offset_written,

  // clk registers and status
  input  logic [STREAMS-1:0][31:2] write_offset,
  input  logic [STREAMS-1:0][63:0] written,
  input  logic [STREAMS-1:0][63:0] needed,
  input  logic                     status_active,
  input  logic                     status_pwr_ack
);

  logic [31:0]              write_mask;
  logic [STREAMS-1:0][31:0] stream_read_data;

  assign write_mask = byte_mask(reg_write_strb);

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream

    // -------------------------------------------------------------------------
    // Configuration
    // -------------------------------------------------------------------------

    logic [47:6] base;
    logic [30:6] size;
    logic [31:2] read_offset;
    logic        base_lo_write;
    logic        base_hi_write;
    logic        size_write;
    logic        read_offset_write;
    logic        config_open;
    logic        config_clk;

    assign cfg_base[s]        = base;
    assign cfg_size[s]        = size;
    assign cfg_read_offset[s] = read_offset;

    assign base_lo_write     = reg_write & is_stream_reg(reg_write_addr, 2'(s), REG_BASE_LO);
    assign base_hi_write     = reg_write & is_stream_reg(reg_write_addr, 2'(s), REG_BASE_HI);
    assign size_write        = reg_write & is_stream_reg(reg_write_addr, 2'(s), REG_SIZE);
    assign read_offset_write = reg_write & is_stream_reg(reg_write_addr, 2'(s), REG_READ_OFFSET);
    assign config_open       = base_lo_write | base_hi_write | size_write | read_offset_write | rst_axi;

    so_clock_gate u_config_gate (
      .clk         (clk_axi),
      .enable      (config_open),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
      if (rst_axi) begin
        base        <= '0;
        size        <= '0;
        read_offset <= '0;
      end else begin
        if (base_lo_write) begin
          base[31:6] <= (base[31:6] & ~write_mask[31:6]) | (reg_write_data[31:6] & write_mask[31:6]);
        end
        if (base_hi_write) begin
          base[47:32] <= (base[47:32] & ~write_mask[15:0]) | (reg_write_data[15:0] & write_mask[15:0]);
        end
        if (size_write) begin
          size <= (size & ~write_mask[30:6]) | (reg_write_data[30:6] & write_mask[30:6]);
        end
        if (read_offset_write) begin
          read_offset <= (read_offset & ~write_mask[31:2]) | (reg_write_data[31:2] & write_mask[31:2]);
        end
      end
    end

    // -------------------------------------------------------------------------
    // Committed offset
    // -------------------------------------------------------------------------

    // A WRITE_OFFSET write loads the offset it writes and wins over a commit of
    // the same cycle. The writer cancels the commits still on their way.
    logic [29:0] committed;
    logic        commit_load;

    assign commit_load = commit_valid & (commit_stream == STREAM_W'(s));

    always_ff @(posedge counter_clk[s]) begin
      if (rst) begin
        committed <= '0;
      end else begin
        if (offset_write[s]) begin
          committed <= offset_written[s];
        end else if (commit_load) begin
          committed <= commit_offset;
        end
      end
    end

    // -------------------------------------------------------------------------
    // Counter high-half shadows
    // -------------------------------------------------------------------------

    // A low-half read captures the high half in the same clk_axi edge, so a
    // following high-half read returns one consistent 64-bit value.
    logic [31:0] written_shadow;
    logic [31:0] needed_shadow;
    logic        written_lo_read;
    logic        needed_lo_read;
    logic        shadow_open;
    logic        shadow_clk;

    assign written_lo_read = reg_read & is_stream_reg(reg_read_addr, 2'(s), REG_WRITTEN_LO);
    assign needed_lo_read  = reg_read & is_stream_reg(reg_read_addr, 2'(s), REG_NEEDED_LO);
    assign shadow_open     = written_lo_read | needed_lo_read | rst_axi;

    so_clock_gate u_shadow_gate (
      .clk         (clk_axi),
      .enable      (shadow_open),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (rst_axi) begin
        written_shadow <= '0;
        needed_shadow  <= '0;
      end else begin
        if (written_lo_read) begin
          written_shadow <= written[s][63:32];
        end
        if (needed_lo_read) begin
          needed_shadow <= needed[s][63:32];
        end
      end
    end

    // -------------------------------------------------------------------------
    // Read-back
    // -------------------------------------------------------------------------

    always_comb begin
      stream_read_data[s] = '0;
      if (reg_read_addr[11:8] == STREAM_PAGE && reg_read_addr[7:6] == 2'(s)) begin
        case (reg_read_addr[5:2])
          REG_BASE_LO:      stream_read_data[s] = {base[31:6], 6'b0};
          REG_BASE_HI:      stream_read_data[s] = {16'b0, base[47:32]};
          REG_SIZE:         stream_read_data[s] = {1'b0, size, 6'b0};
          REG_WRITE_OFFSET: stream_read_data[s] = {write_offset[s], 2'b0};
          REG_READ_OFFSET:  stream_read_data[s] = {read_offset, 2'b0};
          REG_WRITTEN_LO:   stream_read_data[s] = written[s][31:0];
          REG_WRITTEN_HI:   stream_read_data[s] = written_shadow;
          REG_NEEDED_LO:    stream_read_data[s] = needed[s][31:0];
          REG_NEEDED_HI:    stream_read_data[s] = needed_shadow;
          REG_COMMITTED:    stream_read_data[s] = {committed, 2'b0};
          default:          stream_read_data[s] = '0;
        endcase
      end
    end

  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_comb begin
    reg_read_data = '0;
    if (is_status(reg_read_addr)) begin
      reg_read_data = {30'b0, status_pwr_ack, status_active};
    end
    for (int s = 0; s < STREAMS; s++) begin
      reg_read_data = reg_read_data | stream_read_data[s];
    end
  end

endmodule
