module link_tb;

  localparam realtime CORE_HALF = 0.41665;
  localparam realtime LINK_HALF = 3.33335;

  logic        core_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        tx_clk = 1'b0;
  realtime     rx_half = LINK_HALF;
  realtime     tx_half = LINK_HALF;
  logic        core_rst_n = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic        tx_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        enable = 1'b0;
  logic        fft_busy = 1'b0;
  logic        coef_write_pop = 1'b0;
  logic        coef_wr_req = 1'b0;
  logic        coef_pending = 1'b0;
  logic [3:0]  status_clear = '0;
  logic        rx_valid = 1'b0;
  logic [31:0] rx_data = '0;
  logic        y_valid = 1'b0;
  logic [31:0] y_data = '0;

  logic        clk;
  logic        rst_n;
  logic        rx_gated_clk;
  logic        rx_write_rst_n;
  logic        rx_read_rst_n;
  logic        tx_gated_clk;
  logic        tx_write_rst_n;
  logic        tx_read_rst_n;
  logic        tx_toggle_rst_n;
  logic        run;
  logic [6:0]  frame_cycle;
  logic        rx_ready;
  logic        sample_valid;
  logic [31:0] sample_data;
  logic        rx_underflow;
  logic        rx_overflow;
  logic        tx_underflow;
  logic        tx_overflow;
  logic        tx_valid;
  logic [31:0] tx_data;
  logic [15:0] status;

  // frequency-locked clocks of unrelated phase
  initial begin
    #0.1234;
    forever #CORE_HALF core_clk = !core_clk;
  end

  initial begin
    #2.345;
    forever #rx_half rx_clk = !rx_clk;
  end

  initial begin
    #5.017;
    forever #tx_half tx_clk = !tx_clk;
  end

  port_ctrl u_port_ctrl (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_rst_n),
    .tx_clk          (tx_clk),
    .tx_rst_n        (tx_rst_n),
    .test_mode       (test_mode),
    .clk             (clk),
    .rst_n           (rst_n),
    .rx_gated_clk    (rx_gated_clk),
    .rx_write_rst_n  (rx_write_rst_n),
    .rx_read_rst_n   (rx_read_rst_n),
    .tx_gated_clk    (tx_gated_clk),
    .tx_write_rst_n  (tx_write_rst_n),
    .tx_read_rst_n   (tx_read_rst_n),
    .tx_toggle_rst_n (tx_toggle_rst_n),
    .enable          (enable),
    .rx_ready        (rx_ready),
    .fft_busy        (fft_busy),
    .coef_write_pop  (coef_write_pop),
    .coef_wr_req     (coef_wr_req),
    .coef_pending    (coef_pending),
    .run             (run),
    .frame_cycle     (frame_cycle),
    .rx_underflow    (rx_underflow),
    .rx_overflow     (rx_overflow),
    .tx_underflow    (tx_underflow),
    .tx_overflow     (tx_overflow),
    .status_clear    (status_clear),
    .status          (status)
  );

  rx_link u_rx_link (
    .test_mode    (1'b0),
    .rx_clk       (rx_gated_clk),
    .rx_rst_n     (rx_write_rst_n),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .clk          (clk),
    .rst_n        (rst_n),
    .read_rst_n   (rx_read_rst_n),
    .run          (run),
    .frame_cycle  (frame_cycle),
    .ready        (rx_ready),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .underflow    (rx_underflow),
    .overflow     (rx_overflow)
  );

  tx_link u_tx_link (
    .test_mode    (1'b0),
    .clk          (clk),
    .write_rst_n  (tx_write_rst_n),
    .y_valid      (y_valid),
    .y_data       (y_data),
    .overflow     (tx_overflow),
    .underflow    (tx_underflow),
    .tx_clk       (tx_gated_clk),
    .tx_rst_n     (tx_read_rst_n),
    .toggle_rst_n (tx_toggle_rst_n),
    .tx_valid     (tx_valid),
    .tx_data      (tx_data)
  );

  int  errors = 0;
  bit  break_check;
  bit  dropping = 1'b0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 30)
        $display("link_tb: error at %0t: %s", $time, message);
    end
  endtask

  // sample source, a count that never gives zero
  int unsigned rx_count = 1;
  bit          rx_source_on = 1'b1;
  int unsigned rx_first_taken = 0;
  logic        rx_write_run_seen = 1'b0;

  always @(posedge rx_clk) begin
    if (rx_write_rst_n === 1'b1 && rx_write_run_seen === 1'b0)
      rx_first_taken = rx_data;
    rx_write_run_seen = rx_write_rst_n;
    #0.1;
    rx_valid = rx_source_on;
    if (rx_source_on) begin
      rx_data = rx_count;
      rx_count++;
    end
  end

  // synthesis stand-in: ten samples a frame at fixed cycles
  int unsigned y_count = 1;

  always @(posedge core_clk) begin
    #0.05;
    y_valid = run && frame_cycle[2:0] == 3'd3;
    if (y_valid) begin
      y_data = y_count;
      y_count++;
    end
  end

  // transform stand-in: busy from cycle 60 for longer than a frame
  int busy_count = 0;

  always @(posedge core_clk) begin
    if (run && frame_cycle == 7'd60)
      busy_count = 130;
    else if (busy_count > 0)
      busy_count--;
    #0.05;
    fft_busy = busy_count > 0;
  end

  // gated edge counters
  int core_edges = 0;
  int rx_edges = 0;
  int tx_edges = 0;

  always @(posedge clk)
    core_edges++;

  always @(posedge rx_gated_clk)
    rx_edges++;

  always @(posedge tx_gated_clk)
    tx_edges++;

  // schedule and sample checker
  int unsigned sample_last = 0;
  bit          sample_gap_allowed = 1'b1;
  int          sample_zero = 0;
  int          sample_taken = 0;
  int          rx_delay = 0;
  logic        run_before = 1'b0;
  logic [6:0]  cycle_before = '0;
  int          core_edges_at_run = 0;
  int          core_edges_at_enable = 0;
  int          run_rises = 0;
  int          first_checks = 0;

  always @(posedge core_clk) begin
    if (rst_n === 1'b1) begin
      if (run === 1'b1 && run_before === 1'b0) begin
        run_rises++;
        check(frame_cycle == 0, "run rose away from frame cycle 0");
        check(core_edges - core_edges_at_enable >= 4, $sformatf("run rose %0d gated cycles after the gate opened", core_edges - core_edges_at_enable));
      end
      if (run === 1'b0 && run_before === 1'b1)
        check(cycle_before == 7'd79, $sformatf("run fell after frame cycle %0d", cycle_before));
      if (run === 1'b1 && run_before === 1'b1)
        check(frame_cycle == (cycle_before == 7'd79 ? 7'd0 : cycle_before + 7'd1), "frame counter skipped");
      if (run === 1'b0)
        check(frame_cycle == 0, "frame cycle not zero while stopped");
      if (sample_valid === 1'b1) begin
        check(frame_cycle[2:0] == 3'd2, $sformatf("sample at frame cycle %0d", frame_cycle));
        if (sample_data == 0) begin
          sample_zero++;
          sample_gap_allowed = 1'b1;
        end else begin
          sample_taken++;
          check(sample_gap_allowed || dropping || sample_data == sample_last + 1, $sformatf("sample %0d follows %0d", sample_data, sample_last));
          if (sample_gap_allowed && rx_first_taken != 0) begin
            check(sample_data == rx_first_taken, $sformatf("first sample %0d, the first cycle out of reset gave %0d", sample_data, rx_first_taken));
            first_checks++;
            rx_first_taken = 0;
          end
          sample_gap_allowed = 1'b0;
          sample_last = sample_data;
          rx_delay = int'(rx_count - sample_data);
        end
      end
    end
    run_before = run;
    cycle_before = frame_cycle;
  end

  // output checker
  int unsigned tx_last = 0;
  bit          tx_gap_allowed = 1'b1;
  int          tx_samples = 0;
  int          tx_delay = 0;
  bit          tx_expect_steady = 1'b0;
  logic        tx_valid_before = 1'b0;

  int unsigned tx_first_written = 0;
  bit          tx_write_open = 1'b0;

  always @(posedge clk) begin
    if (tx_write_rst_n !== 1'b1)
      tx_write_open = 1'b0;
    else if (y_valid === 1'b1 && !tx_write_open) begin
      tx_write_open = 1'b1;
      tx_first_written = y_data;
    end
  end

  always @(posedge tx_clk) begin
    if (tx_valid === 1'b1) begin
      tx_samples++;
      if (tx_gap_allowed && tx_first_written != 0) begin
        check(tx_data == tx_first_written, $sformatf("first tx sample %0d, the first write out of reset was %0d", tx_data, tx_first_written));
        first_checks++;
        tx_first_written = 0;
      end
      check(tx_gap_allowed || dropping || tx_data == tx_last + 1, $sformatf("tx sample %0d follows %0d", tx_data, tx_last));
      tx_gap_allowed = 1'b0;
      tx_last = tx_data;
      tx_delay = int'(y_count - tx_data);
    end else begin
      check(!(tx_expect_steady && tx_valid_before === 1'b1), "tx_valid fell in steady traffic");
      tx_gap_allowed = 1'b1;
    end
    tx_valid_before = tx_valid;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic frames(input int count);
    core_cycles(80 * count);
  endtask

  task automatic expect_closed(input string message);
    int core_start;
    int rx_start;
    int tx_start;
    core_start = core_edges;
    rx_start = rx_edges;
    tx_start = tx_edges;
    core_cycles(400);
    check(core_edges == core_start, $sformatf("%s: core gate passed %0d edges", message, core_edges - core_start));
    check(rx_edges == rx_start, $sformatf("%s: rx gate passed %0d edges", message, rx_edges - rx_start));
    check(tx_edges == tx_start, $sformatf("%s: tx gate passed %0d edges", message, tx_edges - tx_start));
    check(rx_read_rst_n === 1'b0 && tx_write_rst_n === 1'b0 && rx_write_rst_n === 1'b0 && tx_read_rst_n === 1'b0, $sformatf("%s: FIFOs not held in reset", message));
    check(tx_valid === 1'b0, $sformatf("%s: tx_valid high", message));
  endtask

  task automatic start_port();
    @(posedge core_clk);
    #0.05;
    enable = 1'b1;
    core_edges_at_enable = core_edges;
    sample_gap_allowed = 1'b1;
    tx_gap_allowed = 1'b1;
    rx_first_taken = 0;
    wait (run === 1'b1);
    frames(8);
    tx_expect_steady = 1'b1;
  endtask

  task automatic stop_port();
    int run_fall_edges;
    int last_busy_edges;
    tx_expect_steady = 1'b0;
    @(posedge core_clk);
    #0.05;
    enable = 1'b0;
    wait (run === 1'b0);
    run_fall_edges = core_edges;
    wait (fft_busy === 1'b0);
    last_busy_edges = core_edges;
    core_cycles(200);
    check(core_edges - run_fall_edges >= 164, "core gate closed less than 164 cycles after run fell");
    check(core_edges - last_busy_edges >= 4, "core gate closed less than four cycles after busy fell");
  endtask

  task automatic clear_status(input logic [3:0] bits);
    @(posedge core_clk);
    #0.05;
    status_clear = bits;
    @(posedge core_clk);
    #0.05;
    status_clear = '0;
  endtask

  initial begin
    int rx_delay_first;
    int tx_delay_first;
    break_check = $test$plusargs("break");

    // power-up: every reset low, then released
    #200;
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    core_cycles(100);
    expect_closed("disabled after reset");

    // start: gate first, then x[0] at frame cycle 0
    start_port();
    frames(20);
    check(status[3:0] == 4'd0, $sformatf("sticky errors %b in steady traffic", status[3:0]));
    check(status[8] == 1'b1, "RUNNING clear while running");
    check(sample_taken > 150 && sample_zero == 0, $sformatf("%0d samples, %0d zero", sample_taken, sample_zero));
    rx_delay_first = rx_delay;
    tx_delay_first = tx_delay;

    // enable toggled in traffic: same delays, no sticky error
    for (int round = 0; round < 3; round++) begin
      stop_port();
      check(status[8] == 1'b0, "RUNNING set after a stop");
      expect_closed("disabled after a stop");
      start_port();
      frames(12 + round);
      check(status[3:0] == 4'd0, $sformatf("sticky errors %b after a restart", status[3:0]));
      check(rx_delay >= rx_delay_first - 1 && rx_delay <= rx_delay_first + 1, $sformatf("rx delay %0d, first %0d", rx_delay, rx_delay_first));
      check(tx_delay >= tx_delay_first - 1 && tx_delay <= tx_delay_first + 1, $sformatf("tx delay %0d, first %0d", tx_delay, tx_delay_first));
    end

    // rx reset alone in traffic
    sample_zero = 0;
    #1.7;
    rx_rst_n = 1'b0;
    sample_gap_allowed = 1'b1;
    rx_first_taken = 0;
    #33.3;
    rx_rst_n = 1'b1;
    frames(6);
    check(sample_zero > 0, "no zero samples after an rx reset");
    check(run === 1'b1, "frame counter stopped by an rx reset");
    check(status[3:0] == 4'd0, $sformatf("sticky errors %b after an rx reset", status[3:0]));

    // tx reset alone in traffic
    tx_expect_steady = 1'b0;
    #2.9;
    tx_rst_n = 1'b0;
    tx_gap_allowed = 1'b1;
    #0.5;
    check(tx_valid === 1'b1 || tx_valid === 1'b0, "tx_valid unknown in reset");
    core_cycles(3 * 8);
    check(tx_valid === 1'b0, "tx_valid high during tx reset");
    tx_rst_n = 1'b1;
    frames(6);
    tx_expect_steady = 1'b1;
    frames(4);
    check(status[3:0] == 4'd0, $sformatf("sticky errors %b after a tx reset", status[3:0]));
    check(tx_valid === 1'b1, "tx did not restart after its reset");

    // core reset alone in traffic: the enable register clears with it
    tx_expect_steady = 1'b0;
    #0.31;
    core_rst_n = 1'b0;
    enable = 1'b0;
    core_cycles(12);
    check(run === 1'b0 && status == 16'd0, "core reset left run or status set");
    core_rst_n = 1'b1;
    core_cycles(60);
    expect_closed("after a core reset");

    // enable in the first cycle after a core reset ends
    core_rst_n = 1'b0;
    core_cycles(6);
    @(posedge core_clk);
    #0.05;
    core_rst_n = 1'b1;
    wait (rst_n === 1'b1);
    start_port();
    frames(4);
    check(status[3:0] == 4'd0, $sformatf("sticky errors %b after a core reset", status[3:0]));

    // sticky errors: clocks pulled off frequency for a while
    dropping = 1'b1;
    rx_half = 3.0;
    frames(8);
    rx_half = LINK_HALF;
    check(status[1] == 1'b1, "rx overflow not flagged");
    rx_source_on = 1'b0;
    frames(2);
    rx_source_on = 1'b1;
    check(status[0] == 1'b1, "rx underflow not flagged");
    tx_expect_steady = 1'b0;
    tx_half = 3.0;
    frames(8);
    tx_half = 3.7;
    frames(20);
    tx_half = LINK_HALF;
    check(status[2] == 1'b1, "tx underflow not flagged");
    check(status[3] == 1'b1, "tx overflow not flagged");
    stop_port();
    dropping = 1'b0;
    clear_status(4'b0101);
    @(posedge core_clk);
    check(status[3:0] == (break_check ? 4'b0000 : 4'b1010), $sformatf("clear of bits 0 and 2 left %b", status[3:0]));
    clear_status(4'b1010);
    @(posedge core_clk);
    check(status[3:0] == 4'b0000, "sticky bits not cleared");
    expect_closed("disabled after the error test");

    // a coefficient write opens the core gate while disabled
    begin
      int start;
      start = core_edges;
      @(posedge core_clk);
      #0.05;
      coef_write_pop = 1'b1;
      @(posedge core_clk);
      #0.05;
      coef_write_pop = 1'b0;
      coef_wr_req = 1'b1;
      @(posedge clk);
      #0.05;
      coef_wr_req = 1'b0;
      coef_pending = 1'b1;
      check(status[9] == 1'b1, "COEF_PENDING clear while pending");
      repeat (20) @(posedge clk);
      #0.05;
      coef_pending = 1'b0;
      core_cycles(20);
      check(core_edges - start >= 26, $sformatf("core gate passed %0d edges for a coefficient write", core_edges - start));
      expect_closed("after a coefficient write");
    end

    // test_mode opens every gate and holds the resets inactive
    test_mode = 1'b1;
    core_rst_n = 1'b0;
    begin
      int core_start;
      int rx_start;
      int tx_start;
      core_start = core_edges;
      rx_start = rx_edges;
      tx_start = tx_edges;
      core_cycles(80);
      check(core_edges - core_start >= 79 && rx_edges - rx_start >= 9 && tx_edges - tx_start >= 9, "test_mode does not open the gates");
      check(rst_n === 1'b1, "core reset active in test_mode");
    end

    check(first_checks >= 12, $sformatf("only %0d first samples after a reset checked", first_checks));
    if (errors == 0)
      $display("PASS link_tb (%0d samples read, %0d zero, %0d tx samples, %0d run starts, %0d first samples after reset)", sample_taken, sample_zero, tx_samples, run_rises, first_checks);
    else
      $display("FAIL link_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #400us;
    $display("FAIL link_tb: watchdog");
    $finish;
  end

endmodule
