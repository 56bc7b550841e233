--- a/tb/padang_mme_tb.sv
+++ b/tb/padang_mme_tb.sv
@@ -30,7 +30,7 @@
   localparam logic [15:0] ADDR_POWER    = 16'h0014;
   localparam logic [15:0] ADDR_ERROR    = 16'h0018;
 
-  localparam logic [31:0] ID_VALUE      = 32'h504D_0001 | (ROWS << 8);
+  localparam logic [31:0] ID_VALUE      = 32'h504D_0002 | (ROWS << 8);
   localparam logic [31:0] DEPTH_RESET   = 32'h0000_03FF;
   localparam logic [31:0] OUTLIER_RESET = 32'h0000_0008;
 
@@ -43,6 +43,15 @@
   // STATUS in ON with nothing in flight: operand ports open
   localparam logic [31:0] STATUS_IDLE   = 32'h0000_0004;
 
+  // ERROR: rail lost, non-finite result
+  localparam logic [31:0] ERROR_RAIL_LOST = 32'h0000_0001;
+  localparam logic [31:0] ERROR_NONFINITE = 32'h0000_0002;
+
+  // POWER[2:0] during a power-up and a drain
+  localparam logic [2:0]  STATE_CLOCK_ON  = 3'd1;
+  localparam logic [2:0]  STATE_RESET_OFF = 3'd2;
+  localparam logic [2:0]  STATE_DRAIN     = 3'd4;
+
   // Rising clk edges from the release of rst_n until pwr_sleep_ack falls and the operand ports open
   localparam int POWER_UP_ACK_EDGES     = 37;
   localparam int POWER_UP_READY_EDGES   = 37;
@@ -143,6 +152,8 @@
   int tile_depth      [MAX_TILES];
   int tile_outliers   [MAX_TILES];
   int tile_beat_start [MAX_TILES + 1];
+  int tile_outlier_start [MAX_TILES + 1];
+  bit case_nonfinite;
 
   // ==========================================================================
   // Source, sink and monitor controls
@@ -204,6 +215,35 @@
   int     reg_rst_low_samples = 0;
   bit     reg_outputs_judged  = 1'b0;
 
+  // Register access followed from the pins
+  bit          request_registered = 1'b0;
+  bit          access_pending     = 1'b0;
+  bit          access_exact       = 1'b0;
+  bit          access_write       = 1'b0;
+  logic [15:0] access_address     = '0;
+  logic [31:0] access_data        = '0;
+  int          access_edges       = 0;
+  int          access_count       = 0;
+  realtime     access_time        = -1.0;
+  longint      access_cycle       = -1;
+  bit          access_flag        = 1'b0;
+  bit          access_flag_known  = 1'b0;
+  realtime     clk_rise_time      = -1.0;
+  int          core_reset_age     = 0;
+  int          register_reset_age = 0;
+
+  // ERROR[1] model, the row on offer and a take placed against an access
+  bit          nonfinite_flag     = 1'b0;
+  bit          nonfinite_known    = 1'b1;
+  int          offered_row        = -1;
+  longint      offered_since      = -1;
+  int          taken_offer_cycles = 0;
+  longint      ack_high_cycle     = -1;
+  bit          release_armed      = 1'b0;
+  int          release_row        = -1;
+  int          release_edges      = 0;
+  longint      release_cycle      = -1;
+
   // Power-up latency
   bit     power_up_timed      = 1'b0;
   int     power_up_edges      = 0;
@@ -288,6 +328,56 @@
   end
 
   // ==========================================================================
+  // Non-finite lanes and register access timing
+  // ==========================================================================
+  function automatic logic [7:0] nonfinite_lanes(input logic [127:0] row);
+    logic [7:0] lanes;
+    for (int lane = 0; lane < SLICES; lane++) begin
+      lanes[lane] = &row[16 * lane + 7 +: 8];
+    end
+    return lanes;
+  endfunction
+
+  // An access is performed in the clk cycle that ends at the third rising edge of clk after the reg_clk edge
+  // that registers cfg_req. The bench follows every request from the pins to know that cycle. A request near
+  // either reset, or registered at the instant of a clk edge, is marked inexact and its cycle is not judged.
+  always @(posedge reg_clk) begin
+    if (!reg_rst_n) begin
+      register_reset_age = 0;
+    end else if (register_reset_age < 1000) begin
+      register_reset_age++;
+    end
+    if (reg_rst_n && cfg_req && !request_registered) begin
+      access_pending = 1'b1;
+      access_exact   = register_reset_age >= 4 && core_reset_age >= 4 && clk_rise_time != $realtime;
+      access_write   = cfg_write;
+      access_address = cfg_addr;
+      access_data    = cfg_wdata;
+      access_edges   = 0;
+      access_time    = $realtime;
+      access_count++;
+    end
+    request_registered = reg_rst_n && cfg_req;
+  end
+
+  always @(posedge clk) begin
+    clk_rise_time = $realtime;
+    if (!rst_n) begin
+      core_reset_age = 0;
+    end else if (core_reset_age < 1000) begin
+      core_reset_age++;
+    end
+    if (access_pending && access_time == $realtime) begin
+      access_exact = 1'b0;
+    end else begin
+      access_edges++;
+    end
+    if (access_pending && core_reset_age < 4) begin
+      access_exact = 1'b0;
+    end
+  end
+
+  // ==========================================================================
   // Vector loading
   // ==========================================================================
   function automatic bit file_exists(input string path);
@@ -338,9 +428,10 @@
     outlier_sum     = 0;
     data_beat_total = 0;
     for (int tile = 0; tile < tile_total; tile++) begin
-      tile_depth[tile]      = int'(tile_word[tile][11:0]) + 1;
-      tile_outliers[tile]   = int'(tile_word[tile][15:12]);
-      tile_beat_start[tile] = act_sum;
+      tile_depth[tile]         = int'(tile_word[tile][11:0]) + 1;
+      tile_outliers[tile]      = int'(tile_word[tile][15:12]);
+      tile_beat_start[tile]    = act_sum;
+      tile_outlier_start[tile] = outlier_sum;
       if (tile_word[tile][31:16] != 0 || tile_outliers[tile] > 8) begin
         fatal($sformatf("case %s tile %0d has a bad descriptor %08h", name, tile, tile_word[tile]));
       end
@@ -350,14 +441,24 @@
         outlier_sum += OUTLIER_BEATS_PER_TILE;
       end
     end
-    tile_beat_start[tile_total] = act_sum;
+    tile_beat_start[tile_total]    = act_sum;
+    tile_outlier_start[tile_total] = outlier_sum;
 
     if (act_sum != beat_total || outlier_sum != outlier_total || row_total != tile_total * ROWS_PER_TILE) begin
       fatal($sformatf("case %s counts disagree with its tiles: beats %0d/%0d, outlier beats %0d/%0d, rows %0d/%0d",
                       name, beat_total, act_sum, outlier_total, outlier_sum, row_total, tile_total * ROWS_PER_TILE));
     end
-    note($sformatf("case %s: %0d tiles, %0d operand beats, %0d outlier beats, %0d rows",
-                   name, tile_total, beat_total, outlier_total, row_total));
+    // ERROR[1] after the whole case
+    case_nonfinite = 1'b0;
+    for (int row = 0; row < row_total; row++) begin
+      if (nonfinite_lanes(result_row[row]) != 0) begin
+        case_nonfinite = 1'b1;
+      end
+    end
+
+    note($sformatf("case %s: %0d tiles, %0d operand beats, %0d outlier beats, %0d rows, %s",
+                   name, tile_total, beat_total, outlier_total, row_total,
+                   case_nonfinite ? "some results non-finite" : "every result finite"));
   endtask
 
   // ==========================================================================
@@ -371,6 +472,9 @@
     bit outlier_free;
     int tiles_done;
     string closed_by;
+    logic [127:0] offered_data;
+    bit offered_nonfinite;
+    bit clear_now;
 
     if (cycle >= watchdog_limit) begin
       fatal($sformatf("watchdog: test %s still running after %0d cycles (beats %0d/%0d, outlier beats %0d/%0d, rows %0d/%0d)",
@@ -386,6 +490,7 @@
                         rows_taken, rows_taken / ROWS_PER_TILE, (rows_taken % ROWS_PER_TILE) / SLICES,
                         rows_taken % SLICES, result_row[rows_taken], result_data_seen));
       end
+      taken_offer_cycles = int'(cycle - offered_since);
       rows_taken++;
     end
     tiles_done = rows_taken / ROWS_PER_TILE;
@@ -400,6 +505,50 @@
       end
     end
 
+    // Row on offer
+    if (rst_n && result_valid) begin
+      if (offered_row != rows_taken) begin
+        offered_row   = rows_taken;
+        offered_since = cycle;
+      end
+    end else begin
+      offered_row = -1;
+    end
+    if (pwr_sleep_ack) begin
+      ack_high_cycle = cycle;
+    end
+
+    // Held row taken at a set cycle of the pending ERROR access
+    if (release_armed && access_pending && access_exact && access_address == ADDR_ERROR &&
+        access_edges == release_edges) begin
+      if (result_valid && rows_taken == release_row) begin
+        result_hold_at_row = release_row + 1;
+        release_cycle      = cycle;
+      end
+      release_armed = 1'b0;
+    end
+
+    // ERROR[1] in this cycle, then after the coming edge. The row on offer is the case's expected row.
+    offered_data      = (rows_taken < row_total) ? result_row[rows_taken] : result_data;
+    offered_nonfinite = rst_n && result_valid && nonfinite_lanes(offered_data) != 0;
+    clear_now         = 1'b0;
+    if (access_pending && access_edges == 2) begin
+      access_pending    = 1'b0;
+      access_cycle      = cycle;
+      access_flag       = nonfinite_flag;
+      access_flag_known = nonfinite_known;
+      if (access_write && access_address == ADDR_ERROR && access_data[1]) begin
+        clear_now       = 1'b1;
+        nonfinite_known = access_exact;
+      end
+    end
+    if (!rst_n) begin
+      nonfinite_flag  = 1'b0;
+      nonfinite_known = 1'b1;
+    end else begin
+      nonfinite_flag = offered_nonfinite || (nonfinite_flag && !clear_now);
+    end
+
     // Operand beats taken at the last rising edge
     if (act_taken_pending) begin
       if (act_next == tile_beat_start[act_tiles] && act_tiles < tile_total) begin
@@ -647,12 +796,21 @@
   task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
     string what;
+    int    count;
     what = $sformatf("%s %04h", write ? "write" : "read", address);
     reg_lock();
+    count = access_count;
     reg_raise(write, address, data);
     reg_step();
     wait_cfg_ack(1'b1, 200, what);
     read_data = cfg_rdata;
+
+    // ERROR[1] against the flag model in the cycle of the access
+    if (!write && address == ADDR_ERROR && access_count == count + 1 && !access_pending && access_exact &&
+        access_flag_known && read_data[1] !== access_flag) begin
+      error($sformatf("ERROR[1] read %b in cycle %0d, the flag model gives %b", read_data[1], access_cycle,
+                      access_flag));
+    end
     cfg_req   = 1'b0;
     reg_step();
     wait_cfg_ack(1'b0, 200, what);
@@ -676,6 +834,10 @@
     end
   endtask
 
+  function automatic logic [31:0] error_expected(input bit rail_lost);
+    return {30'd0, nonfinite_flag, rail_lost};
+  endfunction
+
   task automatic reg_expect_masked(input logic [15:0] address, input logic [31:0] mask,
                                    input logic [31:0] expected, input string name);
     logic [31:0] data;
@@ -840,7 +1002,7 @@
     end
     reg_expect(ADDR_TILES, 32'(expected_tiles), "TILES");
     reg_expect_masked(ADDR_STATUS, 32'h0000_000B, 32'h0, "STATUS (nothing in flight)");
-    reg_expect(ADDR_ERROR, 32'h0, "ERROR");
+    reg_expect(ADDR_ERROR, {30'd0, case_nonfinite, 1'b0}, "ERROR");
   endtask
 
   // Each tile after the first is offered with only the tile before in flight, and its first scale beats come
@@ -1347,7 +1509,7 @@
 
     pwr_rail_ok = 1'b0;
     clock_cycles(60);
-    reg_expect(ADDR_ERROR, 32'h0, "ERROR after the rail dropped in sleep");
+    reg_expect(ADDR_ERROR, error_expected(1'b0), "ERROR after the rail dropped in sleep");
     reg_expect(ADDR_POWER, POWER_SLEEP_RAIL_DN, "POWER asleep with the rail down");
     clock_cycles(100);
     pwr_rail_ok = 1'b1;
@@ -1360,7 +1522,7 @@
     pwr_sleep_req = 1'b0;
     wait_power_up(400);
     tile_start_forbidden = 1'b0;
-    reg_expect(ADDR_ERROR, 32'h0, "ERROR after wake");
+    reg_expect(ADDR_ERROR, error_expected(1'b0), "ERROR after wake");
     wait_rows(row_total, 4 * beat_total + 3 * outlier_total);
     settle_and_close(tile_total);
   endtask
@@ -1387,12 +1549,12 @@
     if (beat_limit == 0) begin
       error("the register port did not take the first tile's descriptor with the rail down");
     end
-    reg_expect(ADDR_ERROR, 32'h0, "ERROR at a cold start with the rail down");
+    reg_expect(ADDR_ERROR, error_expected(1'b0), "ERROR at a cold start with the rail down");
     reg_expect(ADDR_POWER, POWER_OFF_RAIL_DN, "POWER at a cold start with the rail down");
 
     pwr_rail_ok = 1'b1;
     wait_power_up(400);
-    reg_expect(ADDR_ERROR, 32'h0, "ERROR after power-up");
+    reg_expect(ADDR_ERROR, error_expected(1'b0), "ERROR after power-up");
 
     wait_beats(tile_beat_start[1] + SCALE_BEATS + tile_depth[1] / 2, 3000);
     note($sformatf("rail lost at beat %0d, result_valid %b, result_ready low", act_next, result_valid));
@@ -1403,21 +1565,21 @@
     ports_must_close  = 1'b1;
     clock_cycles(20);
     result_hold_low   = 1'b0;
-    reg_expect(ADDR_ERROR, 32'h1, "ERROR after a rail loss");
+    reg_expect(ADDR_ERROR, error_expected(1'b1), "ERROR after a rail loss");
     reg_expect(ADDR_POWER, POWER_OFF_RAIL_DN, "POWER after a rail loss");
     clock_cycles(200);
 
     pwr_rail_ok = 1'b1;
     wait_power_up(400);
     clock_cycles(100);
-    reg_expect(ADDR_ERROR, 32'h1, "ERROR after the rail returned");
+    reg_expect(ADDR_ERROR, error_expected(1'b1), "ERROR after the rail returned");
 
     // The sources restart at a tile boundary before the ports may open again
     note("case again from its first tile");
     restart_sources();
     ports_must_close  = 1'b0;
     reg_write(ADDR_ERROR, 32'h1);
-    reg_expect(ADDR_ERROR, 32'h0, "ERROR after writing 1");
+    reg_expect(ADDR_ERROR, error_expected(1'b0), "ERROR after writing 1");
     result_hold_check = 1'b1;
     fork
       feed_tiles(0, tile_total - 1);
@@ -1462,6 +1624,437 @@
   endtask
 
   // ==========================================================================
+  // Non-finite results
+  // ==========================================================================
+  // Case nonfinite: tile 0 finite, tile 1 infinite and NaN scales, tile 2 infinite and NaN outlier pairs with
+  // each lane alone in a row, tile 3 one NaN in its last row, tile 4 finite. The finite tiles' first rows hold
+  // exponent 0x7F in every lane, one bit short of non-finite.
+  localparam int FINITE_TILE   = 0;
+  localparam int SCALE_TILE    = 1;
+  localparam int OUTLIER_TILE  = 2;
+  localparam int LAST_NAN_TILE = 3;
+  localparam int LATE_TILE     = 4;
+
+  task automatic check_nonfinite_plan();
+    string      problem;
+    logic [7:0] lanes;
+    bit         alone [SLICES];
+    int         scale_row;
+    int         outlier_row;
+
+    problem = "";
+    alone   = '{default: 1'b0};
+    if (tile_total != 5) begin
+      problem = {problem, " five tiles;"};
+    end
+    for (int row = 0; row < row_total; row++) begin
+      lanes = nonfinite_lanes(result_row[row]);
+      if ((row / ROWS_PER_TILE == FINITE_TILE || row / ROWS_PER_TILE == LATE_TILE) && lanes != 0) begin
+        problem = {problem, $sformatf(" row %0d of a finite tile is non-finite;", row)};
+      end
+      if (row / ROWS_PER_TILE == LAST_NAN_TILE && (lanes != 0) != (row % ROWS_PER_TILE == ROWS_PER_TILE - 1)) begin
+        problem = {problem, $sformatf(" row %0d breaks the single NaN in the last row of tile 3;", row)};
+      end
+      if (row / ROWS_PER_TILE == OUTLIER_TILE) begin
+        for (int lane = 0; lane < SLICES; lane++) begin
+          if (lanes == 8'(1 << lane)) begin
+            alone[lane] = 1'b1;
+          end
+        end
+      end
+    end
+    foreach (alone[lane]) begin
+      if (!alone[lane]) begin
+        problem = {problem, $sformatf(" no row of tile 2 with lane %0d alone non-finite;", lane)};
+      end
+    end
+
+    // Exponent 0x7F in every lane of the finite tiles' first rows
+    for (int lane = 0; lane < SLICES; lane++) begin
+      if (result_row[FINITE_TILE * ROWS_PER_TILE][16 * lane + 7 +: 8] != 8'h7F ||
+          result_row[LATE_TILE * ROWS_PER_TILE][16 * lane + 7 +: 8] != 8'h7F) begin
+        problem = {problem, $sformatf(" lane %0d of a finite tile's first row is not in [1, 2);", lane)};
+      end
+    end
+
+    // Rows 0 and 1 of the scale tile, rows 1 to 5 of the outlier tile
+    scale_row   = SCALE_TILE * ROWS_PER_TILE;
+    outlier_row = OUTLIER_TILE * ROWS_PER_TILE;
+    if (nonfinite_lanes(result_row[scale_row]) == 0 || nonfinite_lanes(result_row[scale_row + 1]) != 0 ||
+        nonfinite_lanes(result_row[outlier_row + 1]) == 0 || nonfinite_lanes(result_row[outlier_row + 2]) != 0 ||
+        nonfinite_lanes(result_row[outlier_row + 3]) == 0 || nonfinite_lanes(result_row[outlier_row + 4]) != 0 ||
+        nonfinite_lanes(result_row[outlier_row + 5]) == 0) begin
+      problem = {problem, " rows around the placed clears;"};
+    end
+    if (problem != "") begin
+      fatal({"case nonfinite lacks what the run needs:", problem});
+    end
+  endtask
+
+  task automatic feed_tile(input int tile);
+    outlier_limit = tile_outlier_start[tile + 1];
+    feed_tiles(tile, tile);
+  endtask
+
+  // The engine is between tiles. The sources go on from the start of the given tile.
+  task automatic restart_sources_at(input int tile);
+    restart_sources();
+    act_next     = tile_beat_start[tile];
+    weight_next  = tile_beat_start[tile];
+    outlier_next = tile_outlier_start[tile];
+    rows_taken   = tile * ROWS_PER_TILE;
+    act_tiles    = tile;
+    weight_tiles = tile;
+    beat_limit   = tile_beat_start[tile];
+  endtask
+
+  task automatic hold_row(input int row);
+    int waited;
+    waited = 0;
+    result_hold_at_row = row;
+    while (!(rows_taken == row && result_valid)) begin
+      if (waited >= 4000) begin
+        fatal($sformatf("row %0d not on offer after %0d cycles (%0d rows taken)", row, waited, rows_taken));
+      end
+      @(negedge clk);
+      waited++;
+    end
+  endtask
+
+  task automatic expect_error(input logic [31:0] expected, input string what);
+    reg_expect(ADDR_ERROR, expected, what);
+  endtask
+
+  // Each row held while ERROR is read, cleared and read again
+  task automatic step_rows(input int first, input int last, inout bit flag);
+    logic [7:0] lanes;
+    for (int row = first; row <= last; row++) begin
+      hold_row(row);
+      clock_cycles(4);
+      lanes = nonfinite_lanes(result_row[row]);
+      flag  = flag || lanes != 0;
+      expect_error({30'd0, flag, 1'b0}, $sformatf("ERROR with row %0d on offer (non-finite lanes %02h)", row, lanes));
+      reg_write(ADDR_ERROR, ERROR_NONFINITE);
+      flag = lanes != 0;
+      expect_error({30'd0, flag, 1'b0}, $sformatf("ERROR after a clear with row %0d held (non-finite lanes %02h)",
+                                                  row, lanes));
+    end
+  endtask
+
+  // An ERROR access with the held row taken at the edge that ends the cycle offset from the access's own. An
+  // access whose cycle is not exact is repeated.
+  task automatic access_with_take(input bit write, input int row, input int offset, output logic [31:0] read_data);
+    bit placed;
+    placed = 1'b0;
+    for (int attempt = 0; attempt < 3 && !placed; attempt++) begin
+      release_row   = row;
+      release_edges = 2 + offset;
+      release_cycle = -1;
+      release_armed = 1'b1;
+      reg_access(write, ADDR_ERROR, write ? ERROR_NONFINITE : 32'h0, read_data);
+      release_armed = 1'b0;
+      placed        = release_cycle >= 0 && release_cycle == access_cycle + offset;
+    end
+    if (!placed) begin
+      error($sformatf("row %0d could not be taken %0d cycles from an ERROR access", row, offset));
+    end
+  endtask
+
+  // Asleep with the rail down, pwr_rail_ok rises and pwr_sleep_req falls together, and one access is performed
+  // after the settle count. CLOCK_ON and RESET_OFF are the sixteen cycles before the first cycle of ON, which
+  // is the last cycle of pwr_sleep_ack high.
+  task automatic wake_with_access(input bit write, input logic [15:0] address, input logic [31:0] data,
+                                  output logic [31:0] read_data);
+    @(negedge clk);
+    pwr_rail_ok   = 1'b1;
+    pwr_sleep_req = 1'b0;
+    clock_cycles(16);
+    reg_access(write, address, data, read_data);
+    wait_power_up(400);
+    if (!access_exact || access_cycle < ack_high_cycle - 16 || access_cycle >= ack_high_cycle) begin
+      error($sformatf("%s %04h in cycle %0d is not within the power-up, which ends in cycle %0d",
+                      write ? "write" : "read", address, access_cycle, ack_high_cycle));
+    end
+  endtask
+
+  task automatic rail_loss();
+    @(negedge clk);
+    pwr_rail_ok       = 1'b0;
+    result_hold_check = 1'b0;
+    clock_cycles(4);
+    ports_must_close  = 1'b1;
+    clock_cycles(20);
+    result_hold_at_row = -1;
+    reg_expect(ADDR_POWER, POWER_OFF_RAIL_DN, "POWER after a rail loss");
+  endtask
+
+  task automatic run_nonfinite();
+    logic [31:0] data;
+    bit          flag;
+    int          checks;
+    int          scale_row;
+    int          outlier_row;
+    int          last_row;
+
+    load_case("nonfinite");
+    check_nonfinite_plan();
+    scale_row   = SCALE_TILE * ROWS_PER_TILE;
+    outlier_row = OUTLIER_TILE * ROWS_PER_TILE;
+    last_row    = (LAST_NAN_TILE + 1) * ROWS_PER_TILE - 1;
+    watchdog_limit = 80000;
+    start_engine(1'b1);
+    outlier_on = 1'b1;
+    sources_on = 1'b1;
+
+    reg_expect(ADDR_ID, ID_VALUE, "ID");
+    expect_error(32'h0, "ERROR after rst_n");
+
+    // Finite results
+    feed_tile(FINITE_TILE);
+    wait_rows(ROWS_PER_TILE, 4000);
+    clock_cycles(20);
+    expect_error(32'h0, "ERROR after a tile of finite results");
+
+    // Infinite and NaN scales, row by row
+    note("infinite and NaN token and channel scales, one row at a time");
+    result_hold_at_row = scale_row;
+    feed_tile(SCALE_TILE);
+    flag = 1'b0;
+    step_rows(scale_row, scale_row + ROWS_PER_TILE - 1, flag);
+
+    // Infinite and NaN outlier pairs, row by row, with three clears placed against the rows
+    note("infinite and NaN outlier pairs, one row at a time");
+    result_hold_at_row = outlier_row;
+    feed_tile(OUTLIER_TILE);
+    step_rows(outlier_row, outlier_row + 1, flag);
+
+    note("clear performed in the last cycle of a non-finite row");
+    access_with_take(1'b1, outlier_row + 1, 0, data);
+    hold_row(outlier_row + 2);
+    expect_error(ERROR_NONFINITE, "ERROR after a clear performed in the last cycle of a non-finite row");
+    reg_write(ADDR_ERROR, ERROR_NONFINITE);
+    expect_error(32'h0, "ERROR after a clear with a finite row held");
+
+    note("clear performed in the cycle after a non-finite row");
+    hold_row(outlier_row + 3);
+    expect_error(ERROR_NONFINITE, "ERROR with a non-finite row on offer");
+    access_with_take(1'b1, outlier_row + 3, -1, data);
+    hold_row(outlier_row + 4);
+    expect_error(32'h0, "ERROR after a clear performed in the cycle after a non-finite row");
+
+    note("read performed in the first cycle of a non-finite row");
+    access_with_take(1'b0, outlier_row + 4, -1, data);
+    if (data !== 32'h0) begin
+      error($sformatf("ERROR read in the first cycle of a non-finite row: expected 00000000, read %08h", data));
+    end
+    hold_row(outlier_row + 5);
+    if (offered_row != outlier_row + 5 || offered_since != access_cycle) begin
+      error($sformatf("row %0d was first on offer in cycle %0d, not in the cycle of the read (%0d)", outlier_row + 5,
+                      offered_since, access_cycle));
+    end
+    expect_error(ERROR_NONFINITE, "ERROR read after the first cycle of a non-finite row");
+    reg_write(ADDR_ERROR, ERROR_NONFINITE);
+    expect_error(ERROR_NONFINITE, "ERROR after a clear with a non-finite row held");
+    flag = 1'b1;
+    step_rows(outlier_row + 6, outlier_row + ROWS_PER_TILE - 1, flag);
+
+    // One NaN, in the last row of a tile and taken at once
+    result_hold_at_row = -1;
+    feed_tile(LAST_NAN_TILE);
+    wait_rows(last_row + 1, 4000);
+    clock_cycles(20);
+    if (taken_offer_cycles != 1) begin
+      error($sformatf("the last row of tile %0d was on offer for %0d cycles, expected 1", LAST_NAN_TILE,
+                      taken_offer_cycles));
+    end
+    expect_error(ERROR_NONFINITE, "ERROR after one NaN in the last row, taken at once");
+
+    // ERROR[1] closes no port, and only its own write bit clears it
+    reg_expect_masked(ADDR_STATUS, 32'h0000_000F, STATUS_IDLE, "STATUS with ERROR[1] set");
+    reg_write(ADDR_ERROR, 32'h0);
+    expect_error(ERROR_NONFINITE, "ERROR after writing 0");
+    reg_write(ADDR_ERROR, ERROR_RAIL_LOST);
+    expect_error(ERROR_NONFINITE, "ERROR after writing 1");
+    reg_write(ADDR_ERROR, ~ERROR_NONFINITE);
+    expect_error(ERROR_NONFINITE, "ERROR after writing FFFFFFFD");
+    reg_write(ADDR_DEPTH, ERROR_NONFINITE);
+    expect_error(ERROR_NONFINITE, "ERROR after writing 2 to DEPTH");
+    reg_write(ADDR_ERROR | 16'h1000, ERROR_NONFINITE);
+    expect_error(ERROR_NONFINITE, "ERROR after writing 2 to unmapped 1018");
+    feed_tile(LATE_TILE);
+    wait_rows(tile_total * ROWS_PER_TILE, 4000);
+    clock_cycles(20);
+    expect_error(ERROR_NONFINITE, "ERROR after a finite tile with ERROR[1] set");
+    reg_write(ADDR_ERROR, ERROR_NONFINITE);
+    expect_error(32'h0, "ERROR after a clear with nothing on offer");
+
+    // reg_rst_n alone keeps the flag
+    note("reg_rst_n alone with a finite row held after a non-finite one");
+    restart_sources_at(SCALE_TILE);
+    result_hold_at_row = scale_row + 1;
+    feed_tile(SCALE_TILE);
+    hold_row(scale_row + 1);
+    expect_error(ERROR_NONFINITE, "ERROR with a finite row held after a non-finite one");
+    reg_lock();
+    reg_step();
+    reg_rst_n = 1'b0;
+    repeat (6) reg_step();
+    reg_rst_n     = 1'b1;
+    reg_port_busy = 1'b0;
+    expect_error(ERROR_NONFINITE, "ERROR read as reg_rst_n ends");
+    result_hold_at_row = -1;
+    wait_rows(scale_row + ROWS_PER_TILE, 4000);
+
+    // rst_n alone clears it, and the first tile after it sets it again
+    note("rst_n alone with a non-finite row held");
+    restart_sources_at(SCALE_TILE);
+    result_hold_at_row = scale_row;
+    feed_tile(SCALE_TILE);
+    hold_row(scale_row);
+    expect_error(ERROR_NONFINITE, "ERROR with a non-finite row held before rst_n");
+    @(negedge clk);
+    rst_n         = 1'b0;
+    feed_epoch++;
+    flush_sources = 1'b1;
+    clock_cycles(16);
+    checks        = power_up_checks;
+    rst_n         = 1'b1;
+    expect_error(32'h0, "ERROR read as rst_n ends");
+    wait_power_up(400);
+    expect_power_up_timed(checks);
+    result_hold_at_row = -1;
+    restart_sources_at(LAST_NAN_TILE);
+    feed_tile(LAST_NAN_TILE);
+    wait_rows(last_row + 1, 4000);
+    clock_cycles(20);
+    expect_error(ERROR_NONFINITE, "ERROR after the first tile after rst_n");
+    reg_write(ADDR_ERROR, ERROR_NONFINITE);
+    expect_error(32'h0, "ERROR after a clear between tiles");
+
+    // Drain with rows held, then asleep, rail down and back
+    note("sleep request with a non-finite row held");
+    restart_sources_at(SCALE_TILE);
+    result_hold_at_row = scale_row;
+    feed_tile(SCALE_TILE);
+    hold_row(scale_row);
+    tile_start_forbidden = 1'b1;
+    pwr_sleep_req        = 1'b1;
+    clock_cycles(8);
+    reg_expect_masked(ADDR_POWER, 32'h0000_0007, 32'(STATE_DRAIN), "POWER with a row held after a sleep request");
+    reg_write(ADDR_ERROR, ERROR_NONFINITE);
+    expect_error(ERROR_NONFINITE, "ERROR after a clear in DRAIN with a non-finite row held");
+    hold_row(scale_row + 1);
+    expect_error(ERROR_NONFINITE, "ERROR in DRAIN with a finite row held");
+    reg_write(ADDR_ERROR, ERROR_NONFINITE);
+    expect_error(32'h0, "ERROR after a clear in DRAIN with a finite row held");
+    reg_expect_masked(ADDR_POWER, 32'h0000_0007, 32'(STATE_DRAIN), "POWER with the row still held");
+    result_hold_at_row = -1;
+    wait_sleep_ack(4000);
+    if (rows_taken != scale_row + ROWS_PER_TILE) begin
+      error($sformatf("pwr_sleep_ack rose with %0d rows taken, expected %0d", rows_taken, scale_row + ROWS_PER_TILE));
+    end
+    reg_expect(ADDR_POWER, POWER_SLEEP_RAIL_UP, "POWER asleep");
+    expect_error(ERROR_NONFINITE, "ERROR asleep");
+    pwr_rail_ok = 1'b0;
+    clock_cycles(60);
+    reg_expect(ADDR_POWER, POWER_SLEEP_RAIL_DN, "POWER asleep with the rail down");
+    expect_error(ERROR_NONFINITE, "ERROR asleep with the rail down");
+
+    // Accesses timed into a power-up: POWER shows where they land, then a read and a clear of ERROR
+    note("POWER, then an ERROR read, then a clear, each performed during a power-up");
+    wake_with_access(1'b0, ADDR_POWER, 32'h0, data);
+    if (data[2:0] != STATE_CLOCK_ON && data[2:0] != STATE_RESET_OFF) begin
+      error($sformatf("POWER read during the power-up: %08h, expected state 1 or 2", data));
+    end
+    tile_start_forbidden = 1'b0;
+    expect_error(ERROR_NONFINITE, "ERROR after sleep, rail down and wake");
+    pwr_sleep_req = 1'b1;
+    wait_sleep_ack(400);
+    pwr_rail_ok = 1'b0;
+    clock_cycles(20);
+    wake_with_access(1'b0, ADDR_ERROR, 32'h0, data);
+    if (data !== ERROR_NONFINITE) begin
+      error($sformatf("ERROR read during a power-up: expected %08h, read %08h", ERROR_NONFINITE, data));
+    end
+    pwr_sleep_req = 1'b1;
+    wait_sleep_ack(400);
+    pwr_rail_ok = 1'b0;
+    clock_cycles(20);
+    wake_with_access(1'b1, ADDR_ERROR, ERROR_NONFINITE, data);
+    expect_error(32'h0, "ERROR after a clear during a power-up");
+
+    // Clear asleep
+    note("clear asleep");
+    restart_sources_at(LAST_NAN_TILE);
+    feed_tile(LAST_NAN_TILE);
+    wait_rows(last_row + 1, 4000);
+    pwr_sleep_req = 1'b1;
+    wait_sleep_ack(400);
+    expect_error(ERROR_NONFINITE, "ERROR asleep after a tile with a NaN");
+    reg_write(ADDR_ERROR, ERROR_NONFINITE);
+    expect_error(32'h0, "ERROR after a clear asleep");
+    pwr_sleep_req = 1'b0;
+    wait_power_up(400);
+    expect_error(32'h0, "ERROR after wake");
+
+    // Rail loss with a non-finite row held: each bit cleared by its own write bit
+    note("rail loss with a non-finite row held");
+    restart_sources_at(SCALE_TILE);
+    result_hold_at_row = scale_row;
+    feed_tile(SCALE_TILE);
+    hold_row(scale_row);
+    rail_loss();
+    expect_error(ERROR_NONFINITE | ERROR_RAIL_LOST, "ERROR after a rail loss with a non-finite row held");
+    reg_write(ADDR_ERROR, ERROR_NONFINITE);
+    expect_error(ERROR_RAIL_LOST, "ERROR after writing 2 with the rail down");
+    pwr_rail_ok = 1'b1;
+    wait_power_up(400);
+    clock_cycles(100);
+    expect_error(ERROR_RAIL_LOST, "ERROR after the rail returned");
+    restart_sources_at(LAST_NAN_TILE);
+    ports_must_close = 1'b0;
+    reg_write(ADDR_ERROR, ERROR_RAIL_LOST);
+    expect_error(32'h0, "ERROR after writing 1");
+    result_hold_check = 1'b1;
+    feed_tile(LAST_NAN_TILE);
+    wait_rows(last_row + 1, 4000);
+    clock_cycles(20);
+    expect_error(ERROR_NONFINITE, "ERROR after a tile once the ports reopened");
+
+    note("rail loss between tiles with ERROR[1] set");
+    rail_loss();
+    expect_error(ERROR_NONFINITE | ERROR_RAIL_LOST, "ERROR after a rail loss with ERROR[1] set");
+    restart_sources_at(LATE_TILE);
+    ports_must_close = 1'b0;
+    reg_write(ADDR_ERROR, ERROR_RAIL_LOST);
+    expect_error(ERROR_NONFINITE, "ERROR after writing 1 with the rail down");
+    pwr_rail_ok = 1'b1;
+    wait_power_up(400);
+    clock_cycles(100);
+    expect_error(ERROR_NONFINITE, "ERROR after a rail loss and power-up");
+
+    note("rail loss, both bits cleared by one write");
+    rail_loss();
+    expect_error(ERROR_NONFINITE | ERROR_RAIL_LOST, "ERROR after a second rail loss");
+    ports_must_close = 1'b0;
+    reg_write(ADDR_ERROR, ERROR_NONFINITE | ERROR_RAIL_LOST);
+    expect_error(32'h0, "ERROR after writing 3 with the rail down");
+    pwr_rail_ok = 1'b1;
+    wait_power_up(400);
+    result_hold_check = 1'b1;
+
+    // Finite results after all of it
+    feed_tile(LATE_TILE);
+    wait_rows(tile_total * ROWS_PER_TILE, 4000);
+    clock_cycles(20);
+    expect_error(32'h0, "ERROR after a finite tile");
+    if (act_next != beat_total || outlier_next != outlier_total) begin
+      error($sformatf("beats taken act %0d outlier %0d, case has %0d and %0d", act_next, outlier_next, beat_total,
+                      outlier_total));
+    end
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
   initial begin
@@ -1486,6 +2079,7 @@
       "sleep":      run_sleep();
       "rail_drop":  run_rail_drop();
       "credit":     run_credit();
+      "nonfinite":  run_nonfinite();
       default:      fatal($sformatf("unknown test '%s'", test_name));
     endcase
     finish_run();
