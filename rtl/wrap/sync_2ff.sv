module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_1 <= '0;
      q <= '0;
    end else begin
      stage_1 <= d;
      q <= stage_1;
    end
  end

endmodule
