`timescale 1ns/1ps

module tx_checker (
  input  logic        tx_clk,
  input  logic        tx_valid,
  input  logic [31:0] tx_data,
  input  logic [2:0]  port,
  input  longint      cycle,
  input  logic        watch,
  input  logic        arm,
  input  logic [1:0]  region,
  input  logic [1:0]  other_region,
  input  logic [3:0]  candidates,
  input  int          align_after,
  input  logic        compare,
  input  logic        count_gaps,
  input  logic        follow,
  input  logic        require_zero,
  input  logic        require_invalid,
  input  int          peak_threshold,
  input  int          settle,
  output logic        loaded,
  output logic        aligned,
  output int          compared,
  output int          errors,
  output int          other_errors,
  output int          candidate_errors [4],
  output int          gaps,
  output int          zero_errors,
  output int          invalid_errors,
  output int          unknown_errors,
  output int          valid_count,
  output longint      first_cycle,
  output longint      last_cycle,
  output real         power_sum,
  output int          power_count,
  output int          clamped,
  output int          peaks,
  output longint      peak_ps [16],
  output logic [31:0] peak_data [16],
  output longint      last_nonzero_ps
);

  localparam int LENGTH = 2048;
  localparam int REGIONS = 4;
  localparam int SHOWN = 4;

  logic [31:0] expected [REGIONS * 8 * LENGTH];
  int          first_nonzero [REGIONS];
  int          start [REGIONS];
  string       test;
  string       path;
  int          file;
  logic        armed;
  longint      align_tick;
  longint      tick;
  int          index;
  int          other_index;
  int          shown;
  int          traced;
  realtime     last_rise;

  function automatic int base_of(input logic [1:0] r);
    return (int'(r) * 8 + int'(port)) * LENGTH;
  endfunction

  // a segment that starts late in the run aligns on its own first non-zero sample
  function automatic int start_of(input int r);
    if (align_after < 0)
      return first_nonzero[r];
    for (int i = align_after; i < LENGTH; i++)
      if (expected[(r * 8 + int'(port)) * LENGTH + i] != '0)
        return i;
    return -1;
  endfunction

  function automatic int magnitude(input logic [15:0] field);
    return ($signed(field) < 0) ? -int'($signed(field)) : int'($signed(field));
  endfunction

  // expected samples of this run

  initial begin
    for (int i = 0; i < REGIONS * 8 * LENGTH; i++)
      expected[i] = '0;
    loaded = 1'b0;
    if (!$value$plusargs("trace=%d", traced))
      traced = -1;
    if ($value$plusargs("test=%s", test)) begin
      path = {"tests/cases/bench/", test, "_tx.hex"};
      file = $fopen(path, "r");
      if (file != 0) begin
        $fclose(file);
        $readmemh(path, expected);
        loaded = 1'b1;
      end
    end
    #1;
    for (int r = 0; r < REGIONS; r++) begin
      first_nonzero[r] = -1;
      for (int i = LENGTH - 1; i >= 0; i--)
        if (expected[(r * 8 + int'(port)) * LENGTH + i] != '0)
          first_nonzero[r] = i;
    end
  end

  initial begin
    armed = 1'b0;
    aligned = 1'b0;
    compared = 0;
    errors = 0;
    other_errors = 0;
    for (int r = 0; r < REGIONS; r++)
      candidate_errors[r] = 0;
    gaps = 0;
    zero_errors = 0;
    invalid_errors = 0;
    unknown_errors = 0;
    valid_count = 0;
    first_cycle = 0;
    last_cycle = 0;
    power_sum = 0.0;
    power_count = 0;
    clamped = 0;
    peaks = 0;
    last_nonzero_ps = 0;
    tick = 0;
    shown = 0;
    last_rise = 0;
  end

  // the sample launched by a rising edge is read at the falling edge

  always @(negedge tx_clk) begin
    tick = tick + 1;

    if (arm && !armed) begin
      armed = 1'b1;
      aligned = 1'b0;
      compared = 0;
      errors = 0;
      other_errors = 0;
      for (int r = 0; r < REGIONS; r++)
        candidate_errors[r] = 0;
      gaps = 0;
      valid_count = 0;
      power_sum = 0.0;
      power_count = 0;
      clamped = 0;
      peaks = 0;
      shown = 0;
    end
    if (!arm)
      armed = 1'b0;

    if (watch && $isunknown(tx_valid)) begin
      unknown_errors++;
      if (unknown_errors <= SHOWN)
        $display("ERROR: port %0d: tx_valid is unknown at %0t", port, $realtime);
    end

    if (watch && require_invalid && tx_valid === 1'b1) begin
      invalid_errors++;
      if (invalid_errors <= SHOWN)
        $display("ERROR: port %0d: tx_valid high at %0t where it must be low", port, $realtime);
    end

    if (watch && require_zero && tx_valid === 1'b1 && tx_data !== '0) begin
      zero_errors++;
      if (zero_errors <= SHOWN)
        $display("ERROR: port %0d: tx sample %08h at %0t where zeros are due", port, tx_data, $realtime);
    end

    if (tx_valid === 1'b1 && tx_data !== '0)
      last_nonzero_ps = longint'(last_rise * 1000.0);

    if (peak_threshold > 0 && tx_valid === 1'b1 && peaks < 16)
      if (magnitude(tx_data[31:16]) >= peak_threshold || magnitude(tx_data[15:0]) >= peak_threshold) begin
        peak_ps[peaks] = longint'(last_rise * 1000.0);
        peak_data[peaks] = tx_data;
        peaks++;
      end

    if (armed && !aligned && compare && tx_valid === 1'b1 && tx_data !== '0) begin
      aligned = 1'b1;
      align_tick = tick;
      first_cycle = cycle;
      for (int r = 0; r < REGIONS; r++)
        start[r] = start_of(r);
      if (start[region] < 0)
        $display("ERROR: port %0d: output %08h where the expected stream stays zero", port, tx_data);
    end

    if (armed && aligned) begin
      // after a slip the samples are compared in order, so a missing one holds the index
      if (follow && tx_valid !== 1'b1)
        align_tick++;
      index = start[region] + int'(tick - align_tick);
      other_index = start[other_region] + int'(tick - align_tick);
      if (count_gaps && tx_valid !== 1'b1 && index < LENGTH)
        gaps++;
      if (compare && index >= 0 && index < LENGTH) begin
        if (tx_valid === 1'b1) begin
          compared++;
          valid_count++;
          if (traced == int'(port))
            $display("trace: port %0d sample %0d is %08h, expected %08h", port, index, tx_data, expected[base_of(region) + index]);
          last_cycle = cycle;
          if (tx_data !== expected[base_of(region) + index]) begin
            errors++;
            if (shown < SHOWN && region == other_region && candidates == 4'd0) begin
              shown++;
              $display("ERROR: port %0d: sample %0d is %08h, expected %08h", port, index, tx_data, expected[base_of(region) + index]);
            end
          end
          if (other_index < 0 || other_index >= LENGTH || tx_data !== expected[base_of(other_region) + other_index])
            other_errors++;
          for (int r = 0; r < REGIONS; r++)
            if (candidates[r]) begin
              int at;
              at = start[r] + int'(tick - align_tick);
              if (start[r] < 0 || at >= LENGTH || tx_data !== expected[base_of(2'(r)) + at])
                candidate_errors[r]++;
            end
          if (index >= start[region] + settle) begin
            power_sum += real'($signed(tx_data[31:16])) ** 2 + real'($signed(tx_data[15:0])) ** 2;
            power_count++;
          end
          if (tx_data[31:16] == 16'h7fff || tx_data[31:16] == 16'h8000 || tx_data[15:0] == 16'h7fff || tx_data[15:0] == 16'h8000)
            clamped++;
        end
      end
    end
  end

  always @(posedge tx_clk)
    last_rise = $realtime;

endmodule
