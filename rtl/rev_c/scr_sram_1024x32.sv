// Line-store SRAM of revision C, 1024 x 32, with a two-cycle read

module scr_sram_1024x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [9:0]  address,
  input  logic [31:0] write_data,
  input  logic        read_second,
  output logic [31:0] first_data,
  output logic [29:0] second_data
);

  logic [31:0] macro_dout;
  logic        read_enable;
  logic [1:2]  read_stage_q;
  logic [1:2]  second_stage_q;
  logic        first_load;
  logic        second_load;
  logic        first_clk;
  logic        second_clk;

  assign read_enable = enable & ~write_enable;

  RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Follow each read for two edges. The macro's clock to output is longer
  // than the period, so its read data is taken at the second edge after the
  // read, and the port stays idle at the first (the multicycle path of the
  // function constraints). The output holds through idle and write cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage_q <= '0;
      second_stage_q <= '0;
    end else begin
      read_stage_q <= {read_enable, read_stage_q[1]};
      second_stage_q <= {read_second, second_stage_q[1]};
    end
  end

  // Register the read data beside the macro pins, with no logic between:
  // the first line's word and the second line's samples each in a bank of
  // their own, loaded only at the second edge after a read of their line
  assign first_load = read_stage_q[2] & ~second_stage_q[2];
  assign second_load = read_stage_q[2] & second_stage_q[2];

  scr_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  scr_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= macro_dout;
  end

  always_ff @(posedge second_clk) begin
    second_data <= macro_dout[29:0];
  end

  // Check from the first reset of three cycles or more on. A run can start
  // from random state, which only reset clears, and a random synchronizer
  // gives a reset of at most two cycles. These registers have no load in
  // the netlist.
  logic [1:0] reset_cycles = 2'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end
    if (reset_cycles == 2'd3) begin
      reset_seen <= 1'b1;
    end
  end

  // The multicycle path holds only if no access follows a read at once,
  // and if a bank loads two edges after its read and never sooner
  no_access_after_read : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    read_stage_q[1] |-> !enable)
    else $error("line-store SRAM accessed in the cycle after a read");

  bank_load_after_two_edges : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (first_load || second_load) |-> ($past(read_enable, 2) && $past(read_second, 2) == second_load))
    else $error("line-store read data loaded other than two edges after its read");

  // Back-to-back accesses lie outside the macro's characterization
  no_access_after_write : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (enable && write_enable) |=> !enable)
    else $error("line-store SRAM accessed in the cycle after a write");

endmodule
