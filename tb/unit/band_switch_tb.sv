module band_switch_tb;

  localparam int CORE_HALF_PS = 417;
  localparam int RING_HALF_PS = 5003;
  localparam int SURE_COMPLETE = 20;
  localparam int MAX_DELAY = 20;

  logic             clk = 1'b0;
  logic             ring_clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             ring_rst_n = 1'b0;
  logic             test_mode = 1'b0;
  logic             frame_strobe = 1'b0;
  logic             ring_in_valid = 1'b0;
  logic [15:0]      ring_in_data = 16'd0;
  logic             ring_out_valid;
  logic [15:0]      ring_out_data;
  logic             node_valid;
  logic [15:0]      node_data;

  logic [7:0]       beam_enable;
  logic             swap_armed;
  logic             swap_taken;
  logic             active_bank;
  logic [1:0]       map_write;
  logic [7:0]       map_write_address;
  logic [7:0]       map_write_data;

  logic [7:0]       band_out_valid = 8'd0;
  logic [7:0]       band_out_last = 8'd0;
  logic [7:0]       band_out_parity = 8'd0;
  logic [7:0][63:0] band_out_data = '0;
  logic [7:0]       band_in_valid;
  logic [7:0]       band_in_first;
  logic [7:0][31:0] band_in_data;

  always #(CORE_HALF_PS) clk = !clk;
  always #(RING_HALF_PS) ring_clk = !ring_clk;

  top_ctrl u_top_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .node_out_valid    (node_valid),
    .node_out_data     (node_data),
    .return_valid      (node_valid),
    .return_data       (node_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .beam_enable       (beam_enable),
    .swap_armed        (swap_armed),
    .swap_taken        (swap_taken),
    .active_bank       (active_bank),
    .map_write         (map_write),
    .map_write_address (map_write_address),
    .map_write_data    (map_write_data)
  );

  band_switch u_band_switch (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .frame_strobe      (frame_strobe),
    .beam_enable       (beam_enable),
    .swap_armed        (swap_armed),
    .swap_taken        (swap_taken),
    .active_bank       (active_bank),
    .map_write         (map_write),
    .map_write_address (map_write_address),
    .map_write_data    (map_write_data),
    .band_out_valid    (band_out_valid),
    .band_out_last     (band_out_last),
    .band_out_parity   (band_out_parity),
    .band_out_data     (band_out_data),
    .band_in_valid     (band_in_valid),
    .band_in_first     (band_in_first),
    .band_in_data      (band_in_data)
  );

  // core cycle count, inputs driven and outputs sampled at the falling edge
  int cycle = 0;

  // results per test item
  typedef enum int {
    T_RING,
    T_PAIRS,
    T_PARITY,
    T_TIMING,
    T_STOPPED,
    T_DISABLED,
    T_SWAP,
    T_REFUSED,
    T_CLEAR,
    T_ARMED,
    T_SWEEP,
    T_COUNT
  } test_item;

  string item_name [T_COUNT] = '{
    "ring registers",
    "all 64 beam pairs",
    "parity negation with saturation",
    "band_in timing",
    "zero for a source without a new frame",
    "zero for a disabled source, no stale frame",
    "swap on all outputs in one frame",
    "swap refused after a dropped write",
    "clear drop, rewrite and swap",
    "map write refused while armed",
    "strobe phase sweep"
  };
  int item_checks [T_COUNT];
  int item_errors [T_COUNT];
  test_item current_item = T_RING;
  bit inject_fault = 1'b0;
  bit early_data = 1'b0;

  function automatic void check(input test_item item, input bit condition, input string message);
    item_checks[item]++;
    if (!condition) begin
      item_errors[item]++;
      if (item_errors[item] <= 5)
        $display("band_switch_tb: error in '%s' at cycle %0d: %s", item_name[item], cycle, message);
    end
  endfunction

  always @(posedge clk)
    cycle = cycle + 1;

  // source partitions
  bit   source_running [8];
  int   source_next [8];
  int   source_word [8];
  int   frame_first [8][$];
  int   frame_last [8][$];
  int   frame_start_offset [8] = '{3, 22, 41, 60, 13, 34, 55, 76};

  function automatic logic [31:0] pattern(input int beam, input int channel, input int frame);
    logic [15:0] in_phase;
    logic [15:0] quadrature;
    in_phase = {1'b0, 3'(beam), 5'(channel), 7'(frame)};
    quadrature = channel == 1 ? 16'h8000 : in_phase ^ 16'hA5A5;
    return {in_phase, quadrature};
  endfunction

  function automatic bit frame_parity(input int beam, input int frame);
    return 1'((frame + beam / 2) % 2);
  endfunction

  function automatic logic [15:0] negate_saturate(input logic [15:0] value);
    return value == 16'h8000 ? 16'h7fff : 16'd0 - value;
  endfunction

  // words held until the next one as a partition holds them, or for one cycle only with +early_data
  always @(negedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (early_data && band_out_valid[s])
        band_out_data[s] = ~band_out_data[s];
      band_out_valid[s] = 1'b0;
      band_out_last[s] = 1'b0;
      if (source_word[s] < 0 && source_running[s] && cycle >= source_next[s]) begin
        source_word[s] = 0;
        source_next[s] = cycle;
      end
      if (source_word[s] >= 0 && cycle == source_next[s]) begin
        if (source_word[s] == 0)
          frame_first[s].push_back(cycle);
        band_out_valid[s] = 1'b1;
        band_out_data[s] = {pattern(s, 2 * source_word[s] + 1, frame_last[s].size()), pattern(s, 2 * source_word[s], frame_last[s].size())};
        if (source_word[s] == 9) begin
          band_out_last[s] = 1'b1;
          band_out_parity[s] = frame_parity(s, frame_last[s].size());
          frame_last[s].push_back(cycle);
          source_word[s] = -1;
          source_next[s] = cycle + 44;
        end else begin
          source_word[s]++;
          source_next[s] += 4;
        end
      end
    end
  end

  task automatic start_source(input int s, input int delay);
    source_running[s] = 1'b1;
    source_next[s] = cycle + delay;
  endtask

  // frame strobe
  bit strobe_running = 1'b0;
  int strobe_period = 80;
  int strobe_next = 0;
  int strobe_cycle [$];

  bit strobe_request = 1'b0;

  always @(negedge clk) begin
    frame_strobe = 1'b0;
    if ((strobe_running && cycle >= strobe_next) || strobe_request) begin
      strobe_request = 1'b0;
      frame_strobe = 1'b1;
      strobe_cycle.push_back(cycle);
      strobe_next = cycle + strobe_period;
    end
  end

  task automatic run_strobes(input int count, input int period);
    int target;
    strobe_period = period;
    if (!strobe_running)
      strobe_next = cycle + 5;
    target = strobe_cycle.size() + count;
    strobe_running = 1'b1;
    wait (strobe_cycle.size() == target);
    strobe_running = 1'b0;
    repeat (period + 30) @(negedge clk);
  endtask

  // host model of the map and the enables
  logic [7:0] bank_model [2][160];
  bit         bank_known [2];
  int         active_model = 0;
  bit         swap_pending = 1'b0;
  bit         enable_model [8];
  int         map_choice [int];
  int         latched_frame [int];
  int         negated_samples = 0;
  int         plain_odd_samples = 0;
  int         saturated_samples = 0;
  int         zero_from_stopped = 0;
  int         zero_from_disabled = 0;
  int         max_delay_seen = 0;
  bit         pair_seen [8][8];
  int         swaps_seen = 0;
  int         reset_strobe = 0;
  int         enable_requested [8];
  int         enable_confirmed [8];
  bit         enable_rising [8];

  // ring host
  int          packets_sent = 0;
  logic [15:0] returned_data [$];
  bit          returned_header = 1'b0;

  always @(posedge ring_clk)
    if (ring_out_valid) begin
      if (returned_header)
        returned_data.push_back(ring_out_data);
      returned_header = !returned_header;
    end

  // one packet to the top's node, then three idle ring cycles
  task automatic ring_packet(input logic [1:0] op, input logic [7:0] address, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {4'd0, op, 2'b00, address};
    @(negedge ring_clk);
    ring_in_data = data;
    packets_sent++;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (2) @(negedge ring_clk);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    ring_packet(2'b01, address, data);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] data);
    int index;
    repeat (16) @(negedge ring_clk);
    index = packets_sent;
    ring_packet(2'b10, address, 16'd0);
    wait (returned_data.size() > index);
    data = returned_data[index];
  endtask

  task automatic read_status(output logic [4:0] status);
    logic [15:0] data;
    ring_read(8'hF1, data);
    status = data[4:0];
  endtask

  task automatic write_bank(input int bank, input int map_kind);
    for (int e = 0; e < 160; e++) begin
      bank_model[bank][e] = map_entry(map_kind, e / 20, e % 20);
      ring_write(8'(e), {8'd0, map_entry(map_kind, e / 20, e % 20)});
    end
    bank_known[bank] = 1'b1;
  endtask

  // maps: 0 identity, 1 and 2 route every beam to every output
  function automatic logic [7:0] map_entry(input int map_kind, input int out, input int slot);
    int beam;
    int channel;
    case (map_kind)
      1: begin
        beam = (out + slot) % 8;
        channel = (out == 7 && slot == 19) ? 25 : (7 * slot + 3 * out) % 20;
      end
      2: begin
        beam = (out + 3 * slot + 1) % 8;
        channel = (out == 2 && slot == 4) ? 31 : (19 - slot + out) % 20;
      end
      default: begin
        beam = out;
        channel = slot;
      end
    endcase
    return {3'(beam), 5'(channel)};
  endfunction

  // expected sample of one map entry at strobe index i
  function automatic bit sample_matches(input int i, input int slot, input logic [7:0] entry, input logic [31:0] sample, input bit q, input bit record);
    int beam;
    int channel;
    int strobe;
    int strobe_before;
    bit sure_valid;
    bit maybe_valid;
    int newest_sure;
    int newest;
    int oldest;
    logic [31:0] expected;
    beam = entry[7:5];
    channel = entry[4:0];
    strobe = strobe_cycle[i];
    strobe_before = i >= 1 ? strobe_cycle[i - 1] : -100000;
    if (channel >= 20 || (!enable_model[beam] && !enable_rising[beam])) begin
      if (record && sample == 32'd0 && channel < 20 && current_item == T_DISABLED)
        zero_from_disabled++;
      return sample == 32'd0;
    end
    sure_valid = 1'b0;
    maybe_valid = 1'b0;
    oldest = -1;
    newest_sure = -1;
    newest = -1;
    // frames begun before the beam's latest enable never count
    foreach (frame_last[beam][f]) begin
      if (frame_first[beam][f] >= enable_requested[beam] && frame_last[beam][f] < strobe && frame_last[beam][f] > strobe_before - SURE_COMPLETE) begin
        maybe_valid = 1'b1;
        if (oldest < 0)
          oldest = f;
        newest = f;
      end
      if (frame_first[beam][f] >= enable_confirmed[beam] && frame_last[beam][f] <= strobe - SURE_COMPLETE) begin
        if (frame_last[beam][f] >= strobe_before)
          sure_valid = 1'b1;
        newest_sure = f;
      end
    end
    if (sample == 32'd0) begin
      if (record && !sure_valid && current_item == T_STOPPED && beam == 3)
        zero_from_stopped++;
      return !sure_valid;
    end
    if (!maybe_valid)
      return 1'b0;
    for (int f = (newest_sure >= oldest ? newest_sure : oldest); f <= newest && f >= 0; f++) begin
      expected = pattern(beam, channel, f);
      // odd slots of an odd output frame carry the rotation by ten as well
      if ((channel % 2 == 1 && frame_parity(beam, f) != q) != (slot % 2 == 1 && q))
        expected = {negate_saturate(expected[31:16]), negate_saturate(expected[15:0])};
      if (inject_fault && channel == 3)
        expected = ~expected;
      if (sample == expected) begin
        if (record) begin
          if (latched_frame.exists(8 * i + beam))
            check(current_item, latched_frame[8 * i + beam] == f, $sformatf("beam %0d read from different frames at one strobe", beam));
          else
            latched_frame[8 * i + beam] = f;
          if (latched_frame.exists(8 * (i - 1) + beam))
            check(current_item, latched_frame[8 * (i - 1) + beam] != f, $sformatf("beam %0d frame %0d sent at two strobes", beam, f));
          if ((channel % 2 == 1 && frame_parity(beam, f) != q) != (slot % 2 == 1 && q))
            negated_samples++;
          else if (channel % 2 == 1)
            plain_odd_samples++;
          if (channel == 1 && ((frame_parity(beam, f) != q) != (slot % 2 == 1 && q)))
            saturated_samples++;
        end
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit frame_matches(input int i, input int out, input int bank, input logic [31:0] samples [20], input bit q, input bit record);
    bit ok;
    ok = 1'b1;
    for (int k = 0; k < 20; k++) begin
      if (!sample_matches(i, k, bank_model[bank][20 * out + k], samples[k], q, record))
        ok = 1'b0;
      else if (record && samples[k] != 32'd0)
        pair_seen[out][bank_model[bank][20 * out + k][7:5]] = 1'b1;
    end
    return ok;
  endfunction

  // output frame checker
  int          out_count [8];
  int          out_strobe [8];
  int          out_previous_strobe [8];
  int          out_last_cycle [8];
  bit          out_parity [8];
  logic [31:0] out_samples [8][20];

  task automatic check_frame(input int out);
    int i;
    int other;
    bit match_active;
    bit match_other;
    logic [31:0] samples [20];
    i = out_strobe[out];
    other = 1 - active_model;
    samples = out_samples[out];
    match_active = frame_matches(i, out, active_model, samples, out_parity[out], 1'b0);
    match_other = swap_pending && bank_known[other] && frame_matches(i, out, other, samples, out_parity[out], 1'b0);
    if (map_choice.exists(i)) begin
      check(current_item, map_choice[i] == active_model ? match_active : match_other, $sformatf("output %0d used another map than the other outputs at strobe %0d", out, i));
    end else if (match_other && !match_active) begin
      map_choice[i] = other;
      active_model = other;
      swap_pending = 1'b0;
      swaps_seen++;
      $display("band_switch_tb: swap to bank %0d seen at strobe %0d, cycle %0d", other, i, strobe_cycle[i]);
    end else begin
      check(current_item, match_active, $sformatf("output %0d frame at strobe %0d does not match the map", out, i));
      if (!match_other)
        map_choice[i] = active_model;
    end
    void'(frame_matches(i, out, map_choice.exists(i) ? map_choice[i] : active_model, samples, out_parity[out], 1'b1));
  endtask

  always @(negedge clk)
    for (int o = 0; o < 8; o++) begin
      if (band_in_valid[o]) begin
        check(T_TIMING, enable_model[o] || enable_rising[o], $sformatf("band_in_valid on disabled output %0d", o));
        if (band_in_first[o]) begin
          check(T_TIMING, out_count[o] == 0 || out_count[o] == 20, $sformatf("output %0d frame of %0d samples", o, out_count[o]));
          out_count[o] = 0;
          out_strobe[o] = strobe_cycle.size() - 1;
          // the output frame parity is 0 after a core reset and toggles at every strobe, so the first strobe
          // after reset opens an odd output frame
          out_parity[o] = (out_strobe[o] - reset_strobe) % 2 == 0;
          if (cycle - strobe_cycle[out_strobe[o]] > max_delay_seen)
            max_delay_seen = cycle - strobe_cycle[out_strobe[o]];
          check(T_TIMING, cycle - strobe_cycle[out_strobe[o]] <= MAX_DELAY, $sformatf("output %0d first sample %0d cycles after the strobe", o, cycle - strobe_cycle[out_strobe[o]]));
          if (out_previous_strobe[o] >= 0)
            check(T_TIMING, out_strobe[o] == out_previous_strobe[o] + 1, $sformatf("output %0d missed a frame", o));
          out_previous_strobe[o] = out_strobe[o];
        end else begin
          check(T_TIMING, cycle - out_last_cycle[o] == 4, $sformatf("output %0d samples not four cycles apart", o));
        end
        if (out_count[o] < 20)
          out_samples[o][out_count[o]] = band_in_data[o];
        out_count[o]++;
        out_last_cycle[o] = cycle;
        if (out_count[o] == 20)
          check_frame(o);
      end
    end

  // reorder buffer pins, for the margin from a read to the next write of its address
  int read_to_write_margin = 1000000;

  for (genvar o = 0; o < 8; o++) begin : g_watch
    for (genvar r = 0; r < 2; r++) begin : g_buffer
      logic       read_enable;
      logic       write_enable;
      logic [6:0] read_address;
      logic [6:0] write_address;
      int         last_read [128];
      bit         read_pending [128];

      if (r == 0) begin : g_north
        assign read_enable = u_band_switch.g_output[o].u_buffer_a.read_enable;
        assign read_address = u_band_switch.g_output[o].u_buffer_a.read_address;
        assign write_enable = u_band_switch.g_output[o].u_buffer_a.write_enable;
        assign write_address = u_band_switch.g_output[o].u_buffer_a.write_address;
      end else begin : g_south
        assign read_enable = u_band_switch.g_output[o].u_buffer_b.read_enable;
        assign read_address = u_band_switch.g_output[o].u_buffer_b.read_address;
        assign write_enable = u_band_switch.g_output[o].u_buffer_b.write_enable;
        assign write_address = u_band_switch.g_output[o].u_buffer_b.write_address;
      end

      always @(negedge clk)
        if (rst_n) begin
          if (write_enable === 1'b1 && read_enable === 1'b1 && write_address == read_address)
            read_to_write_margin = 0;
          if (write_enable === 1'b1 && read_pending[write_address]) begin
            if (cycle - last_read[write_address] < read_to_write_margin)
              read_to_write_margin = cycle - last_read[write_address];
            read_pending[write_address] = 1'b0;
          end
          if (read_enable === 1'b1) begin
            last_read[read_address] = cycle;
            read_pending[read_address] = 1'b1;
          end
        end
    end
  end

  // a frame completing in the strobe cycle belongs to that strobe
  int   coincident_seen = 0;
  bit   coincident_pending [8];
  logic [1:0] coincident_slot [8];

  always @(negedge clk)
    for (int s = 0; s < 8; s++) begin
      if (coincident_pending[s]) begin
        check(T_SWEEP, u_band_switch.latched_valid[s] && u_band_switch.latched_slot[s] == coincident_slot[s],
              $sformatf("beam %0d frame completing with the strobe not latched", s));
        coincident_pending[s] = 1'b0;
      end
      if (rst_n && u_band_switch.u_tracker.strobe && u_band_switch.u_tracker.completed[s]) begin
        coincident_pending[s] = 1'b1;
        coincident_slot[s] = u_band_switch.u_tracker.completion_slot[s / 4];
        coincident_seen++;
      end
    end

  int switch_edges = 0;
  int swap_taken_cycle = 0;
  int late_write_pop_cycle = 0;

  always @(negedge clk) begin
    if (swap_taken)
      swap_taken_cycle = cycle;
    if (u_top_ctrl.pop_valid && u_top_ctrl.pop_address == 8'd7)
      late_write_pop_cycle = cycle;
  end

  always @(posedge u_band_switch.switch_clk)
    switch_edges++;

  task automatic set_enable(input logic [7:0] value);
    logic [15:0] data;
    for (int s = 0; s < 8; s++)
      if (value[s] && !enable_model[s]) begin
        enable_requested[s] = cycle;
        enable_confirmed[s] = 32'h7fffffff;
        enable_rising[s] = 1'b1;
      end
    ring_write(8'hF0, {8'd0, value});
    ring_read(8'hF0, data);
    check(T_RING, data[7:0] == value, $sformatf("BEAM_ENABLE reads %h, wrote %h", data[7:0], value));
    repeat (20) @(negedge clk);
    for (int o = 0; o < 8; o++) begin
      if (value[o] && !enable_model[o])
        enable_confirmed[o] = cycle;
      enable_rising[o] = 1'b0;
      enable_model[o] = value[o];
      if (!value[o]) begin
        out_previous_strobe[o] = -1;
        out_count[o] = 0;
      end
    end
  endtask

  task automatic expect_status(input test_item item, input logic [4:0] expected, input string when);
    logic [4:0] status;
    read_status(status);
    check(item, status == expected, $sformatf("STATUS %b, expected %b %s", status, expected, when));
  endtask

  task automatic reset_model();
    for (int e = 0; e < 160; e++) begin
      bank_model[0][e] = map_entry(0, e / 20, e % 20);
      bank_model[1][e] = map_entry(0, e / 20, e % 20);
    end
    bank_known[0] = 1'b1;
    bank_known[1] = 1'b1;
    active_model = 0;
    swap_pending = 1'b0;
    reset_strobe = strobe_cycle.size();
    for (int o = 0; o < 8; o++) begin
      enable_model[o] = 1'b0;
      out_previous_strobe[o] = -1;
      out_count[o] = 0;
    end
  endtask

  task automatic swap_command(input logic [1:0] command);
    ring_write(8'hF3, {14'd0, command});
  endtask

  // watchdog
  initial begin
    #(64'd200_000_000);
    $display("band_switch_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    logic [15:0] data;
    int passed;
    int failed;
    bit short_run;
    int edges_before;
    short_run = $test$plusargs("short");
    inject_fault = $test$plusargs("inject_fault");
    early_data = $test$plusargs("early_data");
    for (int s = 0; s < 8; s++)
      source_word[s] = -1;
    reset_model();

    repeat (4) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // registers after reset
    current_item = T_RING;
    ring_read(8'hFF, data);
    check(T_RING, data == 16'h4654, $sformatf("ID reads %h", data));
    ring_read(8'hF0, data);
    check(T_RING, data == 16'd0, "BEAM_ENABLE not clear after reset");
    expect_status(T_RING, 5'b00000, "after reset");
    ring_read(8'h10, data);
    check(T_RING, data == 16'd0, "MAP reads not zero");
    set_enable(8'hFF);

    // identity map, both parities against the output frame
    for (int s = 0; s < 8; s++)
      start_source(s, frame_start_offset[s]);
    repeat (200) @(negedge clk);
    current_item = T_PARITY;
    run_strobes(8, 80);

    if (!short_run) begin
      // every beam to every output, swapped with the strobe running
      current_item = T_SWAP;
      write_bank(1, 1);
      expect_status(T_SWAP, 5'b00000, "before the swap");
      swap_pending = 1'b1;
      strobe_period = 80;
      strobe_next = cycle + 5;
      strobe_running = 1'b1;
      swap_command(2'b01);
      wait (swaps_seen == 1 || strobe_cycle.size() > 60);
      current_item = T_PAIRS;
      repeat (4 * 80) @(negedge clk);
      strobe_running = 1'b0;
      repeat (120) @(negedge clk);
      check(T_SWAP, swaps_seen == 1, "the swap to the all-pairs map was not seen");
      expect_status(T_SWAP, 5'b10000, "after the swap to bank 1");

      // writes held back by a core reset fill the queue and the rest are dropped
      current_item = T_REFUSED;
      repeat (200) @(negedge clk);
      rst_n = 1'b0;
      reset_model();
      for (int e = 0; e < 4; e++)
        ring_write(8'(e), {8'd0, map_entry(2, e / 20, e % 20)});
      repeat (4) @(negedge ring_clk);
      rst_n = 1'b1;
      bank_known[1] = 1'b0;
      swap_command(2'b01);
      expect_status(T_REFUSED, 5'b01110, "after the dropped writes and the swap");
      set_enable(8'hFF);
      run_strobes(4, 80);
      check(T_REFUSED, active_model == 0 && swaps_seen == 1, "a refused swap changed the map");

      // clear, rewrite and swap
      current_item = T_CLEAR;
      swap_command(2'b10);
      expect_status(T_CLEAR, 5'b01010, "after CLEAR_DROP");
      ring_write(8'hF2, 16'h000A);
      expect_status(T_CLEAR, 5'b00000, "after STATUS_CLEAR");
      write_bank(1, 2);
      swap_command(2'b01);
      expect_status(T_CLEAR, 5'b00001, "with the swap armed");
      swap_pending = 1'b1;
      run_strobes(3, 80);
      check(T_CLEAR, swaps_seen == 2 && active_model == 1, "the swap after the rewrite was not seen");
      expect_status(T_CLEAR, 5'b10000, "after the swap to bank 1");

      // a map write while armed is refused
      current_item = T_ARMED;
      swap_command(2'b01);
      expect_status(T_ARMED, 5'b10001, "with the swap armed");
      ring_write(8'd5, 16'h00E3);
      expect_status(T_ARMED, 5'b10101, "after a map write while armed");
      swap_pending = 1'b1;
      run_strobes(3, 80);
      check(T_ARMED, swaps_seen == 3 && active_model == 0, "the armed swap was not seen");
      expect_status(T_ARMED, 5'b00100, "after the swap with a refused write");
      swap_command(2'b01);
      expect_status(T_ARMED, 5'b00110, "after a swap with the refused write on record");
      swap_command(2'b11);
      expect_status(T_ARMED, 5'b00011, "after clear and swap in one write");
      swap_pending = 1'b1;
      run_strobes(3, 80);
      check(T_ARMED, swaps_seen == 4 && active_model == 1, "the clear-and-swap was not seen");
      ring_write(8'hF2, 16'h0002);
      expect_status(T_ARMED, 5'b10000, "after STATUS_CLEAR");

      // a map write popped a few cycles after the strobe that swaps is refused too
      swap_command(2'b01);
      expect_status(T_ARMED, 5'b10001, "with the swap armed again");
      swap_pending = 1'b1;
      fork
        ring_write(8'd7, 16'h00E7);
        begin
          wait (ring_in_valid && ring_in_data == 16'h00E7);
          repeat (4) @(negedge clk);
          strobe_request = 1'b1;
        end
      join
      repeat (100) @(negedge clk);
      check(T_ARMED, late_write_pop_cycle > swap_taken_cycle && late_write_pop_cycle - swap_taken_cycle <= 20,
            $sformatf("the late write popped %0d cycles after the swap", late_write_pop_cycle - swap_taken_cycle));
      expect_status(T_ARMED, 5'b00100, "after a map write just after the swapping strobe");
      run_strobes(2, 80);
      check(T_ARMED, swaps_seen == 5 && active_model == 0, "the swap with the late write was not seen");
      swap_command(2'b11);
      swap_pending = 1'b1;
      run_strobes(3, 80);
      check(T_ARMED, swaps_seen == 6 && active_model == 1, "the swap back was not seen");
      expect_status(T_ARMED, 5'b10000, "after the swap back");

      // a partition that stops sending
      current_item = T_STOPPED;
      source_running[3] = 1'b0;
      run_strobes(6, 80);
      check(T_STOPPED, zero_from_stopped >= 2, "no zero sample from the stopped source");

      // the top enable of one beam cleared, then set again in the middle of a frame
      current_item = T_DISABLED;
      source_running[5] = 1'b0;
      repeat (100) @(negedge clk);
      set_enable(8'hDF);
      run_strobes(3, 80);
      check(T_DISABLED, zero_from_disabled > 0, "no zero sample from the disabled source");
      start_source(3, 17);
      strobe_period = 80;
      strobe_next = cycle + 5;
      strobe_running = 1'b1;
      repeat (100) @(negedge clk);
      start_source(5, 22);
      set_enable(8'hFF);
      run_strobes(4, 80);

      // every beam disabled in the middle of a frame: the switch clock stops
      strobe_next = cycle + 5;
      strobe_running = 1'b1;
      repeat (40) @(negedge clk);
      set_enable(8'h00);
      strobe_running = 1'b0;
      repeat (200) @(negedge clk);
      edges_before = switch_edges;
      repeat (100) @(negedge clk);
      check(T_DISABLED, switch_edges == edges_before, $sformatf("switch clock ran %0d edges with every beam disabled", switch_edges - edges_before));
      set_enable(8'hFF);
      run_strobes(3, 80);

      // beams disabled and enabled between two strobes must not replay their last frames,
      // with the disable landing at several points of beam 0's last word on its way along the bus
      for (int delay = 0; delay < 24; delay += 6) begin
        wait (source_word[0] == 3);
        for (int s = 0; s < 8; s++)
          source_running[s] = 1'b0;
        repeat (delay) @(negedge clk);
        set_enable(8'h00);
        repeat (100) @(negedge clk);
        set_enable(8'hFF);
        run_strobes(3, 80);
        for (int s = 0; s < 8; s++)
          start_source(s, frame_start_offset[s]);
        run_strobes(2, 80);
      end

      // every phase between strobe and sources, once per strobe
      current_item = T_SWEEP;
      run_strobes(82, 81);
    end

    if (!short_run)
      foreach (pair_seen[o, b])
        check(T_PAIRS, pair_seen[o][b], $sformatf("no sample from beam %0d reached output %0d", b, o));
    check(T_PARITY, negated_samples > 0 && plain_odd_samples > 0, "negation seen only one way");
    check(T_PARITY, saturated_samples > 0, "no saturated negation seen");
    if (!short_run) begin
      check(T_SWEEP, read_to_write_margin > 0, "a buffer read met a write of its address");
      check(T_SWEEP, coincident_seen > 0, "no frame completed in a strobe cycle");
    end
    $display("band_switch_tb: first band_in sample at most %0d cycles after the strobe", max_delay_seen);
    $display("band_switch_tb: at least %0d cycles from a buffer read to the next write of its address", read_to_write_margin);
    $display("band_switch_tb: %0d frames completed in a strobe cycle", coincident_seen);
    $display("band_switch_tb: %0d negated, %0d plain odd, %0d saturated, %0d zero from stopped, %0d zero from disabled", negated_samples, plain_odd_samples, saturated_samples, zero_from_stopped, zero_from_disabled);

    passed = 0;
    failed = 0;
    for (int t = 0; t < T_COUNT; t++) begin
      if (item_checks[t] == 0 && (!short_run || t == T_RING || t == T_PARITY || t == T_TIMING)) begin
        $display("TEST %s: failed (no check ran)", item_name[t]);
        failed++;
      end else if (item_checks[t] == 0) begin
        $display("TEST %s: not run", item_name[t]);
      end else if (item_errors[t] == 0) begin
        $display("TEST %s: passed (%0d checks)", item_name[t], item_checks[t]);
        passed++;
      end else begin
        $display("TEST %s: failed (%0d of %0d checks)", item_name[t], item_errors[t], item_checks[t]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
