module write_bus (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load,
  input  logic [3:0]       source_valid,
  input  logic [3:0][6:0]  source_address,
  input  logic [3:0][63:0] source_data,
  input  logic [3:0]       source_complete,
  input  logic [3:0]       source_parity,
  output logic [3:0]       write_enable,
  output logic [3:0][6:0]  write_address,
  output logic [3:0][63:0] write_data,
  output logic             complete_valid,
  output logic [1:0]       complete_source,
  output logic [1:0]       complete_slot,
  output logic             complete_parity,
  output logic             busy
);

  logic [3:0]       gather_valid;
  logic [3:0][6:0]  gather_address;
  logic [3:0][63:0] gather_data;
  logic [3:0]       gather_complete;
  logic [3:0]       gather_parity;

  logic [3:0]       broadcast_valid;
  logic [3:0][6:0]  broadcast_address;
  logic [3:0][63:0] broadcast_data;
  logic [3:0]       broadcast_complete;
  logic [3:0]       broadcast_parity;

  logic [3:0]       frame_index;

  // gather westward
  // every port loads its own column in one cycle, so the four words leave the west end in port order
  // source_data comes straight from band_out_data, which holds each word until the port's slot
  always_ff @(posedge clk)
    if (!rst_n) begin
      gather_valid <= 4'd0;
    end else if (load) begin
      gather_valid <= source_valid;
    end else begin
      gather_valid <= {1'b0, gather_valid[3:1]};
    end

  always_ff @(posedge clk)
    for (int c = 0; c < 4; c++) begin
      if (load) begin
        gather_address[c] <= source_address[c];
        gather_data[c] <= source_data[c];
        gather_complete[c] <= source_complete[c];
        gather_parity[c] <= source_parity[c];
      end else if (c < 3) begin
        gather_address[c] <= gather_address[c + 1];
        gather_data[c] <= gather_data[c + 1];
        gather_complete[c] <= gather_complete[c + 1];
        gather_parity[c] <= gather_parity[c + 1];
      end
    end

  // broadcast eastward
  always_ff @(posedge clk)
    if (!rst_n) begin
      broadcast_valid <= 4'd0;
    end else begin
      broadcast_valid <= {broadcast_valid[2:0], gather_valid[0]};
    end

  always_ff @(posedge clk) begin
    broadcast_address <= {broadcast_address[2:0], gather_address[0]};
    broadcast_data <= {broadcast_data[2:0], gather_data[0]};
    broadcast_complete <= {broadcast_complete[2:0], gather_complete[0]};
    broadcast_parity <= {broadcast_parity[2:0], gather_parity[0]};
  end

  assign write_enable = broadcast_valid;
  assign write_address = broadcast_address;
  assign write_data = broadcast_data;

  // completion at the farthest column
  assign frame_index = 4'(broadcast_address[3] / 7'd10);
  assign complete_valid = broadcast_valid[3] && broadcast_complete[3];
  assign complete_source = 2'(frame_index / 4'd3);
  assign complete_slot = 2'(frame_index % 4'd3);
  assign complete_parity = broadcast_parity[3];

  assign busy = |gather_valid || |broadcast_valid;

endmodule
