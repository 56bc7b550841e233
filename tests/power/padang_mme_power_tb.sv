`timescale 1ns/1ps
// ============================================================================
// padang_mme_power_tb.sv
// Testbench wrapper that dumps a window of activity
// ============================================================================

module padang_mme_power_tb;

  padang_mme_tb bench ();

  // ==========================================================================
  // Activity dump
  // ==========================================================================
  // The run stops at the end of the window, before the bench's verdict, so
  // the dump holds the window alone. The verdict comes from a run without it.
  real   dump_from_ns;
  real   dump_to_ns;
  string dump_file;

  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", dump_from_ns) || !$value$plusargs("dump_to_ns=%f", dump_to_ns)) begin
        $display("POWER FAIL dump_file given without dump_from_ns and dump_to_ns");
        $finish;
      end
      if (dump_to_ns <= dump_from_ns) begin
        $display("POWER FAIL empty window %0.3f to %0.3f ns", dump_from_ns, dump_to_ns);
        $finish;
      end

      #(dump_from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      $display("POWER dump_from_ns %0.3f", $realtime);

      #(dump_to_ns - dump_from_ns);
      $display("POWER dump_to_ns %0.3f", $realtime);
      $dumpflush;
      $finish;
    end
  end

endmodule
