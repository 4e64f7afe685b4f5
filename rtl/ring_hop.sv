module ring_hop #(
  parameter bit SERVES_BROADCAST = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [15:0] access_wdata,
  input  logic [15:0] access_rdata
);

  localparam logic [1:0] OP_NONE = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [1:0] OP_BROADCAST = 2'b11;

  logic        data_phase;
  logic        serve;
  logic [3:0]  hop;
  logic [1:0]  op;
  logic        addressed;
  logic        targeted;
  logic        take;
  logic [15:0] header_out;
  logic [15:0] data_out;

  // header decode
  assign hop = in_data[15:12];
  assign op = in_data[11:10];
  assign addressed = (op == OP_WRITE) || (op == OP_READ);
  assign targeted = addressed && (hop == 4'd0);
  assign take = targeted || (SERVES_BROADCAST && (op == OP_BROADCAST));

  always_comb begin
    header_out = in_data;
    if (targeted)
      header_out[11:10] = OP_NONE;
    else if (addressed)
      header_out[15:12] = hop - 4'd1;
  end

  // served data word
  assign access_valid = in_valid && data_phase && serve;
  assign access_wdata = in_data;
  assign data_out = (serve && !access_write) ? access_rdata : in_data;

  // word phase and pending access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_phase <= 1'b0;
      serve <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
    end else if (in_valid) begin
      data_phase <= !data_phase;
      serve <= !data_phase && take;
      if (!data_phase) begin
        access_write <= op != OP_READ;
        access_address <= in_data[7:0];
      end
    end
  end

  // output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= in_valid;
      if (in_valid)
        out_data <= data_phase ? data_out : header_out;
    end
  end

endmodule
