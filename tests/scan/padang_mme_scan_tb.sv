// ============================================================================
// padang_mme_scan_tb.sv
// Scan shift through the engine netlist's chains
// ============================================================================

`timescale 1ns / 1ps

module padang_mme_scan_tb;

  localparam real PERIOD_NS           = 10.0;
  localparam int  CORE_CHAINS         = 16;
  localparam int  CHAINS              = CORE_CHAINS + 1;
  localparam int  POWER_UP_EDGE_LIMIT = 400;

  logic              clk         = 1'b0;
  logic              rst_n       = 1'b0;
  logic              reg_rst_n   = 1'b0;
  logic              rail_ok     = 1'b1;
  logic              scan_en     = 1'b0;
  logic              start       = 1'b0;
  logic              shifting    = 1'b0;
  logic              power_fault = 1'b0;
  wire               sleep_ack;
  wire  [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire               done;
  int                failures;

  // ==========================================================================
  // Engine
  // ==========================================================================

  // Both clocks run at the shift rate, in phase. Data ports and the register
  // port stay idle.
  padang_mme dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .act_valid     (1'b0),
    .act_ready     (),
    .act_data      (24'b0),
    .weight_valid  (1'b0),
    .weight_ready  (),
    .weight_data   (256'b0),
    .outlier_valid (1'b0),
    .outlier_ready (),
    .outlier_data  (256'b0),
    .result_valid  (),
    .result_ready  (1'b0),
    .result_data   (),
    .reg_clk       (clk),
    .reg_rst_n     (reg_rst_n),
    .cfg_req       (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (16'b0),
    .cfg_wdata     (32'b0),
    .cfg_ack       (),
    .cfg_rdata     (),
    .pwr_sleep_req (1'b0),
    .pwr_rail_ok   (rail_ok),
    .pwr_sleep_ack (sleep_ack),
    .scan_en       (scan_en),
    .scan_in       (scan_in[CORE_CHAINS-1:0]),
    .scan_out      (scan_out[CORE_CHAINS-1:0]),
    .reg_scan_in   (scan_in[CHAINS-1]),
    .reg_scan_out  (scan_out[CHAINS-1])
  );

  scan_shift_checker #(
    .CHAINS         (CHAINS),
    .REGISTER_CHAIN (1),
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
  // Clock and power-up
  // ==========================================================================

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // The slices must be powered and out of isolation, or every core chain
  // reads 0 through its scan_out clamp. pwr_sleep_ack falls in the second
  // cycle of ON. scan_en then opens every clock gate through its test enable,
  // the slice gates included, whatever their enables.
  initial begin
    int edges;

    if ($test$plusargs("rail_down")) begin
      rail_ok = 1'b0;
    end
    repeat (32) @(negedge clk);
    if (sleep_ack !== 1'b1) begin
      $display("FAIL power-up: pwr_sleep_ack is %b during rst_n", sleep_ack);
      power_fault = 1'b1;
    end
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    edges = 0;
    while (sleep_ack !== 1'b0 && edges < POWER_UP_EDGE_LIMIT) begin
      @(negedge clk);
      edges++;
    end
    if (sleep_ack !== 1'b0) begin
      $display("FAIL power-up: pwr_sleep_ack still %b %0d cycles after rst_n rose, so the slices stay isolated",
               sleep_ack, POWER_UP_EDGE_LIMIT);
      power_fault = 1'b1;
    end else begin
      $display("NOTE power-up: pwr_sleep_ack fell %0d cycles after rst_n rose", edges);
    end

    scan_en = 1'b1;
    repeat (2) @(negedge clk);
    shifting = 1'b1;
    start    = 1'b1;
    wait (done === 1'b1);
    shifting = 1'b0;
    if (failures == 0 && !power_fault) begin
      $display("SCAN BENCH PASS");
    end else begin
      $display("SCAN BENCH FAIL: %0d chains", failures);
    end
    $finish;
  end

  // Isolation back on mid-shift would clamp the core chains
  always @(posedge clk) begin
    if (shifting && sleep_ack !== 1'b0) begin
      $display("FAIL power: pwr_sleep_ack is %b during the shift at %0t", sleep_ack, $time);
      shifting    = 1'b0;
      power_fault = 1'b1;
    end
  end

  initial begin
    #2ms;
    $display("SCAN BENCH FAIL: time-out before the shift ended");
    $finish;
  end

endmodule
