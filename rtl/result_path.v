// ============================================================================
// result_path.v
// Row registers, result chain and output skid buffer
// ============================================================================

module result_path (
  input  wire          clk,
  input  wire          rst,
  input  wire          flush,
  input  wire          scan_en,

  input  wire [7:0]    row_valid,
  input  wire [1023:0] row_data,
  output wire [7:0]    row_credit,

  input  wire [7:0]    head_select,
  input  wire          grant,
  input  wire          grant_last,
  output wire [7:0]    row_full,
  output wire          load_ready,

  output wire          result_valid,
  input  wire          result_ready,
  output wire [127:0]  result_data,
  output wire          tile_done
);

  wire clear;

  assign clear = rst | flush;

  // ==========================================================================
  // Row registers, one next to each slice
  // ==========================================================================

  reg [7:0] full;
  reg [7:0] credit;

  wire [7:0] taken;

  assign taken = head_select & {8{grant}};

  always @(posedge clk) begin
    if (clear) begin
      full   <= 8'd0;
      credit <= 8'd0;
    end else begin
      full   <= (full & ~taken) | row_valid;
      credit <= taken;
    end
  end

  assign row_full   = full;
  assign row_credit = credit;

  // Each slice's row enters the chain only while the head selects it
  wire [1023:0] selected_row;

  genvar slice;
  generate
    for (slice = 0; slice < 8; slice = slice + 1) begin : g_row
      reg  [127:0] row;
      wire         row_clk;

      clock_gate u_row_gate (
        .clk       (clk),
        .enable    (row_valid[slice]),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
      );

      always @(posedge row_clk) begin
        row <= row_data[128*slice+127:128*slice];
      end

      assign selected_row[128*slice+127:128*slice] = row & {128{head_select[slice]}};
    end
  endgenerate

  // ==========================================================================
  // AND-OR chain, west to east through columns 0 to 3
  // ==========================================================================

  wire [127:0] chain_column_0;
  wire [127:0] chain_column_1;
  wire [127:0] chain_column_2;
  wire [127:0] chain_column_3;

  assign chain_column_0 = selected_row[127:0]   | selected_row[639:512];
  assign chain_column_1 = chain_column_0        | selected_row[255:128] | selected_row[767:640];
  assign chain_column_2 = chain_column_1        | selected_row[383:256] | selected_row[895:768];
  assign chain_column_3 = chain_column_2        | selected_row[511:384] | selected_row[1023:896];

  // ==========================================================================
  // Output register and skid buffer at the east edge
  // ==========================================================================

  reg         output_valid;
  reg         output_last;
  reg [127:0] output_data;
  reg         skid_valid;
  reg         skid_last;
  reg [127:0] skid_data;
  reg         done;

  wire consume;
  wire output_load;
  wire skid_load;

  // The port's ready steers the skid directly, so the grant never waits on it
  assign consume     = output_valid & result_ready & ~clear;
  assign output_load = skid_valid ? consume : (grant & (~output_valid | result_ready));
  assign skid_load   = grant & output_valid & ~result_ready;

  wire output_clk;
  wire skid_clk;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always @(posedge output_clk) begin
    output_last <= skid_valid ? skid_last : grant_last;
    output_data <= skid_valid ? skid_data : chain_column_3;
  end

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_last <= grant_last;
    skid_data <= chain_column_3;
  end

  always @(posedge clk) begin
    if (clear) begin
      output_valid <= 1'b0;
      skid_valid   <= 1'b0;
      done         <= 1'b0;
    end else begin
      output_valid <= output_load | (output_valid & ~result_ready);
      skid_valid   <= skid_load | (skid_valid & ~result_ready);
      done         <= consume & output_last;
    end
  end

  assign load_ready   = ~skid_valid;
  // Withdrawn from the assertion of rst and in the flush cycle, as the flop
  // itself only clears at the next edge
  assign result_valid = output_valid & ~clear;
  assign result_data  = output_data;
  assign tile_done    = done;

endmodule
