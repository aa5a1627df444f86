// Runs the testbench's workload and dumps the design from a given time on,
// for the power of its busy and idle windows
`timescale 1ns/1ps

module power_window;

  thermal_ctx_tb bench ();

  initial begin
    real from_ns;
    string file;
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_file=%s", file))
      $fatal(1, "power_window needs +dump_from_ns= and +dump_file=");
    #(from_ns);
    $dumpfile(file);
    $dumpvars(0, bench.dut);
  end

endmodule
