// ============================================================================
// mme_slice.v
// Slice partition: array, drain, lane and edge registers
// ============================================================================

module mme_slice #(
  parameter PE_ROWS = padang_pkg::PE_ROWS
) (
  input  wire                 clk,
  input  wire                 slice_reset,
  input  wire                 scan_en,
  input  wire [1:0]           scan_in,
  output wire [1:0]           scan_out,
  input  wire                 op_valid,
  input  wire                 op_scale,
  input  wire [1:0]           op_index,
  input  wire                 op_first,
  input  wire                 op_last,
  input  wire                 op_tile,
  input  wire [4*PE_ROWS-1:0] op_act,
  input  wire [31:0]          op_weight,
  input  wire                 partial_valid,
  input  wire [31:0]          partial_data,
  output wire                 partial_credit,
  output wire                 row_valid,
  output wire [127:0]         row_data,
  input  wire                 row_credit,
  output wire                 busy
);

  // ==========================================================================
  // Pin registers and local resets
  // ==========================================================================

  wire [3:0]           local_reset;
  wire                 reset_busy;
  wire                 beat_valid;
  wire                 beat_scale;
  wire [1:0]           beat_index;
  wire                 beat_first;
  wire                 beat_last;
  wire                 beat_tile;
  wire [4*PE_ROWS-1:0] beat_act;
  wire [31:0]          beat_weight;
  wire                 partial_in_valid;
  wire [31:0]          partial_in_data;
  wire                 row_credit_in;
  wire                 input_reset;
  wire                 array_reset;
  wire                 drain_reset;
  wire                 lane_reset;

  slice_input #(
    .PE_ROWS      (PE_ROWS),
    .RESET_COPIES (4)
  ) u_slice_input (
    .clk              (clk),
    .slice_reset      (slice_reset),
    .scan_en          (scan_en),
    .op_valid         (op_valid),
    .op_scale         (op_scale),
    .op_index         (op_index),
    .op_first         (op_first),
    .op_last          (op_last),
    .op_tile          (op_tile),
    .op_act           (op_act),
    .op_weight        (op_weight),
    .partial_valid    (partial_valid),
    .partial_data     (partial_data),
    .row_credit       (row_credit),
    .local_reset      (local_reset),
    .reset_busy       (reset_busy),
    .beat_valid       (beat_valid),
    .beat_scale       (beat_scale),
    .beat_index       (beat_index),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .beat_tile        (beat_tile),
    .beat_act         (beat_act),
    .beat_weight      (beat_weight),
    .partial_in_valid (partial_in_valid),
    .partial_in_data  (partial_in_data),
    .row_credit_in    (row_credit_in)
  );

  assign input_reset = local_reset[0];
  assign array_reset = local_reset[1];
  assign drain_reset = local_reset[2];
  assign lane_reset  = local_reset[3];

  // ==========================================================================
  // Operand skew
  // ==========================================================================

  wire [PE_ROWS-1:0]   row_valid_skewed;
  wire [PE_ROWS-1:0]   row_first_skewed;
  wire [PE_ROWS-1:0]   row_last_skewed;
  wire [PE_ROWS-1:0]   row_tile_skewed;
  wire [4*PE_ROWS-1:0] row_act_skewed;
  wire [31:0]          column_weight_skewed;
  wire                 skew_busy;

  operand_skew #(
    .PE_ROWS (PE_ROWS)
  ) u_operand_skew (
    .clk           (clk),
    .rst           (input_reset),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid & ~beat_scale),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_tile     (beat_tile),
    .beat_act      (beat_act),
    .beat_weight   (beat_weight),
    .row_valid     (row_valid_skewed),
    .row_first     (row_first_skewed),
    .row_last      (row_last_skewed),
    .row_tile      (row_tile_skewed),
    .row_act       (row_act_skewed),
    .column_weight (column_weight_skewed),
    .busy          (skew_busy)
  );

  // ==========================================================================
  // Array
  // ==========================================================================

  wire [8*22-1:0] head_shadow;
  wire            drain_start;
  wire            drain_tile;
  wire            drain_shift;
  wire            array_busy;

  pe_array #(
    .PE_ROWS (PE_ROWS)
  ) u_pe_array (
    .clk           (clk),
    .rst           (array_reset),
    .scan_en       (scan_en),
    .drain_shift   (drain_shift),
    .row_valid     (row_valid_skewed),
    .row_first     (row_first_skewed),
    .row_last      (row_last_skewed),
    .row_tile      (row_tile_skewed),
    .row_act       (row_act_skewed),
    .column_weight (column_weight_skewed),
    .head_shadow   (head_shadow),
    .drain_start   (drain_start),
    .drain_tile    (drain_tile),
    .busy          (array_busy)
  );

  // ==========================================================================
  // Drain and partial buffer
  // ==========================================================================

  wire        sum_valid;
  wire [19:0] sum_data;
  wire        sum_tile;
  wire        sum_accept;
  wire        drain_busy;
  wire        partial_head_valid;
  wire [31:0] partial_head_data;
  wire        partial_busy;

  drain #(
    .PE_ROWS (PE_ROWS)
  ) u_drain (
    .clk         (clk),
    .rst         (drain_reset),
    .scan_en     (scan_en),
    .drain_start (drain_start),
    .drain_tile  (drain_tile),
    .head_shadow (head_shadow),
    .sum_accept  (sum_accept),
    .drain_shift (drain_shift),
    .sum_valid   (sum_valid),
    .sum_data    (sum_data),
    .sum_tile    (sum_tile),
    .busy        (drain_busy)
  );

  partial_buffer u_partial_buffer (
    .clk            (clk),
    .rst            (drain_reset),
    .scan_en        (scan_en),
    .push           (partial_in_valid),
    .push_data      (partial_in_data),
    .pop            (sum_accept),
    .head_valid     (partial_head_valid),
    .head_data      (partial_head_data),
    .partial_credit (partial_credit),
    .busy           (partial_busy)
  );

  // ==========================================================================
  // Dequantize lane
  // ==========================================================================

  wire         lane_row_valid;
  wire [127:0] lane_row_data;
  wire         lane_row_ready;
  wire         lane_busy;

  dequant_lane #(
    .PE_ROWS (PE_ROWS)
  ) u_dequant_lane (
    .clk           (clk),
    .rst           (lane_reset),
    .scan_en       (scan_en),
    .scale_valid   (beat_valid & beat_scale),
    .scale_index   (beat_index),
    .scale_tile    (beat_tile),
    .scale_act     (beat_act),
    .scale_weight  (beat_weight),
    .sum_valid     (sum_valid),
    .sum_data      (sum_data),
    .sum_tile      (sum_tile),
    .partial_valid (partial_head_valid),
    .partial_data  (partial_head_data),
    .row_ready     (lane_row_ready),
    .sum_accept    (sum_accept),
    .row_valid     (lane_row_valid),
    .row_data      (lane_row_data),
    .busy          (lane_busy)
  );

  // ==========================================================================
  // Output row and busy
  // ==========================================================================

  wire work_pending;

  assign work_pending = reset_busy | beat_valid | partial_in_valid | row_credit_in | skew_busy | array_busy | drain_busy | partial_busy | lane_busy;

  slice_output u_slice_output (
    .clk            (clk),
    .rst            (drain_reset),
    .scan_en        (scan_en),
    .lane_row_valid (lane_row_valid),
    .lane_row_data  (lane_row_data),
    .row_credit     (row_credit_in),
    .work_pending   (work_pending),
    .row_ready      (lane_row_ready),
    .row_valid      (row_valid),
    .row_data       (row_data),
    .busy           (busy)
  );

  // Chains are stitched after synthesis
  assign scan_out = 2'b00;

endmodule
