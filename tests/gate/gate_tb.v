// ============================================================================
// gate_tb.v
// Four-state reset and isolation runs on the netlists
// ============================================================================

`timescale 1ns/1ps

module gate_tb;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================
  localparam ROWS_PER_TILE  = 48;
  localparam OUTLIER_BEATS  = 384;
  localparam SCALE_BEATS    = 4;
  localparam MAX_BEATS      = 8192;
  localparam MAX_ROWS       = 1024;
  localparam MAX_MESSAGES   = 30;

  localparam ADDR_ID        = 16'h0000;
  localparam ADDR_DEPTH     = 16'h0004;
  localparam ADDR_OUTLIERS  = 16'h0008;
  localparam ADDR_STATUS    = 16'h000C;
  localparam ADDR_TILES     = 16'h0010;
  localparam ADDR_POWER     = 16'h0014;
  localparam ADDR_ERROR     = 16'h0018;

  localparam POWER_ON       = 32'h0000_0013;
  localparam POWER_OFF_DOWN = 32'h0000_01C0;
  localparam POWER_SLEEP_DN = 32'h0000_01E5;

  // ==========================================================================
  // Ports
  // ==========================================================================
  reg          clk           = 1'b0;
  reg          rst_n         = 1'b0;
  reg          act_valid     = 1'b0;
  wire         act_ready;
  reg  [23:0]  act_data      = 24'd0;
  reg          weight_valid  = 1'b0;
  wire         weight_ready;
  reg  [255:0] weight_data   = 256'd0;
  reg          outlier_valid = 1'b0;
  wire         outlier_ready;
  reg  [255:0] outlier_data  = 256'd0;
  wire         result_valid;
  reg          result_ready  = 1'b1;
  wire [127:0] result_data;
  reg          reg_clk       = 1'b0;
  reg          reg_rst_n     = 1'b0;
  reg          cfg_req       = 1'b0;
  reg          cfg_write     = 1'b0;
  reg  [15:0]  cfg_addr      = 16'd0;
  reg  [31:0]  cfg_wdata     = 32'd0;
  wire         cfg_ack;
  wire [31:0]  cfg_rdata;
  reg          pwr_sleep_req = 1'b0;
  reg          pwr_rail_ok   = 1'b1;
  wire         pwr_sleep_ack;
  reg          scan_en       = 1'b0;
  reg  [15:0]  scan_in       = 16'd0;
  wire [15:0]  scan_out;
  reg          reg_scan_in   = 1'b0;
  wire         reg_scan_out;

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
  string          mode;
  string          case_name;
  string          broken_clamp_name;
  string          unreset_flop_name;
  integer         state_seed           = 32'h5EED_0001;
  integer         errors               = 0;
  integer         cycle                = 0;
  integer         reg_cycle            = 0;
  integer         cycle_limit;
  reg     [31:0]  id_value;
  reg             finished             = 1'b0;

  // Checks switched on by the sequence
  reg             control_check        = 1'b0;
  reg             reg_check            = 1'b0;
  reg             state_check          = 1'b0;
  reg             state_check_isolated = 1'b0;
  reg             ports_closed         = 1'b0;
  integer         control_from         = -1;
  integer         reg_from             = -1;
  integer         state_samples        = 0;
  integer         state_messages       = 0;
  integer         control_samples      = 0;
  integer         unknown_samples [0:4];
  integer         unknown_first   [0:4];
  string          unknown_kind    [0:4];

  `include "gate_lists.vh"

  // ==========================================================================
  // Messages
  // ==========================================================================
  task finish_run;
    begin
      if (!finished) begin
        finished = 1'b1;
        $display("FIGURE cycles %0d", cycle);
        $display("FIGURE control_samples %0d", control_samples);
        $display("FIGURE state_samples %0d", state_samples);
        for (int kind = 0; kind < 5; kind++)
          if (unknown_samples[kind] > 0)
            $display("unknown %0s: %0d samples from cycle %0d", unknown_kind[kind], unknown_samples[kind],
                     unknown_first[kind]);
        if (errors == 0)
          $display("PASS gate %0s", mode);
        else
          $display("FAIL gate %0s: %0d error(s)", mode, errors);
        $finish;
      end
    end
  endtask

  task error(input string message);
    begin
      errors = errors + 1;
      if (errors <= MAX_MESSAGES)
        $display("ERROR cycle %0d (%0t): %0s", cycle, $realtime, message);
      if (errors == MAX_MESSAGES)
        $display("further errors counted only");
      $fflush();
    end
  endtask

  task fatal(input string message);
    begin
      errors = errors + 1;
      $display("ERROR cycle %0d (%0t): %0s", cycle, $realtime, message);
      finish_run();
    end
  endtask

  task note(input string message);
    begin
      $display("cycle %0d: %0s", cycle, message);
      $fflush();
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  always #0.53335 clk = ~clk;

  // The register clock's offset walks its edges across the core clock's
  initial begin
    #0.37;
    forever #2.5 reg_clk = ~reg_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= cycle_limit)
      fatal("time-out");
    if (cycle % 500 == 0 && cycle > 0)
      note("running");
  end

  always @(posedge reg_clk)
    reg_cycle <= reg_cycle + 1;

  // ==========================================================================
  // Vectors of one tile
  // ==========================================================================
  reg  [31:0]  case_count  [0:3];
  reg  [31:0]  tile_word   [0:15];
  reg  [23:0]  act_beat    [0:MAX_BEATS-1];
  reg  [255:0] weight_beat [0:MAX_BEATS-1];
  reg  [255:0] outlier_beat[0:MAX_BEATS-1];
  reg  [127:0] result_row  [0:MAX_ROWS-1];
  integer      tile_depth;
  integer      tile_outliers;
  integer      tile_beats;
  integer      tile_outlier_beats;

  task load_case;
    string         directory;
    integer        handle;
    begin
      directory = {"tests/cases/", case_name, "/"};
      handle = $fopen({directory, "result.hex"}, "r");
      if (handle == 0)
        fatal($sformatf("cannot open %0sresult.hex", directory));
      $fclose(handle);
      $readmemh({directory, "count.hex"}, case_count);
      $readmemh({directory, "tiles.hex"}, tile_word, 0, case_count[0] - 1);
      tile_depth         = tile_word[0][11:0] + 1;
      tile_outliers      = tile_word[0][15:12];
      tile_beats         = SCALE_BEATS + tile_depth;
      tile_outlier_beats = (tile_outliers > 0) ? OUTLIER_BEATS : 0;
      if (case_count[0] < 1 || case_count[0] > 16 || case_count[1] > MAX_BEATS || case_count[2] > MAX_BEATS ||
          case_count[3] > MAX_ROWS || case_count[3] < ROWS_PER_TILE || case_count[1] < tile_beats)
        fatal("case does not fit the bench or lacks a whole first tile");
      $readmemh({directory, "act.hex"}, act_beat, 0, case_count[1] - 1);
      $readmemh({directory, "weight.hex"}, weight_beat, 0, case_count[1] - 1);
      if (case_count[2] > 0)
        $readmemh({directory, "outlier.hex"}, outlier_beat, 0, case_count[2] - 1);
      $readmemh({directory, "result.hex"}, result_row, 0, case_count[3] - 1);
      if (^result_row[ROWS_PER_TILE - 1] === 1'bx || ^act_beat[tile_beats - 1] === 1'bx)
        fatal("case files are short");
      $display("case %0s tile 0: K %0d, %0d outlier pairs, %0d operand beats, %0d outlier beats, %0d rows",
               case_name, tile_depth, tile_outliers, tile_beats, tile_outlier_beats, ROWS_PER_TILE);
    end
  endtask

  // ==========================================================================
  // Data ports
  // ==========================================================================
  // Inputs change at the falling edge of clk, where the outputs are also read, so the rising edge that
  // follows takes exactly the valid/ready pairs recorded there.
  reg     sources_on      = 1'b0;
  reg     result_hold     = 1'b0;
  integer act_next        = 0;
  integer weight_next     = 0;
  integer outlier_next    = 0;
  integer rows_taken      = 0;
  integer rows_matched    = 0;
  reg     act_pending     = 1'b0;
  reg     weight_pending  = 1'b0;
  reg     outlier_pending = 1'b0;
  reg     result_pending  = 1'b0;
  reg [127:0] result_seen = 128'd0;

  always @(negedge clk) begin
    if (result_pending) begin
      if (rows_taken >= ROWS_PER_TILE)
        error($sformatf("extra result row %032h", result_seen));
      else if (result_seen !== result_row[rows_taken])
        error($sformatf("row %0d (token %0d, slice %0d): expected %032h, seen %032h", rows_taken,
                        rows_taken / 8, rows_taken % 8, result_row[rows_taken], result_seen));
      else
        rows_matched = rows_matched + 1;
      rows_taken = rows_taken + 1;
    end
    if (act_pending)
      act_next = act_next + 1;
    if (weight_pending)
      weight_next = weight_next + 1;
    if (outlier_pending)
      outlier_next = outlier_next + 1;

    result_ready  = !result_hold;
    act_valid     = sources_on && act_next < tile_beats;
    weight_valid  = sources_on && weight_next < tile_beats;
    outlier_valid = sources_on && outlier_next < tile_outlier_beats;
    act_data      = act_beat[act_next % tile_beats];
    weight_data   = weight_beat[weight_next % tile_beats];
    outlier_data  = outlier_beat[outlier_next % OUTLIER_BEATS];

    act_pending     = act_valid && act_ready === 1'b1;
    weight_pending  = weight_valid && weight_ready === 1'b1;
    outlier_pending = outlier_valid && outlier_ready === 1'b1;
    result_pending  = result_valid === 1'b1 && result_ready;
    result_seen     = result_data;

    if (ports_closed && (act_ready !== 1'b0 || weight_ready !== 1'b0 || outlier_ready !== 1'b0 || result_valid !== 1'b0))
      error($sformatf("port open while the slices are off: act_ready %b weight_ready %b outlier_ready %b result_valid %b",
                      act_ready, weight_ready, outlier_ready, result_valid));
  end

  task restart_sources;
    begin
      sources_on   = 1'b0;
      @(negedge clk);
      @(negedge clk);
      act_next     = 0;
      weight_next  = 0;
      outlier_next = 0;
      rows_taken   = 0;
      rows_matched = 0;
    end
  endtask

  // ==========================================================================
  // Control outputs known
  // ==========================================================================
  // Each kind of unknown output is reported at its first sample and then only counted
  initial begin
    unknown_kind[0] = "control output";
    unknown_kind[1] = "scan_out";
    unknown_kind[2] = "result_data with result_valid";
    unknown_kind[3] = "cfg_ack or reg_scan_out";
    unknown_kind[4] = "cfg_rdata with cfg_ack";
    for (int kind = 0; kind < 5; kind++) begin
      unknown_samples[kind] = 0;
      unknown_first[kind]   = -1;
    end
  end

  task unknown_output(input integer kind, input string message);
    begin
      if (unknown_samples[kind] == 0) begin
        unknown_first[kind] = cycle;
        $display("ERROR cycle %0d (%0t): %0s", cycle, $realtime, message);
        $fflush();
      end
      errors = errors + 1;
      unknown_samples[kind] = unknown_samples[kind] + 1;
    end
  endtask

  // Sampled at every falling edge of clk (core outputs) and 1.5 ns after every rising edge of reg_clk
  // (register port outputs), once the check is on and the stated edge has passed.
  always @(negedge clk) begin
    if (control_check && control_from >= 0 && cycle >= control_from) begin
      control_samples = control_samples + 1;
      if (^{act_ready, weight_ready, outlier_ready, result_valid, pwr_sleep_ack} === 1'bx)
        unknown_output(0, $sformatf("control output unknown: act_ready %b weight_ready %b outlier_ready %b result_valid %b pwr_sleep_ack %b",
                                    act_ready, weight_ready, outlier_ready, result_valid, pwr_sleep_ack));
      if (^scan_out === 1'bx && mode == "x_reset")
        unknown_output(1, $sformatf("scan_out unknown with scan_en low: %b", scan_out));
      if (result_valid === 1'b1 && ^result_data === 1'bx)
        unknown_output(2, $sformatf("result_data unknown while result_valid is high: %032h", result_data));
    end
  end

  always @(posedge reg_clk) begin
    #1.5;
    if (reg_check && reg_from >= 0 && reg_cycle >= reg_from) begin
      if (^{cfg_ack, reg_scan_out} === 1'bx)
        unknown_output(3, $sformatf("register output unknown: cfg_ack %b reg_scan_out %b", cfg_ack, reg_scan_out));
      if (cfg_ack === 1'b1 && ^cfg_rdata === 1'bx)
        unknown_output(4, $sformatf("cfg_rdata unknown while cfg_ack is high: %08h", cfg_rdata));
    end
  end

  // ==========================================================================
  // Top state and outputs known
  // ==========================================================================
  // Every pin of every top flop, latch and clock gate, and every top output, at every falling edge of
  // either clock while the check is on
  task sample_top_state;
    integer unknown;
    begin
      state_samples = state_samples + 1;
      count_unknown_top_state(unknown);
      if (unknown > 0 || ^{act_ready, weight_ready, outlier_ready, result_valid, result_data, cfg_ack, cfg_rdata,
                            pwr_sleep_ack, scan_out, reg_scan_out} === 1'bx) begin
        error($sformatf("unknown in %0d group(s) of top state pins or at a top output", unknown));
        if (state_messages < 3) begin
          state_messages = state_messages + 1;
          $display("  outputs: act_ready %b weight_ready %b outlier_ready %b result_valid %b cfg_ack %b pwr_sleep_ack %b",
                   act_ready, weight_ready, outlier_ready, result_valid, cfg_ack, pwr_sleep_ack);
          $display("  result_data %032h cfg_rdata %08h scan_out %b reg_scan_out %b",
                   result_data, cfg_rdata, scan_out, reg_scan_out);
          report_unknown_top_state(12);
        end
      end
    end
  endtask

  // During a power-up the check runs while the clamps are on, which ends one cycle before
  // pwr_sleep_ack falls
  always @(negedge clk)
    if (state_check || (state_check_isolated && isolation_pass === 1'b0))
      sample_top_state();

  always @(negedge reg_clk)
    if (state_check || (state_check_isolated && isolation_pass === 1'b0))
      sample_top_state();

  // ==========================================================================
  // Register port (four-phase, reg_clk)
  // ==========================================================================
  task reg_step;
    begin
      @(posedge reg_clk);
      #1;
    end
  endtask

  task wait_cfg_ack(input level);
    integer count;
    begin
      count = 0;
      while (cfg_ack !== level) begin
        if (count >= 200)
          fatal($sformatf("cfg_ack did not reach %b within 200 reg_clk cycles", level));
        reg_step();
        count = count + 1;
      end
    end
  endtask

  task reg_access(input write, input [15:0] address, input [31:0] data, output [31:0] read_data);
    begin
      reg_step();
      cfg_write = write;
      cfg_addr  = address;
      cfg_wdata = data;
      cfg_req   = 1'b1;
      reg_step();
      wait_cfg_ack(1'b1);
      read_data = cfg_rdata;
      cfg_req   = 1'b0;
      reg_step();
      wait_cfg_ack(1'b0);
    end
  endtask

  task reg_write(input [15:0] address, input [31:0] data);
    reg [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task reg_expect(input [15:0] address, input [31:0] expected);
    reg [31:0] data;
    begin
      reg_access(1'b0, address, 32'd0, data);
      if (data !== expected)
        error($sformatf("register %04h: expected %08h, read %08h", address, expected, data));
    end
  endtask

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  task clock_cycles(input integer count);
    repeat (count) @(negedge clk);
  endtask

  task wait_power_up(input integer limit);
    integer count;
    begin
      count = 0;
      while (pwr_sleep_ack !== 1'b0) begin
        if (count >= limit)
          fatal($sformatf("pwr_sleep_ack still high %0d cycles into the power-up", limit));
        @(negedge clk);
        count = count + 1;
      end
    end
  endtask

  task wait_sleep_ack(input integer limit);
    integer count;
    begin
      count = 0;
      while (pwr_sleep_ack !== 1'b1) begin
        if (count >= limit)
          fatal($sformatf("pwr_sleep_ack still low %0d cycles after the request", limit));
        @(negedge clk);
        count = count + 1;
      end
    end
  endtask

  // Both resets from time 0 for 32 clk cycles, reg_rst_n released first
  task reset_engine(input rail_up);
    begin
      pwr_rail_ok   = rail_up;
      pwr_sleep_req = 1'b0;
      rst_n         = 1'b0;
      reg_rst_n     = 1'b0;
      clock_cycles(32);
      if (pwr_sleep_ack !== 1'b1)
        error($sformatf("pwr_sleep_ack %b during rst_n", pwr_sleep_ack));
      reg_step();
      reg_rst_n = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
      note("rst_n released");
    end
  endtask

  // One tile from its descriptor to its last row
  task run_tile(input string label);
    integer count;
    begin
      reg_write(ADDR_DEPTH, tile_depth - 1);
      reg_write(ADDR_OUTLIERS, tile_outliers);
      restart_sources();
      sources_on = 1'b1;
      count = 0;
      while (rows_taken < ROWS_PER_TILE) begin
        if (count >= 8 * tile_beats + 2000)
          fatal($sformatf("%0s: %0d of %0d rows after %0d cycles (beats %0d/%0d, outlier beats %0d)", label,
                          rows_taken, ROWS_PER_TILE, count, act_next, weight_next, outlier_next));
        @(negedge clk);
        count = count + 1;
        if (count % 250 == 0)
          note($sformatf("%0s: beats %0d/%0d, outlier beats %0d, rows %0d; act_ready %b weight_ready %b outlier_ready %b result_valid %b",
                         label, act_next, weight_next, outlier_next, rows_taken, act_ready, weight_ready, outlier_ready,
                         result_valid));
      end
      clock_cycles(20);
      if (rows_taken != ROWS_PER_TILE || rows_matched != ROWS_PER_TILE || act_next != tile_beats ||
          weight_next != tile_beats || outlier_next != tile_outlier_beats)
        error($sformatf("%0s: %0d rows taken, %0d matched, beats %0d/%0d of %0d, outlier beats %0d of %0d", label,
                        rows_taken, rows_matched, act_next, weight_next, tile_beats, outlier_next, tile_outlier_beats));
      else
        $display("cycle %0d: %0s: %0d of %0d rows match the model", cycle, label, rows_matched, ROWS_PER_TILE);
      sources_on = 1'b0;
    end
  endtask

  task isolated_window(input string label, input integer count);
    integer errors_before;
    begin
      errors_before = errors;
      state_check = 1'b1;
      clock_cycles(count);
      state_check = 1'b0;
      if (errors == errors_before)
        $display("cycle %0d: %0s: top state and outputs known over %0d cycles", cycle, label, count);
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  // Every flop starts unknown. The control outputs are judged from the third rising clk edge of rst_n
  // (time 0), and the register port outputs from the third rising reg_clk edge of reg_rst_n.
  task run_x_reset;
    begin
      control_from  = 3;
      reg_from      = 3;
      control_check = 1'b1;
      reg_check     = 1'b1;
      if ($test$plusargs("break_reset")) begin
        $display("fault: D of %0s unknown during rst_n", unreset_flop_name);
        break_reset();
      end
      reset_engine(1'b1);

      // The synchronized reset ends two edges after rst_n, so the fault is held past it
      clock_cycles(4);
      mend_reset();
      wait_power_up(400);
      note("powered up");
      reg_expect(ADDR_ID, id_value);
      reg_expect(ADDR_POWER, POWER_ON);
      reg_expect(ADDR_ERROR, 32'd0);
      run_tile("tile after reset");
      reg_expect(ADDR_TILES, 32'd1);
      clock_cycles(100);
    end
  endtask

  // The top starts from a known random state, the slices from unknown, and every slice output is driven
  // unknown while the slices are isolated.
  task run_isolation;
    begin
      control_from  = 3;
      reg_from      = 3;
      control_check = 1'b1;
      reg_check     = 1'b1;
      pwr_rail_ok   = 1'b0;
      deposit_top_state();
      force_slice_outputs();
      if ($test$plusargs("break_clamp")) begin
        $display("fault: clamp %0s passes its input", broken_clamp_name);
        break_clamp();
      end

      // Cold start with the rail down
      fork
        reset_engine(1'b0);
        isolated_window("rst_n with the rail down", 34);
      join
      ports_closed = 1'b1;
      fork
        isolated_window("off with the rail down", 300);
        begin
          reg_write(ADDR_DEPTH, tile_depth - 1);
          reg_write(ADDR_OUTLIERS, tile_outliers);
          reg_expect(ADDR_POWER, POWER_OFF_DOWN);
          reg_expect(ADDR_ERROR, 32'd0);
          sources_on = 1'b1;
        end
      join

      // Release, rail up, power-up through CLOCK_ON and RESET_OFF with isolation still on
      release_slice_outputs();
      isolated_window("slice outputs released, rail down", 20);
      sources_on  = 1'b0;
      restart_sources();
      pwr_rail_ok = 1'b1;
      note("rail up");
      state_check_isolated = 1'b1;
      while (pwr_sleep_ack !== 1'b0) begin
        if (cycle > 2000)
          fatal("no power-up after the rail rose");
        @(negedge clk);
      end
      state_check_isolated = 1'b0;
      ports_closed = 1'b0;
      note("powered up, isolation off");
      reg_expect(ADDR_POWER, POWER_ON);
      run_tile("tile after the cold start");

      // Sleep, rail down, every slice output unknown
      note("sleep request");
      pwr_sleep_req = 1'b1;
      wait_sleep_ack(2000);
      clock_cycles(2);
      isolated_window("asleep, rail up", 10);
      pwr_rail_ok = 1'b0;
      clock_cycles(4);
      force_slice_outputs();
      ports_closed = 1'b1;
      fork
        isolated_window("asleep, rail down, slice outputs unknown", 300);
        begin
          reg_expect(ADDR_POWER, POWER_SLEEP_DN);
          reg_expect(ADDR_ERROR, 32'd0);
          reg_expect(ADDR_TILES, 32'd1);
        end
      join
      release_slice_outputs();

      // Wake and the tile again
      pwr_rail_ok   = 1'b1;
      pwr_sleep_req = 1'b0;
      note("wake");
      state_check_isolated = 1'b1;
      while (pwr_sleep_ack !== 1'b0) begin
        if (cycle > cycle_limit - 100)
          fatal("no power-up after the wake");
        @(negedge clk);
      end
      state_check_isolated = 1'b0;
      ports_closed = 1'b0;
      run_tile("tile after the wake");
      reg_expect(ADDR_TILES, 32'd2);
    end
  endtask

  initial begin
    if (!$value$plusargs("mode=%s", mode))
      mode = "x_reset";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "short";
    if (!$value$plusargs("cycle_limit=%d", cycle_limit))
      cycle_limit = 20000;

    // Release 1.0 reads revision 0x01, and each later release its own
    if (!$value$plusargs("id=%h", id_value))
      id_value = 32'h504D_0601;
    load_case();
    if (mode == "x_reset")
      run_x_reset();
    else if (mode == "isolation")
      run_isolation();
    else
      fatal($sformatf("unknown mode %0s", mode));
    finish_run();
  end

endmodule
