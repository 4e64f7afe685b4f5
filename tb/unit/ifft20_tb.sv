`timescale 1ns / 1ps

module ifft20_tb;

  localparam int MAX_FRAMES = 512;
  localparam int LATENCY_LIMIT = 120;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        band_in_valid = 1'b0;
  logic        band_in_first = 1'b0;
  logic [31:0] band_in_data = 32'd0;
  logic        ifft_out_valid;
  logic [3:0]  ifft_out_index;
  logic [63:0] ifft_out_data;
  logic        ifft_out_done;

  logic [31:0] inputs [MAX_FRAMES * 20];
  logic [31:0] outputs [MAX_FRAMES * 20];
  string       directory;
  string       mode;
  int          frames;
  int          seed;
  int          spacing;

  // complete frames handed over, for the monitor
  int          last_cycle [MAX_FRAMES];
  int          frames_sent = 0;
  int          frames_taken = 0;
  logic        twentieth = 1'b0;
  int          partial_frames = 0;

  int          cycle = 0;
  int          errors = 0;
  int          frames_checked = 0;
  logic [9:0]  words_seen = 10'd0;
  int          last_word_cycle = 0;
  int          latency_least = 1 << 30;
  int          latency_most = 0;
  logic [31:0] state;

  always #0.4165 clk = !clk;

  ifft20 dut (
    .test_mode       (1'b0),
    .clk             (clk),
    .rst_n           (rst_n),
    .band_in_valid   (band_in_valid),
    .band_in_first   (band_in_first),
    .band_in_data    (band_in_data),
    .ifft_out_valid  (ifft_out_valid),
    .ifft_out_index  (ifft_out_index),
    .ifft_out_data   (ifft_out_data),
    .ifft_out_done   (ifft_out_done)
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

  // samples 0 to count - 1 of a frame, four cycles apart; only a frame of 20 counts
  // inputs change 100 ps after the edge, for the gated clocks in Verilator (see fft20_tb)
  task automatic send(input int frame, input int count, input int tail = -1);
    for (int k = 0; k < count; k++) begin
      #0.1;
      band_in_valid <= 1'b1;
      band_in_first <= k == 0;
      band_in_data <= inputs[20 * frame + k];
      twentieth <= k == 19;
      if (k == 19) begin
        frames_sent = frames_sent + 1;
      end
      @(posedge clk);
      #0.1;
      band_in_valid <= 1'b0;
      band_in_first <= 1'b0;
      twentieth <= 1'b0;
      repeat (k == count - 1 && tail >= 0 ? tail : spacing - 1) @(posedge clk);
    end
  endtask

  // start-to-start distance of whole frames
  int          first_cycle = -1;
  int          close_starts [77:80] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    if (rst_n && band_in_valid && band_in_first) begin
      if (first_cycle >= 0 && cycle - first_cycle >= 77 && cycle - first_cycle <= 80) begin
        close_starts[cycle - first_cycle]++;
      end
      first_cycle = cycle;
    end
  end

  // the edge at which the design takes the 20th sample of each frame
  always @(posedge clk) begin
    if (rst_n && band_in_valid && twentieth) begin
      last_cycle[frames_taken] = cycle;
      frames_taken = frames_taken + 1;
    end
  end

  // monitor: ten distinct words of the oldest outstanding frame, then the done
  always @(posedge clk) begin
    if (rst_n && ifft_out_valid) begin
      int frame;
      int latency;
      logic [63:0] expected;
      frame = frames_checked;
      if (frame >= frames_taken) begin
        $display("ifft20_tb: ERROR word at cycle %0d with no frame outstanding", cycle);
        errors = errors + 1;
      end else if (ifft_out_index > 4'd9 || words_seen[ifft_out_index]) begin
        $display("ifft20_tb: ERROR frame %0d gives word %0d twice or out of range", frame, ifft_out_index);
        errors = errors + 1;
      end else begin
        expected = {outputs[20 * frame + 2 * ifft_out_index + 1], outputs[20 * frame + 2 * ifft_out_index]};
        if (ifft_out_data !== expected) begin
          $display("ifft20_tb: ERROR frame %0d word %0d is %h, expected %h", frame, ifft_out_index, ifft_out_data,
                   expected);
          errors = errors + 1;
        end
        words_seen[ifft_out_index] = 1'b1;
        last_word_cycle = cycle;
        latency = cycle - last_cycle[frame];
        if (latency > LATENCY_LIMIT) begin
          $display("ifft20_tb: ERROR frame %0d word %0d comes %0d cycles after the 20th sample", frame, ifft_out_index,
                   latency);
          errors = errors + 1;
        end
      end
    end
    if (rst_n && ifft_out_done) begin
      if (frames_checked >= frames_taken || words_seen != 10'h3ff) begin
        $display("ifft20_tb: ERROR done at cycle %0d after %0d words", cycle, $countones(words_seen));
        errors = errors + 1;
      end else begin
        if (cycle != last_word_cycle + 1) begin
          $display("ifft20_tb: ERROR frame %0d done %0d cycles after its last word", frames_checked,
                   cycle - last_word_cycle);
          errors = errors + 1;
        end
        latency_least = last_word_cycle - last_cycle[frames_checked] < latency_least ?
                        last_word_cycle - last_cycle[frames_checked] : latency_least;
        latency_most = last_word_cycle - last_cycle[frames_checked] > latency_most ?
                       last_word_cycle - last_cycle[frames_checked] : latency_most;
      end
      frames_checked = frames_checked + 1;
      words_seen = 10'd0;
    end
  end

  initial begin
    int gap;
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
    // a spacing under 4 brings whole frames closer than 77 cycles, which the design must notice
    if (!$value$plusargs("spacing=%d", spacing)) begin
      spacing = 4;
    end
    state = 32'(seed) * 32'd2654435761 + 32'd1;
    if (frames < 1 || frames > MAX_FRAMES) begin
      $display("ifft20_tb: ERROR +frames=%0d is outside 1 to %0d", frames, MAX_FRAMES);
      $display("ifft20_tb: FAIL");
      $finish;
    end
    $readmemh({directory, "/ifft20_in.hex"}, inputs, 0, 20 * frames - 1);
    $readmemh({directory, "/ifft20_out.hex"}, outputs, 0, 20 * frames - 1);

    repeat (4) @(posedge clk);
    #0.1;
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (int frame = 0; frame < frames; frame++) begin
      // a frame cut short by a new first is dropped, and the complete one after it is transformed
      if (mode == "restart" || mode == "mixed" && next_random(6) == 0) begin
        send(frame, 1 + next_random(19));
        partial_frames = partial_frames + 1;
      end

      // every third frame is followed by one that starts 77, 78 or 79 cycles after it, in turn
      if (mode == "close" && frame % 3 == 2) begin
        send(frame, 20, (frame / 3) % 3);
      end else begin
        send(frame, 20);
      end

      gap = mode == "gaps" || mode == "mixed" && next_random(4) == 0 ? next_random(160) : 0;
      repeat (gap) @(posedge clk);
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
      $display("ifft20_tb: ERROR %0d of %0d frames came out", frames_checked, frames);
      errors = errors + 1;
    end
    if (mode == "close") begin
      $display("ifft20_tb: whole frames 77, 78, 79 and 80 cycles apart: %0d, %0d, %0d, %0d", close_starts[77],
               close_starts[78], close_starts[79], close_starts[80]);
      if (close_starts[77] == 0 || close_starts[78] == 0 || close_starts[79] == 0 || close_starts[80] == 0) begin
        $display("ifft20_tb: ERROR a frame distance of 77 to 80 cycles was never sent");
        errors = errors + 1;
      end
    end
    $display("ifft20_tb: mode %s, %0d frames, %0d cut short before them", mode, frames, partial_frames);
    $display("ifft20_tb: last word %0d to %0d cycles after the 20th sample", latency_least, latency_most);
    if (errors == 0) begin
      $display("ifft20_tb: PASS");
    end else begin
      $display("ifft20_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
