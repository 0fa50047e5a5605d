// -----------------------------------------------------------------------------
// so_power_x_tb.sv
// Power-cycle run with the switched domain's outputs unknown
// -----------------------------------------------------------------------------

module so_power_x_tb;

  timeunit      1ns;
  timeprecision 1ps;

  antshrike_so_tb tb ();

  // ===========================================================================
  // Forced window
  // ===========================================================================

  // While VDD_SO may be absent (pwr_req and pwr_ack high), every output of
  // u_core is forced unknown, from ten cycles into the window until pwr_req
  // falls, which is when the supply is back. The power run pulses rst_n inside
  // its second window.
  int    windows;
  string dump_file;

  // The forces act on every output of u_core in RTL. A flat netlist has no
  // u_core ports, so there they act on the switched input of every clamp cell.
  // Both lists are written at run time, from so_core's ports or the netlist.
`ifdef SO_NETLIST
  `include "clamp_forces.svh"
`else
  `include "core_forces.svh"
`endif

  // The always-on block is dumped only inside the windows; a flat netlist
  // is dumped whole and its always-on cells are picked out by name
  initial begin
    windows = 0;
    if (!$value$plusargs("dump=%s", dump_file))
      dump_file = "so_power_x.vcd";
    forever begin
      wait (tb.pwr_req === 1'b1 && tb.pwr_ack === 1'b1);
      repeat (10) @(posedge tb.clk);
      if (tb.pwr_req === 1'b1) begin
        force_outputs();
        if (windows == 0) begin
          $dumpfile(dump_file);
`ifdef SO_NETLIST
          $dumpvars(0, tb.dut);
`else
          $dumpvars(0, tb.dut.u_ao);
`endif
        end else begin
          $dumpon;
        end
        windows++;
        $display("power_x: window %0d forced at %0t", windows, $realtime);
        wait (tb.pwr_req !== 1'b1);
        $dumpoff;
        release_outputs();
        $display("power_x: window %0d released at %0t", windows, $realtime);
      end
      wait (tb.pwr_ack === 1'b0);
    end
  end

  final
    $display("power_x: %0d forced windows", windows);

endmodule
