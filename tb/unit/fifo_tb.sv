module fifo_tb;

  logic slow_clk = 1'b0;
  logic fast_clk = 1'b0;
  int   errors = 0;
  bit   break_check;

  // unrelated clocks: 6.6667 ns and 0.8333 ns, odd phase
  initial begin
    #1.913;
    forever #3.33335 slow_clk = !slow_clk;
  end

  initial begin
    #0.2417;
    forever #0.41665 fast_clk = !fast_clk;
  end

  task automatic report_error(input string message);
    errors++;
    if (errors < 20)
      $display("fifo_tb: error at %0t: %s", $time, message);
  endtask

  // rx direction: slow writer, fast reader, eight entries
  logic        rx_write_rst_n = 1'b0;
  logic        rx_read_rst_n = 1'b0;
  logic        rx_write_valid = 1'b0;
  logic [31:0] rx_write_data = '0;
  logic        rx_full;
  logic        rx_read_enable = 1'b0;
  logic [31:0] rx_read_data;
  logic        rx_empty;
  logic [3:0]  rx_level;

  async_fifo #(
    .ADDRESS_BITS (3),
    .WIDTH        (32)
  ) u_rx_fifo (
    .test_mode   (1'b0),
    .write_clk   (slow_clk),
    .write_rst_n (rx_write_rst_n),
    .write_valid (rx_write_valid),
    .write_data  (rx_write_data),
    .write_full  (rx_full),
    .read_clk    (fast_clk),
    .read_rst_n  (rx_read_rst_n),
    .read_enable (rx_read_enable),
    .read_data   (rx_read_data),
    .read_empty  (rx_empty),
    .read_level  (rx_level)
  );

  // tx direction: fast writer, slow reader, sixteen entries
  logic        tx_write_rst_n = 1'b0;
  logic        tx_read_rst_n = 1'b0;
  logic        tx_write_valid = 1'b0;
  logic [31:0] tx_write_data = '0;
  logic        tx_full;
  logic        tx_read_enable = 1'b0;
  logic [31:0] tx_read_data;
  logic        tx_empty;
  logic [4:0]  tx_level;

  async_fifo #(
    .ADDRESS_BITS (4),
    .WIDTH        (32)
  ) u_tx_fifo (
    .test_mode   (1'b0),
    .write_clk   (fast_clk),
    .write_rst_n (tx_write_rst_n),
    .write_valid (tx_write_valid),
    .write_data  (tx_write_data),
    .write_full  (tx_full),
    .read_clk    (slow_clk),
    .read_rst_n  (tx_read_rst_n),
    .read_enable (tx_read_enable),
    .read_data   (tx_read_data),
    .read_empty  (tx_empty),
    .read_level  (tx_level)
  );

  // scoreboards
  logic [31:0] rx_expected [$];
  logic [31:0] tx_expected [$];
  int          rx_reads = 0;
  int          tx_reads = 0;
  int          rx_drops = 0;
  int          tx_drops = 0;
  bit          rx_read_pending = 1'b0;
  bit          tx_read_pending = 1'b0;
  int          rx_peak = 0;
  int          tx_peak = 0;

  always @(posedge slow_clk) begin
    if (rx_write_rst_n && rx_write_valid) begin
      if (rx_full)
        rx_drops++;
      else
        rx_expected.push_back(rx_write_data);
    end
  end

  always @(posedge fast_clk) begin
    if (rx_read_pending) begin
      rx_reads++;
      if (rx_expected.size() == 0)
        report_error("rx read with nothing written");
      else if (rx_read_data !== rx_expected[0])
        report_error($sformatf("rx read %h, expected %h", rx_read_data, rx_expected[0]));
      if (rx_expected.size() > 0)
        void'(rx_expected.pop_front());
    end
    rx_read_pending = rx_read_rst_n && rx_read_enable && !rx_empty;
    if (rx_read_rst_n && int'(rx_level) > 8)
      report_error("rx level above the depth");
    if (rx_read_rst_n && int'(rx_level) > rx_peak)
      rx_peak = int'(rx_level);
  end

  always @(posedge fast_clk) begin
    if (tx_write_rst_n && tx_write_valid) begin
      if (tx_full)
        tx_drops++;
      else
        tx_expected.push_back(tx_write_data);
    end
  end

  always @(posedge slow_clk) begin
    if (tx_read_pending) begin
      tx_reads++;
      if (tx_expected.size() == 0)
        report_error("tx read with nothing written");
      else if (tx_read_data !== tx_expected[0])
        report_error($sformatf("tx read %h, expected %h", tx_read_data, tx_expected[0]));
      if (tx_expected.size() > 0)
        void'(tx_expected.pop_front());
    end
    tx_read_pending = tx_read_rst_n && tx_read_enable && !tx_empty;
    if (tx_read_rst_n && int'(tx_level) > 16)
      report_error("tx level above the depth");
    if (tx_read_rst_n && int'(tx_level) > tx_peak)
      tx_peak = int'(tx_level);
  end

  // stimulus, each driven just after its own clock edge
  int rx_write_percent = 100;
  int rx_read_percent = 50;
  int tx_write_percent = 50;
  int tx_read_percent = 100;
  bit traffic = 1'b0;
  bit reading = 1'b0;

  always @(posedge slow_clk) begin
    #0.1;
    rx_write_valid = traffic && ($urandom_range(1, 100) <= rx_write_percent);
    rx_write_data = $urandom;
    tx_read_enable = (traffic || reading) && ($urandom_range(1, 100) <= tx_read_percent);
  end

  always @(posedge fast_clk) begin
    #0.05;
    rx_read_enable = (traffic || reading) && ($urandom_range(1, 100) <= rx_read_percent) && ($urandom_range(0, 7) == 0);
    tx_write_valid = traffic && ($urandom_range(1, 100) <= tx_write_percent) && ($urandom_range(0, 7) == 0);
    tx_write_data = $urandom;
  end

  task automatic run_for(input int slow_cycles);
    repeat (slow_cycles) @(posedge slow_clk);
  endtask

  task automatic settle();
    int rx_percent;
    int tx_percent;
    rx_percent = rx_read_percent;
    tx_percent = tx_read_percent;
    traffic = 1'b0;
    reading = 1'b1;
    rx_read_percent = 100;
    tx_read_percent = 100;
    run_for(40);
    reading = 1'b0;
    rx_read_percent = rx_percent;
    tx_read_percent = tx_percent;
    if (rx_expected.size() != 0)
      report_error($sformatf("%0d rx entries never read", rx_expected.size()));
    if (tx_expected.size() != 0)
      report_error($sformatf("%0d tx entries never read", tx_expected.size()));
  endtask

  // reset both sides as the partition does: one side first, then the other
  task automatic reset_rx(input bit write_first);
    traffic = 1'b0;
    @(posedge slow_clk);
    #0.2;
    if (write_first)
      rx_write_rst_n = 1'b0;
    else
      rx_read_rst_n = 1'b0;
    repeat (3) @(posedge fast_clk);
    #0.1;
    rx_write_rst_n = 1'b0;
    rx_read_rst_n = 1'b0;
    run_for(3);
    rx_expected.delete();
    #0.2;
    rx_write_rst_n = 1'b1;
    repeat (3) @(posedge fast_clk);
    #0.1;
    rx_read_rst_n = 1'b1;
  endtask

  task automatic reset_tx(input bit read_first);
    traffic = 1'b0;
    @(posedge slow_clk);
    #0.2;
    if (read_first)
      tx_read_rst_n = 1'b0;
    else
      tx_write_rst_n = 1'b0;
    repeat (3) @(posedge fast_clk);
    #0.1;
    tx_write_rst_n = 1'b0;
    tx_read_rst_n = 1'b0;
    run_for(3);
    tx_expected.delete();
    #0.2;
    tx_read_rst_n = 1'b1;
    repeat (3) @(posedge fast_clk);
    #0.1;
    tx_write_rst_n = 1'b1;
  endtask

  initial begin
    int rx_reads_before;
    int tx_reads_before;
    break_check = $test$plusargs("break");
    run_for(3);
    #0.2;
    rx_write_rst_n = 1'b1;
    tx_read_rst_n = 1'b1;
    repeat (3) @(posedge fast_clk);
    #0.1;
    rx_read_rst_n = 1'b1;
    tx_write_rst_n = 1'b1;

    // matched rates
    rx_write_percent = 100;
    rx_read_percent = 100;
    tx_write_percent = 100;
    tx_read_percent = 100;
    traffic = 1'b1;
    run_for(300);
    settle();

    // writer faster than reader: the FIFOs fill and drop
    rx_read_percent = 40;
    tx_read_percent = 40;
    traffic = 1'b1;
    run_for(300);
    settle();
    if (rx_drops == 0 || tx_drops == 0)
      report_error("no drop with a slow reader");
    if (rx_peak != 8 || tx_peak != 16)
      report_error($sformatf("peak levels %0d and %0d, expected 8 and 16", rx_peak, tx_peak));

    // reader faster than writer: the FIFOs run empty
    rx_write_percent = 30;
    rx_read_percent = 100;
    tx_write_percent = 30;
    tx_read_percent = 100;
    traffic = 1'b1;
    run_for(300);
    settle();

    // resets of one side in traffic, then the other side follows
    rx_write_percent = 100;
    tx_write_percent = 100;
    for (int round = 0; round < 4; round++) begin
      traffic = 1'b1;
      run_for(37 + round * 11);
      reset_rx(round[0]);
      reset_tx(round[1]);
      if (break_check && round == 3)
        rx_expected.push_back(32'hbad0bad0);

      // writes in the first cycle after each reset ends
      rx_reads_before = rx_reads;
      tx_reads_before = tx_reads;
      traffic = 1'b1;
      run_for(20);
      settle();
      if (rx_reads == rx_reads_before || tx_reads == tx_reads_before)
        report_error("no reads after a reset");
    end

    if (errors == 0)
      $display("PASS fifo_tb (rx %0d reads, %0d drops; tx %0d reads, %0d drops)", rx_reads, rx_drops, tx_reads, tx_drops);
    else
      $display("FAIL fifo_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #200us;
    $display("FAIL fifo_tb: watchdog");
    $finish;
  end

endmodule
