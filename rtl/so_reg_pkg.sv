// -----------------------------------------------------------------------------
// so_reg_pkg.sv
// Register map of the AXI4-Lite port
// -----------------------------------------------------------------------------

package so_reg_pkg;

  // ---------------------------------------------------------------------------
  // Word addresses
  // ---------------------------------------------------------------------------

  // Registers are addressed by word, byte address bits 11:2
  localparam logic [11:8] STREAM_PAGE      = 4'h1;

  localparam logic [5:2]  REG_BASE_LO      = 4'd0;
  localparam logic [5:2]  REG_BASE_HI      = 4'd1;
  localparam logic [5:2]  REG_SIZE         = 4'd2;
  localparam logic [5:2]  REG_WRITE_OFFSET = 4'd3;
  localparam logic [5:2]  REG_READ_OFFSET  = 4'd4;
  localparam logic [5:2]  REG_WRITTEN_LO   = 4'd5;
  localparam logic [5:2]  REG_WRITTEN_HI   = 4'd6;
  localparam logic [5:2]  REG_NEEDED_LO    = 4'd7;
  localparam logic [5:2]  REG_NEEDED_HI    = 4'd8;
  localparam logic [5:2]  REG_COMMITTED    = 4'd9;

  localparam logic [1:0]  RESP_OKAY        = 2'b00;
  localparam logic [1:0]  RESP_SLVERR      = 2'b10;

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  function automatic logic is_status(logic [11:2] address);
    return address == '0;
  endfunction

  function automatic logic is_stream_reg(logic [11:2] address, logic [1:0] stream, logic [5:2] index);
    return address[11:8] == STREAM_PAGE && address[7:6] == stream && address[5:2] == index;
  endfunction

  function automatic logic is_mapped(logic [11:2] address);
    return is_status(address) || (address[11:8] == STREAM_PAGE && address[5:2] <= REG_COMMITTED);
  endfunction

  // ---------------------------------------------------------------------------
  // Byte strobes
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] byte_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

endpackage
