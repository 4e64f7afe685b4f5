`timescale 1ns / 1ps

module fft20_tb;

  localparam int MAX_FRAMES = 512;
  localparam int LATENCY_LIMIT = 120;

  // frame patterns
  localparam int SPREAD = 0;
  localparam int LATE = 1;
  localparam int EARLY = 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fft_in_valid = 1'b0;
  logic [4:0]  fft_in_index = 5'd0;
  logic [31:0] fft_in_data = 32'd0;
  logic        fft_in_done = 1'b0;
  logic        fft_in_parity = 1'b0;
  logic        band_out_valid;
  logic        band_out_last;
  logic        band_out_parity;
  logic [63:0] band_out_data;
  logic        busy;

  logic [31:0] inputs [MAX_FRAMES * 20];
  logic [31:0] outputs [MAX_FRAMES * 20];
  string       directory;
  string       mode;
  int          frames;
  int          seed;
  int          period;

  // what the driver has handed over, for the monitor
  int          done_cycle [MAX_FRAMES];
  logic        done_parity [MAX_FRAMES];
  int          frames_done = 0;
  int          dones_seen = 0;

  int          cycle = 0;
  int          errors = 0;
  int          frames_checked = 0;
  int          word = 0;
  int          last_word_cycle = 0;
  int          latency_least = 1 << 30;
  int          latency_most = 0;
  int          period_least = 1 << 30;
  int          overlapped = 0;
  int          busy_misses = 0;
  logic [31:0] state;

  always #0.4165 clk = !clk;

  fft20 dut (
    .test_mode       (1'b0),
    .clk             (clk),
    .rst_n           (rst_n),
    .fft_in_valid    (fft_in_valid),
    .fft_in_index    (fft_in_index),
    .fft_in_data     (fft_in_data),
    .fft_in_done     (fft_in_done),
    .fft_in_parity   (fft_in_parity),
    .band_out_valid  (band_out_valid),
    .band_out_last   (band_out_last),
    .band_out_parity (band_out_parity),
    .band_out_data   (band_out_data),
    .busy            (busy)
  );

  function automatic int next_random(input int range);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return int'(state % 32'(range));
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // one input or the done pulse, presented for one cycle
  // inputs change 100 ps after the edge: Verilator takes these assignments as blocking, and a gated clock's edge
  // would otherwise see the new values
  task automatic present(input int frame, input int index, input bit done);
    #0.1;
    fft_in_valid <= index >= 0;
    fft_in_index <= index >= 0 ? 5'(index) : 5'd0;
    fft_in_data <= index >= 0 ? inputs[20 * frame + index] : 32'd0;
    fft_in_done <= done;
    fft_in_parity <= done ? 1'(frame % 2) : 1'b0;
    if (done) begin
      done_parity[frame] = 1'(frame % 2);
      frames_done = frames_done + 1;
    end
    @(posedge clk);
    #0.1;
    fft_in_valid <= 1'b0;
    fft_in_done <= 1'b0;
  endtask

  task automatic idle(input int count);
    repeat (count) @(posedge clk);
  endtask

  // the order of the indices: random, or arranged so that each of the last five completes a group
  task automatic shuffle(output int order [20], input int pattern);
    int swap;
    int other;
    for (int i = 0; i < 20; i++) begin
      order[i] = i;
    end
    for (int i = 19; i > 0; i--) begin
      other = next_random(i + 1);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
    if (pattern == LATE) begin
      // groups are n mod 5: put one member of every group at the end
      int group_order [5];
      int position;
      for (int g = 0; g < 5; g++) begin
        group_order[g] = g;
      end
      for (int g = 4; g > 0; g--) begin
        other = next_random(g + 1);
        swap = group_order[g];
        group_order[g] = group_order[other];
        group_order[other] = swap;
      end
      position = 0;
      for (int n1 = 0; n1 < 3; n1++) begin
        for (int g = 0; g < 5; g++) begin
          order[position] = 5 * n1 + group_order[g];
          position = position + 1;
        end
      end
      for (int g = 0; g < 5; g++) begin
        order[15 + g] = 15 + group_order[g];
      end
    end
  endtask

  // a frame whose done comes at least a period after the previous one
  task automatic drive_frame(input int frame, input int pattern, input int slack);
    int order [20];
    int gaps;
    shuffle(order, pattern);
    case (pattern)
      EARLY: begin
        // 19 samples at once after the previous done, the last one with this frame's done
        for (int i = 0; i < 19; i++) begin
          present(frame, order[i], 1'b0);
        end
        idle(period - 20 + slack);
        present(frame, order[19], 1'b1);
      end
      LATE: begin
        idle(period - 20 + slack);
        for (int i = 0; i < 19; i++) begin
          present(frame, order[i], 1'b0);
        end
        present(frame, order[19], 1'b1);
      end
      default: begin
        // gaps spread over the period, and the done up to three cycles after the last sample
        gaps = period - 20 - 3 + slack;
        for (int i = 0; i < 20; i++) begin
          int pause;
          pause = i == 19 ? gaps : next_random(gaps / 4 + 1);
          gaps = gaps - pause;
          idle(pause);
          present(frame, order[i], 1'b0);
        end
        idle(2);
        present(frame, -1, 1'b1);
      end
    endcase
  endtask

  // monitor: ten words exactly four cycles apart, the first within the latency limit of the done
  always @(posedge clk) begin
    if (rst_n && band_out_valid) begin
      int frame;
      int latency;
      logic [63:0] expected;
      frame = frames_checked;
      if (frame >= dones_seen) begin
        $display("fft20_tb: ERROR word at cycle %0d with no frame outstanding", cycle);
        errors = errors + 1;
      end else begin
        expected = {outputs[20 * frame + 2 * word + 1], outputs[20 * frame + 2 * word]};
        if (word == 0) begin
          latency = cycle - done_cycle[frame];
          if (latency > LATENCY_LIMIT) begin
            $display("fft20_tb: ERROR frame %0d starts %0d cycles after its done", frame, latency);
            errors = errors + 1;
          end
          latency_least = latency < latency_least ? latency : latency_least;
          latency_most = latency > latency_most ? latency : latency_most;
        end else if (cycle - last_word_cycle != 4) begin
          $display("fft20_tb: ERROR frame %0d word %0d comes %0d cycles after the previous one", frame, word,
                   cycle - last_word_cycle);
          errors = errors + 1;
        end
        if (band_out_data !== expected) begin
          $display("fft20_tb: ERROR frame %0d word %0d is %h, expected %h", frame, word, band_out_data, expected);
          errors = errors + 1;
        end
        if (band_out_last !== (word == 9)) begin
          $display("fft20_tb: ERROR frame %0d word %0d has last %b", frame, word, band_out_last);
          errors = errors + 1;
        end
        if (word == 9 && band_out_parity !== done_parity[frame]) begin
          $display("fft20_tb: ERROR frame %0d has parity %b, expected %b", frame, band_out_parity, done_parity[frame]);
          errors = errors + 1;
        end
        last_word_cycle = cycle;
        if (word == 9 && frame + 1 < dones_seen) begin
          overlapped = overlapped + 1;
        end
        if (word == 9) begin
          word = 0;
          frames_checked = frames_checked + 1;
        end else begin
          word = word + 1;
        end
      end
    end else if (rst_n && band_out_last) begin
      $display("fft20_tb: ERROR last without valid at cycle %0d", cycle);
      errors = errors + 1;
    end
  end

  // busy is high from the cycle after a done until the cycle after the last word of that frame
  always @(posedge clk) begin
    if (rst_n) begin
      if (dones_seen > frames_checked && cycle > done_cycle[frames_checked] && !busy) begin
        busy_misses = busy_misses + 1;
      end
      if (dones_seen == frames_checked && frames_done == frames_checked && cycle > last_word_cycle + 1 && busy) begin
        busy_misses = busy_misses + 1;
      end
    end
  end

  // the edge at which the design takes each done, and the shortest period between them
  always @(posedge clk) begin
    if (rst_n && fft_in_done) begin
      done_cycle[dones_seen] = cycle;
      if (dones_seen > 0) begin
        period_least = cycle - done_cycle[dones_seen - 1] < period_least ? cycle - done_cycle[dones_seen - 1] :
                       period_least;
      end
      dones_seen = dones_seen + 1;
    end
  end

  initial begin
    int pattern;
    int slack;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/fft/vectors";
    end
    if (!$value$plusargs("frames=%d", frames)) begin
      frames = 0;
    end
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "mixed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    // a period under 80 breaks the interface, and the design must notice
    if (!$value$plusargs("period=%d", period)) begin
      period = 80;
    end
    state = 32'(seed) * 32'd2654435761 + 32'd1;
    if (frames < 1 || frames > MAX_FRAMES) begin
      $display("fft20_tb: ERROR +frames=%0d is outside 1 to %0d", frames, MAX_FRAMES);
      $display("fft20_tb: FAIL");
      $finish;
    end
    $readmemh({directory, "/fft20_in.hex"}, inputs, 0, 20 * frames - 1);
    $readmemh({directory, "/fft20_out.hex"}, outputs, 0, 20 * frames - 1);

    repeat (4) @(posedge clk);
    #0.1;
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (int frame = 0; frame < frames; frame++) begin
      // back-to-back frames, with now and then a longer period or a pause
      slack = 0;
      if (mode == "late") begin
        pattern = LATE;
      end else if (mode == "early") begin
        pattern = EARLY;
      end else if (mode == "spread") begin
        pattern = SPREAD;
      end else begin
        pattern = next_random(3);
        slack = next_random(4) == 0 ? next_random(200) : 0;
      end
      if (mode == "gaps") begin
        slack = 40 + next_random(100);
      end
      drive_frame(frame, pattern, slack);
    end

    fork
      begin
        wait (frames_checked == frames);
        repeat (10) @(posedge clk);
      end
      begin
        repeat (400) @(posedge clk);
      end
    join_any
    disable fork;

    if (frames_checked != frames) begin
      $display("fft20_tb: ERROR %0d of %0d frames came out", frames_checked, frames);
      errors = errors + 1;
    end
    if (busy_misses != 0) begin
      $display("fft20_tb: ERROR busy was wrong in %0d cycles", busy_misses);
      errors = errors + 1;
    end
    $display("fft20_tb: mode %s, %0d frames, %0d overlapping the next, shortest done period %0d cycles", mode, frames,
             overlapped, period_least);
    $display("fft20_tb: first word %0d to %0d cycles after the done", latency_least, latency_most);
    if (errors == 0) begin
      $display("fft20_tb: PASS");
    end else begin
      $display("fft20_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
