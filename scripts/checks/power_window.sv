`timescale 1ns/1ps
module power_window;

  bac_top_tb bench ();

  // With +window_from_ns and +window_to_ns, activity is dumped from the first
  // time to the second and the run ends there.
  real   from_ns;
  real   to_ns;
  string file_name;

  initial begin
    if ($value$plusargs("window_from_ns=%f", from_ns) && $value$plusargs("window_to_ns=%f", to_ns)) begin
      if (!$value$plusargs("window_file=%s", file_name))
        file_name = "window.saif";
      #(from_ns);
      $dumpfile(file_name);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("WINDOW %0.1f %0.1f ns dumped to %s", from_ns, to_ns, file_name);
      $finish;
    end
  end

endmodule
