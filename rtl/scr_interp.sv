// Polyphase interpolator and coefficient table

module scr_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_rst_n,
  input  logic        scan_en,

  // turn pipeline
  input  logic        sample_valid_stage1,
  input  logic        sample_valid_stage3,
  input  logic [1:0]  channel_stage1,
  input  logic [1:0]  channel_stage2,
  input  logic [1:0]  channel_stage3,
  input  logic [9:0]  sample_stage3,

  // coefficient write at stage 1
  input  logic        coefficient_write,
  input  logic [5:0]  coefficient_phase,
  input  logic [2:0]  coefficient_tap,
  input  logic [11:0] coefficient_value,

  // line start at stage 1, crossing at stage 3
  input  logic        line_start,
  input  logic        crossing,
  input  logic [5:0]  crossing_index,
  input  logic [1:0]  crossing_quadrant,

  // waiting crossing at stage 1
  output logic        grid_valid,
  output logic        grid_line_flag,
  output logic [1:0]  grid_quadrant,

  // grid sample at stage 4
  output logic [9:0]  grid_sample
);

  typedef struct packed {
    logic       valid;
    logic [5:0] index;
    logic [1:0] quadrant;
    logic       line_flag;
  } crossing_t;

  // The bank keeps taps 1 to 7 of each channel's next window. Tap 0 is the
  // sample of the turn itself.
  crossing_t  delay3_bank [4];
  logic [3:0] ls_pend_bank;
  logic [9:0] x_hist_bank [4][1:7];

  crossing_t  waiting;
  logic       coefficient_read;
  logic [5:0] coefficient_address;
  logic [63:0] coefficient_mask;
  // Each word holds four 12-bit taps, and its top 16 bits are spare.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] low_taps;
  logic [63:0] high_taps;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        line_start_stage2_q;
  logic        line_start_stage3_q;
  logic        line_flag;
  crossing_t   crossing_new;

  logic [9:0]         window [8];
  logic [9:0]         history_q [1:7];
  logic signed [11:0] coefficient [8];
  logic signed [21:0] product_q [8];
  logic               grid_valid_stage2_q;
  logic               grid_valid_stage3_q;
  logic               product_clk;
  logic signed [24:0] sum;
  logic signed [14:0] scaled;

  // stage 1: read the coefficients for delay[3], or write one
  // A coefficient write takes the configuration group's read slot, so it
  // never meets a read, and every later group reads the new value.
  assign waiting          = delay3_bank[channel_stage1];
  assign coefficient_read = sample_valid_stage1 & waiting.valid;

  assign coefficient_address = coefficient_write ? coefficient_phase : waiting.index;
  assign coefficient_mask    = {16'd0, 48'hFFF << (12 * coefficient_tap[1:0])};

  scr_sram_64x64 u_low_taps (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (coefficient_read | (coefficient_write & ~coefficient_tap[2])),
    .write_enable (coefficient_write),
    .address      (coefficient_address),
    .write_data   ({16'd0, {4{coefficient_value}}}),
    .write_mask   (coefficient_mask),
    .read_data    (low_taps)
  );

  scr_sram_64x64 u_high_taps (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (coefficient_read | (coefficient_write & coefficient_tap[2])),
    .write_enable (coefficient_write),
    .address      (coefficient_address),
    .write_data   ({16'd0, {4{coefficient_value}}}),
    .write_mask   (coefficient_mask),
    .read_data    (high_taps)
  );

  assign grid_valid     = coefficient_read;
  assign grid_line_flag = waiting.line_flag;
  assign grid_quadrant  = waiting.quadrant;

  // stage 3: delay crossings and shift windows
  always_ff @(posedge clk) begin
    line_start_stage2_q <= line_start;
    line_start_stage3_q <= line_start_stage2_q;
  end

  assign line_flag    = ls_pend_bank[channel_stage3] | line_start_stage3_q;
  assign crossing_new = {crossing, crossing_index, crossing_quadrant, line_flag};

  // Read the window's history a stage early, so that the products start
  // from registers. The channel's previous turn wrote it at stage 3.
  always_ff @(posedge clk) begin
    history_q <= x_hist_bank[channel_stage2];
  end

  assign window[0] = sample_stage3;
  for (genvar t = 1; t < 8; t++) begin : g_window
    assign window[t] = history_q[t];
  end

  // keep one bank entry a channel
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic       bank_clk;
    crossing_t  delay_q [1:3];
    logic       ls_pend_q;
    logic [9:0] x_hist_q [1:7];

    scr_clock_gate u_gate (
      .clk         (clk),
      .enable      (sample_valid_stage3 & (channel_stage3 == 2'(c))),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    // The waiting crossings give the coefficient SRAM's address and read
    // enable, so they take the reset that is asserted at an edge.
    always_ff @(posedge bank_clk or negedge mem_rst_n) begin
      if (!mem_rst_n) begin
        for (int position = 1; position < 4; position++) begin
          delay_q[position] <= '0;
        end
      end else begin
        delay_q[1] <= crossing_new;
        delay_q[2] <= delay_q[1];
        delay_q[3] <= delay_q[2];
      end
    end

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        ls_pend_q <= 1'b0;
        for (int t = 1; t < 8; t++) begin
          x_hist_q[t] <= '0;
        end
      end else begin
        ls_pend_q  <= line_flag & ~crossing;
        for (int t = 1; t < 8; t++) begin
          x_hist_q[t] <= window[t - 1];
        end
      end
    end

    assign delay3_bank[c]  = delay_q[3];
    assign ls_pend_bank[c] = ls_pend_q;
    assign x_hist_bank[c]  = x_hist_q;
  end

  // multiply taps by the window
  for (genvar t = 0; t < 4; t++) begin : g_taps
    assign coefficient[t]     = $signed(low_taps[12 * t +: 12]);
    assign coefficient[t + 4] = $signed(high_taps[12 * t +: 12]);
  end

  // Multiply only in a turn with a grid sample
  // The sum is taken only at stage 4 of a turn that read coefficients at
  // stage 1, so the products hold through every other turn.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_valid_stage2_q <= 1'b0;
      grid_valid_stage3_q <= 1'b0;
    end else begin
      grid_valid_stage2_q <= coefficient_read;
      grid_valid_stage3_q <= grid_valid_stage2_q;
    end
  end

  scr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (grid_valid_stage3_q),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int t = 0; t < 8; t++) begin
      product_q[t] <= coefficient[t] * $signed({1'b0, window[t]});
    end
  end

  // stage 4: sum, round and clamp
  always_comb begin
    sum = 25'sd512;
    for (int t = 0; t < 8; t++) begin
      sum = sum + 25'(product_q[t]);
    end
  end

  assign scaled = sum[24:10];

  always_comb begin
    grid_sample = scaled[9:0];
    if (scaled < 15'sd0) begin
      grid_sample = '0;
    end else if (scaled > 15'sd1023) begin
      grid_sample = 10'd1023;
    end
  end

endmodule
