// ============================================================================
// cell_models_tb.v
// Checks the generated cell models in both simulators
// ============================================================================

`timescale 1ps/1ps

module cell_models_tb;

  reg clk;
  reg d;
  reg se;
  reg si;
  reg set_n;
  reg reset_n;
  reg enable;
  reg a;
  reg b;
  reg c;

  wire flop_qn;
  wire scan_qn;
  wire async_qn;
  wire latch_q;
  wire gated_clk;
  wire gated_qn;
  wire aoi_y;
  wire tie_high;
  wire tie_low;

  integer errors;

  DFFHQNx1_ASAP7_75t_R u_flop (
    .CLK (clk),
    .D   (d),
    .QN  (flop_qn)
  );

  SDFHx1_ASAP7_75t_R u_scan_flop (
    .CLK (clk),
    .D   (d),
    .SE  (se),
    .SI  (si),
    .QN  (scan_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_async_flop (
    .CLK    (clk),
    .D      (d),
    .SETN   (set_n),
    .RESETN (reset_n),
    .QN     (async_qn)
  );

  DLLx1_ASAP7_75t_SL u_latch (
    .CLK (clk),
    .D   (d),
    .Q   (latch_q)
  );

  ICGx1_ASAP7_75t_R u_clock_gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (se),
    .GCLK (gated_clk)
  );

  // Its clock stays low from time 0 until the gate first opens
  DFFHQNx1_ASAP7_75t_SL u_gated_flop (
    .CLK (gated_clk),
    .D   (d),
    .QN  (gated_qn)
  );

  AOI21x1_ASAP7_75t_L u_aoi (
    .A1 (a),
    .A2 (b),
    .B  (c),
    .Y  (aoi_y)
  );

  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H (tie_high)
  );

  TIELOx1_ASAP7_75t_R u_tie_low (
    .L (tie_low)
  );

  TAPCELL_ASAP7_75t_R u_tap ();

  task expect_bit(input actual, input expected, input [8*40-1:0] what);
    begin
      if (actual !== expected) begin
        errors = errors + 1;
        $display("ERROR %0s: expected %b, seen %b", what, expected, actual);
      end
    end
  endtask

  task rise;
    begin
      #10 clk = 1'b1;
      #10;
    end
  endtask

  task fall;
    begin
      #10 clk = 1'b0;
      #10;
    end
  endtask

  initial begin
    errors  = 0;
    clk     = 1'b0;
    d       = 1'b0;
    se      = 1'b0;
    si      = 1'b1;
    set_n   = 1'b1;
    reset_n = 1'b1;
    enable  = 1'b0;
    a       = 1'b0;
    b       = 1'b0;
    c       = 1'b0;
    #10;

    // Combinational and ties
    expect_bit(aoi_y, 1'b1, "AOI21 000");
    a = 1'b1;
    b = 1'b1;
    #1;
    expect_bit(aoi_y, 1'b0, "AOI21 110");
    expect_bit(tie_high, 1'b1, "TIEHI");
    expect_bit(tie_low, 1'b0, "TIELO");

`ifndef VERILATOR
    // Unknown state before any edge
    expect_bit(flop_qn, 1'bx, "flop before an edge");
    expect_bit(latch_q, 1'b0, "DLL open while CLK low");
    c = 1'bx;
    a = 1'b0;
    #1;
    expect_bit(aoi_y, 1'bx, "AOI21 0?x");
    b = 1'b0;
    #1;
    expect_bit(aoi_y, 1'bx, "AOI21 00x");
    c = 1'b1;
    #1;
    expect_bit(aoi_y, 1'b0, "AOI21 001");
`endif

    // Flop, scan mux and latch
    d = 1'b1;
    rise();
    expect_bit(flop_qn, 1'b0, "flop QN after D=1");
    expect_bit(scan_qn, 1'b0, "scan flop QN, SE=0");
    expect_bit(latch_q, 1'b1, "DLL holds while CLK high");
    d = 1'b0;
    #1;
    expect_bit(latch_q, 1'b1, "DLL closed");
    fall();
    expect_bit(latch_q, 1'b0, "DLL open again");
    se = 1'b1;
    si = 1'b0;
    rise();
    expect_bit(scan_qn, 1'b1, "scan flop QN, SE=1 SI=0");
    expect_bit(flop_qn, 1'b1, "flop QN after D=0");
    fall();

    // Asynchronous controls: RESETN presets QN, SETN clears it
    reset_n = 1'b0;
    #1;
    expect_bit(async_qn, 1'b1, "RESETN low");
    reset_n = 1'b1;
    set_n   = 1'b0;
    #1;
    expect_bit(async_qn, 1'b0, "SETN low");
    d = 1'b0;
    rise();
    expect_bit(async_qn, 1'b0, "SETN holds over an edge");
    fall();
    set_n = 1'b1;
    #1;
    rise();
    expect_bit(async_qn, 1'b1, "edge after SETN");
    fall();

    // Clock gate
    se     = 1'b0;
    enable = 1'b0;
    rise();
    expect_bit(gated_clk, 1'b0, "ICG closed");
    enable = 1'b1;
    #1;
    expect_bit(gated_clk, 1'b0, "ICG enable while CLK high");
    fall();
    d = 1'b1;
    rise();
    expect_bit(gated_clk, 1'b1, "ICG open");
    expect_bit(gated_qn, 1'b0, "first edge of a gated clock");
    fall();

`ifndef VERILATOR
    // Unknown data, clock and controls
    d = 1'bx;
    rise();
    expect_bit(flop_qn, 1'bx, "flop after D=x");
    fall();
    d = 1'b1;
    rise();
    fall();
    expect_bit(flop_qn, 1'b0, "flop after D=1");
    d = 1'b0;
    clk = 1'bx;
    #10;
    expect_bit(flop_qn, 1'bx, "flop after CLK 0->x");
    expect_bit(latch_q, 1'bx, "DLL with CLK=x");
    expect_bit(gated_clk, 1'bx, "ICG with CLK=x");
    clk = 1'b0;
    #10;
    d = 1'b1;
    rise();
    fall();
    clk = 1'bx;
    #10;
    expect_bit(flop_qn, 1'b0, "flop keeps Q when CLK=x and D=Q");
    clk = 1'b0;
    #10;
    enable = 1'bx;
    #10;
    rise();
    expect_bit(gated_clk, 1'bx, "ICG with ENA=x");
    fall();
    se = 1'b1;
    #10;
    rise();
    expect_bit(gated_clk, 1'b1, "ICG with ENA=x and SE=1");
    fall();
    se      = 1'b0;
    reset_n = 1'bx;
    #1;
    expect_bit(async_qn, 1'bx, "RESETN=x with QN=0");
    reset_n = 1'b0;
    #1;
    expect_bit(async_qn, 1'b1, "RESETN low again");
    reset_n = 1'bx;
    #1;
    expect_bit(async_qn, 1'b1, "RESETN=x with QN=1");
    reset_n = 1'b1;
    set_n   = 1'bx;
    #1;
    expect_bit(async_qn, 1'bx, "SETN=x with QN=1");
`endif

    if (errors == 0)
      $display("PASS cell_models");
    else
      $display("FAIL cell_models: %0d errors", errors);
    $finish;
  end

endmodule
