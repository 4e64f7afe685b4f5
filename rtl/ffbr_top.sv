module ffbr_top (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          frame_strobe,
  input  logic          rx_clk_0,
  input  logic          rx_rst_n_0,
  input  logic          rx_valid_0,
  input  logic [31:0]   rx_data_0,
  input  logic          tx_clk_0,
  input  logic          tx_rst_n_0,
  output logic          tx_valid_0,
  output logic [31:0]   tx_data_0,
  input  logic          rx_clk_1,
  input  logic          rx_rst_n_1,
  input  logic          rx_valid_1,
  input  logic [31:0]   rx_data_1,
  input  logic          tx_clk_1,
  input  logic          tx_rst_n_1,
  output logic          tx_valid_1,
  output logic [31:0]   tx_data_1,
  input  logic          rx_clk_2,
  input  logic          rx_rst_n_2,
  input  logic          rx_valid_2,
  input  logic [31:0]   rx_data_2,
  input  logic          tx_clk_2,
  input  logic          tx_rst_n_2,
  output logic          tx_valid_2,
  output logic [31:0]   tx_data_2,
  input  logic          rx_clk_3,
  input  logic          rx_rst_n_3,
  input  logic          rx_valid_3,
  input  logic [31:0]   rx_data_3,
  input  logic          tx_clk_3,
  input  logic          tx_rst_n_3,
  output logic          tx_valid_3,
  output logic [31:0]   tx_data_3,
  input  logic          rx_clk_4,
  input  logic          rx_rst_n_4,
  input  logic          rx_valid_4,
  input  logic [31:0]   rx_data_4,
  input  logic          tx_clk_4,
  input  logic          tx_rst_n_4,
  output logic          tx_valid_4,
  output logic [31:0]   tx_data_4,
  input  logic          rx_clk_5,
  input  logic          rx_rst_n_5,
  input  logic          rx_valid_5,
  input  logic [31:0]   rx_data_5,
  input  logic          tx_clk_5,
  input  logic          tx_rst_n_5,
  output logic          tx_valid_5,
  output logic [31:0]   tx_data_5,
  input  logic          rx_clk_6,
  input  logic          rx_rst_n_6,
  input  logic          rx_valid_6,
  input  logic [31:0]   rx_data_6,
  input  logic          tx_clk_6,
  input  logic          tx_rst_n_6,
  output logic          tx_valid_6,
  output logic [31:0]   tx_data_6,
  input  logic          rx_clk_7,
  input  logic          rx_rst_n_7,
  input  logic          rx_valid_7,
  input  logic [31:0]   rx_data_7,
  input  logic          tx_clk_7,
  input  logic          tx_rst_n_7,
  output logic          tx_valid_7,
  output logic [31:0]   tx_data_7,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_in_valid,
  input  logic [15:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [15:0]   ring_out_data,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [103:0]  scan_in,
  output logic [103:0]  scan_out
);

  logic              core_rst_sync_n;
  logic              ring_rst_sync_n;

  logic [7:0]        beam_enable;
  logic              swap_armed;
  logic              swap_taken;
  logic              active_bank;
  logic              strobe_taken;
  logic              switch_open;
  logic [1:0]        map_write;
  logic [7:0]        map_write_address;
  logic [7:0]        map_write_data;

  logic [7:0]        band_out_valid;
  logic [7:0]        band_out_last;
  logic [7:0]        band_out_parity;
  logic [7:0][63:0]  band_out_data;
  logic [7:0]        band_in_valid;
  logic [7:0]        band_in_first;
  logic [7:0][31:0]  band_in_data;

  logic              node_valid;
  logic [15:0]       node_data;
  logic [7:0]        port_ring_valid;
  logic [7:0][15:0]  port_ring_data;

  // top reset synchronizers
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  // ring node and top registers
  top_ctrl u_top_ctrl (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_sync_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .node_out_valid    (node_valid),
    .node_out_data     (node_data),
    .return_valid      (port_ring_valid[4]),
    .return_data       (port_ring_data[4]),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .beam_enable       (beam_enable),
    .swap_armed        (swap_armed),
    .swap_taken        (swap_taken),
    .active_bank       (active_bank),
    .strobe_taken      (strobe_taken),
    .switch_open       (switch_open),
    .map_write         (map_write),
    .map_write_address (map_write_address),
    .map_write_data    (map_write_data)
  );

  // subband switch
  band_switch u_band_switch (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .test_mode         (test_mode),
    .frame_strobe      (frame_strobe),
    .beam_enable       (beam_enable),
    .swap_armed        (swap_armed),
    .swap_taken        (swap_taken),
    .active_bank       (active_bank),
    .strobe_taken      (strobe_taken),
    .switch_open       (switch_open),
    .map_write         (map_write),
    .map_write_address (map_write_address),
    .map_write_data    (map_write_data),
    .band_out_valid    (band_out_valid),
    .band_out_last     (band_out_last),
    .band_out_parity   (band_out_parity),
    .band_out_data     (band_out_data),
    .band_in_valid     (band_in_valid),
    .band_in_first     (band_in_first),
    .band_in_data      (band_in_data)
  );

  // port partitions, ring order 0 1 2 3 7 6 5 4
  ffbr_port u_port_0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_clk          (rx_clk_0),
    .rx_rst_n        (rx_rst_n_0),
    .rx_valid        (rx_valid_0),
    .rx_data         (rx_data_0),
    .tx_clk          (tx_clk_0),
    .tx_rst_n        (tx_rst_n_0),
    .tx_valid        (tx_valid_0),
    .tx_data         (tx_data_0),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (node_valid),
    .ring_in_data    (node_data),
    .ring_out_valid  (port_ring_valid[0]),
    .ring_out_data   (port_ring_data[0]),
    .band_out_valid  (band_out_valid[0]),
    .band_out_last   (band_out_last[0]),
    .band_out_parity (band_out_parity[0]),
    .band_out_data   (band_out_data[0]),
    .band_in_valid   (band_in_valid[0]),
    .band_in_first   (band_in_first[0]),
    .band_in_data    (band_in_data[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:0]),
    .scan_out        (scan_out[11:0])
  );

  ffbr_port u_port_1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_clk          (rx_clk_1),
    .rx_rst_n        (rx_rst_n_1),
    .rx_valid        (rx_valid_1),
    .rx_data         (rx_data_1),
    .tx_clk          (tx_clk_1),
    .tx_rst_n        (tx_rst_n_1),
    .tx_valid        (tx_valid_1),
    .tx_data         (tx_data_1),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (port_ring_valid[0]),
    .ring_in_data    (port_ring_data[0]),
    .ring_out_valid  (port_ring_valid[1]),
    .ring_out_data   (port_ring_data[1]),
    .band_out_valid  (band_out_valid[1]),
    .band_out_last   (band_out_last[1]),
    .band_out_parity (band_out_parity[1]),
    .band_out_data   (band_out_data[1]),
    .band_in_valid   (band_in_valid[1]),
    .band_in_first   (band_in_first[1]),
    .band_in_data    (band_in_data[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:12]),
    .scan_out        (scan_out[23:12])
  );

  ffbr_port u_port_2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_clk          (rx_clk_2),
    .rx_rst_n        (rx_rst_n_2),
    .rx_valid        (rx_valid_2),
    .rx_data         (rx_data_2),
    .tx_clk          (tx_clk_2),
    .tx_rst_n        (tx_rst_n_2),
    .tx_valid        (tx_valid_2),
    .tx_data         (tx_data_2),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (port_ring_valid[1]),
    .ring_in_data    (port_ring_data[1]),
    .ring_out_valid  (port_ring_valid[2]),
    .ring_out_data   (port_ring_data[2]),
    .band_out_valid  (band_out_valid[2]),
    .band_out_last   (band_out_last[2]),
    .band_out_parity (band_out_parity[2]),
    .band_out_data   (band_out_data[2]),
    .band_in_valid   (band_in_valid[2]),
    .band_in_first   (band_in_first[2]),
    .band_in_data    (band_in_data[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[35:24]),
    .scan_out        (scan_out[35:24])
  );

  ffbr_port u_port_3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_clk          (rx_clk_3),
    .rx_rst_n        (rx_rst_n_3),
    .rx_valid        (rx_valid_3),
    .rx_data         (rx_data_3),
    .tx_clk          (tx_clk_3),
    .tx_rst_n        (tx_rst_n_3),
    .tx_valid        (tx_valid_3),
    .tx_data         (tx_data_3),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (port_ring_valid[2]),
    .ring_in_data    (port_ring_data[2]),
    .ring_out_valid  (port_ring_valid[3]),
    .ring_out_data   (port_ring_data[3]),
    .band_out_valid  (band_out_valid[3]),
    .band_out_last   (band_out_last[3]),
    .band_out_parity (band_out_parity[3]),
    .band_out_data   (band_out_data[3]),
    .band_in_valid   (band_in_valid[3]),
    .band_in_first   (band_in_first[3]),
    .band_in_data    (band_in_data[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[47:36]),
    .scan_out        (scan_out[47:36])
  );

  ffbr_port u_port_4 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_clk          (rx_clk_4),
    .rx_rst_n        (rx_rst_n_4),
    .rx_valid        (rx_valid_4),
    .rx_data         (rx_data_4),
    .tx_clk          (tx_clk_4),
    .tx_rst_n        (tx_rst_n_4),
    .tx_valid        (tx_valid_4),
    .tx_data         (tx_data_4),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (port_ring_valid[5]),
    .ring_in_data    (port_ring_data[5]),
    .ring_out_valid  (port_ring_valid[4]),
    .ring_out_data   (port_ring_data[4]),
    .band_out_valid  (band_out_valid[4]),
    .band_out_last   (band_out_last[4]),
    .band_out_parity (band_out_parity[4]),
    .band_out_data   (band_out_data[4]),
    .band_in_valid   (band_in_valid[4]),
    .band_in_first   (band_in_first[4]),
    .band_in_data    (band_in_data[4]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[59:48]),
    .scan_out        (scan_out[59:48])
  );

  ffbr_port u_port_5 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_clk          (rx_clk_5),
    .rx_rst_n        (rx_rst_n_5),
    .rx_valid        (rx_valid_5),
    .rx_data         (rx_data_5),
    .tx_clk          (tx_clk_5),
    .tx_rst_n        (tx_rst_n_5),
    .tx_valid        (tx_valid_5),
    .tx_data         (tx_data_5),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (port_ring_valid[6]),
    .ring_in_data    (port_ring_data[6]),
    .ring_out_valid  (port_ring_valid[5]),
    .ring_out_data   (port_ring_data[5]),
    .band_out_valid  (band_out_valid[5]),
    .band_out_last   (band_out_last[5]),
    .band_out_parity (band_out_parity[5]),
    .band_out_data   (band_out_data[5]),
    .band_in_valid   (band_in_valid[5]),
    .band_in_first   (band_in_first[5]),
    .band_in_data    (band_in_data[5]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[71:60]),
    .scan_out        (scan_out[71:60])
  );

  ffbr_port u_port_6 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_clk          (rx_clk_6),
    .rx_rst_n        (rx_rst_n_6),
    .rx_valid        (rx_valid_6),
    .rx_data         (rx_data_6),
    .tx_clk          (tx_clk_6),
    .tx_rst_n        (tx_rst_n_6),
    .tx_valid        (tx_valid_6),
    .tx_data         (tx_data_6),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (port_ring_valid[7]),
    .ring_in_data    (port_ring_data[7]),
    .ring_out_valid  (port_ring_valid[6]),
    .ring_out_data   (port_ring_data[6]),
    .band_out_valid  (band_out_valid[6]),
    .band_out_last   (band_out_last[6]),
    .band_out_parity (band_out_parity[6]),
    .band_out_data   (band_out_data[6]),
    .band_in_valid   (band_in_valid[6]),
    .band_in_first   (band_in_first[6]),
    .band_in_data    (band_in_data[6]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[83:72]),
    .scan_out        (scan_out[83:72])
  );

  ffbr_port u_port_7 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_clk          (rx_clk_7),
    .rx_rst_n        (rx_rst_n_7),
    .rx_valid        (rx_valid_7),
    .rx_data         (rx_data_7),
    .tx_clk          (tx_clk_7),
    .tx_rst_n        (tx_rst_n_7),
    .tx_valid        (tx_valid_7),
    .tx_data         (tx_data_7),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (port_ring_valid[3]),
    .ring_in_data    (port_ring_data[3]),
    .ring_out_valid  (port_ring_valid[7]),
    .ring_out_data   (port_ring_data[7]),
    .band_out_valid  (band_out_valid[7]),
    .band_out_last   (band_out_last[7]),
    .band_out_parity (band_out_parity[7]),
    .band_out_data   (band_out_data[7]),
    .band_in_valid   (band_in_valid[7]),
    .band_in_first   (band_in_first[7]),
    .band_in_data    (band_in_data[7]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[95:84]),
    .scan_out        (scan_out[95:84])
  );

  // the top's chains are stitched in layout
  assign scan_out[103:96] = 8'd0;

endmodule
