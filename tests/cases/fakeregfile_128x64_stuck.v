// -----------------------------------------------------------------------------
// fakeregfile_128x64_stuck.v
// 128x64 register file model with one stuck-at-one bit
// -----------------------------------------------------------------------------

module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:127];

  // Masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // A read of the address written at the same edge returns the old word, as the
  // macro does. Bit 37 of word 77 reads 1 whatever was written.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (raddr_in == 7'd77) ? memory[raddr_in] | 64'h0000_0020_0000_0000 : memory[raddr_in];
    end
  end

endmodule
