`timescale 1ns / 1ps

module synthesis_bank_tb;

  parameter int TAPS = 6;

  localparam int FRAME = 80;
  localparam int OUTPUT_START = 96;
  localparam int PENDING_FIRST = 56;
  localparam int PENDING_LAST = 75;
  localparam int DRAIN = 160;
  localparam int FINISHED = 60;
  localparam int TAKE_CYCLES = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        run = 1'b0;
  logic [6:0]  frame_cycle = 7'd0;
  logic        sample_valid = 1'b0;
  logic        ifft_out_valid = 1'b0;
  logic [3:0]  ifft_out_index = 4'd0;
  logic [63:0] ifft_out_data = 64'd0;
  logic        ifft_out_done = 1'b0;
  logic        coef_wr_req = 1'b0;
  logic [5:0]  coef_wr_addr = 6'd0;
  logic [63:0] coef_wr_data = 64'd0;
  logic        coef_pending;
  logic        analysis_coef_read;
  logic        analysis_coef_reading;
  logic [5:0]  analysis_coef_address;
  logic        synthesis_coef_read;
  logic [5:0]  synthesis_coef_address;
  logic [63:0] coef_data;
  logic        stage_write;
  logic [5:0]  stage_write_address;
  logic [63:0] stage_write_data;
  logic [63:0] stage_read_data;
  logic        fft_in_valid;
  logic [4:0]  fft_in_index;
  logic [31:0] fft_in_data;
  logic        fft_in_done;
  logic        fft_in_parity;
  logic        y_valid;
  logic [31:0] y_data;

  logic [31:0] plan [0:2];
  logic [63:0] coefficients [0:127];
  logic [63:0] frames [0:1023];
  logic [31:0] expected [0:1023];
  logic [63:0] events [0:63];
  string       directory;

  int          running = 0;
  int          run_index = 0;
  int          cycle = 0;
  int          run_periods [0:1];
  int          frame_base [0:1];
  int          expected_base [0:1];
  int          checks = 0;
  int          outputs_due = 0;
  int          errors = 0;
  int          clock_count = 0;
  int          stop_cycle = -1000;
  logic        run_before = 1'b0;
  logic        taken_in_stop = 1'b0;
  int          stop_writes = 0;
  logic        pending_before = 1'b0;
  logic [5:0]  request_address = 6'd0;
  logic [63:0] request_data = 64'd0;
  logic        request_landed = 1'b0;

  always #0.4165 clk = !clk;

  synthesis_bank #(
    .TAPS (TAPS)
  ) dut (
    .test_mode           (1'b0),
    .clk                 (clk),
    .rst_n               (rst_n),
    .run                 (run),
    .frame_cycle         (frame_cycle),
    .ifft_out_valid      (ifft_out_valid),
    .ifft_out_index      (ifft_out_index),
    .ifft_out_data       (ifft_out_data),
    .ifft_out_done       (ifft_out_done),
    .coef_read           (synthesis_coef_read),
    .coef_address        (synthesis_coef_address),
    .coef_data           (coef_data),
    .stage_write         (stage_write),
    .stage_write_address (stage_write_address),
    .stage_write_data    (stage_write_data),
    .stage_read_data     (stage_read_data),
    .y_valid             (y_valid),
    .y_data              (y_data)
  );

  // the other bank shares the coefficient port, with zero samples
  analysis_bank #(
    .TAPS (TAPS)
  ) u_analysis_bank (
    .test_mode     (1'b0),
    .clk           (clk),
    .rst_n         (rst_n),
    .run           (run),
    .frame_cycle   (frame_cycle),
    .sample_valid  (sample_valid),
    .sample_data   (32'd0),
    .coef_read     (analysis_coef_read),
    .coef_address  (analysis_coef_address),
    .coef_data     (coef_data),
    .fft_in_valid  (fft_in_valid),
    .fft_in_index  (fft_in_index),
    .fft_in_data   (fft_in_data),
    .fft_in_done   (fft_in_done),
    .fft_in_parity (fft_in_parity),
    .coef_reading  (analysis_coef_reading)
  );

  coef_store u_coef_store (
    .test_mode              (1'b0),
    .clk                    (clk),
    .rst_n                  (rst_n),
    .run                    (run),
    .frame_cycle            (frame_cycle),
    .coef_wr_req            (coef_wr_req),
    .coef_wr_addr           (coef_wr_addr),
    .coef_wr_data           (coef_wr_data),
    .coef_pending           (coef_pending),
    .analysis_coef_read     (analysis_coef_read),
    .analysis_coef_reading  (analysis_coef_reading),
    .analysis_coef_address  (analysis_coef_address),
    .synthesis_coef_read    (synthesis_coef_read),
    .synthesis_coef_address (synthesis_coef_address),
    .stage_write            (stage_write),
    .stage_write_address    (stage_write_address),
    .stage_write_data       (stage_write_data),
    .coef_data              (coef_data),
    .stage_read_data        (stage_read_data)
  );

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("synthesis_bank_tb: run %0d cycle %0d: %s", run_index, cycle, text);
    end
  endfunction

  // while stopped a write waits only for the analysis bank to finish the frame that the stop ended
  task automatic load_coefficients(input int set);
    int requested;
    int limit;
    for (int i = int'(plan[2]) - 1; i >= 0; i--) begin
      @(negedge clk);
      coef_wr_req = 1'b1;
      coef_wr_addr = 6'(i);
      coef_wr_data = coefficients[set * int'(plan[2]) + i];
      @(negedge clk);
      coef_wr_req = 1'b0;
      requested = clock_count;
      limit = (stop_cycle + FINISHED > requested ? stop_cycle + FINISHED : requested) + TAKE_CYCLES;
      while (coef_pending && clock_count < limit) begin
        @(negedge clk);
      end
      if (coef_pending) begin
        fail($sformatf("coefficient write not taken while stopped, %0d cycles after the stop", clock_count - stop_cycle));
      end
    end
  endtask

  // a frame from the transform while stopped must be dropped
  task automatic stale_frame();
    for (int i = 0; i < 10; i++) begin
      @(negedge clk);
      ifft_out_valid = 1'b1;
      ifft_out_index = 4'(i);
      ifft_out_data = {8{8'h5a}};
    end
    @(negedge clk);
    ifft_out_valid = 1'b0;
    ifft_out_done = 1'b1;
    @(negedge clk);
    ifft_out_done = 1'b0;
  endtask

  // transform words in the ten cycles before each done, in the order the vectors give
  task automatic run_stream(input int index);
    int event_number;
    int period;
    int line;
    int done_time;
    int position;
    event_number = 0;
    period = 0;
    for (int t = 0; t < run_periods[index] * FRAME; t++) begin
      @(negedge clk);
      running = 1;
      run_index = index;
      cycle = t;
      run = 1'b1;
      frame_cycle = 7'(t % FRAME);
      sample_valid = t % 8 == 2;
      coef_wr_req = 1'b0;
      ifft_out_valid = 1'b0;
      ifft_out_done = 1'b0;
      while (period < run_periods[index] && !frames[frame_base[index] + 12 * period][63]) begin
        period++;
      end
      if (period < run_periods[index]) begin
        line = frame_base[index] + 12 * period;
        done_time = int'(frames[line][15:0]);
        position = t - (done_time - 10);
        if (position >= 0 && position < 10) begin
          ifft_out_valid = 1'b1;
          ifft_out_index = 4'(frames[line + 1] >> (4 * position));
          ifft_out_data = frames[line + 2 + int'(4'(frames[line + 1] >> (4 * position)))];
        end
        if (t == done_time) begin
          ifft_out_done = 1'b1;
          period++;
        end
      end
      if (index == 0 && int'(events[2 * event_number] >> 8) == t) begin
        coef_wr_req = 1'b1;
        coef_wr_addr = events[2 * event_number][5:0];
        coef_wr_data = events[2 * event_number + 1];
        event_number++;
      end
    end
  endtask

  // the cycle after run falls still shows the outputs launched in the last running cycle, and none come after
  // it while the analysis bank finishes its frame
  task automatic drain();
    for (int t = 0; t < DRAIN; t++) begin
      @(negedge clk);
      cycle = cycle + 1;
      running = t == 0;
      run = 1'b0;
      frame_cycle = 7'd0;
      sample_valid = 1'b0;
      ifft_out_valid = 1'b0;
      ifft_out_done = 1'b0;
    end
  endtask

  // y[10m + r] of period m at cycle 80m + 96 + 8r after the start
  always @(posedge clk) begin
    int offset;
    int sample;
    logic expect_valid;
    expect_valid = 1'b0;
    offset = cycle - OUTPUT_START;
    sample = offset / 8;
    if (running != 0 && offset >= 0 && offset % 8 == 0) begin
      expect_valid = 1'b1;
    end
    if (rst_n) begin
      if (y_valid !== expect_valid) begin
        fail($sformatf("y_valid is %b, expected %b", y_valid, expect_valid));
      end
      if (analysis_coef_read && synthesis_coef_read) begin
        fail("both banks read the coefficient store in one cycle");
      end
    end
    if (expect_valid) begin
      outputs_due++;
    end
    if (expect_valid && y_valid === 1'b1) begin
      checks++;
      if (y_data !== expected[expected_base[run_index] + sample]) begin
        fail($sformatf("y[%0d] is %h, expected %h", sample, y_data, expected[expected_base[run_index] + sample]));
      end
    end
    if (run && pending_before && !coef_pending) begin
      if (frame_cycle < PENDING_FIRST || frame_cycle > PENDING_LAST) begin
        fail($sformatf("coefficient write taken outside the write window, pending fell at frame cycle %0d", frame_cycle));
      end
    end

    // once stopped, neither bank reads a coefficient after a ring write has been taken
    clock_count++;
    if (run_before && !run) begin
      stop_cycle = clock_count;
      taken_in_stop = 1'b0;
    end
    if (!run && (analysis_coef_read || synthesis_coef_read) && taken_in_stop) begin
      fail($sformatf("coefficient read %0d cycles after the stop, after a ring write was taken",
                     clock_count - stop_cycle));
    end
    if (!run && pending_before && !coef_pending) begin
      taken_in_stop = 1'b1;
      stop_writes++;
    end
    if (u_coef_store.u_coef_ram.write_enable === 1'b1 && !u_coef_store.u_coef_ram.write_address[5]
        && u_coef_store.u_coef_ram.read_enable === 1'b1 && !u_coef_store.u_coef_ram.read_address[5]) begin
      fail($sformatf("ring write to word %0d in a coefficient read cycle", u_coef_store.u_coef_ram.write_address));
    end
    run_before = run;

    // a taken ring write reaches the memory with its word, unless it aims at the staging half
    if (pending_before && !coef_pending && request_landed !== !request_address[5]) begin
      fail($sformatf("coefficient write to word %0d: landed %b", request_address, request_landed));
    end
    if (u_coef_store.u_coef_ram.write_enable === 1'b1 && u_coef_store.u_coef_ram.write_address === request_address
        && u_coef_store.u_coef_ram.write_data === request_data) begin
      request_landed = 1'b1;
    end
    if (coef_wr_req) begin
      request_address = coef_wr_addr;
      request_data = coef_wr_data;
      request_landed = 1'b0;
    end
    pending_before = coef_pending;
  end

  initial begin
    #100us;
    $fatal(1, "synthesis_bank_tb: watchdog expired");
  end

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = $sformatf("build/banks/taps%0d", TAPS);
    end
    $readmemh({directory, "/synthesis_plan.hex"}, plan);
    $readmemh({directory, "/synthesis_coef.hex"}, coefficients);
    $readmemh({directory, "/synthesis_frames.hex"}, frames);
    $readmemh({directory, "/synthesis_out.hex"}, expected);
    $readmemh({directory, "/synthesis_events.hex"}, events);
    if ($isunknown(plan[2]) || plan[2] != 32'(10 * ((TAPS + 1) / 2))) begin
      $fatal(1, "synthesis_bank_tb: vectors in %s are missing or not for TAPS = %0d", directory, TAPS);
    end
    run_periods[0] = int'(plan[0]);
    run_periods[1] = int'(plan[1]);
    frame_base[0] = 0;
    frame_base[1] = 12 * run_periods[0];
    expected_base[0] = 0;
    expected_base[1] = 10 * run_periods[0];

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    load_coefficients(0);
    stale_frame();
    run_stream(0);

    // the next set goes in during the drain, and the port starts again over the old history only once the drain
    // has ended
    fork
      drain();
      load_coefficients(1);
    join
    stale_frame();
    run_stream(1);
    drain();

    if (coef_pending) begin
      fail("a coefficient write is still pending");
    end
    if (stop_writes != 2 * int'(plan[2])) begin
      fail($sformatf("%0d coefficient writes taken while stopped, expected %0d", stop_writes, 2 * int'(plan[2])));
    end
    if (checks != outputs_due || checks == 0) begin
      fail($sformatf("%0d samples checked, %0d due", checks, outputs_due));
    end
    $display("synthesis_bank_tb: TAPS = %0d, %0d samples checked, %0d errors", TAPS, checks, errors);
    if (errors != 0) begin
      $fatal(1, "synthesis_bank_tb: FAIL");
    end
    $display("synthesis_bank_tb: PASS");
    $finish;
  end

endmodule
