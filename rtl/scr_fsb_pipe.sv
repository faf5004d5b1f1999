// Frame-store bus pass-through

module scr_fsb_pipe (
  input  logic         clk,
  input  logic [99:0]  n2s_in,
  output logic [99:0]  n2s_out,
  input  logic [99:0]  s2n_in,
  output logic [99:0]  s2n_out
);

  logic [99:0] n2s_stage1_q;
  logic [99:0] n2s_stage2_q;
  logic [99:0] s2n_stage1_q;
  logic [99:0] s2n_stage2_q;

  // No reset here: both neighbours count on exactly two cycles of latency,
  // which a reset release would break.
  always_ff @(posedge clk) begin
    n2s_stage1_q <= n2s_in;
    n2s_stage2_q <= n2s_stage1_q;
    s2n_stage1_q <= s2n_in;
    s2n_stage2_q <= s2n_stage1_q;
  end

  assign n2s_out = n2s_stage2_q;
  assign s2n_out = s2n_stage2_q;

endmodule
