module ring_tb;

  localparam int NODES = 4;
  localparam int PACKETS = 400;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [15:0] in_data = '0;
  logic        hop_valid [NODES+1];
  logic [15:0] hop_data [NODES+1];
  logic        access_valid [NODES];
  logic        access_write [NODES];
  logic [7:0]  access_address [NODES];
  logic [15:0] access_wdata [NODES];
  logic [15:0] access_rdata [NODES];
  logic [15:0] registers [NODES][16];
  logic [15:0] model [NODES][16];
  logic [15:0] expected [$];
  int          sent_cycle [$];
  int          cycle = 0;
  int          errors = 0;
  int          received = 0;
  int          accesses = 0;
  int          model_accesses = 0;
  bit          break_check;

  always #5 clk = !clk;

  assign hop_valid[0] = in_valid;
  assign hop_data[0] = in_data;

  // node 0 stands for the top, which ignores broadcasts
  for (genvar n = 0; n < NODES; n++) begin : g_node
    ring_hop #(
      .SERVES_BROADCAST (n != 0)
    ) u_hop (
      .clk            (clk),
      .rst_n          (rst_n),
      .in_valid       (hop_valid[n]),
      .in_data        (hop_data[n]),
      .out_valid      (hop_valid[n+1]),
      .out_data       (hop_data[n+1]),
      .access_valid   (access_valid[n]),
      .access_write   (access_write[n]),
      .access_address (access_address[n]),
      .access_wdata   (access_wdata[n]),
      .access_rdata   (access_rdata[n])
    );

    assign access_rdata[n] = access_address[n] < 16 ? registers[n][access_address[n][3:0]] : 16'hdead;

    always @(posedge clk) begin
      if (access_valid[n]) begin
        accesses++;
        if (access_write[n])
          registers[n][access_address[n][3:0]] <= access_wdata[n];
      end
    end
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 20)
        $display("ring_tb: error at %0t: %s", $time, message);
    end
  endtask

  // input times and output checker
  always @(posedge clk) begin
    cycle++;
    if (in_valid === 1'b1)
      sent_cycle.push_back(cycle);
    if (hop_valid[NODES] === 1'b1) begin
      if (expected.size() == 0) begin
        check(1'b0, "unexpected ring word");
      end else begin
        logic [15:0] want;
        int          sent;
        want = expected.pop_front();
        sent = sent_cycle.pop_front();
        check(hop_data[NODES] === want, $sformatf("ring word %0d is %h, expected %h", received, hop_data[NODES], want));
        check(cycle - sent == NODES, $sformatf("ring word %0d took %0d cycles", received, cycle - sent));
      end
      received++;
    end
  end

  // reference: every node in order, one packet at a time
  task automatic model_packet(input logic [15:0] header, input logic [15:0] data, output logic [15:0] header_out, output logic [15:0] data_out);
    header_out = header;
    data_out = data;
    for (int n = 0; n < NODES; n++) begin
      logic [3:0] hop;
      logic [1:0] op;
      logic [7:0] address;
      hop = header_out[15:12];
      op = header_out[11:10];
      address = header_out[7:0];
      if ((op == 2'b01 || op == 2'b10) && hop == 0) begin
        model_accesses++;
        if (op == 2'b01)
          model[n][address[3:0]] = data_out;
        else
          data_out = address < 16 ? model[n][address[3:0]] : 16'hdead;
        header_out[11:10] = 2'b00;
      end else if (op == 2'b01 || op == 2'b10) begin
        header_out[15:12] = hop - 1;
      end else if (op == 2'b11 && n != 0) begin
        model_accesses++;
        model[n][address[3:0]] = data_out;
      end
    end
  endtask

  task automatic send_word(input logic [15:0] word);
    #1;
    in_valid = 1'b1;
    in_data = word;
    @(posedge clk);
    #1;
    in_valid = 1'b0;
    in_data = 16'hx;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic send_packet(input int gap_limit);
    logic [15:0] header;
    logic [15:0] data;
    logic [15:0] header_out;
    logic [15:0] data_out;
    header[15:12] = 4'($urandom_range(0, 6));
    header[11:10] = 2'($urandom_range(0, 3));
    header[9:8] = 2'b00;
    header[7:0] = ($urandom_range(0, 9) == 0) ? 8'($urandom_range(16, 255)) : 8'($urandom_range(0, 15));
    data = 16'($urandom);
    model_packet(header, data, header_out, data_out);
    expected.push_back(header_out);
    expected.push_back(data_out);
    send_word(header);
    idle($urandom_range(0, gap_limit) == 0 ? 1 : 0);
    send_word(data);
    if (gap_limit > 0)
      idle($urandom_range(0, gap_limit));
  endtask

  initial begin
    break_check = $test$plusargs("break");
    for (int n = 0; n < NODES; n++) begin
      for (int a = 0; a < 16; a++) begin
        registers[n][a] = 16'(n * 256 + a);
        model[n][a] = 16'(n * 256 + a);
      end
    end
    idle(3);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);

    // random packets, with and without gaps
    for (int p = 0; p < PACKETS; p++)
      send_packet(p < PACKETS / 2 ? 3 : 0);
    if (break_check)
      expected[expected.size() - 1] = ~expected[expected.size() - 1];
    idle(NODES + 2);
    check(expected.size() == 0, "ring words missing");
    check(accesses == model_accesses, $sformatf("%0d accesses, expected %0d", accesses, model_accesses));

    // reset in the middle of a packet stream
    send_word(16'h0400);
    send_word(16'h1111);
    model[0][0] = 16'h1111;
    send_word(16'h1401);
    @(negedge clk);
    expected.delete();
    sent_cycle.delete();
    rst_n = 1'b0;
    @(posedge clk);
    @(posedge clk);
    #1;
    check(hop_valid[NODES] === 1'b0, "ring output valid during reset");
    @(negedge clk);
    rst_n = 1'b1;
    for (int c = 0; c < NODES + 2; c++) begin
      @(posedge clk);
      #1;
      check(hop_valid[NODES] === 1'b0, "ring output valid after reset without new words");
    end

    // packet in the first cycle after reset
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    for (int p = 0; p < 20; p++)
      send_packet(0);
    idle(NODES + 2);
    check(expected.size() == 0, "ring words missing after reset");

    for (int n = 0; n < NODES; n++)
      for (int a = 0; a < 16; a++)
        check(registers[n][a] === model[n][a], $sformatf("node %0d register %0d is %h, expected %h", n, a, registers[n][a], model[n][a]));

    if (errors == 0)
      $display("PASS ring_tb (%0d words, %0d accesses)", received, accesses);
    else
      $display("FAIL ring_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL ring_tb: watchdog");
    $finish;
  end

endmodule
