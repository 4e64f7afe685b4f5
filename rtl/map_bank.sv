module map_bank (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              write,
  input  logic [7:0]        write_address,
  input  logic [7:0]        write_data,
  output logic [159:0][7:0] entries
);

  logic [159:0] load;

  // reset loads the identity map (output o, slot k from beam o, channel k) through the write path
  always_comb
    for (int i = 0; i < 160; i++)
      load[i] = !rst_n || (write && write_address == 8'(i));

  always_ff @(posedge clk)
    for (int i = 0; i < 160; i++)
      if (load[i])
        entries[i] <= rst_n ? write_data : {3'(i / 20), 5'(i % 20)};

endmodule
