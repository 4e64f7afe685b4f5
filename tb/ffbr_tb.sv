`timescale 1ns/1ps

module ffbr_tb;

  localparam int PORTS = 8;
  localparam int NODES = 9;
  localparam int FRAME = 80;
  localparam int TAPS = 6;
  localparam int COEF_WORDS = 10 * ((TAPS + 1) / 2);
  localparam int IMPULSE = 16384;
  localparam longint END_CYCLE = 22600;
  localparam real WATCHDOG_NS = 50000.0;
  localparam int CORE_RESET_CYCLES = 600;
  localparam int RX_STOP_SETTLE = 32;
  localparam int OVERFLOW_RUN = 1600;
  localparam int OVERFLOW_PERIODS = 40;
  localparam int COMPLETE_EARLIEST = 276;
  localparam int COMPLETE_LATEST = 290;
  localparam int EDGE_FIRST_STROBE = 3;
  localparam int LINK_RETURN_CYCLES = 60;
  localparam int LINK_MARK = 8;
  localparam int QUIET_FROM = 600;
  localparam int RESUME_AT = 900;
  localparam int RING_PS = 10000;
  localparam int RING_FIRST_PS = 3137;
  localparam int CUT_PHASE = 68;
  localparam int CUT_SPREAD = 2;
  localparam int CUT_FLUSH = 1400;
  localparam int CUT_QUIET = 1000;
  localparam int CUT_LEAD = 5 * FRAME + 3;
  localparam int HOLD_PULSE = 16;
  localparam int LAUNCH_FILL = 600;
  localparam int LAUNCH_TRAFFIC = 8;
  localparam string LAUNCH_BUG = "the frame latched before the closing was sent";

  // partition registers
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] STATUS_CLEAR = 8'h02;
  localparam logic [7:0] COEF_DATA0 = 8'h04;
  localparam logic [7:0] COEF_WRITE = 8'h08;
  localparam logic [7:0] PORT_ID = 8'h0F;

  // top registers
  localparam logic [7:0] BEAM_ENABLE = 8'hF0;
  localparam logic [7:0] TOP_STATUS = 8'hF1;
  localparam logic [7:0] TOP_STATUS_CLEAR = 8'hF2;
  localparam logic [7:0] MAP_CMD = 8'hF3;
  localparam logic [7:0] TOP_ID = 8'hFF;

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [1:0] OP_BROADCAST = 2'b11;

  // status bits
  localparam logic [15:0] STICKY = 16'h001F;
  localparam logic [15:0] RUNNING = 16'h0100;
  localparam logic [15:0] COEF_PENDING = 16'h0200;
  localparam logic [15:0] SWAP_ARMED = 16'h0001;
  localparam logic [15:0] SWAP_REFUSED = 16'h0002;
  localparam logic [15:0] MAP_DROPPED = 16'h0004;
  localparam logic [15:0] TOP_OVERRUN = 16'h0008;
  localparam logic [15:0] ACTIVE_BANK = 16'h0010;

  string  test;
  int     errors;
  real    period_ns;
  int     core_ps;
  int     core_low_ps;
  longint cycle;
  longint ring_cycle;
  logic   watch;

  // pins

  logic          core_clk;
  logic          core_rst_n;
  logic          frame_strobe;
  logic          rx_clk [PORTS];
  logic          rx_base_rst_n [PORTS];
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

  // per-port driver and checker controls

  logic        play [PORTS];
  logic        pause [PORTS];
  logic        keep_valid [PORTS];
  logic [1:0]  rx_region [PORTS];
  int          reset_at [PORTS];
  int          reset_length [PORTS];
  logic        source_rst_n [PORTS];
  logic        source_loaded [PORTS];
  int          sent [PORTS];
  longint      start_ps [PORTS];

  logic        arm [PORTS];
  logic [1:0]  tx_region [PORTS];
  logic [1:0]  other_region [PORTS];
  logic [3:0]  candidates [PORTS];
  int          align_after [PORTS];
  logic        compare [PORTS];
  logic        count_gaps [PORTS];
  logic        follow [PORTS];
  logic        require_zero [PORTS];
  logic        require_invalid [PORTS];
  int          peak_threshold [PORTS];
  int          settle [PORTS];
  logic        checker_loaded [PORTS];
  logic        aligned [PORTS];
  int          compared [PORTS];
  int          mismatches [PORTS];
  int          other_mismatches [PORTS];
  int          candidate_mismatches [PORTS][4];
  int          gaps [PORTS];
  int          zero_errors [PORTS];
  int          invalid_errors [PORTS];
  int          unknown_errors [PORTS];
  int          valid_count [PORTS];
  longint      first_cycle [PORTS];
  longint      last_cycle [PORTS];
  real         power_sum [PORTS];
  int          power_count [PORTS];
  int          clamped [PORTS];
  int          peaks [PORTS];
  longint      peak_ps [PORTS][16];
  logic [31:0] peak_data [PORTS][16];
  longint      last_nonzero_ps [PORTS];

  for (genvar b = 0; b < PORTS; b++) begin : gen_port
    assign rx_rst_n[b] = rx_base_rst_n[b] & source_rst_n[b];

    rx_source source (
      .rx_clk       (rx_clk[b]),
      .port         (3'(b)),
      .play         (play[b]),
      .pause        (pause[b]),
      .keep_valid   (keep_valid[b]),
      .region       (rx_region[b]),
      .reset_at     (reset_at[b]),
      .reset_length (reset_length[b]),
      .rx_valid     (rx_valid[b]),
      .rx_data      (rx_data[b]),
      .reset_n      (source_rst_n[b]),
      .loaded       (source_loaded[b]),
      .sent         (sent[b]),
      .start_ps     (start_ps[b])
    );

    tx_checker sink (
      .tx_clk          (tx_clk[b]),
      .tx_valid        (tx_valid[b]),
      .tx_data         (tx_data[b]),
      .port            (3'(b)),
      .cycle           (cycle),
      .watch           (watch),
      .arm             (arm[b]),
      .region          (tx_region[b]),
      .other_region    (other_region[b]),
      .candidates      (candidates[b]),
      .align_after     (align_after[b]),
      .compare         (compare[b]),
      .count_gaps      (count_gaps[b]),
      .follow          (follow[b]),
      .require_zero    (require_zero[b]),
      .require_invalid (require_invalid[b]),
      .peak_threshold  (peak_threshold[b]),
      .settle          (settle[b]),
      .loaded          (checker_loaded[b]),
      .aligned         (aligned[b]),
      .compared        (compared[b]),
      .errors          (mismatches[b]),
      .other_errors    (other_mismatches[b]),
      .candidate_errors (candidate_mismatches[b]),
      .gaps            (gaps[b]),
      .zero_errors     (zero_errors[b]),
      .invalid_errors  (invalid_errors[b]),
      .unknown_errors  (unknown_errors[b]),
      .valid_count     (valid_count[b]),
      .first_cycle     (first_cycle[b]),
      .last_cycle      (last_cycle[b]),
      .power_sum       (power_sum[b]),
      .power_count     (power_count[b]),
      .clamped         (clamped[b]),
      .peaks           (peaks[b]),
      .peak_ps         (peak_ps[b]),
      .peak_data       (peak_data[b]),
      .last_nonzero_ps (last_nonzero_ps[b])
    );
  end

  function automatic int node_of(input int port);
    return (port < 4) ? port + 1 : 12 - port;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR: %s", message);
  endtask

  // clocks

  int rx_first_ps [PORTS];
  int tx_first_ps [PORTS];
  logic clocks_ready = 1'b0;

  function automatic int rx_phase(input int port);
    if (test == "enable_toggle")
      return (5 * port + 3) % 8;
    if (test == "reset_link")
      return (3 * port + 1) % 8;
    return (2 * port) % 8;
  endfunction

  initial begin
    errors = 0;
    watch = 1'b0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8333;
    core_ps = int'(period_ns * 1000.0);
    core_low_ps = core_ps / 2;
    for (int b = 0; b < PORTS; b++) begin
      rx_first_ps[b] = core_low_ps + 8 * core_ps + rx_phase(b) * core_ps + core_ps / 2;
      tx_first_ps[b] = core_low_ps + 8 * core_ps + ((3 * b + 1) % 8) * core_ps + core_ps / 4;
    end
    clocks_ready = 1'b1;
  end

  initial begin
    core_clk = 1'b0;
    wait (clocks_ready);
    forever begin
      #(core_low_ps / 1000.0);
      core_clk = 1'b1;
      #((core_ps - core_low_ps) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // link slips, as periods of half length or whole periods without an edge
  int rx_quick [PORTS];
  int tx_quick [PORTS];
  int tx_stopped [PORTS];
  logic link_down [PORTS];
  longint link_back_ps [PORTS];
  longint tx_back_ps [PORTS];
  int slip_at [PORTS];
  int slip_periods [PORTS];
  int slip_rate [PORTS];

  initial
    for (int b = 0; b < PORTS; b++) begin
      slip_at[b] = -1;
      slip_periods[b] = 0;
      slip_rate[b] = 2;
      rx_quick[b] = 0;
      tx_quick[b] = 0;
      tx_stopped[b] = 0;
      link_down[b] = 1'b0;
    end

  // rx and tx run at exactly eight core periods, locked as the converter links are, each port at its own phase
  for (genvar b = 0; b < PORTS; b++) begin : gen_clock
    initial begin
      int half_ps;
      rx_clk[b] = 1'b0;
      wait (clocks_ready);
      #(rx_first_ps[b] / 1000.0);
      forever begin
        if (link_down[b]) begin
          while (link_down[b])
            #(8 * core_ps / 1000.0);
          link_back_ps[b] = longint'($realtime * 1000.0);
        end
        if (slip_at[b] >= 0 && sent[b] == slip_at[b]) begin
          rx_quick[b] = slip_periods[b];
          slip_at[b] = -1;
        end
        half_ps = (rx_quick[b] > 0) ? 4 * core_ps / slip_rate[b] : 4 * core_ps;
        if (rx_quick[b] > 0)
          rx_quick[b]--;
        rx_clk[b] = 1'b1;
        #(half_ps / 1000.0);
        rx_clk[b] = 1'b0;
        #(half_ps / 1000.0);
      end
    end

    initial begin
      int half_ps;
      tx_clk[b] = 1'b0;
      wait (clocks_ready);
      #(tx_first_ps[b] / 1000.0);
      forever begin
        if (link_down[b]) begin
          while (link_down[b])
            #(8 * core_ps / 1000.0);
          tx_back_ps[b] = longint'($realtime * 1000.0);
        end else if (tx_stopped[b] > 0) begin
          tx_stopped[b]--;
          #(8 * core_ps / 1000.0);
        end else begin
          half_ps = (tx_quick[b] > 0) ? 2 * core_ps : 4 * core_ps;
          if (tx_quick[b] > 0)
            tx_quick[b]--;
          tx_clk[b] = 1'b1;
          #(half_ps / 1000.0);
          tx_clk[b] = 1'b0;
          #(half_ps / 1000.0);
        end
      end
    end
  end

  // the ring clock is left free-running at 10 ns, so its phase drifts against the core
  initial begin
    ring_clk = 1'b0;
    #(RING_FIRST_PS / 1000.0);
    forever begin
      ring_clk = 1'b1;
      #(RING_PS / 2000.0);
      ring_clk = 1'b0;
      #(RING_PS / 2000.0);
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  initial begin
    cycle = 0;
    ring_cycle = 0;
  end

  task automatic wait_cycle(input longint target);
    do
      @(negedge core_clk);
    while (cycle < target);
  endtask

  task automatic wait_cycles(input longint count);
    wait_cycle(cycle + count);
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_rx(input int count);
    repeat (count) @(negedge rx_clk[0]);
  endtask

  // frame strobe

  longint strobe_next;
  int     strobe_period;
  logic   strobe_on;
  logic   strobe_high;
  int     strobe_count;

  initial begin
    frame_strobe = 1'b0;
    strobe_on = 1'b0;
    strobe_high = 1'b0;
    strobe_period = FRAME;
    strobe_next = 0;
    strobe_count = 0;
  end

  always @(negedge core_clk) begin
    if (strobe_high) begin
      frame_strobe = 1'b1;
    end else if (strobe_on && cycle == strobe_next) begin
      frame_strobe = 1'b1;
      strobe_count++;
      strobe_next = strobe_next + strobe_period;
    end else begin
      frame_strobe = 1'b0;
    end
  end

  // one strobe alone, high at the rising edge that ends core cycle at
  task automatic single_strobe(input longint at);
    strobe_next = at;
    strobe_on = 1'b1;
    wait_cycle(at + 1);
    strobe_on = 1'b0;
  endtask

  // a new phase only ever delays the next strobe, since an early strobe cuts short the output frame in progress
  task automatic set_strobe_phase(input int phase);
    longint next;
    next = (strobe_on && strobe_next > cycle + 4) ? strobe_next : cycle + 4;
    while ((next - phase) % FRAME != 0)
      next++;
    strobe_next = next;
  endtask

  // ring host

  localparam int PACKETS = 4096;

  logic [15:0] packet_header [PACKETS];
  logic [15:0] packet_data [PACKETS];
  longint      packet_start [PACKETS];
  longint      packet_cycle [PACKETS];
  logic [15:0] read_value [PACKETS];
  int          queued;
  int          driven;
  int          returned;
  longint      last_start;
  longint      node_free [NODES];
  logic        driver_data_next;
  logic        monitor_data_next;
  logic [15:0] monitor_header;
  logic        ring_quiet;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    queued = 0;
    driven = 0;
    returned = 0;
    last_start = 0;
    for (int n = 0; n < NODES; n++)
      node_free[n] = 0;
    driver_data_next = 1'b0;
    monitor_data_next = 1'b0;
    ring_quiet = 1'b0;
  end

  // one driver sends the queued packets in order, back to back where their starts allow
  always @(negedge ring_clk) begin
    if (driver_data_next) begin
      ring_in_data = packet_data[driven];
      driven++;
      driver_data_next = 1'b0;
    end else if (driven < queued && packet_start[driven] <= ring_cycle + 1) begin
      ring_in_valid = 1'b1;
      ring_in_data = packet_header[driven];
      driver_data_next = 1'b1;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = '0;
    end
  end

  // core cycle count at the ring edge that takes each header
  always @(posedge ring_clk)
    if (driver_data_next)
      packet_cycle[driven] = cycle;

  function automatic logic [15:0] returned_header(input logic [15:0] header);
    logic [3:0] hop;
    logic [1:0] op;
    hop = header[15:12];
    op = header[11:10];
    if (op == OP_WRITE || op == OP_READ) begin
      if (hop < NODES)
        return {4'h0, 2'b00, 2'b00, header[7:0]};
      return {hop - 4'(NODES), op, 2'b00, header[7:0]};
    end
    return header;
  endfunction

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      monitor_data_next = 1'b0;
    end else if (watch && $isunknown(ring_out_valid)) begin
      fail($sformatf("ring_out_valid unknown at %0t", $realtime));
    end else if (ring_out_valid) begin
      if (ring_quiet)
        fail($sformatf("ring word %04h at %0t while the ring must be quiet", ring_out_data, $realtime));
      if (!monitor_data_next) begin
        monitor_header = ring_out_data;
        monitor_data_next = 1'b1;
      end else begin
        monitor_data_next = 1'b0;
        if (returned >= driven) begin
          fail($sformatf("ring packet %04h %04h returned with none outstanding", monitor_header, ring_out_data));
        end else begin
          if (monitor_header !== returned_header(packet_header[returned]))
            fail($sformatf("ring packet %0d returned header %04h, expected %04h", returned, monitor_header, returned_header(packet_header[returned])));
          if (packet_header[returned][11:10] == OP_READ && packet_header[returned][15:12] < NODES)
            read_value[returned] = ring_out_data;
          else if (ring_out_data !== packet_data[returned])
            fail($sformatf("ring packet %0d returned data %04h, expected %04h", returned, ring_out_data, packet_data[returned]));
          returned++;
        end
      end
    end
  end

  // a packet that ignores the spacing goes straight behind the one queued before it
  task automatic ring_enqueue(input int node, input logic [1:0] op, input logic [7:0] address, input logic [15:0] data,
                              input bit spaced, output int serial);
    longint start;
    start = ring_cycle + 2;
    if (last_start + 2 > start)
      start = last_start + 2;
    if (spaced) begin
      if (op == OP_BROADCAST) begin
        for (int n = 1; n < NODES; n++)
          if (node_free[n] > start)
            start = node_free[n];
      end else if (node_free[node] > start) begin
        start = node_free[node];
      end
    end
    if (op == OP_BROADCAST) begin
      for (int n = 1; n < NODES; n++)
        node_free[n] = start + 3;
    end else begin
      node_free[node] = start + 3;
    end
    last_start = start;
    serial = queued;
    packet_header[queued] = {(op == OP_BROADCAST) ? 4'h0 : 4'(node), op, 2'b00, address};
    packet_data[queued] = data;
    packet_start[queued] = start;
    queued++;
  endtask

  task automatic ring_send(input int node, input logic [1:0] op, input logic [7:0] address, input logic [15:0] data,
                           input bit spaced, output int serial);
    ring_enqueue(node, op, address, data, spaced, serial);
    while (driven <= serial)
      @(negedge ring_clk);
  endtask

  task automatic ring_write(input int node, input logic [7:0] address, input logic [15:0] data);
    int serial;
    ring_send(node, OP_WRITE, address, data, 1'b1, serial);
  endtask

  // a write whose header meets the ring edge that sets ring_cycle to start
  task automatic ring_write_at(input int node, input logic [7:0] address, input logic [15:0] data, input longint start,
                               output int serial);
    if (start < ring_cycle + 2 || start < last_start + 2 || start < node_free[node])
      fail($sformatf("ring write to node %0d address %02h cannot start at ring cycle %0d", node, address, start));
    node_free[node] = start + 3;
    last_start = start;
    serial = queued;
    packet_header[queued] = {4'(node), OP_WRITE, 2'b00, address};
    packet_data[queued] = data;
    packet_start[queued] = start;
    queued++;
    while (driven <= serial)
      @(negedge ring_clk);
  endtask

  // rising core edges before a time, and the distance to the nearest one
  function automatic longint core_cycle_at(input longint ps);
    if (ps <= core_low_ps)
      return 0;
    return (ps - core_low_ps - 1) / core_ps + 1;
  endfunction

  function automatic int core_edge_distance(input longint ps);
    int offset;
    offset = int'((ps - core_low_ps) % core_ps);
    return (offset < core_ps - offset) ? offset : core_ps - offset;
  endfunction

  function automatic longint ring_edge_ps(input longint index);
    return RING_FIRST_PS + (index - 1) * RING_PS;
  endfunction

  task automatic ring_broadcast(input logic [7:0] address, input logic [15:0] data);
    int serial;
    ring_send(0, OP_BROADCAST, address, data, 1'b1, serial);
  endtask

  task automatic ring_wait_return(input int serial, input string what);
    longint limit;
    limit = ring_cycle + 200;
    while (returned <= serial && ring_cycle < limit)
      @(negedge ring_clk);
    if (returned <= serial)
      fail($sformatf("ring packet %0d (%s) did not return", serial, what));
  endtask

  task automatic ring_read(input int node, input logic [7:0] address, output logic [15:0] value);
    int serial;
    ring_send(node, OP_READ, address, 16'h0000, 1'b1, serial);
    ring_wait_return(serial, $sformatf("read of node %0d address %02h", node, address));
    value = read_value[serial];
  endtask

  task automatic ring_settle();
    ring_wait_return(queued - 1, "settle");
  endtask

  // packets still travelling when the ring is reset are lost
  task automatic ring_forget();
    returned = driven;
  endtask

  task automatic expect_field(input int node, input logic [7:0] address, input logic [15:0] mask, input logic [15:0] value,
                              input string what);
    logic [15:0] got;
    ring_read(node, address, got);
    if ((got & mask) !== value)
      fail($sformatf("%s: node %0d address %02h reads %04h, expected %04h under mask %04h", what, node, address, got, value, mask));
  endtask

  // the reads of all eight partitions travel the ring together
  task automatic expect_sticky(input logic [15:0] value, input string what);
    int first;
    int serial;
    first = queued;
    for (int b = 0; b < PORTS; b++)
      ring_enqueue(node_of(b), OP_READ, STATUS, 16'h0000, 1'b1, serial);
    ring_wait_return(serial, what);
    for (int b = 0; b < PORTS; b++)
      if ((read_value[first + b] & STICKY) !== value)
        fail($sformatf("%s: port %0d status reads %04h, expected sticky bits %04h", what, b, read_value[first + b], value));
  endtask

  task automatic expect_sticky_clear(input string when);
    expect_sticky(16'h0000, {"sticky bits ", when});
  endtask

  task automatic clear_sticky(input logic [15:0] bits);
    ring_broadcast(STATUS_CLEAR, bits);
    ring_settle();
  endtask

  // configuration

  logic [63:0] coef_words [COEF_WORDS];
  logic [7:0]  map_codes [4 * 160];
  logic        coef_loaded;
  logic        map_loaded;

  initial begin
    int file;
    string path;
    coef_loaded = 1'b0;
    map_loaded = 1'b0;
    for (int i = 0; i < 4 * 160; i++)
      map_codes[i] = 8'hFF;
    path = "tests/cases/bench/coef_words.hex";
    file = $fopen(path, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh(path, coef_words);
      coef_loaded = 1'b1;
    end
    wait (clocks_ready);
    path = {"tests/cases/bench/", test, "_map.hex"};
    file = $fopen(path, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh(path, map_codes);
      map_loaded = 1'b1;
    end
  end

  function automatic logic [7:0] identity_code(input int address);
    return {3'(address / 20), 5'(address % 20)};
  endfunction

  task automatic load_coefficients();
    if (!coef_loaded)
      fail("coefficient words missing");
    for (int w = 0; w < COEF_WORDS; w++) begin
      for (int f = 0; f < 4; f++)
        ring_broadcast(COEF_DATA0 + 8'(f), coef_words[w][16 * f +: 16]);
      ring_broadcast(COEF_WRITE, 16'(w));
    end
  endtask

  task automatic write_map(input int index, input bit full);
    if (!map_loaded)
      fail($sformatf("map %0d of this run missing", index));
    for (int a = 0; a < 160; a++)
      if (full || map_codes[index * 160 + a] != identity_code(a))
        ring_write(0, 8'(a), {8'h00, map_codes[index * 160 + a]});
  endtask

  task automatic enable_ports(input logic [7:0] beams);
    ring_write(0, BEAM_ENABLE, {8'h00, beams});
    if (beams == 8'hFF) begin
      ring_broadcast(CTRL, 16'h0001);
    end else begin
      for (int b = 0; b < PORTS; b++)
        if (beams[b])
          ring_write(node_of(b), CTRL, 16'h0001);
    end
    ring_settle();
    wait_rx(40);
  endtask

  task automatic swap_map();
    ring_write(0, MAP_CMD, 16'h0001);
    ring_settle();
    wait_cycles(3 * FRAME);
    wait_ring(20);
  endtask

  // streams and checks

  task automatic start_streams(input logic [7:0] ports, input logic [1:0] region);
    for (int b = 0; b < PORTS; b++)
      if (ports[b]) begin
        rx_region[b] = region;
        play[b] = 1'b1;
      end
  endtask

  task automatic stop_streams(input logic [7:0] ports);
    for (int b = 0; b < PORTS; b++)
      if (ports[b])
        play[b] = 1'b0;
  endtask

  task automatic arm_checkers(input logic [7:0] ports, input logic [1:0] region, input logic [1:0] other);
    for (int b = 0; b < PORTS; b++)
      if (ports[b]) begin
        arm[b] = 1'b0;
        tx_region[b] = region;
        other_region[b] = other;
        compare[b] = 1'b1;
        count_gaps[b] = 1'b1;
      end
    repeat (2) @(negedge tx_clk[0]);
    repeat (2) @(negedge tx_clk[7]);
    for (int b = 0; b < PORTS; b++)
      if (ports[b])
        arm[b] = 1'b1;
  endtask

  task automatic hold_checkers(input logic [7:0] ports);
    for (int b = 0; b < PORTS; b++)
      if (ports[b]) begin
        compare[b] = 1'b0;
        count_gaps[b] = 1'b0;
      end
  endtask

  int other_used;

  task automatic judge_ports(input logic [7:0] ports, input int minimum, input string what);
    for (int b = 0; b < PORTS; b++)
      if (ports[b]) begin
        if (!checker_loaded[b])
          fail($sformatf("%s: port %0d has no expected samples", what, b));
        $display("%s: port %0d compared %0d samples, %0d differ (%0d from the second expectation), %0d gaps",
                 what, b, compared[b], mismatches[b], other_mismatches[b], gaps[b]);
        if (!aligned[b])
          fail($sformatf("%s: port %0d sent no non-zero sample to align on", what, b));
        if (compared[b] < minimum)
          fail($sformatf("%s: port %0d compared %0d samples, fewer than %0d", what, b, compared[b], minimum));
        if (mismatches[b] != 0 && other_mismatches[b] != 0)
          fail($sformatf("%s: port %0d output differs from the model", what, b));
        if (mismatches[b] != 0 && other_mismatches[b] == 0)
          other_used++;
        if (gaps[b] != 0)
          fail($sformatf("%s: port %0d tx_valid fell %0d times in steady state", what, b, gaps[b]));
      end
  endtask

  task automatic judge_pins(input string what);
    for (int b = 0; b < PORTS; b++) begin
      if (zero_errors[b] != 0)
        fail($sformatf("%s: port %0d sent %0d non-zero samples where zeros were due", what, b, zero_errors[b]));
      if (invalid_errors[b] != 0)
        fail($sformatf("%s: port %0d raised tx_valid %0d times where it must stay low", what, b, invalid_errors[b]));
      if (unknown_errors[b] != 0)
        fail($sformatf("%s: port %0d tx_valid unknown %0d times", what, b, unknown_errors[b]));
    end
  endtask

  function automatic real decibels(input real ratio);
    return 20.0 * $log10(ratio);
  endfunction

  function automatic real amplitude_db(input int port, input real reference);
    if (power_count[port] == 0)
      return -200.0;
    return decibels($sqrt(power_sum[port] / power_count[port]) / reference);
  endfunction

  function automatic real to_cycles(input longint ps);
    return real'(ps - core_low_ps) / core_ps;
  endfunction

  task automatic require_vectors();
    for (int b = 0; b < PORTS; b++) begin
      if (!source_loaded[b])
        fail($sformatf("rx vectors of %s missing (run tb/make_vectors.py)", test));
      if (!checker_loaded[b])
        fail($sformatf("tx vectors of %s missing (run tb/make_vectors.py)", test));
    end
  endtask

  // bring-up

  task automatic power_on();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    for (int b = 0; b < PORTS; b++) begin
      rx_base_rst_n[b] = 1'b0;
      tx_rst_n[b] = 1'b0;
      play[b] = 1'b0;
      pause[b] = 1'b0;
      keep_valid[b] = 1'b0;
      rx_region[b] = 2'd0;
      reset_at[b] = -1;
      reset_length[b] = 0;
      arm[b] = 1'b0;
      tx_region[b] = 2'd0;
      other_region[b] = 2'd0;
      candidates[b] = 4'd0;
      align_after[b] = -1;
      compare[b] = 1'b0;
      count_gaps[b] = 1'b0;
      follow[b] = 1'b0;
      require_zero[b] = 1'b0;
      require_invalid[b] = 1'b0;
      peak_threshold[b] = 0;
      settle[b] = 200;
    end
    wait (clocks_ready);
    wait_cycle(40);
    core_rst_n = 1'b1;
    wait_ring(4);
    ring_rst_n = 1'b1;
    for (int b = 0; b < PORTS; b++) begin
      rx_base_rst_n[b] = 1'b1;
      tx_rst_n[b] = 1'b1;
    end
    wait_cycles(16);
    watch = 1'b1;
    set_strobe_phase(37);
    strobe_on = 1'b1;
  endtask

  task automatic bring_up(input int map_index, input bit swap);
    require_vectors();
    fork
      load_coefficients();
      if (map_index >= 0)
        write_map(map_index, 1'b0);
    join
    if (swap) begin
      swap_map();
      expect_field(0, TOP_STATUS, ACTIVE_BANK | SWAP_ARMED, ACTIVE_BANK, "map swap before traffic");
    end
    enable_ports(8'hFF);
  endtask

  // phase of the strobe after a start, in core cycles modulo a frame
  function automatic real strobe_phase(input longint ps);
    real phase;
    phase = real'(strobe_next) - to_cycles(ps);
    return phase - FRAME * $floor(phase / FRAME);
  endfunction

  // restarts every port so that the strobe phases sit two core cycles apart around the cycle at
  // which the transform's done pulse passes cycle 64, and names the ports whose done pulse then
  // falls at cycles 65 to 71
  task automatic calibrate_staging(input real boundary_low, input real lowest);
    longint play_cycle [PORTS];
    longint first_ps [PORTS];
    real    latency [PORTS];
    real    phase [PORTS];
    int     order [PORTS];
    bit     found;

    ring_broadcast(CTRL, 16'h0000);
    ring_settle();
    wait_cycles(10 * FRAME);
    stop_streams(8'hFF);
    for (int b = 0; b < PORTS; b++)
      arm[b] = 1'b0;
    ring_broadcast(CTRL, 16'h0001);
    ring_settle();
    wait_rx(40);

    // ports b and b + 4 share an rx phase, so each half of the window takes one port of each phase
    for (int b = 0; b < PORTS; b++) begin
      real low_end;
      low_end = boundary_low - 3.0 + 8.0 * (b / 4);
      first_ps[b] = rx_first_ps[b];
      while (to_cycles(first_ps[b]) < real'(cycle + 24))
        first_ps[b] += 8 * core_ps;
      for (int n = 0; n < 10; n++) begin
        real offset;
        offset = strobe_phase(first_ps[b]) - low_end;
        offset = offset - FRAME * $floor(offset / FRAME);
        if (offset < 8.0)
          break;
        first_ps[b] += 8 * core_ps;
      end
      play_cycle[b] = longint'($floor(to_cycles(first_ps[b]))) - 6;
      rx_region[b] = 2'd0;
      peak_threshold[b] = IMPULSE / 2;
    end
    // start in order of the planned cycles
    for (int started = 0; started < PORTS; started++) begin
      int first;
      first = -1;
      for (int b = 0; b < PORTS; b++)
        if (!play[b] && (first < 0 || play_cycle[b] < play_cycle[first]))
          first = b;
      wait_cycle(play_cycle[first]);
      play[first] = 1'b1;
    end
    arm_checkers(8'hFF, 2'd0, 2'd0);
    wait_cycles(25 * 8 + 2600);
    judge_ports(8'hFF, 100, "staging calibration");

    for (int b = 0; b < PORTS; b++) begin
      // the recorded start keeps whole nanoseconds, so it only has to name the planned rx edge
      if (start_ps[b] < first_ps[b] - 1000 || start_ps[b] > first_ps[b] + 1000)
        fail($sformatf("staging calibration: port %0d started at %0d ps, planned %0d ps", b, start_ps[b], first_ps[b]));
      phase[b] = strobe_phase(first_ps[b]) - (boundary_low - 3.0);
      phase[b] = phase[b] - FRAME * $floor(phase[b] / FRAME);
      latency[b] = -1.0;
      if (peaks[b] != 1)
        fail($sformatf("staging calibration: port %0d gave %0d samples above half the impulse", b, peaks[b]));
      else
        latency[b] = real'(peak_ps[b][0] - (first_ps[b] + 25 * 8 * core_ps)) / core_ps;
      $display("staging calibration: port %0d latency %0.2f core cycles, strobe %0.1f cycles after its start", b, latency[b],
               strobe_phase(first_ps[b]));
      order[b] = b;
    end
    for (int i = 0; i < PORTS; i++)
      for (int j = 0; j + 1 < PORTS - i; j++)
        if (phase[order[j]] > phase[order[j + 1]]) begin
          int swap;
          swap = order[j];
          order[j] = order[j + 1];
          order[j + 1] = swap;
        end

    // a later strobe moves the done pulse later, so the frame waits one period more from the
    // port whose done pulse passes cycle 64; a port at most seven cycles above one that does not
    // wait has its done pulse at cycles 65 to 71
    found = 1'b0;
    for (int i = 1; i < PORTS; i++) begin
      int below;
      below = order[i - 1];
      if (latency[below] >= 0.0 && latency[below] < lowest + FRAME / 2 && latency[order[i]] >= lowest + FRAME / 2)
        for (int j = i; j < PORTS; j++)
          if (latency[order[j]] >= lowest + FRAME / 2 && phase[order[j]] - phase[below] <= 7.0) begin
            found = 1'b1;
            $display("staging calibration: port %0d has its frame done pulse at cycles 65 to %0d", order[j],
                     64 + int'($ceil(phase[order[j]] - phase[below])));
          end
    end
    if (!found)
      fail("staging calibration: no port waits one period more next to a port within seven cycles that does not");
  endtask

  // workload: latency at staggered starts, a stop after frames staged late, then the mixing map on all beams

  task automatic test_workload();
    longint base;
    real    latency [PORTS];
    real    phase [PORTS];
    real    lowest;
    real    highest;
    logic   low [PORTS];
    int     order [PORTS];
    real    completion;
    real    completion_after;
    real    completion_by;
    real    staging_low;
    real    start_mean;
    bit     placed;
    int     measured;
    longint cycles;
    int     samples;
    int     sample_cycles;
    int     transform_cycles;

    bring_up(0, 1'b0);

    // calibration: starts ten core cycles apart, one impulse per beam
    $display("workload: calibration from core cycle %0d", cycle);
    base = cycle + 16;
    base = base + (8 - base % 8) % 8;
    for (int b = 0; b < PORTS; b++) begin
      wait_cycle(base + 10 * b);
      peak_threshold[b] = IMPULSE / 2;
      start_streams(8'(1 << b), 2'd0);
    end
    arm_checkers(8'hFF, 2'd0, 2'd0);
    wait_cycle(base + 70 + 25 * 8 + 2600);

    measured = 0;
    lowest = 1.0e9;
    highest = 0.0;
    for (int b = 0; b < PORTS; b++) begin
      phase[b] = real'(strobe_next) - to_cycles(start_ps[b]);
      phase[b] = phase[b] - FRAME * $floor(phase[b] / FRAME);
      if (peaks[b] != 1) begin
        fail($sformatf("calibration: port %0d gave %0d samples above half the impulse", b, peaks[b]));
        latency[b] = -1.0;
      end else begin
        latency[b] = real'(peak_ps[b][0] - (start_ps[b] + 25 * 8 * core_ps)) / core_ps;
        measured++;
        if (latency[b] < lowest)
          lowest = latency[b];
        if (latency[b] > highest)
          highest = latency[b];
        $display("calibration: port %0d latency %0.2f core cycles, strobe %0.1f cycles after its start", b, latency[b], phase[b]);
      end
    end
    judge_ports(8'hFF, 100, "calibration impulse");
    if (measured > 0)
      $display("FIGURE latency_cycles %0d", int'($ceil(lowest)));

    // ports in the low group latch their frame without an alignment wait
    for (int b = 0; b < PORTS; b++) begin
      low[b] = latency[b] >= 0.0 && latency[b] < lowest + FRAME / 2;
      order[b] = b;
    end
    for (int i = 0; i < PORTS; i++)
      for (int j = 0; j + 1 < PORTS - i; j++)
        if (phase[order[j]] > phase[order[j + 1]]) begin
          int swap;
          swap = order[j];
          order[j] = order[j + 1];
          order[j + 1] = swap;
        end
    placed = 1'b0;
    completion = 0.0;
    staging_low = -1.0;
    for (int i = 0; i < PORTS; i++) begin
      int previous;
      previous = order[(i + PORTS - 1) % PORTS];
      if (latency[previous] >= 0.0 && low[previous] && latency[order[i]] > lowest + FRAME / 2)
        staging_low = phase[previous];
      if (low[order[i]] && latency[previous] > lowest + FRAME / 2) begin
        real gap;
        gap = phase[order[i]] - phase[previous];
        if (gap < 0.0)
          gap += FRAME;
        completion = phase[order[i]] - gap / 2.0;
        completion_after = phase[previous];
        completion_by = phase[previous] + gap;
        placed = 1'b1;
      end
    end
    if (measured == PORTS && highest - lowest > FRAME + FRAME / 2)
      fail($sformatf("calibration: latencies spread over %0.1f cycles", highest - lowest));
    if (!placed)
      fail("calibration: no port latched its frame one strobe late next to one without a wait, so the frame completion was not located");
    else begin
      bit in_window;
      $display("calibration: frame completion about %0.1f cycles after a port's start", completion);
      // the located completion, modulo a frame, must meet the window that the interface gives
      in_window = 1'b0;
      for (int shift = -1; shift <= 1; shift++)
        if (completion_after < real'(COMPLETE_LATEST % FRAME + shift * FRAME) &&
            completion_by >= real'(COMPLETE_EARLIEST % FRAME + shift * FRAME))
          in_window = 1'b1;
      if (!in_window)
        fail($sformatf("calibration: frames complete %0.1f to %0.1f cycles after a start, modulo a frame, outside %0d to %0d",
                       completion_after, completion_by, COMPLETE_EARLIEST, COMPLETE_LATEST));
    end

    // the stop after the second calibration meets ports whose last frame was staged for the next
    // period, and the exact comparison after the restart shows that it is never used
    if (placed && staging_low >= 0.0)
      calibrate_staging(staging_low, lowest);
    else
      fail("calibration: the frame done boundary was not located");

    // restart every port with the workload map active
    ring_broadcast(CTRL, 16'h0000);
    ring_settle();
    wait_cycles(10 * FRAME);
    stop_streams(8'hFF);
    for (int b = 0; b < PORTS; b++) begin
      arm[b] = 1'b0;
      peak_threshold[b] = 0;
    end
    swap_map();
    expect_field(0, TOP_STATUS, ACTIVE_BANK | SWAP_ARMED, ACTIVE_BANK, "workload map swap");
    ring_broadcast(CTRL, 16'h0001);
    ring_settle();
    wait_rx(40);

    $display("workload: data from core cycle %0d", cycle);
    start_streams(8'hFF, 2'd1);
    arm_checkers(8'hFF, 2'd1, 2'd1);
    start_mean = 0.0;
    for (int b = 0; b < PORTS; b++)
      start_mean += to_cycles(start_ps[b]) / PORTS;
    set_strobe_phase(int'(start_mean + completion + FRAME / 2) % FRAME);
    $display("FIGURE power_from_ns %0d", int'(real'(cycle) * period_ns));

    wait_cycle(END_CYCLE);
    $display("FIGURE power_to_ns %0d", int'(real'(cycle) * period_ns));
    judge_ports(8'hFF, 300, "workload");

    sample_cycles = 0;
    transform_cycles = 0;
    for (int b = 0; b < PORTS; b++) begin
      cycles = last_cycle[b] - first_cycle[b];
      samples = valid_count[b] - 1;
      if (samples < 10) begin
        fail($sformatf("workload: port %0d sent too few samples to time", b));
      end else begin
        if ((cycles + samples - 1) / samples > sample_cycles)
          sample_cycles = int'((cycles + samples - 1) / samples);
        if ((10 * cycles + samples - 1) / samples > transform_cycles)
          transform_cycles = int'((10 * cycles + samples - 1) / samples);
      end
    end
    $display("FIGURE sample_cycles %0d", sample_cycles);
    $display("FIGURE transform_cycles %0d", transform_cycles);

    expect_sticky_clear("after the workload");
    for (int b = 0; b < PORTS; b++)
      expect_field(node_of(b), STATUS, RUNNING, RUNNING, $sformatf("port %0d running", b));
    expect_field(0, TOP_STATUS, 16'h001F, ACTIVE_BANK, "top status after the workload");
  endtask

  // idle: every port disabled, every clock running

  task automatic test_idle();
    logic [15:0] value;
    if (!source_loaded[0])
      fail("rx vectors of idle missing (run tb/make_vectors.py)");
    for (int b = 0; b < PORTS; b++)
      require_invalid[b] = 1'b1;
    start_streams(8'hFF, 2'd0);
    for (int round = 0; round < 2; round++) begin
      expect_field(0, TOP_ID, 16'hFFFF, 16'h4654, "top ID");
      expect_field(0, BEAM_ENABLE, 16'h00FF, 16'h0000, "beam enables");
      expect_field(0, TOP_STATUS, 16'h001F, 16'h0000, "top status");
      for (int b = 0; b < PORTS; b++) begin
        expect_field(node_of(b), PORT_ID, 16'hFFFF, 16'h4642, $sformatf("port %0d ID", b));
        expect_field(node_of(b), CTRL, 16'h0001, 16'h0000, $sformatf("port %0d disabled", b));
        expect_field(node_of(b), STATUS, STICKY | RUNNING, 16'h0000, $sformatf("port %0d status", b));
      end
      if (round == 0)
        wait_cycle(END_CYCLE - 6000);
    end
    wait_cycle(END_CYCLE);
    judge_pins("idle");
  endtask

  // reset of the core domain in mid-traffic

  task automatic test_reset_core();
    int          serial;
    longint      asserted;
    longint      stopped;
    logic [15:0] value;

    bring_up(0, 1'b1);
    write_map(0, 1'b0);
    swap_map();
    expect_field(0, TOP_STATUS, ACTIVE_BANK | SWAP_ARMED, 16'h0000, "second map swap");
    start_streams(8'hFF, 2'd0);
    arm_checkers(8'hFF, 2'd0, 2'd0);
    wait_cycles(1500 + 20 * FRAME);

    // a tx slip on every port runs its FIFO dry, and the samples that follow still come in order
    for (int b = 0; b < PORTS; b++) begin
      count_gaps[b] = 1'b0;
      follow[b] = 1'b1;
      tx_quick[b] = 16;
    end
    wait_cycles(4 * FRAME);
    for (int b = 0; b < PORTS; b++)
      count_gaps[b] = 1'b1;
    wait_cycles(6 * FRAME);
    judge_ports(8'hFF, 150, "tx slip before the core reset");

    // each flag is raised, cleared, and raised again by a second slip
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        for (int b = 0; b < PORTS; b++) begin
          count_gaps[b] = 1'b0;
          tx_quick[b] = 16;
        end
        wait_cycles(4 * FRAME);
        for (int b = 0; b < PORTS; b++)
          count_gaps[b] = 1'b1;
      end
      expect_sticky(16'h0004, $sformatf("tx underflow after tx slip %0d", round));
      clear_sticky(16'h0004);
      expect_sticky_clear($sformatf("after STATUS_CLEAR %0d", round));
    end
    judge_ports(8'hFF, 150, "second tx slip");

    // rx streams stop in mid-data, the cores read zeros, and every output falls to exactly zero
    hold_checkers(8'hFF);
    stop_streams(8'hFF);
    wait_rx(2);
    start_streams(8'hFF, 2'd0);
    wait_cycles(20 * FRAME);
    stop_streams(8'hFF);
    stopped = cycle;
    wait_cycles(RX_STOP_SETTLE * FRAME);
    for (int b = 0; b < PORTS; b++)
      require_zero[b] = 1'b1;
    wait_cycles(4 * FRAME);
    for (int b = 0; b < PORTS; b++)
      require_zero[b] = 1'b0;
    judge_pins("rx streams stopped");
    for (int b = 0; b < PORTS; b++)
      $display("rx stop: port %0d last non-zero sample %0d core cycles after the stop", b, int'(to_cycles(last_nonzero_ps[b])) - stopped);
    expect_sticky(16'h0001, "rx underflow after the rx streams stopped");
    start_streams(8'hFF, 2'd0);
    wait_rx(8);
    clear_sticky(16'h0001);

    // a long rx slip and a stopped tx clock overflow both FIFOs, twice, and the core reset clears the second
    for (int round = 0; round < 2; round++) begin
      for (int b = 0; b < PORTS; b++) begin
        rx_quick[b] = 40;
        tx_stopped[b] = 24;
      end
      wait_cycles(40 * 8);
      expect_sticky(16'h000A, $sformatf("rx and tx overflow %0d", round));
      if (round == 0) begin
        clear_sticky(16'h000A);
        expect_sticky_clear("after clearing the overflows");
      end
    end

    // data in flight again when the reset comes, unchecked
    stop_streams(8'hFF);
    wait_rx(2);
    start_streams(8'hFF, 2'd0);
    wait_cycles(25 * FRAME);

    // ring overruns where the nodes give them
    for (int i = 0; i < 8; i++)
      ring_enqueue(node_of(6), OP_WRITE, STATUS_CLEAR, 16'h0000, 1'b0, serial);
    for (int i = 0; i < 12; i++)
      ring_enqueue(0, OP_WRITE, 8'(100 + i), {8'h00, identity_code(100 + i)}, 1'b0, serial);
    ring_settle();
    wait_ring(20);
    ring_read(node_of(6), STATUS, value);
    $display("reset_core: port 6 status %04h, top status follows", value);
    ring_read(0, TOP_STATUS, value);
    $display("reset_core: top status %04h before the core reset", value);
    if ((value & ACTIVE_BANK) != 16'h0000)
      fail("reset_core: bank 0 not active before the core reset");

    @(negedge core_clk);
    core_rst_n = 1'b0;
    asserted = cycle;
    stop_streams(8'hFF);
    fork
      begin
        wait_cycle(asserted + 40);
        for (int b = 0; b < PORTS; b++)
          require_invalid[b] = 1'b1;
      end

      // writes to unused and read-only addresses must not take a place in the queues, which then
      // hold two writes each that leave on consecutive cycles after the reset
      begin
        logic [15:0] value;
        ring_broadcast(8'h03, 16'h0000);
        ring_broadcast(PORT_ID, 16'h0000);
        ring_broadcast(STATUS_CLEAR, 16'h0000);
        ring_broadcast(CTRL, 16'h0001);
        ring_write(0, 8'hA0, 16'h0000);
        ring_write(0, 8'hA7, 16'h0000);
        ring_write(0, TOP_STATUS, 16'h0000);
        ring_write(0, BEAM_ENABLE, 16'h00FF);
        ring_read(node_of(2), PORT_ID, value);
        if (value !== 16'h4642)
          fail($sformatf("port 2 ID read during the core reset gave %04h", value));
      end

      // a strobe meets the third rising edge after the release, the first cycle out of reset
      begin
        wait_cycle(asserted + CORE_RESET_CYCLES - 1);
        strobe_next = asserted + CORE_RESET_CYCLES + 2;
        wait_cycle(asserted + CORE_RESET_CYCLES);
        core_rst_n = 1'b1;
      end
    join
    ring_settle();
    wait_ring(20);

    for (int b = 0; b < PORTS; b++)
      expect_field(node_of(b), CTRL, 16'h0001, 16'h0001, $sformatf("port %0d enable written during the core reset", b));
    expect_field(0, BEAM_ENABLE, 16'h00FF, 16'h00FF, "beam enables written during the core reset");
    expect_field(0, TOP_STATUS, 16'h001F, 16'h0000, "top status after the core reset");
    expect_sticky_clear("after the core reset");
    for (int b = 0; b < PORTS; b++)
      require_invalid[b] = 1'b0;
    judge_pins("core reset");

    start_streams(8'hFF, 2'd1);
    arm_checkers(8'hFF, 2'd1, 2'd1);
    wait_cycles(1500 + 35 * FRAME);
    judge_ports(8'hFF, 300, "after the core reset");
    expect_sticky_clear("at the end");
  endtask

  // reset of the ring domain in mid-traffic

  task automatic test_reset_ring();
    int          serial;
    int          access;
    logic [15:0] value;

    bring_up(-1, 1'b0);
    start_streams(8'hFF, 2'd0);
    arm_checkers(8'hFF, 2'd0, 2'd0);
    wait_cycles(1500 + 20 * FRAME);

    ring_send(node_of(3), OP_READ, PORT_ID, 16'h0000, 1'b1, serial);
    ring_send(node_of(5), OP_READ, PORT_ID, 16'h0000, 1'b1, serial);
    ring_send(node_of(4), OP_READ, PORT_ID, 16'h0000, 1'b1, serial);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_forget();
    @(negedge ring_clk);
    ring_quiet = 1'b1;
    wait_ring(5);

    // the first word after a ring reset meets the third rising edge, the first that the nodes accept,
    // ahead of the eight cycles that a host waits
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_quiet = 1'b0;
    access = queued;
    packet_header[access] = {4'(node_of(1)), OP_READ, 2'b00, PORT_ID};
    packet_data[access] = 16'h0000;
    packet_start[access] = ring_cycle + 3;
    last_start = ring_cycle + 3;
    queued++;
    ring_wait_return(access, "first read after the ring reset");
    if (returned > access && read_value[access] !== 16'h4642)
      fail($sformatf("reset_ring: the first read after the ring reset returned %04h", read_value[access]));

    expect_field(0, TOP_ID, 16'hFFFF, 16'h4654, "top ID after the ring reset");
    for (int b = 0; b < PORTS; b++) begin
      expect_field(node_of(b), PORT_ID, 16'hFFFF, 16'h4642, $sformatf("port %0d ID after the ring reset", b));
      expect_field(node_of(b), CTRL, 16'h0001, 16'h0001, $sformatf("port %0d enable kept over the ring reset", b));
    end
    expect_field(0, BEAM_ENABLE, 16'h00FF, 16'h00FF, "beam enables kept over the ring reset");
    ring_write(0, TOP_STATUS_CLEAR, 16'h000A);
    wait_ring(20);
    expect_field(0, TOP_STATUS, 16'h001F, 16'h0000, "top status after the ring reset");

    wait_cycles(20 * FRAME);
    judge_ports(8'hFF, 300, "ring reset");
    expect_sticky_clear("after the ring reset");
  endtask

  // rx reset of one beam and tx reset of another in the same traffic

  task automatic test_reset_link();
    longint released;
    bring_up(-1, 1'b0);
    reset_at[3] = 380;
    reset_length[3] = 30;
    start_streams(8'hFF, 2'd0);
    arm_checkers(8'hFF, 2'd0, 2'd0);
    other_region[3] = 2'd1;
    wait (sent[3] >= 392);
    expect_field(node_of(3), STATUS, RUNNING | 16'h0003, RUNNING, "port 3 status during its rx reset");

    // the checker reads at the falling edge what the rising edge before launched, so
    // setting the requirement after the first edge judges tx_valid as the second edge samples it
    wait (sent[5] >= 440);
    @(negedge tx_clk[5]);
    compare[5] = 1'b0;
    count_gaps[5] = 1'b0;
    tx_rst_n[5] = 1'b0;
    $display("reset_link: tx_rst_n_5 low at %0t", $realtime);
    @(posedge tx_clk[5]);
    require_invalid[5] = 1'b1;
    repeat (20) @(negedge tx_clk[5]);
    tx_rst_n[5] = 1'b1;
    released = cycle;
    $display("reset_link: tx_rst_n_5 high at %0t", $realtime);

    // low up to the synchronizer's release on the second rising edge
    repeat (3) @(posedge tx_clk[5]);
    require_invalid[5] = 1'b0;
    compare[5] = 1'b1;
    while (tx_valid[5] !== 1'b1 && cycle < released + 400)
      @(negedge tx_clk[5]);
    if (tx_valid[5] !== 1'b1)
      fail("reset_link: port 5 did not send again within 400 core cycles of the tx reset");
    $display("reset_link: port 5 sent again %0d core cycles after the tx reset ended", cycle - released);
    count_gaps[5] = 1'b1;

    wait_cycle(cycle + (800 - sent[3]) * 8 + 1600);
    other_used = 0;
    judge_ports(8'hFF, 400, "rx and tx reset");
    if (other_used != 0)
      $display("reset_link: port 3 resumed one sample later than before its rx reset");
    else
      $display("reset_link: port 3 resumed at its former alignment");
    judge_pins("tx reset");
    expect_sticky_clear("after the rx and tx resets");
    expect_field(node_of(3), STATUS, RUNNING, RUNNING, "port 3 running after its rx reset");
  endtask

  // R1: channel-edge tone, identity and cross-beam routes, and odd shifts whose sign the frame parities fix

  // strobe that latches frame 0 of a port, counted from the strobe restart; the strobe must not fall
  // inside the window in which the frame may or may not be complete
  task automatic latching_strobe(input int port, input longint first, input string what, output int strobe);
    real complete_from;
    complete_from = to_cycles(start_ps[port]);
    strobe = -1;
    for (int k = 1; k < 16 && strobe < 0; k++) begin
      longint at;
      at = first + (k - 1) * FRAME;
      if (real'(at) >= complete_from + COMPLETE_LATEST) begin
        strobe = k;
      end else if (real'(at) >= complete_from + COMPLETE_EARLIEST) begin
        fail($sformatf("%s: strobe %0d comes %0.1f cycles after port %0d started, inside the completion window", what, k,
                       real'(at) - complete_from, port));
        break;
      end
    end
  endtask

  task automatic test_edge_tone();
    longint played;
    longint first;
    require_vectors();
    fork
      load_coefficients();
      write_map(0, 1'b0);
    join

    // strobes while every beam is disabled are ignored, so the swap's strobe is the first that the switch
    // takes; the strobe then stops, because one near the BEAM_ENABLE write may or may not be taken
    swap_map();
    expect_field(0, TOP_STATUS, ACTIVE_BANK | SWAP_ARMED, ACTIVE_BANK, "map swap before traffic");
    strobe_on = 1'b0;
    enable_ports(8'hFF);

    // beams 4 to 7 start exactly one frame after beams 0 to 3, each at its partner's rx phase, and the
    // strobes fall half a frame from the completion window, so the second latches frame 0 of beams 0 to 3
    for (int b = 0; b < PORTS; b++)
      candidates[b] = 4'b0010;
    arm_checkers(8'hFF, 2'd0, 2'd0);
    played = cycle;
    start_streams(8'h0F, 2'd0);
    wait_rx(3);
    first = longint'($ceil(to_cycles(start_ps[3]))) + (COMPLETE_EARLIEST + COMPLETE_LATEST) / 2 + FRAME / 2 - FRAME;
    strobe_next = first;
    strobe_on = 1'b1;
    wait_cycle(played + FRAME);
    start_streams(8'hF0, 2'd0);
    wait_rx(3);
    for (int b = 0; b < PORTS; b++) begin
      int expected;
      int latched;
      expected = EDGE_FIRST_STROBE + b / 4;
      latching_strobe(b, first, "edge tone", latched);
      latched++;
      if (latched != expected)
        fail($sformatf("edge tone: frame 0 of port %0d meets strobe %0d of the switch, the vectors assume %0d", b, latched, expected));
    end
    $display("edge tone: frame 0 of beams 0 to 3 meets strobe %0d of the switch, of beams 4 to 7 strobe %0d", EDGE_FIRST_STROBE,
             EDGE_FIRST_STROBE + 1);

    wait_cycles(1600 + 40 * FRAME);
    judge_ports(8'hFF, 300, "edge tone");
    for (int b = 0; b < PORTS; b++)
      if (mismatches[b] != 0 && candidate_mismatches[b][1] == 0)
        $display("edge tone: port %0d follows the frame parities the other way round", b);
    for (int b = 0; b < PORTS; b++) begin
      real level;
      level = amplitude_db(b, IMPULSE);
      $display("edge tone: port %0d level %0.3f dB", b, level);
      if (level > 0.5 || level < -0.5)
        fail($sformatf("edge tone: port %0d level %0.2f dB, outside 0.5 dB", b, level));
    end
    expect_sticky_clear("after the edge tone");
  endtask

  // R2: a source disabled while another output maps from it, then restarted

  task automatic test_disable_mapped();
    longint disabled;
    longint origin_ps;
    bring_up(0, 1'b1);

    // the map goes into the other bank too, so that the run reads bank 0 after a second swap
    write_map(0, 1'b0);
    swap_map();
    expect_field(0, TOP_STATUS, ACTIVE_BANK | SWAP_ARMED, 16'h0000, "second map swap");

    start_streams(8'hFF, 2'd0);
    arm_checkers(8'hFF, 2'd0, 2'd0);
    origin_ps = start_ps[0];
    wait_cycles(1500 + 20 * FRAME);

    // port 5 is disabled, and output 0 loses its top enable in mid-frame while its partition runs on
    ring_write(node_of(5), CTRL, 16'h0000);
    disabled = cycle;
    ring_write(0, BEAM_ENABLE, 16'h00FE);
    hold_checkers(8'h25);
    judge_ports(8'h25, 150, "before the disable");
    wait_cycles(10 * FRAME);
    stop_streams(8'h20);
    wait_cycle(disabled + 28 * FRAME);
    require_zero[0] = 1'b1;
    require_zero[2] = 1'b1;
    require_invalid[5] = 1'b1;
    wait_cycles(15 * FRAME);
    require_zero[0] = 1'b0;
    require_zero[2] = 1'b0;
    require_invalid[5] = 1'b0;
    $display("disable: output 2 last non-zero sample %0d core cycles after the disable", int'(to_cycles(last_nonzero_ps[2])) - disabled);
    $display("disable: output 0 last non-zero sample %0d core cycles after its top enable was cleared", int'(to_cycles(last_nonzero_ps[0])) - disabled);
    judge_pins("disabled source");

    // the frame cut by the clear must never follow, so output 0 stays zero until beam 0's second segment
    if (sent[0] < QUIET_FROM + 20 * TAPS + 10 || sent[0] > RESUME_AT - 20)
      fail($sformatf("disable: beam 0 at sample %0d when output 0 is enabled again, outside the quiet part", sent[0]));
    ring_write(0, BEAM_ENABLE, 16'h00FF);
    align_after[0] = RESUME_AT - 40;
    arm_checkers(8'h01, 2'd1, 2'd1);

    ring_write(node_of(5), CTRL, 16'h0001);
    ring_settle();
    wait_rx(40);
    start_streams(8'h20, 2'd1);
    arm_checkers(8'h24, 2'd1, 2'd1);
    wait_cycles(1500 + 30 * FRAME);
    judge_ports(8'h24, 250, "after re-enable");
    judge_ports(8'h01, 150, "after the top enable of output 0 returned");
    judge_ports(8'hDA, 1000, "beside the disabled source");
    expect_sticky_clear("after the disable");
    cut_sweep(origin_ps);
  endtask

  // the clear of output 0's top enable meets each core cycle within CUT_SPREAD of the one in which the output
  // frame's last sample is due, with the same two frames of beam 0 each time; the cut frame must never follow,
  // so the output stays zero after the bit is set again
  int cut_samples;

  always @(negedge tx_clk[0])
    if (tx_valid[0] === 1'b1 && tx_data[0] !== '0)
      cut_samples++;

  task automatic cut_sweep(input longint origin_ps);
    int samples [2 * CUT_SPREAD + 1];
    int fewest;
    int sent_from;
    int cut_to;

    for (int b = 0; b < PORTS; b++)
      keep_valid[b] = 1'b1;
    stop_streams(8'hFF);
    hold_checkers(8'hFF);
    wait_cycles(2 * CUT_FLUSH);
    for (int offset = -CUT_SPREAD; offset <= CUT_SPREAD; offset++) begin
      longint start;
      longint header;
      longint strobe_cut;
      longint first_ps;
      real    lead;
      int     serial;

      // the header's ring edge fixes the cycle in which the write takes effect, and the strobe phase places the
      // frame's last sample against it. Beam 0 restarts on a frame boundary of its port, so that every clear
      // meets the same frames, and the cut strobe latches frame 1, half a frame from its completion window
      start = ring_cycle + 70;
      forever begin
        header = core_cycle_at(ring_edge_ps(start));
        strobe_cut = header - CUT_PHASE - offset;
        lead = real'(strobe_cut - CUT_LEAD) - to_cycles(origin_ps);
        lead = lead - FRAME * $floor(lead / FRAME + 0.5);
        if (core_edge_distance(ring_edge_ps(start)) >= 100 && lead >= -4.0 && lead < 4.0)
          break;
        start++;
      end
      set_strobe_phase(int'(strobe_cut % FRAME));
      first_ps = origin_ps + longint'($floor((real'(strobe_cut - CUT_LEAD) - to_cycles(origin_ps)) / FRAME + 0.5)) * FRAME * core_ps;
      if (strobe_next > strobe_cut - 3 * FRAME || to_cycles(first_ps) < real'(cycle + 16))
        fail($sformatf("enable cut %0d: the clear was planned too late", offset));

      while ($realtime * 1000.0 < real'(first_ps - 8 * core_ps))
        @(negedge core_clk);
      cut_samples = 0;
      start_streams(8'h01, 2'd0);
      ring_write_at(0, BEAM_ENABLE, 16'h00FE, start, serial);
      if (packet_cycle[serial] != header)
        fail($sformatf("enable cut %0d: BEAM_ENABLE header met core cycle %0d, planned %0d", offset, packet_cycle[serial], header));
      stop_streams(8'h01);
      if (start_ps[0] < first_ps - 1000 || start_ps[0] > first_ps + 1000)
        fail($sformatf("enable cut %0d: beam 0 started at %0d ps, planned %0d ps", offset, start_ps[0], first_ps));
      lead = real'(strobe_cut) - to_cycles(start_ps[0]);
      if (lead < COMPLETE_LATEST + FRAME || lead >= COMPLETE_EARLIEST + 2 * FRAME)
        fail($sformatf("enable cut %0d: the strobe comes %0.1f cycles after the stream starts, so it does not latch frame 1",
                       offset, lead));

      wait_cycle(header + CUT_FLUSH);
      samples[offset + CUT_SPREAD] = cut_samples;
      $display("enable cut %0d: clear sent at core cycle %0d, %0d cycles after the strobe, output 0 sent %0d non-zero samples",
               offset, header, header - strobe_cut, cut_samples);
      require_zero[0] = 1'b1;
      ring_write(0, BEAM_ENABLE, 16'h00FF);
      wait_cycles(CUT_QUIET);
      require_zero[0] = 1'b0;
    end

    // a sent frame adds at least one frame of ten samples to the fewest; the sweep must hold the last clear
    // that drops the frame and the first that does not
    fewest = samples[0];
    for (int i = 1; i <= 2 * CUT_SPREAD; i++)
      if (samples[i] < fewest)
        fewest = samples[i];
    cut_to = -CUT_SPREAD - 1;
    sent_from = CUT_SPREAD + 1;
    for (int i = 2 * CUT_SPREAD; i >= 0; i--)
      if (samples[i] < fewest + 10 && cut_to < -CUT_SPREAD)
        cut_to = i - CUT_SPREAD;
    for (int i = 0; i <= 2 * CUT_SPREAD; i++)
      if (samples[i] >= fewest + 10 && sent_from > CUT_SPREAD)
        sent_from = i - CUT_SPREAD;
    if (fewest == 0)
      fail("enable cut: output 0 carried no data before a clear");
    else if (sent_from != cut_to + 1 || cut_to == -CUT_SPREAD - 1 || sent_from == CUT_SPREAD + 1)
      fail($sformatf("enable cut: the frame is dropped up to clear %0d and sent from clear %0d, so the sweep misses the last sample",
                     cut_to, sent_from));
    else
      $display("enable cut: the frame in progress is dropped up to clear %0d and sent from clear %0d", cut_to, sent_from);
    judge_pins("enable cut");
    expect_sticky_clear("after the enable cuts");
  endtask

  // R5: the strobe walks through every phase against the sources

  task automatic judge_candidates(input logic [7:0] ports, input int minimum, input string what);
    for (int b = 0; b < PORTS; b++)
      if (ports[b]) begin
        int kept;
        kept = -1;
        for (int r = 3; r >= 0; r--)
          if (candidates[b][r] && candidate_mismatches[b][r] == 0)
            kept = r;
        $display("%s: port %0d compared %0d samples, differs from the expectations in %0d, %0d, %0d and %0d, %0d gaps",
                 what, b, compared[b], candidate_mismatches[b][0], candidate_mismatches[b][1],
                 candidate_mismatches[b][2], candidate_mismatches[b][3], gaps[b]);
        if (!aligned[b])
          fail($sformatf("%s: port %0d sent no non-zero sample to align on", what, b));
        if (compared[b] < minimum)
          fail($sformatf("%s: port %0d compared %0d samples, fewer than %0d", what, b, compared[b], minimum));
        if (kept < 0)
          fail($sformatf("%s: port %0d output matches none of the expected outcomes", what, b));
        else
          $display("%s: port %0d matches expectation %0d", what, b, kept);
        if (gaps[b] != 0)
          fail($sformatf("%s: port %0d tx_valid fell %0d times in steady state", what, b, gaps[b]));
      end
  endtask

  task automatic test_strobe_sweep();
    longint slipped;
    bring_up(-1, 1'b0);
    start_streams(8'hFF, 2'd0);
    arm_checkers(8'hFF, 2'd0, 2'd0);
    wait_cycles(1500 + 15 * FRAME);
    for (int b = 0; b < PORTS; b++)
      compare[b] = 1'b0;
    strobe_period = FRAME + 1;
    wait_cycles((FRAME + 1) * (FRAME + 1));
    strobe_period = FRAME;
    wait_cycles(10 * FRAME);
    judge_ports(8'hFF, 100, "before the strobe sweep");
    judge_pins("strobe sweep");
    $display("strobe sweep: %0d strobes, one core cycle later each", FRAME + 1);
    expect_sticky_clear("after the strobe sweep");

    // a link slip at eight times the rate fills every rx FIFO during a run of two levels; the full FIFO
    // drops some samples of the second level, never overwrites an unread one, and keeps the rest in order
    for (int b = 0; b < PORTS; b++) begin
      slip_periods[b] = OVERFLOW_PERIODS;
      slip_rate[b] = 8;
      slip_at[b] = OVERFLOW_RUN;
    end
    wait (sent[0] > OVERFLOW_RUN);
    slipped = cycle;
    wait_cycle(slipped + 250);
    for (int b = 0; b < PORTS; b++) begin
      candidates[b] = 4'b1111;
      align_after[b] = OVERFLOW_RUN - 40;
    end
    arm_checkers(8'hFF, 2'd0, 2'd0);
    wait_cycle(slipped + 3000);
    judge_candidates(8'hFF, 200, "rx overflow");
    expect_sticky(16'h0002, "rx overflow during the constant run");
    clear_sticky(16'h0002);
    expect_sticky_clear("after the rx overflow");
  endtask

  // R7: single-channel gain, and full-band inputs up to saturation

  task automatic test_tone_gain();
    bring_up(0, 1'b1);
    start_streams(8'hFF, 2'd0);
    arm_checkers(8'hFF, 2'd0, 2'd0);
    wait_cycles(1600 + 40 * FRAME);
    judge_ports(8'hFF, 300, "tone gain");
    for (int b = 0; b < 4; b++) begin
      real level;
      level = amplitude_db(b, IMPULSE);
      $display("tone gain: port %0d single-channel route at %0.3f dB", b, level);
      if (level > 0.5 || level < -0.5)
        fail($sformatf("tone gain: port %0d at %0.2f dB, outside 0.5 dB", b, level));
    end
    for (int b = 4; b < PORTS; b++)
      $display("tone gain: port %0d full-band input, %0d of %0d samples clamped", b, clamped[b], compared[b]);
    expect_sticky_clear("after the tone gain run");
  endtask

  // R8 and R9: one port toggled in traffic, coefficients reloaded into running ports

  task automatic test_enable_toggle();
    longint started;
    real    first_latency;
    int     measured;
    int     after_toggle;
    longint toggled;

    bring_up(-1, 1'b0);
    keep_valid[6] = 1'b1;
    peak_threshold[6] = IMPULSE / 2;
    start_streams(8'hFF, 2'd0);
    arm_checkers(8'hBF, 2'd0, 2'd0);
    started = cycle;
    toggled = 0;
    fork
      begin
        wait_cycle(started + 3500);
        toggled = cycle;
        for (int i = 0; i < 3; i++) begin
          ring_write(node_of(6), CTRL, 16'h0000);
          wait_cycles(7 * FRAME + 17 * i + 3);
          ring_write(node_of(6), CTRL, 16'h0001);
          wait_cycles(2600);
        end
      end
      begin
        wait_cycle(started + 2000);
        load_coefficients();
      end
    join
    ring_settle();

    $display("enable toggle: port 6 sent %0d samples above half the impulse", peaks[6]);
    measured = 0;
    after_toggle = 0;
    first_latency = 0.0;
    for (int p = 0; p < peaks[6]; p++) begin
      for (int j = 0; j < 16; j++) begin
        real latency;
        latency = real'(peak_ps[6][p] - (start_ps[6] + (25 + 150 * j) * 8 * core_ps)) / core_ps;
        if (latency > 1000.0 && latency < 2150.0) begin
          real difference;
          if (measured == 0)
            first_latency = latency;
          difference = latency - first_latency;
          difference = difference - FRAME * $floor(difference / FRAME + 0.5);
          $display("enable toggle: impulse %0d latency %0.2f core cycles", j, latency);
          if (difference > 0.5 || difference < -0.5)
            fail($sformatf("enable toggle: impulse %0d latency %0.2f, not the first %0.2f plus whole frames", j, latency, first_latency));
          measured++;
          if (to_cycles(peak_ps[6][p]) > real'(toggled))
            after_toggle++;
        end
      end
    end
    if (measured < 4 || after_toggle < 2)
      fail($sformatf("enable toggle: %0d impulses measured, %0d after the first toggle", measured, after_toggle));
    judge_ports(8'hBF, 1000, "enable toggle and coefficient reload");
    judge_pins("enable toggle");
    expect_sticky_clear("after the enable toggles");
    for (int b = 0; b < PORTS; b++)
      expect_field(node_of(b), STATUS, COEF_PENDING | RUNNING, RUNNING, $sformatf("port %0d after the reload", b));
    link_restart();
  endtask

  // every link goes down in traffic, the ports are disabled and enabled again before it returns, and each
  // port must take its first sample on edge 6 or 7 after both its clocks run, which regions 1 to 3 give

  task automatic link_restart();
    stop_streams(8'hFF);
    keep_valid[6] = 1'b0;
    hold_checkers(8'hFF);
    wait_rx(2);
    for (int b = 0; b < PORTS; b++)
      link_down[b] = 1'b1;
    wait_cycles(2 * FRAME);
    ring_broadcast(CTRL, 16'h0000);
    ring_settle();
    wait_cycles(3 * FRAME);
    start_streams(8'hFF, 2'd1);
    ring_broadcast(CTRL, 16'h0001);
    ring_settle();
    wait_cycles(LINK_RETURN_CYCLES);
    for (int b = 0; b < PORTS; b++)
      link_down[b] = 1'b0;
    wait_cycles(2 * 8);

    // stream sample i meets rx edge i + 2 after the rx clock returns
    for (int b = 0; b < PORTS; b++) begin
      int later;
      later = 0;
      while (link_back_ps[b] + later * 8 * core_ps < tx_back_ps[b])
        later++;
      candidates[b] = (later == 0) ? 4'b0110 : 4'b1100;
      $display("link restart: port %0d clocks back at %0.1f (rx) and %0.1f (tx), both run from rx edge %0d", b,
               to_cycles(link_back_ps[b]), to_cycles(tx_back_ps[b]), later + 1);
    end
    arm_checkers(8'hFF, 2'd1, 2'd1);
    wait_cycles(LINK_MARK * 8 + 2600);
    judge_candidates(8'hFF, 150, "link restart");

    // the ports ran with both links down until the disable took effect
    expect_sticky(16'h0009, "link restart");
    clear_sticky(16'h0009);
    expect_sticky_clear("after the link restart");
  endtask

  // R10: map overrun, refused swap, clear and rewrite, write while armed

  task automatic test_map_overrun();
    int          serial;
    logic [15:0] value;

    require_vectors();

    // writes faster than the spacing
    for (int a = 0; a < 40; a++)
      ring_enqueue(0, OP_WRITE, 8'(a), {8'h00, map_codes[160 + a]}, 1'b0, serial);
    ring_settle();
    wait_ring(20);
    ring_read(0, TOP_STATUS, value);
    $display("map overrun: 40 back-to-back map writes leave the top status at %04h", value);

    // four writes held by a core reset overflow the queue of two, and three in every partition's
    @(negedge core_clk);
    core_rst_n = 1'b0;
    for (int i = 0; i < 3; i++)
      ring_broadcast(STATUS_CLEAR, 16'h0000);
    for (int a = 0; a < 4; a++)
      ring_write(0, 8'(a), {8'h00, map_codes[160 + a]});
    wait_ring(10);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_settle();
    wait_ring(20);
    ring_write(0, MAP_CMD, 16'h0001);
    ring_settle();
    wait_cycles(3 * FRAME);
    wait_ring(20);
    expect_field(0, TOP_STATUS, 16'h001F, SWAP_REFUSED | MAP_DROPPED | TOP_OVERRUN, "swap after map writes dropped in a core reset");
    ring_write(0, MAP_CMD, 16'h0002);
    ring_write(0, TOP_STATUS_CLEAR, 16'h000A);
    ring_settle();
    wait_ring(20);
    expect_field(0, TOP_STATUS, 16'h001F, 16'h0000, "after CLEAR_DROP and STATUS_CLEAR");

    // the partitions record their drop with the next accepted write
    fork
      load_coefficients();
      write_map(1, 1'b1);
    join
    for (int b = 0; b < PORTS; b++)
      expect_field(node_of(b), STATUS, STICKY, 16'h0010, $sformatf("port %0d queue overrun in a core reset", b));
    ring_broadcast(STATUS_CLEAR, 16'h0010);
    ring_settle();
    wait_ring(20);
    expect_sticky_clear("after clearing the queue overruns");

    // enabled while the rx streams are silent, the ports wait for samples and can be disabled again
    ring_broadcast(CTRL, 16'h0001);
    ring_settle();
    wait_rx(20);
    ring_broadcast(CTRL, 16'h0000);
    ring_settle();
    wait_cycles(4 * FRAME);
    expect_field(node_of(0), STATUS, RUNNING, 16'h0000, "port 0 after a disable while waiting for samples");

    enable_ports(8'hFF);
    start_streams(8'hFF, 2'd0);
    arm_checkers(8'hFF, 2'd0, 2'd0);

    // the swap falls in the gap between the two data segments
    wait (sent[0] >= 470);
    strobe_next = strobe_next + 15 * FRAME;
    // a write's packet returns 18 ring cycles after it entered, so a read sent after the return sees it
    ring_write(0, MAP_CMD, 16'h0001);
    ring_settle();
    wait_ring(4);
    expect_field(0, TOP_STATUS, SWAP_ARMED | ACTIVE_BANK, SWAP_ARMED, "swap armed before the strobe");
    ring_write(0, 8'(3 * 20 + 4), {8'h00, 3'd6, 5'd31});
    ring_settle();
    wait_ring(4);
    expect_field(0, TOP_STATUS, 16'h001F, SWAP_ARMED | MAP_DROPPED, "map write while the swap is armed");
    wait_cycle(strobe_next);
    $display("map overrun: strobes resume at rx sample %0d of port 0", sent[0]);
    if (sent[0] >= 690)
      fail("map overrun: the swap left the gap between the segments");
    wait_cycles(2 * FRAME);
    wait_ring(20);
    // the refused write stays recorded, since only a command clears the record
    expect_field(0, TOP_STATUS, 16'h001F, ACTIVE_BANK | MAP_DROPPED, "after the swap");
    ring_write(0, MAP_CMD, 16'h0002);
    ring_settle();
    wait_ring(20);
    expect_field(0, TOP_STATUS, 16'h001F, ACTIVE_BANK, "after the second CLEAR_DROP");

    wait_cycle(cycle + (1020 - sent[0]) * 8 + 1600);
    judge_ports(8'hFF, 600, "map overrun");
    expect_sticky_clear("after the map run");
  endtask

  // a swap armed while every beam is disabled, after the switch closed on an edge that sampled a strobe, must
  // wait for the next strobe; the strobe is first held high across the closing, then sent as one pulse at each
  // cycle around the last edge at which the switch is open

  task automatic strobe_hold_case(input int pulse, input string what);
    longint      start;
    longint      header;
    logic [15:0] value;
    logic        bank;
    int          serial;

    start = ring_cycle + 20;
    if (start < last_start + 20)
      start = last_start + 20;
    while (core_edge_distance(ring_edge_ps(start)) < 100)
      start++;
    header = core_cycle_at(ring_edge_ps(start));
    wait_cycle(header - 2 * FRAME);
    strobe_on = 1'b0;
    fork
      ring_write_at(0, BEAM_ENABLE, 16'h0000, start, serial);
      if (pulse < 0) begin
        wait_cycle(header - 8);
        strobe_high = 1'b1;
      end else begin
        single_strobe(header + pulse);
      end
    join
    if (pulse < 0) begin
      ring_wait_return(serial, "beam disable");
      wait_cycles(2 * FRAME);
      strobe_high = 1'b0;
    end
    if (packet_cycle[serial] != header)
      fail($sformatf("%s: BEAM_ENABLE header met core cycle %0d, planned %0d", what, packet_cycle[serial], header));
    ring_settle();
    wait_ring(20);

    ring_read(0, TOP_STATUS, value);
    bank = value[4];
    if ((value & SWAP_ARMED) != 16'h0000)
      fail($sformatf("%s: top status %04h before the swap", what, value));
    ring_write(0, MAP_CMD, 16'h0001);
    ring_settle();
    wait_ring(4);
    expect_field(0, TOP_STATUS, SWAP_ARMED | ACTIVE_BANK, SWAP_ARMED | (bank ? ACTIVE_BANK : 16'h0000),
                 {what, ", swap armed with every beam disabled and no strobe since"});
    single_strobe(cycle + 40);
    wait_ring(20);
    expect_field(0, TOP_STATUS, SWAP_ARMED | ACTIVE_BANK, bank ? 16'h0000 : ACTIVE_BANK, {what, ", after the next strobe"});

    ring_write(0, BEAM_ENABLE, 16'h00FF);
    ring_settle();
    set_strobe_phase(37);
    strobe_on = 1'b1;
    wait_cycles(4 * FRAME);
  endtask

  // a strobe taken on the last edges before the switch closes must not leave its launch behind the gate, where it
  // would start the latched output frame at the next BEAM_ENABLE set without a strobe. Beam 0 alone carries data,
  // started so that its write bus is idle when the switch closes, and stops after the clear. The strobe stops while
  // the beams are enabled again, so that a frame without a strobe is read whole, and every output must stay zero
  int launch_samples [PORTS];

  for (genvar b = 0; b < PORTS; b++) begin : gen_launch
    always @(negedge tx_clk[b])
      if (tx_valid[b] === 1'b1 && tx_data[b] !== '0)
        launch_samples[b]++;
  end

  task automatic launch_hold_case(input int pulse, input int traffic, input string what);
    longint start;
    longint header;
    longint strobe_cut;
    longint first_ps;
    real    lead;
    int     serial;
    int     sent_samples;

    start = ring_cycle + (LAUNCH_FILL + 3 * FRAME) / 12;
    if (start < last_start + 20)
      start = last_start + 20;
    while (core_edge_distance(ring_edge_ps(start)) < 100)
      start++;
    header = core_cycle_at(ring_edge_ps(start));
    strobe_cut = header + pulse;
    set_strobe_phase(int'(strobe_cut % FRAME));
    strobe_on = 1'b1;

    // the strobe comes traffic to traffic + 7 cycles after a frame boundary of beam 0
    first_ps = rx_first_ps[0];
    while (to_cycles(first_ps) < real'(cycle + 16))
      first_ps += 8 * core_ps;
    forever begin
      lead = real'(strobe_cut) - to_cycles(first_ps);
      lead = lead - FRAME * $floor(lead / FRAME);
      if (lead >= traffic && lead < traffic + 8)
        break;
      first_ps += 8 * core_ps;
    end
    if (real'(strobe_cut) - to_cycles(first_ps) < LAUNCH_FILL)
      fail($sformatf("%s: the clear was planned too late", what));
    while ($realtime * 1000.0 < real'(first_ps - 8 * core_ps))
      @(negedge core_clk);
    start_streams(8'h01, 2'd0);
    ring_write_at(0, BEAM_ENABLE, 16'h0000, start, serial);
    if (packet_cycle[serial] != header)
      fail($sformatf("%s: BEAM_ENABLE header met core cycle %0d, planned %0d", what, packet_cycle[serial], header));
    wait_cycle(strobe_cut + 2);
    stop_streams(8'h01);
    if (start_ps[0] < first_ps - 1000 || start_ps[0] > first_ps + 1000)
      fail($sformatf("%s: beam 0 started at %0d ps, planned %0d ps", what, start_ps[0], first_ps));
    wait_cycle(header + CUT_FLUSH);

    strobe_on = 1'b0;
    for (int b = 0; b < PORTS; b++)
      launch_samples[b] = 0;
    ring_write(0, BEAM_ENABLE, 16'h00FF);
    ring_settle();
    wait_cycles(2 * FRAME);
    set_strobe_phase(37);
    strobe_on = 1'b1;
    wait_cycles(CUT_QUIET);
    sent_samples = 0;
    for (int b = 0; b < PORTS; b++)
      if (launch_samples[b] != 0) begin
        sent_samples += launch_samples[b];
        fail($sformatf("%s, beams enabled again with beam 0 stopped: port %0d sent %0d non-zero samples, %s",
                       what, b, launch_samples[b], LAUNCH_BUG));
      end
    if (sent_samples == 0)
      $display("%s: every output zero after the beams were enabled again", what);
  endtask

  // the strobe on the three edges before the last one that the switch samples, each at two phases of beam 0's frames
  task automatic launch_hold_cases();
    if (!source_loaded[0])
      fail($sformatf("rx vectors of %s missing (run tb/make_vectors.py)", test));
    keep_valid[0] = 1'b1;
    for (int traffic = LAUNCH_TRAFFIC; traffic <= LAUNCH_TRAFFIC + 8; traffic += 8)
      for (int pulse = HOLD_PULSE - 3; pulse <= HOLD_PULSE - 1; pulse++)
        launch_hold_case(pulse, traffic, $sformatf("launch: strobe %0d cycles after the disable's header, %0d after a frame boundary",
                                                   pulse, traffic));
    keep_valid[0] = 1'b0;
  endtask

  task automatic test_strobe_hold();
    load_coefficients();
    enable_ports(8'hFF);
    strobe_hold_case(-1, "strobe held across the closing");
    for (int pulse = HOLD_PULSE - 2; pulse <= HOLD_PULSE + 2; pulse++)
      strobe_hold_case(pulse, $sformatf("strobe pulse %0d cycles after the disable's header", pulse));
    launch_hold_cases();
    expect_sticky_clear("after the strobe hold cases");
  endtask

  // serial, watchdog and verdict

  initial begin
    power_on();
    $display("bench: test %s, core period %0d ps", test, core_ps);
    case (test)
      "workload":       test_workload();
      "idle":           test_idle();
      "reset_core":     test_reset_core();
      "reset_ring":     test_reset_ring();
      "reset_link":     test_reset_link();
      "edge_tone":      test_edge_tone();
      "disable_mapped": test_disable_mapped();
      "strobe_sweep":   test_strobe_sweep();
      "tone_gain":      test_tone_gain();
      "enable_toggle":  test_enable_toggle();
      "map_overrun":    test_map_overrun();
      "strobe_hold":    test_strobe_hold();
      default:          fail({"unknown test ", test});
    endcase
    judge_pins(test);
    $display("bench: %0d core cycles, %0d strobes", cycle, strobe_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: test %s still running at %0t", test, $realtime));
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
