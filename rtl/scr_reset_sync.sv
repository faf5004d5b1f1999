// Core reset synchronizers

module scr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic mem_rst_n_out
);

  logic stage1_q;
  logic stage2_q;
  logic mem_stage1_q;
  logic mem_stage2_q;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // The registers that drive the coefficient SRAM's enables and address take
  // a reset that is asserted and released just after an edge, so that an
  // asynchronous reset never moves those pins inside the macro's setup and
  // hold window. The pin is sampled as data in a synchronizer of its own.
  always_ff @(posedge clk) begin
    mem_stage1_q <= rst_n_in;
    mem_stage2_q <= mem_stage1_q;
  end

  // Scan needs the reset under direct control from the pin, so test mode
  // bypasses both synchronizers.
  assign rst_n_out     = test_mode ? rst_n_in : stage2_q;
  assign mem_rst_n_out = test_mode ? rst_n_in : mem_stage2_q;

endmodule
