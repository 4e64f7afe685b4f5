module port_ctrl (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        test_mode,
  output logic        clk,
  output logic        rst_n,
  output logic        rx_gated_clk,
  output logic        rx_write_rst_n,
  output logic        rx_read_rst_n,
  output logic        tx_gated_clk,
  output logic        tx_write_rst_n,
  output logic        tx_read_rst_n,
  output logic        tx_toggle_rst_n,
  input  logic        enable,
  input  logic        rx_ready,
  input  logic        fft_busy,
  input  logic        coef_write_pop,
  input  logic        coef_wr_req,
  input  logic        coef_pending,
  output logic        run,
  output logic [6:0]  frame_cycle,
  input  logic        rx_underflow,
  input  logic        rx_overflow,
  input  logic        tx_underflow,
  input  logic        tx_overflow,
  input  logic [3:0]  status_clear,
  output logic [15:0] status
);

  localparam logic [6:0] LAST_CYCLE = 7'd79;
  localparam logic [2:0] LINGER = 3'd4;
  localparam logic [7:0] WAKE_CYCLES = 8'd4;
  // the inverse transform has no busy output, so a stop waits out its
  // 120-cycle latency with margin before the gate may close
  localparam logic [7:0] DRAIN_CYCLES = 8'd160;

  typedef enum logic [2:0] {
    OFF,
    WAKE,
    START,
    RUNNING,
    DRAIN
  } state_t;

  state_t     state;
  logic [7:0] wait_count;
  logic       fifo_run;
  logic       core_busy;
  logic [2:0] core_linger;
  logic       core_gate_enable;
  logic       rx_rst_sync_n;
  logic       rx_request;
  logic       rx_side_run;
  logic       rx_running_core;
  logic [2:0] rx_linger;
  logic       rx_gate_enable;
  logic       tx_rst_sync_n;
  logic       tx_request;
  logic       tx_side_run;
  logic       tx_running_core;
  logic [2:0] tx_linger;
  logic       tx_gate_enable;
  logic [3:0] events;
  logic [3:0] sticky;
  logic       coef_busy;

  // reset synchronizers
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  reset_sync u_rx_reset_sync (
    .clk       (rx_clk),
    .rst_in_n  (rx_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rx_rst_sync_n)
  );

  reset_sync u_tx_reset_sync (
    .clk       (tx_clk),
    .rst_in_n  (tx_rst_n),
    .test_mode (test_mode),
    .rst_out_n (tx_rst_sync_n)
  );

  // enable sequence
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= OFF;
      wait_count <= '0;
      fifo_run <= 1'b0;
      run <= 1'b0;
      frame_cycle <= '0;
    end else begin
      case (state)
        OFF: begin
          wait_count <= '0;
          if (enable)
            state <= WAKE;
        end
        WAKE: begin
          if (wait_count != WAKE_CYCLES)
            wait_count <= wait_count + 1'b1;
          if (!enable) begin
            state <= DRAIN;
            wait_count <= '0;
          end else if (wait_count == WAKE_CYCLES && !rx_running_core && !tx_running_core) begin
            state <= START;
            fifo_run <= 1'b1;
          end
        end
        START: begin
          if (!enable) begin
            state <= DRAIN;
            fifo_run <= 1'b0;
            wait_count <= '0;
          end else if (rx_ready) begin
            state <= RUNNING;
            run <= 1'b1;
          end
        end
        RUNNING: begin
          if (frame_cycle == LAST_CYCLE) begin
            frame_cycle <= '0;
            if (!enable) begin
              state <= DRAIN;
              fifo_run <= 1'b0;
              run <= 1'b0;
              wait_count <= '0;
            end
          end else begin
            frame_cycle <= frame_cycle + 1'b1;
          end
        end
        DRAIN: begin
          if (wait_count != DRAIN_CYCLES)
            wait_count <= wait_count + 1'b1;
          else if (!fft_busy)
            state <= OFF;
        end
        default: begin
          state <= OFF;
        end
      endcase
    end
  end

  // branch acknowledgements
  sync_2ff u_rx_running_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (rx_side_run),
    .q     (rx_running_core)
  );

  sync_2ff u_tx_running_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (tx_side_run),
    .q     (tx_running_core)
  );

  // the rx read side leaves reset only after its write side has, and the tx
  // write side enters reset only after its read side has, so no side reads
  // pointers from a side still running from before
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      rx_read_rst_n <= 1'b0;
    else
      rx_read_rst_n <= fifo_run && rx_running_core;
  end

  // no core reset here, so the tx side drains the samples it holds until it
  // has seen the reset, and only then are the pointers cleared
  always_ff @(posedge core_clk) begin
    tx_write_rst_n <= tx_running_core;
  end

  // core root gate
  assign core_busy = (state != OFF) || coef_write_pop || coef_wr_req || coef_pending || tx_write_rst_n || tx_running_core;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      core_linger <= LINGER;
      core_gate_enable <= 1'b1;
    end else begin
      if (core_busy)
        core_linger <= LINGER;
      else if (core_linger != '0)
        core_linger <= core_linger - 1'b1;
      core_gate_enable <= core_busy || (core_linger != '0);
    end
  end

  clock_gate u_core_gate (
    .clk_in      (core_clk),
    .enable      (core_gate_enable),
    .test_enable (test_mode),
    .clk_out     (clk)
  );

  // rx branch
  // the request synchronizer keeps its value through a branch reset, so the
  // branch resumes one cycle after its reset synchronizer releases
  sync_2ff u_rx_request_sync (
    .clk   (rx_clk),
    .rst_n (1'b1),
    .d     (fifo_run),
    .q     (rx_request)
  );

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_sync_n) begin
      rx_side_run <= 1'b0;
      rx_linger <= LINGER;
      rx_gate_enable <= 1'b1;
    end else begin
      rx_side_run <= rx_request;
      if (rx_request || rx_side_run)
        rx_linger <= LINGER;
      else if (rx_linger != '0)
        rx_linger <= rx_linger - 1'b1;
      rx_gate_enable <= rx_request || rx_side_run || (rx_linger != '0);
    end
  end

  assign rx_write_rst_n = rx_side_run;

  clock_gate u_rx_gate (
    .clk_in      (rx_clk),
    .enable      (rx_gate_enable),
    .test_enable (test_mode),
    .clk_out     (rx_gated_clk)
  );

  // tx branch
  sync_2ff u_tx_request_sync (
    .clk   (tx_clk),
    .rst_n (1'b1),
    .d     (fifo_run),
    .q     (tx_request)
  );

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_sync_n) begin
      tx_side_run <= 1'b0;
      tx_linger <= LINGER;
      tx_gate_enable <= 1'b1;
    end else begin
      tx_side_run <= tx_request;
      if (tx_request || tx_side_run)
        tx_linger <= LINGER;
      else if (tx_linger != '0)
        tx_linger <= tx_linger - 1'b1;
      tx_gate_enable <= tx_request || tx_side_run || (tx_linger != '0);
    end
  end

  // the pin's asynchronous assert clears tx_valid at the first tx edge, one
  // edge ahead of the registered tx_side_run
  assign tx_read_rst_n = tx_side_run && tx_rst_sync_n;
  assign tx_toggle_rst_n = tx_side_run;

  clock_gate u_tx_gate (
    .clk_in      (tx_clk),
    .enable      (tx_gate_enable),
    .test_enable (test_mode),
    .clk_out     (tx_gated_clk)
  );

  // sticky errors
  // errors count only while the frame counter runs, because a stop lets the
  // FIFOs run empty or full before their reset arrives
  assign events = {tx_overflow, tx_underflow, rx_overflow, rx_underflow};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sticky <= '0;
      coef_busy <= 1'b0;
    end else begin
      sticky <= (events & {4{state == RUNNING}}) | (sticky & ~status_clear);
      coef_busy <= coef_write_pop || coef_wr_req || coef_pending;
    end
  end

  // every status bit comes straight from a register, for its synchronizer
  assign status = {6'd0, coef_busy, run, 4'd0, sticky};

endmodule
