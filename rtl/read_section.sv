module read_section (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             launch,
  input  logic             bank_select,
  input  logic             output_parity,
  input  logic [7:0][1:0]  source_slot,
  input  logic [7:0]       source_parity,
  input  logic [7:0]       source_valid,
  input  logic [19:0][7:0] map_bank0,
  input  logic [19:0][7:0] map_bank1,
  output logic             read_enable_a,
  output logic             read_enable_b,
  output logic [6:0]       read_address,
  input  logic [63:0]      read_data_a,
  input  logic [63:0]      read_data_b,
  output logic             band_in_valid,
  output logic             band_in_first,
  output logic [31:0]      band_in_data
);

  logic        reading;
  logic [1:0]  read_phase;
  logic [19:0] select_bank0;
  logic [19:0] select_bank1;
  logic        read_now;

  logic        entry_valid;
  logic        entry_first;
  logic        entry_slot_odd;
  logic [7:0]  entry;
  logic [7:0]  entry_next;

  logic [2:0]  entry_beam;
  logic [4:0]  entry_channel;
  logic        lookup_valid;
  logic        lookup_first;
  logic        lookup_zero;
  logic        lookup_negate;
  logic        lookup_row;
  logic        lookup_half;
  logic [1:0]  lookup_position;
  logic [1:0]  lookup_slot;
  logic [3:0]  lookup_word;

  logic        address_valid;
  logic        address_first;
  logic        address_zero;
  logic        address_negate;
  logic        address_row;
  logic        address_half;

  logic        data_valid;
  logic        data_first;
  logic        data_zero;
  logic        data_negate;
  logic        data_row;
  logic        data_half;
  logic [63:0] data_word;

  logic        sample_valid;
  logic        sample_first;
  logic        sample_zero;
  logic        sample_negate;
  logic [31:0] sample;

  // read sequence, one read every four cycles
  always_ff @(posedge clk)
    if (!rst_n || !enable) begin
      reading <= 1'b0;
      read_phase <= 2'd0;
    end else if (launch) begin
      reading <= 1'b1;
      read_phase <= 2'd0;
    end else if (reading) begin
      read_phase <= read_phase + 2'd1;
      if (read_phase == 2'd3)
        reading <= !select_bank0[19] && !select_bank1[19];
    end

  // one-hot slot select per bank
  // the bank is chosen once per frame at the launch, which keeps the bank register out of the entry mux
  always_ff @(posedge clk)
    if (!rst_n || !enable) begin
      select_bank0 <= 20'd0;
      select_bank1 <= 20'd0;
    end else if (launch) begin
      select_bank0 <= {19'd0, !bank_select};
      select_bank1 <= {19'd0, bank_select};
    end else if (reading && read_phase == 2'd3) begin
      select_bank0 <= select_bank0 << 1;
      select_bank1 <= select_bank1 << 1;
    end

  assign read_now = reading && read_phase == 2'd0;

  // map entry from the active bank
  always_comb begin
    entry_next = 8'd0;
    for (int k = 0; k < 20; k++)
      entry_next = entry_next | ({8{select_bank0[k]}} & map_bank0[k]) | ({8{select_bank1[k]}} & map_bank1[k]);
  end

  always_ff @(posedge clk)
    if (!rst_n || !enable) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= read_now;
    end

  always_ff @(posedge clk) begin
    entry_first <= select_bank0[0] || select_bank1[0];
    entry_slot_odd <= |((select_bank0 | select_bank1) & 20'haaaaa);
    entry <= entry_next;
  end

  // source state of the entry
  assign entry_beam = entry[7:5];
  assign entry_channel = entry[4:0];

  always_ff @(posedge clk)
    if (!rst_n || !enable) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= entry_valid;
    end

  always_ff @(posedge clk) begin
    lookup_first <= entry_first;
    lookup_zero <= !source_valid[entry_beam] || entry_channel >= 5'd20;
    // odd output slots of an odd output frame carry the rotation by ten
    lookup_negate <= (entry_channel[0] && source_parity[entry_beam] != output_parity) != (entry_slot_odd && output_parity);
    lookup_row <= entry_beam[2];
    lookup_half <= entry_channel[0];
    lookup_position <= entry_beam[1:0];
    lookup_slot <= source_slot[entry_beam];
    lookup_word <= entry_channel[4:1];
  end

  // buffer address, 30 b + 10 slot + w
  always_ff @(posedge clk)
    if (!rst_n || !enable) begin
      address_valid <= 1'b0;
      read_enable_a <= 1'b0;
      read_enable_b <= 1'b0;
    end else begin
      address_valid <= lookup_valid;
      read_enable_a <= lookup_valid && !lookup_zero && !lookup_row;
      read_enable_b <= lookup_valid && !lookup_zero && lookup_row;
    end

  always_ff @(posedge clk) begin
    read_address <= 7'(30 * lookup_position) + 7'(10 * lookup_slot) + 7'(lookup_word);
    address_first <= lookup_first;
    address_zero <= lookup_zero;
    address_negate <= lookup_negate;
    address_row <= lookup_row;
    address_half <= lookup_half;
  end

  // wait for the buffer read
  always_ff @(posedge clk)
    if (!rst_n || !enable) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= address_valid;
    end

  always_ff @(posedge clk) begin
    data_first <= address_first;
    data_zero <= address_zero;
    data_negate <= address_negate;
    data_row <= address_row;
    data_half <= address_half;
  end

  // buffer and half
  assign data_word = data_row ? read_data_b : read_data_a;

  always_ff @(posedge clk)
    if (!rst_n || !enable) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= data_valid;
    end

  always_ff @(posedge clk) begin
    sample_first <= data_first;
    sample_zero <= data_zero;
    sample_negate <= data_negate;
    sample <= data_half ? data_word[63:32] : data_word[31:0];
  end

  // negate, zero and send
  always_ff @(posedge clk)
    if (!rst_n || !enable) begin
      band_in_valid <= 1'b0;
      band_in_first <= 1'b0;
    end else begin
      band_in_valid <= sample_valid;
      band_in_first <= sample_valid && sample_first;
    end

  always_ff @(posedge clk) begin
    if (sample_zero)
      band_in_data <= 32'd0;
    else if (sample_negate)
      band_in_data <= {negate_saturate(sample[31:16]), negate_saturate(sample[15:0])};
    else
      band_in_data <= sample;
  end

  function automatic logic [15:0] negate_saturate(input logic [15:0] value);
    return value == 16'h8000 ? 16'h7fff : 16'd0 - value;
  endfunction

endmodule
