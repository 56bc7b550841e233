// ============================================================================
// register_port.v
// Register clock handshake and the register file
// ============================================================================

module register_port #(
  parameter PE_ROWS = 6
) (
  input  wire        reg_clk,
  input  wire        reg_rst,
  input  wire        cfg_req,
  input  wire        cfg_write,
  input  wire [15:0] cfg_addr,
  input  wire [31:0] cfg_wdata,
  output reg         cfg_ack,
  output reg  [31:0] cfg_rdata,
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire [1:0]  tiles_in_flight,
  input  wire        ports_open,
  input  wire        result_valid,
  input  wire [127:0] result_data,
  input  wire        tile_done,
  input  wire [2:0]  power_state,
  input  wire        rail_ok_sync,
  input  wire        sleep_req_sync,
  input  wire        iso_enable,
  input  wire        clock_stop,
  input  wire        slice_reset,
  input  wire        error_rail_lost,
  output reg  [11:0] depth_minus_one,
  output reg  [3:0]  outlier_count,
  output wire        error_clear
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam [15:0] ADDRESS_ID       = 16'h0000;
  localparam [15:0] ADDRESS_DEPTH    = 16'h0004;
  localparam [15:0] ADDRESS_OUTLIERS = 16'h0008;
  localparam [15:0] ADDRESS_STATUS   = 16'h000C;
  localparam [15:0] ADDRESS_TILES    = 16'h0010;
  localparam [15:0] ADDRESS_POWER    = 16'h0014;
  localparam [15:0] ADDRESS_ERROR    = 16'h0018;

  localparam [7:0]  ROWS_FIELD       = PE_ROWS;
  localparam [31:0] ID_VALUE         = {16'h504D, ROWS_FIELD, 8'h02};
  localparam [11:0] DEPTH_RESET      = 12'h3FF;
  localparam [3:0]  OUTLIERS_RESET   = 4'd8;
  localparam [3:0]  OUTLIERS_MAXIMUM = 4'd8;

  // ==========================================================================
  // Register clock capture
  // ==========================================================================

  // The request and its address, write flag and data are registered in
  // reg_clk before they cross, so that the port inputs are timed against
  // reg_clk alone. The captured fields are loaded in the same edge that
  // raises request_held and stay stable until the next request.
  reg         request_held;
  reg         captured_write;
  reg  [15:0] captured_addr;
  reg  [31:0] captured_wdata;
  wire        capture_load;
  wire        capture_clk;
  wire        capture_enable;

  always @(posedge reg_clk) begin
    if (reg_rst) begin
      request_held <= 1'b0;
    end else begin
      request_held <= cfg_req;
    end
  end

  assign capture_load   = cfg_req & ~request_held;
  assign capture_enable = capture_load | reg_rst;

  clock_gate u_capture_gate (
    .clk       (reg_clk),
    .enable    (capture_enable),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always @(posedge capture_clk) begin
    if (reg_rst) begin
      captured_write <= 1'b0;
      captured_addr  <= 16'd0;
      captured_wdata <= 32'd0;
    end else begin
      captured_write <= cfg_write;
      captured_addr  <= cfg_addr;
      captured_wdata <= cfg_wdata;
    end
  end

  // ==========================================================================
  // Clock side of the handshake
  // ==========================================================================

  wire acknowledge_sync;

  wire request_sync;
  wire acknowledge_return;
  reg  acknowledge_flag;
  wire access;

  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (request_held),
    .q   (request_sync)
  );

  // Acknowledge return
  // The reg_clk side's synchronized flag comes back into clk, and an access
  // waits until it reads low. read_hold then never changes while reg_clk may
  // still load cfg_rdata from it, also when rst has cleared a flag that
  // reg_clk has not yet seen fall, which is why rst sets it.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_return_sync (
    .clk (clk),
    .rst (rst),
    .d   (acknowledge_sync),
    .q   (acknowledge_return)
  );

  // The flag rises with the access and falls with the synchronized request,
  // so an access is served once per rising request, including a request
  // held across rst
  assign access = request_sync & ~acknowledge_flag & ~acknowledge_return;

  always @(posedge clk) begin
    if (rst) begin
      acknowledge_flag <= 1'b0;
    end else begin
      acknowledge_flag <= access | (acknowledge_flag & request_sync);
    end
  end

  // Address decode
  // The captured fields are read without synchronizers. They are stable
  // from before request_held rises until the next request.
  wire select_id;
  wire select_depth;
  wire select_outliers;
  wire select_status;
  wire select_tiles;
  wire select_power;
  wire select_error;

  assign select_id       = (captured_addr == ADDRESS_ID);
  assign select_depth    = (captured_addr == ADDRESS_DEPTH);
  assign select_outliers = (captured_addr == ADDRESS_OUTLIERS);
  assign select_status   = (captured_addr == ADDRESS_STATUS);
  assign select_tiles    = (captured_addr == ADDRESS_TILES);
  assign select_power    = (captured_addr == ADDRESS_POWER);
  assign select_error    = (captured_addr == ADDRESS_ERROR);

  wire write_access;
  wire read_access;
  wire write_depth;
  wire write_outliers;
  wire write_error;

  assign write_access   = access & captured_write;
  assign read_access    = access & ~captured_write;
  assign write_depth    = write_access & select_depth;
  assign write_outliers = write_access & select_outliers;
  assign write_error    = write_access & select_error;

  // ==========================================================================
  // Register file
  // ==========================================================================

  wire register_file_clk;
  wire register_file_enable;
  wire [3:0] outliers_limited;

  assign register_file_enable = write_depth | write_outliers | rst;
  assign outliers_limited     = (captured_wdata[3:0] > OUTLIERS_MAXIMUM) ? OUTLIERS_MAXIMUM : captured_wdata[3:0];

  clock_gate u_register_file_gate (
    .clk       (clk),
    .enable    (register_file_enable),
    .scan_en   (scan_en),
    .gated_clk (register_file_clk)
  );

  always @(posedge register_file_clk) begin
    if (rst) begin
      depth_minus_one <= DEPTH_RESET;
      outlier_count   <= OUTLIERS_RESET;
    end else begin
      if (write_depth) begin
        depth_minus_one <= captured_wdata[11:0];
      end
      if (write_outliers) begin
        outlier_count <= outliers_limited;
      end
    end
  end

  // Error clear
  // It acts in the cycle of the write, as the register file's writes do, so
  // that a rail loss seen in the same cycle wins over it in the sequencer.
  assign error_clear = write_error & captured_wdata[0];

  // Non-finite result flag
  // Each BF16 lane whose exponent is all ones holds an infinity or a NaN. The
  // flag reads the registered beat as presented, never result_ready, so it
  // adds no logic to the handshake. A beat and a clear in the same cycle
  // leave the flag set.
  wire [7:0] lane_nonfinite;
  wire       nonfinite_beat;
  wire       nonfinite_clear;
  reg        nonfinite_flag;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      assign lane_nonfinite[lane] = &result_data[16*lane+14:16*lane+7];
    end
  endgenerate

  assign nonfinite_beat  = result_valid & (|lane_nonfinite);
  assign nonfinite_clear = write_error & captured_wdata[1];

  always @(posedge clk) begin
    if (rst) begin
      nonfinite_flag <= 1'b0;
    end else begin
      nonfinite_flag <= nonfinite_beat | (nonfinite_flag & ~nonfinite_clear);
    end
  end

  // Completed tiles
  wire        tiles_clk;
  wire        tiles_enable;
  reg  [31:0] tiles_completed;

  assign tiles_enable = tile_done | rst;

  clock_gate u_tiles_gate (
    .clk       (clk),
    .enable    (tiles_enable),
    .scan_en   (scan_en),
    .gated_clk (tiles_clk)
  );

  always @(posedge tiles_clk) begin
    if (rst) begin
      tiles_completed <= 32'd0;
    end else begin
      tiles_completed <= tiles_completed + 32'd1;
    end
  end

  // ==========================================================================
  // Read path
  // ==========================================================================

  wire [31:0] status_value;
  wire [31:0] power_value;
  wire [31:0] read_value;

  assign status_value = {28'd0, result_valid, ports_open, tiles_in_flight};
  assign power_value  = {23'd0, slice_reset, clock_stop, iso_enable, sleep_req_sync, rail_ok_sync, 1'b0, power_state};

  assign read_value = ({32{select_id}}       & ID_VALUE)
                    | ({32{select_depth}}    & {20'd0, depth_minus_one})
                    | ({32{select_outliers}} & {28'd0, outlier_count})
                    | ({32{select_status}}   & status_value)
                    | ({32{select_tiles}}    & tiles_completed)
                    | ({32{select_power}}    & power_value)
                    | ({32{select_error}}    & {30'd0, nonfinite_flag, error_rail_lost});

  // Read hold
  // The hold register has no reset. The reg_clk side may be sampling it when
  // rst arrives, and it must not change under that sample.
  wire        read_hold_clk;
  reg  [31:0] read_hold;

  clock_gate u_read_hold_gate (
    .clk       (clk),
    .enable    (read_access),
    .scan_en   (scan_en),
    .gated_clk (read_hold_clk)
  );

  always @(posedge read_hold_clk) begin
    read_hold <= read_value;
  end

  // ==========================================================================
  // Register clock side of the handshake
  // ==========================================================================

  reg  request_armed;
  wire acknowledge_rise;
  wire read_data_load;

  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (acknowledge_flag),
    .q   (acknowledge_sync)
  );

  // Arming
  // A request is armed once the synchronized flag has been seen low during
  // it, from its second cycle on. An access repeated after rst just before
  // the previous request fell can still be in the flag's synchronizer in the
  // first cycle of the next request, so a low flag seen then proves nothing.
  // Reset arms the port, so that a requester that holds cfg_req across
  // reg_rst still receives its acknowledge.
  always @(posedge reg_clk) begin
    if (reg_rst) begin
      request_armed <= 1'b1;
    end else begin
      request_armed <= cfg_req & (request_armed | (request_held & ~acknowledge_sync));
    end
  end

  // The acknowledge rises only at an edge that samples cfg_req high, so a
  // flag repeated after rst cannot acknowledge a request that has ended
  assign acknowledge_rise = acknowledge_sync & request_armed & cfg_req & ~cfg_ack;
  assign read_data_load   = acknowledge_rise & ~captured_write;

  always @(posedge reg_clk) begin
    if (reg_rst) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= acknowledge_sync & (cfg_ack | (request_armed & cfg_req));
    end
  end

  // Read data
  wire read_data_clk;
  wire read_data_enable;

  assign read_data_enable = read_data_load | reg_rst;

  clock_gate u_read_data_gate (
    .clk       (reg_clk),
    .enable    (read_data_enable),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always @(posedge read_data_clk) begin
    if (reg_rst) begin
      cfg_rdata <= 32'd0;
    end else begin
      cfg_rdata <= read_hold;
    end
  end

endmodule
