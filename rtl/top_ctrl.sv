module top_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        node_out_valid,
  output logic [15:0] node_out_data,
  input  logic        return_valid,
  input  logic [15:0] return_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic [7:0]  beam_enable,
  output logic        swap_armed,
  input  logic        swap_taken,
  input  logic        active_bank,
  input  logic        strobe_taken,
  input  logic        switch_open,
  output logic [1:0]  map_write,
  output logic [7:0]  map_write_address,
  output logic [7:0]  map_write_data
);

  localparam logic [7:0] MAP_END = 8'hA0;
  localparam logic [7:0] BEAM_ENABLE = 8'hF0;
  localparam logic [7:0] STATUS = 8'hF1;
  localparam logic [7:0] STATUS_CLEAR = 8'hF2;
  localparam logic [7:0] MAP_CMD = 8'hF3;
  localparam logic [7:0] ID = 8'hFF;
  localparam logic [6:0] FRAME_CYCLES = 7'd80;

  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [15:0] access_wdata;
  logic [15:0] access_rdata;

  logic        core_register;
  logic        push_valid;
  logic        push_dropped;
  logic        pop_valid;
  logic [7:0]  pop_address;
  logic [15:0] pop_data;
  logic        pop_after_drop;

  logic        ring_overrun;
  logic [13:0] status_ring;

  logic        swap_refused;
  logic        map_dropped;
  logic [4:0]  settle_count;
  logic        swap_busy;
  logic        status_busy;
  logic        pop_map;
  logic        pop_command;
  logic        dropped_before;
  logic        dropped_cleared;
  logic        swap_accept;
  logic        swap_refuse;
  logic [6:0]  strobe_count;
  logic        strobe_early_set;
  logic        strobe_missing_set;
  logic        strobe_missing;
  logic        strobe_early;

  // ring node, hop 0
  ring_hop #(
    .SERVES_BROADCAST (0)
  ) u_ring_hop (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (node_out_valid),
    .out_data       (node_out_data),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  // ring return from the last partition
  always_ff @(posedge ring_clk)
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= return_valid;
    end

  always_ff @(posedge ring_clk)
    ring_out_data <= return_data;

  // core registers through the queue
  assign core_register = access_address < MAP_END || access_address == BEAM_ENABLE || access_address == MAP_CMD;
  assign push_valid = access_valid && access_write && (core_register || (access_address == STATUS_CLEAR &&
                      (access_wdata[1] || access_wdata[5] || access_wdata[6])));

  cfg_queue u_cfg_queue (
    .clk_ring       (ring_clk),
    .rst_ring_n     (ring_rst_n),
    .push_valid     (push_valid),
    .push_address   (access_address),
    .push_data      (access_wdata),
    .push_dropped   (push_dropped),
    .clk_core       (clk),
    .rst_core_n     (rst_n),
    .pop_valid      (pop_valid),
    .pop_address    (pop_address),
    .pop_data       (pop_data),
    .pop_after_drop (pop_after_drop)
  );

  always_ff @(posedge ring_clk)
    if (!ring_rst_n) begin
      ring_overrun <= 1'b0;
    end else if (push_dropped) begin
      ring_overrun <= 1'b1;
    end else if (access_valid && access_write && access_address == STATUS_CLEAR && access_wdata[3]) begin
      ring_overrun <= 1'b0;
    end

  // status copies in the ring domain
  sync_2ff #(
    .WIDTH (14)
  ) u_status_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({strobe_early, strobe_missing, active_bank, map_dropped, swap_refused, status_busy, beam_enable}),
    .q     (status_ring)
  );

  always_comb
    case (access_address)
      BEAM_ENABLE: access_rdata = {8'd0, status_ring[7:0]};
      STATUS: access_rdata = {9'd0, status_ring[13:11], ring_overrun, status_ring[10:8]};
      ID: access_rdata = 16'h4654;
      default: access_rdata = 16'd0;
    endcase

  // map writes to the shadow bank, swap and clear
  assign pop_map = pop_valid && pop_address < MAP_END;
  assign pop_command = pop_valid && pop_address == MAP_CMD;
  assign swap_busy = swap_armed || settle_count != 5'd0;
  assign dropped_before = map_dropped || (pop_valid && pop_after_drop) || (pop_map && swap_busy);
  assign dropped_cleared = dropped_before && !(pop_command && pop_data[1]);
  assign swap_accept = pop_command && pop_data[0] && !dropped_cleared;
  assign swap_refuse = pop_command && pop_data[0] && dropped_cleared;

  always_ff @(posedge clk)
    if (!rst_n) begin
      beam_enable <= 8'd0;
      swap_armed <= 1'b0;
      swap_refused <= 1'b0;
      map_dropped <= 1'b0;
      map_write <= 2'd0;
    end else begin
      if (pop_valid && pop_address == BEAM_ENABLE)
        beam_enable <= pop_data[7:0];
      if (swap_accept)
        swap_armed <= 1'b1;
      else if (swap_taken)
        swap_armed <= 1'b0;
      if (swap_refuse)
        swap_refused <= 1'b1;
      else if (pop_valid && pop_address == STATUS_CLEAR && pop_data[1])
        swap_refused <= 1'b0;
      map_dropped <= dropped_cleared && !swap_accept;
      map_write[0] <= pop_map && !swap_busy && active_bank;
      map_write[1] <= pop_map && !swap_busy && !active_bank;
    end

  // writes stay refused for 20 cycles after the strobe that swaps, which covers every read of the old bank
  always_ff @(posedge clk)
    if (!rst_n) begin
      settle_count <= 5'd0;
    end else if (swap_taken) begin
      settle_count <= 5'd20;
    end else if (settle_count != 5'd0) begin
      settle_count <= settle_count - 5'd1;
    end

  // the status copy of swap_busy is a register of its own, so that the synchronizer never samples the gates
  // that form it
  always_ff @(posedge clk)
    if (!rst_n)
      status_busy <= 1'b0;
    else
      status_busy <= swap_busy;

  always_ff @(posedge clk) begin
    map_write_address <= pop_address;
    map_write_data <= pop_data[7:0];
  end

  // frame strobe supervision over the strobes that the switch takes
  // a count of 0 means no strobe taken since the last core reset, since the switch last stopped taking strobes or
  // since a missing strobe was flagged
  assign strobe_early_set = strobe_taken && strobe_count != 7'd0 && strobe_count != FRAME_CYCLES;
  assign strobe_missing_set = switch_open && !strobe_taken && strobe_count == FRAME_CYCLES;

  always_ff @(posedge clk)
    if (!rst_n) begin
      strobe_count <= 7'd0;
    end else if (strobe_taken) begin
      strobe_count <= 7'd1;
    end else if (!switch_open || strobe_count == FRAME_CYCLES) begin
      strobe_count <= 7'd0;
    end else if (strobe_count != 7'd0) begin
      strobe_count <= strobe_count + 7'd1;
    end

  always_ff @(posedge clk)
    if (!rst_n) begin
      strobe_missing <= 1'b0;
      strobe_early <= 1'b0;
    end else begin
      if (strobe_missing_set)
        strobe_missing <= 1'b1;
      else if (pop_valid && pop_address == STATUS_CLEAR && pop_data[5])
        strobe_missing <= 1'b0;
      if (strobe_early_set)
        strobe_early <= 1'b1;
      else if (pop_valid && pop_address == STATUS_CLEAR && pop_data[6])
        strobe_early <= 1'b0;
    end

endmodule
