`timescale 1ns/1ps
// ============================================================================
// padang_mme_tb.sv
// Self-checking top-level testbench of the engine
// ============================================================================

module padang_mme_tb;

  // ==========================================================================
  // Sizes, register map and limits
  // ==========================================================================
  localparam int ROWS                   = 6;
  localparam int SLICES                 = 8;
  localparam int ROWS_PER_TILE          = ROWS * SLICES;
  localparam int OUTLIER_BEATS_PER_TILE = 64 * ROWS;
  localparam int SCALE_BEATS            = 4;
  localparam int MACS_PER_BEAT          = 64 * ROWS;

  localparam int MAX_TILES              = 16;
  localparam int MAX_BEATS              = 16384;
  localparam int MAX_OUTLIER_BEATS      = 8192;
  localparam int MAX_ROWS               = 1024;
  localparam int MAX_ERRORS             = 20;

  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_DEPTH    = 16'h0004;
  localparam logic [15:0] ADDR_OUTLIERS = 16'h0008;
  localparam logic [15:0] ADDR_STATUS   = 16'h000C;
  localparam logic [15:0] ADDR_TILES    = 16'h0010;
  localparam logic [15:0] ADDR_POWER    = 16'h0014;
  localparam logic [15:0] ADDR_ERROR    = 16'h0018;

  localparam logic [31:0] ID_VALUE      = 32'h504D_0002 | (ROWS << 8);
  localparam logic [31:0] DEPTH_RESET   = 32'h0000_03FF;
  localparam logic [31:0] OUTLIER_RESET = 32'h0000_0008;

  // POWER: state, rail_ok, sleep_req, isolation, clocks stopped, slice reset
  localparam logic [31:0] POWER_ON            = 32'h0000_0013;
  localparam logic [31:0] POWER_SLEEP_RAIL_UP = 32'h0000_01F5;
  localparam logic [31:0] POWER_SLEEP_RAIL_DN = 32'h0000_01E5;
  localparam logic [31:0] POWER_OFF_RAIL_DN   = 32'h0000_01C0;

  // STATUS in ON with nothing in flight: operand ports open
  localparam logic [31:0] STATUS_IDLE   = 32'h0000_0004;

  // ERROR: rail lost, non-finite result
  localparam logic [31:0] ERROR_RAIL_LOST = 32'h0000_0001;
  localparam logic [31:0] ERROR_NONFINITE = 32'h0000_0002;

  // POWER[2:0] during a power-up and a drain
  localparam logic [2:0]  STATE_CLOCK_ON  = 3'd1;
  localparam logic [2:0]  STATE_RESET_OFF = 3'd2;
  localparam logic [2:0]  STATE_DRAIN     = 3'd4;

  // Rising clk edges from the release of rst_n until pwr_sleep_ack falls and the operand ports open
  localparam int POWER_UP_ACK_EDGES     = 37;
  localparam int POWER_UP_READY_EDGES   = 37;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic                clk           = 1'b0;
  logic                rst_n         = 1'b0;
  logic                act_valid     = 1'b0;
  wire                 act_ready;
  logic [4*ROWS-1:0]   act_data      = '0;
  logic                weight_valid  = 1'b0;
  wire                 weight_ready;
  logic [255:0]        weight_data   = '0;
  logic                outlier_valid = 1'b0;
  wire                 outlier_ready;
  logic [255:0]        outlier_data  = '0;
  wire                 result_valid;
  logic                result_ready  = 1'b0;
  wire  [127:0]        result_data;
  logic                reg_clk       = 1'b0;
  logic                reg_rst_n     = 1'b0;
  logic                cfg_req       = 1'b0;
  logic                cfg_write     = 1'b0;
  logic [15:0]         cfg_addr      = '0;
  logic [31:0]         cfg_wdata     = '0;
  wire                 cfg_ack;
  wire  [31:0]         cfg_rdata;
  logic                pwr_sleep_req = 1'b0;
  logic                pwr_rail_ok   = 1'b1;
  wire                 pwr_sleep_ack;
  logic                scan_en       = 1'b0;
  logic [15:0]         scan_in       = '0;
  wire  [15:0]         scan_out;
  logic                reg_scan_in   = 1'b0;
  wire                 reg_scan_out;

  padang_mme dut (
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

  // ==========================================================================
  // Run state
  // ==========================================================================
  string       test_name;
  int          errors         = 0;
  bit          finished       = 1'b0;
  longint      cycle          = 0;
  longint      watchdog_limit = 200000;
  real         period_ns      = 1.0667;
  int unsigned random_state   = 32'h1234_5678;

  // ==========================================================================
  // Test vectors
  // ==========================================================================
  logic [31:0]       case_count    [4];
  logic [31:0]       tile_word     [MAX_TILES];
  logic [4*ROWS-1:0] act_beat      [MAX_BEATS];
  logic [255:0]      weight_beat   [MAX_BEATS];
  logic [255:0]      outlier_beat  [MAX_OUTLIER_BEATS];
  logic [127:0]      result_row    [MAX_ROWS];

  int tile_total;
  int beat_total;
  int outlier_total;
  int row_total;
  int data_beat_total;
  int tile_depth      [MAX_TILES];
  int tile_outliers   [MAX_TILES];
  int tile_beat_start [MAX_TILES + 1];
  int tile_outlier_start [MAX_TILES + 1];
  bit case_nonfinite;

  // ==========================================================================
  // Source, sink and monitor controls
  // ==========================================================================
  bit     sources_on          = 1'b0;
  bit     flush_sources       = 1'b0;
  int     beat_limit          = 0;
  bit     outlier_on          = 1'b0;
  int     outlier_limit       = 0;
  int     act_rate            = 100;
  int     weight_rate         = 100;
  int     outlier_rate        = 100;
  int     result_rate         = 100;
  bit     result_random       = 1'b0;
  bit     result_hold_low     = 1'b0;
  int     result_hold_at_row  = -1;
  int     result_burst        = 0;
  int     feed_epoch          = 0;

  // Paced tile starts
  bit     pace_armed          = 1'b0;
  int     pace_result_wait    = -1;
  int     pace_source_wait    = -1;
  int     pace_hold_row       = -1;
  int     pace_beat_limit     = 0;

  bit     stall_check         = 1'b0;
  bit     ports_must_close    = 1'b0;
  bit     tile_start_forbidden = 1'b0;
  bit     result_hold_check   = 1'b1;

  // Transfers and their counts
  int     act_next            = 0;
  int     weight_next         = 0;
  int     outlier_next        = 0;
  int     rows_taken          = 0;
  int     act_tiles           = 0;
  int     weight_tiles        = 0;
  bit     act_taken_pending   = 1'b0;
  bit     weight_taken_pending = 1'b0;
  bit     outlier_taken_pending = 1'b0;
  bit     result_taken_pending = 1'b0;
  bit     result_valid_seen   = 1'b0;
  logic [127:0] result_data_seen = '0;

  longint first_take_cycle    = -1;
  longint last_take_cycle     = -1;
  int     stall_count         = 0;
  int     source_gap_count    = 0;
  int     rst_low_samples     = 0;
  int     ack_high_samples    = 0;
  bit     outputs_judged      = 1'b0;

  // Register port
  bit     reg_port_busy       = 1'b0;
  bit     reg_ack_seen        = 1'b0;
  bit     reg_req_seen        = 1'b0;
  logic [31:0] reg_rdata_seen = '0;
  int     reg_rst_low_samples = 0;
  bit     reg_outputs_judged  = 1'b0;

  // Register access followed from the pins
  bit          request_registered = 1'b0;
  bit          access_pending     = 1'b0;
  bit          access_exact       = 1'b0;
  bit          access_write       = 1'b0;
  logic [15:0] access_address     = '0;
  logic [31:0] access_data        = '0;
  int          access_edges       = 0;
  int          access_count       = 0;
  realtime     access_time        = -1.0;
  longint      access_cycle       = -1;
  bit          access_flag        = 1'b0;
  bit          access_flag_known  = 1'b0;
  realtime     clk_rise_time      = -1.0;
  int          core_reset_age     = 0;
  int          register_reset_age = 0;

  // ERROR[1] model, the row on offer and a take placed against an access
  bit          nonfinite_flag     = 1'b0;
  bit          nonfinite_known    = 1'b1;
  int          offered_row        = -1;
  longint      offered_since      = -1;
  int          taken_offer_cycles = 0;
  longint      ack_high_cycle     = -1;
  bit          release_armed      = 1'b0;
  int          release_row        = -1;
  int          release_edges      = 0;
  longint      release_cycle      = -1;

  // Rising clk edge of the last activation beat taken
  realtime last_act_rise_ns   = -1.0;

  // Reset and flush cycle checks made
  int     reset_fall_checks   = 0;
  int     flush_cycle_checks  = 0;

  // Power-up latency
  bit     power_up_timed      = 1'b0;
  int     power_up_edges      = 0;
  bit     power_up_ack_seen   = 1'b0;
  bit     power_up_ready_seen = 1'b0;
  int     power_up_checks     = 0;

  // ==========================================================================
  // Messages and the end of a run
  // ==========================================================================
  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d error(s) in test %s", errors, test_name);
        $display("BENCH FAIL");
      end
      $finish;
    end

    // Nothing may print after the verdict, so the calling process stops here
    wait (!finished);
  endtask

  task automatic error(input string message);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endtask

  task automatic fatal(input string message);
    error(message);
    finish_run();
  endtask

  task automatic note(input string message);
    $display("cycle %0d: %s", cycle, message);
  endtask

  // xorshift32, so that a seed gives the same run on every simulator
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // The clk half period is rounded to an even number of picoseconds and every reg_clk edge falls at 3 mod 4 ps,
  // so the reg_clk edges walk across the clk cycle without ever sharing a time step with a clk edge, and an
  // input changed at 1 mod 4 ps meets an edge of neither clock.
  localparam longint REG_CLK_OFFSET_PS = 371;
  localparam longint REG_CLK_HALF_PS   = 2500;

  longint clk_half_ps   = 534;
  longint clk_period_ps = 1068;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0667;
    end
    clk_half_ps   = 2 * longint'(period_ns * 250.0);
    clk_period_ps = 2 * clk_half_ps;
    forever begin
      #(clk_half_ps / 1000.0);
      clk = ~clk;
    end
  end

  initial begin
    #(REG_CLK_OFFSET_PS / 1000.0);
    forever begin
      #(REG_CLK_HALF_PS / 1000.0);
      reg_clk = ~reg_clk;
    end
  end

  // ==========================================================================
  // Event placement in picoseconds
  // ==========================================================================
  // Inside an integer cast this Verilator reads $realtime as whole nanoseconds, so it goes through a real first
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // clk rises at odd multiples of its half period, reg_clk at odd counts of its half period after the offset
  function automatic longint clk_rise_after(input longint time_ps);
    longint toggle;
    toggle = time_ps / clk_half_ps + 1;
    if (toggle % 2 == 0) begin
      toggle++;
    end
    return toggle * clk_half_ps;
  endfunction

  function automatic longint reg_clk_rise_after(input longint time_ps);
    longint toggle;
    toggle = (time_ps < REG_CLK_OFFSET_PS) ? 1 : (time_ps - REG_CLK_OFFSET_PS) / REG_CLK_HALF_PS + 1;
    if (toggle % 2 == 0) begin
      toggle++;
    end
    return REG_CLK_OFFSET_PS + toggle * REG_CLK_HALF_PS;
  endfunction

  function automatic bit on_clock_edge(input longint time_ps);
    return time_ps % clk_half_ps == 0 ||
           (time_ps > REG_CLK_OFFSET_PS && (time_ps - REG_CLK_OFFSET_PS) % REG_CLK_HALF_PS == 0);
  endfunction

  // First instant at or after the given one that is 1 mod 4 ps
  function automatic longint quiet_after(input longint time_ps);
    return time_ps + (5 - time_ps % 4) % 4;
  endfunction

  task automatic wait_until_ps(input longint time_ps);
    longint now;
    now = now_ps();
    if (time_ps < now) begin
      fatal($sformatf("bench: event planned at %0d ps, now is %0d ps", time_ps, now));
    end
    if (time_ps > now) begin
      #((time_ps - now) / 1000.0);
    end
  endtask

  // An asynchronous input changed at a clock edge would race the flops that sample it
  task automatic wait_async(input longint time_ps);
    if (on_clock_edge(time_ps)) begin
      fatal($sformatf("bench: asynchronous input planned on a clock edge at %0d ps", time_ps));
    end
    wait_until_ps(time_ps);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Non-finite lanes and register access timing
  // ==========================================================================
  function automatic logic [7:0] nonfinite_lanes(input logic [127:0] row);
    logic [7:0] lanes;
    for (int lane = 0; lane < SLICES; lane++) begin
      lanes[lane] = &row[16 * lane + 7 +: 8];
    end
    return lanes;
  endfunction

  // An access is performed in the clk cycle that ends at the third rising edge of clk after the reg_clk edge
  // that registers cfg_req. The bench follows every request from the pins to know that cycle. A request near
  // either reset, or registered at the instant of a clk edge, is marked inexact and its cycle is not judged.
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      register_reset_age = 0;
    end else if (register_reset_age < 1000) begin
      register_reset_age++;
    end
    if (reg_rst_n && cfg_req && !request_registered) begin
      access_pending = 1'b1;
      access_exact   = register_reset_age >= 4 && core_reset_age >= 4 && clk_rise_time != $realtime;
      access_write   = cfg_write;
      access_address = cfg_addr;
      access_data    = cfg_wdata;
      access_edges   = 0;
      access_time    = $realtime;
      access_count++;
    end
    request_registered = reg_rst_n && cfg_req;
  end

  always @(posedge clk) begin
    clk_rise_time = $realtime;
    if (!rst_n) begin
      core_reset_age = 0;
    end else if (core_reset_age < 1000) begin
      core_reset_age++;
    end
    if (access_pending && access_time == $realtime) begin
      access_exact = 1'b0;
    end else begin
      access_edges++;
    end
    if (access_pending && core_reset_age < 4) begin
      access_exact = 1'b0;
    end
  end

  // ==========================================================================
  // Vector loading
  // ==========================================================================
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string directory;
    string files [6];

    directory = {"tests/cases/", name, "/"};
    files     = '{"count.hex", "tiles.hex", "act.hex", "weight.hex", "outlier.hex", "result.hex"};
    foreach (files[i]) begin
      if (!file_exists({directory, files[i]})) begin
        fatal({"cannot open ", directory, files[i]});
      end
    end

    $readmemh({directory, "count.hex"}, case_count);
    tile_total    = case_count[0];
    beat_total    = case_count[1];
    outlier_total = case_count[2];
    row_total     = case_count[3];
    if (tile_total < 1 || tile_total > MAX_TILES || beat_total > MAX_BEATS ||
        outlier_total > MAX_OUTLIER_BEATS || row_total > MAX_ROWS) begin
      fatal($sformatf("case %s is larger than the bench holds: %0d tiles, %0d beats, %0d outlier beats, %0d rows",
                      name, tile_total, beat_total, outlier_total, row_total));
    end

    $readmemh({directory, "tiles.hex"},   tile_word,    0, tile_total - 1);
    $readmemh({directory, "act.hex"},     act_beat,     0, beat_total - 1);
    $readmemh({directory, "weight.hex"},  weight_beat,  0, beat_total - 1);
    if (outlier_total > 0) begin
      $readmemh({directory, "outlier.hex"}, outlier_beat, 0, outlier_total - 1);
    end
    $readmemh({directory, "result.hex"},  result_row,   0, row_total - 1);
    frame_case(name);
  endtask

  // Tile starts, depths and counts of the loaded case, checked against its totals
  task automatic frame_case(input string name);
    int act_sum;
    int outlier_sum;

    act_sum         = 0;
    outlier_sum     = 0;
    data_beat_total = 0;
    for (int tile = 0; tile < tile_total; tile++) begin
      tile_depth[tile]         = int'(tile_word[tile][11:0]) + 1;
      tile_outliers[tile]      = int'(tile_word[tile][15:12]);
      tile_beat_start[tile]    = act_sum;
      tile_outlier_start[tile] = outlier_sum;
      if (tile_word[tile][31:16] != 0 || tile_outliers[tile] > 8) begin
        fatal($sformatf("case %s tile %0d has a bad descriptor %08h", name, tile, tile_word[tile]));
      end
      act_sum         += SCALE_BEATS + tile_depth[tile];
      data_beat_total += tile_depth[tile];
      if (tile_outliers[tile] > 0) begin
        outlier_sum += OUTLIER_BEATS_PER_TILE;
      end
    end
    tile_beat_start[tile_total]    = act_sum;
    tile_outlier_start[tile_total] = outlier_sum;

    if (act_sum != beat_total || outlier_sum != outlier_total || row_total != tile_total * ROWS_PER_TILE) begin
      fatal($sformatf("case %s counts disagree with its tiles: beats %0d/%0d, outlier beats %0d/%0d, rows %0d/%0d",
                      name, beat_total, act_sum, outlier_total, outlier_sum, row_total, tile_total * ROWS_PER_TILE));
    end
    // ERROR[1] after the whole case
    case_nonfinite = 1'b0;
    for (int row = 0; row < row_total; row++) begin
      if (nonfinite_lanes(result_row[row]) != 0) begin
        case_nonfinite = 1'b1;
      end
    end

    note($sformatf("case %s: %0d tiles, %0d operand beats, %0d outlier beats, %0d rows, %s",
                   name, tile_total, beat_total, outlier_total, row_total,
                   case_nonfinite ? "some results non-finite" : "every result finite"));
  endtask

  // ==========================================================================
  // Operand, outlier and result ports
  // ==========================================================================
  // Every input changes at the falling edge of clk, and the outputs are read there too. The rising edge between
  // two falling edges therefore takes exactly the valid/ready pair recorded at the earlier one.
  always @(negedge clk) begin
    bit act_free;
    bit weight_free;
    bit outlier_free;
    int tiles_done;
    string closed_by;
    logic [127:0] offered_data;
    bit offered_nonfinite;
    bit clear_now;

    if (cycle >= watchdog_limit) begin
      fatal($sformatf("watchdog: test %s still running after %0d cycles (beats %0d/%0d, outlier beats %0d/%0d, rows %0d/%0d)",
                      test_name, cycle, act_next, beat_total, outlier_next, outlier_total, rows_taken, row_total));
    end

    // Results taken at the last rising edge
    if (result_taken_pending) begin
      if (rows_taken >= row_total) begin
        error($sformatf("extra result row %032h beyond the %0d rows of the case", result_data_seen, row_total));
      end else if (result_data_seen !== result_row[rows_taken]) begin
        error($sformatf("row %0d (tile %0d, token %0d, slice %0d): expected %032h, seen %032h",
                        rows_taken, rows_taken / ROWS_PER_TILE, (rows_taken % ROWS_PER_TILE) / SLICES,
                        rows_taken % SLICES, result_row[rows_taken], result_data_seen));
      end
      taken_offer_cycles = int'(cycle - offered_since);
      rows_taken++;
    end
    tiles_done = rows_taken / ROWS_PER_TILE;

    // Result port holds its row until taken
    if (outputs_judged && result_hold_check && rst_n && result_valid_seen && !result_taken_pending) begin
      if (!result_valid) begin
        error($sformatf("result_valid fell before row %0d was taken", rows_taken));
      end else if (result_data !== result_data_seen) begin
        error($sformatf("result_data of row %0d changed from %032h to %032h while waiting", rows_taken,
                        result_data_seen, result_data));
      end
    end

    // Row on offer
    if (rst_n && result_valid) begin
      if (offered_row != rows_taken) begin
        offered_row   = rows_taken;
        offered_since = cycle;
      end
    end else begin
      offered_row = -1;
    end
    if (pwr_sleep_ack) begin
      ack_high_cycle = cycle;
    end

    // Held row taken at a set cycle of the pending ERROR access
    if (release_armed && access_pending && access_exact && access_address == ADDR_ERROR &&
        access_edges == release_edges) begin
      if (result_valid && rows_taken == release_row) begin
        result_hold_at_row = release_row + 1;
        release_cycle      = cycle;
      end
      release_armed = 1'b0;
    end

    // ERROR[1] in this cycle, then after the coming edge. The row on offer is the case's expected row.
    offered_data      = (rows_taken < row_total) ? result_row[rows_taken] : result_data;
    offered_nonfinite = rst_n && result_valid && nonfinite_lanes(offered_data) != 0;
    clear_now         = 1'b0;
    if (access_pending && access_edges == 2) begin
      access_pending    = 1'b0;
      access_cycle      = cycle;
      access_flag       = nonfinite_flag;
      access_flag_known = nonfinite_known;
      if (access_write && access_address == ADDR_ERROR && access_data[1]) begin
        clear_now       = 1'b1;
        nonfinite_known = access_exact;
      end
    end
    if (!rst_n) begin
      nonfinite_flag  = 1'b0;
      nonfinite_known = 1'b1;
    end else begin
      nonfinite_flag = offered_nonfinite || (nonfinite_flag && !clear_now);
    end

    // Operand beats taken at the last rising edge
    if (act_taken_pending) begin
      if (act_next == tile_beat_start[act_tiles] && act_tiles < tile_total) begin
        if (act_tiles - tiles_done >= 2) begin
          error($sformatf("first scale beat of tile %0d accepted while tiles %0d and %0d are in flight",
                          act_tiles, act_tiles - 2, act_tiles - 1));
        end
        if (tile_start_forbidden) begin
          error($sformatf("first scale beat of tile %0d accepted during a sleep request", act_tiles));
        end
        act_tiles++;
      end
      if (first_take_cycle < 0) begin
        first_take_cycle = cycle;
      end
      last_take_cycle  = cycle;
      last_act_rise_ns = clk_rise_time;
      act_next++;
    end
    if (weight_taken_pending) begin
      if (weight_next == tile_beat_start[weight_tiles] && weight_tiles < tile_total) begin
        if (weight_tiles - tiles_done >= 2) begin
          error($sformatf("first weight scale beat of tile %0d accepted while tiles %0d and %0d are in flight",
                          weight_tiles, weight_tiles - 2, weight_tiles - 1));
        end
        if (tile_start_forbidden) begin
          error($sformatf("first weight scale beat of tile %0d accepted during a sleep request", weight_tiles));
        end
        weight_tiles++;
      end
      if (first_take_cycle < 0) begin
        first_take_cycle = cycle;
      end
      last_take_cycle = cycle;
      weight_next++;
    end
    if (outlier_taken_pending) begin
      outlier_next++;
    end

    // Ports closed in reset, with the slices off and after a rail loss. The ports from the fall of rst_n itself
    // and in the flush cycle are checked in a section of their own.
    rst_low_samples  = rst_n ? 0 : rst_low_samples + 1;
    ack_high_samples = pwr_sleep_ack ? ack_high_samples + 1 : 0;
    if (rst_low_samples >= 3 || (outputs_judged && (ack_high_samples >= 3 || ports_must_close))) begin
      if (act_ready || weight_ready || outlier_ready || result_valid) begin
        if (rst_low_samples >= 3) begin
          closed_by = "rst_n low";
        end else if (ack_high_samples >= 3) begin
          closed_by = "pwr_sleep_ack high";
        end else begin
          closed_by = "rail lost, ERROR not cleared";
        end
        error($sformatf("port open while it must be closed (%s): act_ready %b weight_ready %b outlier_ready %b result_valid %b",
                        closed_by, act_ready, weight_ready, outlier_ready, result_valid));
      end
    end

    // No row without a tile behind it
    if (outputs_judged && rst_n && result_valid && rows_taken >= act_tiles * ROWS_PER_TILE) begin
      error($sformatf("result_valid with no row owed (%0d rows taken, %0d tiles accepted)", rows_taken, act_tiles));
    end

    // Paced tile start: the held last row and the next tile's first scale beats are released the set
    // number of cycles apart
    if (pace_armed) begin
      if (pace_result_wait == 0) begin
        result_hold_at_row = pace_hold_row;
      end
      if (pace_source_wait == 0) begin
        beat_limit = pace_beat_limit;
      end
      pace_result_wait = (pace_result_wait >= 0) ? pace_result_wait - 1 : -1;
      pace_source_wait = (pace_source_wait >= 0) ? pace_source_wait - 1 : -1;
      pace_armed       = (pace_result_wait >= 0) || (pace_source_wait >= 0);
    end

    // Result sink
    if (result_hold_low || (result_hold_at_row >= 0 && rows_taken >= result_hold_at_row)) begin
      result_ready = 1'b0;
    end else if (result_random) begin
      if (result_burst > 0) begin
        result_burst--;
        result_ready = 1'b0;
      end else if (chance(3)) begin
        result_burst = 1 + int'(next_random() % 40);
        result_ready = 1'b0;
      end else begin
        result_ready = chance(result_rate);
      end
    end else begin
      result_ready = 1'b1;
    end

    // Activation source
    act_free = !act_valid || act_taken_pending;
    if (flush_sources) begin
      act_valid = 1'b0;
    end else if (act_free) begin
      act_valid = sources_on && act_next < beat_limit && chance(act_rate);
      if (act_valid) begin
        act_data = act_beat[act_next];
      end else if (sources_on && act_next < beat_total) begin
        act_data = ~act_beat[act_next];
      end
    end

    // Weight source
    weight_free = !weight_valid || weight_taken_pending;
    if (flush_sources) begin
      weight_valid = 1'b0;
    end else if (weight_free) begin
      weight_valid = sources_on && weight_next < beat_limit && chance(weight_rate);
      if (weight_valid) begin
        weight_data = weight_beat[weight_next];
      end else if (sources_on && weight_next < beat_total) begin
        weight_data = ~weight_beat[weight_next];
      end
    end

    // Outlier source
    outlier_free = !outlier_valid || outlier_taken_pending;
    if (flush_sources) begin
      outlier_valid = 1'b0;
    end else if (outlier_free) begin
      outlier_valid = outlier_on && outlier_next < outlier_limit && chance(outlier_rate);
      if (outlier_valid) begin
        outlier_data = outlier_beat[outlier_next];
      end else if (outlier_on && outlier_next < outlier_total) begin
        outlier_data = ~outlier_beat[outlier_next];
      end
    end

    // Engine stalls during a sustained run
    if (stall_check && act_next > 0 && act_next < beat_total) begin
      if ((act_valid && !act_ready) || (weight_valid && !weight_ready)) begin
        stall_count++;
        if (stall_count <= 5) begin
          error($sformatf("operand port stalled by the engine at beat %0d/%0d: act_valid %b act_ready %b weight_valid %b weight_ready %b",
                          act_next, weight_next, act_valid, act_ready, weight_valid, weight_ready));
        end
      end
      if ((!act_valid && act_next < beat_limit) || act_next >= beat_limit) begin
        source_gap_count++;
      end
    end

    // Pairs that the next rising edge takes
    act_taken_pending     = act_valid && act_ready;
    weight_taken_pending  = weight_valid && weight_ready;
    outlier_taken_pending = outlier_valid && outlier_ready;
    result_taken_pending  = result_valid && result_ready;
    result_valid_seen     = result_valid;
    result_data_seen      = result_data;
  end

  // ==========================================================================
  // Power-up latency after rst_n
  // ==========================================================================
  // Timed only while pwr_rail_ok stays high and pwr_sleep_req low from the release of rst_n. rst_n is released
  // at a falling edge of clk, so the count of rising edges is exact.
  always @(posedge rst_n) begin
    power_up_timed      = pwr_rail_ok && !pwr_sleep_req;
    power_up_edges      = 0;
    power_up_ack_seen   = 1'b0;
    power_up_ready_seen = 1'b0;
  end

  always @(negedge rst_n) begin
    power_up_timed = 1'b0;
  end

  always @(posedge clk) begin
    if (power_up_timed) begin
      power_up_edges++;
    end
  end

  always @(negedge clk) begin
    if (power_up_timed && (!pwr_rail_ok || pwr_sleep_req)) begin
      power_up_timed = 1'b0;
    end
    if (power_up_timed) begin
      if (!power_up_ack_seen && !pwr_sleep_ack) begin
        power_up_ack_seen = 1'b1;
        if (power_up_edges != POWER_UP_ACK_EDGES) begin
          error($sformatf("pwr_sleep_ack fell %0d clk edges after rst_n rose, expected %0d",
                          power_up_edges, POWER_UP_ACK_EDGES));
        end
      end
      if (!power_up_ready_seen && (act_ready || weight_ready)) begin
        power_up_ready_seen = 1'b1;
        if (power_up_edges != POWER_UP_READY_EDGES || !act_ready || !weight_ready) begin
          error($sformatf("operand ports opened %0d clk edges after rst_n rose (act_ready %b, weight_ready %b), expected both at %0d",
                          power_up_edges, act_ready, weight_ready, POWER_UP_READY_EDGES));
        end
      end
      if (power_up_ack_seen && power_up_ready_seen) begin
        power_up_timed = 1'b0;
        power_up_checks++;
      end else if (power_up_edges > POWER_UP_READY_EDGES + 8) begin
        error($sformatf("power-up after rst_n not complete %0d clk edges after rst_n rose (ack fell %b, ports opened %b)",
                        power_up_edges, power_up_ack_seen, power_up_ready_seen));
        power_up_timed = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Ports from the fall of rst_n and in the flush cycle of a rail loss
  // ==========================================================================
  // Read at a rising edge of clk, the ports still hold the values from before the edge, which decide the transfer
  function automatic logic [3:0] transfers_offered();
    return {act_valid && act_ready, weight_valid && weight_ready, outlier_valid && outlier_ready,
            result_valid && result_ready};
  endfunction

  function automatic string transfer_names(input logic [3:0] taken);
    string names;
    names = "";
    if (taken[3] !== 1'b0) names = {names, " activation beat"};
    if (taken[2] !== 1'b0) names = {names, " weight beat"};
    if (taken[1] !== 1'b0) names = {names, " outlier beat"};
    if (taken[0] !== 1'b0) names = {names, " result row"};
    return names;
  endfunction

  function automatic string port_flags();
    return $sformatf("act_ready %b weight_ready %b outlier_ready %b result_valid %b pwr_sleep_ack %b",
                     act_ready, weight_ready, outlier_ready, result_valid, pwr_sleep_ack);
  endfunction

  task automatic expect_reset_outputs(input string when);
    if ({act_ready, weight_ready, outlier_ready, result_valid, pwr_sleep_ack} !== 5'b00001) begin
      error($sformatf("outputs not at their reset values %s: %s", when, port_flags()));
    end
  endtask

  task automatic expect_ports_closed(input string when);
    if ({act_ready, weight_ready, outlier_ready, result_valid} !== 4'b0000) begin
      error($sformatf("port open %s: %s", when, port_flags()));
    end
  endtask

  // rst_n asserts asynchronously, so its reset values hold from the fall and not from the next edge
  always @(negedge rst_n) begin
    if (outputs_judged) begin
      #0.002;
      if (!rst_n) begin
        expect_reset_outputs("2 ps after rst_n fell");
        reset_fall_checks++;
      end
    end
  end

  always @(posedge clk) begin
    logic [3:0] taken;
    taken = transfers_offered();
    if (outputs_judged && !rst_n) begin
      if (taken !== 4'b0000) begin
        error({"transfer at a rising clk edge with rst_n low:", transfer_names(taken)});
      end
      expect_reset_outputs("up to a rising clk edge with rst_n low");
    end
  end

  always @(negedge clk) begin
    if (outputs_judged && !rst_n) begin
      expect_reset_outputs("with rst_n low");
    end
  end

  // The synchronized fall of pwr_rail_ok is first seen in the cycle that begins at the second rising edge after
  // the pin falls, and the cycle after that is the flush cycle. Every port is closed in it in every state: by
  // the flush after a loss in ON or DRAIN, and because the slices are off or powering up otherwise.
  always @(negedge pwr_rail_ok) begin
    logic [3:0] taken;
    if (outputs_judged && rst_n) begin
      repeat (3) @(posedge clk);
      #0.002;
      if (rst_n && !pwr_rail_ok) begin
        expect_ports_closed("at the start of the flush cycle of a rail fall");
        @(negedge clk);
        if (rst_n) begin
          expect_ports_closed("in the flush cycle of a rail fall");
        end
        @(posedge clk);
        taken = transfers_offered();
        if (rst_n && taken !== 4'b0000) begin
          error({"transfer at the edge that ends the flush cycle of a rail fall:", transfer_names(taken)});
        end
        flush_cycle_checks++;
      end
    end
  end

  // ==========================================================================
  // Acknowledge latency
  // ==========================================================================
  // The registered request crosses into clk, the access takes up to three clk cycles and the flag crosses back
  // through two reg_clk flops, so no cfg_ack can rise within two reg_clk edges of the edge that registered its
  // request. Taking reg_rst_n from the pin makes the count start early, never late.
  initial begin
    bit request_sampled;
    bit reset_released;
    bit request_open;
    bit ack_before;
    int request_edges;
    request_sampled = 1'b0;
    reset_released  = 1'b0;
    request_open    = 1'b0;
    ack_before      = 1'b0;
    request_edges   = 0;
    forever begin
      @(posedge reg_clk);
      #1.5;
      if (request_sampled && reset_released) begin
        if (!request_open) begin
          request_open  = 1'b1;
          request_edges = 0;
        end else begin
          request_edges++;
        end
      end else begin
        request_open = 1'b0;
      end
      if (reg_outputs_judged && cfg_ack && !ack_before && request_open && request_edges < 2) begin
        error($sformatf("register port: cfg_ack rose %0d reg_clk edges after the edge that registered the request",
                        request_edges));
      end
      ack_before      = cfg_ack;
      request_sampled = cfg_req;
      reset_released  = reg_rst_n;
    end
  end

  // ==========================================================================
  // Register port requester (reg_clk, four-phase)
  // ==========================================================================
  // Inputs change 1 ns after the rising edge of reg_clk, and cfg_ack is read at the same point.
  task automatic reg_step();
    @(posedge reg_clk);
    #1;
  endtask

  task automatic wait_cfg_ack(input bit level, input int limit, input string what);
    int count;
    count = 0;
    while (cfg_ack !== level) begin
      if (count >= limit) begin
        fatal($sformatf("register port: cfg_ack did not %s within %0d reg_clk cycles (%s)",
                        level ? "rise" : "fall", limit, what));
      end
      reg_step();
      count++;
    end
  endtask

  task automatic reg_lock();
    while (reg_port_busy) begin
      reg_step();
    end
    reg_port_busy = 1'b1;
  endtask

  task automatic reg_raise(input bit write, input logic [15:0] address, input logic [31:0] data);
    reg_step();
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    cfg_req   = 1'b1;
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    string what;
    int    count;
    what = $sformatf("%s %04h", write ? "write" : "read", address);
    reg_lock();
    count = access_count;
    reg_raise(write, address, data);
    reg_step();
    wait_cfg_ack(1'b1, 200, what);
    read_data = cfg_rdata;

    // ERROR[1] against the flag model in the cycle of the access
    if (!write && address == ADDR_ERROR && access_count == count + 1 && !access_pending && access_exact &&
        access_flag_known && read_data[1] !== access_flag) begin
      error($sformatf("ERROR[1] read %b in cycle %0d, the flag model gives %b", read_data[1], access_cycle,
                      access_flag));
    end
    cfg_req   = 1'b0;
    reg_step();
    wait_cfg_ack(1'b0, 200, what);
    reg_port_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      error($sformatf("register %s (%04h): expected %08h, read %08h", name, address, expected, data));
    end
  endtask

  function automatic logic [31:0] error_expected(input bit rail_lost);
    return {30'd0, nonfinite_flag, rail_lost};
  endfunction

  task automatic reg_expect_masked(input logic [15:0] address, input logic [31:0] mask,
                                   input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      error($sformatf("register %s (%04h): expected %08h under mask %08h, read %08h", name, address,
                      expected, mask, data));
    end
  endtask

  // Handshake rules seen from the requester
  initial begin
    forever begin
      @(posedge reg_clk);
      #1.5;
      reg_rst_low_samples = reg_rst_n ? 0 : reg_rst_low_samples + 1;
      if (reg_rst_low_samples >= 3) begin
        reg_outputs_judged = 1'b1;
      end
      if (reg_outputs_judged && cfg_ack && !reg_ack_seen && !reg_req_seen) begin
        error($sformatf("register port: cfg_ack rose with no request open (address %04h)", cfg_addr));
      end
      if (reg_outputs_judged && cfg_ack && reg_ack_seen && cfg_rdata !== reg_rdata_seen) begin
        error($sformatf("register port: cfg_rdata changed from %08h to %08h while cfg_ack was high",
                        reg_rdata_seen, cfg_rdata));
      end
      if (reg_rst_low_samples >= 3 && (cfg_ack || cfg_rdata != 0)) begin
        error($sformatf("register port: cfg_ack %b cfg_rdata %08h during reg_rst_n", cfg_ack, cfg_rdata));
      end
      reg_ack_seen   = cfg_ack;
      reg_req_seen   = cfg_req;
      reg_rdata_seen = cfg_rdata;
    end
  end

  // ==========================================================================
  // Sequencing tasks
  // ==========================================================================
  task automatic clock_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic start_engine(input bit rail_up);
    pwr_rail_ok   = rail_up;
    pwr_sleep_req = 1'b0;
    rst_n         = 1'b0;
    reg_rst_n     = 1'b0;
    clock_cycles(32);
    if (pwr_sleep_ack !== 1'b1) begin
      error("pwr_sleep_ack is not high during rst_n");
    end
    reg_step();
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n          = 1'b1;
    outputs_judged = 1'b1;
    if (rail_up) begin
      wait_power_up(400);
      expect_power_up_timed(0);
    end
  endtask

  task automatic expect_power_up_timed(input int checks_before);
    clock_cycles(2);
    if (power_up_checks <= checks_before) begin
      error("the power-up latency after rst_n was not measured");
    end
  endtask

  task automatic wait_power_up(input int limit);
    int count;
    count = 0;
    while (pwr_sleep_ack) begin
      if (count >= limit) begin
        fatal($sformatf("pwr_sleep_ack still high %0d cycles after power-up could begin", limit));
      end
      @(negedge clk);
      count++;
    end
  endtask

  task automatic wait_sleep_ack(input int limit);
    int count;
    count = 0;
    while (!pwr_sleep_ack) begin
      if (count >= limit) begin
        fatal($sformatf("pwr_sleep_ack still low %0d cycles after pwr_sleep_req rose", limit));
      end
      @(negedge clk);
      count++;
    end
  endtask

  task automatic wait_rows(input int count, input int limit);
    int waited;
    waited = 0;
    while (rows_taken < count) begin
      if (waited >= limit) begin
        fatal($sformatf("%0d of %0d result rows after %0d cycles (beats %0d, outlier beats %0d)",
                        rows_taken, count, limit, act_next, outlier_next));
      end
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic wait_beats(input int count, input int limit);
    int waited;
    waited = 0;
    while (act_next < count || weight_next < count) begin
      if (waited >= limit) begin
        fatal($sformatf("operand beats %0d/%0d of %0d after %0d cycles", act_next, weight_next, count, limit));
      end
      @(negedge clk);
      waited++;
    end
  endtask

  // Program each tile's descriptor, then let its beats go. A change between back-to-back tiles is written only
  // after both ports have taken the previous tile's first scale beat, because the engine captures the descriptor
  // at that beat.
  task automatic feed_tiles(input int first, input int last);
    int epoch;
    epoch = feed_epoch;
    for (int tile = first; tile <= last; tile++) begin
      while (tile > 0 && (act_next <= tile_beat_start[tile - 1] || weight_next <= tile_beat_start[tile - 1])) begin
        @(negedge clk);
        if (epoch != feed_epoch) begin
          return;
        end
      end
      reg_write(ADDR_DEPTH,    32'(tile_depth[tile] - 1));
      reg_write(ADDR_OUTLIERS, 32'(tile_outliers[tile]));
      if (epoch != feed_epoch) begin
        return;
      end
      beat_limit = tile_beat_start[tile + 1];
    end
  endtask

  task automatic restart_sources();
    feed_epoch++;
    flush_sources = 1'b1;
    clock_cycles(4);
    act_next         = 0;
    weight_next      = 0;
    outlier_next     = 0;
    rows_taken       = 0;
    act_tiles        = 0;
    weight_tiles     = 0;
    beat_limit       = 0;
    first_take_cycle = -1;
    last_take_cycle  = -1;
    flush_sources    = 1'b0;
  endtask

  task automatic settle_and_close(input int expected_tiles);
    clock_cycles(100);
    if (act_next != beat_total || weight_next != beat_total || outlier_next != outlier_total) begin
      error($sformatf("beats taken act %0d weight %0d outlier %0d, case has %0d and %0d",
                      act_next, weight_next, outlier_next, beat_total, outlier_total));
    end
    reg_expect(ADDR_TILES, 32'(expected_tiles), "TILES");
    reg_expect_masked(ADDR_STATUS, 32'h0000_000B, 32'h0, "STATUS (nothing in flight)");
    reg_expect(ADDR_ERROR, {30'd0, case_nonfinite, 1'b0}, "ERROR");
  endtask

  // Each tile after the first is offered with only the tile before in flight, and its first scale beats come
  // a set number of cycles after (or before) that tile's last row is released, so that the tile's start and
  // the previous tile's end meet in the engine's count of tiles in flight.
  task automatic paced_tiles(input int offset_start);
    int waited;
    int index;
    int offset;
    for (int tile = 0; tile < tile_total; tile++) begin
      if (tile > 0) begin
        waited = 0;
        while (!(rows_taken == tile * ROWS_PER_TILE - 1 && result_valid)) begin
          if (waited >= 4000) begin
            fatal($sformatf("paced tiles: last row of tile %0d not on offer after %0d cycles (%0d rows taken)",
                            tile - 1, waited, rows_taken));
          end
          @(negedge clk);
          waited++;
        end
      end
      reg_write(ADDR_DEPTH,    32'(tile_depth[tile] - 1));
      reg_write(ADDR_OUTLIERS, 32'(tile_outliers[tile]));
      if (tile == 0) begin
        result_hold_at_row = ROWS_PER_TILE - 1;
        beat_limit         = tile_beat_start[1];
        continue;
      end
      reg_expect_masked(ADDR_STATUS, 32'h0000_000B, 32'h0000_0009, "STATUS with one tile's last row held");

      index  = offset_start + tile - 1;
      offset = (index % 2 == 1) ? (index + 1) / 2 : -(index / 2);
      pace_hold_row    = (tile + 1) * ROWS_PER_TILE - 1;
      pace_beat_limit  = tile_beat_start[tile + 1];
      pace_result_wait = (offset > 0) ? offset : 0;
      pace_source_wait = (offset < 0) ? -offset : 0;
      pace_armed       = 1'b1;

      waited = 0;
      while (pace_armed || act_tiles <= tile || weight_tiles <= tile || rows_taken < tile * ROWS_PER_TILE) begin
        if (waited >= 400) begin
          fatal($sformatf("paced tiles: tile %0d not begun %0d cycles after its release at offset %0d", tile,
                          waited, offset));
        end
        @(negedge clk);
        waited++;
      end
      reg_expect_masked(ADDR_STATUS, 32'h0000_0003, 32'h0000_0001,
                        $sformatf("STATUS after tile %0d began at offset %0d from the last row before", tile, offset));
    end
    result_hold_at_row = -1;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic run_workload();
    real cycles;
    real macs;
    load_case("workload");
    watchdog_limit = 3 * beat_total + 20000;
    start_engine(1'b1);
    outlier_limit = outlier_total;
    outlier_on    = 1'b1;
    sources_on    = 1'b1;
    stall_check   = 1'b1;
    fork
      feed_tiles(0, tile_total - 1);
    join_none

    // Window of full load for power, from the rising edge that takes the second tile's first activation beat to
    // the one that takes the last beat, rounded inward to whole nanoseconds
    fork
      begin
        wait (act_next > tile_beat_start[1]);
        $display("FIGURE full_from_ns %0d", longint'($ceil(last_act_rise_ns)));
      end
    join_none
    wait_rows(row_total, 4 * beat_total + 4000);
    stall_check = 1'b0;
    $display("FIGURE full_to_ns %0d", longint'($floor(last_act_rise_ns)));

    cycles = real'(last_take_cycle - first_take_cycle + 1);
    macs   = MACS_PER_BEAT * real'(data_beat_total) / cycles;
    note($sformatf("%0d data beats in %0d port cycles, %0d engine stalls, %0d source gaps",
                   data_beat_total, last_take_cycle - first_take_cycle + 1, stall_count, source_gap_count));
    $display("FIGURE macs_per_cycle %.3f", macs);
    if (source_gap_count > 0) begin
      error($sformatf("the sources left %0d gaps during the sustained run, so the figure is not the engine's",
                      source_gap_count));
    end
    settle_and_close(tile_total);
  endtask

  task automatic run_idle();
    watchdog_limit = 20000;
    start_engine(1'b1);

    // Reset values
    reg_expect(ADDR_ID,       ID_VALUE,      "ID");
    reg_expect(ADDR_DEPTH,    DEPTH_RESET,   "DEPTH");
    reg_expect(ADDR_OUTLIERS, OUTLIER_RESET, "OUTLIERS");
    reg_expect(ADDR_STATUS,   STATUS_IDLE,   "STATUS");
    reg_expect(ADDR_TILES,    32'h0,         "TILES");
    reg_expect(ADDR_POWER,    POWER_ON,      "POWER");
    reg_expect(ADDR_ERROR,    32'h0,         "ERROR");
    reg_expect(16'h001C,      32'h0,         "unmapped 001C");
    reg_expect(16'hFFFC,      32'h0,         "unmapped FFFC");

    // Field widths, limits and read-only registers
    reg_write(ADDR_DEPTH, 32'hFFFF_F123);
    reg_expect(ADDR_DEPTH, 32'h0000_0123, "DEPTH after writing FFFFF123");
    reg_write(ADDR_OUTLIERS, 32'h0000_0009);
    reg_expect(ADDR_OUTLIERS, 32'h0000_0008, "OUTLIERS after writing 9");
    reg_write(ADDR_OUTLIERS, 32'h0000_0005);
    reg_expect(ADDR_OUTLIERS, 32'h0000_0005, "OUTLIERS after writing 5");
    reg_write(ADDR_OUTLIERS, 32'h0000_0000);
    reg_expect(ADDR_OUTLIERS, 32'h0000_0000, "OUTLIERS after writing 0");
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_TILES, 32'h5);
    reg_expect(ADDR_TILES, 32'h0, "TILES after a write");
    reg_write(ADDR_ERROR, 32'h1);
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after writing 1 with nothing set");
    reg_write(16'h0020, 32'hFFFF_FFFF);
    reg_expect(16'h0020, 32'h0, "unmapped 0020 after a write");
    reg_write(ADDR_DEPTH, DEPTH_RESET);
    reg_write(ADDR_OUTLIERS, OUTLIER_RESET);
    reg_expect(ADDR_DEPTH, DEPTH_RESET, "DEPTH restored");

    // Quiet window for idle power
    @(negedge clk);
    $display("FIGURE idle_from_ns %0d", longint'($realtime));
    clock_cycles(4000);
    $display("FIGURE idle_to_ns %0d", longint'($realtime));
    if (rows_taken != 0) begin
      error($sformatf("%0d result rows with no operands", rows_taken));
    end
    reg_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after the idle window");
    reg_expect(ADDR_TILES,  32'h0,       "TILES after the idle window");
    reg_expect(ADDR_POWER,  POWER_ON,    "POWER after the idle window");
    reg_expect(ADDR_ERROR,  32'h0,       "ERROR after the idle window");
  endtask

  task automatic run_depth();
    load_case("depth");
    watchdog_limit = 3 * beat_total + 2000 * tile_total + 10000;
    start_engine(1'b1);
    outlier_limit = outlier_total;
    outlier_on    = 1'b1;
    sources_on    = 1'b1;
    fork
      feed_tiles(0, tile_total - 1);
    join_none
    wait_rows(row_total, 3 * beat_total + 2000 * tile_total);
    settle_and_close(tile_total);
  endtask

  // Outlier beats start late and arrive at half rate, so the descriptor writes for later tiles land while
  // earlier tiles still wait for their outlier beats.
  task automatic run_outliers();
    load_case("outliers");
    watchdog_limit = 3 * (4 * beat_total + 3 * outlier_total) + 20000;
    start_engine(1'b1);
    outlier_limit = outlier_total;
    outlier_on    = 1'b0;
    outlier_rate  = 50;
    sources_on    = 1'b1;
    fork
      feed_tiles(0, tile_total - 1);
    join_none
    while (act_tiles < 2) begin
      @(negedge clk);
    end
    clock_cycles(150);
    if (rows_taken != 0) begin
      error($sformatf("%0d result rows before any outlier beat", rows_taken));
    end
    outlier_on = 1'b1;
    wait_rows(row_total, 4 * beat_total + 3 * outlier_total + 10000);
    settle_and_close(tile_total);

    // The case twice more, each tile begun at a different offset from the end of the one before
    outlier_rate = 100;
    for (int pass = 0; pass < 2; pass++) begin
      note($sformatf("paced tile starts, pass %0d", pass));
      restart_sources();
      paced_tiles(pass * (tile_total - 1));
      wait_rows(row_total, 4 * beat_total + 3 * outlier_total + 10000);
      settle_and_close((pass + 2) * tile_total);
    end
  endtask

  task automatic run_precision();
    load_case("precision");
    watchdog_limit = 4 * beat_total + 3 * outlier_total + 20000;
    start_engine(1'b1);
    outlier_limit = outlier_total;
    outlier_on    = 1'b1;
    sources_on    = 1'b1;
    fork
      feed_tiles(0, tile_total - 1);
    join_none
    wait_rows(row_total, 4 * beat_total + 3 * outlier_total + 10000);
    settle_and_close(tile_total);
  endtask

  task automatic run_stalls(input int seed);
    load_case("mixed");
    watchdog_limit = 8 * beat_total + 6 * outlier_total + 20000;
    random_state  = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    act_rate      = 55 + int'(next_random() % 35);
    weight_rate   = 55 + int'(next_random() % 35);
    outlier_rate  = 45 + int'(next_random() % 45);
    result_rate   = 40 + int'(next_random() % 50);
    note($sformatf("seed %0d: act %0d%%, weight %0d%%, outlier %0d%%, result_ready %0d%% with bursts low",
                   seed, act_rate, weight_rate, outlier_rate, result_rate));
    start_engine(1'b1);
    result_random = 1'b1;
    outlier_limit = outlier_total;
    outlier_on    = 1'b1;
    sources_on    = 1'b1;
    fork
      feed_tiles(0, tile_total - 1);
    join_none
    wait_rows(row_total, 8 * beat_total + 6 * outlier_total + 10000);
    result_random = 1'b0;
    settle_and_close(tile_total);
  endtask

  // rst_n alone while the lanes wait for outlier partials with rows half built, then the case again from its
  // first tile
  task automatic run_core_reset();
    int checks;
    load_case("short");
    watchdog_limit = 6 * beat_total + 4 * outlier_total + 20000;
    start_engine(1'b1);
    outlier_limit = 4 * SLICES;
    outlier_on    = 1'b1;
    sources_on    = 1'b1;
    fork
      feed_tiles(0, tile_total - 1);
    join_none
    while (act_tiles < 2) begin
      @(negedge clk);
    end
    clock_cycles(250);
    if (outlier_next != 4 * SLICES || rows_taken != 0) begin
      error($sformatf("before the reset: %0d outlier beats taken (32 offered), %0d rows (none possible)",
                      outlier_next, rows_taken));
    end
    note($sformatf("rst_n low at beat %0d with %0d outlier beats taken", act_next, outlier_next));

    @(negedge clk);
    rst_n         = 1'b0;
    feed_epoch++;
    flush_sources = 1'b1;
    clock_cycles(16);
    checks        = power_up_checks;
    rst_n         = 1'b1;

    // An access in the first reg_clk cycle after the reset ends
    reg_expect(ADDR_ID, ID_VALUE, "ID read as rst_n ends");
    reg_expect(ADDR_DEPTH, DEPTH_RESET, "DEPTH after rst_n");
    wait_power_up(400);
    expect_power_up_timed(checks);

    restart_sources();
    outlier_limit = outlier_total;
    fork
      feed_tiles(0, tile_total - 1);
    join_none
    wait_rows(row_total, 4 * beat_total + 3 * outlier_total);
    settle_and_close(tile_total);
  endtask

  // Each side's reset at each phase of the handshake, and an access in the first cycle after it ends
  task automatic run_reg_reset();
    logic [31:0] data;
    watchdog_limit = 30000;
    start_engine(1'b1);

    // rst_n, request open before the engine saw it: served after the reset (read returns reset values)
    reg_write(ADDR_DEPTH, 32'h0B2);
    note("rst_n with a read open and not yet acknowledged");
    @(negedge clk);
    rst_n = 1'b0;
    reg_lock();
    reg_raise(1'b0, ADDR_DEPTH, 32'h0);
    repeat (4) begin
      reg_step();
      if (cfg_ack) begin
        error("cfg_ack rose while rst_n held the register file in reset");
      end
    end
    @(negedge clk);
    rst_n = 1'b1;
    reg_step();
    wait_cfg_ack(1'b1, 100, "read held across rst_n");
    if (cfg_rdata !== DEPTH_RESET) begin
      error($sformatf("read held across rst_n returned %08h, expected the reset value %08h", cfg_rdata, DEPTH_RESET));
    end
    cfg_req = 1'b0;
    reg_step();
    wait_cfg_ack(1'b0, 100, "read held across rst_n");
    reg_port_busy = 1'b0;

    // rst_n, write open before the engine saw it: lands in the reset register file
    note("rst_n with a write open and not yet acknowledged");
    @(negedge clk);
    rst_n = 1'b0;
    reg_lock();
    reg_raise(1'b1, ADDR_DEPTH, 32'h0A1);
    reg_step();
    clock_cycles(16);
    rst_n = 1'b1;
    reg_step();
    wait_cfg_ack(1'b1, 100, "write held across rst_n");
    cfg_req = 1'b0;
    reg_step();
    wait_cfg_ack(1'b0, 100, "write held across rst_n");
    reg_port_busy = 1'b0;
    reg_expect(ADDR_DEPTH, 32'h0A1, "DEPTH after a write held across rst_n");

    // rst_n with request and acknowledge high: acknowledge falls, the access is repeated, acknowledge again
    note("rst_n with a read acknowledged and the request still high");
    reg_write(ADDR_DEPTH, 32'h0D4);
    reg_lock();
    reg_raise(1'b0, ADDR_DEPTH, 32'h0);
    reg_step();
    wait_cfg_ack(1'b1, 100, "read before rst_n");
    if (cfg_rdata !== 32'h0D4) begin
      error($sformatf("DEPTH read %08h, expected 000000d4", cfg_rdata));
    end
    @(negedge clk);
    rst_n = 1'b0;
    reg_step();
    wait_cfg_ack(1'b0, 10, "acknowledge falling while rst_n clears the engine's flag");
    clock_cycles(16);
    rst_n = 1'b1;
    reg_step();
    wait_cfg_ack(1'b1, 100, "second acknowledge of the read repeated after rst_n");
    if (cfg_rdata !== DEPTH_RESET) begin
      error($sformatf("read repeated after rst_n returned %08h, expected the reset value %08h", cfg_rdata, DEPTH_RESET));
    end
    cfg_req = 1'b0;
    reg_step();
    wait_cfg_ack(1'b0, 100, "read repeated after rst_n");
    reg_port_busy = 1'b0;

    note("rst_n with a write acknowledged and the request still high");
    reg_lock();
    reg_raise(1'b1, ADDR_DEPTH, 32'h0C3);
    reg_step();
    wait_cfg_ack(1'b1, 100, "write before rst_n");
    @(negedge clk);
    rst_n = 1'b0;
    reg_step();
    wait_cfg_ack(1'b0, 10, "acknowledge falling while rst_n clears the engine's flag");
    clock_cycles(16);
    rst_n = 1'b1;
    reg_step();
    wait_cfg_ack(1'b1, 100, "second acknowledge of the write repeated after rst_n");
    cfg_req = 1'b0;
    reg_step();
    wait_cfg_ack(1'b0, 100, "write repeated after rst_n");
    reg_port_busy = 1'b0;
    reg_expect(ADDR_DEPTH, 32'h0C3, "DEPTH after a write repeated after rst_n");

    // rst_n with the request dropped and acknowledge still high: not repeated, so the reset value stays
    note("rst_n with the request dropped and cfg_ack still high");
    reg_lock();
    reg_raise(1'b1, ADDR_DEPTH, 32'h0E5);
    reg_step();
    wait_cfg_ack(1'b1, 100, "write before rst_n");
    cfg_req = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    reg_step();
    wait_cfg_ack(1'b0, 10, "acknowledge falling after the request dropped in rst_n");
    clock_cycles(16);
    rst_n = 1'b1;
    reg_port_busy = 1'b0;

    // First reg_clk cycle after rst_n ends
    reg_write(ADDR_OUTLIERS, 32'h5);
    reg_expect(ADDR_OUTLIERS, 32'h5, "OUTLIERS written as rst_n ends");
    reg_expect(ADDR_DEPTH, DEPTH_RESET, "DEPTH after rst_n with the request already dropped");
    wait_power_up(400);

    // reg_rst_n with a request that the engine may not have seen: performed at most once
    note("reg_rst_n with a write open and not yet acknowledged");
    reg_write(ADDR_DEPTH, 32'h100);
    reg_lock();
    reg_raise(1'b1, ADDR_DEPTH, 32'h011);
    reg_step();
    reg_rst_n = 1'b0;
    cfg_req   = 1'b0;
    repeat (6) reg_step();
    reg_rst_n = 1'b1;
    reg_port_busy = 1'b0;
    reg_read(ADDR_DEPTH, data);
    if (data !== 32'h011 && data !== 32'h100) begin
      error($sformatf("DEPTH after reg_rst_n cut a write short: %08h, expected 00000011 or 00000100", data));
    end

    // reg_rst_n with request and acknowledge high
    note("reg_rst_n with a read acknowledged and the request still high");
    reg_lock();
    reg_raise(1'b0, ADDR_ID, 32'h0);
    reg_step();
    wait_cfg_ack(1'b1, 100, "read before reg_rst_n");
    if (cfg_rdata !== ID_VALUE) begin
      error($sformatf("ID read %08h before reg_rst_n", cfg_rdata));
    end
    reg_rst_n = 1'b0;
    cfg_req   = 1'b0;
    repeat (6) reg_step();
    reg_rst_n = 1'b1;
    reg_port_busy = 1'b0;
    reg_expect(ADDR_ID, ID_VALUE, "ID read as reg_rst_n ends");

    note("reg_rst_n with a write acknowledged and the request still high");
    reg_lock();
    reg_raise(1'b1, ADDR_DEPTH, 32'h022);
    reg_step();
    wait_cfg_ack(1'b1, 100, "write before reg_rst_n");
    reg_rst_n = 1'b0;
    cfg_req   = 1'b0;
    repeat (6) reg_step();
    reg_rst_n = 1'b1;
    reg_port_busy = 1'b0;
    reg_expect(ADDR_DEPTH, 32'h022, "DEPTH read as reg_rst_n ends");

    // reg_rst_n with the request dropped and acknowledge still high
    note("reg_rst_n with the request dropped and cfg_ack still high");
    reg_lock();
    reg_raise(1'b1, ADDR_DEPTH, 32'h033);
    reg_step();
    wait_cfg_ack(1'b1, 100, "write before reg_rst_n");
    cfg_req   = 1'b0;
    reg_rst_n = 1'b0;
    repeat (6) reg_step();
    reg_rst_n = 1'b1;
    reg_port_busy = 1'b0;
    reg_write(ADDR_OUTLIERS, 32'h2);
    reg_expect(ADDR_OUTLIERS, 32'h2, "OUTLIERS written as reg_rst_n ends");
    reg_expect(ADDR_DEPTH, 32'h033, "DEPTH after reg_rst_n with the request already dropped");

    // A read returns the value of its access even when the register changes before cfg_ack. The access
    // falls within four clk cycles of the reg_clk edge that registers cfg_req, and POWER[5] follows the pin
    // two or three clk cycles later, so a pin raised one reg_clk cycle after that edge changes POWER at least
    // two clk cycles after the access and about six before cfg_rdata is loaded.
    note("POWER read while pwr_sleep_req rises during the handshake");
    reg_lock();
    reg_raise(1'b0, ADDR_POWER, 32'h0);
    reg_step();
    reg_step();
    pwr_sleep_req = 1'b1;
    wait_cfg_ack(1'b1, 100, "read of POWER with pwr_sleep_req rising");
    if (cfg_rdata !== POWER_ON) begin
      error($sformatf("POWER read %08h with pwr_sleep_req raised after the access, expected %08h", cfg_rdata,
                      POWER_ON));
    end
    cfg_req = 1'b0;
    reg_step();
    wait_cfg_ack(1'b0, 100, "read of POWER with pwr_sleep_req rising");
    reg_port_busy = 1'b0;
    wait_sleep_ack(400);
    reg_expect(ADDR_POWER, POWER_SLEEP_RAIL_UP, "POWER asleep after the read");
    pwr_sleep_req = 1'b0;
    wait_power_up(400);

    // Nothing left behind
    reg_step();
    repeat (20) begin
      reg_step();
      if (cfg_ack) begin
        error("cfg_ack high with no request after the reset cases");
      end
    end
    reg_expect(ADDR_ERROR, 32'h0, "ERROR");
    reg_expect(ADDR_POWER, POWER_ON, "POWER");
  endtask

  // Sleep request in mid-tile: the tile completes, then acknowledge, rail down and up, wake, later tiles
  task automatic run_sleep();
    load_case("short");
    watchdog_limit = 6 * beat_total + 4 * outlier_total + 20000;
    start_engine(1'b1);
    outlier_limit = outlier_total;
    outlier_on    = 1'b1;
    sources_on    = 1'b1;
    fork
      feed_tiles(0, tile_total - 1);
    join_none
    wait_beats(tile_beat_start[0] + SCALE_BEATS + tile_depth[0] / 2, 2000);

    note("sleep request in mid-tile");
    tile_start_forbidden = 1'b1;
    pwr_sleep_req        = 1'b1;
    while (!pwr_sleep_ack) begin
      @(negedge clk);
    end
    note("pwr_sleep_ack high");
    if (rows_taken != ROWS_PER_TILE) begin
      error($sformatf("pwr_sleep_ack rose with %0d of the begun tile's %0d rows out", rows_taken, ROWS_PER_TILE));
    end
    if (act_next != tile_beat_start[1] || weight_next != tile_beat_start[1]) begin
      error($sformatf("the begun tile was not taken whole before sleep: beats %0d/%0d, tile ends at %0d",
                      act_next, weight_next, tile_beat_start[1]));
    end
    reg_expect(ADDR_POWER, POWER_SLEEP_RAIL_UP, "POWER asleep");

    pwr_rail_ok = 1'b0;
    clock_cycles(60);
    reg_expect(ADDR_ERROR, error_expected(1'b0), "ERROR after the rail dropped in sleep");
    reg_expect(ADDR_POWER, POWER_SLEEP_RAIL_DN, "POWER asleep with the rail down");
    clock_cycles(100);
    pwr_rail_ok = 1'b1;
    clock_cycles(60);
    if (!pwr_sleep_ack) begin
      error("pwr_sleep_ack fell while pwr_sleep_req was still high");
    end

    note("wake");
    pwr_sleep_req = 1'b0;
    wait_power_up(400);
    tile_start_forbidden = 1'b0;
    reg_expect(ADDR_ERROR, error_expected(1'b0), "ERROR after wake");
    wait_rows(row_total, 4 * beat_total + 3 * outlier_total);
    settle_and_close(tile_total);
  endtask

  // Rail down at a cold start, then a rail loss in mid-tile with the result port stalled
  task automatic run_rail_drop();
    load_case("short");
    watchdog_limit = 8 * beat_total + 4 * outlier_total + 20000;
    start_engine(1'b0);

    note("cold start with the rail down");
    result_hold_low = 1'b1;
    outlier_limit   = outlier_total;
    outlier_on      = 1'b1;
    sources_on      = 1'b1;
    fork
      feed_tiles(0, tile_total - 1);
    join_none
    clock_cycles(400);
    if (act_next != 0 || weight_next != 0 || outlier_next != 0 || !pwr_sleep_ack) begin
      error($sformatf("rail down: beats taken %0d/%0d/%0d, pwr_sleep_ack %b", act_next, weight_next, outlier_next,
                      pwr_sleep_ack));
    end
    if (beat_limit == 0) begin
      error("the register port did not take the first tile's descriptor with the rail down");
    end
    reg_expect(ADDR_ERROR, error_expected(1'b0), "ERROR at a cold start with the rail down");
    reg_expect(ADDR_POWER, POWER_OFF_RAIL_DN, "POWER at a cold start with the rail down");

    pwr_rail_ok = 1'b1;
    wait_power_up(400);
    reg_expect(ADDR_ERROR, error_expected(1'b0), "ERROR after power-up");

    wait_beats(tile_beat_start[1] + SCALE_BEATS + tile_depth[1] / 2, 3000);
    note($sformatf("rail lost at beat %0d, result_valid %b, result_ready low", act_next, result_valid));
    @(negedge clk);
    pwr_rail_ok       = 1'b0;
    result_hold_check = 1'b0;
    clock_cycles(4);
    ports_must_close  = 1'b1;
    clock_cycles(20);
    result_hold_low   = 1'b0;
    reg_expect(ADDR_ERROR, error_expected(1'b1), "ERROR after a rail loss");
    reg_expect(ADDR_POWER, POWER_OFF_RAIL_DN, "POWER after a rail loss");
    clock_cycles(200);

    pwr_rail_ok = 1'b1;
    wait_power_up(400);
    clock_cycles(100);
    reg_expect(ADDR_ERROR, error_expected(1'b1), "ERROR after the rail returned");

    // The sources restart at a tile boundary before the ports may open again
    note("case again from its first tile");
    restart_sources();
    ports_must_close  = 1'b0;
    reg_write(ADDR_ERROR, 32'h1);
    reg_expect(ADDR_ERROR, error_expected(1'b0), "ERROR after writing 1");
    result_hold_check = 1'b1;
    fork
      feed_tiles(0, tile_total - 1);
    join_none
    wait_rows(row_total, 4 * beat_total + 3 * outlier_total);
    settle_and_close(tile_total);
  endtask

  // The last row of every slice held at the result port long after the slices have nothing left to compute,
  // then an idle gap and more tiles, which need every row credit back
  task automatic run_credit();
    load_case("short");
    watchdog_limit = 6 * beat_total + 4 * outlier_total + 20000;
    start_engine(1'b1);
    result_hold_at_row = ROWS_PER_TILE - SLICES;
    outlier_limit      = outlier_total;
    outlier_on         = 1'b1;
    sources_on         = 1'b1;
    feed_tiles(0, 0);
    wait_rows(ROWS_PER_TILE - SLICES, 3000);
    clock_cycles(1500);
    if (!result_valid || rows_taken != ROWS_PER_TILE - SLICES) begin
      error($sformatf("result port while held: result_valid %b, %0d rows taken, expected %0d",
                      result_valid, rows_taken, ROWS_PER_TILE - SLICES));
    end
    reg_expect_masked(ADDR_STATUS, 32'h0000_000B, 32'h0000_0009, "STATUS with the last rows held");

    result_hold_at_row = -1;
    wait_rows(ROWS_PER_TILE, 1000);
    clock_cycles(400);
    if (rows_taken != ROWS_PER_TILE) begin
      error($sformatf("%0d rows after the first tile, expected %0d", rows_taken, ROWS_PER_TILE));
    end
    reg_expect(ADDR_TILES, 32'h1, "TILES after the first tile");

    note("tiles after the idle gap");
    fork
      feed_tiles(1, tile_total - 1);
    join_none
    wait_rows(row_total, 4 * beat_total + 3 * outlier_total);
    settle_and_close(tile_total);
  endtask

  // ==========================================================================
  // Non-finite results
  // ==========================================================================
  // Case nonfinite: tile 0 finite, tile 1 infinite and NaN scales, tile 2 infinite and NaN outlier pairs with
  // each lane alone in a row, tile 3 one NaN in its last row, tile 4 finite. The finite tiles' first rows hold
  // exponent 0x7F in every lane, one bit short of non-finite.
  localparam int FINITE_TILE   = 0;
  localparam int SCALE_TILE    = 1;
  localparam int OUTLIER_TILE  = 2;
  localparam int LAST_NAN_TILE = 3;
  localparam int LATE_TILE     = 4;

  task automatic check_nonfinite_plan();
    string      problem;
    logic [7:0] lanes;
    bit         alone [SLICES];
    int         scale_row;
    int         outlier_row;

    problem = "";
    alone   = '{default: 1'b0};
    if (tile_total != 5) begin
      problem = {problem, " five tiles;"};
    end
    for (int row = 0; row < row_total; row++) begin
      lanes = nonfinite_lanes(result_row[row]);
      if ((row / ROWS_PER_TILE == FINITE_TILE || row / ROWS_PER_TILE == LATE_TILE) && lanes != 0) begin
        problem = {problem, $sformatf(" row %0d of a finite tile is non-finite;", row)};
      end
      if (row / ROWS_PER_TILE == LAST_NAN_TILE && (lanes != 0) != (row % ROWS_PER_TILE == ROWS_PER_TILE - 1)) begin
        problem = {problem, $sformatf(" row %0d breaks the single NaN in the last row of tile 3;", row)};
      end
      if (row / ROWS_PER_TILE == OUTLIER_TILE) begin
        for (int lane = 0; lane < SLICES; lane++) begin
          if (lanes == 8'(1 << lane)) begin
            alone[lane] = 1'b1;
          end
        end
      end
    end
    foreach (alone[lane]) begin
      if (!alone[lane]) begin
        problem = {problem, $sformatf(" no row of tile 2 with lane %0d alone non-finite;", lane)};
      end
    end

    // Exponent 0x7F in every lane of the finite tiles' first rows
    for (int lane = 0; lane < SLICES; lane++) begin
      if (result_row[FINITE_TILE * ROWS_PER_TILE][16 * lane + 7 +: 8] != 8'h7F ||
          result_row[LATE_TILE * ROWS_PER_TILE][16 * lane + 7 +: 8] != 8'h7F) begin
        problem = {problem, $sformatf(" lane %0d of a finite tile's first row is not in [1, 2);", lane)};
      end
    end

    // Rows 0 and 1 of the scale tile, rows 1 to 5 of the outlier tile
    scale_row   = SCALE_TILE * ROWS_PER_TILE;
    outlier_row = OUTLIER_TILE * ROWS_PER_TILE;
    if (nonfinite_lanes(result_row[scale_row]) == 0 || nonfinite_lanes(result_row[scale_row + 1]) != 0 ||
        nonfinite_lanes(result_row[outlier_row + 1]) == 0 || nonfinite_lanes(result_row[outlier_row + 2]) != 0 ||
        nonfinite_lanes(result_row[outlier_row + 3]) == 0 || nonfinite_lanes(result_row[outlier_row + 4]) != 0 ||
        nonfinite_lanes(result_row[outlier_row + 5]) == 0) begin
      problem = {problem, " rows around the placed clears;"};
    end
    if (problem != "") begin
      fatal({"case nonfinite lacks what the run needs:", problem});
    end
  endtask

  task automatic feed_tile(input int tile);
    outlier_limit = tile_outlier_start[tile + 1];
    feed_tiles(tile, tile);
  endtask

  // The engine is between tiles. The sources go on from the start of the given tile.
  task automatic restart_sources_at(input int tile);
    restart_sources();
    act_next     = tile_beat_start[tile];
    weight_next  = tile_beat_start[tile];
    outlier_next = tile_outlier_start[tile];
    rows_taken   = tile * ROWS_PER_TILE;
    act_tiles    = tile;
    weight_tiles = tile;
    beat_limit   = tile_beat_start[tile];
  endtask

  task automatic hold_row(input int row);
    int waited;
    waited = 0;
    result_hold_at_row = row;
    while (!(rows_taken == row && result_valid)) begin
      if (waited >= 4000) begin
        fatal($sformatf("row %0d not on offer after %0d cycles (%0d rows taken)", row, waited, rows_taken));
      end
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic expect_error(input logic [31:0] expected, input string what);
    reg_expect(ADDR_ERROR, expected, what);
  endtask

  // Each row held while ERROR is read, cleared and read again
  task automatic step_rows(input int first, input int last, inout bit flag);
    logic [7:0] lanes;
    for (int row = first; row <= last; row++) begin
      hold_row(row);
      clock_cycles(4);
      lanes = nonfinite_lanes(result_row[row]);
      flag  = flag || lanes != 0;
      expect_error({30'd0, flag, 1'b0}, $sformatf("ERROR with row %0d on offer (non-finite lanes %02h)", row, lanes));
      reg_write(ADDR_ERROR, ERROR_NONFINITE);
      flag = lanes != 0;
      expect_error({30'd0, flag, 1'b0}, $sformatf("ERROR after a clear with row %0d held (non-finite lanes %02h)",
                                                  row, lanes));
    end
  endtask

  // An ERROR access with the held row taken at the edge that ends the cycle offset from the access's own. An
  // access whose cycle is not exact is repeated.
  task automatic access_with_take(input bit write, input int row, input int offset, output logic [31:0] read_data);
    bit placed;
    placed = 1'b0;
    for (int attempt = 0; attempt < 3 && !placed; attempt++) begin
      release_row   = row;
      release_edges = 2 + offset;
      release_cycle = -1;
      release_armed = 1'b1;
      reg_access(write, ADDR_ERROR, write ? ERROR_NONFINITE : 32'h0, read_data);
      release_armed = 1'b0;
      placed        = release_cycle >= 0 && release_cycle == access_cycle + offset;
    end
    if (!placed) begin
      error($sformatf("row %0d could not be taken %0d cycles from an ERROR access", row, offset));
    end
  endtask

  // Asleep with the rail down, pwr_rail_ok rises and pwr_sleep_req falls together, and one access is performed
  // after the settle count. CLOCK_ON and RESET_OFF are the sixteen cycles before the first cycle of ON, which
  // is the last cycle of pwr_sleep_ack high.
  task automatic wake_with_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                  output logic [31:0] read_data);
    @(negedge clk);
    pwr_rail_ok   = 1'b1;
    pwr_sleep_req = 1'b0;
    clock_cycles(16);
    reg_access(write, address, data, read_data);
    wait_power_up(400);
    if (!access_exact || access_cycle < ack_high_cycle - 16 || access_cycle >= ack_high_cycle) begin
      error($sformatf("%s %04h in cycle %0d is not within the power-up, which ends in cycle %0d",
                      write ? "write" : "read", address, access_cycle, ack_high_cycle));
    end
  endtask

  task automatic rail_loss();
    @(negedge clk);
    pwr_rail_ok       = 1'b0;
    result_hold_check = 1'b0;
    clock_cycles(4);
    ports_must_close  = 1'b1;
    clock_cycles(20);
    result_hold_at_row = -1;
    reg_expect(ADDR_POWER, POWER_OFF_RAIL_DN, "POWER after a rail loss");
  endtask

  task automatic run_nonfinite();
    logic [31:0] data;
    bit          flag;
    int          checks;
    int          scale_row;
    int          outlier_row;
    int          last_row;

    load_case("nonfinite");
    check_nonfinite_plan();
    scale_row   = SCALE_TILE * ROWS_PER_TILE;
    outlier_row = OUTLIER_TILE * ROWS_PER_TILE;
    last_row    = (LAST_NAN_TILE + 1) * ROWS_PER_TILE - 1;
    watchdog_limit = 80000;
    start_engine(1'b1);
    outlier_on = 1'b1;
    sources_on = 1'b1;

    reg_expect(ADDR_ID, ID_VALUE, "ID");
    expect_error(32'h0, "ERROR after rst_n");

    // Finite results
    feed_tile(FINITE_TILE);
    wait_rows(ROWS_PER_TILE, 4000);
    clock_cycles(20);
    expect_error(32'h0, "ERROR after a tile of finite results");

    // Infinite and NaN scales, row by row
    note("infinite and NaN token and channel scales, one row at a time");
    result_hold_at_row = scale_row;
    feed_tile(SCALE_TILE);
    flag = 1'b0;
    step_rows(scale_row, scale_row + ROWS_PER_TILE - 1, flag);

    // Infinite and NaN outlier pairs, row by row, with three clears placed against the rows
    note("infinite and NaN outlier pairs, one row at a time");
    result_hold_at_row = outlier_row;
    feed_tile(OUTLIER_TILE);
    step_rows(outlier_row, outlier_row + 1, flag);

    note("clear performed in the last cycle of a non-finite row");
    access_with_take(1'b1, outlier_row + 1, 0, data);
    hold_row(outlier_row + 2);
    expect_error(ERROR_NONFINITE, "ERROR after a clear performed in the last cycle of a non-finite row");
    reg_write(ADDR_ERROR, ERROR_NONFINITE);
    expect_error(32'h0, "ERROR after a clear with a finite row held");

    note("clear performed in the cycle after a non-finite row");
    hold_row(outlier_row + 3);
    expect_error(ERROR_NONFINITE, "ERROR with a non-finite row on offer");
    access_with_take(1'b1, outlier_row + 3, -1, data);
    hold_row(outlier_row + 4);
    expect_error(32'h0, "ERROR after a clear performed in the cycle after a non-finite row");

    note("read performed in the first cycle of a non-finite row");
    access_with_take(1'b0, outlier_row + 4, -1, data);
    if (data !== 32'h0) begin
      error($sformatf("ERROR read in the first cycle of a non-finite row: expected 00000000, read %08h", data));
    end
    hold_row(outlier_row + 5);
    if (offered_row != outlier_row + 5 || offered_since != access_cycle) begin
      error($sformatf("row %0d was first on offer in cycle %0d, not in the cycle of the read (%0d)", outlier_row + 5,
                      offered_since, access_cycle));
    end
    expect_error(ERROR_NONFINITE, "ERROR read after the first cycle of a non-finite row");
    reg_write(ADDR_ERROR, ERROR_NONFINITE);
    expect_error(ERROR_NONFINITE, "ERROR after a clear with a non-finite row held");
    flag = 1'b1;
    step_rows(outlier_row + 6, outlier_row + ROWS_PER_TILE - 1, flag);

    // One NaN, in the last row of a tile and taken at once
    result_hold_at_row = -1;
    feed_tile(LAST_NAN_TILE);
    wait_rows(last_row + 1, 4000);
    clock_cycles(20);
    if (taken_offer_cycles != 1) begin
      error($sformatf("the last row of tile %0d was on offer for %0d cycles, expected 1", LAST_NAN_TILE,
                      taken_offer_cycles));
    end
    expect_error(ERROR_NONFINITE, "ERROR after one NaN in the last row, taken at once");

    // ERROR[1] closes no port, and only its own write bit clears it
    reg_expect_masked(ADDR_STATUS, 32'h0000_000F, STATUS_IDLE, "STATUS with ERROR[1] set");
    reg_write(ADDR_ERROR, 32'h0);
    expect_error(ERROR_NONFINITE, "ERROR after writing 0");
    reg_write(ADDR_ERROR, ERROR_RAIL_LOST);
    expect_error(ERROR_NONFINITE, "ERROR after writing 1");
    reg_write(ADDR_ERROR, ~ERROR_NONFINITE);
    expect_error(ERROR_NONFINITE, "ERROR after writing FFFFFFFD");
    reg_write(ADDR_DEPTH, ERROR_NONFINITE);
    expect_error(ERROR_NONFINITE, "ERROR after writing 2 to DEPTH");
    reg_write(ADDR_ERROR | 16'h1000, ERROR_NONFINITE);
    expect_error(ERROR_NONFINITE, "ERROR after writing 2 to unmapped 1018");
    feed_tile(LATE_TILE);
    wait_rows(tile_total * ROWS_PER_TILE, 4000);
    clock_cycles(20);
    expect_error(ERROR_NONFINITE, "ERROR after a finite tile with ERROR[1] set");
    reg_write(ADDR_ERROR, ERROR_NONFINITE);
    expect_error(32'h0, "ERROR after a clear with nothing on offer");

    // reg_rst_n alone keeps the flag
    note("reg_rst_n alone with a finite row held after a non-finite one");
    restart_sources_at(SCALE_TILE);
    result_hold_at_row = scale_row + 1;
    feed_tile(SCALE_TILE);
    hold_row(scale_row + 1);
    expect_error(ERROR_NONFINITE, "ERROR with a finite row held after a non-finite one");
    reg_lock();
    reg_step();
    reg_rst_n = 1'b0;
    repeat (6) reg_step();
    reg_rst_n     = 1'b1;
    reg_port_busy = 1'b0;
    expect_error(ERROR_NONFINITE, "ERROR read as reg_rst_n ends");
    result_hold_at_row = -1;
    wait_rows(scale_row + ROWS_PER_TILE, 4000);

    // rst_n alone clears it, and the first tile after it sets it again
    note("rst_n alone with a non-finite row held");
    restart_sources_at(SCALE_TILE);
    result_hold_at_row = scale_row;
    feed_tile(SCALE_TILE);
    hold_row(scale_row);
    expect_error(ERROR_NONFINITE, "ERROR with a non-finite row held before rst_n");
    @(negedge clk);
    rst_n         = 1'b0;
    feed_epoch++;
    flush_sources = 1'b1;
    clock_cycles(16);
    checks        = power_up_checks;
    rst_n         = 1'b1;
    expect_error(32'h0, "ERROR read as rst_n ends");
    wait_power_up(400);
    expect_power_up_timed(checks);
    result_hold_at_row = -1;
    restart_sources_at(LAST_NAN_TILE);
    feed_tile(LAST_NAN_TILE);
    wait_rows(last_row + 1, 4000);
    clock_cycles(20);
    expect_error(ERROR_NONFINITE, "ERROR after the first tile after rst_n");
    reg_write(ADDR_ERROR, ERROR_NONFINITE);
    expect_error(32'h0, "ERROR after a clear between tiles");

    // Drain with rows held, then asleep, rail down and back
    note("sleep request with a non-finite row held");
    restart_sources_at(SCALE_TILE);
    result_hold_at_row = scale_row;
    feed_tile(SCALE_TILE);
    hold_row(scale_row);
    tile_start_forbidden = 1'b1;
    pwr_sleep_req        = 1'b1;
    clock_cycles(8);
    reg_expect_masked(ADDR_POWER, 32'h0000_0007, 32'(STATE_DRAIN), "POWER with a row held after a sleep request");
    reg_write(ADDR_ERROR, ERROR_NONFINITE);
    expect_error(ERROR_NONFINITE, "ERROR after a clear in DRAIN with a non-finite row held");
    hold_row(scale_row + 1);
    expect_error(ERROR_NONFINITE, "ERROR in DRAIN with a finite row held");
    reg_write(ADDR_ERROR, ERROR_NONFINITE);
    expect_error(32'h0, "ERROR after a clear in DRAIN with a finite row held");
    reg_expect_masked(ADDR_POWER, 32'h0000_0007, 32'(STATE_DRAIN), "POWER with the row still held");
    result_hold_at_row = -1;
    wait_sleep_ack(4000);
    if (rows_taken != scale_row + ROWS_PER_TILE) begin
      error($sformatf("pwr_sleep_ack rose with %0d rows taken, expected %0d", rows_taken, scale_row + ROWS_PER_TILE));
    end
    reg_expect(ADDR_POWER, POWER_SLEEP_RAIL_UP, "POWER asleep");
    expect_error(ERROR_NONFINITE, "ERROR asleep");
    pwr_rail_ok = 1'b0;
    clock_cycles(60);
    reg_expect(ADDR_POWER, POWER_SLEEP_RAIL_DN, "POWER asleep with the rail down");
    expect_error(ERROR_NONFINITE, "ERROR asleep with the rail down");

    // Accesses timed into a power-up: POWER shows where they land, then a read and a clear of ERROR
    note("POWER, then an ERROR read, then a clear, each performed during a power-up");
    wake_with_access(1'b0, ADDR_POWER, 32'h0, data);
    if (data[2:0] != STATE_CLOCK_ON && data[2:0] != STATE_RESET_OFF) begin
      error($sformatf("POWER read during the power-up: %08h, expected state 1 or 2", data));
    end
    tile_start_forbidden = 1'b0;
    expect_error(ERROR_NONFINITE, "ERROR after sleep, rail down and wake");
    pwr_sleep_req = 1'b1;
    wait_sleep_ack(400);
    pwr_rail_ok = 1'b0;
    clock_cycles(20);
    wake_with_access(1'b0, ADDR_ERROR, 32'h0, data);
    if (data !== ERROR_NONFINITE) begin
      error($sformatf("ERROR read during a power-up: expected %08h, read %08h", ERROR_NONFINITE, data));
    end
    pwr_sleep_req = 1'b1;
    wait_sleep_ack(400);
    pwr_rail_ok = 1'b0;
    clock_cycles(20);
    wake_with_access(1'b1, ADDR_ERROR, ERROR_NONFINITE, data);
    expect_error(32'h0, "ERROR after a clear during a power-up");

    // Clear asleep
    note("clear asleep");
    restart_sources_at(LAST_NAN_TILE);
    feed_tile(LAST_NAN_TILE);
    wait_rows(last_row + 1, 4000);
    pwr_sleep_req = 1'b1;
    wait_sleep_ack(400);
    expect_error(ERROR_NONFINITE, "ERROR asleep after a tile with a NaN");
    reg_write(ADDR_ERROR, ERROR_NONFINITE);
    expect_error(32'h0, "ERROR after a clear asleep");
    pwr_sleep_req = 1'b0;
    wait_power_up(400);
    expect_error(32'h0, "ERROR after wake");

    // Rail loss with a non-finite row held: each bit cleared by its own write bit
    note("rail loss with a non-finite row held");
    restart_sources_at(SCALE_TILE);
    result_hold_at_row = scale_row;
    feed_tile(SCALE_TILE);
    hold_row(scale_row);
    rail_loss();
    expect_error(ERROR_NONFINITE | ERROR_RAIL_LOST, "ERROR after a rail loss with a non-finite row held");
    reg_write(ADDR_ERROR, ERROR_NONFINITE);
    expect_error(ERROR_RAIL_LOST, "ERROR after writing 2 with the rail down");
    pwr_rail_ok = 1'b1;
    wait_power_up(400);
    clock_cycles(100);
    expect_error(ERROR_RAIL_LOST, "ERROR after the rail returned");
    restart_sources_at(LAST_NAN_TILE);
    ports_must_close = 1'b0;
    reg_write(ADDR_ERROR, ERROR_RAIL_LOST);
    expect_error(32'h0, "ERROR after writing 1");
    result_hold_check = 1'b1;
    feed_tile(LAST_NAN_TILE);
    wait_rows(last_row + 1, 4000);
    clock_cycles(20);
    expect_error(ERROR_NONFINITE, "ERROR after a tile once the ports reopened");

    note("rail loss between tiles with ERROR[1] set");
    rail_loss();
    expect_error(ERROR_NONFINITE | ERROR_RAIL_LOST, "ERROR after a rail loss with ERROR[1] set");
    restart_sources_at(LATE_TILE);
    ports_must_close = 1'b0;
    reg_write(ADDR_ERROR, ERROR_RAIL_LOST);
    expect_error(ERROR_NONFINITE, "ERROR after writing 1 with the rail down");
    pwr_rail_ok = 1'b1;
    wait_power_up(400);
    clock_cycles(100);
    expect_error(ERROR_NONFINITE, "ERROR after a rail loss and power-up");

    note("rail loss, both bits cleared by one write");
    rail_loss();
    expect_error(ERROR_NONFINITE | ERROR_RAIL_LOST, "ERROR after a second rail loss");
    ports_must_close = 1'b0;
    reg_write(ADDR_ERROR, ERROR_NONFINITE | ERROR_RAIL_LOST);
    expect_error(32'h0, "ERROR after writing 3 with the rail down");
    pwr_rail_ok = 1'b1;
    wait_power_up(400);
    result_hold_check = 1'b1;

    // Finite results after all of it
    feed_tile(LATE_TILE);
    wait_rows(tile_total * ROWS_PER_TILE, 4000);
    clock_cycles(20);
    expect_error(32'h0, "ERROR after a finite tile");
    if (act_next != beat_total || outlier_next != outlier_total) begin
      error($sformatf("beats taken act %0d outlier %0d, case has %0d and %0d", act_next, outlier_next, beat_total,
                      outlier_total));
    end
  endtask

  // ==========================================================================
  // rst_n in mid-cycle with transfers on offer
  // ==========================================================================
  // Each pass waits for a cycle with a tile in flight, an outlier beat and a result row both on offer with
  // their readies high, and drops rst_n at a set point of it, in either half of the clk cycle.
  task automatic run_reset_ports();
    int fall_percent [8] = '{6, 19, 31, 44, 56, 73, 88, 96};
    int low_cycles   [8] = '{4, 12, 5, 8, 4, 6, 12, 7};
    int checks;
    int waited;
    longint fall_ps;

    load_case("precision");
    watchdog_limit = 30000;
    start_engine(1'b1);
    outlier_limit = outlier_total;
    outlier_on    = 1'b1;
    sources_on    = 1'b1;

    for (int pass = 0; pass < 8; pass++) begin
      fork
        feed_tiles(0, tile_total - 1);
      join_none
      waited = 0;
      forever begin
        @(negedge clk);
        fall_ps = quiet_after(now_ps() + clk_period_ps * fall_percent[pass] / 100);
        wait_async(fall_ps);
        if (act_tiles > rows_taken / ROWS_PER_TILE && outlier_valid && outlier_ready && result_valid &&
            result_ready) begin
          break;
        end
        if (++waited >= 3000) begin
          fatal($sformatf("reset pass %0d: no cycle with an outlier beat and a result row on offer", pass));
        end
      end

      note($sformatf("rst_n falls %0d%% into a clk cycle with an outlier beat and row %0d on offer, low %0d cycles",
                     fall_percent[pass], rows_taken, low_cycles[pass]));
      rst_n = 1'b0;
      feed_epoch++;
      flush_sources = 1'b1;
      repeat (low_cycles[pass]) @(posedge clk);
      @(negedge clk);
      checks = power_up_checks;
      rst_n  = 1'b1;
      wait_power_up(400);
      expect_power_up_timed(checks);
      restart_sources();
    end
    if (reset_fall_checks < 8) begin
      error($sformatf("the outputs were judged at only %0d falls of rst_n", reset_fall_checks));
    end

    note("first tile again after the last reset");
    first_tile_again();
  endtask

  // The case's first tile whole, with nothing after it
  task automatic first_tile_again();
    fork
      feed_tiles(0, 0);
    join_none
    wait_rows(ROWS_PER_TILE, 3000);
    clock_cycles(100);
    if (rows_taken != ROWS_PER_TILE || act_next != tile_beat_start[1] || weight_next != tile_beat_start[1] ||
        outlier_next != tile_outlier_start[1]) begin
      error($sformatf("first tile: %0d rows, beats %0d/%0d and %0d outlier beats taken, expected %0d, %0d and %0d",
                      rows_taken, act_next, weight_next, outlier_next, ROWS_PER_TILE, tile_beat_start[1],
                      tile_outlier_start[1]));
    end
    reg_expect_masked(ADDR_STATUS, 32'h0000_000B, 32'h0, "STATUS after the first tile");
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after the first tile");
  endtask

  // ==========================================================================
  // Rail loss with transfers on offer in the flush cycle
  // ==========================================================================
  // The pin falls just after a falling edge of clk. The synchronized fall is first seen in cycle c, which ends at
  // the third rising edge after the pin, and c+1 is the flush cycle. A held row is released so that
  // result_ready first rises in the cycle named by ready_cycle (-1, 0 or 1 from c), or not at all with 9.
  task automatic flush_loss(input int ready_cycle, input string what);
    int      rows_before;
    int      outliers_before;
    int      act_before;
    int      weight_before;
    int      tiles_read;
    logic [31:0] data;

    note({"rail loss ", what});
    @(negedge clk);
    #0.002;
    pwr_rail_ok       = 1'b0;
    result_hold_check = 1'b0;

    // result_ready follows result_hold_at_row at the next falling edge
    for (int edge_index = 1; edge_index <= 3; edge_index++) begin
      if (ready_cycle + 2 == edge_index) begin
        result_hold_at_row = -1;
      end
      @(negedge clk);
      #0.002;
    end

    // Falling edge in c+1
    rows_before     = rows_taken;
    outliers_before = outlier_next;
    act_before      = act_next;
    weight_before   = weight_next;
    if ({act_ready, weight_ready, outlier_ready, result_valid, pwr_sleep_ack} !== 5'b00000) begin
      error($sformatf("flush cycle of a rail loss %s: expected every ready, result_valid and pwr_sleep_ack low, %s",
                      what, port_flags()));
    end

    // Falling edge in c+2, after the edge that ends the flush cycle
    @(negedge clk);
    #0.002;
    if (rows_taken != rows_before || outlier_next != outliers_before || act_next != act_before ||
        weight_next != weight_before) begin
      error($sformatf("rail loss %s: taken at the edge that ends the flush cycle: %0d rows, %0d outlier beats, %0d/%0d operand beats",
                      what, rows_taken - rows_before, outlier_next - outliers_before, act_next - act_before,
                      weight_next - weight_before));
    end
    if (pwr_sleep_ack !== 1'b1 || {act_ready, weight_ready, outlier_ready, result_valid} !== 4'b0000) begin
      error($sformatf("cycle after the flush cycle of a rail loss %s: expected pwr_sleep_ack high and the ports closed, %s",
                      what, port_flags()));
    end

    clock_cycles(2);
    ports_must_close   = 1'b1;
    result_hold_at_row = -1;
    clock_cycles(10);
    reg_expect_masked(ADDR_ERROR, ERROR_RAIL_LOST, ERROR_RAIL_LOST, {"ERROR after a rail loss ", what});

    // TILES counts the tiles whose last row has left, so it equals the whole tiles at the receiver
    reg_read(ADDR_TILES, data);
    tiles_read = int'(data);
    flush_tiles_done += rows_taken / ROWS_PER_TILE;
    if (tiles_read != flush_tiles_done) begin
      error($sformatf("rail loss %s: TILES reads %0d with %0d whole tiles received since rst_n", what, tiles_read,
                      flush_tiles_done));
    end

    // Rail back, the case again from its first tile
    pwr_rail_ok = 1'b1;
    wait_power_up(400);
    restart_sources();
    ports_must_close = 1'b0;
    reg_write(ADDR_ERROR, ERROR_RAIL_LOST);
    result_hold_check = 1'b1;
  endtask

  task automatic wait_outlier_stream(input int beats);
    int waited;
    waited = 0;
    forever begin
      @(negedge clk);
      #0.002;
      if (act_tiles - rows_taken / ROWS_PER_TILE >= 2 && outlier_next >= beats && outlier_valid && outlier_ready) begin
        break;
      end
      if (++waited >= 4000) begin
        fatal($sformatf("no outlier stream with two tiles in flight after %0d cycles (%0d outlier beats)", waited,
                        outlier_next));
      end
    end
  endtask

  int flush_tiles_done = 0;

  task automatic run_flush_ports();
    int last_row;
    int middle_row;

    load_case("precision");
    watchdog_limit = 40000;
    start_engine(1'b1);
    outlier_limit = outlier_total;
    outlier_on    = 1'b1;
    sources_on    = 1'b1;
    last_row      = ROWS_PER_TILE - 1;
    middle_row    = SLICES + 1;

    // Outlier beats offered in every cycle, two tiles in flight, before and while rows leave
    for (int pass = 0; pass < 2; pass++) begin
      fork
        feed_tiles(0, tile_total - 1);
      join_none
      wait_outlier_stream(8 + 142 * pass);
      flush_loss(9, $sformatf("with the outlier port taking beat %0d", outlier_next));
    end

    // A held row released at the flush cycle, or at the cycle of the loss or the one before it. A tile whose
    // last row is taken at the end of c has left and counts in TILES.
    for (int ready_cycle = 1; ready_cycle >= -1; ready_cycle--) begin
      for (int which = 0; which < (ready_cycle >= 0 ? 2 : 1); which++) begin
        fork
          feed_tiles(0, tile_total - 1);
        join_none
        hold_row(which == 0 ? middle_row : last_row);
        if (act_tiles - rows_taken / ROWS_PER_TILE < 2) begin
          error($sformatf("row %0d held with %0d tiles begun: expected two tiles in flight", rows_taken, act_tiles));
        end
        flush_loss(ready_cycle, $sformatf("with row %0d held and result_ready raised in cycle c%s", rows_taken,
                                          ready_cycle == 0 ? "" : (ready_cycle > 0 ? "+1" : "-1")));
      end
    end
    if (flush_cycle_checks < 7) begin
      error($sformatf("the flush cycle was judged after only %0d rail falls", flush_cycle_checks));
    end

    note("first tile again after the last loss");
    first_tile_again();
    reg_expect(ADDR_TILES, 32'(flush_tiles_done + 1), "TILES after the first tile again");
  endtask

  // ==========================================================================
  // Rail loss against a clear of ERROR[0]
  // ==========================================================================
  // The rail drops in ON and returns, so ERROR[0] is set and the ports stay closed
  task automatic rail_cycle(input int down_cycles);
    @(negedge clk);
    pwr_rail_ok = 1'b0;
    clock_cycles(4);
    ports_must_close = 1'b1;
    clock_cycles(down_cycles);
    pwr_rail_ok = 1'b1;
    wait_power_up(400);
  endtask

  // A write of 1 to ERROR, performed in cycle w, with pwr_rail_ok falling so that its synchronized fall is first
  // seen in cycle w + offset. The rising clk edges after the reg_clk edge that registers the write are E1, E2
  // and E3, and w runs from E2 to E3. A pin that falls between E(offset) and E(offset + 1) is first seen in the
  // cycle that begins at E(offset + 2).
  task automatic clear_against_loss(input int offset, output int seen_offset);
    longint registered_ps;
    longint drop_ps;
    longint drop_cycle;
    int     count;

    // The clear may open the ports for a few cycles before the loss closes them
    ports_must_close = 1'b0;
    reg_lock();
    reg_step();
    registered_ps = reg_clk_rise_after(now_ps());
    drop_ps       = quiet_after(clk_rise_after(registered_ps) + offset * clk_period_ps - clk_half_ps);
    drop_cycle    = -1;
    fork
      begin
        wait_async(drop_ps);
        pwr_rail_ok = 1'b0;
        drop_cycle  = cycle;
      end
    join_none
    count     = access_count;
    cfg_write = 1'b1;
    cfg_addr  = ADDR_ERROR;
    cfg_wdata = ERROR_RAIL_LOST;
    cfg_req   = 1'b1;
    reg_step();
    wait_cfg_ack(1'b1, 200, "write of ERROR against a rail loss");
    cfg_req = 1'b0;
    reg_step();
    wait_cfg_ack(1'b0, 200, "write of ERROR against a rail loss");
    reg_port_busy = 1'b0;
    while (drop_cycle < 0) begin
      @(negedge clk);
    end
    if (access_count != count + 1 || !access_exact) begin
      error("bench: the write of ERROR against a rail loss was not followed to its cycle");
    end
    seen_offset = int'(drop_cycle + 2 - access_cycle);
  endtask

  function automatic string signed_text(input int value);
    return (value > 0) ? $sformatf("+%0d", value) : (value < 0 ? $sformatf("%0d", value) : "");
  endfunction

  task automatic run_error_clear();
    int          seen;
    bit          flag_expected;
    logic [31:0] data;

    watchdog_limit = 20000;
    start_engine(1'b1);
    flag_expected = 1'b0;
    for (int offset = -3; offset <= 4; offset++) begin
      if (!flag_expected) begin
        rail_cycle(12);
        reg_expect_masked(ADDR_ERROR, ERROR_RAIL_LOST, ERROR_RAIL_LOST, "ERROR after a rail loss in ON");
      end

      clear_against_loss(offset, seen);
      if (seen != offset) begin
        error($sformatf("bench: rail fall seen in cycle w%s of the clear, planned w%s", signed_text(seen),
                        signed_text(offset)));
      end
      flag_expected = offset >= 0;
      clock_cycles(12);
      pwr_rail_ok = 1'b1;
      wait_power_up(400);

      // ERROR first, then whether the ports opened, then the closed ports are watched again
      reg_read(ADDR_ERROR, data);
      if (data[0] !== flag_expected) begin
        error($sformatf("rail loss seen in cycle w%s of a clear of ERROR performed in cycle w: ERROR[0] reads %b after the power-up, expected %b",
                        signed_text(offset), data[0], flag_expected));
      end
      reg_read(ADDR_STATUS, data);
      if (data[2] !== !flag_expected) begin
        error($sformatf("rail loss seen in cycle w%s of a clear of ERROR: STATUS[2] (ports open) reads %b after the power-up, expected %b",
                        signed_text(offset), data[2], !flag_expected));
      end
      ports_must_close = flag_expected;
    end

    ports_must_close = 1'b0;
    reg_write(ADDR_ERROR, ERROR_RAIL_LOST);
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after the last clear");
    reg_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after the last clear");
  endtask

  // ==========================================================================
  // Settle count on both power inputs
  // ==========================================================================
  // Rising clk edges from a change of the pin at a falling edge until pwr_sleep_ack is seen low: 2 synchronizer
  // stages, 16 settle cycles, 8 in CLOCK_ON, 8 in RESET_OFF and 1 for the registered output
  localparam int WAKE_ACK_EDGES = 35;

  task automatic expect_wake_edges(input string what);
    int edges;
    edges = 0;
    while (pwr_sleep_ack) begin
      if (edges > WAKE_ACK_EDGES + 40) begin
        fatal($sformatf("%s: pwr_sleep_ack still high %0d clk edges later", what, edges));
      end
      @(posedge clk);
      edges++;
      @(negedge clk);
    end
    if (edges != WAKE_ACK_EDGES) begin
      error($sformatf("%s: pwr_sleep_ack fell %0d clk edges later, expected %0d", what, edges, WAKE_ACK_EDGES));
    end
  endtask

  task automatic expect_no_wake(input int cycles, input string what);
    int low_cycles;
    low_cycles = 0;
    repeat (cycles) begin
      @(negedge clk);
      if (!pwr_sleep_ack) begin
        low_cycles++;
      end
    end
    if (low_cycles > 0) begin
      error($sformatf("%s: pwr_sleep_ack low for %0d of %0d cycles, expected no power-up", what, low_cycles, cycles));
    end
  endtask

  task automatic enter_sleep(input int rail_up_cycles);
    pwr_sleep_req = 1'b1;
    wait_sleep_ack(400);
    clock_cycles(rail_up_cycles);
    reg_expect(ADDR_POWER, POWER_SLEEP_RAIL_UP, "POWER asleep with the rail up");
  endtask

  task automatic run_settle();
    watchdog_limit = 12000;
    start_engine(1'b1);

    note("asleep with the rail up for 40 cycles, then pwr_sleep_req falls");
    enter_sleep(40);
    @(negedge clk);
    pwr_sleep_req = 1'b0;
    expect_wake_edges("pwr_sleep_req fell in SLEEP after 40 cycles of the rail up");
    reg_expect(ADDR_POWER, POWER_ON, "POWER after the wake");

    note("pwr_sleep_req low for 4 cycles, then 15, in SLEEP with the rail up");
    enter_sleep(40);
    @(negedge clk);
    pwr_sleep_req = 1'b0;
    clock_cycles(4);
    pwr_sleep_req = 1'b1;
    expect_no_wake(60, "pwr_sleep_req low for 4 cycles in SLEEP");
    reg_expect(ADDR_POWER, POWER_SLEEP_RAIL_UP, "POWER after pwr_sleep_req was low for 4 cycles");
    @(negedge clk);
    pwr_sleep_req = 1'b0;
    clock_cycles(15);
    pwr_sleep_req = 1'b1;
    expect_no_wake(60, "pwr_sleep_req low for 15 cycles in SLEEP");
    reg_expect(ADDR_POWER, POWER_SLEEP_RAIL_UP, "POWER after pwr_sleep_req was low for 15 cycles");
    @(negedge clk);
    pwr_sleep_req = 1'b0;
    expect_wake_edges("pwr_sleep_req fell for good after two short lows");

    // The board drops pwr_sleep_req a cycle or two before it drops the rail: neither a power-up nor a rail loss
    for (int lead = 1; lead <= 2; lead++) begin
      note($sformatf("pwr_sleep_req falls %0d cycles before pwr_rail_ok in SLEEP", lead));
      enter_sleep(40);
      @(negedge clk);
      pwr_sleep_req = 1'b0;
      clock_cycles(lead);
      pwr_rail_ok = 1'b0;
      expect_no_wake(40, $sformatf("pwr_sleep_req fell %0d cycles before the rail", lead));
      reg_expect(ADDR_POWER, 32'h0000_01C5, "POWER asleep with the rail down and pwr_sleep_req low");
      reg_expect(ADDR_ERROR, 32'h0, "ERROR after the rail fell in SLEEP");
      @(negedge clk);
      pwr_rail_ok = 1'b1;
      expect_wake_edges("pwr_rail_ok rose in SLEEP with pwr_sleep_req low");
      reg_expect(ADDR_ERROR, 32'h0, "ERROR after the wake");
    end

    note("rst_n with pwr_sleep_req high and the rail up, then pwr_sleep_req falls 50 cycles after the release");
    @(negedge clk);
    rst_n         = 1'b0;
    pwr_sleep_req = 1'b1;
    clock_cycles(8);
    rst_n = 1'b1;
    expect_no_wake(50, "50 cycles after rst_n with pwr_sleep_req high");
    reg_expect(ADDR_POWER, 32'h0000_01F0, "POWER after rst_n with pwr_sleep_req high");
    @(negedge clk);
    pwr_sleep_req = 1'b0;
    expect_wake_edges("pwr_sleep_req fell 50 cycles after rst_n");
    reg_expect(ADDR_POWER, POWER_ON, "POWER after the wake from OFF");
    reg_expect(ADDR_ERROR, 32'h0, "ERROR at the end");
  endtask

  // ==========================================================================
  // rst_n against an open register handshake
  // ==========================================================================
  task automatic core_reset_pulse(input longint fall_ps, input longint rise_ps);
    fork
      begin
        wait_async(fall_ps);
        rst_n = 1'b0;
        wait_async(rise_ps);
        rst_n = 1'b1;
      end
    join_none
  endtask

  // A write of OUTLIERS or a read of DEPTH is acknowledged and the requester holds cfg_req for some reg_clk
  // cycles more. rst_n falls and is released in that time, so the access is performed again. The requester then
  // drops cfg_req, waits for cfg_ack low and raises a read of ID at the next reg_clk edge.
  task automatic stale_ack_case(input bit write, input int hold, input int low, input longint fall_delay_ps,
                                input int index);
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] second_data;
    bit          ack_fell;
    bit          second_ack;
    longint      fall_ps;
    longint      rise_ps;
    int          settled;
    string       what;

    value = write ? 32'(1 + index % 7) : 32'h0A0 + 32'(index);
    what  = $sformatf("%s, cfg_req held %0d reg_clk cycles after cfg_ack, rst_n low %0d cycles %0d ps after cfg_ack was seen",
                      write ? "write of OUTLIERS" : "read of DEPTH", hold, low, fall_delay_ps);
    if (!write) begin
      reg_write(ADDR_DEPTH, value);
    end

    reg_lock();
    reg_raise(write, write ? ADDR_OUTLIERS : ADDR_DEPTH, value);
    reg_step();
    wait_cfg_ack(1'b1, 100, what);
    if (!write && cfg_rdata !== value) begin
      error($sformatf("%s: the read before the reset returned %08h, expected %08h", what, cfg_rdata, value));
    end
    fall_ps = quiet_after(now_ps() + fall_delay_ps);
    rise_ps = quiet_after(fall_ps + low * clk_period_ps);
    core_reset_pulse(fall_ps, rise_ps);

    // cfg_ack low shows that the reg_clk side has seen the flag low
    ack_fell   = 1'b0;
    second_ack = 1'b0;
    settled    = 0;
    repeat (hold) begin
      reg_step();
      if (!cfg_ack) begin
        ack_fell = 1'b1;
      end else if (ack_fell && !second_ack) begin
        second_ack  = 1'b1;
        second_data = cfg_rdata;
      end
      settled = (ack_fell && now_ps() > rise_ps) ? settled + 1 : 0;
    end
    if (!rst_n || now_ps() < rise_ps) begin
      fatal($sformatf("bench: %s: rst_n not released before cfg_req falls", what));
    end
    cfg_req = 1'b0;
    reg_step();
    wait_cfg_ack(1'b0, 20, what);

    // Next request at the edge after cfg_ack is seen low
    cfg_write = 1'b0;
    cfg_addr  = ADDR_ID;
    cfg_req   = 1'b1;
    reg_step();
    wait_cfg_ack(1'b1, 100, {"read of ID after ", what});
    if (cfg_rdata !== ID_VALUE) begin
      error($sformatf("read of ID after %s returned %08h, expected %08h", what, cfg_rdata, ID_VALUE));
    end
    cfg_req = 1'b0;
    reg_step();
    wait_cfg_ack(1'b0, 100, {"read of ID after ", what});
    reg_port_busy = 1'b0;

    // The access is repeated on the reset register file once the reset has ended and the reg_clk side has seen
    // the flag low with cfg_req still high. Two reg_clk cycles of cfg_req high after both make it certain, and
    // with fewer the write may be lost to the reset.
    if (!write && second_ack && second_data !== DEPTH_RESET) begin
      error($sformatf("%s: the read repeated after rst_n returned %08h, expected the reset value %08h", what,
                      second_data, DEPTH_RESET));
    end
    if (write) begin
      reg_read(ADDR_OUTLIERS, data);
      if (data !== value && (settled >= 2 || second_ack || data !== OUTLIER_RESET)) begin
        error($sformatf("%s: OUTLIERS reads %08h after the reset, expected %08h%s", what, data, value,
                        (settled >= 2 || second_ack) ? "" : " or the reset value"));
      end
    end
  endtask

  // The rail stays down, so the slices stay off and the register port alone is at work
  task automatic run_stale_ack();
    int     index;
    longint window_ps;

    watchdog_limit = 20000;
    start_engine(1'b0);
    index = 0;
    for (int write = 1; write >= 0; write--) begin
      for (int hold = 1; hold <= 5; hold++) begin
        for (int low = 4; low <= (hold < 5 ? 8 : 4); low += 4) begin
          window_ps = hold * 2 * REG_CLK_HALF_PS - low * clk_period_ps - 500;
          for (int place = 0; place < 2 && window_ps >= 0; place++) begin
            stale_ack_case(write[0], hold, low, 200 + place * window_ps, index);
            index++;
          end
        end
      end
    end
    note($sformatf("%0d handshakes with rst_n in the requester's hold", index));
    reg_expect(ADDR_ID, ID_VALUE, "ID at the end");
  endtask

  // A read of DEPTH is performed at clk edge A, which is the third rising clk edge after the reg_clk edge that
  // registers it. R1 is the first reg_clk edge after A, so the reg_clk side has seen the flag before rst_n falls,
  // and the first cfg_ack must carry the value read at A. The rail stays down, as in the run above.
  task automatic run_read_hold();
    logic [31:0] value;
    longint      registered_ps;
    longint      access_ps;
    longint      first_edge_ps;
    longint      fall_ps;
    longint      rise_ps;
    int          index;

    watchdog_limit = 20000;
    start_engine(1'b0);
    index = 0;
    for (int low = 4; low <= 5; low++) begin
      for (int step = 0; step <= 24; step++) begin
        value = 32'h200 + 32'(index);
        reg_write(ADDR_DEPTH, value);
        reg_lock();
        reg_step();
        registered_ps = reg_clk_rise_after(now_ps());
        access_ps     = clk_rise_after(clk_rise_after(clk_rise_after(registered_ps)));
        first_edge_ps = reg_clk_rise_after(access_ps);

        // The step at 0 ps is taken 2 ps after R1, to stay off the reg_clk edge
        fall_ps = first_edge_ps + (step == 0 ? 2 : 100 * step);
        rise_ps = fall_ps + low * clk_period_ps;
        core_reset_pulse(fall_ps, rise_ps);
        cfg_write = 1'b0;
        cfg_addr  = ADDR_DEPTH;
        cfg_req   = 1'b1;
        reg_step();
        wait_cfg_ack(1'b1, 100, "read of DEPTH with rst_n after the flag");
        if (cfg_rdata !== value) begin
          error($sformatf("read of DEPTH, rst_n falling %0d ps after the first reg_clk edge after the access and low %0d cycles: the first cfg_ack carries %08h, expected %08h",
                          fall_ps - first_edge_ps, low, cfg_rdata, value));
        end
        if (now_ps() < rise_ps || longint'(access_time * 1000.0) != registered_ps) begin
          error($sformatf("bench: read of DEPTH at step %0d was not placed as planned", step));
        end
        cfg_req = 1'b0;
        reg_step();
        wait_cfg_ack(1'b0, 100, "read of DEPTH with rst_n after the flag");
        reg_port_busy = 1'b0;
        index++;
      end
    end
    note($sformatf("%0d reads with rst_n after the flag", index));
    reg_expect(ADDR_ID, ID_VALUE, "ID at the end");
    reg_expect(ADDR_DEPTH, DEPTH_RESET, "DEPTH after the last rst_n");
  endtask

  // ==========================================================================
  // Framing in rows
  // ==========================================================================
  // Two tiles at K = 1 with no outlier pairs, every activation and weight 1 and every weight scale 1.0. Token t
  // has the scale 2^t in the first tile and 2^(R-1-t) in the second, so row (t, s) holds that scale in every lane.
  task automatic make_scale_case();
    logic [16*ROWS-1:0] scales;
    int                 exponent;

    tile_total    = 2;
    beat_total    = 2 * (SCALE_BEATS + 1);
    outlier_total = 0;
    row_total     = 2 * ROWS_PER_TILE;
    for (int tile = 0; tile < 2; tile++) begin
      tile_word[tile] = 32'h0;
      for (int token = 0; token < ROWS; token++) begin
        exponent = (tile == 0) ? token : ROWS - 1 - token;
        scales[16 * token +: 16] = 16'((15 + exponent) << 10);
        for (int slice = 0; slice < SLICES; slice++) begin
          result_row[tile * ROWS_PER_TILE + token * SLICES + slice] = {SLICES{16'((127 + exponent) << 7)}};
        end
      end
      for (int beat = 0; beat < SCALE_BEATS; beat++) begin
        act_beat[tile * (SCALE_BEATS + 1) + beat]    = scales[4 * ROWS * beat +: 4 * ROWS];
        weight_beat[tile * (SCALE_BEATS + 1) + beat] = {SLICES{32'h3C00_3C00}};
      end
      act_beat[tile * (SCALE_BEATS + 1) + SCALE_BEATS]    = {ROWS{4'h1}};
      weight_beat[tile * (SCALE_BEATS + 1) + SCALE_BEATS] = {64{4'h1}};
    end
    frame_case($sformatf("scales at %0d rows", ROWS));
  endtask

  task automatic run_rows();
    make_scale_case();
    watchdog_limit = 10000;
    start_engine(1'b1);
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    outlier_limit = 0;
    outlier_on    = 1'b1;
    sources_on    = 1'b1;
    fork
      feed_tiles(0, tile_total - 1);
    join_none
    wait_rows(row_total, 4000);
    settle_and_close(tile_total);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    note($sformatf("test %s, clk period %.4f ns", test_name, period_ns));

    case (test_name)
      "workload":    run_workload();
      "idle":        run_idle();
      "depth":       run_depth();
      "outliers":    run_outliers();
      "precision":   run_precision();
      "stalls":      run_stalls(seed);
      "core_reset":  run_core_reset();
      "reg_reset":   run_reg_reset();
      "sleep":       run_sleep();
      "rail_drop":   run_rail_drop();
      "credit":      run_credit();
      "nonfinite":   run_nonfinite();
      "reset_ports": run_reset_ports();
      "flush_ports": run_flush_ports();
      "error_clear": run_error_clear();
      "settle":      run_settle();
      "stale_ack":   run_stale_ack();
      "read_hold":   run_read_hold();
      "rows":        run_rows();
      default:       fatal($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
