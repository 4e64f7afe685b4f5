module wrap_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [2:0] sync_d = 3'b000;
  logic [2:0] sync_q;
  logic       rst_in_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       rst_out_n;
  logic       enable = 1'b0;
  logic       test_enable = 1'b0;
  logic       gated;
  int         errors = 0;
  int         gated_edges = 0;
  realtime    clk_rise_time = 0;
  bit         break_check;

  always #5 clk = !clk;

  sync_2ff #(
    .WIDTH (3)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (rst_out_n)
  );

  clock_gate u_gate (
    .clk_in      (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .clk_out     (gated)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("wrap_tb: error at %0t: %s", $time, message);
    end
  endtask

  // gated clock edges follow the ungated ones
  always @(posedge clk)
    clk_rise_time = $realtime;

  always @(posedge gated) begin
    gated_edges++;
    check(clk === 1'b1 && $realtime == clk_rise_time, "gated clock rose away from a clock edge");
  end

  always @(negedge gated)
    check(clk === 1'b0, "gated clock fell while the clock was high");

  task automatic count_gated(input int cycles, input int expected, input string message);
    int start;
    start = gated_edges;
    repeat (cycles) @(posedge clk);
    #1;
    check(gated_edges - start == expected, message);
  endtask

  initial begin
    break_check = $test$plusargs("break");

    // two-flop synchronizer
    repeat (3) @(posedge clk);
    #1;
    check(sync_q == 3'b000, "synchronizer not cleared by reset");
    rst_n = 1'b1;
    for (int i = 0; i < 12; i++) begin
      logic [2:0] value;
      logic [2:0] previous;
      previous = sync_q;
      value = 3'(i * 5 + 1);
      @(posedge clk);
      #1;
      sync_d = value;
      @(posedge clk);
      #1;
      check(sync_q == previous, "synchronizer passed a value after one edge");
      @(posedge clk);
      #1;
      check(sync_q == (break_check ? ~value : value), "synchronizer did not pass a value after two edges");
    end
    rst_n = 1'b0;
    @(posedge clk);
    @(posedge clk);
    #1;
    check(sync_q == 3'b000, "synchronizer not cleared by a reset in traffic");

    // reset synchronizer
    check(rst_out_n == 1'b0, "reset output released before the pin");
    #3;
    rst_in_n = 1'b1;
    @(posedge clk);
    #1;
    check(rst_out_n == 1'b0, "reset released after one edge");
    @(posedge clk);
    #1;
    check(rst_out_n == 1'b1, "reset not released after two edges");
    #2;
    rst_in_n = 1'b0;
    #0.1;
    check(rst_out_n == 1'b0, "reset not asserted without a clock edge");
    test_mode = 1'b1;
    #0.1;
    check(rst_out_n == 1'b1, "test_mode does not hold the reset inactive");
    repeat (3) @(posedge clk);
    #1;
    check(rst_out_n == 1'b1, "reset asserted in test_mode");
    test_mode = 1'b0;
    #0.1;
    check(rst_out_n == 1'b0, "reset not asserted after test_mode ends");
    rst_in_n = 1'b1;

    // clock gate
    @(posedge clk);
    #1;
    count_gated(4, 0, "gate passed edges while disabled");
    enable = 1'b1;
    count_gated(5, 5, "gate did not pass the edge after its enable");
    enable = 1'b0;
    count_gated(5, 0, "gate passed edges after its enable fell");
    @(posedge clk);
    #6;
    enable = 1'b1;
    #2;
    enable = 1'b0;
    count_gated(3, 0, "enable pulse in the low phase leaked to a later edge");
    @(posedge clk);
    #1;
    enable = 1'b1;
    #3;
    enable = 1'b0;
    count_gated(2, 0, "enable pulse in the high phase passed an edge");
    test_enable = 1'b1;
    count_gated(4, 4, "test_enable does not open the gate");
    test_enable = 1'b0;
    count_gated(4, 0, "gate open after test_enable fell");

    if (errors == 0)
      $display("PASS wrap_tb");
    else
      $display("FAIL wrap_tb: %0d errors", errors);
    $finish;
  end

endmodule
