module synthesis_bank #(
  parameter int TAPS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        run,
  input  logic [6:0]  frame_cycle,
  input  logic        ifft_out_valid,
  input  logic [3:0]  ifft_out_index,
  input  logic [63:0] ifft_out_data,
  input  logic        ifft_out_done,
  output logic        coef_read,
  output logic [5:0]  coef_address,
  input  logic [63:0] coef_data,
  output logic        stage_write,
  output logic [5:0]  stage_write_address,
  output logic [63:0] stage_write_data,
  input  logic [63:0] stage_read_data,
  output logic        y_valid,
  output logic [31:0] y_data
);

  if (TAPS < 4 || TAPS > 6) begin : g_taps_range
    $error("synthesis_bank: TAPS is %0d, but the delay line holds only 4 to 6 taps", TAPS);
  end

  // the history is 4 TAPS + 1 half-frame slots of five words
  localparam logic [6:0] LINE_WORDS = 7'(20 * TAPS + 5);
  localparam logic [5:0] COEF_HIGH = 6'(5 * ((TAPS + 1) / 2));

  // frame cycles at which the decoded registers are seen
  localparam logic [6:0] STAGE_CYCLE = 7'd64;
  localparam logic [6:0] WRITE_CYCLE = 7'd66;
  localparam logic [6:0] SEQUENCE_CYCLE = 7'd75;

  // two staging areas in the coefficient store, so that a frame can arrive while the previous one waits
  logic        fill;
  logic        ready;
  logic        stage_active;
  logic        stage_first;
  logic [3:0]  stage_word;
  logic        stage_take;
  logic        stage_area;
  logic        take_now;
  logic        area_now;
  logic        read_area;
  logic        stage_read;

  // period state
  logic [3:0]  periods;
  logic [6:0]  period_base;
  logic [6:0]  previous_base;

  // history write
  logic        write_active;
  logic        write_first;
  logic [3:0]  write_count;

  // sequencer, two cycles ahead of the delay line
  logic        slot_active;
  logic [2:0]  slot_tap;
  logic [3:0]  slot_group;
  logic [3:0]  slot_lag;
  logic        slot_read;
  logic        slot_coef_read;
  logic [5:0]  coef_low;
  logic [5:0]  coef_high;

  // one cycle ahead of the delay line
  logic        ahead_valid;
  logic        ahead_group_start;
  logic        ahead_upper;
  logic [2:0]  ahead_pair;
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
  logic               result_valid;
  logic [31:0]        even_result;
  logic [31:0]        odd_result;

  // output order
  logic [1:0][1:0][31:0] held;
  logic [2:0]            output_pair;
  logic                  output_started;
  logic [3:0]            output_index;
  logic                  output_load;
  logic                  output_clk;
  logic                  ram_data_clk;

  // word j of a frame goes to store word 32 + 16 area + j as it comes
  assign stage_write = run && ifft_out_valid && ifft_out_index < 4'd10;
  assign stage_write_address = {1'b1, fill, ifft_out_index};
  assign stage_write_data = ifft_out_data;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      fill <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (ifft_out_done) begin
        fill <= !fill;
      end
      if (stage_first) begin
        ready <= 1'b0;
      end else if (ifft_out_done) begin
        ready <= 1'b1;
      end
    end
  end

  // ten staging reads in the write window, of the newest frame done by cycle 64
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      stage_active <= 1'b0;
      stage_first <= 1'b0;
      stage_word <= 4'd0;
    end else if (frame_cycle == STAGE_CYCLE - 7'd1) begin
      stage_active <= 1'b1;
      stage_first <= 1'b1;
      stage_word <= 4'd0;
    end else if (stage_active) begin
      stage_active <= stage_word != 4'd9;
      stage_first <= 1'b0;
      stage_word <= stage_word + 4'd1;
    end
  end

  // a frame done in the first read cycle is still taken, from the area that it filled
  assign take_now = ready || ifft_out_done;
  assign area_now = ifft_out_done ? fill : !fill;
  assign read_area = stage_first ? area_now : stage_area;
  assign stage_read = stage_active && (stage_first ? take_now : stage_take);

  always_ff @(posedge clk) begin
    if (stage_first) begin
      stage_take <= take_now;
      stage_area <= area_now;
    end
  end

  // move the history on by one frame and write the staged frame into it
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      periods <= 4'd0;
      period_base <= LINE_WORDS - 7'd10;
      previous_base <= 7'd0;
      write_active <= 1'b0;
      write_first <= 1'b0;
      write_count <= 4'd0;
    end else if (frame_cycle == WRITE_CYCLE - 7'd1) begin
      periods <= periods == 4'd15 ? periods : periods + 4'd1;
      period_base <= period_base >= LINE_WORDS - 7'd10 ? period_base + 7'd10 - LINE_WORDS : period_base + 7'd10;
      previous_base <= period_base >= LINE_WORDS - 7'd5 ? period_base + 7'd5 - LINE_WORDS : period_base + 7'd5;
      write_active <= 1'b1;
      write_first <= 1'b1;
      write_count <= 4'd0;
    end else if (write_active) begin
      write_active <= write_count != 4'd9;
      write_first <= 1'b0;
      write_count <= write_count + 4'd1;
    end
  end

  // ten groups of six slots, the even lags of output pair q and then its odd lags
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      slot_active <= 1'b0;
      slot_tap <= 3'd0;
      slot_group <= 4'd0;
      slot_lag <= 4'd0;
      coef_low <= 6'd0;
      coef_high <= COEF_HIGH;
    end else if (frame_cycle == SEQUENCE_CYCLE - 7'd1) begin
      slot_active <= 1'b1;
      slot_tap <= 3'd0;
      slot_group <= 4'd0;
      slot_lag <= 4'd0;
      coef_low <= 6'd0;
      coef_high <= COEF_HIGH;
    end else if (slot_active) begin
      if (slot_tap == 3'd5) begin
        slot_tap <= 3'd0;
        slot_group <= slot_group + 4'd1;
        slot_lag <= {3'd0, !slot_group[0]};
        slot_active <= slot_group != 4'd9;
      end else begin
        slot_tap <= slot_tap + 3'd1;
        slot_lag <= slot_lag + 4'd2;
      end
      if (slot_coef_read && slot_group[0]) begin
        coef_high <= coef_high + 6'd1;
      end
      if (slot_coef_read && !slot_group[0]) begin
        coef_low <= coef_low + 6'd1;
      end
    end
  end

  // frames older than the start read as zero
  assign slot_read = slot_active && slot_tap < 3'(TAPS) && slot_lag < periods;
  assign slot_coef_read = slot_active && !slot_tap[0] && slot_tap < 3'(TAPS);

  // staging reads share the store's read port
  assign coef_read = slot_coef_read || stage_read;
  assign coef_address = stage_active ? {1'b1, read_area, stage_word} : (slot_group[0] ? coef_high : coef_low);

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      ahead_valid <= 1'b0;
      ahead_group_start <= 1'b0;
      ahead_read <= 1'b0;
      ahead_tap_used <= 1'b0;
      ahead_even <= 1'b0;
      ahead_first <= 1'b0;
      ahead_last <= 1'b0;
    end else begin
      ahead_valid <= slot_active;
      ahead_group_start <= slot_active && slot_tap == 3'd0;
      ahead_read <= slot_read;
      ahead_tap_used <= slot_active && slot_tap < 3'(TAPS);
      ahead_even <= !slot_tap[0];
      ahead_first <= slot_active && slot_tap == 3'd0 && !slot_group[0];
      ahead_last <= slot_active && slot_tap == 3'd5 && slot_group[0];
    end
  end

  always_ff @(posedge clk) begin
    ahead_upper <= slot_group[0];
    ahead_pair <= slot_group[3:1];
  end

  // delay line pins, for ten history words and the window reads, which step back four slots a tap
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else if (write_active) begin
      ram_enable <= 1'b1;
      ram_write <= 1'b1;
      if (write_first) begin
        ram_address <= period_base;
      end else begin
        ram_address <= ram_address == LINE_WORDS - 7'd1 ? 7'd0 : ram_address + 7'd1;
      end
    end else if (ahead_valid) begin
      ram_enable <= ahead_read;
      ram_write <= 1'b0;
      if (ahead_group_start) begin
        ram_address <= (ahead_upper ? previous_base : period_base) + 7'(ahead_pair);
      end else begin
        ram_address <= ram_address >= 7'd20 ? ram_address - 7'd20 : ram_address + LINE_WORDS - 7'd20;
      end
    end else begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end
  end

  // the store's output goes straight to this register, and a period without a frame writes zeros
  clock_gate u_ram_data_gate (
    .clk_in      (clk),
    .enable      (write_active),
    .test_enable (test_mode),
    .clk_out     (ram_data_clk)
  );

  always_ff @(posedge ram_data_clk) begin
    if (write_active) begin
      ram_write_data <= stage_take ? stage_read_data : 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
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

  mac_lane #(
    .SHIFT (13)
  ) u_lane_even (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .clear        (!run),
    .in_first     (lane_first),
    .in_last      (lane_last),
    .coefficient  (even_coefficient),
    .sample       (lane_word[31:0]),
    .result_valid (result_valid),
    .result       (even_result)
  );

  mac_lane #(
    .SHIFT (13)
  ) u_lane_odd (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .clear        (!run),
    .in_first     (lane_first),
    .in_last      (lane_last),
    .coefficient  (odd_coefficient),
    .sample       (lane_word[63:32]),
    .result_valid (),
    .result       (odd_result)
  );

  // hold two pairs per lane, since a pair finishes every 12 cycles and leaves over 16
  for (genvar k = 0; k < 2; k++) begin : g_held
    logic held_load;
    logic held_clk;

    assign held_load = result_valid && output_pair[0] == 1'(k);

    clock_gate u_held_gate (
      .clk_in      (clk),
      .enable      (held_load),
      .test_enable (test_mode),
      .clk_out     (held_clk)
    );

    always_ff @(posedge held_clk) begin
      if (held_load) begin
        held[0][k] <= even_result;
        held[1][k] <= odd_result;
      end
    end
  end

  // y[r] leaves at every eighth cycle, r = 0 at frame cycle 16
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      output_pair <= 3'd0;
      output_started <= 1'b0;
      output_index <= 4'd0;
      y_valid <= 1'b0;
    end else begin
      if (result_valid) begin
        output_pair <= output_pair == 3'd4 ? 3'd0 : output_pair + 3'd1;
      end
      if (result_valid && output_pair == 3'd0) begin
        output_started <= 1'b1;
      end
      y_valid <= output_load;
      if (output_load) begin
        output_index <= output_index == 4'd9 ? 4'd0 : output_index + 4'd1;
      end
    end
  end

  // output sample, one cycle in eight
  assign output_load = output_started && frame_cycle[2:0] == 3'd7;

  clock_gate u_output_gate (
    .clk_in      (clk),
    .enable      (output_load),
    .test_enable (test_mode),
    .clk_out     (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst_n && run && output_load) begin
      y_data <= held[output_index[0]][output_index[1]];
    end
  end

  // a word of the next frame must never land in the area that is being read
  always_ff @(posedge clk) begin
    if (rst_n && stage_write && stage_read) begin
      assert (stage_write_address[4] != read_area)
        else $error("synthesis_bank: transform word %0d written to staging area %0d while it is read", ifft_out_index, read_area);
    end
  end

endmodule
