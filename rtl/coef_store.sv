module coef_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [6:0]  frame_cycle,
  input  logic        coef_wr_req,
  input  logic [5:0]  coef_wr_addr,
  input  logic [63:0] coef_wr_data,
  output logic        coef_pending,
  input  logic        analysis_coef_read,
  input  logic [5:0]  analysis_coef_address,
  input  logic        synthesis_coef_read,
  input  logic [5:0]  synthesis_coef_address,
  output logic [63:0] coef_data
);

  // the banks read the memory at frame cycles 75 to 54, so writes go to cycles 55 to 74
  localparam logic [6:0] WRITE_FIRST_CYCLE = 7'd55;
  localparam logic [6:0] WRITE_LAST_CYCLE = 7'd74;

  logic        write_allowed;
  logic        write_fire;
  logic [5:0]  pending_address;
  logic [63:0] pending_data;
  logic        read_enable;
  logic [5:0]  read_address;
  logic        read_done;
  logic [63:0] read_data;

  // a later request replaces a pending one
  always_ff @(posedge clk) begin
    if (coef_wr_req) begin
      pending_address <= coef_wr_addr;
      pending_data <= coef_wr_data;
    end
  end

  // allowed two cycles ahead of the write, which also keeps it clear of the last read after run falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_allowed <= 1'b0;
      write_fire <= 1'b0;
      coef_pending <= 1'b0;
    end else begin
      write_allowed <= !run || (frame_cycle >= WRITE_FIRST_CYCLE - 7'd2 && frame_cycle <= WRITE_LAST_CYCLE - 7'd2);
      write_fire <= coef_pending && write_allowed && !write_fire && !coef_wr_req;
      if (coef_wr_req) begin
        coef_pending <= 1'b1;
      end else if (write_fire) begin
        coef_pending <= 1'b0;
      end
    end
  end

  // one read port, which the two banks take on alternate cycles of the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_enable <= analysis_coef_read || synthesis_coef_read;
      read_done <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= analysis_coef_read ? analysis_coef_address : synthesis_coef_address;
  end

  coef_ram u_coef_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_fire),
    .write_address (pending_address),
    .write_data    (pending_data)
  );

  always_ff @(posedge clk) begin
    if (read_done) begin
      coef_data <= read_data;
    end
  end

endmodule
