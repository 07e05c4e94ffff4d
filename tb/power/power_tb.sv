`timescale 1ns/1ps

// The trace always starts at time zero and the run stops at +stop_ns, so that two runs give the
// activity of a window by difference.
module power_tb;

  brx_tb bench ();

  real stop_ns;
  string saif_file;

  initial begin
    if ($value$plusargs("saif=%s", saif_file)) begin
      $dumpfile(saif_file);
      $dumpvars(0, bench.dut);
    end
  end

  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("POWER stop_ns %0.3f taken %0d done %0d errors %0d", $realtime, bench.taken_count, bench.done_count,
               bench.error_count);
      $finish;
    end
  end

endmodule
