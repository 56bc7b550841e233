// ============================================================================
// padang_mme.v
// W4A4 matrix engine top level with eight slices
// ============================================================================

module padang_mme #(
  localparam PE_ROWS = padang_pkg::PE_ROWS
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 act_valid,
  output wire                 act_ready,
  input  wire [4*PE_ROWS-1:0] act_data,
  input  wire                 weight_valid,
  output wire                 weight_ready,
  input  wire [255:0]         weight_data,
  input  wire                 outlier_valid,
  output wire                 outlier_ready,
  input  wire [255:0]         outlier_data,
  output wire                 result_valid,
  input  wire                 result_ready,
  output wire [127:0]         result_data,
  input  wire                 reg_clk,
  input  wire                 reg_rst_n,
  input  wire                 cfg_req,
  input  wire                 cfg_write,
  input  wire [15:0]          cfg_addr,
  input  wire [31:0]          cfg_wdata,
  output wire                 cfg_ack,
  output wire [31:0]          cfg_rdata,
  input  wire                 pwr_sleep_req,
  input  wire                 pwr_rail_ok,
  output wire                 pwr_sleep_ack,
  input  wire                 scan_en,
  input  wire [15:0]          scan_in,
  output wire [15:0]          scan_out,
  input  wire                 reg_scan_in,
  output wire                 reg_scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  wire rst_n_sync;
  wire reg_rst_n_sync;
  wire rst;
  wire reg_rst;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_n_sync)
  );

  reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (reg_rst_n_sync)
  );

  assign rst     = ~rst_n_sync;
  assign reg_rst = ~reg_rst_n_sync;

  // The register-clock chain is stitched after synthesis
  assign reg_scan_out = 1'b0;

  // ==========================================================================
  // Power sequencing and registers
  // ==========================================================================

  wire       iso_enable;
  wire       clock_stop;
  wire       sequencer_slice_reset;
  wire       flush;
  wire       ports_enabled;
  wire       accept_tiles;
  wire       error_rail_lost;
  wire [2:0] power_state;
  wire       rail_ok_sync;
  wire       sleep_req_sync;
  wire       error_clear;
  wire       engine_idle;
  wire [11:0] depth_minus_one;
  wire [3:0]  outlier_count;

  power_sequencer u_power_sequencer (
    .clk             (clk),
    .rst             (rst),
    .rst_n           (rst_n),
    .pwr_sleep_req   (pwr_sleep_req),
    .pwr_rail_ok     (pwr_rail_ok),
    .error_clear     (error_clear),
    .engine_idle     (engine_idle),
    .pwr_sleep_ack   (pwr_sleep_ack),
    .iso_enable      (iso_enable),
    .clock_stop      (clock_stop),
    .slice_reset     (sequencer_slice_reset),
    .flush           (flush),
    .ports_enabled   (ports_enabled),
    .accept_tiles    (accept_tiles),
    .error_rail_lost (error_rail_lost),
    .state           (power_state),
    .rail_ok_sync    (rail_ok_sync),
    .sleep_req_sync  (sleep_req_sync)
  );

  wire [1:0] tiles_in_flight;
  wire       tile_done;

  register_port #(
    .PE_ROWS (PE_ROWS)
  ) u_register_port (
    .reg_clk         (reg_clk),
    .reg_rst         (reg_rst),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .tiles_in_flight (tiles_in_flight),
    .ports_open      (ports_enabled),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .tile_done       (tile_done),
    .power_state     (power_state),
    .rail_ok_sync    (rail_ok_sync),
    .sleep_req_sync  (sleep_req_sync),
    .iso_enable      (iso_enable),
    .clock_stop      (clock_stop),
    .slice_reset     (sequencer_slice_reset),
    .error_rail_lost (error_rail_lost),
    .depth_minus_one (depth_minus_one),
    .outlier_count   (outlier_count),
    .error_clear     (error_clear)
  );

  // ==========================================================================
  // Operand input and distribution
  // ==========================================================================

  wire                 beat_valid;
  wire                 beat_scale;
  wire [1:0]           beat_index;
  wire                 beat_first;
  wire                 beat_last;
  wire                 beat_tile;
  wire [4*PE_ROWS-1:0] beat_act;
  wire [255:0]         beat_weight;
  wire                 tile_valid;
  wire [3:0]           tile_count;
  wire [1:0]           tile_drained;
  wire                 input_idle;

  operand_input #(
    .PE_ROWS (PE_ROWS)
  ) u_operand_input (
    .clk             (clk),
    .rst             (rst),
    .flush           (flush),
    .scan_en         (scan_en),
    .act_valid       (act_valid),
    .act_ready       (act_ready),
    .act_data        (act_data),
    .weight_valid    (weight_valid),
    .weight_ready    (weight_ready),
    .weight_data     (weight_data),
    .depth_minus_one (depth_minus_one),
    .outlier_count   (outlier_count),
    .accept_tiles    (accept_tiles),
    .ports_enabled   (ports_enabled),
    .tiles_in_flight (tiles_in_flight),
    .tile_drained    (tile_drained),
    .beat_valid      (beat_valid),
    .beat_scale      (beat_scale),
    .beat_index      (beat_index),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_tile       (beat_tile),
    .beat_act        (beat_act),
    .beat_weight     (beat_weight),
    .tile_valid      (tile_valid),
    .tile_count      (tile_count),
    .idle            (input_idle)
  );

  wire [7:0]             op_valid;
  wire [7:0]             op_scale;
  wire [15:0]            op_index;
  wire [7:0]             op_first;
  wire [7:0]             op_last;
  wire [7:0]             op_tile;
  wire [32*PE_ROWS-1:0]  op_act;
  wire [255:0]           op_weight;
  wire                   beat_in_flight;

  operand_distribution #(
    .PE_ROWS (PE_ROWS)
  ) u_operand_distribution (
    .clk            (clk),
    .rst            (rst),
    .flush          (flush),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_scale     (beat_scale),
    .beat_index     (beat_index),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .beat_tile      (beat_tile),
    .beat_act       (beat_act),
    .beat_weight    (beat_weight),
    .op_valid       (op_valid),
    .op_scale       (op_scale),
    .op_index       (op_index),
    .op_first       (op_first),
    .op_last        (op_last),
    .op_tile        (op_tile),
    .op_act         (op_act),
    .op_weight      (op_weight),
    .beat_in_flight (beat_in_flight)
  );

  // ==========================================================================
  // Outlier path
  // ==========================================================================

  wire [7:0]  partial_valid;
  wire [31:0] partial_data;
  wire [7:0]  partial_credit;
  wire        outlier_idle;

  outlier_dot #(
    .PE_ROWS (PE_ROWS)
  ) u_outlier_dot (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .flush          (flush),
    .ports_enabled  (ports_enabled),
    .tile_valid     (tile_valid),
    .tile_count     (tile_count),
    .outlier_valid  (outlier_valid),
    .outlier_data   (outlier_data),
    .partial_credit (partial_credit),
    .outlier_ready  (outlier_ready),
    .partial_valid  (partial_valid),
    .partial_data   (partial_data),
    .idle           (outlier_idle)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  wire [7:0]    slice_clk;
  wire [7:0]    slice_reset;
  wire [7:0]    raw_row_valid;
  wire [1023:0] raw_row_data;
  wire [7:0]    raw_partial_credit;
  wire [7:0]    raw_busy;
  wire [7:0]    row_credit;
  wire [15:0]   raw_scan_out;

  mme_slice u_slice_0 (
    .clk            (slice_clk[0]),
    .slice_reset    (slice_reset[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (raw_scan_out[1:0]),
    .op_valid       (op_valid[0]),
    .op_scale       (op_scale[0]),
    .op_index       (op_index[1:0]),
    .op_first       (op_first[0]),
    .op_last        (op_last[0]),
    .op_tile        (op_tile[0]),
    .op_act         (op_act[4*PE_ROWS*1-1:4*PE_ROWS*0]),
    .op_weight      (op_weight[31:0]),
    .partial_valid  (partial_valid[0]),
    .partial_data   (partial_data),
    .partial_credit (raw_partial_credit[0]),
    .row_valid      (raw_row_valid[0]),
    .row_data       (raw_row_data[127:0]),
    .row_credit     (row_credit[0]),
    .busy           (raw_busy[0])
  );

  mme_slice u_slice_1 (
    .clk            (slice_clk[1]),
    .slice_reset    (slice_reset[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (raw_scan_out[3:2]),
    .op_valid       (op_valid[1]),
    .op_scale       (op_scale[1]),
    .op_index       (op_index[3:2]),
    .op_first       (op_first[1]),
    .op_last        (op_last[1]),
    .op_tile        (op_tile[1]),
    .op_act         (op_act[4*PE_ROWS*2-1:4*PE_ROWS*1]),
    .op_weight      (op_weight[63:32]),
    .partial_valid  (partial_valid[1]),
    .partial_data   (partial_data),
    .partial_credit (raw_partial_credit[1]),
    .row_valid      (raw_row_valid[1]),
    .row_data       (raw_row_data[255:128]),
    .row_credit     (row_credit[1]),
    .busy           (raw_busy[1])
  );

  mme_slice u_slice_2 (
    .clk            (slice_clk[2]),
    .slice_reset    (slice_reset[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (raw_scan_out[5:4]),
    .op_valid       (op_valid[2]),
    .op_scale       (op_scale[2]),
    .op_index       (op_index[5:4]),
    .op_first       (op_first[2]),
    .op_last        (op_last[2]),
    .op_tile        (op_tile[2]),
    .op_act         (op_act[4*PE_ROWS*3-1:4*PE_ROWS*2]),
    .op_weight      (op_weight[95:64]),
    .partial_valid  (partial_valid[2]),
    .partial_data   (partial_data),
    .partial_credit (raw_partial_credit[2]),
    .row_valid      (raw_row_valid[2]),
    .row_data       (raw_row_data[383:256]),
    .row_credit     (row_credit[2]),
    .busy           (raw_busy[2])
  );

  mme_slice u_slice_3 (
    .clk            (slice_clk[3]),
    .slice_reset    (slice_reset[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (raw_scan_out[7:6]),
    .op_valid       (op_valid[3]),
    .op_scale       (op_scale[3]),
    .op_index       (op_index[7:6]),
    .op_first       (op_first[3]),
    .op_last        (op_last[3]),
    .op_tile        (op_tile[3]),
    .op_act         (op_act[4*PE_ROWS*4-1:4*PE_ROWS*3]),
    .op_weight      (op_weight[127:96]),
    .partial_valid  (partial_valid[3]),
    .partial_data   (partial_data),
    .partial_credit (raw_partial_credit[3]),
    .row_valid      (raw_row_valid[3]),
    .row_data       (raw_row_data[511:384]),
    .row_credit     (row_credit[3]),
    .busy           (raw_busy[3])
  );

  mme_slice u_slice_4 (
    .clk            (slice_clk[4]),
    .slice_reset    (slice_reset[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (raw_scan_out[9:8]),
    .op_valid       (op_valid[4]),
    .op_scale       (op_scale[4]),
    .op_index       (op_index[9:8]),
    .op_first       (op_first[4]),
    .op_last        (op_last[4]),
    .op_tile        (op_tile[4]),
    .op_act         (op_act[4*PE_ROWS*5-1:4*PE_ROWS*4]),
    .op_weight      (op_weight[159:128]),
    .partial_valid  (partial_valid[4]),
    .partial_data   (partial_data),
    .partial_credit (raw_partial_credit[4]),
    .row_valid      (raw_row_valid[4]),
    .row_data       (raw_row_data[639:512]),
    .row_credit     (row_credit[4]),
    .busy           (raw_busy[4])
  );

  mme_slice u_slice_5 (
    .clk            (slice_clk[5]),
    .slice_reset    (slice_reset[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (raw_scan_out[11:10]),
    .op_valid       (op_valid[5]),
    .op_scale       (op_scale[5]),
    .op_index       (op_index[11:10]),
    .op_first       (op_first[5]),
    .op_last        (op_last[5]),
    .op_tile        (op_tile[5]),
    .op_act         (op_act[4*PE_ROWS*6-1:4*PE_ROWS*5]),
    .op_weight      (op_weight[191:160]),
    .partial_valid  (partial_valid[5]),
    .partial_data   (partial_data),
    .partial_credit (raw_partial_credit[5]),
    .row_valid      (raw_row_valid[5]),
    .row_data       (raw_row_data[767:640]),
    .row_credit     (row_credit[5]),
    .busy           (raw_busy[5])
  );

  mme_slice u_slice_6 (
    .clk            (slice_clk[6]),
    .slice_reset    (slice_reset[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:12]),
    .scan_out       (raw_scan_out[13:12]),
    .op_valid       (op_valid[6]),
    .op_scale       (op_scale[6]),
    .op_index       (op_index[13:12]),
    .op_first       (op_first[6]),
    .op_last        (op_last[6]),
    .op_tile        (op_tile[6]),
    .op_act         (op_act[4*PE_ROWS*7-1:4*PE_ROWS*6]),
    .op_weight      (op_weight[223:192]),
    .partial_valid  (partial_valid[6]),
    .partial_data   (partial_data),
    .partial_credit (raw_partial_credit[6]),
    .row_valid      (raw_row_valid[6]),
    .row_data       (raw_row_data[895:768]),
    .row_credit     (row_credit[6]),
    .busy           (raw_busy[6])
  );

  mme_slice u_slice_7 (
    .clk            (slice_clk[7]),
    .slice_reset    (slice_reset[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:14]),
    .scan_out       (raw_scan_out[15:14]),
    .op_valid       (op_valid[7]),
    .op_scale       (op_scale[7]),
    .op_index       (op_index[15:14]),
    .op_first       (op_first[7]),
    .op_last        (op_last[7]),
    .op_tile        (op_tile[7]),
    .op_act         (op_act[4*PE_ROWS*8-1:4*PE_ROWS*7]),
    .op_weight      (op_weight[255:224]),
    .partial_valid  (partial_valid[7]),
    .partial_data   (partial_data),
    .partial_credit (raw_partial_credit[7]),
    .row_valid      (raw_row_valid[7]),
    .row_data       (raw_row_data[1023:896]),
    .row_credit     (row_credit[7]),
    .busy           (raw_busy[7])
  );

  // ==========================================================================
  // Isolation and slice clocks
  // ==========================================================================

  wire [7:0]    row_valid;
  wire [1023:0] row_data;
  wire [7:0]    busy;

  isolation_clamps u_isolation_clamps (
    .iso_enable         (iso_enable),
    .scan_en            (scan_en),
    .raw_row_valid      (raw_row_valid),
    .raw_row_data       (raw_row_data),
    .raw_partial_credit (raw_partial_credit),
    .raw_busy           (raw_busy),
    .raw_scan_out       (raw_scan_out),
    .row_valid          (row_valid),
    .row_data           (row_data),
    .partial_credit     (partial_credit),
    .busy               (busy),
    .scan_out           (scan_out)
  );

  // The core reset reaches the slices as well as the sequencer's own
  slice_clock_control u_slice_clock_control (
    .clk                  (clk),
    .scan_en              (scan_en),
    .clock_stop           (clock_stop),
    .slice_reset_in       (rst | sequencer_slice_reset),
    .busy                 (busy),
    .beat_in_flight       (beat_in_flight),
    .partial_in_flight    (partial_valid),
    .row_credit_in_flight (row_credit),
    .slice_clk            (slice_clk),
    .slice_reset          (slice_reset)
  );

  // ==========================================================================
  // Scoreboard and result path
  // ==========================================================================

  wire [7:0] head_select;
  wire       grant;
  wire       grant_last;
  wire [7:0] row_full;
  wire       load_ready;

  scoreboard #(
    .PE_ROWS (PE_ROWS)
  ) u_scoreboard (
    .clk             (clk),
    .rst             (rst),
    .flush           (flush),
    .tile_valid      (tile_valid),
    .tile_done       (tile_done),
    .row_valid       (row_valid),
    .row_full        (row_full),
    .load_ready      (load_ready),
    .head_select     (head_select),
    .grant           (grant),
    .grant_last      (grant_last),
    .tiles_in_flight (tiles_in_flight),
    .tile_drained    (tile_drained)
  );

  result_path u_result_path (
    .clk          (clk),
    .rst          (rst),
    .flush        (flush),
    .scan_en      (scan_en),
    .row_valid    (row_valid),
    .row_data     (row_data),
    .row_credit   (row_credit),
    .head_select  (head_select),
    .grant        (grant),
    .grant_last   (grant_last),
    .row_full     (row_full),
    .load_ready   (load_ready),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .tile_done    (tile_done)
  );

  // ==========================================================================
  // Engine idle, for the sleep drain
  // ==========================================================================

  assign engine_idle = input_idle & (tiles_in_flight == 2'd0) & ~beat_in_flight &
                       outlier_idle & ~(|busy);

endmodule
