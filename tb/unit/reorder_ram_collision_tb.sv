module reorder_ram_collision_tb;

  logic        clk = 1'b0;
  logic        read_enable = 1'b0;
  logic [6:0]  read_address = 7'd0;
  logic [63:0] read_data;
  logic        write_enable = 1'b0;
  logic [6:0]  write_address = 7'd0;
  logic [63:0] write_data = 64'd0;

  always #5 clk = !clk;

  reorder_ram u_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // a write, its read one cycle later, then both at one address, which the model must flag
  initial begin
    @(negedge clk);
    write_enable = 1'b1;
    write_address = 7'd42;
    write_data = 64'h0123_4567_89ab_cdef;
    @(negedge clk);
    write_enable = 1'b0;
    read_enable = 1'b1;
    read_address = 7'd42;
    @(negedge clk);
    read_enable = 1'b0;
    if (read_data != 64'h0123_4567_89ab_cdef)
      $display("reorder_ram_collision_tb: read returned %h", read_data);
    else
      $display("reorder_ram_collision_tb: write then read passed");
    read_enable = 1'b1;
    write_enable = 1'b1;
    read_address = 7'd42;
    write_address = 7'd42;
    @(negedge clk);
    read_enable = 1'b0;
    write_enable = 1'b0;
    @(negedge clk);
    $display("reorder_ram_collision_tb: end of stimulus");
    $finish;
  end

endmodule
