// The cluster bench's workload run, ended at the close of one activity window, with an optional trace of the stall.
module power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  epc_tb bench ();

  real window_end_ns;
  real dump_from_ns;
  real dump_to_ns;
  string dump_file;

  initial begin
    if ($value$plusargs("window_end_ns=%f", window_end_ns)) begin
      #(window_end_ns);
      $finish;
    end
  end

  // TRACE OF THE STALL
  // The clock, the hold pin, the outputs and every net of the top and of
  // one tile, enough to count edges from the hold to the gated clocks.
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file) && $value$plusargs("dump_from_ns=%f", dump_from_ns)
        && $value$plusargs("dump_to_ns=%f", dump_to_ns)) begin
      $dumpfile(dump_file);
      #(dump_from_ns);
      $dumpvars(1, bench.dut);
      $dumpvars(1, bench.dut.\g_tile[0].u_tile );
      #(dump_to_ns - dump_from_ns);
      $dumpoff;
      $finish;
    end
  end

endmodule
