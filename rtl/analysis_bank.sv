module analysis_bank #(
  parameter int TAPS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        run,
  input  logic [6:0]  frame_cycle,
  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  output logic        coef_read,
  output logic [5:0]  coef_address,
  input  logic [63:0] coef_data,
  output logic        fft_in_valid,
  output logic [4:0]  fft_in_index,
  output logic [31:0] fft_in_data,
  output logic        fft_in_done,
  output logic        fft_in_parity,
  output logic        coef_reading
);

  if (TAPS < 4 || TAPS > 6) begin : g_taps_range
    $error("analysis_bank: TAPS is %0d, but the delay line holds only 4 to 6 taps", TAPS);
  end

  // frame cycles at which the decoded registers are seen
  localparam logic [6:0] SEQUENCE_CYCLE = 7'd74;
  localparam logic [6:0] WRITE_FIRST_CYCLE = 7'd61;
  localparam logic [6:0] WRITE_LAST_CYCLE = 7'd75;

  // one branch of rotation on top of the parity shift, because L - 1 is one short of a multiple of 20
  localparam int ROTATION = 1;

  // sample staging
  logic [8:0][31:0] staged;
  logic [3:0]       sample_number;

  // frame state
  logic        frame_live;
  logic        live;
  logic [3:0]  frames;
  logic        parity;
  logic [6:0]  next_word;

  // sequencer, two cycles ahead of the delay line
  logic        slot_active;
  logic [2:0]  slot_tap;
  logic [3:0]  slot_group;
  logic [3:0]  slot_lag;
  logic        slot_read;

  // one cycle ahead of the delay line
  logic        ahead_valid;
  logic        ahead_frame_start;
  logic        ahead_group_start;
  logic        ahead_read;
  logic        ahead_tap_used;
  logic        ahead_even;
  logic        ahead_first;
  logic        ahead_last;

  // delay line pins
  logic        ram_enable;
  logic        ram_write;
  logic [6:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;
  logic [6:0]  group_base;
  logic        pin_read;
  logic        pin_tap_used;
  logic        pin_even;
  logic        pin_first;
  logic        pin_last;

  // read data cycle
  logic        data_read;
  logic        data_tap_used;
  logic        data_even;
  logic        data_first;
  logic        data_last;

  // lane inputs
  logic [63:0]        lane_word;
  logic [31:0]        coef_upper;
  logic signed [15:0] even_coefficient;
  logic signed [15:0] odd_coefficient;
  logic               lane_first;
  logic               lane_last;
  logic               even_valid;
  logic [31:0]        even_result;
  logic [31:0]        odd_result;

  // transform input
  logic        odd_pending;
  logic [4:0]  even_index;
  logic [3:0]  output_group;

  logic        write_low;
  logic        write_last;
  logic        ram_data_clk;
  logic        transform_load;
  logic        transform_clk;

  assign sample_number = frame_cycle[6:3];
  assign write_low = run && frame_cycle >= WRITE_FIRST_CYCLE - 7'd1 && frame_cycle <= WRITE_FIRST_CYCLE + 7'd2;
  assign write_last = run && frame_cycle == WRITE_LAST_CYCLE - 7'd1;

  // stage samples 0 to 8, as sample 9 is written in the cycle after it arrives
  for (genvar i = 0; i < 9; i++) begin : g_staged
    logic staged_load;
    logic staged_clk;

    assign staged_load = sample_valid && sample_number == 4'(i);

    clock_gate u_staged_gate (
      .clk_in      (clk),
      .enable      (staged_load),
      .test_enable (test_mode),
      .clk_out     (staged_clk)
    );

    always_ff @(posedge staged_clk) begin
      if (staged_load) begin
        staged[i] <= sample_data;
      end
    end
  end

  // The MAC of the frame in progress runs on into the next period, so a stop at the end of the frame lets it
  // finish: the bank clears only once the frame counter has stopped and the frame's last word has gone to the
  // transform. frame_live rises with the sequencer and falls with the last word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_live <= 1'b0;
    end else if (run && frame_cycle == SEQUENCE_CYCLE - 7'd1) begin
      frame_live <= 1'b1;
    end else if (odd_pending && output_group == 4'd9) begin
      frame_live <= 1'b0;
    end
  end

  assign live = run || frame_live;

  // frame count and parity
  always_ff @(posedge clk) begin
    if (!rst_n || !live) begin
      frames <= 4'd0;
      parity <= 1'b1;
    end else if (frame_cycle == SEQUENCE_CYCLE - 7'd1) begin
      frames <= frames == 4'd15 ? frames : frames + 4'd1;
      parity <= !parity;
    end
  end

  // ten groups of six slots, in which tap t of branch pair q reads word 5m + 4 - q - 10t
  always_ff @(posedge clk) begin
    if (!rst_n || !live) begin
      slot_active <= 1'b0;
      slot_tap <= 3'd0;
      slot_group <= 4'd0;
      slot_lag <= 4'd0;
      coef_address <= 6'd0;
    end else if (frame_cycle == SEQUENCE_CYCLE - 7'd1) begin
      slot_active <= 1'b1;
      slot_tap <= 3'd0;
      slot_group <= 4'd0;
      slot_lag <= 4'd0;
      coef_address <= 6'd0;
    end else if (slot_active) begin
      if (slot_tap == 3'd5) begin
        slot_tap <= 3'd0;
        slot_group <= slot_group + 4'd1;
        slot_lag <= {3'd0, slot_group >= 4'd4};
        slot_active <= slot_group != 4'd9;
      end else begin
        slot_tap <= slot_tap + 3'd1;
        slot_lag <= slot_lag + 4'd2;
      end
      if (coef_read) begin
        coef_address <= coef_address + 6'd1;
      end
    end
  end

  // words older than the start read as zero
  assign slot_read = slot_active && slot_tap < 3'(TAPS) && slot_lag < frames;
  assign coef_read = slot_active && !slot_tap[0] && slot_tap < 3'(TAPS);

  always_ff @(posedge clk) begin
    if (!rst_n || !live) begin
      ahead_valid <= 1'b0;
      ahead_frame_start <= 1'b0;
      ahead_group_start <= 1'b0;
      ahead_read <= 1'b0;
      ahead_tap_used <= 1'b0;
      ahead_even <= 1'b0;
      ahead_first <= 1'b0;
      ahead_last <= 1'b0;
    end else begin
      ahead_valid <= slot_active;
      ahead_frame_start <= slot_active && slot_group == 4'd0 && slot_tap == 3'd0;
      ahead_group_start <= slot_active && slot_tap == 3'd0;
      ahead_read <= slot_read;
      ahead_tap_used <= slot_active && slot_tap < 3'(TAPS);
      ahead_even <= !slot_tap[0];
      ahead_first <= slot_active && slot_tap == 3'd0;
      ahead_last <= slot_active && slot_tap == 3'd5;
    end
  end

  // delay line pins, for four staged words, the last word and the window reads
  always_ff @(posedge clk) begin
    if (!rst_n || !live) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      next_word <= 7'd0;
    end else if (write_low || write_last) begin
      ram_enable <= 1'b1;
      ram_write <= 1'b1;
      ram_address <= next_word;
      next_word <= next_word + 7'd1;
    end else if (ahead_valid) begin
      ram_enable <= ahead_read;
      ram_write <= 1'b0;
      if (ahead_frame_start) begin
        group_base <= ram_address;
      end else if (ahead_group_start) begin
        ram_address <= group_base - 7'd1;
        group_base <= group_base - 7'd1;
      end else begin
        ram_address <= ram_address - 7'd10;
      end
    end else begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end
  end

  // the low words are decoded at cycles 60 to 63, so frame_cycle[1:0] is the word number
  clock_gate u_ram_data_gate (
    .clk_in      (clk),
    .enable      (write_low || write_last),
    .test_enable (test_mode),
    .clk_out     (ram_data_clk)
  );

  always_ff @(posedge ram_data_clk) begin
    if (write_last) begin
      ram_write_data <= {sample_data, staged[8]};
    end else if (write_low) begin
      ram_write_data <= {staged[2 * frame_cycle[1:0] + 1], staged[2 * frame_cycle[1:0]]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !live) begin
      pin_read <= 1'b0;
      pin_tap_used <= 1'b0;
      pin_even <= 1'b0;
      pin_first <= 1'b0;
      pin_last <= 1'b0;
      data_read <= 1'b0;
      data_tap_used <= 1'b0;
      data_even <= 1'b0;
      data_first <= 1'b0;
      data_last <= 1'b0;
      lane_first <= 1'b0;
      lane_last <= 1'b0;
    end else begin
      pin_read <= ahead_read;
      pin_tap_used <= ahead_tap_used;
      pin_even <= ahead_even;
      pin_first <= ahead_first;
      pin_last <= ahead_last;
      data_read <= pin_read;
      data_tap_used <= pin_tap_used;
      data_even <= pin_even;
      data_first <= pin_first;
      data_last <= pin_last;
      lane_first <= data_first;
      lane_last <= data_last;
    end
  end

  delay_ram u_delay_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // capture the macro outputs with nothing but the mask in front
  always_ff @(posedge clk) begin
    lane_word <= data_read ? ram_read_data : 64'd0;
  end

  // taps 2c and 2c + 1 share one coefficient word
  always_ff @(posedge clk) begin
    if (data_even) begin
      coef_upper <= coef_data[63:32];
    end
  end

  always_ff @(posedge clk) begin
    if (!data_tap_used) begin
      even_coefficient <= 16'sd0;
      odd_coefficient <= 16'sd0;
    end else if (data_even) begin
      even_coefficient <= coef_data[15:0];
      odd_coefficient <= coef_data[31:16];
    end else begin
      even_coefficient <= coef_upper[15:0];
      odd_coefficient <= coef_upper[31:16];
    end
  end

  // branch 2q takes the newer sample of the word, branch 2q + 1 the older
  mac_lane #(
    .SHIFT (14)
  ) u_lane_even (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .clear        (!live),
    .in_first     (lane_first),
    .in_last      (lane_last),
    .coefficient  (even_coefficient),
    .sample       (lane_word[63:32]),
    .result_valid (even_valid),
    .result       (even_result)
  );

  mac_lane #(
    .SHIFT (14)
  ) u_lane_odd (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .clear        (!live),
    .in_first     (lane_first),
    .in_last      (lane_last),
    .coefficient  (odd_coefficient),
    .sample       (lane_word[31:0]),
    .result_valid (),
    .result       (odd_result)
  );

  // u[p] goes to transform index (10P - ROTATION - p) mod 20, the odd branch one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n || !live) begin
      fft_in_valid <= 1'b0;
      fft_in_done <= 1'b0;
      odd_pending <= 1'b0;
      output_group <= 4'd0;
      even_index <= 5'd0;
    end else if (frame_cycle == SEQUENCE_CYCLE - 7'd1) begin
      fft_in_valid <= 1'b0;
      fft_in_done <= 1'b0;
      odd_pending <= 1'b0;
      output_group <= 4'd0;
      even_index <= parity ? 5'(20 - ROTATION) : 5'(10 - ROTATION);
    end else if (even_valid) begin
      fft_in_valid <= 1'b1;
      fft_in_done <= 1'b0;
      odd_pending <= 1'b1;
    end else if (odd_pending) begin
      fft_in_valid <= 1'b1;
      fft_in_done <= output_group == 4'd9;
      odd_pending <= 1'b0;
      output_group <= output_group + 4'd1;
      even_index <= even_index < 5'd2 ? even_index + 5'd18 : even_index - 5'd2;
    end else begin
      fft_in_valid <= 1'b0;
      fft_in_done <= 1'b0;
    end
  end

  // transform word, two cycles in each group of six
  assign transform_load = even_valid || odd_pending;

  clock_gate u_transform_gate (
    .clk_in      (clk),
    .enable      (transform_load),
    .test_enable (test_mode),
    .clk_out     (transform_clk)
  );

  always_ff @(posedge transform_clk) begin
    if (rst_n && live && frame_cycle != SEQUENCE_CYCLE - 7'd1) begin
      if (even_valid) begin
        fft_in_index <= even_index;
        fft_in_data <= even_result;
      end else if (odd_pending) begin
        fft_in_index <= even_index == 5'd0 ? 5'd19 : even_index - 5'd1;
        fft_in_data <= odd_result;
      end
    end
  end

  assign fft_in_parity = parity;

  // the coefficient store keeps ring writes clear of the sequencer's reads
  assign coef_reading = slot_active;

endmodule
