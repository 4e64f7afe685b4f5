module ring_node_tb;

  logic        ring_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rst_n;
  logic        test_mode = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [15:0] status = '0;
  logic        enable;
  logic [3:0]  status_clear;
  logic        coef_write_pop;
  logic        coef_wr_req;
  logic [5:0]  coef_wr_addr;
  logic [63:0] coef_wr_data;
  logic [15:0] returned [$];
  int          errors = 0;
  bit          break_check;

  initial begin
    #3.1;
    forever #5 ring_clk = !ring_clk;
  end

  initial begin
    #0.29;
    forever #0.41665 core_clk = !core_clk;
  end

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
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

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 20)
        $display("ring_node_tb: error at %0t: %s", $time, message);
    end
  endtask

  // returned words
  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1)
      returned.push_back(ring_out_data);
  end

  // core side pulses
  logic [3:0]  clear_seen = '0;
  int          coef_requests = 0;
  logic [5:0]  coef_address_seen;
  logic [63:0] coef_data_seen;
  bit          pop_before = 1'b0;

  always @(posedge core_clk) begin
    if (rst_n === 1'b1)
      clear_seen = clear_seen | status_clear;
    if (coef_wr_req === 1'b1) begin
      coef_requests++;
      coef_address_seen = coef_wr_addr;
      coef_data_seen = coef_wr_data;
      check(pop_before, "coefficient request without its pop");
    end
    pop_before = coef_write_pop === 1'b1;
  end

  task automatic send_word(input logic [15:0] word);
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_data = word;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
  endtask

  // one packet, then the spacing the host keeps
  task automatic packet(input logic [3:0] hop, input logic [1:0] op, input logic [7:0] address, input logic [15:0] data);
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_data = {hop, op, 2'b00, address};
    @(posedge ring_clk);
    #1;
    ring_in_data = data;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic write(input logic [7:0] address, input logic [15:0] data);
    packet(4'd0, 2'b01, address, data);
  endtask

  task automatic read(input logic [7:0] address, output logic [15:0] data);
    repeat (4) @(posedge ring_clk);
    returned.delete();
    packet(4'd0, 2'b10, address, 16'h5a5a);
    repeat (4) @(posedge ring_clk);
    check(returned.size() == 2, $sformatf("read of %h returned %0d words", address, returned.size()));
    if (returned.size() == 2) begin
      check(returned[0] == {8'h00, address}, $sformatf("read header returned as %h", returned[0]));
      data = returned[1];
    end else begin
      data = 'x;
    end
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [15:0] value, input string message);
    logic [15:0] data;
    read(address, data);
    check(data === value, $sformatf("%s: read %h, expected %h", message, data, value));
  endtask

  task automatic settle();
    repeat (10) @(posedge ring_clk);
  endtask

  initial begin
    logic [15:0] data;
    break_check = $test$plusargs("break");
    #100;
    core_rst_n = 1'b1;
    #1;
    ring_rst_n = 1'b1;
    settle();

    // identity and reset values
    expect_read(8'h0F, break_check ? 16'h4643 : 16'h4642, "ID");
    expect_read(8'h00, 16'h0000, "CTRL after reset");
    expect_read(8'h01, 16'h0000, "STATUS after reset");
    expect_read(8'h33, 16'h0000, "unused address");

    // control register through the queue
    write(8'h00, 16'hffff);
    settle();
    check(enable === 1'b1, "ENABLE not set by a write");
    expect_read(8'h00, 16'h0001, "CTRL after a write");
    write(8'h33, 16'h1234);
    write(8'h0F, 16'h0000);
    settle();
    expect_read(8'h0F, 16'h4642, "ID after a write");

    // status copies and clear
    status = 16'h031f;
    settle();
    expect_read(8'h01, 16'h030f, "STATUS copy");
    status = '0;
    write(8'h02, 16'h000a);
    settle();
    check(clear_seen == 4'b1010, $sformatf("STATUS_CLEAR gave %b", clear_seen));

    // coefficient staging and write request
    write(8'h04, 16'h1111);
    write(8'h05, 16'h2222);
    write(8'h06, 16'h3333);
    write(8'h07, 16'h4444);
    write(8'h08, 16'h0025);
    settle();
    check(coef_requests == 1, $sformatf("%0d coefficient requests", coef_requests));
    check(coef_address_seen == 6'h25 && coef_data_seen == 64'h4444333322221111, "coefficient word or address wrong");

    // packets for other nodes pass with one hop less, broadcasts are served
    returned.delete();
    packet(4'd3, 2'b01, 8'h00, 16'h0000);
    packet(4'd0, 2'b00, 8'h00, 16'h0000);
    packet(4'd0, 2'b11, 8'h00, 16'h0000);
    repeat (4) @(posedge ring_clk);
    check(returned.size() == 6, "passing packets lost");
    if (returned.size() == 6) begin
      check(returned[0] == 16'h2400, $sformatf("hop not decremented: %h", returned[0]));
      check(returned[2] == 16'h0000 && returned[4] == 16'h0c00, "unserved or broadcast header changed");
    end
    settle();
    check(enable === 1'b0, "broadcast write of CTRL not served");

    // core reset: writes wait in the queue, a third is dropped, and the drop
    // is recorded with the next accepted write, after a clear queued before it
    @(posedge core_clk);
    core_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    write(8'h00, 16'h0001);
    write(8'h02, 16'h001f);
    write(8'h08, 16'h0001);
    settle();
    check(enable === 1'b0, "write taken during core reset");
    expect_read(8'h01, 16'h0000, "STATUS during core reset");
    clear_seen = '0;
    core_rst_n = 1'b1;
    settle();
    check(enable === 1'b1, "queued write lost in core reset");
    check(clear_seen == 4'b1111, "queued clear lost in core reset");
    check(coef_requests == 1, "dropped coefficient write was taken");
    expect_read(8'h01, 16'h0000, "RING_OVERRUN before the next accepted write");
    write(8'h00, 16'h0001);
    settle();
    expect_read(8'h01, 16'h0010, "RING_OVERRUN after the next accepted write");
    write(8'h02, 16'h0010);
    expect_read(8'h01, 16'h0000, "RING_OVERRUN after a clear");

    // a staging write right behind COEF_WRITE does not change the word taken
    @(posedge core_clk);
    core_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    write(8'h08, 16'h0005);
    write(8'h04, 16'haaaa);
    core_rst_n = 1'b1;
    settle();
    check(coef_requests == 2, $sformatf("%0d coefficient requests", coef_requests));
    check(coef_address_seen == 6'h05 && coef_data_seen == 64'h4444333322221111, "staging write overtook COEF_WRITE");
    write(8'h00, 16'h0001);
    settle();

    // ring reset in traffic: core registers keep their values
    returned.delete();
    fork
      packet(4'd0, 2'b10, 8'h0F, 16'h0000);
      begin
        #12;
        ring_rst_n = 1'b0;
      end
    join
    repeat (3) @(posedge ring_clk);
    check(ring_out_valid === 1'b0, "ring_out_valid high in ring reset");
    #1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    check(ring_out_valid === 1'b0, "ring_out_valid high after ring reset without words");
    check(enable === 1'b1, "ring reset changed CTRL");

    // first packet the node takes after the ring reset, at the third edge
    ring_rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    returned.delete();
    @(posedge ring_clk);
    packet(4'd0, 2'b10, 8'h0F, 16'h0000);
    repeat (4) @(posedge ring_clk);
    check(returned.size() == 2 && returned[1] == 16'h4642, "first read after ring reset not served");
    expect_read(8'h00, 16'h0001, "CTRL after ring reset");

    if (errors == 0)
      $display("PASS ring_node_tb");
    else
      $display("FAIL ring_node_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #100us;
    $display("FAIL ring_node_tb: watchdog");
    $finish;
  end

endmodule
