// Value change dump of the four-state run, read by the clock gate enable check.
module chain_router_xsim_dump;

  string vcd_file;

  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      vcd_file = "gates.vcd";
    end
    $dumpfile(vcd_file);
    $dumpvars(1, chain_router_xsim_tb);
    $dumpvars(0, chain_router_xsim_tb.dut);
  end

endmodule
