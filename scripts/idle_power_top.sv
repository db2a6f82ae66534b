// ----------------------------------------------------------------------------
// idle_power_top.sv    bench wrapper that dumps the workload activity
// ----------------------------------------------------------------------------

module idle_power_top;

  teak_ct_tb bench ();

  string dump_file;

  initial begin
    if (!$value$plusargs("vcd=%s", dump_file))
      dump_file = "workload.vcd";
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
  end

endmodule
