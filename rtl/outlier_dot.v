// ============================================================================
// outlier_dot.v
// FP16 outlier dot products and the partial bus
// ============================================================================

module outlier_dot #(
  parameter PE_ROWS = 6
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         flush,
  input  wire         ports_enabled,
  input  wire         tile_valid,
  input  wire [3:0]   tile_count,
  input  wire         outlier_valid,
  input  wire [255:0] outlier_data,
  input  wire [7:0]   partial_credit,
  output wire         outlier_ready,
  output wire [7:0]   partial_valid,
  output wire [31:0]  partial_data,
  output wire         idle
);

  localparam integer BEATS        = 64 * PE_ROWS;
  localparam integer INDEX_WIDTH  = $clog2(BEATS);
  localparam integer ACCEPT_WIDTH = $clog2(BEATS + 1);

  localparam [INDEX_WIDTH-1:0]  LAST_INDEX = BEATS[INDEX_WIDTH-1:0] - 1'b1;
  localparam [ACCEPT_WIDTH-1:0] BEAT_LIMIT = BEATS[ACCEPT_WIDTH-1:0];

  wire clear;

  assign clear = rst | flush;

  // ==========================================================================
  // Descriptor queue
  // ==========================================================================

  reg [1:0] descriptor_valid;
  reg [3:0] head_count;
  reg [3:0] second_count;

  wire       tile_done;
  wire [1:0] kept_valid;
  wire [3:0] kept_count;
  wire [1:0] descriptor_valid_next;
  wire [3:0] head_count_next;

  assign kept_valid            = tile_done ? {1'b0, descriptor_valid[1]} : descriptor_valid;
  assign kept_count            = tile_done ? second_count : head_count;
  assign descriptor_valid_next = tile_valid ? {kept_valid[0], 1'b1} : kept_valid;
  assign head_count_next       = (tile_valid & ~kept_valid[0]) ? tile_count : kept_count;

  always @(posedge clk) begin
    if (clear) begin
      descriptor_valid <= 2'b00;
    end else begin
      descriptor_valid <= descriptor_valid_next;
    end
  end

  always @(posedge clk) begin
    head_count <= head_count_next;
    if (tile_valid & kept_valid[0]) begin
      second_count <= tile_count;
    end
  end

  wire head_valid;
  wire head_reads_beats;

  assign head_valid       = descriptor_valid[0];
  assign head_reads_beats = |head_count;

  // ==========================================================================
  // Outlier port
  // ==========================================================================

  reg                    ready;
  reg [ACCEPT_WIDTH-1:0] accepted;

  wire                    accept;
  wire                    dequeue;
  wire                    buffer_valid;
  wire [255:0]            buffer_data;
  wire                    buffer_space_next;
  wire [ACCEPT_WIDTH-1:0] accepted_next;
  wire                    ready_next;

  assign accept        = outlier_valid & ready & ~clear;
  assign accepted_next = tile_done ? {ACCEPT_WIDTH{1'b0}} : accepted + {{(ACCEPT_WIDTH-1){1'b0}}, accept};

  // Beats are taken only for the tile at the head of the queue, so the buffer never
  // holds a beat of the next tile.
  assign ready_next    = ports_enabled
                       & descriptor_valid_next[0]
                       & (|head_count_next)
                       & (accepted_next < BEAT_LIMIT)
                       & buffer_space_next;

  always @(posedge clk) begin
    if (clear) begin
      ready    <= 1'b0;
      accepted <= {ACCEPT_WIDTH{1'b0}};
    end else begin
      ready    <= ready_next;
      accepted <= accepted_next;
    end
  end

  // Closed from the assertion of rst and in the flush cycle, as the flop
  // itself only clears at the next edge
  assign outlier_ready = ready & ~clear;

  dot_input_buffer u_input_buffer (
    .clk        (clk),
    .rst        (rst),
    .clear      (clear),
    .scan_en    (scan_en),
    .accept     (accept),
    .dequeue    (dequeue),
    .data_in    (outlier_data),
    .head_valid (buffer_valid),
    .head_data  (buffer_data),
    .space_next (buffer_space_next)
  );

  // ==========================================================================
  // Issue
  // ==========================================================================

  reg [INDEX_WIDTH-1:0] beat_index;

  wire stall;
  wire issue;

  assign issue     = head_valid & (~head_reads_beats | buffer_valid) & ~stall;
  assign dequeue   = issue & head_reads_beats;
  assign tile_done = issue & (beat_index == LAST_INDEX);

  always @(posedge clk) begin
    if (clear) begin
      beat_index <= {INDEX_WIDTH{1'b0}};
    end else if (issue) begin
      beat_index <= tile_done ? {INDEX_WIDTH{1'b0}} : beat_index + {{(INDEX_WIDTH-1){1'b0}}, 1'b1};
    end
  end

  // Pair j takes part when j is below the tile's outlier count.
  wire [7:0] pair_enable;

  genvar pair;

  generate
    for (pair = 0; pair < 8; pair = pair + 1) begin : g_enable
      assign pair_enable[pair] = head_count > pair;
    end
  endgenerate

  // ==========================================================================
  // Dot-product stages
  // ==========================================================================

  // The seven stages ahead of the adder stall together when the partial queue
  // could not take everything already committed to the adder.
  reg [6:0] stage_valid;

  wire       room;
  wire       admit;
  wire [6:0] stage_load;

  assign stall      = stage_valid[6] & ~room;
  assign admit      = stage_valid[6] & room;
  assign stage_load = {stage_valid[5:0] & {6{~stall}}, issue};

  always @(posedge clk) begin
    if (clear) begin
      stage_valid <= 7'd0;
    end else if (~stall) begin
      stage_valid <= {stage_valid[5:0], issue};
    end
  end

  wire [31:0] unit_a_result;
  wire [31:0] unit_b_result;

  dot_product_unit u_unit_a (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (stage_load),
    .enable  (pair_enable[3:0]),
    .pairs   (buffer_data[127:0]),
    .result  (unit_a_result)
  );

  dot_product_unit u_unit_b (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (stage_load),
    .enable  (pair_enable[7:4]),
    .pairs   (buffer_data[255:128]),
    .result  (unit_b_result)
  );

  // ==========================================================================
  // A + B
  // ==========================================================================

  reg adder_busy;

  wire        sum_valid;
  wire [31:0] sum;

  always @(posedge clk) begin
    if (clear) begin
      adder_busy <= 1'b0;
    end else begin
      adder_busy <= admit;
    end
  end

  fp32_adder u_adder (
    .clk       (clk),
    .rst       (clear),
    .scan_en   (scan_en),
    .in_valid  (admit),
    .a         (unit_a_result),
    .b         (unit_b_result),
    .out_valid (sum_valid),
    .sum       (sum)
  );

  // ==========================================================================
  // Partial queue and credits
  // ==========================================================================

  wire [31:0] queue_head;
  wire [1:0]  queue_count;
  wire        leave;
  wire [2:0]  committed;

  // Queue entries after this cycle plus the sums still inside the adder.
  assign committed = {1'b0, queue_count} + {2'd0, sum_valid} + {2'd0, adder_busy} - {2'd0, leave};
  assign room      = committed < 3'd3;

  dot_partial_queue u_partial_queue (
    .clk       (clk),
    .rst       (rst),
    .clear     (clear),
    .scan_en   (scan_en),
    .push      (sum_valid),
    .push_data (sum),
    .pop       (leave),
    .head_data (queue_head),
    .count     (queue_count)
  );

  reg [2:0]  output_slice;
  reg [23:0] credit;

  wire [7:0] credit_available;
  wire [7:0] credit_full;

  genvar slice;

  generate
    for (slice = 0; slice < 8; slice = slice + 1) begin : g_credit
      wire spend;

      assign spend = leave & (output_slice == slice);

      always @(posedge clk) begin
        if (clear) begin
          credit[3 * slice +: 3] <= 3'd4;
        end else begin
          credit[3 * slice +: 3] <= credit[3 * slice +: 3] + {2'd0, partial_credit[slice]} - {2'd0, spend};
        end
      end

      assign credit_available[slice] = |credit[3 * slice +: 3];
      assign credit_full[slice]      = credit[3 * slice + 2];
    end
  endgenerate

  // A credit is spent as the partial leaves for its slice.
  assign leave = (|queue_count) & credit_available[output_slice];

  always @(posedge clk) begin
    if (clear) begin
      output_slice <= 3'd0;
    end else if (leave) begin
      output_slice <= output_slice + 3'd1;
    end
  end

  // ==========================================================================
  // Partial bus
  // ==========================================================================

  reg [7:0] bus_valid;

  always @(posedge clk) begin
    if (clear) begin
      bus_valid <= 8'd0;
    end else begin
      bus_valid <= {7'd0, leave} << output_slice;
    end
  end

  wire bus_clk;

  clock_gate u_bus_gate (
    .clk       (clk),
    .enable    (leave | rst),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  reg [31:0] bus_data;

  always @(posedge bus_clk) begin
    bus_data <= queue_head;
  end

  assign partial_valid = bus_valid;
  assign partial_data  = bus_data;

  // ==========================================================================
  // Idle
  // ==========================================================================

  assign idle = ~|descriptor_valid
              & ~buffer_valid
              & ~|stage_valid
              & ~adder_busy
              & ~sum_valid
              & ~|queue_count
              & ~|bus_valid
              & (&credit_full);

endmodule
