module slot_tracker (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            frame_strobe,
  input  logic            switch_busy,
  input  logic [7:0]      beam_enable,
  input  logic            swap_armed,
  output logic            swap_taken,
  input  logic [1:0]      complete_valid,
  input  logic [1:0][1:0] complete_source,
  input  logic [1:0][1:0] complete_slot,
  input  logic [1:0]      complete_parity,
  output logic            launch,
  output logic            output_parity,
  output logic            bank_select,
  output logic [7:0][1:0] latched_slot,
  output logic [7:0]      latched_parity,
  output logic [7:0]      latched_valid,
  output logic            busy,
  output logic            strobe_taken
);

  logic            strobe;
  logic [1:0]      completion_valid;
  logic [1:0][1:0] completion_source;
  logic [1:0][1:0] completion_slot;
  logic [1:0]      completion_parity;
  logic [7:0]      completed;
  logic [7:0][1:0] newest_slot;
  logic [7:0]      newest_parity;
  logic [7:0]      this_period;

  // strobe and completion registers at the west end
  // a strobe is sampled only while the switch is open for other reasons; the gate stays open until a sampled strobe
  // has been taken and its launch has reached the columns
  always_ff @(posedge clk)
    if (!rst_n) begin
      strobe <= 1'b0;
      completion_valid <= 2'd0;
    end else begin
      strobe <= frame_strobe && switch_busy;
      completion_valid <= complete_valid;
    end

  always_ff @(posedge clk) begin
    completion_source <= complete_source;
    completion_slot <= complete_slot;
    completion_parity <= complete_parity;
  end

  always_comb
    for (int s = 0; s < 8; s++)
      completed[s] = beam_enable[s] && completion_valid[s / 4] && completion_source[s / 4] == 2'(s % 4);

  // newest complete slot per source
  always_ff @(posedge clk)
    for (int s = 0; s < 8; s++)
      if (completed[s]) begin
        newest_slot[s] <= completion_slot[s / 4];
        newest_parity[s] <= completion_parity[s / 4];
      end

  // frames completed since the previous strobe
  always_ff @(posedge clk)
    for (int s = 0; s < 8; s++)
      if (!rst_n || !beam_enable[s] || strobe) begin
        this_period[s] <= 1'b0;
      end else if (completed[s]) begin
        this_period[s] <= 1'b1;
      end

  // latch at the strobe, a frame completing in the strobe cycle included
  always_ff @(posedge clk)
    if (!rst_n) begin
      latched_valid <= 8'd0;
      launch <= 1'b0;
      output_parity <= 1'b0;
      bank_select <= 1'b0;
    end else begin
      launch <= strobe;
      if (strobe) begin
        latched_valid <= this_period | completed;
        output_parity <= !output_parity;
        bank_select <= bank_select ^ swap_armed;
      end
    end

  always_ff @(posedge clk)
    if (strobe)
      for (int s = 0; s < 8; s++) begin
        latched_slot[s] <= completed[s] ? completion_slot[s / 4] : newest_slot[s];
        latched_parity[s] <= completed[s] ? completion_parity[s / 4] : newest_parity[s];
      end

  assign swap_taken = strobe && swap_armed;
  assign busy = |completion_valid;
  assign strobe_taken = strobe;

endmodule
