module port_tb;

  parameter int TAPS = 6;
  parameter bit LOCKED = 1'b1;

  // locked: rx and tx at an eighth of the core rate, every edge of both half-way between core edges; otherwise the
  // links run 0.005% slow, so that their edges sweep across the core period, and the stop and tx reset sections,
  // which count edges, are left out
  localparam realtime CORE_HALF = LOCKED ? 0.417 : 0.41665;
  localparam realtime LINK_HALF = LOCKED ? 3.336 : 3.33335;
  localparam realtime RX_START = LOCKED ? 0.2 : 1.3;
  localparam realtime TX_START = LOCKED ? 1.034 : 4.1;
  localparam int      DRAIN = 160;
  localparam int      RESTART_EDGE = 167;
  localparam int      SAMPLE_EDGE = 4;
  localparam int      FRAME_EDGE = 37;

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

  realtime tx_half = LINK_HALF;

  initial begin
    #0.2;
    forever #(CORE_HALF) core_clk = !core_clk;
  end

  initial begin
    #(RX_START);
    forever #(LINK_HALF) rx_clk = !rx_clk;
  end

  initial begin
    #(TX_START);
    forever #(tx_half) tx_clk = !tx_clk;
  end

  initial begin
    #2.7;
    forever #5 ring_clk = !ring_clk;
  end

  ffbr_port #(
    .TAPS (TAPS)
  ) dut (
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

  // a second port on the same clocks and inputs, which takes only the ring packets sent to both
  logic        to_twin = 1'b0;
  logic        twin_tx_valid;
  logic [31:0] twin_tx_data;
  logic        twin_ring_out_valid;
  logic [15:0] twin_ring_out_data;
  logic        twin_band_out_valid;
  logic        twin_band_out_last;
  logic        twin_band_out_parity;
  logic [63:0] twin_band_out_data;
  logic [11:0] twin_scan_out;

  ffbr_port #(
    .TAPS (TAPS)
  ) twin (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_rst_n),
    .rx_valid        (rx_valid),
    .rx_data         (rx_data),
    .tx_clk          (tx_clk),
    .tx_rst_n        (tx_rst_n),
    .tx_valid        (twin_tx_valid),
    .tx_data         (twin_tx_data),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid && to_twin),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (twin_ring_out_valid),
    .ring_out_data   (twin_ring_out_data),
    .band_out_valid  (twin_band_out_valid),
    .band_out_last   (twin_band_out_last),
    .band_out_parity (twin_band_out_parity),
    .band_out_data   (twin_band_out_data),
    .band_in_valid   (band_in_valid),
    .band_in_first   (band_in_first),
    .band_in_data    (band_in_data),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (twin_scan_out)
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

  // switch stand-in: twenty samples four cycles apart every frame, or a plan of samples by core cycle that starts
  // PLAN_LEAD cycles after a frame cycle 0 of the running port
  localparam int PLAN_LEAD = 160;

  int          band_cycle = 0;
  int          band_count = 0;
  bit          band_planned = 1'b0;
  int          plan_origin = -1;
  logic [32:0] band_plan [int];

  always @(posedge core_clk) begin
    #0.05;
    band_cycle = band_cycle == 79 ? 0 : band_cycle + 1;
    band_count++;
    if (band_planned) begin
      if (plan_origin < 0 && dut.u_port_ctrl.run && dut.u_port_ctrl.frame_cycle == 7'd0)
        plan_origin = band_count + PLAN_LEAD;
      band_in_valid = plan_origin >= 0 && band_plan.exists(band_count - plan_origin);
      band_in_first = band_in_valid && band_plan[band_count - plan_origin][32];
      band_in_data = band_in_valid ? band_plan[band_count - plan_origin][31:0] : '0;
    end else begin
      band_in_valid = band_cycle[1:0] == 2'd0;
      band_in_first = band_cycle == 0;
      band_in_data = $urandom;
    end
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

  task automatic packet(input logic [1:0] op, input logic [7:0] address, input logic [15:0] data,
                        input bit both = 1'b0);
    @(posedge ring_clk);
    #1;
    to_twin = both;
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

  // rx edges, with the sample on each and the number of core edges before it
  int          rx_count = 0;
  logic [31:0] rx_edge_data [256];
  int          rx_edge_core [256];
  int          core_count = 0;

  always @(posedge rx_clk) begin
    rx_edge_data[rx_count % 256] = rx_data;
    rx_edge_core[rx_count % 256] = core_count;
    rx_count++;
  end

  // edges of the port's run, run request and enable, seen just after each core edge
  logic        run_now = 1'b0;
  logic        twin_run_now = 1'b0;
  logic        request_now = 1'b0;
  logic        enable_now = 1'b0;
  int          run_rise = 0;
  int          twin_run_rise = 0;
  int          run_fall = 0;
  int          request_rise = 0;
  int          enable_rise = 0;
  int          enable_fall = 0;
  int          arrival_cycle = 0;
  int          first_sample_rx = 0;

  // band_out of both ports in a stop round
  bit          compare = 1'b0;
  bit          quiet = 1'b0;
  int          stop_frame = -1;
  int          stop_edge = 0;
  int          dut_round_frames = 0;
  int          twin_round_frames = 0;
  int          last_word_edge = 0;
  int          restart_frames = 0;
  logic        sample_seen = 1'b0;
  logic [31:0] first_sample = '0;

  always @(posedge core_clk) begin
    core_count++;
    #0.05;
    if (dut.u_port_ctrl.run && !run_now) begin
      run_rise = core_count;
      restart_frames = 0;
    end
    if (!dut.u_port_ctrl.run && run_now)
      run_fall = core_count;
    if (twin.u_port_ctrl.run && !twin_run_now)
      twin_run_rise = core_count;
    if (dut.u_port_ctrl.fifo_run && !request_now) begin
      request_rise = core_count;
      first_sample_rx = rx_count + SAMPLE_EDGE - 1;
    end
    if (dut.enable && !enable_now)
      enable_rise = core_count;
    if (!dut.enable && enable_now) begin
      enable_fall = core_count;
      arrival_cycle = dut.u_port_ctrl.frame_cycle;
    end
    run_now = dut.u_port_ctrl.run;
    twin_run_now = twin.u_port_ctrl.run;
    request_now = dut.u_port_ctrl.fifo_run;
    enable_now = dut.enable;
    if (run_now && dut.sample_valid && !sample_seen) begin
      sample_seen = 1'b1;
      first_sample = dut.sample_data;
    end

    if (compare) begin
      check(band_out_valid === twin_band_out_valid
            && (!twin_band_out_valid || band_out_data === twin_band_out_data && band_out_last === twin_band_out_last)
            && (!twin_band_out_last || band_out_parity === twin_band_out_parity),
            $sformatf("frame %0d: band_out %b %h differs from the running port's %b %h", twin_round_frames,
                      band_out_valid, band_out_data, twin_band_out_valid, twin_band_out_data));
      check(!band_out_valid || !$isunknown(band_out_data), "band_out_data unknown");
      if (band_out_valid === 1'b1 && band_out_last === 1'b1) begin
        dut_round_frames++;
        last_word_edge = core_count;
      end
      if (twin_band_out_valid === 1'b1 && twin_band_out_last === 1'b1)
        twin_round_frames++;
      if (stop_frame >= 0 && twin_round_frames == stop_frame + 1) begin
        compare = 1'b0;
        quiet = 1'b1;
      end
    end else if (quiet) begin
      check(band_out_valid !== 1'b1, $sformatf("band_out word %0d edges after the stop", core_count - stop_edge));
      if (run_now)
        quiet = 1'b0;
    end else if (band_out_valid === 1'b1 && band_out_last === 1'b1) begin
      check(band_out_parity === 1'(restart_frames % 2), $sformatf("frame %0d after the restart has parity %b",
                                                                 restart_frames, band_out_parity));
      restart_frames++;
    end
  end

  // the prototype of this TAPS, in both ports
  logic [63:0] coef_words [30];

  task automatic load_coefficients();
    int words;
    words = 10 * ((TAPS + 1) / 2);
    $readmemh($sformatf("tests/cases/coef_words_taps%0d.hex", TAPS), coef_words, 0, words - 1);
    for (int w = 0; w < words; w++) begin
      for (int f = 0; f < 4; f++)
        packet(2'b01, 8'h04 + 8'(f), coef_words[w][16 * f +: 16], 1'b1);
      packet(2'b01, 8'h08, 16'(w), 1'b1);
    end
  endtask

  // Both ports start together, and a clear of CTRL.ENABLE reaches the first one at about the target cycle of a
  // frame M. It must send frames 0 to M as the other port does, the last one within the drain, and start again
  // at the stated edges after an enable written in the drain.
  int latency = -1;
  int arrivals [$];

  task automatic stop_round(input int target, input int enable_delay);
    int   start;
    int   send_edge;
    int   predicted;
    int   last_frame;
    int   first_after;
    logic [31:0] expected_sample;

    packet(2'b01, 8'h00, 16'h0001, 1'b1);
    wait (run_now && twin_run_now);
    start = run_rise;
    check(twin_run_rise == start, $sformatf("the ports started at edges %0d and %0d", start, twin_run_rise));
    dut_round_frames = 0;
    twin_round_frames = 0;
    stop_frame = -1;
    compare = 1'b1;

    // aim the clear, from the latency of the round before; ring edges reach every fourth frame cycle within
    // three frames
    forever begin
      @(posedge ring_clk);
      predicted = (int'(dut.u_port_ctrl.frame_cycle) + latency) % 80;
      if (core_count - start > 240 && (latency < 0 || predicted >= target && predicted < target + 4))
        break;
    end
    send_edge = core_count;
    packet(2'b01, 8'h00, 16'h0000);
    wait (!enable_now);
    latency = enable_fall - send_edge;
    arrivals.push_back(arrival_cycle);

    wait (!run_now);
    stop_edge = run_fall;
    last_frame = (stop_edge - start) / 80 - 1;
    check((stop_edge - start) % 80 == 0, $sformatf("run fell %0d edges after it rose", stop_edge - start));
    check(stop_edge - enable_fall >= 1 && stop_edge - enable_fall <= 80,
          $sformatf("the clear reached the core %0d edges before the stop", stop_edge - enable_fall));
    stop_frame = last_frame;

    // enable again in the drain
    repeat (enable_delay) @(posedge core_clk);
    sample_seen = 1'b0;
    packet(2'b01, 8'h00, 16'h0001);
    wait (!compare);
    check(dut_round_frames == last_frame + 1, $sformatf("frames 0 to %0d sent, but %0d frames seen", last_frame,
                                                       dut_round_frames));
    check(last_word_edge - stop_edge <= DRAIN, $sformatf("frame %0d ends %0d edges after the stop", last_frame,
                                                         last_word_edge - stop_edge));
    wait (request_now);
    check(enable_rise > stop_edge && enable_rise < stop_edge + DRAIN,
          $sformatf("the enable reached the core %0d edges after the stop", enable_rise - stop_edge));
    check(request_rise - stop_edge == RESTART_EDGE, $sformatf("run request at the %0dth edge after the stop",
                                                             request_rise - stop_edge));
    wait (run_now && sample_seen);
    expected_sample = rx_edge_data[first_sample_rx % 256];
    check(first_sample === expected_sample, $sformatf("x[0] is %h, but the sample on rx edge %0d was %h",
                                                      first_sample, SAMPLE_EDGE, expected_sample));
    first_after = run_rise - rx_edge_core[first_sample_rx % 256];
    check(first_after == FRAME_EDGE, $sformatf("frame 0 began at the %0dth edge after the rx edge of x[0]", first_after));
    $display("port_tb: clear at cycle %0d of frame %0d, its last word %0d and the enable %0d edges after the stop",
             arrival_cycle, last_frame, last_word_edge - stop_edge, enable_rise - stop_edge);
    frames(3);
    check(restart_frames >= 1, "no frame after the restart");

    packet(2'b01, 8'h00, 16'h0000, 1'b1);
    wait (!run_now && !twin_run_now);
    frames(3);
  endtask

  // STATUS after a tx reset alone, once a fast tx clock has set and the host has cleared TX_UNDERFLOW
  task automatic tx_reset_round(input int fast_edges, input int reset_edges);
    logic [15:0] data;
    tx_half = LINK_HALF / 2;
    repeat (fast_edges) @(posedge core_clk);
    tx_half = LINK_HALF;
    frames(6);
    read(8'h01, data);
    check(data === 16'h0104, $sformatf("STATUS %h after %0d core cycles of a fast tx clock", data, fast_edges));
    packet(2'b01, 8'h02, 16'h001f);
    repeat (16) @(posedge ring_clk);
    read(8'h01, data);
    check(data === 16'h0100, $sformatf("STATUS %h after a clear", data));

    @(posedge tx_clk);
    #1;
    tx_rst_n = 1'b0;
    repeat (reset_edges) @(posedge tx_clk);
    #1;
    tx_rst_n = 1'b1;
    frames(10);
    read(8'h01, data);
    check(data === 16'h0100, $sformatf("STATUS %h ten frames after a tx reset of %0d edges", data, reset_edges));
    $display("port_tb: tx reset of %0d edges after %0d core cycles of a fast tx clock, STATUS %h", reset_edges,
             fast_edges, data);
  endtask

  // Frames cut after one sample, on band_in alone. Frame A is whole or cut after 16 to 19 samples, B is a single
  // sample one to three cycles after A's last, and C is whole, one to three cycles after B and at most four after
  // A's last. B then waits in the band input register while A's last row is read, and C's first sample arrives
  // while it waits. Each case has 2 TAPS + 1 frame slots to itself, so that the tx samples of every period that
  // uses A or C come from that case alone.
  //
  // Whole frames start at frame cycle 50 and C up to 18 cycles earlier, so that every transform ends at frame
  // cycles 16 to 48, far from cycle 64, where the synthesis takes the newest frame. Slot 0's first output is the
  // 41st tx sample after the start (TX_LEAD, found on this RTL), and a frame taken a period early or late fails
  // every case.
  localparam int CUT_PHASE = 50;
  localparam int CUT_LEVEL = 12000;
  localparam int CUT_LENGTHS [5] = '{20, 19, 18, 17, 16};
  localparam int CUT_GAPS [6][2] = '{'{1, 1}, '{1, 2}, '{1, 3}, '{2, 1}, '{2, 2}, '{3, 1}};
  localparam int CUT_CASES = 30;
  localparam int CASE_SLOTS = 2 * TAPS + 1;
  localparam int CUT_SLOTS = 1 + CUT_CASES * CASE_SLOTS;
  localparam int TX_LEAD = 40;
  localparam int DONE_FIRST = 16;
  localparam int DONE_LAST = 48;
  localparam real PI = 3.141592653589793;

  logic [31:0] slot_samples [CUT_SLOTS][20];
  bit          slot_whole [CUT_SLOTS];
  int          z_real [CUT_SLOTS][20];
  int          z_imag [CUT_SLOTS][20];
  logic [31:0] tx_model [CUT_SLOTS * 10];
  logic [31:0] tx_kept [$];
  bit          tx_keep = 1'b0;
  int          prototype [20 * TAPS];
  int          twiddle_real [13];
  int          twiddle_imag [13];
  int          root_real [5];
  int          root_imag [5];
  int          waiting_taken = 0;
  int          done_cycles [$];

  function automatic int quantized(input real value, input int bits);
    return int'($floor(value * real'(1 << bits) + 0.5));
  endfunction

  function automatic int saturated(input longint value);
    return value > 32767 ? 32767 : value < -32768 ? -32768 : int'(value);
  endfunction

  function automatic int rounded(input longint value, input int shift);
    return saturated((value + (longint'(1) << (shift - 1))) >>> shift);
  endfunction

  initial begin
    logic [15:0] words [20 * TAPS];
    $readmemh($sformatf("tests/cases/prototype_taps%0d.hex", TAPS), words);
    foreach (words[i])
      prototype[i] = $signed(words[i]);
    for (int e = 1; e < 13; e++) begin
      twiddle_real[e] = quantized($cos(2.0 * PI * (real'(e) / 20.0)), 15);
      twiddle_imag[e] = quantized($sin(2.0 * PI * (real'(e) / 20.0)), 15);
    end
    for (int i = 0; i < 5; i++) begin
      root_real[i] = quantized($cos(2.0 * PI * (real'(i) / 5.0)), 14);
      root_imag[i] = quantized($sin(2.0 * PI * (real'(i) / 5.0)), 14);
    end
  end

  always @(posedge tx_clk)
    if (tx_keep && tx_valid === 1'b1)
      tx_kept.push_back(tx_data);

  // a sample on the pins while one waits in the band input register, and the frame cycle of each transform's end
  always @(negedge core_clk) begin
    if (band_planned && band_in_valid && dut.band_hold === 1'b1)
      waiting_taken++;
    if (band_planned && dut.ifft_out_done === 1'b1)
      done_cycles.push_back(dut.u_port_ctrl.frame_cycle);
  end

  // the inverse transform in the specification's three steps
  task automatic transform_slot(input int slot);
    int     a_real;
    int     a_imag;
    int     b_real [5][4];
    int     b_imag [5][4];
    longint total_real;
    longint total_imag;
    for (int k2 = 0; k2 < 5; k2++)
      for (int n1 = 0; n1 < 4; n1++) begin
        total_real = 0;
        total_imag = 0;
        for (int k1 = 0; k1 < 4; k1++) begin
          int i;
          int q;
          i = $signed(slot_samples[slot][5 * k1 + k2][31:16]);
          q = $signed(slot_samples[slot][5 * k1 + k2][15:0]);
          case ((k1 * n1) % 4)
            0: begin total_real += i; total_imag += q; end
            1: begin total_real -= q; total_imag += i; end
            2: begin total_real -= i; total_imag -= q; end
            default: begin total_real += q; total_imag -= i; end
          endcase
        end
        a_real = rounded(total_real, 2);
        a_imag = rounded(total_imag, 2);
        if (n1 * k2 == 0) begin
          b_real[k2][n1] = a_real;
          b_imag[k2][n1] = a_imag;
        end else begin
          b_real[k2][n1] = rounded(longint'(a_real) * twiddle_real[n1 * k2] - longint'(a_imag) * twiddle_imag[n1 * k2],
                                   15);
          b_imag[k2][n1] = rounded(longint'(a_real) * twiddle_imag[n1 * k2] + longint'(a_imag) * twiddle_real[n1 * k2],
                                   15);
        end
      end
    for (int n1 = 0; n1 < 4; n1++)
      for (int n2 = 0; n2 < 5; n2++) begin
        total_real = 0;
        total_imag = 0;
        for (int k2 = 0; k2 < 5; k2++) begin
          total_real += longint'(b_real[k2][n1]) * root_real[n2 * k2 % 5];
          total_real -= longint'(b_imag[k2][n1]) * root_imag[n2 * k2 % 5];
          total_imag += longint'(b_real[k2][n1]) * root_imag[n2 * k2 % 5];
          total_imag += longint'(b_imag[k2][n1]) * root_real[n2 * k2 % 5];
        end
        z_real[slot][n1 + 4 * n2] = rounded(total_real, 14);
        z_imag[slot][n1 + 4 * n2] = rounded(total_imag, 14);
      end
  endtask

  // the synthesis of every slot, a slot without a whole frame giving zeros
  task automatic synthesize_slots();
    longint total_real;
    longint total_imag;
    for (int slot = 0; slot < CUT_SLOTS; slot++)
      if (slot_whole[slot])
        transform_slot(slot);
    for (int m = 0; m < CUT_SLOTS; m++)
      for (int r = 0; r < 10; r++) begin
        total_real = 0;
        total_imag = 0;
        for (int l = 0; l < 2 * TAPS && l <= m; l++)
          if (slot_whole[m - l]) begin
            total_real += longint'(prototype[r + 10 * l]) * z_real[m - l][(r + 10 * l) % 20];
            total_imag += longint'(prototype[r + 10 * l]) * z_imag[m - l][(r + 10 * l) % 20];
          end
        tx_model[10 * m + r] = {16'(rounded(total_real, 13)), 16'(rounded(total_imag, 13))};
      end
  endtask

  // count samples four cycles apart from a core cycle of the plan; slot -1 keeps them out of the model
  task automatic plan_frame(input int slot, input int start, input int count);
    logic [31:0] sample;
    for (int k = 0; k < count; k++) begin
      sample[31:16] = 16'(int'($urandom_range(2 * CUT_LEVEL)) - CUT_LEVEL);
      sample[15:0] = 16'(int'($urandom_range(2 * CUT_LEVEL)) - CUT_LEVEL);
      band_plan[start + 4 * k] = {k == 0, sample};
      if (slot >= 0)
        slot_samples[slot][k] = sample;
    end
    if (slot >= 0)
      slot_whole[slot] = count == 20;
  endtask

  task automatic cut_frames();
    int length;
    int after_a;
    int after_b;
    int a_slot;
    int last;
    int first;
    int whole;
    int differ;
    int section_errors;
    string what;
    string mismatch;
    logic [31:0] expected;

    section_errors = errors;
    foreach (slot_whole[slot])
      slot_whole[slot] = 1'b0;
    band_plan.delete();

    // slot 0 holds a whole frame, then each case
    plan_frame(0, CUT_PHASE, 20);
    for (int c = 0; c < CUT_CASES; c++) begin
      length = CUT_LENGTHS[c / 6];
      after_a = CUT_GAPS[c % 6][0];
      after_b = CUT_GAPS[c % 6][1];
      a_slot = 1 + c * CASE_SLOTS;
      plan_frame(length == 20 ? a_slot : -1, 80 * a_slot + CUT_PHASE, length);
      last = 80 * a_slot + CUT_PHASE + 4 * (length - 1);
      plan_frame(-1, last + after_a, 1);
      plan_frame(a_slot + 1, last + after_a + after_b, 20);
    end
    synthesize_slots();

    // the port starts afresh, so that the synthesis history holds only the planned frames
    packet(2'b01, 8'h00, 16'h0000);
    wait (!run_now);
    frames(4);
    band_planned = 1'b1;
    plan_origin = -1;
    waiting_taken = 0;
    done_cycles.delete();
    tx_kept.delete();
    tx_keep = 1'b1;
    packet(2'b01, 8'h00, 16'h0001);
    wait (plan_origin >= 0);
    frames(CUT_SLOTS + 10);
    tx_keep = 1'b0;
    band_planned = 1'b0;

    check(waiting_taken == CUT_CASES, $sformatf("cut frames: a sample arrived while one waited %0d times in %0d cases",
                                                 waiting_taken, CUT_CASES));
    whole = 0;
    foreach (slot_whole[slot])
      whole += slot_whole[slot];
    check(done_cycles.size() == whole, $sformatf("cut frames: %0d transforms for %0d whole frames", done_cycles.size(),
                                                 whole));
    foreach (done_cycles[i])
      check(done_cycles[i] >= DONE_FIRST && done_cycles[i] <= DONE_LAST,
            $sformatf("cut frames: transform %0d ended at frame cycle %0d", i, done_cycles[i]));
    check(tx_kept.size() >= TX_LEAD + 10 * CUT_SLOTS, $sformatf("cut frames: %0d tx samples, %0d due", tx_kept.size(),
                                                                TX_LEAD + 10 * CUT_SLOTS));

    // zeros up to the period of slot 0, and the periods of each case
    for (int c = -1; c < CUT_CASES; c++) begin
      first = c < 0 ? 0 : TX_LEAD + 10 * (1 + c * CASE_SLOTS);
      last = c < 0 ? TX_LEAD + 10 : first + 10 * CASE_SLOTS;
      differ = 0;
      mismatch = "";
      for (int k = first; k < last && k < tx_kept.size(); k++) begin
        expected = k < TX_LEAD ? 32'h0 : tx_model[k - TX_LEAD];
        if (tx_kept[k] !== expected) begin
          if (differ == 0)
            mismatch = $sformatf(", first tx sample %0d after the start (%h, expected %h)", k, tx_kept[k], expected);
          differ++;
        end
      end
      if (c < 0)
        what = "up to slot 0";
      else
        what = $sformatf("A of %0d samples, B %0d and C %0d cycles later", CUT_LENGTHS[c / 6], CUT_GAPS[c % 6][0],
                         CUT_GAPS[c % 6][1]);
      check(differ == 0, $sformatf("cut frames: %s: %0d of %0d tx samples differ%s", what, differ, last - first,
                                   mismatch));
    end
    $display("port_tb: frames cut after one sample, %0d cases, %0d errors", CUT_CASES, errors - section_errors);
  endtask

  int stop_targets [6] = '{0, 5, 20, 36, 52, 67};
  // the fast spans cover one to four frames in steps of one fast tx cycle, so the underflow count since the last
  // tx reset has either parity
  int fast_edges [12] = '{80, 84, 88, 92, 160, 164, 168, 172, 240, 244, 316, 320};
  int reset_edges [12] = '{1, 20, 2, 13, 5, 8, 17, 3, 11, 19, 4, 7};

  initial begin
    logic [15:0] data;
    int          start;
    int          section_errors;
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

    // a coefficient write while stopped is taken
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

    if (LOCKED) begin
      // stops in traffic at targets across the frame, the first round measuring the ring latency
      packet(2'b01, 8'h00, 16'h0000);
      frames(4);
      load_coefficients();
      frames(2);
      read(8'h01, data);
      check(data === 16'h0000, $sformatf("STATUS %h after the coefficients", data));
      section_errors = errors;
      foreach (stop_targets[round])
        stop_round(stop_targets[round], 17 * round % 60);
      arrivals.sort();
      check(arrivals[0] <= 10 && arrivals[arrivals.size() - 1] >= 65, "the clears missed the ends of the frame");
      $display("port_tb: stops in traffic, clears at frame cycles %0d to %0d, %0d errors", arrivals[0],
               arrivals[arrivals.size() - 1], errors - section_errors);

      // tx resets alone
      packet(2'b01, 8'h00, 16'h0001);
      frames(6);
      section_errors = errors;
      foreach (reset_edges[round])
        tx_reset_round(fast_edges[round], reset_edges[round]);
      $display("port_tb: tx resets, %0d errors", errors - section_errors);

      cut_frames();
    end

    if (errors == 0)
      $display("PASS port_tb (TAPS %0d, %0d band frames)", TAPS, band_frames);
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
