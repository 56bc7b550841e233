// ============================================================================
// power_sequencer.v
// Slice power-down and power-up sequencing
// ============================================================================

module power_sequencer (
  input  wire       clk,
  input  wire       rst,
  input  wire       rst_n,
  input  wire       pwr_sleep_req,
  input  wire       pwr_rail_ok,
  input  wire       error_clear,
  input  wire       engine_idle,
  output wire       pwr_sleep_ack,
  output wire       iso_enable,
  output wire       clock_stop,
  output wire       slice_reset,
  output reg        flush,
  output wire       ports_enabled,
  output wire       accept_tiles,
  output reg        error_rail_lost,
  output reg  [2:0] state,
  output wire       rail_ok_sync,
  output wire       sleep_req_sync
);

  // ==========================================================================
  // States and counts
  // ==========================================================================

  localparam [2:0] STATE_OFF       = 3'd0;
  localparam [2:0] STATE_CLOCK_ON  = 3'd1;
  localparam [2:0] STATE_RESET_OFF = 3'd2;
  localparam [2:0] STATE_ON        = 3'd3;
  localparam [2:0] STATE_DRAIN     = 3'd4;
  localparam [2:0] STATE_SLEEP     = 3'd5;

  localparam [3:0] SETTLE_LAST     = 4'd15;
  localparam [3:0] STEP_LAST       = 4'd7;
  localparam [3:0] IDLE_LAST       = 4'd3;
  localparam [3:0] COUNT_LIMIT     = 4'd15;

  // ==========================================================================
  // Input synchronizers
  // ==========================================================================

  sync_2ff #(
    .WIDTH (2)
  ) u_input_sync (
    .clk (clk),
    .rst (rst),
    .d   ({pwr_sleep_req, pwr_rail_ok}),
    .q   ({sleep_req_sync, rail_ok_sync})
  );

  // ==========================================================================
  // State decode
  // ==========================================================================

  wire in_clock_on;
  wire in_reset_off;
  wire in_on;
  wire in_drain;
  wire slices_powered;
  wire waiting;

  assign in_clock_on    = (state == STATE_CLOCK_ON);
  assign in_reset_off   = (state == STATE_RESET_OFF);
  assign in_on          = (state == STATE_ON);
  assign in_drain       = (state == STATE_DRAIN);
  assign slices_powered = in_clock_on | in_reset_off | in_on | in_drain;
  assign waiting        = ~slices_powered;

  // A fall of the rail in OFF or SLEEP is expected and is not a loss
  wire rail_lost;

  assign rail_lost = slices_powered & ~rail_ok_sync;

  // ==========================================================================
  // Cycle count
  // ==========================================================================

  // One counter serves every state: consecutive cycles of rail_ok high with
  // sleep_req low while waiting, cycles in CLOCK_ON and RESET_OFF, and
  // consecutive engine_idle cycles in DRAIN.
  reg  [3:0] count;
  wire       count_step;
  wire       power_up_ready;
  wire       step_done;
  wire       drain_done;

  assign count_step = waiting ? (rail_ok_sync & ~sleep_req_sync) : (in_drain ? engine_idle : ~in_on);

  assign power_up_ready = waiting & rail_ok_sync & ~sleep_req_sync & (count == SETTLE_LAST);
  assign step_done      = (in_clock_on | in_reset_off) & (count == STEP_LAST);

  // Leave DRAIN only after engine_idle has held for four cycles. A beat or a
  // returned credit reaches a slice's registered busy two cycles after it
  // leaves the top's own flags, so a single idle cycle can be a gap.
  assign drain_done = in_drain & engine_idle & (count == IDLE_LAST);

  // ==========================================================================
  // Next state
  // ==========================================================================

  reg [2:0] next_state;

  always @(*) begin
    if (rail_lost) begin
      next_state = STATE_OFF;
    end else if (power_up_ready) begin
      next_state = STATE_CLOCK_ON;
    end else if (step_done & in_clock_on) begin
      next_state = STATE_RESET_OFF;
    end else if (step_done) begin
      next_state = STATE_ON;
    end else if (in_on & sleep_req_sync) begin
      next_state = STATE_DRAIN;
    end else if (drain_done) begin
      next_state = STATE_SLEEP;
    end else begin
      next_state = state;
    end
  end

  wire state_change;

  assign state_change = (next_state != state);

  always @(posedge clk) begin
    if (rst) begin
      state <= STATE_OFF;
    end else begin
      state <= next_state;
    end
  end

  always @(posedge clk) begin
    if (rst | state_change | ~count_step) begin
      count <= 4'd0;
    end else if (count != COUNT_LIMIT) begin
      count <= count + 4'd1;
    end
  end

  // ==========================================================================
  // Slice controls
  // ==========================================================================

  wire next_isolated;
  wire next_clock_stopped;
  wire next_slice_reset;
  wire iso;

  assign next_isolated      = rst | ~((next_state == STATE_ON) | (next_state == STATE_DRAIN));
  assign next_clock_stopped = rst | (next_state == STATE_OFF) | (next_state == STATE_SLEEP);
  assign next_slice_reset   = next_clock_stopped | (next_state == STATE_CLOCK_ON);

  // These three read 1 from the first instant of rst_n low. Their inputs are
  // 1 in OFF, so the release of rst_n, which is not timed to clk, cannot
  // change them.
  async_set_flop u_iso_flop (
    .clk   (clk),
    .set_n (rst_n),
    .d     (next_isolated),
    .q     (iso)
  );

  async_set_flop u_clock_stop_flop (
    .clk   (clk),
    .set_n (rst_n),
    .d     (next_clock_stopped),
    .q     (clock_stop)
  );

  async_set_flop u_slice_reset_flop (
    .clk   (clk),
    .set_n (rst_n),
    .d     (next_slice_reset),
    .q     (slice_reset)
  );

  assign iso_enable = iso | ~rail_ok_sync;

  // Sleep acknowledge
  // It follows the isolation flop by one cycle, so it rises only after
  // isolation, clock stop and slice reset are in place. rst forces it high
  // from its assertion, ahead of the flop's next edge.
  reg sleep_ack_flop;

  always @(posedge clk) begin
    if (rst) begin
      sleep_ack_flop <= 1'b1;
    end else begin
      sleep_ack_flop <= iso;
    end
  end

  assign pwr_sleep_ack = sleep_ack_flop | rst;

  // ==========================================================================
  // Rail loss
  // ==========================================================================

  always @(posedge clk) begin
    if (rst) begin
      flush <= 1'b0;
    end else begin
      flush <= rail_lost;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      error_rail_lost <= 1'b0;
    end else begin
      error_rail_lost <= rail_lost | (error_rail_lost & ~error_clear);
    end
  end

  assign ports_enabled = (in_on | in_drain) & ~error_rail_lost;
  assign accept_tiles  = in_on & ~error_rail_lost;

endmodule
