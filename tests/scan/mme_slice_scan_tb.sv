// ============================================================================
// mme_slice_scan_tb.sv
// Scan shift through the slice netlist's chains
// ============================================================================

`timescale 1ns / 1ps

module mme_slice_scan_tb;

  localparam real PERIOD_NS = 10.0;
  localparam int  CHAINS    = 2;

  logic              clk         = 1'b0;
  logic              scan_en     = 1'b0;
  logic              slice_reset = 1'b1;
  logic              start       = 1'b0;
  wire  [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire               done;
  int                failures;

  // ==========================================================================
  // Slice
  // ==========================================================================

  // Operand, partial and credit inputs stay idle
  mme_slice dut (
    .clk            (clk),
    .slice_reset    (slice_reset),
    .op_valid       (1'b0),
    .op_first       (1'b0),
    .op_last        (1'b0),
    .op_scale       (1'b0),
    .op_tile        (1'b0),
    .op_index       (2'b0),
    .op_act         (24'b0),
    .op_weight      (32'b0),
    .partial_valid  (1'b0),
    .partial_data   (32'b0),
    .partial_credit (),
    .row_valid      (),
    .row_data       (),
    .row_credit     (1'b0),
    .busy           (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_shift_checker #(
    .CHAINS         (CHAINS),
    .REGISTER_CHAIN (0),
    .PERIOD_NS      (PERIOD_NS)
  ) u_checker (
    .clk      (clk),
    .start    (start),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .failures (failures)
  );

  // ==========================================================================
  // Clock and sequence
  // ==========================================================================

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // The slice reset is released as the top's sequencer does, eight cycles
  // after the clock starts
  initial begin
    repeat (8) @(negedge clk);
    slice_reset = 1'b0;
    repeat (4) @(negedge clk);
    scan_en = 1'b1;
    repeat (2) @(negedge clk);
    start = 1'b1;
    wait (done === 1'b1);
    if (failures == 0) begin
      $display("SCAN BENCH PASS");
    end else begin
      $display("SCAN BENCH FAIL: %0d chains", failures);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("SCAN BENCH FAIL: time-out before the shift ended");
    $finish;
  end

endmodule
