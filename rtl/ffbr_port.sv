module ffbr_port #(
  parameter int TAPS = 6
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic        tx_valid,
  output logic [31:0] tx_data,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        band_out_valid,
  output logic        band_out_last,
  output logic        band_out_parity,
  output logic [63:0] band_out_data,
  input  logic        band_in_valid,
  input  logic        band_in_first,
  input  logic [31:0] band_in_data,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  logic        clk;
  logic        rst_n;
  logic        rx_gated_clk;
  logic        rx_write_rst_n;
  logic        rx_read_rst_n;
  logic        tx_gated_clk;
  logic        tx_write_rst_n;
  logic        tx_read_rst_n;
  logic        tx_toggle_rst_n;
  logic        band_hold;
  logic        band_take;
  logic        band_clk;
  logic        enable;
  logic        run;
  logic        ifft_rst_n;
  logic [6:0]  frame_cycle;
  logic        rx_ready;
  logic        sample_valid;
  logic [31:0] sample_data;
  logic        rx_underflow;
  logic        rx_overflow;
  logic        tx_underflow;
  logic        tx_overflow;
  logic [3:0]  status_clear;
  logic [15:0] status;
  logic        coef_write_pop;
  logic        coef_wr_req;
  logic [5:0]  coef_wr_addr;
  logic [63:0] coef_wr_data;
  logic        coef_pending;
  logic        analysis_coef_read;
  logic        analysis_coef_reading;
  logic [5:0]  analysis_coef_address;
  logic        synthesis_coef_read;
  logic [5:0]  synthesis_coef_address;
  logic [63:0] coef_data;
  logic        stage_write;
  logic [5:0]  stage_write_address;
  logic [63:0] stage_write_data;
  logic [63:0] stage_read_data;
  logic        fft_in_valid;
  logic [4:0]  fft_in_index;
  logic [31:0] fft_in_data;
  logic        fft_in_done;
  logic        fft_in_parity;
  logic        fft_busy;
  logic        band_valid;
  logic        band_first;
  logic [31:0] band_data;
  logic        ifft_out_valid;
  logic [3:0]  ifft_out_index;
  logic [63:0] ifft_out_data;
  logic        ifft_out_done;
  logic        y_valid;
  logic [31:0] y_data;

  // chains are stitched in layout
  assign scan_out = '0;

  port_ctrl u_port_ctrl (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_rst_n),
    .tx_clk          (tx_clk),
    .tx_rst_n        (tx_rst_n),
    .test_mode       (test_mode),
    .clk             (clk),
    .rst_n           (rst_n),
    .rx_gated_clk    (rx_gated_clk),
    .rx_write_rst_n  (rx_write_rst_n),
    .rx_read_rst_n   (rx_read_rst_n),
    .tx_gated_clk    (tx_gated_clk),
    .tx_write_rst_n  (tx_write_rst_n),
    .tx_read_rst_n   (tx_read_rst_n),
    .tx_toggle_rst_n (tx_toggle_rst_n),
    .enable          (enable),
    .rx_ready        (rx_ready),
    .fft_busy        (fft_busy),
    .coef_write_pop  (coef_write_pop),
    .coef_wr_req     (coef_wr_req),
    .coef_pending    (coef_pending),
    .run             (run),
    .frame_cycle     (frame_cycle),
    .rx_underflow    (rx_underflow),
    .rx_overflow     (rx_overflow),
    .tx_underflow    (tx_underflow),
    .tx_overflow     (tx_overflow),
    .status_clear    (status_clear),
    .status          (status)
  );

  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .status         (status),
    .enable         (enable),
    .status_clear   (status_clear),
    .coef_write_pop (coef_write_pop),
    .coef_wr_req    (coef_wr_req),
    .coef_wr_addr   (coef_wr_addr),
    .coef_wr_data   (coef_wr_data)
  );

  // analysis path
  rx_link u_rx_link (
    .test_mode    (test_mode),
    .rx_clk       (rx_gated_clk),
    .rx_rst_n     (rx_write_rst_n),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .clk          (clk),
    .rst_n        (rst_n),
    .read_rst_n   (rx_read_rst_n),
    .run          (run),
    .frame_cycle  (frame_cycle),
    .ready        (rx_ready),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .underflow    (rx_underflow),
    .overflow     (rx_overflow)
  );

  analysis_bank #(
    .TAPS (TAPS)
  ) u_analysis_bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .run           (run),
    .frame_cycle   (frame_cycle),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .coef_read     (analysis_coef_read),
    .coef_address  (analysis_coef_address),
    .coef_data     (coef_data),
    .fft_in_valid  (fft_in_valid),
    .fft_in_index  (fft_in_index),
    .fft_in_data   (fft_in_data),
    .fft_in_done   (fft_in_done),
    .fft_in_parity (fft_in_parity),
    .coef_reading  (analysis_coef_reading)
  );

  coef_store u_coef_store (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_mode              (test_mode),
    .run                    (run),
    .frame_cycle            (frame_cycle),
    .coef_wr_req            (coef_wr_req),
    .coef_wr_addr           (coef_wr_addr),
    .coef_wr_data           (coef_wr_data),
    .coef_pending           (coef_pending),
    .analysis_coef_read     (analysis_coef_read),
    .analysis_coef_reading  (analysis_coef_reading),
    .analysis_coef_address  (analysis_coef_address),
    .synthesis_coef_read    (synthesis_coef_read),
    .synthesis_coef_address (synthesis_coef_address),
    .stage_write            (stage_write),
    .stage_write_address    (stage_write_address),
    .stage_write_data       (stage_write_data),
    .coef_data              (coef_data),
    .stage_read_data        (stage_read_data)
  );

  fft20 u_fft20 (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .fft_in_valid    (fft_in_valid),
    .fft_in_index    (fft_in_index),
    .fft_in_data     (fft_in_data),
    .fft_in_done     (fft_in_done),
    .fft_in_parity   (fft_in_parity),
    .band_out_valid  (band_out_valid),
    .band_out_last   (band_out_last),
    .band_out_parity (band_out_parity),
    .band_out_data   (band_out_data),
    .busy            (fft_busy)
  );

  // synthesis path
  // subband samples are taken only while the frame counter runs, so the
  // inverse transform is idle whenever the core gate closes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_valid <= 1'b0;
      band_first <= 1'b0;
    end else begin
      band_valid <= band_in_valid && run;
      band_first <= band_in_valid && band_in_first && run;
    end
  end

  // ifft20 holds a sample that waits here while a row's butterflies read its line (band_hold), but a new sample on
  // the pins is always taken: it is the first of a frame that cuts the waiting sample's frame short
  assign band_take = !band_hold || band_in_valid;

  clock_gate u_band_gate (
    .clk_in      (clk),
    .enable      (band_take),
    .test_enable (test_mode),
    .clk_out     (band_clk)
  );

  always_ff @(posedge band_clk) begin
    if (band_take) begin
      band_data <= band_in_data;
    end
  end

  // a frame half collected when the port stops must not survive into the next start
  assign ifft_rst_n = rst_n && run;

  ifft20 u_ifft20 (
    .clk             (clk),
    .rst_n           (ifft_rst_n),
    .test_mode       (test_mode),
    .band_in_valid   (band_valid),
    .band_in_first   (band_first),
    .band_in_data    (band_data),
    .ifft_out_valid  (ifft_out_valid),
    .ifft_out_index  (ifft_out_index),
    .ifft_out_data   (ifft_out_data),
    .ifft_out_done   (ifft_out_done),
    .band_hold       (band_hold)
  );

  synthesis_bank #(
    .TAPS (TAPS)
  ) u_synthesis_bank (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .run                 (run),
    .frame_cycle         (frame_cycle),
    .ifft_out_valid      (ifft_out_valid),
    .ifft_out_index      (ifft_out_index),
    .ifft_out_data       (ifft_out_data),
    .ifft_out_done       (ifft_out_done),
    .coef_read           (synthesis_coef_read),
    .coef_address        (synthesis_coef_address),
    .coef_data           (coef_data),
    .stage_write         (stage_write),
    .stage_write_address (stage_write_address),
    .stage_write_data    (stage_write_data),
    .stage_read_data     (stage_read_data),
    .y_valid             (y_valid),
    .y_data              (y_data)
  );

  tx_link u_tx_link (
    .test_mode    (test_mode),
    .clk          (clk),
    .write_rst_n  (tx_write_rst_n),
    .y_valid      (y_valid),
    .y_data       (y_data),
    .overflow     (tx_overflow),
    .underflow    (tx_underflow),
    .tx_clk       (tx_gated_clk),
    .tx_rst_n     (tx_read_rst_n),
    .toggle_rst_n (tx_toggle_rst_n),
    .tx_valid     (tx_valid),
    .tx_data      (tx_data)
  );

endmodule
