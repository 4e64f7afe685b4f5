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
  localparam int WRITE_LAG = 15;
  localparam real SUPERVISION_WATCHDOG_NS = 80000.0;
  localparam int IDLE_PHASES [6] = '{0, 1, 2, 40, 78, 79};
  localparam int STOP_STEPS = 8;
  localparam int STOP_STEP = 12;
  localparam int STOP_RUN = 1040;
  localparam int RUN_EDGE = 37;
  localparam int DRAIN_START = 167;
  localparam int DRAIN_STOP_LEAD = 75;
  localparam int DRAIN_ENABLE_AFTER = 30;
  localparam int DRAIN_COMPARE = 1600;
  localparam int DRAIN_FIRST [2] = '{49, 307};
  localparam int DRAIN_LAST_FRAME [2] = '{1, 22};
  localparam int DRAIN_STROBE = 31;
  localparam int DRAIN_GAP = 4;
  localparam int BAND_IN_FIRST = 10;
  localparam int DISABLE_LAST_FRAME = 41;
  localparam int EARLY_SPACING [3] = '{77, 78, 79};
  localparam int EARLY_FIRST = 800;
  localparam int EARLY_APART = 20;
  localparam int EARLY_TAIL = 1500;
  localparam int SWEEP_EARLY_APART = 16;
  localparam int EXTRA_SPACING [3] = '{77, 78, 79};
  localparam int EXTRA_LOST [3] = '{68, 88, 108};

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
  localparam logic [15:0] STROBE_MISSING = 16'h0020;
  localparam logic [15:0] STROBE_EARLY = 16'h0040;
  localparam logic [15:0] TOP_BITS = 16'h007F;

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

  // link slips, as periods of half length or whole periods without an edge, and rx edges moved late
  int rx_quick [PORTS];
  int rx_late [PORTS];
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
      rx_late[b] = 0;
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
        // whole core cycles keep the edge half-way between core edges
        if (rx_late[b] > 0) begin
          #(rx_late[b] * core_ps / 1000.0);
          rx_late[b] = 0;
        end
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
  bit     strobe_plan [longint];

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
    end else if (strobe_plan.exists(cycle)) begin
      frame_strobe = 1'b1;
      strobe_count++;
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

  task automatic ring_enqueue_at(input int node, input logic [1:0] op, input logic [7:0] address, input logic [15:0] data,
                                 input longint start, output int serial);
    if (start < ring_cycle + 2 || start < last_start + 2 || start < node_free[node])
      fail($sformatf("ring packet to node %0d address %02h cannot start at ring cycle %0d", node, address, start));
    node_free[node] = start + 3;
    last_start = start;
    serial = queued;
    packet_header[queued] = {4'(node), op, 2'b00, address};
    packet_data[queued] = data;
    packet_start[queued] = start;
    queued++;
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
    stop_sweep();
  endtask

  // a stop clears the record of a frame staged for the next period. Every port is stopped in traffic and restarted
  // from its first sample, each time with the strobe STOP_STEP cycles later after the start, so that each port stops
  // at least once with its last frame done after cycle 64; the exact comparison after the next restart shows that
  // the frame is never used. The strobe moves only while the ports are stopped, and by as much as the planned
  // phase, so that each port's phase steps by exactly STOP_STEP whatever its rx phase
  task automatic stop_sweep();
    longint first_ps [PORTS];
    longint play_cycle [PORTS];
    longint last_play;
    string  phases;

    for (int step = 0; step < STOP_STEPS; step++) begin
      int target;
      target = STOP_STEP * step;

      // stop with the streams playing, then wait for the frame boundary of the farthest node
      hold_checkers(8'hFF);
      ring_broadcast(CTRL, 16'h0000);
      ring_settle();
      wait_cycles(2 * FRAME);
      stop_streams(8'hFF);
      for (int b = 0; b < PORTS; b++)
        arm[b] = 1'b0;
      set_strobe_phase((37 + target) % FRAME);
      ring_broadcast(CTRL, 16'h0001);
      ring_settle();
      wait_rx(20);

      // each stream starts on the rx edge that puts the strobe target to target + 7 cycles after it
      for (int b = 0; b < PORTS; b++) begin
        first_ps[b] = rx_first_ps[b];
        while (to_cycles(first_ps[b]) < real'(cycle + 24))
          first_ps[b] += 8 * core_ps;
        for (int n = 0; n < 10; n++) begin
          real offset;
          offset = strobe_phase(first_ps[b]) - target;
          offset = offset - FRAME * $floor(offset / FRAME);
          if (offset < 8.0)
            break;
          first_ps[b] += 8 * core_ps;
        end
        play_cycle[b] = longint'($floor(to_cycles(first_ps[b]))) - 6;
      end
      last_play = 0;
      for (int started = 0; started < PORTS; started++) begin
        int first;
        first = -1;
        for (int b = 0; b < PORTS; b++)
          if (!play[b] && (first < 0 || play_cycle[b] < play_cycle[first]))
            first = b;
        wait_cycle(play_cycle[first]);
        play[first] = 1'b1;
        last_play = play_cycle[first];
      end
      arm_checkers(8'hFF, 2'd0, 2'd0);
      wait_cycle(last_play + STOP_RUN);

      phases = "";
      for (int b = 0; b < PORTS; b++) begin
        if (start_ps[b] < first_ps[b] - 1000 || start_ps[b] > first_ps[b] + 1000)
          fail($sformatf("restart %0d: port %0d started at %0d ps, planned %0d ps", step, b, start_ps[b], first_ps[b]));
        phases = {phases, $sformatf(" %0.1f", strobe_phase(first_ps[b]))};
      end
      $display("restart %0d: the strobe comes%s cycles after the starts of ports 0 to 7", step, phases);
      judge_ports(8'hFF, 20, $sformatf("restart %0d after a stop in traffic", step));
    end
    expect_sticky_clear("after the stops");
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
    drain_restart();
  endtask

  // port 0 stopped in traffic and enabled again within its drain, twice, with an rx edge half a core
  // cycle before the start's run request and then half a cycle after it, so that x[0] shows the core
  // edge of the request exactly

  task automatic drain_restart();
    longint taken_at;
    real    stopped_x0;

    // a fresh start on a stream of its own, so that x[0] is the stream's first sample; the stream stops
    // only once the port has, because a running port that reads an empty FIFO sets RX_UNDERFLOW
    hold_checkers(8'h01);
    ring_write(node_of(0), CTRL, 16'h0000);
    ring_settle();
    wait_cycles(2 * FRAME);
    stop_streams(8'h01);
    wait_cycles(2 * FRAME);
    ring_write(node_of(0), CTRL, 16'h0001);
    ring_settle();
    wait_rx(40);

    // $realtime keeps whole nanoseconds here, so rx edges are placed by the core cycle count, which an rx
    // edge half-way between core edges reads without a race
    @(posedge rx_clk[0]);
    start_streams(8'h01, 2'd1);
    @(posedge rx_clk[0]);
    taken_at = cycle;
    if (sent[0] != 1)
      fail($sformatf("drain restart: the stream has sent %0d samples at its first rx edge", sent[0]));

    stopped_x0 = real'(taken_at) - 0.5;
    for (int round = 0; round < 2; round++) begin
      longint last;
      longint start;
      longint header;
      longint request;
      int     serial;
      int     taken;
      int     stopped;

      // frame 0 starts at core edge RUN_EDGE after the rx edge of x[0]; moving the rx edges late by whole
      // core cycles once the port runs puts one half a cycle before the request in round 0 and half a
      // cycle after it in round 1
      wait_rx(8);
      rx_late[0] = (RUN_EDGE + DRAIN_START - 1 + round) % 8;
      wait_rx(2);

      // the clear meets the middle of a frame, and the enable the drain that follows
      last = taken_at + RUN_EDGE;
      while (last - DRAIN_STOP_LEAD < cycle + 40)
        last += FRAME;
      stopped = int'((last - taken_at - RUN_EDGE) / FRAME) - 1;
      if (stopped != DRAIN_LAST_FRAME[round])
        fail($sformatf("drain restart %0d: the stop ends frame %0d, the vectors assume %0d", round, stopped, DRAIN_LAST_FRAME[round]));

      // the strobe comes DRAIN_STROBE cycles after the core cycle count at the rx edge of the coming x[0], modulo a frame
      request = last + DRAIN_START;
      set_strobe_phase(int'((request + ((round == 0) ? 7 : 0) + 24 + DRAIN_STROBE) % FRAME));
      start = ring_cycle + 2;
      while (core_cycle_at(ring_edge_ps(start)) < last - DRAIN_STOP_LEAD || core_edge_distance(ring_edge_ps(start)) < 100)
        start++;
      ring_write_at(node_of(0), CTRL, 16'h0000, start, serial);
      header = packet_cycle[serial];
      start = ring_cycle + 2;
      while (core_cycle_at(ring_edge_ps(start)) < last + DRAIN_ENABLE_AFTER || core_edge_distance(ring_edge_ps(start)) < 100)
        start++;
      ring_write_at(node_of(0), CTRL, 16'h0001, start, serial);
      $display("drain restart %0d: clear header at core cycle %0d, enable header at %0d, frame end at %0d", round, header,
               packet_cycle[serial], last);

      // the request rises at core edge DRAIN_START after the frame end, and x[0] is taken on the fourth rx edge after it
      wait_cycle(request - 1);
      @(posedge rx_clk[0]);
      if (cycle != request + ((round == 0) ? 7 : 0))
        fail($sformatf("drain restart %0d: the first rx edge after the request meets core cycle %0d, planned %0d", round,
                       cycle, request + ((round == 0) ? 7 : 0)));
      repeat (3) @(posedge rx_clk[0]);
      taken_at = cycle;
      taken = sent[0] - 1;
      $display("drain restart %0d: request at core edge %0d, x[0] is stream sample %0d", round, request, taken);
      if (taken != DRAIN_FIRST[round])
        fail($sformatf("drain restart %0d: x[0] falls on stream sample %0d, the vectors assume %0d", round, taken, DRAIN_FIRST[round]));
      drain_strobes(round, stopped, stopped_x0, real'(taken_at) - 0.5);
      stopped_x0 = real'(taken_at) - 0.5;
      arm_checkers(8'h01, 2'(2 + round), 2'(2 + round));
      wait_cycles(DRAIN_COMPARE);
      judge_ports(8'h01, 100, $sformatf("drain restart %0d", round));
      hold_checkers(8'h01);
    end
    expect_sticky_clear("after the drain restarts");
    expect_field(node_of(0), STATUS, RUNNING, RUNNING, "port 0 running after the drain restarts");
  endtask

  // the strobes that latch the frame sent in the drain and frame 0 after the restart, from the completion windows
  // of the interface manual, with the rx edges of the two starts' x[0] in core cycles. The frame sent in the drain
  // must reach port 0 once its frame counter runs, so that the inverse transform takes it whole
  task automatic drain_strobes(input int round, input int stopped, input real previous_x0, input real x0);
    real complete_from;
    real strobe;
    real latched;
    int  gap;
    complete_from = previous_x0 + COMPLETE_EARLIEST + FRAME * stopped;
    strobe = real'(strobe_next);
    while (strobe - FRAME >= complete_from)
      strobe -= FRAME;
    if (strobe < complete_from + COMPLETE_LATEST - COMPLETE_EARLIEST)
      fail($sformatf("drain restart %0d: a strobe comes inside the completion window of frame %0d", round, stopped));
    if (strobe + BAND_IN_FIRST <= x0 + RUN_EDGE - 0.5)
      fail($sformatf("drain restart %0d: the strobe that latches frame %0d comes %0.1f cycles after the rx edge of x[0], so its frame meets the start",
                     round, stopped, strobe - x0));
    latched = strobe;
    gap = 0;
    while (strobe < x0 + COMPLETE_EARLIEST) begin
      strobe += FRAME;
      gap++;
    end
    if (strobe < x0 + COMPLETE_LATEST)
      fail($sformatf("drain restart %0d: a strobe comes %0.1f cycles after the rx edge of x[0], inside the completion window of frame 0",
                     round, strobe - x0));
    $display("drain restart %0d: frame %0d meets the strobe %0.1f cycles after the rx edge of x[0], frame 0 the strobe %0d later",
             round, stopped, latched - x0, gap);
    if (gap != DRAIN_GAP)
      fail($sformatf("drain restart %0d: frame 0 meets the strobe %0d after the one that latches frame %0d, the vectors assume %0d",
                     round, gap, stopped, DRAIN_GAP));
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

    // port 5 is disabled, and output 0 loses its top enable in mid-frame while its partition runs on. The clear
    // reaches port 5's node in the middle of a frame, as in the drain restarts, so that the frame that it ends is
    // known, and output 2 is compared on until that frame has left the synthesis
    disable_in_frame(5, disabled);
    ring_write(0, BEAM_ENABLE, 16'h00FE);
    hold_checkers(8'h21);
    judge_ports(8'h21, 150, "before the disable");
    wait_cycles(10 * FRAME);
    stop_streams(8'h20);
    wait_cycle(disabled + 28 * FRAME);
    hold_checkers(8'h04);
    judge_ports(8'h04, 300, "through the disable of its source");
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

  // a clear of CTRL.ENABLE whose header reaches the port's node DRAIN_STOP_LEAD cycles before a frame end, two ring
  // stages for each partition before it, so that the frame that ends there is the last one sent
  task automatic disable_in_frame(input int port, output longint header);
    longint first_ps;
    longint last;
    longint start;
    int     serial;
    int     stopped;
    first_ps = rx_first_ps[port];
    while (first_ps + 4 * core_ps < start_ps[port])
      first_ps += 8 * core_ps;
    last = longint'(to_cycles(first_ps) + 0.5) + RUN_EDGE;
    while (last - DRAIN_STOP_LEAD < cycle + 40 + 12 * 2 * (node_of(port) - 1))
      last += FRAME;
    stopped = int'((last - longint'(to_cycles(first_ps) + 0.5) - RUN_EDGE) / FRAME) - 1;
    start = ring_cycle + 2;
    while (core_cycle_at(ring_edge_ps(start + 2 * (node_of(port) - 1))) < last - DRAIN_STOP_LEAD ||
           core_edge_distance(ring_edge_ps(start)) < 100)
      start++;
    ring_write_at(node_of(port), CTRL, 16'h0000, start, serial);
    header = packet_cycle[serial];
    $display("disable: port %0d clear header at core cycle %0d, at its node about %0d cycles before the end of its frame %0d",
             port, header, last - core_cycle_at(ring_edge_ps(start + 2 * (node_of(port) - 1))), stopped);
    if (stopped != DISABLE_LAST_FRAME)
      fail($sformatf("disable: port %0d stops after frame %0d, the vectors assume %0d", port, stopped, DISABLE_LAST_FRAME));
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

  // the early strobes come first, on a map whose slot 19 reads zero on every output, because the switch reads the last
  // sample of the frame before a strobe 77 or 78 cycles apart from the frames that the early strobe latched; the run
  // early_strobe keeps that case
  task automatic test_strobe_sweep();
    longint slipped;
    bring_up(0, 1'b1);
    start_streams(8'hFF, 2'd0);
    arm_checkers(8'hFF, 2'd0, 2'd0);
    wait_rx(2);
    early_strobes(cycle, SWEEP_EARLY_APART, "strobe sweep");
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
      slip_at[b] = OVERFLOW_RUN + b;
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

  // whole output frames 77 to 79 cycles apart: one strobe of each spacing in traffic, each followed by strobes every
  // 80 again. The strobes stay half a frame from every beam's completion window throughout, so each strobe latches
  // the next frame of every beam and every output must equal the model of strobes every 80

  int early_errors [PORTS];

  task automatic early_strobes(input longint started, input int apart, input string what);
    real earliest;
    real latest;
    real phase;

    // the strobes come six cycles earlier in all, so the first phase lies three cycles past the middle of the gap
    // between the completion windows
    earliest = to_cycles(start_ps[0]);
    latest = earliest;
    for (int b = 1; b < PORTS; b++) begin
      if (to_cycles(start_ps[b]) < earliest)
        earliest = to_cycles(start_ps[b]);
      if (to_cycles(start_ps[b]) > latest)
        latest = to_cycles(start_ps[b]);
    end
    phase = $ceil((latest + COMPLETE_LATEST + earliest + COMPLETE_EARLIEST + FRAME) / 2.0 + 3.0);
    set_strobe_phase(int'(phase) % FRAME);
    $display("%s: the streams start from core cycle %0.1f to %0.1f, the strobe %0.1f to %0.1f cycles after them, modulo a frame",
             what, earliest, latest, phase - latest - FRAME * $floor((phase - latest) / FRAME),
             phase - earliest - FRAME * $floor((phase - earliest) / FRAME));
    wait_cycles(4 * FRAME);
    ring_write(0, TOP_STATUS_CLEAR, STROBE_MISSING | STROBE_EARLY);
    ring_settle();
    expect_top_bits(16'h0000, {what, ", strobes every 80"});

    for (int i = 0; i <= 3; i++) begin
      longint previous;
      longint early;
      if (i < 3)
        wait_cycle(started + EARLY_FIRST + i * apart * FRAME);
      else
        wait_cycle(started + EARLY_FIRST + 2 * apart * FRAME + EARLY_TAIL);

      // a frame that goes wrong shows in the tx samples of the next 2 TAPS periods, which end before the next case
      if (i > 0) begin
        string counts;
        counts = "";
        for (int b = 0; b < PORTS; b++) begin
          counts = {counts, $sformatf(" %0d", mismatches[b] - early_errors[b])};
          early_errors[b] = mismatches[b];
        end
        $display("%s: after the strobe %0d cycles after the one before, the tx samples of ports 0 to 7 differ in%s", what,
                 EARLY_SPACING[i - 1], counts);
      end else begin
        for (int b = 0; b < PORTS; b++)
          early_errors[b] = mismatches[b];
      end
      if (i == 3)
        break;

      previous = strobe_next;
      wait_cycle(previous + 1);
      early = previous + EARLY_SPACING[i];
      strobe_next = early;
      wait_cycle(early + 1);
      if (strobe_next != early + FRAME)
        fail($sformatf("%s: the strobe after the one at core cycle %0d did not come %0d cycles later", what, previous,
                       EARLY_SPACING[i]));
      $display("%s: strobe at core cycle %0d, %0d cycles after the one before", what, early, EARLY_SPACING[i]);
      wait_cycles(2 * FRAME);
      expect_top_bits(STROBE_EARLY, $sformatf("%s, a strobe %0d cycles after the one before", what, EARLY_SPACING[i]));
      ring_write(0, TOP_STATUS_CLEAR, STROBE_EARLY);
      ring_settle();
      expect_top_bits(16'h0000, $sformatf("%s, STROBE_EARLY cleared after the strobe %0d cycles apart", what,
                                          EARLY_SPACING[i]));
    end
  endtask

  // An extra strobe 77 to 79 cycles after one on time, with the strobes going on every 80 cycles from the on-time
  // one. The extra strobe latches the next frame of every beam, and the next strobe, one to three cycles later, cuts
  // that frame after its first sample and latches no frame, so every output sends a frame of zeros in its place.
  // The partition must not carry the cut frame's sample into it, and every output must equal the model with that
  // frame lost (EXTRA_LOST, which the bench checks against the completion window)

  task automatic extra_strobes(input longint started, input string what);
    for (int i = 0; i <= 3; i++) begin
      longint previous;
      longint extra;
      if (i < 3)
        wait_cycle(started + EARLY_FIRST + (3 + i) * EARLY_APART * FRAME);
      else
        wait_cycle(started + EARLY_FIRST + 5 * EARLY_APART * FRAME + EARLY_TAIL);

      if (i > 0) begin
        string counts;
        counts = "";
        for (int b = 0; b < PORTS; b++) begin
          counts = {counts, $sformatf(" %0d", mismatches[b] - early_errors[b])};
          early_errors[b] = mismatches[b];
        end
        $display("%s: after the extra strobe %0d cycles after the one before, the tx samples of ports 0 to 7 differ in%s",
                 what, EXTRA_SPACING[i - 1], counts);
      end
      if (i == 3)
        break;

      previous = strobe_next;
      wait_cycle(previous + 1);
      extra = previous + EXTRA_SPACING[i];
      strobe_plan[extra] = 1'b1;
      for (int b = 0; b < PORTS; b++) begin
        real after;
        int  frame;
        after = real'(extra) - to_cycles(start_ps[b]);
        frame = int'($floor((after - COMPLETE_LATEST) / FRAME));
        if (after - COMPLETE_EARLIEST >= (frame + 1) * FRAME)
          fail($sformatf("%s: the extra strobe comes %0.1f cycles after port %0d started, inside a completion window", what,
                         after, b));
        else if (frame != EXTRA_LOST[i])
          fail($sformatf("%s: the extra strobe latches frame %0d of beam %0d, but the vectors lose frame %0d", what, frame,
                         b, EXTRA_LOST[i]));
      end
      wait_cycle(previous + FRAME + 1);
      strobe_plan.delete(extra);
      if (strobe_next != previous + 2 * FRAME)
        fail($sformatf("%s: the strobe 80 cycles after the one at core cycle %0d did not come", what, previous));
      $display("%s: strobes at core cycles %0d, %0d and %0d, the second latching frame %0d of every beam", what, previous,
               extra, previous + FRAME, EXTRA_LOST[i]);
      wait_cycles(2 * FRAME);
      expect_top_bits(STROBE_EARLY, $sformatf("%s, strobes 0, %0d and 80", what, EXTRA_SPACING[i]));
      ring_write(0, TOP_STATUS_CLEAR, STROBE_EARLY);
      ring_settle();
      expect_top_bits(16'h0000, $sformatf("%s, STROBE_EARLY cleared after strobes 0, %0d and 80", what,
                                          EXTRA_SPACING[i]));
    end
  endtask

  task automatic test_early_strobe();
    longint started;
    bring_up(0, 1'b1);
    start_streams(8'hFF, 2'd0);
    arm_checkers(8'hFF, 2'd0, 2'd0);
    wait_rx(2);
    started = cycle;
    early_strobes(started, EARLY_APART, "early strobe");
    extra_strobes(started, "extra strobe");
    judge_ports(8'hFF, 400, "early strobe");
    expect_sticky_clear("after the early strobes");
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
    int          clear;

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
    // a strobe still held once the switch has closed is ignored, so STROBE_EARLY, cleared meanwhile, stays clear
    if (pulse < 0) begin
      ring_wait_return(serial, "beam disable");
      wait_cycles(2 * FRAME);
      ring_send(0, OP_WRITE, TOP_STATUS_CLEAR, STROBE_EARLY, 1'b1, clear);
      ring_wait_return(clear, "STROBE_EARLY clear");
      wait_cycles(2 * FRAME);
      strobe_high = 1'b0;
    end
    if (packet_cycle[serial] != header)
      fail($sformatf("%s: BEAM_ENABLE header met core cycle %0d, planned %0d", what, packet_cycle[serial], header));
    ring_settle();
    wait_ring(20);

    // the strobe stopped two frames before the disable, which flags a missing strobe
    ring_read(0, TOP_STATUS, value);
    bank = value[4];
    if ((value & SWAP_ARMED) != 16'h0000)
      fail($sformatf("%s: top status %04h before the swap", what, value));
    if ((value & (STROBE_MISSING | STROBE_EARLY)) != STROBE_MISSING)
      fail($sformatf("%s: top status %04h before the swap, expected STROBE_MISSING alone", what, value));
    ring_write(0, MAP_CMD, 16'h0001);
    ring_settle();
    wait_ring(4);
    expect_field(0, TOP_STATUS, SWAP_ARMED | ACTIVE_BANK | STROBE_MISSING | STROBE_EARLY,
                 SWAP_ARMED | (bank ? ACTIVE_BANK : 16'h0000) | STROBE_MISSING,
                 {what, ", swap armed with every beam disabled and no strobe since"});
    single_strobe(cycle + 40);
    wait_ring(20);
    expect_field(0, TOP_STATUS, SWAP_ARMED | ACTIVE_BANK | STROBE_MISSING | STROBE_EARLY,
                 (bank ? 16'h0000 : ACTIVE_BANK) | STROBE_MISSING, {what, ", after the next strobe"});

    ring_write(0, TOP_STATUS_CLEAR, 16'h0060);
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

  // frame strobe supervision (release 1.1)

  // a top write takes effect write_lag edges after the core cycle of its header's ring edge. The lag is found from
  // the first strobe that a BEAM_ENABLE set lets the switch take, since that strobe starts supervision and so sets
  // STROBE_MISSING 81 edges later; every write leaves the top's queue after as many edges
  int write_lag;

  // a case: strobes, top writes and the edges at which they take effect, counted from the case's base edge
  int          plan_strobes [$];
  int          plan_write_at [$];
  logic [7:0]  plan_write_address [$];
  logic [15:0] plan_write_data [$];
  int          plan_anchor;
  int          plan_span;
  int          expect_early_first;
  int          expect_early_last;
  int          expect_missing;
  int          expect_swap;

  // a ring edge that meets a core edge at the same time is avoided, since the simulator would choose their order
  function automatic longint ring_edge_for(input longint earliest);
    longint start;
    start = earliest;
    if (start < last_start + 3)
      start = last_start + 3;
    if (start < node_free[0])
      start = node_free[0];
    while (core_edge_distance(ring_edge_ps(start)) < 20)
      start++;
    return start;
  endfunction

  // the first ring edge whose write takes effect at or after edge target
  function automatic longint ring_edge_taking(input longint earliest, input longint target);
    longint start;
    start = ring_edge_for(earliest);
    while (core_cycle_at(ring_edge_ps(start)) + write_lag < target)
      start = ring_edge_for(start + 1);
    return start;
  endfunction

  // a sticky bit after an edge, from its first and last set and the edges of the clears that name it; a set and a
  // clear at one edge leave the bit set
  function automatic logic sticky_after(input longint sampled, input longint first_set, input longint last_set,
                                        input longint clears [$]);
    longint set_last;
    longint clear_last;
    if (first_set < 0 || sampled < first_set)
      return 1'b0;
    set_last = (last_set < sampled) ? last_set : sampled;
    clear_last = -1;
    foreach (clears[i])
      if (clears[i] <= sampled && clears[i] > clear_last)
        clear_last = clears[i];
    return set_last >= clear_last;
  endfunction

  // the switch closed for longer than 12 edges and both bits clear, so that supervision starts again at the next
  // strobe that the switch takes
  task automatic supervision_reset();
    strobe_plan.delete();
    ring_write(0, BEAM_ENABLE, 16'h0000);
    wait_cycles(2 * FRAME);
    ring_write(0, TOP_STATUS_CLEAR, 16'h0060);
  endtask

  task automatic plan_new(input int span);
    plan_strobes.delete();
    plan_write_at.delete();
    plan_write_address.delete();
    plan_write_data.delete();
    plan_anchor = -1;
    plan_span = span;
    expect_early_first = -1;
    expect_early_last = -1;
    expect_missing = -1;
    expect_swap = -1;
  endtask

  task automatic plan_write(input int at, input logic [7:0] address, input logic [15:0] data, input bit exact);
    if (exact)
      plan_anchor = plan_write_at.size();
    plan_write_at.push_back(at);
    plan_write_address.push_back(address);
    plan_write_data.push_back(data);
  endtask

  // strobes every 80 edges after the last one planned
  task automatic plan_periodic(input int count);
    int last;
    last = plan_strobes[plan_strobes.size() - 1];
    for (int i = 1; i <= count; i++)
      plan_strobes.push_back(last + i * FRAME);
  endtask

  // the switch closes 30 edges after the last strobe, before a missing strobe could be flagged
  task automatic plan_close();
    plan_write(plan_strobes[plan_strobes.size() - 1] + 30, BEAM_ENABLE, 16'h0000, 1'b0);
  endtask

  // a case opens the switch, plays its strobes and writes, and reads the top status every three ring cycles
  // across them. A read returns the core bits as they were at the ring edge before its header, two ring edges
  // before the node takes the data word
  task automatic supervision_run(input string what);
    longint      open_start;
    longint      open_effect;
    longint      base;
    longint      start;
    longint      write_start [$];
    longint      write_edge [$];
    int          write_serial [$];
    longint      early_clears [$];
    longint      missing_clears [$];
    int          polls [$];
    int          serial;
    int          next;
    int          wrong;
    logic [15:0] bank;
    logic [15:0] expected;

    supervision_reset();

    // the enable opens the switch, and the exact write, if any, fixes the base
    open_start = ring_edge_for(ring_cycle + 6);
    open_effect = core_cycle_at(ring_edge_ps(open_start)) + write_lag;
    base = open_effect + 40;
    if (plan_anchor >= 0) begin
      start = ring_edge_taking(open_start + 3, open_effect + 40 + plan_write_at[plan_anchor]);
      base = core_cycle_at(ring_edge_ps(start)) + write_lag - plan_write_at[plan_anchor];
    end
    for (int i = 0; i < plan_write_at.size(); i++) begin
      start = ring_edge_taking((i == 0) ? open_start + 3 : write_start[i - 1] + 3,
                               base + plan_write_at[i] - ((i == plan_anchor) ? 0 : 6));
      write_start.push_back(start);
      write_edge.push_back(core_cycle_at(ring_edge_ps(start)) + write_lag - base);
      if (plan_write_address[i] == TOP_STATUS_CLEAR && plan_write_data[i][6])
        early_clears.push_back(write_edge[i]);
      if (plan_write_address[i] == TOP_STATUS_CLEAR && plan_write_data[i][5])
        missing_clears.push_back(write_edge[i]);
    end
    if (plan_anchor >= 0 && write_edge[plan_anchor] != plan_write_at[plan_anchor])
      fail($sformatf("%s: the write planned for edge %0d takes effect at edge %0d", what, plan_write_at[plan_anchor],
                     write_edge[plan_anchor]));
    foreach (plan_strobes[i])
      strobe_plan[base + plan_strobes[i]] = 1'b1;

    // packets in the order of their starts, reads in every free slot
    ring_enqueue_at(0, OP_WRITE, BEAM_ENABLE, 16'h00FF, open_start, serial);
    next = 0;
    start = open_start + 3;
    while (core_cycle_at(ring_edge_ps(start - 1)) < base + plan_span || next < write_start.size()) begin
      if (next < write_start.size() && start + 3 > write_start[next]) begin
        ring_enqueue_at(0, OP_WRITE, plan_write_address[next], plan_write_data[next], write_start[next], serial);
        write_serial.push_back(serial);
        start = write_start[next] + 3;
        next++;
      end else begin
        ring_enqueue_at(0, OP_READ, TOP_STATUS, 16'h0000, start, serial);
        polls.push_back(serial);
        start += 3;
      end
    end
    ring_settle();
    foreach (write_serial[i])
      if (packet_cycle[write_serial[i]] != core_cycle_at(ring_edge_ps(write_start[i])))
        fail($sformatf("%s: write %0d left at core cycle %0d, planned %0d", what, i, packet_cycle[write_serial[i]],
                       core_cycle_at(ring_edge_ps(write_start[i]))));

    // each read against the bits that the case gives at the edge that it samples, the bank from the first read
    bank = read_value[polls[0]] & ACTIVE_BANK;
    wrong = 0;
    foreach (polls[i]) begin
      longint sampled;
      sampled = core_cycle_at(ring_edge_ps(packet_start[polls[i]] - 1)) - 1 - base;
      expected = (expect_swap >= 0 && sampled >= expect_swap) ? bank ^ ACTIVE_BANK : bank;
      if (sticky_after(sampled, expect_early_first, expect_early_last, early_clears))
        expected |= STROBE_EARLY;
      if (sticky_after(sampled, expect_missing, expect_missing, missing_clears))
        expected |= STROBE_MISSING;
      if ((read_value[polls[i]] & TOP_BITS & ~SWAP_ARMED) !== expected) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s: top status read at edge %0d of the case gives %04h, expected %04h under mask %04h", what,
                         sampled, read_value[polls[i]], expected, TOP_BITS & ~SWAP_ARMED));
      end
    end
    $display("%s: %0d strobes from core cycle %0d, %0d top status reads from edge %0d to %0d, %0d differ", what,
             plan_strobes.size(), base, polls.size(),
             core_cycle_at(ring_edge_ps(packet_start[polls[0]] - 1)) - 1 - base,
             core_cycle_at(ring_edge_ps(packet_start[polls[polls.size() - 1]] - 1)) - 1 - base, wrong);
    if ((read_value[polls[polls.size() - 1]] & SWAP_ARMED) != 16'h0000)
      fail($sformatf("%s: a swap is still armed at the end", what));
    strobe_plan.delete();
  endtask

  // the first strobe that the switch takes after a BEAM_ENABLE set is the one high at the edge after the write
  // takes effect; whether it was taken shows as STROBE_MISSING 81 edges later
  task automatic find_write_lag();
    int taken_from;
    bit found;
    taken_from = WRITE_LAG + 3;
    found = 1'b0;
    for (int lag = WRITE_LAG + 2; lag >= WRITE_LAG - 2; lag--) begin
      longint      start;
      longint      header;
      int          serial;
      logic [15:0] value;
      string       verdict;
      supervision_reset();
      start = ring_edge_for(ring_cycle + 6);
      header = core_cycle_at(ring_edge_ps(start));
      strobe_plan[header + lag + 1] = 1'b1;
      ring_write_at(0, BEAM_ENABLE, 16'h00FF, start, serial);
      wait_cycle(header + lag + 2 * FRAME);
      ring_read(0, TOP_STATUS, value);
      verdict = (value & STROBE_MISSING) ? "taken" : "ignored";
      $display("write lag: a strobe %0d edges after the BEAM_ENABLE header is %s", lag + 1, verdict);
      if (value & STROBE_MISSING) begin
        if (found)
          fail("write lag: a strobe is taken after one that is ignored");
        else
          taken_from = lag;
      end else begin
        found = 1'b1;
      end
    end
    if (!found || taken_from > WRITE_LAG + 2)
      fail($sformatf("write lag: the first strobe taken is outside %0d to %0d edges after the header", WRITE_LAG - 1,
                     WRITE_LAG + 3));
    write_lag = taken_from;
    $display("write lag: a top write takes effect %0d edges after its header", write_lag);
  endtask

  task automatic expect_top_bits(input logic [15:0] bits, input string what);
    logic [15:0] value;
    ring_read(0, TOP_STATUS, value);
    if ((value & (STROBE_MISSING | STROBE_EARLY)) !== bits)
      fail($sformatf("%s: top status reads %04h, expected %04h under mask %04h", what, value, bits,
                     STROBE_MISSING | STROBE_EARLY));
    if ((value & (SWAP_ARMED | SWAP_REFUSED | MAP_DROPPED | TOP_OVERRUN)) !== 16'h0000)
      fail($sformatf("%s: top status reads %04h with a swap or drop flag", what, value));
  endtask

  task automatic test_strobe_supervision();
    strobe_on = 1'b0;
    write_lag = WRITE_LAG;
    wait_cycles(2 * FRAME);

    // the beams enabled, and no strobe for three frames since the core reset
    ring_write(0, BEAM_ENABLE, 16'h00FF);
    ring_settle();
    wait_cycles(3 * FRAME);
    expect_top_bits(16'h0000, "no strobe since the core reset");

    find_write_lag();

    // the cases of the interface manual
    plan_new(400);
    plan_strobes = '{0, 80, 160, 240, 320};
    plan_close();
    supervision_run("strobe every 80");

    plan_new(320);
    plan_strobes = '{0, 79};
    plan_periodic(2);
    plan_close();
    expect_early_first = 80;
    expect_early_last = 80;
    supervision_run("strobes 0 and 79");

    plan_new(320);
    plan_strobes = '{0, 80};
    plan_periodic(2);
    plan_close();
    supervision_run("strobes 0 and 80");

    plan_new(320);
    plan_strobes = '{0, 81};
    plan_periodic(2);
    plan_close();
    expect_missing = 81;
    supervision_run("strobes 0 and 81");

    plan_new(240);
    plan_strobes = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9};
    plan_periodic(2);
    plan_close();
    expect_early_first = 2;
    expect_early_last = 10;
    supervision_run("strobe held ten cycles");

    plan_new(320);
    plan_strobes = '{0, 79, 80, 160};
    plan_periodic(1);
    plan_close();
    expect_early_first = 80;
    expect_early_last = 81;
    supervision_run("extra pulse at 79");

    // the missing strobe is cleared once flagged, so that a second flag would show
    plan_new(420);
    plan_strobes = '{0, 80};
    plan_write(200, TOP_STATUS_CLEAR, 16'h0020, 1'b0);
    plan_write(430, BEAM_ENABLE, 16'h0000, 1'b0);
    expect_missing = 161;
    supervision_run("strobe stopped");

    // every beam disabled in the third period and enabled again at a phase of the sixth
    for (int i = 0; i < 6; i++) begin
      plan_new(620);
      plan_strobes = '{0};
      plan_periodic(7);
      plan_write(200, BEAM_ENABLE, 16'h0000, 1'b0);
      plan_write(400 + IDLE_PHASES[i], BEAM_ENABLE, 16'h00FF, 1'b1);
      plan_close();
      supervision_run($sformatf("beams enabled again %0d edges after a strobe", IDLE_PHASES[i]));
    end

    // the count is cleared while the switch takes no strobes, so neither an early nor a late strobe after it is
    // flagged
    plan_new(200);
    plan_strobes = '{0, 75};
    plan_write(10, BEAM_ENABLE, 16'h0000, 1'b0);
    plan_write(60, BEAM_ENABLE, 16'h00FF, 1'b1);
    plan_close();
    supervision_run("strobes 0 and 75 with every beam disabled between them");

    plan_new(260);
    plan_strobes = '{0, 150};
    plan_write(10, BEAM_ENABLE, 16'h0000, 1'b0);
    plan_write(60, BEAM_ENABLE, 16'h00FF, 1'b1);
    plan_close();
    supervision_run("strobes 0 and 150 with every beam disabled between them");

    // a swap armed while every beam is disabled is taken by the strobe high at edge 400
    plan_new(520);
    plan_strobes = '{0};
    plan_periodic(6);
    plan_write(200, BEAM_ENABLE, 16'h0000, 1'b0);
    plan_write(350, MAP_CMD, 16'h0001, 1'b0);
    expect_swap = 401;
    supervision_run("swap armed with every beam disabled");

    // a clear one edge before, at and after the last set; at the same edge the bit stays set
    for (int offset = -1; offset <= 1; offset++) begin
      plan_new(320);
      plan_strobes = '{0, 79};
      plan_periodic(2);
      plan_write(80 + offset, TOP_STATUS_CLEAR, 16'h0040, 1'b1);
      plan_close();
      expect_early_first = 80;
      expect_early_last = 80;
      supervision_run($sformatf("STATUS_CLEAR at edge %0d after strobes 0 and 79", 80 + offset));

      plan_new(320);
      plan_strobes = '{0, 79, 80, 160};
      plan_periodic(1);
      plan_write(81 + offset, TOP_STATUS_CLEAR, 16'h0040, 1'b1);
      plan_close();
      expect_early_first = 80;
      expect_early_last = 81;
      supervision_run($sformatf("STATUS_CLEAR at edge %0d after an extra pulse at 79", 81 + offset));

      plan_new(300);
      plan_strobes = '{0, 80};
      plan_write(161 + offset, TOP_STATUS_CLEAR, 16'h0020, 1'b1);
      plan_write(300, BEAM_ENABLE, 16'h0000, 1'b0);
      expect_missing = 161;
      supervision_run($sformatf("STATUS_CLEAR at edge %0d of a stopped strobe", 161 + offset));
    end

    // the strobe held or pulsed across the closing of the switch, then a swap armed with every beam disabled
    supervision_reset();
    ring_write(0, BEAM_ENABLE, 16'h00FF);
    ring_settle();
    set_strobe_phase(37);
    strobe_on = 1'b1;
    wait_cycles(4 * FRAME);
    strobe_hold_case(-1, "strobe held across the closing");
    for (int pulse = HOLD_PULSE - 1; pulse <= HOLD_PULSE + 1; pulse++)
      strobe_hold_case(pulse, $sformatf("strobe pulse %0d cycles after the disable's header", pulse));

    // a launch taken on the last edges before the switch closes, with the partitions running on beam 0's data
    load_coefficients();
    ring_broadcast(CTRL, 16'h0001);
    ring_settle();
    launch_hold_cases();
    ring_broadcast(CTRL, 16'h0000);
    strobe_on = 1'b0;
    wait_cycles(2 * FRAME);
    ring_write(0, TOP_STATUS_CLEAR, 16'h0060);
    ring_settle();
    expect_top_bits(16'h0000, "after the launch cases");

    // each bit cleared alone, in both orders, and a clear of bits 1 and 3 leaves both
    for (int order = 0; order < 2; order++) begin
      both_bits_set($sformatf("both bits set, round %0d", order));
      ring_write(0, TOP_STATUS_CLEAR, 16'h000A);
      ring_settle();
      expect_top_bits(STROBE_MISSING | STROBE_EARLY, "after STATUS_CLEAR of bits 1 and 3");
      ring_write(0, TOP_STATUS_CLEAR, order ? STROBE_EARLY : STROBE_MISSING);
      ring_settle();
      expect_top_bits(order ? STROBE_MISSING : STROBE_EARLY, $sformatf("after STATUS_CLEAR of bit %0d alone", order ? 6 : 5));
      ring_write(0, TOP_STATUS_CLEAR, order ? STROBE_MISSING : STROBE_EARLY);
      ring_settle();
      expect_top_bits(16'h0000, $sformatf("after STATUS_CLEAR of bit %0d alone", order ? 5 : 6));
    end

    // a ring reset leaves both bits
    both_bits_set("both bits set before the ring reset");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_forget();
    wait_ring(4);
    ring_rst_n = 1'b1;
    wait_ring(8);
    expect_top_bits(STROBE_MISSING | STROBE_EARLY, "after the ring reset");

    // a core reset clears both, and supervision starts again at the first strobe after it
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(40);
    core_rst_n = 1'b1;
    wait_cycles(20);
    expect_top_bits(16'h0000, "after the core reset");
    ring_write(0, BEAM_ENABLE, 16'h00FF);
    ring_settle();
    wait_cycles(3 * FRAME);
    expect_top_bits(16'h0000, "no strobe since the second core reset");
    single_strobe(cycle + 20);
    wait_cycles(2 * FRAME);
    expect_top_bits(STROBE_MISSING, "one strobe after the core reset, then none");
    ring_write(0, BEAM_ENABLE, 16'h0000);
    ring_write(0, TOP_STATUS_CLEAR, 16'h0060);
    ring_settle();
    expect_top_bits(16'h0000, "at the end");
    expect_sticky_clear("at the end");
  endtask

  // strobes 0 and 79 and none after, so STROBE_EARLY is set at edge 80 and STROBE_MISSING at edge 161
  task automatic both_bits_set(input string what);
    plan_new(260);
    plan_strobes = '{0, 79};
    expect_early_first = 80;
    expect_early_last = 80;
    expect_missing = 161;
    supervision_run(what);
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
      "early_strobe":   test_early_strobe();
      "strobe_supervision": test_strobe_supervision();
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
    wait (clocks_ready);
    #((test == "strobe_supervision") ? SUPERVISION_WATCHDOG_NS : WATCHDOG_NS);
    fail($sformatf("watchdog: test %s still running at %0t", test, $realtime));
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
