// dumps the block's ports during a bench run, for the power check's netlist activity
module power_ports;
  string path;

  initial begin
    if (!$value$plusargs("power_vcd=%s", path))
      $fatal(1, "power_ports: no +power_vcd file named");
    $dumpfile(path);
    $dumpvars(1, burgas_ddc_tb.dut);
  end
endmodule
