// Runs the project's testbench on a netlist and dumps the netlist's nets over one window of time.
`timescale 1ns / 1ps

module power_window_tb;

  ptw_tb bench ();

  real start_ns;
  real end_ns;
  string file;

  initial begin
    if ($value$plusargs("window_start_ns=%f", start_ns) && $value$plusargs("window_end_ns=%f", end_ns) &&
        $value$plusargs("vcd=%s", file)) begin
      #(start_ns);
      $dumpfile(file);
      $dumpvars(1, bench.dut);
      #(end_ns - start_ns);
      $dumpflush;
      $display("power_window: dumped %0.1f to %0.1f ns", start_ns, end_ns);
      $finish;
    end
  end

endmodule
