diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-21 05:29:09.842579979 +0000
+++ b/design.json	2026-12-21 05:29:09.851857426 +0000
@@ -228,7 +228,8 @@
       "+test=strobe_sweep",
       "+test=tone_gain",
       "+test=enable_toggle",
-      "+test=map_overrun"
+      "+test=map_overrun",
+      "+test=strobe_supervision"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tb/ffbr_tb.sv b/tb/ffbr_tb.sv
--- a/tb/ffbr_tb.sv	2026-12-21 05:29:09.840985309 +0000
+++ b/tb/ffbr_tb.sv	2026-12-21 05:29:15.710972822 +0000
@@ -32,6 +32,9 @@
   localparam int LAUNCH_FILL = 600;
   localparam int LAUNCH_TRAFFIC = 8;
   localparam string LAUNCH_BUG = "the frame latched before the closing was sent";
+  localparam int WRITE_LAG = 15;
+  localparam real SUPERVISION_WATCHDOG_NS = 80000.0;
+  localparam int IDLE_PHASES [6] = '{0, 1, 2, 40, 78, 79};
 
   // partition registers
   localparam logic [7:0] CTRL = 8'h00;
@@ -61,6 +64,9 @@
   localparam logic [15:0] MAP_DROPPED = 16'h0004;
   localparam logic [15:0] TOP_OVERRUN = 16'h0008;
   localparam logic [15:0] ACTIVE_BANK = 16'h0010;
+  localparam logic [15:0] STROBE_MISSING = 16'h0020;
+  localparam logic [15:0] STROBE_EARLY = 16'h0040;
+  localparam logic [15:0] TOP_BITS = 16'h007F;
 
   string  test;
   int     errors;
@@ -454,6 +460,7 @@
   logic   strobe_on;
   logic   strobe_high;
   int     strobe_count;
+  bit     strobe_plan [longint];
 
   initial begin
     frame_strobe = 1'b0;
@@ -467,6 +474,9 @@
   always @(negedge core_clk) begin
     if (strobe_high) begin
       frame_strobe = 1'b1;
+    end else if (strobe_plan.exists(cycle)) begin
+      frame_strobe = 1'b1;
+      strobe_count++;
     end else if (strobe_on && cycle == strobe_next) begin
       frame_strobe = 1'b1;
       strobe_count++;
@@ -630,6 +640,19 @@
     ring_send(node, OP_WRITE, address, data, 1'b1, serial);
   endtask
 
+  task automatic ring_enqueue_at(input int node, input logic [1:0] op, input logic [7:0] address, input logic [15:0] data,
+                                 input longint start, output int serial);
+    if (start < ring_cycle + 2 || start < last_start + 2 || start < node_free[node])
+      fail($sformatf("ring packet to node %0d address %02h cannot start at ring cycle %0d", node, address, start));
+    node_free[node] = start + 3;
+    last_start = start;
+    serial = queued;
+    packet_header[queued] = {4'(node), op, 2'b00, address};
+    packet_data[queued] = data;
+    packet_start[queued] = start;
+    queued++;
+  endtask
+
   // a write whose header meets the ring edge that sets ring_cycle to start
   task automatic ring_write_at(input int node, input logic [7:0] address, input logic [15:0] data, input longint start,
                                output int serial);
@@ -2032,6 +2055,7 @@
     logic [15:0] value;
     logic        bank;
     int          serial;
+    int          clear;
 
     start = ring_cycle + 20;
     if (start < last_start + 20)
@@ -2050,9 +2074,13 @@
         single_strobe(header + pulse);
       end
     join
+    // a strobe still held once the switch has closed is ignored, so STROBE_EARLY, cleared meanwhile, stays clear
     if (pulse < 0) begin
       ring_wait_return(serial, "beam disable");
       wait_cycles(2 * FRAME);
+      ring_send(0, OP_WRITE, TOP_STATUS_CLEAR, STROBE_EARLY, 1'b1, clear);
+      ring_wait_return(clear, "STROBE_EARLY clear");
+      wait_cycles(2 * FRAME);
       strobe_high = 1'b0;
     end
     if (packet_cycle[serial] != header)
@@ -2060,19 +2088,25 @@
     ring_settle();
     wait_ring(20);
 
+    // the strobe stopped two frames before the disable, which flags a missing strobe
     ring_read(0, TOP_STATUS, value);
     bank = value[4];
     if ((value & SWAP_ARMED) != 16'h0000)
       fail($sformatf("%s: top status %04h before the swap", what, value));
+    if ((value & (STROBE_MISSING | STROBE_EARLY)) != STROBE_MISSING)
+      fail($sformatf("%s: top status %04h before the swap, expected STROBE_MISSING alone", what, value));
     ring_write(0, MAP_CMD, 16'h0001);
     ring_settle();
     wait_ring(4);
-    expect_field(0, TOP_STATUS, SWAP_ARMED | ACTIVE_BANK, SWAP_ARMED | (bank ? ACTIVE_BANK : 16'h0000),
+    expect_field(0, TOP_STATUS, SWAP_ARMED | ACTIVE_BANK | STROBE_MISSING | STROBE_EARLY,
+                 SWAP_ARMED | (bank ? ACTIVE_BANK : 16'h0000) | STROBE_MISSING,
                  {what, ", swap armed with every beam disabled and no strobe since"});
     single_strobe(cycle + 40);
     wait_ring(20);
-    expect_field(0, TOP_STATUS, SWAP_ARMED | ACTIVE_BANK, bank ? 16'h0000 : ACTIVE_BANK, {what, ", after the next strobe"});
+    expect_field(0, TOP_STATUS, SWAP_ARMED | ACTIVE_BANK | STROBE_MISSING | STROBE_EARLY,
+                 (bank ? 16'h0000 : ACTIVE_BANK) | STROBE_MISSING, {what, ", after the next strobe"});
 
+    ring_write(0, TOP_STATUS_CLEAR, 16'h0060);
     ring_write(0, BEAM_ENABLE, 16'h00FF);
     ring_settle();
     set_strobe_phase(37);
@@ -2178,6 +2212,455 @@
     expect_sticky_clear("after the strobe hold cases");
   endtask
 
+  // frame strobe supervision (release 1.1)
+
+  // a top write takes effect write_lag edges after the core cycle of its header's ring edge. The lag is found from
+  // the first strobe that a BEAM_ENABLE set lets the switch take, since that strobe starts supervision and so sets
+  // STROBE_MISSING 81 edges later; every write leaves the top's queue after as many edges
+  int write_lag;
+
+  // a case: strobes, top writes and the edges at which they take effect, counted from the case's base edge
+  int          plan_strobes [$];
+  int          plan_write_at [$];
+  logic [7:0]  plan_write_address [$];
+  logic [15:0] plan_write_data [$];
+  int          plan_anchor;
+  int          plan_span;
+  int          expect_early_first;
+  int          expect_early_last;
+  int          expect_missing;
+  int          expect_swap;
+
+  // a ring edge that meets a core edge at the same time is avoided, since the simulator would choose their order
+  function automatic longint ring_edge_for(input longint earliest);
+    longint start;
+    start = earliest;
+    if (start < last_start + 3)
+      start = last_start + 3;
+    if (start < node_free[0])
+      start = node_free[0];
+    while (core_edge_distance(ring_edge_ps(start)) < 20)
+      start++;
+    return start;
+  endfunction
+
+  // the first ring edge whose write takes effect at or after edge target
+  function automatic longint ring_edge_taking(input longint earliest, input longint target);
+    longint start;
+    start = ring_edge_for(earliest);
+    while (core_cycle_at(ring_edge_ps(start)) + write_lag < target)
+      start = ring_edge_for(start + 1);
+    return start;
+  endfunction
+
+  // a sticky bit after an edge, from its first and last set and the edges of the clears that name it; a set and a
+  // clear at one edge leave the bit set
+  function automatic logic sticky_after(input longint sampled, input longint first_set, input longint last_set,
+                                        input longint clears [$]);
+    longint set_last;
+    longint clear_last;
+    if (first_set < 0 || sampled < first_set)
+      return 1'b0;
+    set_last = (last_set < sampled) ? last_set : sampled;
+    clear_last = -1;
+    foreach (clears[i])
+      if (clears[i] <= sampled && clears[i] > clear_last)
+        clear_last = clears[i];
+    return set_last >= clear_last;
+  endfunction
+
+  // the switch closed for longer than 12 edges and both bits clear, so that supervision starts again at the next
+  // strobe that the switch takes
+  task automatic supervision_reset();
+    strobe_plan.delete();
+    ring_write(0, BEAM_ENABLE, 16'h0000);
+    wait_cycles(2 * FRAME);
+    ring_write(0, TOP_STATUS_CLEAR, 16'h0060);
+  endtask
+
+  task automatic plan_new(input int span);
+    plan_strobes.delete();
+    plan_write_at.delete();
+    plan_write_address.delete();
+    plan_write_data.delete();
+    plan_anchor = -1;
+    plan_span = span;
+    expect_early_first = -1;
+    expect_early_last = -1;
+    expect_missing = -1;
+    expect_swap = -1;
+  endtask
+
+  task automatic plan_write(input int at, input logic [7:0] address, input logic [15:0] data, input bit exact);
+    if (exact)
+      plan_anchor = plan_write_at.size();
+    plan_write_at.push_back(at);
+    plan_write_address.push_back(address);
+    plan_write_data.push_back(data);
+  endtask
+
+  // strobes every 80 edges after the last one planned
+  task automatic plan_periodic(input int count);
+    int last;
+    last = plan_strobes[plan_strobes.size() - 1];
+    for (int i = 1; i <= count; i++)
+      plan_strobes.push_back(last + i * FRAME);
+  endtask
+
+  // the switch closes 30 edges after the last strobe, before a missing strobe could be flagged
+  task automatic plan_close();
+    plan_write(plan_strobes[plan_strobes.size() - 1] + 30, BEAM_ENABLE, 16'h0000, 1'b0);
+  endtask
+
+  // a case opens the switch, plays its strobes and writes, and reads the top status every three ring cycles
+  // across them. A read returns the core bits as they were at the ring edge before its header, two ring edges
+  // before the node takes the data word
+  task automatic supervision_run(input string what);
+    longint      open_start;
+    longint      open_effect;
+    longint      base;
+    longint      start;
+    longint      write_start [$];
+    longint      write_edge [$];
+    int          write_serial [$];
+    longint      early_clears [$];
+    longint      missing_clears [$];
+    int          polls [$];
+    int          serial;
+    int          next;
+    int          wrong;
+    logic [15:0] bank;
+    logic [15:0] expected;
+
+    supervision_reset();
+
+    // the enable opens the switch, and the exact write, if any, fixes the base
+    open_start = ring_edge_for(ring_cycle + 6);
+    open_effect = core_cycle_at(ring_edge_ps(open_start)) + write_lag;
+    base = open_effect + 40;
+    if (plan_anchor >= 0) begin
+      start = ring_edge_taking(open_start + 3, open_effect + 40 + plan_write_at[plan_anchor]);
+      base = core_cycle_at(ring_edge_ps(start)) + write_lag - plan_write_at[plan_anchor];
+    end
+    for (int i = 0; i < plan_write_at.size(); i++) begin
+      start = ring_edge_taking((i == 0) ? open_start + 3 : write_start[i - 1] + 3,
+                               base + plan_write_at[i] - ((i == plan_anchor) ? 0 : 6));
+      write_start.push_back(start);
+      write_edge.push_back(core_cycle_at(ring_edge_ps(start)) + write_lag - base);
+      if (plan_write_address[i] == TOP_STATUS_CLEAR && plan_write_data[i][6])
+        early_clears.push_back(write_edge[i]);
+      if (plan_write_address[i] == TOP_STATUS_CLEAR && plan_write_data[i][5])
+        missing_clears.push_back(write_edge[i]);
+    end
+    if (plan_anchor >= 0 && write_edge[plan_anchor] != plan_write_at[plan_anchor])
+      fail($sformatf("%s: the write planned for edge %0d takes effect at edge %0d", what, plan_write_at[plan_anchor],
+                     write_edge[plan_anchor]));
+    foreach (plan_strobes[i])
+      strobe_plan[base + plan_strobes[i]] = 1'b1;
+
+    // packets in the order of their starts, reads in every free slot
+    ring_enqueue_at(0, OP_WRITE, BEAM_ENABLE, 16'h00FF, open_start, serial);
+    next = 0;
+    start = open_start + 3;
+    while (core_cycle_at(ring_edge_ps(start - 1)) < base + plan_span || next < write_start.size()) begin
+      if (next < write_start.size() && start + 3 > write_start[next]) begin
+        ring_enqueue_at(0, OP_WRITE, plan_write_address[next], plan_write_data[next], write_start[next], serial);
+        write_serial.push_back(serial);
+        start = write_start[next] + 3;
+        next++;
+      end else begin
+        ring_enqueue_at(0, OP_READ, TOP_STATUS, 16'h0000, start, serial);
+        polls.push_back(serial);
+        start += 3;
+      end
+    end
+    ring_settle();
+    foreach (write_serial[i])
+      if (packet_cycle[write_serial[i]] != core_cycle_at(ring_edge_ps(write_start[i])))
+        fail($sformatf("%s: write %0d left at core cycle %0d, planned %0d", what, i, packet_cycle[write_serial[i]],
+                       core_cycle_at(ring_edge_ps(write_start[i]))));
+
+    // each read against the bits that the case gives at the edge that it samples, the bank from the first read
+    bank = read_value[polls[0]] & ACTIVE_BANK;
+    wrong = 0;
+    foreach (polls[i]) begin
+      longint sampled;
+      sampled = core_cycle_at(ring_edge_ps(packet_start[polls[i]] - 1)) - 1 - base;
+      expected = (expect_swap >= 0 && sampled >= expect_swap) ? bank ^ ACTIVE_BANK : bank;
+      if (sticky_after(sampled, expect_early_first, expect_early_last, early_clears))
+        expected |= STROBE_EARLY;
+      if (sticky_after(sampled, expect_missing, expect_missing, missing_clears))
+        expected |= STROBE_MISSING;
+      if ((read_value[polls[i]] & TOP_BITS & ~SWAP_ARMED) !== expected) begin
+        wrong++;
+        if (wrong <= 4)
+          fail($sformatf("%s: top status read at edge %0d of the case gives %04h, expected %04h under mask %04h", what,
+                         sampled, read_value[polls[i]], expected, TOP_BITS & ~SWAP_ARMED));
+      end
+    end
+    $display("%s: %0d strobes from core cycle %0d, %0d top status reads from edge %0d to %0d, %0d differ", what,
+             plan_strobes.size(), base, polls.size(),
+             core_cycle_at(ring_edge_ps(packet_start[polls[0]] - 1)) - 1 - base,
+             core_cycle_at(ring_edge_ps(packet_start[polls[polls.size() - 1]] - 1)) - 1 - base, wrong);
+    if ((read_value[polls[polls.size() - 1]] & SWAP_ARMED) != 16'h0000)
+      fail($sformatf("%s: a swap is still armed at the end", what));
+    strobe_plan.delete();
+  endtask
+
+  // the first strobe that the switch takes after a BEAM_ENABLE set is the one high at the edge after the write
+  // takes effect; whether it was taken shows as STROBE_MISSING 81 edges later
+  task automatic find_write_lag();
+    int taken_from;
+    bit found;
+    taken_from = WRITE_LAG + 3;
+    found = 1'b0;
+    for (int lag = WRITE_LAG + 2; lag >= WRITE_LAG - 2; lag--) begin
+      longint      start;
+      longint      header;
+      int          serial;
+      logic [15:0] value;
+      string       verdict;
+      supervision_reset();
+      start = ring_edge_for(ring_cycle + 6);
+      header = core_cycle_at(ring_edge_ps(start));
+      strobe_plan[header + lag + 1] = 1'b1;
+      ring_write_at(0, BEAM_ENABLE, 16'h00FF, start, serial);
+      wait_cycle(header + lag + 2 * FRAME);
+      ring_read(0, TOP_STATUS, value);
+      verdict = (value & STROBE_MISSING) ? "taken" : "ignored";
+      $display("write lag: a strobe %0d edges after the BEAM_ENABLE header is %s", lag + 1, verdict);
+      if (value & STROBE_MISSING) begin
+        if (found)
+          fail("write lag: a strobe is taken after one that is ignored");
+        else
+          taken_from = lag;
+      end else begin
+        found = 1'b1;
+      end
+    end
+    if (!found || taken_from > WRITE_LAG + 2)
+      fail($sformatf("write lag: the first strobe taken is outside %0d to %0d edges after the header", WRITE_LAG - 1,
+                     WRITE_LAG + 3));
+    write_lag = taken_from;
+    $display("write lag: a top write takes effect %0d edges after its header", write_lag);
+  endtask
+
+  task automatic expect_top_bits(input logic [15:0] bits, input string what);
+    logic [15:0] value;
+    ring_read(0, TOP_STATUS, value);
+    if ((value & (STROBE_MISSING | STROBE_EARLY)) !== bits)
+      fail($sformatf("%s: top status reads %04h, expected %04h under mask %04h", what, value, bits,
+                     STROBE_MISSING | STROBE_EARLY));
+    if ((value & (SWAP_ARMED | SWAP_REFUSED | MAP_DROPPED | TOP_OVERRUN)) !== 16'h0000)
+      fail($sformatf("%s: top status reads %04h with a swap or drop flag", what, value));
+  endtask
+
+  task automatic test_strobe_supervision();
+    strobe_on = 1'b0;
+    write_lag = WRITE_LAG;
+    wait_cycles(2 * FRAME);
+
+    // the beams enabled, and no strobe for three frames since the core reset
+    ring_write(0, BEAM_ENABLE, 16'h00FF);
+    ring_settle();
+    wait_cycles(3 * FRAME);
+    expect_top_bits(16'h0000, "no strobe since the core reset");
+
+    find_write_lag();
+
+    // the cases of the interface manual
+    plan_new(400);
+    plan_strobes = '{0, 80, 160, 240, 320};
+    plan_close();
+    supervision_run("strobe every 80");
+
+    plan_new(320);
+    plan_strobes = '{0, 79};
+    plan_periodic(2);
+    plan_close();
+    expect_early_first = 80;
+    expect_early_last = 80;
+    supervision_run("strobes 0 and 79");
+
+    plan_new(320);
+    plan_strobes = '{0, 80};
+    plan_periodic(2);
+    plan_close();
+    supervision_run("strobes 0 and 80");
+
+    plan_new(320);
+    plan_strobes = '{0, 81};
+    plan_periodic(2);
+    plan_close();
+    expect_missing = 81;
+    supervision_run("strobes 0 and 81");
+
+    plan_new(240);
+    plan_strobes = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9};
+    plan_periodic(2);
+    plan_close();
+    expect_early_first = 2;
+    expect_early_last = 10;
+    supervision_run("strobe held ten cycles");
+
+    plan_new(320);
+    plan_strobes = '{0, 79, 80, 160};
+    plan_periodic(1);
+    plan_close();
+    expect_early_first = 80;
+    expect_early_last = 81;
+    supervision_run("extra pulse at 79");
+
+    // the missing strobe is cleared once flagged, so that a second flag would show
+    plan_new(420);
+    plan_strobes = '{0, 80};
+    plan_write(200, TOP_STATUS_CLEAR, 16'h0020, 1'b0);
+    plan_write(430, BEAM_ENABLE, 16'h0000, 1'b0);
+    expect_missing = 161;
+    supervision_run("strobe stopped");
+
+    // every beam disabled in the third period and enabled again at a phase of the sixth
+    for (int i = 0; i < 6; i++) begin
+      plan_new(620);
+      plan_strobes = '{0};
+      plan_periodic(7);
+      plan_write(200, BEAM_ENABLE, 16'h0000, 1'b0);
+      plan_write(400 + IDLE_PHASES[i], BEAM_ENABLE, 16'h00FF, 1'b1);
+      plan_close();
+      supervision_run($sformatf("beams enabled again %0d edges after a strobe", IDLE_PHASES[i]));
+    end
+
+    // the count is cleared while the switch takes no strobes, so neither an early nor a late strobe after it is
+    // flagged
+    plan_new(200);
+    plan_strobes = '{0, 75};
+    plan_write(10, BEAM_ENABLE, 16'h0000, 1'b0);
+    plan_write(60, BEAM_ENABLE, 16'h00FF, 1'b1);
+    plan_close();
+    supervision_run("strobes 0 and 75 with every beam disabled between them");
+
+    plan_new(260);
+    plan_strobes = '{0, 150};
+    plan_write(10, BEAM_ENABLE, 16'h0000, 1'b0);
+    plan_write(60, BEAM_ENABLE, 16'h00FF, 1'b1);
+    plan_close();
+    supervision_run("strobes 0 and 150 with every beam disabled between them");
+
+    // a swap armed while every beam is disabled is taken by the strobe high at edge 400
+    plan_new(520);
+    plan_strobes = '{0};
+    plan_periodic(6);
+    plan_write(200, BEAM_ENABLE, 16'h0000, 1'b0);
+    plan_write(350, MAP_CMD, 16'h0001, 1'b0);
+    expect_swap = 401;
+    supervision_run("swap armed with every beam disabled");
+
+    // a clear one edge before, at and after the last set; at the same edge the bit stays set
+    for (int offset = -1; offset <= 1; offset++) begin
+      plan_new(320);
+      plan_strobes = '{0, 79};
+      plan_periodic(2);
+      plan_write(80 + offset, TOP_STATUS_CLEAR, 16'h0040, 1'b1);
+      plan_close();
+      expect_early_first = 80;
+      expect_early_last = 80;
+      supervision_run($sformatf("STATUS_CLEAR at edge %0d after strobes 0 and 79", 80 + offset));
+
+      plan_new(320);
+      plan_strobes = '{0, 79, 80, 160};
+      plan_periodic(1);
+      plan_write(81 + offset, TOP_STATUS_CLEAR, 16'h0040, 1'b1);
+      plan_close();
+      expect_early_first = 80;
+      expect_early_last = 81;
+      supervision_run($sformatf("STATUS_CLEAR at edge %0d after an extra pulse at 79", 81 + offset));
+
+      plan_new(300);
+      plan_strobes = '{0, 80};
+      plan_write(161 + offset, TOP_STATUS_CLEAR, 16'h0020, 1'b1);
+      plan_write(300, BEAM_ENABLE, 16'h0000, 1'b0);
+      expect_missing = 161;
+      supervision_run($sformatf("STATUS_CLEAR at edge %0d of a stopped strobe", 161 + offset));
+    end
+
+    // the strobe held or pulsed across the closing of the switch, then a swap armed with every beam disabled
+    supervision_reset();
+    ring_write(0, BEAM_ENABLE, 16'h00FF);
+    ring_settle();
+    set_strobe_phase(37);
+    strobe_on = 1'b1;
+    wait_cycles(4 * FRAME);
+    strobe_hold_case(-1, "strobe held across the closing");
+    for (int pulse = HOLD_PULSE - 1; pulse <= HOLD_PULSE + 1; pulse++)
+      strobe_hold_case(pulse, $sformatf("strobe pulse %0d cycles after the disable's header", pulse));
+
+    // a launch taken on the last edges before the switch closes, with the partitions running on beam 0's data
+    load_coefficients();
+    ring_broadcast(CTRL, 16'h0001);
+    ring_settle();
+    launch_hold_cases();
+    ring_broadcast(CTRL, 16'h0000);
+    strobe_on = 1'b0;
+    wait_cycles(2 * FRAME);
+    ring_write(0, TOP_STATUS_CLEAR, 16'h0060);
+    ring_settle();
+    expect_top_bits(16'h0000, "after the launch cases");
+
+    // each bit cleared alone, in both orders, and a clear of bits 1 and 3 leaves both
+    for (int order = 0; order < 2; order++) begin
+      both_bits_set($sformatf("both bits set, round %0d", order));
+      ring_write(0, TOP_STATUS_CLEAR, 16'h000A);
+      ring_settle();
+      expect_top_bits(STROBE_MISSING | STROBE_EARLY, "after STATUS_CLEAR of bits 1 and 3");
+      ring_write(0, TOP_STATUS_CLEAR, order ? STROBE_EARLY : STROBE_MISSING);
+      ring_settle();
+      expect_top_bits(order ? STROBE_MISSING : STROBE_EARLY, $sformatf("after STATUS_CLEAR of bit %0d alone", order ? 6 : 5));
+      ring_write(0, TOP_STATUS_CLEAR, order ? STROBE_MISSING : STROBE_EARLY);
+      ring_settle();
+      expect_top_bits(16'h0000, $sformatf("after STATUS_CLEAR of bit %0d alone", order ? 5 : 6));
+    end
+
+    // a ring reset leaves both bits
+    both_bits_set("both bits set before the ring reset");
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    ring_forget();
+    wait_ring(4);
+    ring_rst_n = 1'b1;
+    wait_ring(8);
+    expect_top_bits(STROBE_MISSING | STROBE_EARLY, "after the ring reset");
+
+    // a core reset clears both, and supervision starts again at the first strobe after it
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    wait_cycles(40);
+    core_rst_n = 1'b1;
+    wait_cycles(20);
+    expect_top_bits(16'h0000, "after the core reset");
+    ring_write(0, BEAM_ENABLE, 16'h00FF);
+    ring_settle();
+    wait_cycles(3 * FRAME);
+    expect_top_bits(16'h0000, "no strobe since the second core reset");
+    single_strobe(cycle + 20);
+    wait_cycles(2 * FRAME);
+    expect_top_bits(STROBE_MISSING, "one strobe after the core reset, then none");
+    ring_write(0, BEAM_ENABLE, 16'h0000);
+    ring_write(0, TOP_STATUS_CLEAR, 16'h0060);
+    ring_settle();
+    expect_top_bits(16'h0000, "at the end");
+    expect_sticky_clear("at the end");
+  endtask
+
+  // strobes 0 and 79 and none after, so STROBE_EARLY is set at edge 80 and STROBE_MISSING at edge 161
+  task automatic both_bits_set(input string what);
+    plan_new(260);
+    plan_strobes = '{0, 79};
+    expect_early_first = 80;
+    expect_early_last = 80;
+    expect_missing = 161;
+    supervision_run(what);
+  endtask
+
   // serial, watchdog and verdict
 
   initial begin
@@ -2196,6 +2679,7 @@
       "enable_toggle":  test_enable_toggle();
       "map_overrun":    test_map_overrun();
       "strobe_hold":    test_strobe_hold();
+      "strobe_supervision": test_strobe_supervision();
       default:          fail({"unknown test ", test});
     endcase
     judge_pins(test);
@@ -2208,7 +2692,8 @@
   end
 
   initial begin
-    #(WATCHDOG_NS);
+    wait (clocks_ready);
+    #((test == "strobe_supervision") ? SUPERVISION_WATCHDOG_NS : WATCHDOG_NS);
     fail($sformatf("watchdog: test %s still running at %0t", test, $realtime));
     $display("BENCH FAIL (watchdog)");
     $finish;
diff -ruN a/tb/rx_source.sv b/tb/rx_source.sv
--- a/tb/rx_source.sv	2026-12-21 05:29:09.841361004 +0000
+++ b/tb/rx_source.sv	2026-12-21 05:29:15.711355019 +0000
@@ -34,7 +34,8 @@
       stream[i] = '0;
     loaded = 1'b0;
     if ($value$plusargs("test=%s", test)) begin
-      path = {"tests/cases/bench/", test, "_rx.hex"};
+      // strobe_supervision plays the vectors of the strobe_hold cases that it repeats
+      path = {"tests/cases/bench/", (test == "strobe_supervision") ? "strobe_hold" : test, "_rx.hex"};
       file = $fopen(path, "r");
       if (file != 0) begin
         $fclose(file);
