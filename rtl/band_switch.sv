module band_switch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             frame_strobe,
  input  logic [7:0]       beam_enable,
  input  logic             swap_armed,
  output logic             swap_taken,
  output logic             active_bank,
  output logic             strobe_taken,
  output logic             switch_open,
  input  logic [1:0]       map_write,
  input  logic [7:0]       map_write_address,
  input  logic [7:0]       map_write_data,
  input  logic [7:0]       band_out_valid,
  input  logic [7:0]       band_out_last,
  input  logic [7:0]       band_out_parity,
  input  logic [7:0][63:0] band_out_data,
  output logic [7:0]       band_in_valid,
  output logic [7:0]       band_in_first,
  output logic [7:0][31:0] band_in_data
);

  logic              switch_clk;
  logic [7:0]        enable_previous;
  logic              bus_enable;
  logic              switch_busy;
  logic [1:0]        bus_phase;
  logic              load;

  logic [7:0]        source_valid;
  logic [7:0][6:0]   source_address;
  logic [7:0]        source_complete;
  logic [7:0]        source_parity;

  logic [1:0][3:0]        write_enable;
  logic [1:0][3:0][6:0]   write_address;
  logic [1:0][3:0][63:0]  write_data;
  logic [1:0]             complete_valid;
  logic [1:0][1:0]        complete_source;
  logic [1:0][1:0]        complete_slot;
  logic [1:0]             complete_parity;
  logic [1:0]             bus_busy;
  logic                   tracker_busy;

  logic              launch;
  logic              output_parity;
  logic              bank_select;
  logic [7:0][1:0]   latched_slot;
  logic [7:0]        latched_parity;
  logic [7:0]        latched_valid;

  logic [3:0]           column_launch;
  logic [3:0]           column_take;
  logic [3:0]           column_bank;
  logic [3:0]           column_parity;
  logic [3:0][7:0][1:0] column_slot;
  logic [3:0][7:0]      column_source_parity;
  logic [3:0][7:0]      column_source_valid;

  logic [1:0][159:0][7:0]   map_entries;

  // keep each gate open for one edge after its enable falls, so the section behind it clears itself
  always_ff @(posedge clk)
    if (!rst_n) begin
      enable_previous <= 8'd0;
    end else begin
      enable_previous <= beam_enable;
    end

  // write buses, strobe pipeline and buffers
  // the gate also waits for the buses and the completion register to empty, so no word or completion is held over,
  // and for a sampled strobe to pass to the columns, so that no strobe or launch waits behind a closed gate
  assign switch_busy = |beam_enable || |enable_previous || swap_armed || !rst_n || |bus_busy || tracker_busy;
  assign bus_enable = switch_busy || strobe_taken || launch || |column_launch || |column_take;
  assign switch_open = bus_enable;

  clock_gate u_switch_gate (
    .clk_in      (clk),
    .enable      (bus_enable),
    .test_enable (test_mode),
    .clk_out     (switch_clk)
  );

  always_ff @(posedge switch_clk)
    if (!rst_n) begin
      bus_phase <= 2'd0;
    end else begin
      bus_phase <= bus_phase + 2'd1;
    end

  assign load = bus_phase == 2'd0;

  // source write slots
  for (genvar s = 0; s < 8; s++) begin : g_source
    logic source_clk;

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (beam_enable[s] || enable_previous[s] || !rst_n),
      .test_enable (test_mode),
      .clk_out     (source_clk)
    );

    source_slot #(
      .POSITION (s % 4)
    ) u_slot (
      .clk             (source_clk),
      .rst_n           (rst_n),
      .enable          (beam_enable[s]),
      .band_out_valid  (band_out_valid[s]),
      .band_out_last   (band_out_last[s]),
      .band_out_parity (band_out_parity[s]),
      .load            (load),
      .source_valid    (source_valid[s]),
      .source_address  (source_address[s]),
      .source_complete (source_complete[s]),
      .source_parity   (source_parity[s])
    );
  end

  // north bus for ports 0 to 3, south bus for ports 4 to 7
  for (genvar r = 0; r < 2; r++) begin : g_bus
    write_bus u_bus (
      .clk             (switch_clk),
      .rst_n           (rst_n),
      .load            (load),
      .source_valid    (source_valid[4 * r +: 4]),
      .source_address  (source_address[4 * r +: 4]),
      .source_data     (band_out_data[4 * r +: 4]),
      .source_complete (source_complete[4 * r +: 4]),
      .source_parity   (source_parity[4 * r +: 4]),
      .write_enable    (write_enable[r]),
      .write_address   (write_address[r]),
      .write_data      (write_data[r]),
      .complete_valid  (complete_valid[r]),
      .complete_source (complete_source[r]),
      .complete_slot   (complete_slot[r]),
      .complete_parity (complete_parity[r]),
      .busy            (bus_busy[r])
    );
  end

  // strobe and frame slots at the west end
  slot_tracker u_tracker (
    .clk             (switch_clk),
    .rst_n           (rst_n),
    .frame_strobe    (frame_strobe),
    .switch_busy     (switch_busy),
    .beam_enable     (beam_enable),
    .swap_armed      (swap_armed),
    .swap_taken      (swap_taken),
    .complete_valid  (complete_valid),
    .complete_source (complete_source),
    .complete_slot   (complete_slot),
    .complete_parity (complete_parity),
    .launch          (launch),
    .output_parity   (output_parity),
    .bank_select     (bank_select),
    .latched_slot    (latched_slot),
    .latched_parity  (latched_parity),
    .latched_valid   (latched_valid),
    .busy            (tracker_busy),
    .strobe_taken    (strobe_taken)
  );

  assign active_bank = bank_select;

  // latched state, one register per column
  // A read section looks up slot 19 of a frame one cycle after the next launch when strobes come 77 cycles apart,
  // and slot 0 of the next frame two cycles after it. The source state of a frame therefore moves into the columns
  // two cycles after its launch, which keeps the frame before whole.
  always_ff @(posedge switch_clk)
    if (!rst_n) begin
      column_launch <= 4'd0;
      column_take <= 4'd0;
      column_bank <= 4'd0;
      column_parity <= 4'd0;
      column_source_valid <= '0;
    end else begin
      column_launch <= {4{launch}};
      column_take <= column_launch;
      column_bank <= {4{bank_select}};
      for (int c = 0; c < 4; c++) begin
        if (column_take[c]) begin
          column_parity[c] <= output_parity;
          column_source_valid[c] <= latched_valid;
        end
      end
    end

  always_ff @(posedge switch_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (column_take[c]) begin
        column_slot[c] <= latched_slot;
        column_source_parity[c] <= latched_parity;
      end
    end
  end

  // map banks, open only for a write and during reset
  for (genvar j = 0; j < 2; j++) begin : g_bank
    logic bank_clk;

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (map_write[j] || !rst_n),
      .test_enable (test_mode),
      .clk_out     (bank_clk)
    );

    map_bank u_map (
      .clk           (bank_clk),
      .rst_n         (rst_n),
      .write         (map_write[j]),
      .write_address (map_write_address),
      .write_data    (map_write_data),
      .entries       (map_entries[j])
    );
  end

  // read sections and reorder buffers
  for (genvar o = 0; o < 8; o++) begin : g_output
    logic        output_clk;
    logic        read_enable_a;
    logic        read_enable_b;
    logic [6:0]  read_address;
    logic [63:0] read_data_a;
    logic [63:0] read_data_b;

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (beam_enable[o] || enable_previous[o] || !rst_n),
      .test_enable (test_mode),
      .clk_out     (output_clk)
    );

    read_section u_read (
      .clk            (output_clk),
      .rst_n          (rst_n),
      .enable         (beam_enable[o]),
      .launch         (column_launch[o % 4]),
      .bank_select    (column_bank[o % 4]),
      .output_parity  (column_parity[o % 4]),
      .source_slot    (column_slot[o % 4]),
      .source_parity  (column_source_parity[o % 4]),
      .source_valid   (column_source_valid[o % 4]),
      .map_bank0      (map_entries[0][20 * o +: 20]),
      .map_bank1      (map_entries[1][20 * o +: 20]),
      .read_enable_a  (read_enable_a),
      .read_enable_b  (read_enable_b),
      .read_address   (read_address),
      .read_data_a    (read_data_a),
      .read_data_b    (read_data_b),
      .band_in_valid  (band_in_valid[o]),
      .band_in_first  (band_in_first[o]),
      .band_in_data   (band_in_data[o])
    );

    // the enable registers hold power-up values until the first edge in reset, so the
    // reset keeps the buffers idle from the start
    reorder_ram u_buffer_a (
      .clk           (switch_clk),
      .read_enable   (read_enable_a && rst_n),
      .read_address  (read_address),
      .read_data     (read_data_a),
      .write_enable  (write_enable[0][o % 4] && rst_n),
      .write_address (write_address[0][o % 4]),
      .write_data    (write_data[0][o % 4])
    );

    reorder_ram u_buffer_b (
      .clk           (switch_clk),
      .read_enable   (read_enable_b && rst_n),
      .read_address  (read_address),
      .read_data     (read_data_b),
      .write_enable  (write_enable[1][o % 4] && rst_n),
      .write_address (write_address[1][o % 4]),
      .write_data    (write_data[1][o % 4])
    );
  end

endmodule
