`timescale 1ns/1ps

module unknown_tb;

  localparam int PORTS = 8;
  localparam int COEF_WORDS = 30;
  localparam int FRAME = 80;
  localparam int PORT_ITEMS = 7;
  localparam int RING_VALID = PORTS * PORT_ITEMS;
  localparam int RING_DATA = RING_VALID + 1;
  localparam int POWER_UP = RING_DATA + 1;
  localparam int ITEMS = POWER_UP + 1;
  localparam real CORE_LOW_NS = 0.417;
  localparam real CORE_HIGH_NS = 0.416;
  localparam real CORE_NS = CORE_LOW_NS + CORE_HIGH_NS;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] COEF_DATA0 = 8'h04;
  localparam logic [7:0] COEF_WRITE = 8'h08;
  localparam logic [7:0] BEAM_ENABLE = 8'hF0;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_BROADCAST = 2'b11;

  logic          core_clk;
  logic          core_rst_n;
  logic          frame_strobe;
  logic          rx_clk [PORTS];
  logic          rx_rst_n [PORTS];
  logic          rx_valid [PORTS];
  logic [31:0]   rx_data [PORTS];
  logic          tx_clk [PORTS];
  logic          tx_rst_n [PORTS];
  wire           tx_valid [PORTS];
  wire  [31:0]   tx_data [PORTS];
  logic          ring_clk;
  logic          ring_rst_n;
  logic          ring_in_valid;
  logic [15:0]   ring_in_data;
  wire           ring_out_valid;
  wire  [15:0]   ring_out_data;
  wire  [103:0]  scan_out;

  ffbr_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .frame_strobe   (frame_strobe),
    .rx_clk_0       (rx_clk[0]),
    .rx_rst_n_0     (rx_rst_n[0]),
    .rx_valid_0     (rx_valid[0]),
    .rx_data_0      (rx_data[0]),
    .tx_clk_0       (tx_clk[0]),
    .tx_rst_n_0     (tx_rst_n[0]),
    .tx_valid_0     (tx_valid[0]),
    .tx_data_0      (tx_data[0]),
    .rx_clk_1       (rx_clk[1]),
    .rx_rst_n_1     (rx_rst_n[1]),
    .rx_valid_1     (rx_valid[1]),
    .rx_data_1      (rx_data[1]),
    .tx_clk_1       (tx_clk[1]),
    .tx_rst_n_1     (tx_rst_n[1]),
    .tx_valid_1     (tx_valid[1]),
    .tx_data_1      (tx_data[1]),
    .rx_clk_2       (rx_clk[2]),
    .rx_rst_n_2     (rx_rst_n[2]),
    .rx_valid_2     (rx_valid[2]),
    .rx_data_2      (rx_data[2]),
    .tx_clk_2       (tx_clk[2]),
    .tx_rst_n_2     (tx_rst_n[2]),
    .tx_valid_2     (tx_valid[2]),
    .tx_data_2      (tx_data[2]),
    .rx_clk_3       (rx_clk[3]),
    .rx_rst_n_3     (rx_rst_n[3]),
    .rx_valid_3     (rx_valid[3]),
    .rx_data_3      (rx_data[3]),
    .tx_clk_3       (tx_clk[3]),
    .tx_rst_n_3     (tx_rst_n[3]),
    .tx_valid_3     (tx_valid[3]),
    .tx_data_3      (tx_data[3]),
    .rx_clk_4       (rx_clk[4]),
    .rx_rst_n_4     (rx_rst_n[4]),
    .rx_valid_4     (rx_valid[4]),
    .rx_data_4      (rx_data[4]),
    .tx_clk_4       (tx_clk[4]),
    .tx_rst_n_4     (tx_rst_n[4]),
    .tx_valid_4     (tx_valid[4]),
    .tx_data_4      (tx_data[4]),
    .rx_clk_5       (rx_clk[5]),
    .rx_rst_n_5     (rx_rst_n[5]),
    .rx_valid_5     (rx_valid[5]),
    .rx_data_5      (rx_data[5]),
    .tx_clk_5       (tx_clk[5]),
    .tx_rst_n_5     (tx_rst_n[5]),
    .tx_valid_5     (tx_valid[5]),
    .tx_data_5      (tx_data[5]),
    .rx_clk_6       (rx_clk[6]),
    .rx_rst_n_6     (rx_rst_n[6]),
    .rx_valid_6     (rx_valid[6]),
    .rx_data_6      (rx_data[6]),
    .tx_clk_6       (tx_clk[6]),
    .tx_rst_n_6     (tx_rst_n[6]),
    .tx_valid_6     (tx_valid[6]),
    .tx_data_6      (tx_data[6]),
    .rx_clk_7       (rx_clk[7]),
    .rx_rst_n_7     (rx_rst_n[7]),
    .rx_valid_7     (rx_valid[7]),
    .rx_data_7      (rx_data[7]),
    .tx_clk_7       (tx_clk[7]),
    .tx_rst_n_7     (tx_rst_n[7]),
    .tx_valid_7     (tx_valid[7]),
    .tx_data_7      (tx_data[7]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (104'd0),
    .scan_out       (scan_out)
  );

  // observations
  string  name [ITEMS];
  int     samples [ITEMS];
  int     unknowns [ITEMS];
  logic   core_watch;
  logic   ring_watch;
  logic   tx_watch [PORTS];
  int     words_returned;

  initial begin
    for (int b = 0; b < PORTS; b++) begin
      name[PORT_ITEMS * b + 0] = $sformatf("tx_valid_%0d", b);
      name[PORT_ITEMS * b + 1] = $sformatf("tx_data_%0d while tx_valid_%0d", b, b);
      name[PORT_ITEMS * b + 2] = $sformatf("u_port_%0d band_out_valid", b);
      name[PORT_ITEMS * b + 3] = $sformatf("u_port_%0d band_out_last", b);
      name[PORT_ITEMS * b + 4] = $sformatf("u_port_%0d band_out_parity with band_out_last", b);
      name[PORT_ITEMS * b + 5] = $sformatf("u_port_%0d band_in_valid", b);
      name[PORT_ITEMS * b + 6] = $sformatf("u_port_%0d band_in_first", b);
      tx_watch[b] = 1'b0;
    end
    name[RING_VALID] = "ring_out_valid";
    name[RING_DATA] = "ring_out_data while ring_out_valid";
    name[POWER_UP] = "power-up state";
    for (int i = 0; i < ITEMS; i++) begin
      samples[i] = 0;
      unknowns[i] = 0;
    end
    core_watch = 1'b0;
    ring_watch = 1'b0;
    words_returned = 0;
  end

  task automatic observe(input int item, input logic [63:0] value);
    samples[item]++;
    if ($isunknown(value)) begin
      if (unknowns[item] < 3)
        $display("unknown: %s is %h at %0.3f ns", name[item], value, $realtime);
      unknowns[item]++;
    end
  endtask

  for (genvar b = 0; b < PORTS; b++) begin : gen_watch
    always @(posedge tx_clk[b])
      if (tx_watch[b]) begin
        observe(PORT_ITEMS * b + 0, 64'(tx_valid[b]));
        if (tx_valid[b] === 1'b1)
          observe(PORT_ITEMS * b + 1, 64'(tx_data[b]));
      end

    always @(posedge core_clk)
      if (core_watch) begin
        observe(PORT_ITEMS * b + 2, 64'(dut.band_out_valid[b]));
        observe(PORT_ITEMS * b + 3, 64'(dut.band_out_last[b]));
        if (dut.band_out_last[b] === 1'b1)
          observe(PORT_ITEMS * b + 4, 64'(dut.band_out_parity[b]));
        observe(PORT_ITEMS * b + 5, 64'(dut.band_in_valid[b]));
        observe(PORT_ITEMS * b + 6, 64'(dut.band_in_first[b]));
      end
  end

  always @(posedge ring_clk)
    if (ring_watch) begin
      observe(RING_VALID, 64'(ring_out_valid));
      if (ring_out_valid === 1'b1) begin
        observe(RING_DATA, 64'(ring_out_data));
        words_returned++;
      end
    end

  // clocks
  // rx and tx run at one eighth of the core rate, each port at its own phase
  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_LOW_NS);
      core_clk = 1'b1;
      #(CORE_HIGH_NS);
      core_clk = 1'b0;
    end
  end

  for (genvar b = 0; b < PORTS; b++) begin : gen_clock
    initial begin
      rx_clk[b] = 1'b0;
      #((2 * b % 8 + 0.5) * CORE_NS);
      forever begin
        rx_clk[b] = 1'b1;
        #(4 * CORE_NS);
        rx_clk[b] = 1'b0;
        #(4 * CORE_NS);
      end
    end

    initial begin
      tx_clk[b] = 1'b0;
      #(((3 * b + 1) % 8 + 0.25) * CORE_NS);
      forever begin
        tx_clk[b] = 1'b1;
        #(4 * CORE_NS);
        tx_clk[b] = 1'b0;
        #(4 * CORE_NS);
      end
    end

    // samples
    initial begin
      rx_valid[b] = 1'b0;
      rx_data[b] = '0;
      forever begin
        @(negedge rx_clk[b]);
        rx_valid[b] = 1'b1;
        rx_data[b] = $urandom;
      end
    end
  end

  initial begin
    ring_clk = 1'b0;
    #3.137;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // frame strobe
  initial begin
    frame_strobe = 1'b0;
    forever begin
      repeat (FRAME - 1) @(negedge core_clk);
      frame_strobe = core_watch;
      @(negedge core_clk);
      frame_strobe = 1'b0;
    end
  end

  // ring host
  // a packet is two words on consecutive cycles and one idle cycle, which keeps broadcasts three cycles apart
  task automatic send(input logic [3:0] hop, input logic [1:0] op, input logic [7:0] address, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {hop, op, 2'b00, address};
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic enable_ports();
    send(4'd0, OP_WRITE, BEAM_ENABLE, 16'h00FF);
    send(4'd0, OP_BROADCAST, CTRL, 16'h0001);
  endtask

  // reset pulses
  task automatic pulse_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
  endtask

  task automatic pulse_link_resets(input int b);
    @(negedge tx_clk[b]);
    tx_rst_n[b] = 1'b0;
    repeat (3) @(negedge tx_clk[b]);
    rx_rst_n[b] = 1'b0;
    repeat (3) @(negedge tx_clk[b]);
    tx_rst_n[b] = 1'b1;
    rx_rst_n[b] = 1'b1;
  endtask

  logic [63:0] coef_words [COEF_WORDS];
  int          tx_seen;

  initial begin
    int file;
    string path;

    path = "tests/cases/bench/coef_words.hex";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("CHECK failed: %s missing", path);
      $finish;
    end
    $fclose(file);
    $readmemh(path, coef_words);

    // power-up with every register and memory unknown
    #0.1;
    samples[POWER_UP] = 1;
    unknowns[POWER_UP] = 1;
    if ($isunknown(ring_out_valid) && $isunknown(tx_valid[0])
        && $isunknown(dut.u_port_0.u_coef_store.u_coef_ram.u_ram.memory[0]))
      unknowns[POWER_UP] = 0;
    else
      $display("unknown: the registers and memories did not start unknown");
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int b = 0; b < PORTS; b++) begin
      rx_rst_n[b] = 1'b0;
      tx_rst_n[b] = 1'b0;
    end
    repeat (40) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    for (int b = 0; b < PORTS; b++) begin
      rx_rst_n[b] = 1'b1;
      tx_rst_n[b] = 1'b1;
    end

    // each domain is watched from the edge after its synchronizer releases
    fork
      begin
        repeat (2) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_watch = 1'b1;
      end
      for (int b = 0; b < PORTS; b++)
        fork
          automatic int port = b;
          begin
            repeat (2) @(posedge tx_clk[port]);
            @(negedge tx_clk[port]);
            tx_watch[port] = 1'b1;
          end
        join_none
    join
    core_watch = 1'b1;
    repeat (6) @(negedge ring_clk);

    // coefficients, then the enables
    for (int w = 0; w < COEF_WORDS; w++) begin
      for (int f = 0; f < 4; f++)
        send(4'd0, OP_BROADCAST, COEF_DATA0 + 8'(f), coef_words[w][16 * f +: 16]);
      send(4'd0, OP_BROADCAST, COEF_WRITE, 16'(w));
    end
    enable_ports();
    repeat (4000) @(negedge core_clk);
    tx_seen = 0;
    for (int b = 0; b < PORTS; b++)
      tx_seen += samples[PORT_ITEMS * b + 1];
    $display("after the enable: %0d ring words returned, %0d tx samples", words_returned, tx_seen);

    // every reset again, while the ports run
    for (int b = 0; b < PORTS; b++)
      pulse_link_resets(b);
    repeat (400) @(negedge core_clk);
    pulse_ring_reset();
    repeat (40) @(negedge ring_clk);
    pulse_core_reset();
    repeat (8) @(negedge ring_clk);
    enable_ports();
    repeat (4000) @(negedge core_clk);

    // results
    tx_seen = -tx_seen;
    for (int b = 0; b < PORTS; b++)
      tx_seen += samples[PORT_ITEMS * b + 1];
    $display("after the resets and the second enable: %0d tx samples", tx_seen);
    for (int i = 0; i < ITEMS; i++)
      if (i == POWER_UP && unknowns[i] != 0)
        $display("CHECK failed: %s known before reset", name[i]);
      else if (i == POWER_UP)
        $display("CHECK passed: %s unknown before reset", name[i]);
      else if (samples[i] == 0)
        $display("CHECK failed: %s never sampled", name[i]);
      else if (unknowns[i] != 0)
        $display("CHECK failed: %s unknown in %0d of %0d samples", name[i], unknowns[i], samples[i]);
      else
        $display("CHECK passed: %s known in %0d samples", name[i], samples[i]);
    $finish;
  end

  initial begin
    #60000;
    $display("CHECK failed: watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
