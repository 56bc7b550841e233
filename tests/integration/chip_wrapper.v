// ============================================================================
// chip_wrapper.v
// Chip-level shell around the engine's hard block
// ============================================================================

module chip_wrapper (
  input          clk,
  input          rst_n,
  input          act_valid,
  output         act_ready,
  input  [23:0]  act_data,
  input          weight_valid,
  output         weight_ready,
  input  [255:0] weight_data,
  input          outlier_valid,
  output         outlier_ready,
  input  [255:0] outlier_data,
  output         result_valid,
  input          result_ready,
  output [127:0] result_data,
  input          reg_clk,
  input          reg_rst_n,
  input          cfg_req,
  input          cfg_write,
  input  [15:0]  cfg_addr,
  input  [31:0]  cfg_wdata,
  output         cfg_ack,
  output [31:0]  cfg_rdata,
  input          pwr_sleep_req,
  input          pwr_rail_ok,
  output         pwr_sleep_ack,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out,
  input          reg_scan_in,
  output         reg_scan_out
);

  padang_mme u_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .act_valid     (act_valid),
    .act_ready     (act_ready),
    .act_data      (act_data),
    .weight_valid  (weight_valid),
    .weight_ready  (weight_ready),
    .weight_data   (weight_data),
    .outlier_valid (outlier_valid),
    .outlier_ready (outlier_ready),
    .outlier_data  (outlier_data),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .pwr_sleep_req (pwr_sleep_req),
    .pwr_rail_ok   (pwr_rail_ok),
    .pwr_sleep_ack (pwr_sleep_ack),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .reg_scan_in   (reg_scan_in),
    .reg_scan_out  (reg_scan_out)
  );

endmodule
