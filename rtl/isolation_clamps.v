// ============================================================================
// isolation_clamps.v
// Clamps every slice output to idle under isolation, and the scan outputs
// to 0 outside shift
// ============================================================================

module isolation_clamps (
  input  wire          iso_enable,
  input  wire          scan_en,
  input  wire [7:0]    raw_row_valid,
  input  wire [1023:0] raw_row_data,
  input  wire [7:0]    raw_partial_credit,
  input  wire [7:0]    raw_busy,
  input  wire [15:0]   raw_scan_out,
  output wire [7:0]    row_valid,
  output wire [1023:0] row_data,
  output wire [7:0]    partial_credit,
  output wire [7:0]    busy,
  output wire [15:0]   scan_out
);

  wire [15:0] clamped_scan_out;
  wire        scan_idle;

  assign scan_idle = ~scan_en;

  // One group per slice, so that each group can be placed at its slice's pins
  genvar slice;
  generate
    for (slice = 0; slice < 8; slice = slice + 1) begin : g_slice

      isolation_and #(
        .WIDTH (1)
      ) u_row_valid_clamp (
        .iso (iso_enable),
        .in  (raw_row_valid[slice]),
        .out (row_valid[slice])
      );

      isolation_and #(
        .WIDTH (128)
      ) u_row_data_clamp (
        .iso (iso_enable),
        .in  (raw_row_data[128*slice+127:128*slice]),
        .out (row_data[128*slice+127:128*slice])
      );

      isolation_and #(
        .WIDTH (1)
      ) u_partial_credit_clamp (
        .iso (iso_enable),
        .in  (raw_partial_credit[slice]),
        .out (partial_credit[slice])
      );

      isolation_and #(
        .WIDTH (1)
      ) u_busy_clamp (
        .iso (iso_enable),
        .in  (raw_busy[slice]),
        .out (busy[slice])
      );

      isolation_and #(
        .WIDTH (2)
      ) u_scan_out_clamp (
        .iso (iso_enable),
        .in  (raw_scan_out[2*slice+1:2*slice]),
        .out (clamped_scan_out[2*slice+1:2*slice])
      );

      // Outside shift the scan outputs read 0: the last flop of each slice
      // chain is a datapath flop without reset, so the port would otherwise
      // carry an unknown after reset, and a path in the functional modes
      // that no tester samples
      isolation_and #(
        .WIDTH (2)
      ) u_scan_out_gate (
        .iso (scan_idle),
        .in  (clamped_scan_out[2*slice+1:2*slice]),
        .out (scan_out[2*slice+1:2*slice])
      );

    end
  endgenerate

endmodule
