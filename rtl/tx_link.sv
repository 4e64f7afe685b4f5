module tx_link (
  input  logic        test_mode,
  input  logic        clk,
  input  logic        write_rst_n,
  input  logic        y_valid,
  input  logic [31:0] y_data,
  output logic        overflow,
  output logic        underflow,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        toggle_rst_n,
  output logic        tx_valid,
  output logic [31:0] tx_data
);

  localparam int START_LEVEL = 4;

  logic       write_full;
  logic       read_empty;
  logic [4:0] read_level;
  logic       started;
  logic       underflow_toggle;
  logic       underflow_toggle_core;
  logic       underflow_seen;

  // the read data register is the output register
  async_fifo #(
    .ADDRESS_BITS (4),
    .WIDTH        (32)
  ) u_fifo (
    .test_mode   (test_mode),
    .write_clk   (clk),
    .write_rst_n (write_rst_n),
    .write_valid (y_valid),
    .write_data  (y_data),
    .write_full  (write_full),
    .read_clk    (tx_clk),
    .read_rst_n  (tx_rst_n),
    .read_enable (started),
    .read_data   (tx_data),
    .read_empty  (read_empty),
    .read_level  (read_level)
  );

  // dropped samples
  always_ff @(posedge clk) begin
    if (!write_rst_n)
      overflow <= 1'b0;
    else
      overflow <= y_valid && write_full;
  end

  // start level and output valid
  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      started <= 1'b0;
      tx_valid <= 1'b0;
    end else begin
      if (read_level >= 5'(START_LEVEL))
        started <= 1'b1;
      tx_valid <= started && !read_empty;
    end
  end

  // The toggle is reset by the registered run of the tx side, not by tx_rst_n, which a tx reset pulls low one
  // tx edge earlier. It clears one tx cycle after the run falls, when the write side has already entered
  // reset, so its clearing is never counted, at a stop, a core reset and a tx reset alike.
  always_ff @(posedge tx_clk) begin
    if (!toggle_rst_n) begin
      underflow_toggle <= 1'b0;
    end else if (started && read_empty) begin
      underflow_toggle <= !underflow_toggle;
    end
  end

  sync_2ff u_underflow_sync (
    .clk   (clk),
    .rst_n (write_rst_n),
    .d     (underflow_toggle),
    .q     (underflow_toggle_core)
  );

  always_ff @(posedge clk) begin
    if (!write_rst_n) begin
      underflow_seen <= 1'b0;
      underflow <= 1'b0;
    end else begin
      underflow_seen <= underflow_toggle_core;
      underflow <= underflow_toggle_core != underflow_seen;
    end
  end

endmodule
