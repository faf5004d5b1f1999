// East port register stage

module scr_lane_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [1:0]  in_channel,
  input  logic [31:0] in_data,
  output logic [31:0] m_tdata,
  output logic        m_tvalid,
  output logic [1:0]  m_tdest
);

  // Valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_tvalid <= 1'b0;
    end else begin
      m_tvalid <= in_valid;
    end
  end

  // The channel comes from pipeline registers without reset, so TDEST
  // is reset and loads only with a beat, to keep it known after a reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_tdest <= 2'd0;
    end else if (in_valid) begin
      m_tdest <= in_channel;
    end
  end

  // Clear C on a video beat without burst lock
  logic kill;
  assign kill = ~in_data[31] & ~in_data[24];

  // Beat
  always_ff @(posedge clk) begin
    m_tdata <= {in_data[31:22], in_data[21:11] & {11{~kill}}, in_data[10:0]};
  end

endmodule
