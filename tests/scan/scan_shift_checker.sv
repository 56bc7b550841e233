// ============================================================================
// scan_shift_checker.sv
// Drives and checks shift patterns on every chain
// ============================================================================

module scan_shift_checker #(
  parameter int  CHAINS         = 2,
  parameter bit  REGISTER_CHAIN = 0,
  parameter int  EXTRA          = 64,
  parameter real PERIOD_NS      = 10.0
) (
  input  logic              clk,
  input  logic              start,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                failures
);

  int                length     [CHAINS];
  bit                parity     [CHAINS];
  string             in_name    [CHAINS];
  string             out_name   [CHAINS];
  int                mismatches [CHAINS];
  int                first_bad  [CHAINS];
  logic              first_got  [CHAINS];
  bit                first_want [CHAINS];
  bit [31:0]         state      [CHAINS];
  bit [CHAINS-1:0]   stream     [];
  logic [CHAINS-1:0] observed   [];

  initial begin
    scan_in  = '0;
    done     = 1'b0;
    failures = 0;
  end

  // ==========================================================================
  // Chain table
  // ==========================================================================

  function automatic string port_name(input int chain, input bit output_side);
    string base;

    base = output_side ? "scan_out" : "scan_in";
    if (REGISTER_CHAIN && chain == CHAINS - 1) begin
      return {"reg_", base};
    end
    return $sformatf("%s[%0d]", base, chain);
  endfunction

  // Rows in port order: scan_in scan_out flops parity lockups first last
  task automatic read_table(output bit ok);
    string path;
    string line;
    string in_port;
    string out_port;
    string first;
    string last;
    int    flops;
    int    odd;
    int    handle;
    int    lockups;
    int    row;
    int    fields;

    ok = 1'b0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL table: no +chains=FILE");
      return;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL table: cannot open %s", path);
      return;
    end

    row = 0;
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if (line.len() == 0 || line.substr(0, 0) == "#") begin
        continue;
      end
      if (row >= CHAINS) begin
        $display("FAIL table: %s has more than %0d chains", path, CHAINS);
        return;
      end
      fields = $sscanf(line, "%s %s %d %d %d %s %s", in_port, out_port, flops, odd, lockups, first, last);
      if (fields != 7) begin
        $display("FAIL table: unreadable row in %s: %s", path, line);
        return;
      end
      in_name[row]  = in_port;
      out_name[row] = out_port;
      length[row]   = flops;
      parity[row]   = odd;
      if (in_name[row] != port_name(row, 0) || out_name[row] != port_name(row, 1)) begin
        $display("FAIL table: row %0d is %s -> %s, expected %s -> %s", row, in_name[row],
                 out_name[row], port_name(row, 0), port_name(row, 1));
        return;
      end
      if (length[row] < 1) begin
        $display("FAIL table: %s has length %0d", in_name[row], length[row]);
        return;
      end
      row++;
    end
    $fclose(handle);
    if (row != CHAINS) begin
      $display("FAIL table: %s has %0d chains, expected %0d", path, row, CHAINS);
      return;
    end
    ok = 1'b1;
  endtask

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // A pseudo-random run, zeros and ones, each as long as the longest chain
  // plus EXTRA bits, then random bits until the ones have left the longest
  // chain
  function automatic bit next_random(input int chain);
    state[chain] = state[chain] ^ (state[chain] << 13);
    state[chain] = state[chain] ^ (state[chain] >> 17);
    state[chain] = state[chain] ^ (state[chain] << 5);
    return state[chain][0];
  endfunction

  task automatic build_stream(input int seed, output int total);
    int              longest;
    int              run;
    bit [CHAINS-1:0] word;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      state[chain] = 32'h9E37_79B9 ^ (seed * 32'h0100_0193) ^ (chain * 32'h85EB_CA6B);
      if (state[chain] == 0) begin
        state[chain] = 32'h1;
      end
    end
    run      = longest + EXTRA;
    total    = 3 * run + longest;
    stream   = new[total];
    observed = new[total];
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= run && cycle < 2 * run) begin
          word[chain] = 1'b0;
        end else if (cycle >= 2 * run && cycle < 3 * run) begin
          word[chain] = 1'b1;
        end else begin
          word[chain] = next_random(chain);
        end
      end
      stream[cycle] = word;
    end
  endtask

  // Names the delay and inversion near the traced ones that would explain
  // the whole run, to tell a wrong length from a broken chain
  task automatic report_nearest(input int chain, input int total);
    int                wrong;
    logic [CHAINS-1:0] seen;
    bit [CHAINS-1:0]   sent;

    for (int delay = length[chain] - EXTRA; delay <= length[chain] + EXTRA; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        if (delay < 1) begin
          continue;
        end
        wrong = 0;
        for (int cycle = delay; cycle < total && wrong == 0; cycle++) begin
          seen = observed[cycle];
          sent = stream[cycle - delay];
          if (seen[chain] !== (sent[chain] ^ inverted[0])) begin
            wrong++;
          end
        end
        if (wrong == 0) begin
          $display("NOTE %s -> %s shifts like %0d flops with %s parity", in_name[chain], out_name[chain],
                   delay, parity_name(inverted[0]));
          return;
        end
      end
    end
    $display("NOTE %s -> %s matches no delay within %0d of %0d", in_name[chain], out_name[chain],
             EXTRA, length[chain]);
  endtask

  function automatic string parity_name(input bit odd);
    if (odd) begin
      return "odd";
    end
    return "even";
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // scan_in changes on the falling edge and scan_out is sampled a quarter
  // period later, while every lockup latch is open. The value sampled before
  // rising edge m is then the bit that entered at edge m - length.
  initial begin
    bit              ok;
    int              seed;
    int              total;
    bit              want;
    bit [CHAINS-1:0] sent;

    wait (start === 1'b1);
    read_table(ok);
    if (!ok) begin
      failures = CHAINS;
      done     = 1'b1;
    end else begin
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      build_stream(seed, total);
      for (int chain = 0; chain < CHAINS; chain++) begin
        mismatches[chain] = 0;
        first_bad[chain]  = -1;
      end

      @(negedge clk);
      for (int cycle = 0; cycle < total; cycle++) begin
        scan_in = stream[cycle];
        #(PERIOD_NS / 4.0);
        observed[cycle] = scan_out;
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (cycle >= length[chain]) begin
            sent = stream[cycle - length[chain]];
            want = sent[chain] ^ parity[chain];
            if (scan_out[chain] !== want) begin
              if (mismatches[chain] == 0) begin
                first_bad[chain]  = cycle;
                first_got[chain]  = scan_out[chain];
                first_want[chain] = want;
              end
              mismatches[chain]++;
            end
          end
        end
        @(negedge clk);
      end

      // Report
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (mismatches[chain] == 0) begin
          $display("PASS chain %s -> %s: %0d flops, %s parity, %0d bits checked", in_name[chain],
                   out_name[chain], length[chain], parity_name(parity[chain]),
                   total - length[chain]);
        end else begin
          failures++;
          report_nearest(chain, total);
          $display("FAIL chain %s -> %s: %0d flops, %s parity, %0d of %0d bits wrong, first at shift %0d (%b, expected %b)",
                   in_name[chain], out_name[chain], length[chain], parity_name(parity[chain]),
                   mismatches[chain], total - length[chain], first_bad[chain], first_got[chain],
                   first_want[chain]);
        end
      end
      done = 1'b1;
    end
  end

endmodule
