module cfg_queue (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        push_valid,
  input  logic [7:0]  push_address,
  input  logic [15:0] push_data,
  output logic        push_dropped,
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        pop_valid,
  output logic [7:0]  pop_address,
  output logic [15:0] pop_data,
  output logic        pop_after_drop
);

  logic [7:0]  entry_address [2];
  logic [15:0] entry_data [2];
  logic        entry_after_drop [2];
  logic [1:0]  request;
  logic [1:0]  acknowledge;
  logic [1:0]  acknowledge_ring;
  logic [1:0]  request_core;
  logic        write_select;
  logic        read_select;
  logic        drop_seen;
  logic        slot_free;
  logic        waiting;
  logic        crossing_rst_n;

  // ring side
  sync_2ff #(
    .WIDTH (2)
  ) u_acknowledge_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  assign slot_free = request[write_select] == acknowledge_ring[write_select];

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      request <= '0;
      write_select <= 1'b0;
      drop_seen <= 1'b0;
      push_dropped <= 1'b0;
    end else begin
      push_dropped <= push_valid && !slot_free;
      if (push_valid && slot_free) begin
        request[write_select] <= !request[write_select];
        write_select <= !write_select;
        drop_seen <= 1'b0;
      end else if (push_valid) begin
        drop_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (push_valid && slot_free) begin
      entry_address[write_select] <= push_address;
      entry_data[write_select] <= push_data;
      entry_after_drop[write_select] <= drop_seen;
    end
  end

  // core side
  // the ring reset reaches the core side through this synchronizer only, which
  // is safe because it lasts at least two ring cycles, far longer than the
  // three core cycles it takes to arrive
  sync_2ff u_ring_reset_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_ring_n),
    .q     (crossing_rst_n)
  );

  sync_2ff #(
    .WIDTH (2)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (crossing_rst_n),
    .d     (request),
    .q     (request_core)
  );

  assign waiting = request_core[read_select] != acknowledge[read_select];

  // a core reset holds the entries back instead of clearing them, so writes
  // wait in the queue until it ends
  always_ff @(posedge clk_core) begin
    if (!crossing_rst_n) begin
      acknowledge <= '0;
      read_select <= 1'b0;
      pop_valid <= 1'b0;
    end else if (!rst_core_n) begin
      pop_valid <= 1'b0;
    end else begin
      pop_valid <= waiting;
      if (waiting) begin
        acknowledge[read_select] <= !acknowledge[read_select];
        read_select <= !read_select;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (waiting) begin
      pop_address <= entry_address[read_select];
      pop_data <= entry_data[read_select];
      pop_after_drop <= entry_after_drop[read_select];
    end
  end

endmodule
