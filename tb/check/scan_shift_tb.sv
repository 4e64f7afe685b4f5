`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam int MARGIN = 16;
  localparam int MAX_LENGTH = 4096;

  logic                clock;
  logic [CHAINS-1:0]   scan_in;
  wire  [CHAINS-1:0]   scan_out;
  wire                 tx_valid;
  wire  [31:0]         tx_data;
  wire                 ring_out_valid;
  wire  [15:0]         ring_out_data;
  wire                 band_out_valid;
  wire                 band_out_last;
  wire                 band_out_parity;
  wire  [63:0]         band_out_data;

  // the reset pins stay low, so the shift also shows that test_mode keeps them off the chains
  ffbr_port dut (
    .core_clk        (clock),
    .core_rst_n      (1'b0),
    .rx_clk          (clock),
    .rx_rst_n        (1'b0),
    .rx_valid        (1'b0),
    .rx_data         (32'd0),
    .tx_clk          (clock),
    .tx_rst_n        (1'b0),
    .tx_valid        (tx_valid),
    .tx_data         (tx_data),
    .ring_clk        (clock),
    .ring_rst_n      (1'b0),
    .ring_in_valid   (1'b0),
    .ring_in_data    (16'd0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .band_out_valid  (band_out_valid),
    .band_out_last   (band_out_last),
    .band_out_parity (band_out_parity),
    .band_out_data   (band_out_data),
    .band_in_valid   (1'b0),
    .band_in_first   (1'b0),
    .band_in_parity  (1'b0),
    .band_in_data    (32'd0),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  int   length [CHAINS];
  logic inverted [CHAINS];
  int   longest;
  int   cycles;
  int   walk_cycle;
  logic [0:2*MAX_LENGTH+4*MARGIN-1] sent;
  logic [0:2*MAX_LENGTH+4*MARGIN-1] seen [CHAINS];

  // an alternating run fills every chain, then a single one walks through it; together they fix both the
  // latency and the polarity, which the alternating run alone cannot tell apart
  function automatic logic pattern(input int t);
    if (t < longest + MARGIN)
      return 1'(t % 2);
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

    walk_cycle = longest + MARGIN + 4;
    cycles = 2 * (longest + MARGIN) + 8;

    // shift
    clock = 1'b0;
    scan_in = '0;
    for (int t = 0; t < cycles; t++) begin
      #1;
      sent[t] = pattern(t);
      scan_in = {CHAINS{sent[t]}};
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
      logic expected;
      compared = 0;
      wrong = 0;
      first_wrong = -1;
      walk_seen = -1;
      for (int t = length[c] - 1; t < cycles; t++) begin
        expected = sent[t - length[c] + 1] ^ inverted[c];
        compared++;
        if (seen[c][t] !== expected) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = t;
        end
      end
      // the walking bit is the one that differs from three equal bits on each side
      for (int t = walk_cycle; t + 3 < cycles; t++)
        if (walk_seen < 0 && !$isunknown(seen[c][t-3 +: 7]) && seen[c][t] !== seen[c][t-1]
            && seen[c][t-3 +: 3] == {3{seen[c][t-1]}} && seen[c][t+1 +: 3] == {3{seen[c][t-1]}})
          walk_seen = t - walk_cycle + 1;
      if (wrong == 0)
        $display("CHAIN %0d passed: %0d bits after a latency of %0d, %s", c, compared, length[c],
                 inverted[c] ? "inverted" : "true");
      else if (walk_seen < 0)
        $display("CHAIN %0d failed: %0d of %0d bits wrong, first at cycle %0d (scan_out %b, expected %b); the walking bit never came out",
                 c, wrong, compared, first_wrong, seen[c][first_wrong], sent[first_wrong - length[c] + 1] ^ inverted[c]);
      else
        $display("CHAIN %0d failed: %0d of %0d bits wrong, first at cycle %0d (scan_out %b, expected %b); the walking bit came out after %0d cycles, expected %0d",
                 c, wrong, compared, first_wrong, seen[c][first_wrong], sent[first_wrong - length[c] + 1] ^ inverted[c],
                 walk_seen, length[c]);
    end
    $finish;
  end

endmodule
