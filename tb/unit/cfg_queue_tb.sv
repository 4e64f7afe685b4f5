module cfg_queue_tb;

  typedef struct packed {
    logic        after_drop;
    logic [7:0]  address;
    logic [15:0] data;
  } entry_t;

  logic        clk_ring = 1'b0;
  logic        clk_core = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        push_valid = 1'b0;
  logic [7:0]  push_address = '0;
  logic [15:0] push_data = '0;
  logic        push_dropped;
  logic        pop_valid;
  logic [7:0]  pop_address;
  logic [15:0] pop_data;
  logic        pop_after_drop;
  entry_t      expected [$];
  bit          lossy [$];
  entry_t      last_push;
  bit          push_pending = 1'b0;
  bit          drop_open = 1'b0;
  bit          ring_was_running = 1'b0;
  int          pushes = 0;
  int          drops = 0;
  int          pops = 0;
  int          lost = 0;
  int          errors = 0;
  int          core_cycles_since_reset = 0;
  bit          break_check;

  // unrelated clocks: 10 ns ring, 0.8333 ns core with an odd start
  always #5 clk_ring = !clk_ring;

  initial begin
    #0.3711;
    forever #0.41665 clk_core = !clk_core;
  end

  cfg_queue u_queue (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .push_valid     (push_valid),
    .push_address   (push_address),
    .push_data      (push_data),
    .push_dropped   (push_dropped),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .pop_valid      (pop_valid),
    .pop_address    (pop_address),
    .pop_data       (pop_data),
    .pop_after_drop (pop_after_drop)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 20)
        $display("cfg_queue_tb: error at %0t: %s", $time, message);
    end
  endtask

  // ring side scoreboard: a push is queued at once and taken back if
  // push_dropped follows it
  always @(posedge clk_ring) begin
    if (push_pending) begin
      if (push_dropped === 1'b1) begin
        drops++;
        check(expected.size() > 0 && expected[expected.size() - 1][23:0] == last_push[23:0], "dropped write was popped");
        if (expected.size() > 0) begin
          void'(expected.pop_back());
          void'(lossy.pop_back());
        end
        drop_open = 1'b1;
      end
    end else if (rst_ring_n && ring_was_running) begin
      check(push_dropped === 1'b0, "push_dropped without a push");
    end
    push_pending = push_valid === 1'b1 && rst_ring_n;
    ring_was_running = rst_ring_n;
    if (push_pending) begin
      pushes++;
      last_push = {drop_open, push_address, push_data};
      drop_open = 1'b0;
      expected.push_back(last_push);
      lossy.push_back(1'b0);
    end
  end

  // core side checker
  always @(posedge clk_core) begin
    core_cycles_since_reset++;
    if (pop_valid === 1'b1) begin
      entry_t popped;
      popped = {pop_after_drop, pop_address, pop_data};
      pops++;
      while (expected.size() > 0 && lossy[0] && expected[0] != popped) begin
        void'(expected.pop_front());
        void'(lossy.pop_front());
        lost++;
      end
      if (expected.size() == 0) begin
        check(1'b0, $sformatf("pop of %h with nothing queued", popped));
      end else begin
        check(expected[0] == popped, $sformatf("pop %0d is %h, expected %h", pops, popped, expected[0]));
        void'(expected.pop_front());
        void'(lossy.pop_front());
      end
      check(rst_core_n === 1'b1, "pop during core reset");
    end
  end

  task automatic push(input int spacing);
    push_valid = 1'b1;
    push_address = 8'($urandom);
    push_data = 16'($urandom);
    repeat (spacing) begin
      @(posedge clk_ring);
      #1;
      push_valid = 1'b0;
    end
  endtask

  task automatic drain(input int ring_cycles, input string message);
    repeat (ring_cycles) @(posedge clk_ring);
    #1;
    while (expected.size() > 0 && lossy[0]) begin
      void'(expected.pop_front());
      void'(lossy.pop_front());
      lost++;
    end
    check(expected.size() == 0, $sformatf("%s: %0d entries never popped", message, expected.size()));
  endtask

  task automatic core_reset(input bit value);
    @(posedge clk_core);
    #0.1;
    rst_core_n = value;
  endtask

  task automatic ring_reset_lossy();
    foreach (lossy[i])
      lossy[i] = 1'b1;
  endtask

  initial begin
    int drops_before;
    break_check = $test$plusargs("break");
    repeat (3) @(posedge clk_ring);
    #1;
    rst_ring_n = 1'b1;
    core_reset(1'b1);
    @(posedge clk_ring);
    #1;

    // spaced writes are never dropped
    for (int i = 0; i < 60; i++)
      push($urandom_range(3, 5));
    drain(6, "spaced writes");
    check(drops == 0, $sformatf("%0d spaced writes dropped", drops));

    // back-to-back packets, one push every two ring cycles
    for (int i = 0; i < 60; i++)
      push(2);
    drain(6, "packet rate writes");
    check(drops == 0, $sformatf("%0d writes dropped at packet rate", drops));

    // a push every ring cycle overruns the queue
    for (int i = 0; i < 40; i++)
      push(1);
    drain(6, "overrun writes");
    check(drops > 0, "no drop with a push every cycle");

    // core reset holds two writes and drops the third
    drops_before = drops;
    core_reset(1'b0);
    @(posedge clk_ring);
    #1;
    push(3);
    push(3);
    push(3);
    push(3);
    repeat (4) @(posedge clk_ring);
    check(pops == pushes - drops - 2 + (break_check ? 1 : 0), "writes popped during core reset");
    check(drops - drops_before == 2, $sformatf("%0d writes dropped in core reset, expected 2", drops - drops_before));
    core_reset(1'b1);
    repeat (6) @(posedge clk_core);
    check(expected.size() == 0, "queued writes not popped in the first cycles after core reset");
    @(posedge clk_ring);
    #1;
    push(3);
    drain(6, "write after core reset");

    // core reset in traffic, pushes continue
    fork
      for (int i = 0; i < 30; i++)
        push(3);
      begin
        repeat (200) @(posedge clk_core);
        core_reset(1'b0);
        repeat (300) @(posedge clk_core);
        core_reset(1'b1);
      end
    join
    drain(6, "core reset in traffic");

    // ring reset with writes held in the queue: they are lost
    core_reset(1'b0);
    @(posedge clk_ring);
    #1;
    push(3);
    push(3);
    rst_ring_n = 1'b0;
    ring_reset_lossy();
    repeat (2) @(posedge clk_ring);
    #1;
    rst_ring_n = 1'b1;
    push(3);
    core_reset(1'b1);
    drain(6, "write in the first cycle after ring reset");

    // ring reset in traffic
    fork
      for (int i = 0; i < 30; i++)
        push(3);
      begin
        repeat (8) @(posedge clk_ring);
        #2;
        rst_ring_n = 1'b0;
        ring_reset_lossy();
        repeat (3) @(posedge clk_ring);
        #1;
        rst_ring_n = 1'b1;
      end
    join
    drain(6, "ring reset in traffic");

    check(pops > 0 && pushes == pops + drops + lost && lost >= 2 && lost <= 4, $sformatf("%0d pushes, %0d pops, %0d drops, %0d lost", pushes, pops, drops, lost));
    if (errors == 0)
      $display("PASS cfg_queue_tb (%0d pushes, %0d pops, %0d drops, %0d lost in ring resets)", pushes, pops, drops, lost);
    else
      $display("FAIL cfg_queue_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #100us;
    $display("FAIL cfg_queue_tb: watchdog");
    $finish;
  end

endmodule
