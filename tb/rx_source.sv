`timescale 1ns/1ps

module rx_source (
  input  logic        rx_clk,
  input  logic [2:0]  port,
  input  logic        play,
  input  logic        pause,
  input  logic        keep_valid,
  input  logic [1:0]  region,
  input  int          reset_at,
  input  int          reset_length,
  output logic        rx_valid,
  output logic [31:0] rx_data,
  output logic        reset_n,
  output logic        loaded,
  output int          sent,
  output longint      start_ps
);

  localparam int LENGTH = 2048;
  localparam int REGIONS = 4;

  logic [31:0] stream [REGIONS * 8 * LENGTH];
  string       test;
  string       path;
  logic        playing;
  logic        first_pending;
  int          file;

  // vectors of this run

  initial begin
    for (int i = 0; i < REGIONS * 8 * LENGTH; i++)
      stream[i] = '0;
    loaded = 1'b0;
    if ($value$plusargs("test=%s", test)) begin
      // strobe_supervision plays the vectors of the strobe_hold cases that it repeats
      path = {"tests/cases/bench/", (test == "strobe_supervision") ? "strobe_hold" : test, "_rx.hex"};
      file = $fopen(path, "r");
      if (file != 0) begin
        $fclose(file);
        $readmemh(path, stream);
        loaded = 1'b1;
      end
    end
  end

  // drive on the falling edge

  initial begin
    rx_valid = 1'b0;
    rx_data = '0;
    reset_n = 1'b1;
    playing = 1'b0;
    first_pending = 1'b0;
    sent = 0;
    start_ps = 0;
  end

  always @(negedge rx_clk) begin
    if (play && !playing) begin
      playing = 1'b1;
      first_pending = 1'b1;
      sent = 0;
    end
    if (!play)
      playing = 1'b0;

    if (playing && reset_at >= 0 && sent == reset_at)
      reset_n = 1'b0;
    if (playing && reset_at >= 0 && sent == reset_at + reset_length)
      reset_n = 1'b1;

    if (playing && pause) begin
      rx_valid = 1'b0;
      rx_data = '0;
    end else if (playing) begin
      rx_valid = 1'b1;
      rx_data = (sent < LENGTH) ? stream[(int'(region) * 8 + int'(port)) * LENGTH + sent] : '0;
      sent = sent + 1;
    end else begin
      rx_valid = keep_valid;
      rx_data = '0;
    end
  end

  always @(posedge rx_clk) begin
    if (first_pending) begin
      start_ps = longint'($realtime * 1000.0);
      first_pending = 1'b0;
    end
  end

endmodule
