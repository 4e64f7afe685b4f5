`timescale 1ns / 1ps

module analysis_bank_tb;

  parameter int TAPS = 6;

  localparam int FRAME = 80;
  localparam int OUTPUT_START = 88;
  localparam int DONE_CYCLE = 55;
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
  logic [31:0] sample_data = 32'd0;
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
  logic [31:0] samples [0:1023];
  logic [31:0] expected [0:2047];
  logic [63:0] events [0:63];
  string       directory;

  int          running = 0;
  int          run_index = 0;
  int          cycle = 0;
  int          run_frames [0:1];
  int          expected_base [0:1];
  int          checks = 0;
  int          errors = 0;
  int          clock_count = 0;
  int          stop_cycle = -1000;
  logic        run_before = 1'b0;
  logic        taken_in_stop = 1'b0;
  int          stop_writes = 0;
  int          drain_take = -1;
  logic [19:0] seen = 20'd0;
  logic        pending_before = 1'b0;
  logic [5:0]  request_address = 6'd0;
  logic [63:0] request_data = 64'd0;
  logic        request_landed = 1'b0;

  always #0.4165 clk = !clk;

  analysis_bank #(
    .TAPS (TAPS)
  ) dut (
    .test_mode     (1'b0),
    .clk           (clk),
    .rst_n         (rst_n),
    .run           (run),
    .frame_cycle   (frame_cycle),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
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

  // the other bank shares the coefficient port, with no transform frames
  synthesis_bank #(
    .TAPS (TAPS)
  ) u_synthesis_bank (
    .test_mode           (1'b0),
    .clk                 (clk),
    .rst_n               (rst_n),
    .run                 (run),
    .frame_cycle         (frame_cycle),
    .ifft_out_valid      (1'b0),
    .ifft_out_index      (4'd0),
    .ifft_out_data       (64'd0),
    .ifft_out_done       (1'b0),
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
      $display("analysis_bank_tb: run %0d cycle %0d: %s", run_index, cycle, text);
    end
  endfunction

  // While stopped a write is taken at once, but not before the analysis bank has finished the frame that the
  // stop ended. Words go last first, so a write taken too early changes a word that the frame still reads.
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

  // the schedule of port_ctrl, with one sample every eight cycles from cycle 2
  task automatic run_stream(input int index, input int sample_base);
    int event_number;
    event_number = 0;
    for (int t = 0; t < run_frames[index] * FRAME; t++) begin
      @(negedge clk);
      running = 1;
      run_index = index;
      cycle = t;
      run = 1'b1;
      frame_cycle = 7'(t % FRAME);
      sample_valid = t % 8 == 2;
      sample_data = t % 8 == 2 ? samples[sample_base + 10 * (t / FRAME) + (t % FRAME) / 8] : 32'hdead_beef;
      coef_wr_req = 1'b0;
      if (index == 0 && int'(events[2 * event_number] >> 8) == t) begin
        coef_wr_req = 1'b1;
        coef_wr_addr = events[2 * event_number][5:0];
        coef_wr_data = events[2 * event_number + 1];
        event_number++;
      end
    end
  endtask

  // run falls at the end of cycle 79, and the frame whose samples were read last still goes to the transform
  task automatic drain();
    for (int t = 0; t < DRAIN; t++) begin
      @(negedge clk);
      cycle = cycle + 1;
      run = 1'b0;
      frame_cycle = 7'd0;
      sample_valid = 1'b0;
    end
    running = 0;
  endtask

  // fixed output cycles, data against the model, one done per frame with its parity
  always @(posedge clk) begin
    int offset;
    int frame;
    int position;
    logic expect_valid;
    logic expect_done;
    expect_valid = 1'b0;
    expect_done = 1'b0;
    offset = cycle - OUTPUT_START;
    frame = offset / FRAME;
    position = offset % FRAME;
    if (running != 0 && offset >= 0 && frame < run_frames[run_index]) begin
      expect_valid = position < 60 && position % 6 < 2;
      expect_done = position == DONE_CYCLE;
    end
    if (rst_n) begin
      if (fft_in_valid !== expect_valid) begin
        fail($sformatf("fft_in_valid is %b, expected %b", fft_in_valid, expect_valid));
      end
      if (fft_in_done !== expect_done) begin
        fail($sformatf("fft_in_done is %b, expected %b", fft_in_done, expect_done));
      end
      if (analysis_coef_read && synthesis_coef_read) begin
        fail("both banks read the coefficient store in one cycle");
      end
    end
    if (expect_valid && fft_in_valid === 1'b1) begin
      checks++;
      if (fft_in_index > 5'd19 || seen[fft_in_index]) begin
        fail($sformatf("index %0d out of range or repeated", fft_in_index));
      end else begin
        seen[fft_in_index] = 1'b1;
        if (fft_in_data !== expected[expected_base[run_index] + 20 * frame + int'(fft_in_index)]) begin
          fail($sformatf("frame %0d v[%0d] is %h, expected %h", frame, fft_in_index, fft_in_data,
                         expected[expected_base[run_index] + 20 * frame + int'(fft_in_index)]));
        end
      end
    end
    if (expect_done && fft_in_done === 1'b1) begin
      if (seen !== 20'hfffff) begin
        fail($sformatf("done after indices %h", seen));
      end
      if (fft_in_parity !== 1'(frame % 2)) begin
        fail($sformatf("frame %0d parity %b", frame, fft_in_parity));
      end
      seen = 20'd0;
    end
    if (run && pending_before && !coef_pending) begin
      if (frame_cycle < PENDING_FIRST || frame_cycle > PENDING_LAST) begin
        fail($sformatf("coefficient write taken outside the write window, pending fell at frame cycle %0d", frame_cycle));
      end
    end

    // once stopped, the bank reads no coefficient after a ring write has been taken
    clock_count++;
    if (run_before && !run) begin
      stop_cycle = clock_count;
      taken_in_stop = 1'b0;
    end
    if (!run && analysis_coef_read && taken_in_stop) begin
      fail($sformatf("coefficient read %0d cycles after the stop, after a ring write was taken",
                     clock_count - stop_cycle));
    end
    if (!run && pending_before && !coef_pending) begin
      if (!taken_in_stop && stop_cycle > 0 && drain_take < 0) begin
        drain_take = clock_count - stop_cycle;
      end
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
    $fatal(1, "analysis_bank_tb: watchdog expired");
  end

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = $sformatf("build/banks/taps%0d", TAPS);
    end
    $readmemh({directory, "/analysis_plan.hex"}, plan);
    $readmemh({directory, "/analysis_coef.hex"}, coefficients);
    $readmemh({directory, "/analysis_in.hex"}, samples);
    $readmemh({directory, "/analysis_out.hex"}, expected);
    $readmemh({directory, "/analysis_events.hex"}, events);
    if ($isunknown(plan[2]) || plan[2] != 32'(10 * ((TAPS + 1) / 2))) begin
      $fatal(1, "analysis_bank_tb: vectors in %s are missing or not for TAPS = %0d", directory, TAPS);
    end
    run_frames[0] = int'(plan[0]);
    run_frames[1] = int'(plan[1]);
    expected_base[0] = 0;
    expected_base[1] = 20 * run_frames[0];

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    load_coefficients(0);
    run_stream(0, 0);

    // the next set goes in during the drain, and the port starts again over the old delay line contents only
    // once the drain has ended
    fork
      drain();
      load_coefficients(1);
    join
    run_stream(1, 10 * run_frames[0]);
    drain();

    if (coef_pending) begin
      fail("a coefficient write is still pending");
    end
    if (stop_writes != 2 * int'(plan[2])) begin
      fail($sformatf("%0d coefficient writes taken while stopped, expected %0d", stop_writes, 2 * int'(plan[2])));
    end
    if (checks != 20 * (run_frames[0] + run_frames[1])) begin
      fail($sformatf("%0d words checked, expected %0d", checks, 20 * (run_frames[0] + run_frames[1])));
    end
    $display("analysis_bank_tb: TAPS = %0d, %0d words checked, first write of the drain taken at its cycle %0d, %0d errors",
             TAPS, checks, drain_take, errors);
    if (errors != 0) begin
      $fatal(1, "analysis_bank_tb: FAIL");
    end
    $display("analysis_bank_tb: PASS");
    $finish;
  end

endmodule
