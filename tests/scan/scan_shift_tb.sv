// -----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shifts test patterns through every scan chain
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS      = 24;
  localparam real   HALF_PERIOD = 5.0;
  localparam int    MAX_ERRORS  = 5;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic         clk;
  logic         clk_axi;
  logic         rst_n;
  logic         rst_axi_n;

  logic         emit_valid;
  logic         emit_ready;
  logic [255:0] emit_data;
  logic [3:0]   emit_dwords;
  logic [6:0]   emit_tag;
  logic [1:0]   emit_stream;
  logic         emit_last;
  logic [7:0]   emit_vertices;

  logic         cmp_valid;
  logic         cmp_ready;
  logic [6:0]   cmp_tag;
  logic [6:0]   cmp_count;
  logic [6:0]   cmp_data_count;
  logic         cmp_tag_free;
  logic         cmp_line_free;

  logic         l2_req_valid;
  logic [47:6]  l2_req_addr;
  logic [511:0] l2_req_data;
  logic [63:0]  l2_req_be;
  logic         l2_credit;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  logic         pwr_req;
  logic         pwr_ack;
  logic         scan_en;
  logic         test_mode;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;
  logic         mbist_en;
  logic         mbist_done;
  logic         mbist_fail;

  antshrike_so dut (.*);

  // ===========================================================================
  // Chains
  // ===========================================================================

  // One word a chain from the netlist trace: length times two plus the parity
  // of the inversions between scan_in and scan_out.
  logic [15:0]  chain_word [CHAINS];
  int           length     [CHAINS];
  bit           inverted   [CHAINS];
  int           longest;

  // Pattern: 0011 repeated over the longest chain, then a single one walking
  // through zeros. Plain alternation would not show a chain one flop longer
  // or shorter with one inversion more or less; the walking one shows its
  // exact length.
  function automatic bit pattern(int position);
    if (position < longest) begin
      return position % 4 >= 2;
    end
    return position == longest;
  endfunction

  // ===========================================================================
  // Shift
  // ===========================================================================

  int errors [CHAINS];
  int checked[CHAINS];

  initial begin
    string chain_file;
    int    cycles;
    int    position;
    logic  expected;
    int    failed;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "scan: no +chains=FILE");
    end
    $readmemh(chain_file, chain_word);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain]   = chain_word[chain] >> 1;
      inverted[chain] = chain_word[chain][0];
      if (length[chain] > longest) longest = length[chain];
      errors[chain]  = 0;
      checked[chain] = 0;
    end

    // Both clocks run at the shift rate in phase; functional inputs rest.
    {emit_valid, emit_data, emit_dwords, emit_tag, emit_stream, emit_last, emit_vertices} = '0;
    {cmp_valid, cmp_tag, cmp_count, cmp_data_count, l2_credit} = '0;
    {axi_awvalid, axi_awaddr, axi_wvalid, axi_wdata, axi_wstrb, axi_bready} = '0;
    {axi_arvalid, axi_araddr, axi_rready} = '0;
    {pwr_req, mbist_en} = '0;
    rst_n     = 1'b1;
    rst_axi_n = 1'b1;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;
    clk       = 1'b0;
    clk_axi   = 1'b0;

    // Input n goes in before rising edge n + 1; after edge n the last flop of a
    // chain of length L holds input n - L.
    cycles = 2 * longest + 1;
    for (int cycle = 0; cycle <= cycles + longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = cycle - length[chain];
        if (length[chain] > 0 && position >= 0 && position < cycles) begin
          expected = pattern(position) ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < MAX_ERRORS) begin
              $display("scan: chain %0d after %0d shifts: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = cycle < cycles ? pattern(cycle) : 1'b0;
      end
      #(HALF_PERIOD) {clk, clk_axi} = 2'b11;
      #(HALF_PERIOD) {clk, clk_axi} = 2'b00;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %2d  %3d flops  %s  %4d bits checked  %0d wrong", chain, length[chain],
               inverted[chain] ? "inverting" : "true     ", checked[chain], errors[chain]);
      if (length[chain] == 0 || errors[chain] > 0 || checked[chain] != cycles) failed++;
    end
    if (failed > 0) begin
      $error("scan: shift FAIL on %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan: shift PASS on %0d chains, longest %0d flops", CHAINS, longest);
    end
    $finish;
  end

endmodule
