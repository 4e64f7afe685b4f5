module async_fifo #(
  parameter int ADDRESS_BITS = 3,
  parameter int WIDTH = 32
) (
  input  logic                  test_mode,
  input  logic                  write_clk,
  input  logic                  write_rst_n,
  input  logic                  write_valid,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  write_full,
  input  logic                  read_clk,
  input  logic                  read_rst_n,
  input  logic                  read_enable,
  output logic [WIDTH-1:0]      read_data,
  output logic                  read_empty,
  output logic [ADDRESS_BITS:0] read_level
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  typedef logic [ADDRESS_BITS:0] pointer_t;

  logic [DEPTH-1:0][WIDTH-1:0] words;
  pointer_t                    write_pointer;
  pointer_t                    write_gray;
  pointer_t                    read_gray_write;
  pointer_t                    read_pointer_write;
  pointer_t                    read_pointer;
  pointer_t                    read_gray;
  pointer_t                    write_gray_read;
  pointer_t                    write_pointer_read;
  logic                        write_take;
  logic                        read_take;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t to_binary(input pointer_t gray);
    pointer_t value;
    value[ADDRESS_BITS] = gray[ADDRESS_BITS];
    for (int i = ADDRESS_BITS - 1; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // write side
  sync_2ff #(
    .WIDTH (ADDRESS_BITS + 1)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_write)
  );

  assign write_full = (write_pointer[ADDRESS_BITS] != read_pointer_write[ADDRESS_BITS])
                   && (write_pointer[ADDRESS_BITS-1:0] == read_pointer_write[ADDRESS_BITS-1:0]);
  assign write_take = write_valid && !write_full;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      read_pointer_write <= '0;
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      read_pointer_write <= to_binary(read_gray_write);
      if (write_take) begin
        write_pointer <= write_pointer + 1'b1;
        write_gray <= to_gray(write_pointer + 1'b1);
      end
    end
  end

  // the gate leaves out write_full, which is too deep for the enable, so a word is also clocked on a refused write
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic             word_select;
    logic             word_clk;
    logic [WIDTH-1:0] word;

    assign word_select = write_valid && write_pointer[ADDRESS_BITS-1:0] == ADDRESS_BITS'(i);

    clock_gate u_word_gate (
      .clk_in      (write_clk),
      .enable      (word_select),
      .test_enable (test_mode),
      .clk_out     (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (write_take && write_rst_n && word_select)
        word <= write_data;
    end

    assign words[i] = word;
  end

  // read side
  sync_2ff #(
    .WIDTH (ADDRESS_BITS + 1)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_read)
  );

  assign read_level = write_pointer_read - read_pointer;
  assign read_empty = write_pointer_read == read_pointer;
  assign read_take = read_enable && !read_empty;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      write_pointer_read <= '0;
      read_pointer <= '0;
      read_gray <= '0;
      read_data <= '0;
    end else begin
      write_pointer_read <= to_binary(write_gray_read);
      if (read_take) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray <= to_gray(read_pointer + 1'b1);
        read_data <= words[read_pointer[ADDRESS_BITS-1:0]];
      end
    end
  end

endmodule
