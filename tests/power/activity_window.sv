// Activity window around the chip testbench
`timescale 1ns/1ps

module activity_window;

  ludlow_tb bench ();

  string saif_file;
  real offset_us;
  real length_us;

  // Dump the steady decode window and stop at its end
  // The window opens a set time after the first DSDCLK edge, when the engine
  // decodes at full rate, output plays and stream bytes still arrive.
  // The simulator writes the SAIF file only when the run ends, so the run
  // stops with the window.
  initial begin
    if ($value$plusargs("activity=%s", saif_file)) begin
      if (!$value$plusargs("activity_offset_us=%f", offset_us))
        offset_us = 10.0;
      if (!$value$plusargs("activity_length_us=%f", length_us))
        length_us = 1000.0;
      @(posedge bench.DSDCLK);
      #(offset_us * 1000.0);
      $display("[%0.3f us] activity: window opens at %0d ps", $realtime / 1000.0, longint'($realtime * 1000.0));
      $dumpfile(saif_file);
      $dumpvars(0, bench.dut);
      #(length_us * 1000.0);
      $display("[%0.3f us] activity: window closes at %0d ps, %0d DSD samples compared, %0d errors",
               $realtime / 1000.0, longint'($realtime * 1000.0), bench.dsd_check.compared, bench.total_errors());
      $finish;
    end
  end

endmodule
