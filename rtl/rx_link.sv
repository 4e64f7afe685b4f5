module rx_link (
  input  logic        test_mode,
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_rst_n,
  input  logic        run,
  input  logic [6:0]  frame_cycle,
  output logic        ready,
  output logic        sample_valid,
  output logic [31:0] sample_data,
  output logic        underflow,
  output logic        overflow
);

  localparam int START_LEVEL = 4;

  logic        input_valid;
  logic [31:0] input_data;
  logic        write_full;
  logic        overflow_toggle;
  logic        overflow_toggle_core;
  logic        overflow_seen;
  logic [31:0] read_data;
  logic        read_empty;
  logic [3:0]  read_level;
  logic        read_tick;
  logic        read_enable;
  logic        tick_delayed;
  logic        take_delayed;

  // input register
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= rx_valid;
  end

  always_ff @(posedge rx_clk) begin
    input_data <= rx_data;
  end

  async_fifo #(
    .ADDRESS_BITS (3),
    .WIDTH        (32)
  ) u_fifo (
    .test_mode   (test_mode),
    .write_clk   (rx_clk),
    .write_rst_n (rx_rst_n),
    .write_valid (input_valid),
    .write_data  (input_data),
    .write_full  (write_full),
    .read_clk    (clk),
    .read_rst_n  (read_rst_n),
    .read_enable (read_enable),
    .read_data   (read_data),
    .read_empty  (read_empty),
    .read_level  (read_level)
  );

  // dropped samples
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n)
      overflow_toggle <= 1'b0;
    else if (input_valid && write_full)
      overflow_toggle <= !overflow_toggle;
  end

  // the toggle clears one rx cycle after the write side enters reset, when the
  // read side is already in reset, so the clearing is never counted
  sync_2ff u_overflow_sync (
    .clk   (clk),
    .rst_n (read_rst_n),
    .d     (overflow_toggle),
    .q     (overflow_toggle_core)
  );

  always_ff @(posedge clk) begin
    if (!read_rst_n) begin
      overflow_seen <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow_seen <= overflow_toggle_core;
      overflow <= overflow_toggle_core != overflow_seen;
    end
  end

  // start level
  always_ff @(posedge clk) begin
    if (!read_rst_n)
      ready <= 1'b0;
    else if (read_level >= 4'(START_LEVEL))
      ready <= 1'b1;
  end

  // sample read every eighth cycle
  assign read_tick = run && (frame_cycle[2:0] == 3'd0);
  assign read_enable = read_tick && ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_delayed <= 1'b0;
      take_delayed <= 1'b0;
      underflow <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      tick_delayed <= read_tick;
      take_delayed <= read_enable && !read_empty;
      underflow <= read_enable && read_empty;
      sample_valid <= tick_delayed;
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= take_delayed ? read_data : '0;
  end

endmodule
