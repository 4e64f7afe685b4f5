module coef_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        run,
  input  logic [6:0]  frame_cycle,
  input  logic        coef_wr_req,
  input  logic [5:0]  coef_wr_addr,
  input  logic [63:0] coef_wr_data,
  output logic        coef_pending,
  input  logic        analysis_coef_read,
  input  logic        analysis_coef_reading,
  input  logic [5:0]  analysis_coef_address,
  input  logic        synthesis_coef_read,
  input  logic [5:0]  synthesis_coef_address,
  input  logic        stage_write,
  input  logic [5:0]  stage_write_address,
  input  logic [63:0] stage_write_data,
  output logic [63:0] coef_data,
  output logic [63:0] stage_read_data
);

  // the banks read coefficients at frame cycles 75 to 54, so ring writes go to cycles 55 to 74
  localparam logic [6:0] WRITE_FIRST_CYCLE = 7'd55;
  localparam logic [6:0] WRITE_LAST_CYCLE = 7'd74;

  logic        write_allowed;
  logic        coef_issue;
  logic        coef_issued;
  logic [5:0]  pending_address;
  logic [63:0] pending_data;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic        read_enable;
  logic [5:0]  read_address;
  logic        read_done;
  logic [63:0] read_data;
  logic        pending_clk;
  logic        write_clk;

  // a later request replaces a pending one
  clock_gate u_pending_gate (
    .clk_in      (clk),
    .enable      (coef_wr_req),
    .test_enable (test_mode),
    .clk_out     (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (coef_wr_req) begin
      pending_address <= coef_wr_addr;
      pending_data <= coef_wr_data;
    end
  end

  // staging words take the write port first, and a frame's ten words leave ten cycles of the window to a ring write
  assign coef_issue = coef_pending && write_allowed && !coef_issued && !coef_wr_req && !stage_write;

  // allowed two cycles ahead of the pins. After a stop the analysis bank still reads the coefficients of the
  // frame it finishes, so a write waits until its sequencer has ended, which keeps it clear of the last read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_allowed <= 1'b0;
      coef_issued <= 1'b0;
      coef_pending <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      write_allowed <= !run && !analysis_coef_reading || (frame_cycle >= WRITE_FIRST_CYCLE - 7'd2 && frame_cycle <= WRITE_LAST_CYCLE - 7'd2);
      coef_issued <= coef_issue;
      // words 32 to 63 hold the synthesis staging areas, so a ring write there is taken and dropped
      write_enable <= stage_write || coef_issue && !pending_address[5];
      if (coef_wr_req) begin
        coef_pending <= 1'b1;
      end else if (coef_issued) begin
        coef_pending <= 1'b0;
      end
    end
  end

  // coef_pending stands in for the deeper coef_issue, which it always accompanies
  clock_gate u_write_gate (
    .clk_in      (clk),
    .enable      (stage_write || coef_pending),
    .test_enable (test_mode),
    .clk_out     (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (stage_write) begin
      write_address <= stage_write_address;
      write_data <= stage_write_data;
    end else if (coef_issue) begin
      write_address <= pending_address;
      write_data <= pending_data;
    end
  end

  // one read port, for the banks' coefficients and the synthesis staging words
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

  // the enable registers hold power-up values until the first edge in reset, so the
  // reset keeps the store idle from the start
  coef_ram u_coef_ram (
    .clk           (clk),
    .read_enable   (read_enable && rst_n),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable && rst_n),
    .write_address (write_address),
    .write_data    (write_data)
  );

  always_ff @(posedge clk) begin
    if (read_done) begin
      coef_data <= read_data;
    end
  end

  assign stage_read_data = read_data;

endmodule
