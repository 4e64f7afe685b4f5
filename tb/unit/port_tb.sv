module port_tb;

  logic        core_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        tx_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic        tx_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        rx_valid = 1'b0;
  logic [31:0] rx_data = '0;
  logic        tx_valid;
  logic [31:0] tx_data;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        band_out_valid;
  logic        band_out_last;
  logic        band_out_parity;
  logic [63:0] band_out_data;
  logic        band_in_valid = 1'b0;
  logic        band_in_first = 1'b0;
  logic [31:0] band_in_data = '0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;
  int          errors = 0;
  bit          break_check;

  initial begin
    #0.2;
    forever #0.41665 core_clk = !core_clk;
  end

  initial begin
    #1.3;
    forever #3.33335 rx_clk = !rx_clk;
  end

  initial begin
    #4.1;
    forever #3.33335 tx_clk = !tx_clk;
  end

  initial begin
    #2.7;
    forever #5 ring_clk = !ring_clk;
  end

  ffbr_port dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_rst_n),
    .rx_valid        (rx_valid),
    .rx_data         (rx_data),
    .tx_clk          (tx_clk),
    .tx_rst_n        (tx_rst_n),
    .tx_valid        (tx_valid),
    .tx_data         (tx_data),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .band_out_valid  (band_out_valid),
    .band_out_last   (band_out_last),
    .band_out_parity (band_out_parity),
    .band_out_data   (band_out_data),
    .band_in_valid   (band_in_valid),
    .band_in_first   (band_in_first),
    .band_in_data    (band_in_data),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 20)
        $display("port_tb: error at %0t: %s", $time, message);
    end
  endtask

  // converter link source
  always @(posedge rx_clk) begin
    #0.1;
    rx_valid = 1'b1;
    rx_data = $urandom;
  end

  // switch stand-in: twenty samples four cycles apart every frame
  int band_cycle = 0;

  always @(posedge core_clk) begin
    #0.05;
    band_cycle = band_cycle == 79 ? 0 : band_cycle + 1;
    band_in_valid = band_cycle[1:0] == 2'd0;
    band_in_first = band_cycle == 0;
    band_in_data = $urandom;
  end

  // outputs after reset and subband word spacing
  int band_words = 0;
  int band_frames = 0;
  int band_gap = 0;
  int tx_samples = 0;

  always @(posedge core_clk) begin
    band_gap++;
    if (core_rst_n === 1'b1) begin
      check(!$isunknown({band_out_valid, band_out_last}), "band_out control unknown");
      check(scan_out === '0, "scan_out not tied low");
    end
    if (band_out_valid === 1'b1) begin
      if (band_words % 10 != 0)
        check(band_gap == 4, $sformatf("band_out words %0d cycles apart", band_gap));
      band_words++;
      check(band_out_last === (band_words % 10 == 0), "band_out_last not on the tenth word");
      if (band_out_last === 1'b1)
        band_frames++;
      band_gap = 0;
    end
  end

  always @(posedge tx_clk) begin
    if (tx_rst_n === 1'b1)
      check(!$isunknown(tx_valid), "tx_valid unknown");
    if (tx_valid === 1'b1)
      tx_samples++;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b1)
      check(!$isunknown(ring_out_valid), "ring_out_valid unknown");
  end

  // ring access as the first node on the ring
  logic [15:0] returned [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1)
      returned.push_back(ring_out_data);
  end

  task automatic packet(input logic [1:0] op, input logic [7:0] address, input logic [15:0] data);
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_data = {4'd0, op, 2'b00, address};
    @(posedge ring_clk);
    #1;
    ring_in_data = data;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic read(input logic [7:0] address, output logic [15:0] data);
    repeat (4) @(posedge ring_clk);
    returned.delete();
    packet(2'b10, address, 16'h0000);
    repeat (3) @(posedge ring_clk);
    data = returned.size() == 2 ? returned[1] : 16'hxxxx;
  endtask

  task automatic frames(input int count);
    repeat (count * 80) @(posedge core_clk);
  endtask

  // root gate activity
  int core_edges = 0;

  always @(posedge dut.clk)
    core_edges++;

  initial begin
    logic [15:0] data;
    int          start;
    break_check = $test$plusargs("break");
    #300;
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    frames(2);

    read(8'h0F, data);
    check(data === (break_check ? 16'h4643 : 16'h4642), $sformatf("ID read %h", data));
    start = core_edges;
    frames(4);
    check(core_edges == start, "core gate open while disabled");

    // enable and run
    packet(2'b01, 8'h00, 16'h0001);
    frames(30);
    read(8'h01, data);
    check(data === 16'h0100, $sformatf("STATUS %h while running", data));
    check(band_frames >= 20, $sformatf("%0d band frames", band_frames));
    check(tx_samples > 100, $sformatf("%0d tx samples", tx_samples));

    // disable: everything stops and the gate closes
    packet(2'b01, 8'h00, 16'h0000);
    frames(4);
    read(8'h01, data);
    check(data === 16'h0000, $sformatf("STATUS %h after a disable", data));
    start = core_edges;
    tx_samples = 0;
    band_words = 0;
    frames(4);
    check(core_edges == start, "core gate open after a disable");
    check(tx_samples == 0 && band_words == 0, "outputs active after a disable");

    // a coefficient write while stopped is taken at once
    packet(2'b01, 8'h04, 16'h1234);
    packet(2'b01, 8'h05, 16'h5678);
    packet(2'b01, 8'h06, 16'h9abc);
    packet(2'b01, 8'h07, 16'hdef0);
    packet(2'b01, 8'h08, 16'h003f);
    frames(2);
    read(8'h01, data);
    check(data === 16'h0000, $sformatf("STATUS %h after a coefficient write", data));
    check(core_edges > start, "core gate did not open for a coefficient write");

    // enable again
    packet(2'b01, 8'h00, 16'h0001);
    frames(20);
    read(8'h01, data);
    check(data === 16'h0100, $sformatf("STATUS %h after a restart", data));

    if (errors == 0)
      $display("PASS port_tb (%0d band frames)", band_frames);
    else
      $display("FAIL port_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #200us;
    $display("FAIL port_tb: watchdog");
    $finish;
  end

endmodule
