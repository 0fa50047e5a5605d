// -----------------------------------------------------------------------------
// so_axi_slave.sv
// AXI4-Lite slave for the stream registers
// -----------------------------------------------------------------------------

module so_axi_slave
  import so_reg_pkg::*;
(
  input  logic        clk_axi,
  input  logic        rst_axi,
  input  logic        clk_domain_reset,
  input  logic        scan_en,

  // AXI4-Lite
  // Registers are whole words, so address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Register access
  output logic        axi_phase,
  output logic        reg_write,
  output logic [11:2] reg_write_addr,
  output logic [31:0] reg_write_data,
  output logic [3:0]  reg_write_strb,
  output logic        reg_read,
  output logic [11:2] reg_read_addr,
  input  logic [31:0] reg_read_data
);

  // ---------------------------------------------------------------------------
  // Phase of clk_axi
  // ---------------------------------------------------------------------------

  // Toggles every clk_axi cycle. The clk side compares it with its own sample
  // to find the first clk cycle of each clk_axi cycle.
  always_ff @(posedge clk_axi) begin
    if (rst_axi) begin
      axi_phase <= 1'b0;
    end else begin
      axi_phase <= ~axi_phase;
    end
  end

  // ---------------------------------------------------------------------------
  // Write channels
  // ---------------------------------------------------------------------------

  logic write_error;
  logic aw_taken;
  logic w_taken;
  logic b_taken;
  logic aw_held;
  logic w_held;
  logic aw_held_next;
  logic w_held_next;

  assign aw_taken = axi_awvalid & axi_awready;
  assign w_taken  = axi_wvalid & axi_wready;
  assign b_taken  = axi_bvalid & axi_bready;

  // Address and data stay held until the response is taken
  assign aw_held_next = (aw_held | aw_taken) & ~b_taken;
  assign w_held_next  = (w_held | w_taken) & ~b_taken;

  // No transfer is accepted while the clk registers are in reset. Their reset
  // starts two clk cycles after clk_domain_reset, so the ready registers have
  // fallen by then. rst_axi gates the readies at once, since it is a clk_axi
  // register and the slave itself is in reset from that edge.
  logic awready_register;
  logic wready_register;

  assign axi_awready = awready_register & ~rst_axi;
  assign axi_wready  = wready_register & ~rst_axi;

  always_ff @(posedge clk_axi) begin
    if (rst_axi) begin
      aw_held          <= 1'b0;
      w_held           <= 1'b0;
      awready_register <= 1'b0;
      wready_register  <= 1'b0;
      reg_write        <= 1'b0;
      axi_bvalid       <= 1'b0;
      write_error      <= 1'b0;
    end else begin
      aw_held          <= aw_held_next;
      w_held           <= w_held_next;
      awready_register <= ~aw_held_next & ~clk_domain_reset;
      wready_register  <= ~w_held_next & ~clk_domain_reset;
      reg_write        <= aw_held_next & w_held_next & ~(aw_held & w_held);
      axi_bvalid       <= reg_write | (axi_bvalid & ~axi_bready);
      if (reg_write) begin
        write_error <= ~is_mapped(reg_write_addr);
      end
    end
  end

  assign axi_bresp = write_error ? RESP_SLVERR : RESP_OKAY;

  // Each channel's registers are clocked only while its valid is high, and
  // still load on the handshake alone, so an address that arrives ahead of its
  // data stays until the write is taken.
  logic write_address_open;
  logic write_data_open;
  logic write_address_clk;
  logic write_data_clk;

  assign write_address_open = axi_awvalid | rst_axi;
  assign write_data_open    = axi_wvalid | rst_axi;

  so_clock_gate u_write_address_gate (
    .clk         (clk_axi),
    .enable      (write_address_open),
    .test_enable (scan_en),
    .gated_clk   (write_address_clk)
  );

  so_clock_gate u_write_data_gate (
    .clk         (clk_axi),
    .enable      (write_data_open),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_address_clk) begin
    if (aw_taken) begin
      reg_write_addr <= axi_awaddr[11:2];
    end
  end

  always_ff @(posedge write_data_clk) begin
    if (w_taken) begin
      reg_write_data <= axi_wdata;
      reg_write_strb <= axi_wstrb;
    end
  end

  // ---------------------------------------------------------------------------
  // Read channels
  // ---------------------------------------------------------------------------

  // A read accepted in the same cycle as the last handshake of a write is
  // ordered after the write. It waits for the cycle of reg_write and returns
  // the written value, for the clk_axi registers and for the clk registers
  // alike, which take a write in the first half of that cycle.
  logic read_error;
  logic ar_taken;
  logic read_pending;
  logic read_pending_next;
  logic rvalid_next;
  logic arready_register;

  assign axi_arready = arready_register & ~rst_axi;
  assign ar_taken = axi_arvalid & axi_arready;
  assign reg_read = read_pending & ~reg_write;

  assign read_pending_next = ar_taken | (read_pending & reg_write);
  assign rvalid_next       = reg_read | (axi_rvalid & ~axi_rready);

  always_ff @(posedge clk_axi) begin
    if (rst_axi) begin
      read_pending     <= 1'b0;
      arready_register <= 1'b0;
      axi_rvalid       <= 1'b0;
    end else begin
      read_pending     <= read_pending_next;
      arready_register <= ~read_pending_next & ~rvalid_next & ~clk_domain_reset;
      axi_rvalid       <= rvalid_next;
    end
  end

  // The read data load in the cycle of reg_read, when arvalid may have fallen
  // and rvalid has not risen yet, so their gate opens on reg_read itself.
  logic read_address_open;
  logic read_data_open;
  logic read_address_clk;
  logic read_data_clk;

  assign read_address_open = axi_arvalid | rst_axi;
  assign read_data_open    = reg_read | rst_axi;

  so_clock_gate u_read_address_gate (
    .clk         (clk_axi),
    .enable      (read_address_open),
    .test_enable (scan_en),
    .gated_clk   (read_address_clk)
  );

  so_clock_gate u_read_data_gate (
    .clk         (clk_axi),
    .enable      (read_data_open),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_address_clk) begin
    if (ar_taken) begin
      reg_read_addr <= axi_araddr[11:2];
    end
  end

  always_ff @(posedge read_data_clk) begin
    if (rst_axi) begin
      read_error <= 1'b0;
    end else if (reg_read) begin
      read_error <= ~is_mapped(reg_read_addr);
    end
  end

  assign axi_rresp = read_error ? RESP_SLVERR : RESP_OKAY;

  // Unmapped addresses read 0 because every register decodes its own address
  always_ff @(posedge read_data_clk) begin
    if (reg_read) begin
      axi_rdata <= reg_read_data;
    end
  end

endmodule
