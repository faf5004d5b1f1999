// Sandstone-SCR top

module scr_top #(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fs_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [39:0]  s0_axis_tdata,
  input  logic         s0_axis_tvalid,
  input  logic         s0_axis_tuser,
  input  logic [39:0]  s1_axis_tdata,
  input  logic         s1_axis_tvalid,
  input  logic         s1_axis_tuser,

  output logic [31:0]  m0_axis_tdata,
  output logic         m0_axis_tvalid,
  output logic [1:0]   m0_axis_tdest,
  output logic [31:0]  m1_axis_tdata,
  output logic         m1_axis_tvalid,
  output logic [1:0]   m1_axis_tdest,

  input  logic [99:0]  fsb_n2s_in,
  output logic [99:0]  fsb_n2s_out,
  input  logic [99:0]  fsb_s2n_in,
  output logic [99:0]  fsb_s2n_out
);

  logic core_rst_sync_n;
  logic mem_rst_sync_n;

  // Chains are stitched after the floorplan, so the RTL only ties the
  // outputs; scan_in is read once the chains exist.
  assign scan_out = 16'd0;

  scr_reset_sync u_reset_sync (
    .clk           (core_clk),
    .rst_n_in      (core_rst_n),
    .test_mode     (test_mode),
    .rst_n_out     (core_rst_sync_n),
    .mem_rst_n_out (mem_rst_sync_n)
  );

  scr_lane u_lane0 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .mem_rst_n (mem_rst_sync_n),
    .scan_en   (scan_en),
    .s_tdata   (s0_axis_tdata),
    .s_tvalid  (s0_axis_tvalid),
    .s_tuser   (s0_axis_tuser),
    .m_tdata   (m0_axis_tdata),
    .m_tvalid  (m0_axis_tvalid),
    .m_tdest   (m0_axis_tdest)
  );

  // lane 1, or quiet outputs when one lane is built
  if (LANES > 1) begin : g_lane1
    scr_lane u_lane1 (
      .clk       (core_clk),
      .rst_n     (core_rst_sync_n),
      .mem_rst_n (mem_rst_sync_n),
      .scan_en   (scan_en),
      .s_tdata   (s1_axis_tdata),
      .s_tvalid  (s1_axis_tvalid),
      .s_tuser   (s1_axis_tuser),
      .m_tdata   (m1_axis_tdata),
      .m_tvalid  (m1_axis_tvalid),
      .m_tdest   (m1_axis_tdest)
    );
  end else begin : g_no_lane1
    assign m1_axis_tdata  = 32'd0;
    assign m1_axis_tvalid = 1'b0;
    assign m1_axis_tdest  = 2'd0;
  end

  scr_fsb_pipe u_fsb (
    .clk     (fs_clk),
    .n2s_in  (fsb_n2s_in),
    .n2s_out (fsb_n2s_out),
    .s2n_in  (fsb_s2n_in),
    .s2n_out (fsb_s2n_out)
  );

endmodule
