// Strict model of the 1024 x 32 line-store SRAM

// The kit's model shows a read word at the read edge and takes an access at
// every edge. This one follows the plan's limits instead, so that a design
// that breaks them differs at its ports: the word read at an edge shows
// inverted until the next edge (the clock to output is longer than the
// period), and an access one edge after another is dropped and inverts the
// output. Only the mutant draw of the line stores uses it; sign-off's own
// runs keep the kit's model.
module RM_IHPSG13_1P_1024x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  logic [31:0] memory [1024];
  logic [31:0] word_q;
  logic        fresh_q;
  logic        busy_q;

  always_ff @(posedge A_CLK) begin
    busy_q <= A_MEN;
    fresh_q <= 1'b0;
    if (A_MEN && busy_q) begin
      word_q <= ~A_DOUT;
    end else if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
    end else if (A_MEN && A_REN) begin
      word_q <= memory[A_ADDR];
      fresh_q <= 1'b1;
    end
  end

  assign A_DOUT = fresh_q ? ~word_q : word_q;

endmodule
