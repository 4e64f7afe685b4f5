module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [15:0] status,
  output logic        enable,
  output logic [3:0]  status_clear,
  output logic        coef_write_pop,
  output logic        coef_wr_req,
  output logic [5:0]  coef_wr_addr,
  output logic [63:0] coef_wr_data
);

  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS_CLEAR = 8'h02;
  localparam logic [7:0] ADDRESS_COEF_DATA0 = 8'h04;
  localparam logic [7:0] ADDRESS_COEF_DATA1 = 8'h05;
  localparam logic [7:0] ADDRESS_COEF_DATA2 = 8'h06;
  localparam logic [7:0] ADDRESS_COEF_DATA3 = 8'h07;
  localparam logic [7:0] ADDRESS_COEF_WRITE = 8'h08;
  localparam logic [7:0] ADDRESS_ID = 8'h0F;
  localparam logic [15:0] PARTITION_ID = 16'h4642;

  logic        ring_rst_sync_n;
  logic        in_valid;
  logic [15:0] in_data;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [15:0] access_wdata;
  logic [15:0] access_rdata;
  logic        core_register;
  logic        push_valid;
  logic        overrun;
  logic [7:0]  status_ring;
  logic        pop_valid;
  logic [7:0]  pop_address;
  logic [15:0] pop_data;
  logic        pop_after_drop;
  logic        staging_clk;

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  // edge register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n)
      in_valid <= 1'b0;
    else
      in_valid <= ring_in_valid;
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  ring_hop #(
    .SERVES_BROADCAST (1'b1)
  ) u_ring_hop (
    .clk            (ring_clk),
    .rst_n          (ring_rst_sync_n),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  // register writes towards the core
  always_comb begin
    case (access_address)
      ADDRESS_CTRL,
      ADDRESS_STATUS_CLEAR,
      ADDRESS_COEF_DATA0,
      ADDRESS_COEF_DATA1,
      ADDRESS_COEF_DATA2,
      ADDRESS_COEF_DATA3,
      ADDRESS_COEF_WRITE: core_register = 1'b1;
      default: core_register = 1'b0;
    endcase
  end

  assign push_valid = access_valid && access_write && core_register;

  cfg_queue u_cfg_queue (
    .clk_ring       (ring_clk),
    .rst_ring_n     (ring_rst_sync_n),
    .push_valid     (push_valid),
    .push_address   (access_address),
    .push_data      (access_wdata),
    .push_dropped   (),
    .clk_core       (core_clk),
    .rst_core_n     (rst_n),
    .pop_valid      (pop_valid),
    .pop_address    (pop_address),
    .pop_data       (pop_data),
    .pop_after_drop (pop_after_drop)
  );

  // register copies for reads
  sync_2ff #(
    .WIDTH (8)
  ) u_status_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_sync_n),
    .d     ({status[9:8], overrun, status[3:0], enable}),
    .q     (status_ring)
  );

  always_comb begin
    case (access_address)
      ADDRESS_CTRL: access_rdata = {15'd0, status_ring[0]};
      ADDRESS_STATUS: access_rdata = {6'd0, status_ring[7:6], 3'd0, status_ring[5:1]};
      ADDRESS_ID: access_rdata = PARTITION_ID;
      default: access_rdata = '0;
    endcase
  end

  // core registers
  // the pop itself opens the core gate, one cycle ahead of the request that
  // the gated coefficient store samples
  assign coef_write_pop = pop_valid && (pop_address == ADDRESS_COEF_WRITE);

  // a dropped write is recorded with the next accepted one, so the overrun
  // bit follows queue order and a clear queued before the drop keeps it

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      status_clear <= '0;
      overrun <= 1'b0;
      coef_wr_req <= 1'b0;
    end else begin
      status_clear <= '0;
      coef_wr_req <= coef_write_pop;
      if (pop_valid && pop_address == ADDRESS_STATUS_CLEAR && pop_data[4])
        overrun <= 1'b0;
      else if (pop_valid && pop_after_drop)
        overrun <= 1'b1;
      if (pop_valid) begin
        case (pop_address)
          ADDRESS_CTRL: enable <= pop_data[0];
          ADDRESS_STATUS_CLEAR: status_clear <= pop_data[3:0];
          default: ;
        endcase
      end
    end
  end

  // coefficient staging
  clock_gate u_staging_gate (
    .clk_in      (core_clk),
    .enable      (pop_valid),
    .test_enable (test_mode),
    .clk_out     (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (pop_valid && pop_address == ADDRESS_COEF_WRITE)
      coef_wr_addr <= pop_data[5:0];
    if (pop_valid && pop_address == ADDRESS_COEF_DATA0)
      coef_wr_data[15:0] <= pop_data;
    if (pop_valid && pop_address == ADDRESS_COEF_DATA1)
      coef_wr_data[31:16] <= pop_data;
    if (pop_valid && pop_address == ADDRESS_COEF_DATA2)
      coef_wr_data[47:32] <= pop_data;
    if (pop_valid && pop_address == ADDRESS_COEF_DATA3)
      coef_wr_data[63:48] <= pop_data;
  end

endmodule
