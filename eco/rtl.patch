--- a/rtl/padang_mme.v
+++ b/rtl/padang_mme.v
@@ -125,6 +125,7 @@
     .tiles_in_flight (tiles_in_flight),
     .ports_open      (ports_enabled),
     .result_valid    (result_valid),
+    .result_data     (result_data),
     .tile_done       (tile_done),
     .power_state     (power_state),
     .rail_ok_sync    (rail_ok_sync),
--- a/rtl/register_port.v
+++ b/rtl/register_port.v
@@ -20,6 +20,7 @@
   input  wire [1:0]  tiles_in_flight,
   input  wire        ports_open,
   input  wire        result_valid,
+  input  wire [127:0] result_data,
   input  wire        tile_done,
   input  wire [2:0]  power_state,
   input  wire        rail_ok_sync,
@@ -46,7 +47,7 @@
   localparam [15:0] ADDRESS_ERROR    = 16'h0018;
 
   localparam [7:0]  ROWS_FIELD       = PE_ROWS;
-  localparam [31:0] ID_VALUE         = {16'h504D, ROWS_FIELD, 8'h01};
+  localparam [31:0] ID_VALUE         = {16'h504D, ROWS_FIELD, 8'h02};
   localparam [11:0] DEPTH_RESET      = 12'h3FF;
   localparam [3:0]  OUTLIERS_RESET   = 4'd8;
   localparam [3:0]  OUTLIERS_MAXIMUM = 4'd8;
@@ -198,6 +199,34 @@
     end
   end
 
+  // Non-finite result flag
+  // Each BF16 lane whose exponent is all ones holds an infinity or a NaN. The
+  // flag reads the registered beat as presented, never result_ready, so it
+  // adds no logic to the handshake. A beat and a clear in the same cycle
+  // leave the flag set.
+  wire [7:0] lane_nonfinite;
+  wire       nonfinite_beat;
+  wire       nonfinite_clear;
+  reg        nonfinite_flag;
+
+  genvar lane;
+  generate
+    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
+      assign lane_nonfinite[lane] = &result_data[16*lane+14:16*lane+7];
+    end
+  endgenerate
+
+  assign nonfinite_beat  = result_valid & (|lane_nonfinite);
+  assign nonfinite_clear = write_error & captured_wdata[1];
+
+  always @(posedge clk) begin
+    if (rst) begin
+      nonfinite_flag <= 1'b0;
+    end else begin
+      nonfinite_flag <= nonfinite_beat | (nonfinite_flag & ~nonfinite_clear);
+    end
+  end
+
   // Completed tiles
   wire        tiles_clk;
   wire        tiles_enable;
@@ -237,7 +266,7 @@
                     | ({32{select_status}}   & status_value)
                     | ({32{select_tiles}}    & tiles_completed)
                     | ({32{select_power}}    & power_value)
-                    | ({32{select_error}}    & {31'd0, error_rail_lost});
+                    | ({32{select_error}}    & {30'd0, nonfinite_flag, error_rail_lost});
 
   // Read hold
   // The hold register has no reset. The reg_clk side may be sampling it when
