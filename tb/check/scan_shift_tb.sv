`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int CHAINS = 12
);

  localparam int MARGIN = 16;
  localparam int MAX_LENGTH = 4096;

  logic              clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  scan_shift_dut #(.CHAINS(CHAINS)) dut (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  int   length [CHAINS];
  logic inverted [CHAINS];
  int   longest;
  int   cycles;
  int   walk_cycle;
  logic [0:2*MAX_LENGTH+4*MARGIN-1] sent [CHAINS];
  logic [0:2*MAX_LENGTH+4*MARGIN-1] seen [CHAINS];

  // each chain is filled with a stream of its own, so that two crossed chains of equal length fail too
  function automatic logic noise(input int chain, input int t);
    logic [31:0] x;
    x = (32'(t) * 32'h9e3779b1) ^ (32'(chain + 1) * 32'h85ebca6b);
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x[0];
  endfunction

  // a single one walks through every chain after the fill, with a quiet run on each side that the fill cannot
  // imitate, and gives the latency of a chain that fails
  function automatic logic pattern(input int chain, input int t);
    if (t < longest + MARGIN)
      return noise(chain, t);
    return 1'(t == walk_cycle);
  endfunction

  initial begin
    bit ready;
    ready = 1'b1;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", c), length[c]) || length[c] < 1 || length[c] > MAX_LENGTH) begin
        $display("CHAIN %0d failed: no valid length given", c);
        ready = 1'b0;
        length[c] = 0;
      end
      inverted[c] = 1'(length[c] % 2);
      if (length[c] > longest)
        longest = length[c];
    end
    if (!ready)
      $finish;

    walk_cycle = longest + 2 * MARGIN;
    cycles = 2 * longest + 4 * MARGIN;

    // shift
    clock = 1'b0;
    scan_in = '0;
    for (int t = 0; t < cycles; t++) begin
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        sent[c][t] = pattern(c, t);
        scan_in[c] = sent[c][t];
      end
      #4;
      clock = 1'b1;
      #4;
      for (int c = 0; c < CHAINS; c++)
        seen[c][t] = scan_out[c];
      #1;
      clock = 1'b0;
    end

    // compare
    for (int c = 0; c < CHAINS; c++) begin
      int compared;
      int wrong;
      int first_wrong;
      int walk_seen;
      int crossed;
      logic expected;
      string found;
      compared = 0;
      wrong = 0;
      first_wrong = -1;
      walk_seen = -1;
      crossed = -1;
      for (int t = length[c] - 1; t < cycles; t++) begin
        expected = sent[c][t - length[c] + 1] ^ inverted[c];
        compared++;
        if (seen[c][t] !== expected) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = t;
        end
      end
      if (wrong == 0) begin
        $display("CHAIN %0d passed: %0d bits after a latency of %0d, %s", c, compared, length[c],
                 inverted[c] ? "inverted" : "true");
        continue;
      end

      // the walking bit is the one that differs from MARGIN equal bits on each side
      for (int t = walk_cycle; t + MARGIN < cycles && walk_seen < 0; t++)
        if (!$isunknown(seen[c][t-MARGIN +: 2*MARGIN+1]) && seen[c][t] !== seen[c][t-1]
            && seen[c][t-MARGIN +: MARGIN] == {MARGIN{seen[c][t-1]}}
            && seen[c][t+1 +: MARGIN] == {MARGIN{seen[c][t-1]}})
          walk_seen = t - walk_cycle + 1;
      if (walk_seen < 0)
        found = "the walking bit never came out";
      else
        found = $sformatf("the walking bit came out after %0d cycles, expected %0d", walk_seen, length[c]);

      // a chain crossed with another of the same length carries that chain's stream intact
      for (int other = 0; other < CHAINS && crossed < 0; other++) begin
        bit same;
        same = other != c && length[other] == length[c];
        for (int t = length[c] - 1; t < cycles && same; t++)
          same = seen[c][t] === (sent[other][t - length[c] + 1] ^ inverted[c]);
        if (same)
          crossed = other;
      end
      if (crossed >= 0)
        found = {found, $sformatf(", with the stream of chain %0d", crossed)};

      $display("CHAIN %0d failed: %0d of %0d bits wrong, first at cycle %0d (scan_out %b, expected %b); %s",
               c, wrong, compared, first_wrong, seen[c][first_wrong], sent[c][first_wrong - length[c] + 1] ^ inverted[c],
               found);
    end
    $finish;
  end

endmodule
