`timescale 1ps/1ps

module lockstep_tb;

  localparam int PORTS = 8;
  localparam int NODES = 9;
  localparam int FRAME = 80;
  localparam int CORE_HALF_PS = 416;
  localparam int LINK_HALF_PS = 8 * CORE_HALF_PS;
  localparam int RING_HALF_PS = 5000;
  localparam int RING_RESET_WAIT = 8;

  // partition registers
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] STATUS_CLEAR = 8'h02;
  localparam logic [7:0] COEF_DATA0 = 8'h04;
  localparam logic [7:0] COEF_WRITE = 8'h08;
  localparam logic [7:0] PORT_ID = 8'h0F;

  // top registers
  localparam logic [7:0] MAP_END = 8'hA0;
  localparam logic [7:0] BEAM_ENABLE = 8'hF0;
  localparam logic [7:0] TOP_STATUS = 8'hF1;
  localparam logic [7:0] TOP_STATUS_CLEAR = 8'hF2;
  localparam logic [7:0] MAP_CMD = 8'hF3;
  localparam logic [7:0] TOP_ID = 8'hFF;

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [1:0] OP_BROADCAST = 2'b11;

  // every kind of stimulus that a passing run must have seen at least once
  localparam int KINDS = 32;
  localparam string KIND_NAMES [KINDS] = '{
    "frames", "rx_samples", "tx_samples",
    "reset_core", "reset_ring", "reset_rx", "reset_tx", "reset_together",
    "port_enable", "port_disable", "beam_enable", "beam_disable", "broadcast",
    "status_clear_top", "status_clear_port", "map_write", "map_burst", "clear_drop", "swap",
    "swap_all_beams_off", "read_top", "read_port", "coef_write",
    "strobe_on_time", "strobe_early", "strobe_close", "strobe_cut", "strobe_missing", "strobe_held",
    "rx_gap", "rx_pause", "tx_fast"
  };

  int unsigned seed;
  bit          trace;
  longint      run_cycles;
  longint      cycle;
  longint      ring_cycle;
  longint      compare_from;
  longint      events [string];

  // pins

  logic          core_clk;
  logic          core_rst_n;
  logic          frame_strobe;
  logic          rx_clk [PORTS];
  logic          rx_rst_n [PORTS];
  logic          rx_valid [PORTS];
  logic [31:0]   rx_data [PORTS];
  logic          tx_clk [PORTS];
  logic          tx_rst_n [PORTS];
  logic          ring_clk;
  logic          ring_rst_n;
  logic          ring_in_valid;
  logic [15:0]   ring_in_data;

  wire           old_tx_valid [PORTS];
  wire  [31:0]   old_tx_data [PORTS];
  wire           old_ring_out_valid;
  wire  [15:0]   old_ring_out_data;
  wire  [103:0]  old_scan_out;
  wire           new_tx_valid [PORTS];
  wire  [31:0]   new_tx_data [PORTS];
  wire           new_ring_out_valid;
  wire  [15:0]   new_ring_out_data;
  wire  [103:0]  new_scan_out;

`define LOCKSTEP_LINKS(n, side) \
    .rx_clk_``n   (rx_clk[n]), \
    .rx_rst_n_``n (rx_rst_n[n]), \
    .rx_valid_``n (rx_valid[n]), \
    .rx_data_``n  (rx_data[n]), \
    .tx_clk_``n   (tx_clk[n]), \
    .tx_rst_n_``n (tx_rst_n[n]), \
    .tx_valid_``n (side``_tx_valid[n]), \
    .tx_data_``n  (side``_tx_data[n]),

`define LOCKSTEP_PINS(side) \
    .core_clk       (core_clk), \
    .core_rst_n     (core_rst_n), \
    .frame_strobe   (frame_strobe), \
    `LOCKSTEP_LINKS(0, side) \
    `LOCKSTEP_LINKS(1, side) \
    `LOCKSTEP_LINKS(2, side) \
    `LOCKSTEP_LINKS(3, side) \
    `LOCKSTEP_LINKS(4, side) \
    `LOCKSTEP_LINKS(5, side) \
    `LOCKSTEP_LINKS(6, side) \
    `LOCKSTEP_LINKS(7, side) \
    .ring_clk       (ring_clk), \
    .ring_rst_n     (ring_rst_n), \
    .ring_in_valid  (ring_in_valid), \
    .ring_in_data   (ring_in_data), \
    .ring_out_valid (side``_ring_out_valid), \
    .ring_out_data  (side``_ring_out_data), \
    .test_mode      (1'b0), \
    .scan_en        (1'b0), \
    .scan_in        (104'd0), \
    .scan_out       (side``_scan_out)

  r11_ffbr_top dut_old (
    `LOCKSTEP_PINS(old)
  );

  ffbr_top dut_new (
    `LOCKSTEP_PINS(new)
  );

  // comparison

  logic   comparing;
  longint compare_events [64];
  longint compare_checks;

  // the first mismatches, by number in the generated name table or, for memory words, by name
  localparam int SHOWN = 20;

  int     mismatches;
  int     mismatch_index [SHOWN];
  string  mismatch_name [SHOWN];
  string  mismatch_clock [SHOWN];
  longint mismatch_time [SHOWN];
  longint mismatch_cycle [SHOWN];

  function automatic void lockstep_register(input int index);
    if (mismatches < SHOWN) begin
      mismatch_index[mismatches] = index;
      mismatch_time[mismatches] = $time;
      mismatch_cycle[mismatches] = cycle;
    end
    mismatches++;
  endfunction

  function automatic void lockstep_mismatch(input string name, input string clock);
    if (mismatches < SHOWN) begin
      mismatch_index[mismatches] = -1;
      mismatch_name[mismatches] = name;
      mismatch_clock[mismatches] = clock;
      mismatch_time[mismatches] = $time;
      mismatch_cycle[mismatches] = cycle;
    end
    mismatches++;
  endfunction

`include "lockstep_compare.svh"

  // outputs, at the falling edge of their clock
  for (genvar b = 0; b < PORTS; b++) begin : g_outputs
    always @(negedge tx_clk[b])
      if (comparing && {old_tx_valid[b], old_tx_data[b]} !== {new_tx_valid[b], new_tx_data[b]})
        lockstep_mismatch($sformatf("tx_valid_%0d, tx_data_%0d", b, b), $sformatf("tx_clk_%0d", b));
  end

  always @(negedge ring_clk)
    if (comparing && {old_ring_out_valid, old_ring_out_data} !== {new_ring_out_valid, new_ring_out_data})
      lockstep_mismatch("ring_out_valid, ring_out_data", "ring_clk");

  // the run stops at the end of the time step that found the first mismatch
  always @(negedge core_clk)
    if (mismatches > 0)
      finish_run();

  function automatic void count(input string kind);
    if (comparing) begin
      if (trace && kind != "rx_samples" && kind != "tx_samples")
        $display("event %s at core cycle %0d", kind, cycle);
      if (events.exists(kind))
        events[kind]++;
      else
        events[kind] = 1;
    end
  endfunction

  // clocks
  // every clock edge falls on a multiple of 4 ps and every ring edge on 1 beyond one, so that the reset pins,
  // which move at 2 beyond one, never meet an edge and no comparison meets a change of its own registers

  int link_phase_ps [2 * PORTS];
  int tx_half_ps [PORTS];
  int ring_phase_ps;
  logic phases_ready = 1'b0;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", run_cycles))
      run_cycles = 32000;
    trace = $test$plusargs("trace");
    for (int i = 0; i < 2 * PORTS; i++)
      link_phase_ps[i] = 4 * int'($urandom_range(2 * LINK_HALF_PS / 4 - 1));
    for (int b = 0; b < PORTS; b++)
      tx_half_ps[b] = LINK_HALF_PS;
    ring_phase_ps = 4 * int'($urandom_range(2 * RING_HALF_PS / 4 - 1)) + 1;
    phases_ready = 1'b1;
  end

  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_HALF_PS);
      core_clk = ~core_clk;
    end
  end

  for (genvar b = 0; b < PORTS; b++) begin : g_link_clock
    initial begin
      rx_clk[b] = 1'b0;
      wait (phases_ready);
      #(link_phase_ps[b] + 4);
      forever begin
        rx_clk[b] = ~rx_clk[b];
        #(LINK_HALF_PS);
      end
    end

    initial begin
      tx_clk[b] = 1'b0;
      wait (phases_ready);
      #(link_phase_ps[PORTS + b] + 4);
      forever begin
        tx_clk[b] = ~tx_clk[b];
        #(tx_half_ps[b]);
      end
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (phases_ready);
    #(ring_phase_ps);
    forever begin
      ring_clk = ~ring_clk;
      #(RING_HALF_PS);
    end
  end

  initial begin
    cycle = 0;
    ring_cycle = 0;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  task automatic wait_cycles(input longint count);
    repeat (count) @(negedge core_clk);
  endtask

  // delay to the next time at 2 beyond a multiple of 4 ps
  task automatic to_reset_grid();
    #((6 - int'($time % 4)) % 4);
  endtask

  // rx traffic, random valid at the link rate

  int rx_percent [PORTS];

  for (genvar b = 0; b < PORTS; b++) begin : g_rx
    initial begin
      rx_valid[b] = 1'b0;
      rx_data[b] = '0;
      rx_percent[b] = 100;
    end

    always @(negedge rx_clk[b]) begin
      rx_valid[b] = int'($urandom_range(99)) < rx_percent[b];
      rx_data[b] = $urandom;
      if (rx_valid[b] && rx_rst_n[b])
        count("rx_samples");
    end

    always @(negedge tx_clk[b])
      if (old_tx_valid[b] === 1'b1)
        count("tx_samples");
  end

  // frame strobe, every 80 cycles unless an event moves or stops it

  logic   strobe_on;
  longint strobe_next;
  longint strobe_last;
  int     strobe_hold;

  initial begin
    frame_strobe = 1'b0;
    strobe_on = 1'b0;
    strobe_next = 0;
    strobe_last = -1;
    strobe_hold = 0;
  end

  always @(negedge core_clk) begin
    if (strobe_hold > 0) begin
      strobe_hold--;
      frame_strobe = 1'b1;
    end else if (strobe_on && cycle >= strobe_next) begin
      frame_strobe = 1'b1;
      if (strobe_last >= 0 && cycle - strobe_last >= FRAME - 3 && cycle - strobe_last < FRAME)
        count("strobe_close");
      if (strobe_last >= 0 && cycle - strobe_last < FRAME)
        count("strobe_early");
      else if (strobe_last >= 0 && cycle - strobe_last > FRAME)
        count("strobe_missing");
      else if (strobe_last >= 0)
        count("strobe_on_time");
      strobe_last = cycle;
      strobe_next = cycle + FRAME;
    end else begin
      frame_strobe = 1'b0;
    end
  end

  // ring host
  // packets to one node start at least three ring cycles apart, except in a burst, and the host waits eight
  // ring cycles after a ring reset before its first word

  logic [15:0] packet_header [$];
  logic [15:0] packet_data [$];
  logic        packet_spaced [$];
  longint      node_free [NODES];
  logic        data_next;
  logic [15:0] data_word;
  int          ring_hold;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    data_next = 1'b0;
    ring_hold = RING_RESET_WAIT;
    for (int n = 0; n < NODES; n++)
      node_free[n] = 0;
  end

  function automatic int node_of_port(input int port);
    return (port < 4) ? port + 1 : 12 - port;
  endfunction

  function automatic bit packet_ready(input logic [15:0] header, input logic spaced);
    if (!spaced)
      return 1'b1;
    if (header[11:10] == OP_BROADCAST) begin
      for (int n = 1; n < NODES; n++)
        if (node_free[n] > ring_cycle)
          return 1'b0;
      return 1'b1;
    end
    return node_free[header[15:12]] <= ring_cycle;
  endfunction

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_in_valid = 1'b0;
      ring_in_data = '0;
      data_next = 1'b0;
      ring_hold = RING_RESET_WAIT;
    end else if (data_next) begin
      ring_in_data = data_word;
      data_next = 1'b0;
    end else if (ring_hold > 0) begin
      ring_hold--;
      ring_in_valid = 1'b0;
      ring_in_data = '0;
    end else if (packet_header.size() > 0 && packet_ready(packet_header[0], packet_spaced[0])) begin
      ring_in_valid = 1'b1;
      ring_in_data = packet_header[0];
      data_word = packet_data[0];
      data_next = 1'b1;
      if (packet_header[0][11:10] == OP_BROADCAST) begin
        for (int n = 1; n < NODES; n++)
          node_free[n] = ring_cycle + 3;
      end else begin
        node_free[packet_header[0][15:12]] = ring_cycle + 3;
      end
      void'(packet_header.pop_front());
      void'(packet_data.pop_front());
      void'(packet_spaced.pop_front());
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = '0;
    end
  end

  task automatic ring_packet(input int node, input logic [1:0] op, input logic [7:0] address, input logic [15:0] data,
                             input logic spaced = 1'b1);
    packet_header.push_back({(op == OP_BROADCAST) ? 4'h0 : 4'(node), op, 2'b00, address});
    packet_data.push_back(data);
    packet_spaced.push_back(spaced);
  endtask

  task automatic ring_drain();
    while (packet_header.size() > 0 || data_next)
      @(negedge ring_clk);
  endtask

  // the host's own record of the enables, to restore them after a core reset
  logic [7:0] beam_enables;
  logic [7:0] port_enables;

  task automatic write_beam_enables(input logic [7:0] value);
    for (int b = 0; b < PORTS; b++) begin
      if (value[b] && !beam_enables[b])
        count("beam_enable");
      if (!value[b] && beam_enables[b])
        count("beam_disable");
    end
    beam_enables = value;
    ring_packet(0, OP_WRITE, BEAM_ENABLE, {8'd0, value});
  endtask

  task automatic write_port_enable(input int port, input logic value);
    count(value ? "port_enable" : "port_disable");
    port_enables[port] = value;
    ring_packet(node_of_port(port), OP_WRITE, CTRL, {15'd0, value});
  endtask

  task automatic restore_enables();
    for (int b = 0; b < PORTS; b++)
      if (port_enables[b])
        ring_packet(node_of_port(b), OP_WRITE, CTRL, 16'd1);
    ring_packet(0, OP_WRITE, BEAM_ENABLE, {8'd0, beam_enables});
  endtask

  // resets

  task automatic hold_reset(input int domain, input int length_ps);
    to_reset_grid();
    case (domain)
      0: core_rst_n = 1'b0;
      1: ring_rst_n = 1'b0;
      default: if (domain < 2 + PORTS) rx_rst_n[domain - 2] = 1'b0; else tx_rst_n[domain - 2 - PORTS] = 1'b0;
    endcase
    #(4 * (length_ps / 4));
    case (domain)
      0: core_rst_n = 1'b1;
      1: ring_rst_n = 1'b1;
      default: if (domain < 2 + PORTS) rx_rst_n[domain - 2] = 1'b1; else tx_rst_n[domain - 2 - PORTS] = 1'b1;
    endcase
  endtask

  // from under one period of the domain's clock to about forty
  function automatic int reset_length_ps(input int domain);
    int period;
    period = (domain == 0) ? 2 * CORE_HALF_PS : (domain == 1) ? 2 * RING_HALF_PS : 2 * LINK_HALF_PS;
    return int'($urandom_range(period / 3, 40 * period));
  endfunction

  task automatic reset_alone(input int domain);
    case (domain)
      0: count("reset_core");
      1: count("reset_ring");
      default: count((domain < 2 + PORTS) ? "reset_rx" : "reset_tx");
    endcase
    hold_reset(domain, reset_length_ps(domain));
    if (domain == 0) begin
      wait_cycles(int'($urandom_range(4, 200)));
      restore_enables();
    end
  endtask

  // every pin low in turn, then high again in a random order
  task automatic reset_together();
    int order [2 + 2 * PORTS];
    count("reset_together");
    for (int i = 0; i < 2 + 2 * PORTS; i++)
      order[i] = i;
    order.shuffle();
    for (int i = 0; i < 2 + 2 * PORTS; i++) begin
      to_reset_grid();
      case (order[i])
        0: core_rst_n = 1'b0;
        1: ring_rst_n = 1'b0;
        default: if (order[i] < 2 + PORTS) rx_rst_n[order[i] - 2] = 1'b0; else tx_rst_n[order[i] - 2 - PORTS] = 1'b0;
      endcase
      #(4 * $urandom_range(0, 100));
    end
    #(4 * $urandom_range(1, 5000));
    order.shuffle();
    for (int i = 0; i < 2 + 2 * PORTS; i++) begin
      to_reset_grid();
      case (order[i])
        0: core_rst_n = 1'b1;
        1: ring_rst_n = 1'b1;
        default: if (order[i] < 2 + PORTS) rx_rst_n[order[i] - 2] = 1'b1; else tx_rst_n[order[i] - 2 - PORTS] = 1'b1;
      endcase
      #(4 * $urandom_range(0, 2000));
    end
    wait_cycles(int'($urandom_range(4, 200)));
    restore_enables();
  endtask

  // configuration events

  task automatic map_writes(input int words, input logic spaced);
    for (int i = 0; i < words; i++) begin
      count("map_write");
      ring_packet(0, OP_WRITE, 8'($urandom_range(MAP_END - 1)), 16'($urandom_range(255)), spaced);
    end
  endtask

  task automatic swap(input logic clear_drop);
    count("swap");
    if (clear_drop)
      count("clear_drop");
    ring_packet(0, OP_WRITE, MAP_CMD, {14'd0, clear_drop, 1'b1});
  endtask

  // every beam off for longer than the switch's 12 cycles, a swap armed, taken at the next strobe
  task automatic swap_all_beams_off();
    logic [7:0] kept;
    count("swap_all_beams_off");
    kept = beam_enables;
    write_beam_enables(8'd0);
    ring_drain();
    wait_cycles(int'($urandom_range(40, 300)));
    map_writes(int'($urandom_range(1, 4)), 1'b1);
    swap(1'($urandom_range(1)));
    ring_drain();
    wait_cycles(int'($urandom_range(20, 3 * FRAME)));
    write_beam_enables(kept == 8'd0 ? 8'hFF : kept);
  endtask

  task automatic coefficient_write(input int port);
    count("coef_write");
    for (int i = 0; i < 4; i++)
      ring_packet(node_of_port(port), OP_WRITE, COEF_DATA0 + 8'(i), 16'($urandom));
    ring_packet(node_of_port(port), OP_WRITE, COEF_WRITE, 16'($urandom_range(63)));
  endtask

  task automatic strobe_event();
    case ($urandom_range(3))
      0: strobe_next = (strobe_last >= 0 ? strobe_last : cycle) + longint'($urandom_range(1, FRAME - 1));
      1: strobe_next = strobe_next + FRAME * longint'($urandom_range(1, 2));
      2: strobe_next = strobe_next + longint'($urandom_range(1, 20));
      default: begin
        @(negedge core_clk);
        while (frame_strobe !== 1'b1)
          @(negedge core_clk);
        strobe_hold = int'($urandom_range(1, 12));
        count("strobe_held");
      end
    endcase
    if (strobe_next <= cycle)
      strobe_next = cycle + 1;

    // STROBE_EARLY or STROBE_MISSING, once set, cleared again
    if ($urandom_range(1)) begin
      wait_cycles(int'($urandom_range(2 * FRAME, 4 * FRAME)));
      count("status_clear_top");
      ring_packet(0, OP_WRITE, TOP_STATUS_CLEAR, 16'($urandom) | 16'h0060);
    end
  endtask

  // The strobe after the next one comes 77 to 79 cycles after it. It cuts no frame short, so two whole band_in
  // frames follow each other one to three cycles apart. Every other time a further strobe comes one to three
  // cycles later, no later than 80 cycles after the one before the close strobe, and cuts the close strobe's frame
  // short after one sample.
  task automatic strobe_close();
    longint earlier;
    @(negedge core_clk);
    while (frame_strobe !== 1'b1)
      @(negedge core_clk);
    earlier = strobe_last;
    strobe_next = strobe_last + longint'($urandom_range(FRAME - 3, FRAME - 1));
    if ($urandom_range(1)) begin
      while (strobe_last == earlier)
        @(negedge core_clk);
      if (strobe_last - earlier < FRAME) begin
        strobe_next = strobe_last + longint'($urandom_range(1, earlier + FRAME - strobe_last));
        count("strobe_cut");
      end
    end
  endtask

  // The tx clock at twice its rate empties the tx FIFO, and each empty read toggles the underflow flag. Half of
  // the bursts end in a tx reset six frames later, which finds the toggle odd about half the time.
  task automatic tx_fast(input int port);
    count("tx_fast");
    tx_half_ps[port] = LINK_HALF_PS / 2;
    wait_cycles(FRAME * int'($urandom_range(1, 4)));
    tx_half_ps[port] = LINK_HALF_PS;
    if ($urandom_range(1)) begin
      wait_cycles(6 * FRAME);
      reset_alone(2 + PORTS + port);
    end
  endtask

  task automatic random_event();
    int port;
    port = int'($urandom_range(PORTS - 1));
    case ($urandom_range(99))
      0, 1, 2, 3: reset_alone(0);
      4, 5, 6: reset_alone(1);
      7, 8, 9, 10, 11: reset_alone(2 + port);
      12, 13, 14, 15, 16: reset_alone(2 + PORTS + port);
      17, 18: reset_together();
      19, 20, 21, 22, 23, 24: write_port_enable(port, ~port_enables[port]);
      25, 26, 27, 28, 29: write_beam_enables(beam_enables ^ (8'd1 << port));
      30, 31: write_beam_enables(8'($urandom));
      32, 33, 34, 35: begin
        count("status_clear_top");
        ring_packet(0, OP_WRITE, TOP_STATUS_CLEAR, 16'($urandom));
      end
      36, 37, 38, 39: begin
        count("status_clear_port");
        ring_packet(node_of_port(port), OP_WRITE, STATUS_CLEAR, 16'($urandom));
      end
      40, 41, 42, 43, 44, 45: begin
        map_writes(int'($urandom_range(1, 20)), 1'b1);
        if ($urandom_range(1))
          swap(1'($urandom_range(1)));
      end
      46, 47: begin
        count("map_burst");
        map_writes(int'($urandom_range(3, 12)), 1'b0);
        swap(1'b0);
      end
      48, 49: begin
        count("clear_drop");
        ring_packet(0, OP_WRITE, MAP_CMD, 16'd2);
      end
      50, 51, 52: swap(1'($urandom_range(1)));
      53, 54, 55: swap_all_beams_off();
      56, 57, 58: begin
        count("read_top");
        ring_packet(0, OP_READ, ($urandom_range(2) == 0) ? TOP_ID : ($urandom_range(1) ? TOP_STATUS : BEAM_ENABLE),
                    16'd0);
      end
      59, 60, 61: begin
        count("read_port");
        ring_packet(node_of_port(port), OP_READ, 8'($urandom_range(1) ? STATUS : ($urandom_range(1) ? CTRL : PORT_ID)),
                    16'd0);
      end
      62, 63, 64, 65, 66: coefficient_write(port);
      67, 68: begin
        count("broadcast");
        if ($urandom_range(1)) begin
          ring_packet(0, OP_BROADCAST, STATUS_CLEAR, 16'($urandom));
        end else begin
          port_enables = 8'hFF;
          ring_packet(0, OP_BROADCAST, CTRL, 16'd1);
        end
      end
      69, 70, 71, 72, 73, 74, 75, 76, 77: strobe_event();
      78, 79, 80, 81: begin
        count("rx_gap");
        rx_percent[port] = int'($urandom_range(40, 99));
      end
      // a pause sets RX_UNDERFLOW, which a later STATUS_CLEAR takes back
      82, 83: begin
        count("rx_pause");
        rx_percent[port] = 0;
        wait_cycles(int'($urandom_range(FRAME, 4 * FRAME)));
        rx_percent[port] = 100;
        wait_cycles(int'($urandom_range(1, 2 * FRAME)));
        count("status_clear_port");
        ring_packet(node_of_port(port), OP_WRITE, STATUS_CLEAR, 16'($urandom) | 16'h0001);
      end
      84, 85, 86, 87: rx_percent[port] = 100;
      88, 89: strobe_close();
      90, 91: tx_fast(port);
      default: wait_cycles(int'($urandom_range(1, 2 * FRAME)));
    endcase
  endtask

  // run

  longint compared_cycles;
  logic   finished = 1'b0;

  function automatic void finish_run();
    int missing;
    if (finished)
      return;
    finished = 1'b1;
    compared_cycles = cycle - compare_from;
    events["frames"] = compared_cycles / FRAME;
    $display("seed %0d: %0d core cycles compared (%0d frames), %0d register, %0d word and %0d memory comparisons a core cycle",
             seed, compared_cycles, compared_cycles / FRAME, LOCKSTEP_REGISTERS, LOCKSTEP_WORDS, LOCKSTEP_MEMORIES);
    $display("registers compared: %0d (%0d bits), memories compared: %0d (%0d bits), words compared: %0d (%0d bits) of %0d memories, clocks: %0d",
             LOCKSTEP_REGISTERS, LOCKSTEP_REGISTER_BITS, LOCKSTEP_MEMORIES, LOCKSTEP_MEMORY_BITS, LOCKSTEP_WORDS,
             LOCKSTEP_WORD_BITS, LOCKSTEP_WORD_MEMORIES, LOCKSTEP_CLOCKS);
    for (int i = 0; i < LOCKSTEP_CLOCKS; i++)
      $display("clock %s: %0d comparisons", LOCKSTEP_CLOCK_NAMES[i], compare_events[i]);
    $display("register checks: %0d", compare_checks);
    missing = 0;
    for (int i = 0; i < KINDS; i++) begin
      $display("EVENT %-20s %0d", KIND_NAMES[i], events.exists(KIND_NAMES[i]) ? events[KIND_NAMES[i]] : 0);
      if (!events.exists(KIND_NAMES[i]) || events[KIND_NAMES[i]] == 0)
        missing++;
    end
    for (int i = 0; i < mismatches && i < SHOWN; i++) begin
      if (mismatch_index[i] >= 0) begin
        mismatch_name[i] = LOCKSTEP_NAMES[mismatch_index[i]];
        mismatch_clock[i] = LOCKSTEP_NAME_CLOCKS[mismatch_index[i]];
      end
      $display("LOCKSTEP MISMATCH %s on %s at %0t ps, core cycle %0d", mismatch_name[i], mismatch_clock[i],
               mismatch_time[i], mismatch_cycle[i]);
    end
    if (mismatches > 0) begin
      $display("FIRST MISMATCH: %s at core cycle %0d", mismatch_name[0], mismatch_cycle[0]);
      $display("LOCKSTEP FAIL: %0d mismatches", mismatches);
    end else if (missing > 0) begin
      $display("LOCKSTEP FAIL: %0d kinds of event never happened", missing);
    end else if (compare_checks == 0) begin
      $display("LOCKSTEP FAIL: no register was compared");
    end else begin
      $display("LOCKSTEP PASS");
    end
    $finish;
  endfunction

  initial begin
    comparing = 1'b0;
    compare_checks = 0;
    mismatches = 0;
    for (int i = 0; i < 64; i++)
      compare_events[i] = 0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    for (int b = 0; b < PORTS; b++) begin
      rx_rst_n[b] = 1'b0;
      tx_rst_n[b] = 1'b0;
    end
    beam_enables = 8'd0;
    port_enables = 8'd0;

    // first reset of every domain, released in a random order
    #(4 * 2 * RING_HALF_PS + 2);
    for (int domain = 0; domain < 2 + 2 * PORTS; domain++) begin
      to_reset_grid();
      case (domain)
        0: core_rst_n = 1'b1;
        1: ring_rst_n = 1'b1;
        default: if (domain < 2 + PORTS) rx_rst_n[domain - 2] = 1'b1; else tx_rst_n[domain - 2 - PORTS] = 1'b1;
      endcase
      #(4 * $urandom_range(0, 500));
    end
    repeat (4) @(posedge ring_clk);
    repeat (4) @(posedge rx_clk[0]);
    to_reset_grid();
    comparing = 1'b1;
    compare_from = cycle;
    $display("seed %0d: comparison starts at core cycle %0d", seed, cycle);

    // bring-up: every port and beam enabled, a few coefficients, strobes every frame
    for (int b = 0; b < PORTS; b++)
      write_port_enable(b, 1'b1);
    write_beam_enables(8'hFF);
    for (int b = 0; b < PORTS; b++)
      coefficient_write(b);
    strobe_next = cycle + 100;
    strobe_on = 1'b1;

    // the ring queue is kept short, so that each event reaches the designs near the time it is drawn
    while (cycle - compare_from < run_cycles) begin
      random_event();
      wait_cycles(int'($urandom_range(1, FRAME)));
      while (packet_header.size() > 6)
        @(negedge ring_clk);
    end
    ring_drain();
    wait_cycles(4 * FRAME);
    finish_run();
  end

endmodule
