// Sync detection and burst window

module scr_sync (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             sample_valid,
  input  logic [1:0]       channel,
  input  logic [9:0]       sample,
  input  logic [1:0]       channel_stage1,
  input  logic [3:0][9:0]  sync_level,
  input  logic [3:0][10:0] bstart,
  input  logic [3:0][6:0]  blen,
  output logic [3:0]       field,
  output logic             line_start,
  output logic             burst_clear,
  output logic             burst_gate,
  output logic             burst_end
);

  logic [10:0] h_count_bank [4];
  logic [8:0]  sync_run_bank [4];
  logic [3:0]  lines_since_v_bank [4];

  logic [10:0] h_count;
  logic [8:0]  sync_run;
  logic [3:0]  lines_since_v;
  logic        below;
  logic        previous_below;
  logic        line_start_now;
  logic        field_flip;
  logic [10:0] h_count_next;
  logic [8:0]  sync_run_next;
  logic [3:0]  lines_since_v_next;

  logic [10:0] h_count_stage1_q;
  logic [11:0] burst_stop;

  // stage 0: update sync and line timing
  assign h_count       = h_count_bank[channel];
  assign sync_run      = sync_run_bank[channel];
  assign lines_since_v = lines_since_v_bank[channel];

  // A sample below the level always leaves a nonzero run, so the run also
  // tells whether the previous sample was below.
  assign below          = sample < sync_level[channel];
  assign previous_below = sync_run != 9'd0;
  assign line_start_now = below & ~previous_below & (h_count >= 11'd1200);

  always_comb begin
    h_count_next = h_count + 11'd1;
    if (line_start_now) begin
      h_count_next = '0;
    end else if (h_count == 11'd2047) begin
      h_count_next = h_count;
    end
  end

  always_comb begin
    sync_run_next = sync_run + 9'd1;
    if (!below) begin
      sync_run_next = '0;
    end else if (sync_run == 9'd511) begin
      sync_run_next = sync_run;
    end
  end

  // A line start and a field flip never meet, because a flip needs the
  // previous sample below the level, so the flip tests the count as read.
  assign field_flip = below & (sync_run == 9'd255) & (lines_since_v >= 4'd8);

  always_comb begin
    lines_since_v_next = lines_since_v;
    if (field_flip) begin
      lines_since_v_next = '0;
    end else if (line_start_now & (lines_since_v != 4'd15)) begin
      lines_since_v_next = lines_since_v + 4'd1;
    end
  end

  // keep one bank entry a channel
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic        bank_clk;
    logic [10:0] h_count_q;
    logic [8:0]  sync_run_q;
    logic [3:0]  lines_since_v_q;
    logic        field_q;

    scr_clock_gate u_gate (
      .clk         (clk),
      .enable      (sample_valid & (channel == 2'(c))),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        h_count_q       <= '0;
        sync_run_q      <= '0;
        lines_since_v_q <= '0;
        field_q         <= 1'b0;
      end else begin
        h_count_q       <= h_count_next;
        sync_run_q      <= sync_run_next;
        lines_since_v_q <= lines_since_v_next;
        field_q         <= field_q ^ field_flip;
      end
    end

    assign h_count_bank[c]       = h_count_q;
    assign sync_run_bank[c]      = sync_run_q;
    assign lines_since_v_bank[c] = lines_since_v_q;
    assign field[c]              = field_q;
  end

  always_ff @(posedge clk) begin
    line_start       <= line_start_now;
    h_count_stage1_q <= h_count_next;
  end

  // stage 1: place the burst window on the new count
  assign burst_stop = {1'b0, bstart[channel_stage1]} + {5'd0, blen[channel_stage1]};

  always_ff @(posedge clk) begin
    burst_clear <= h_count_stage1_q == bstart[channel_stage1];
    burst_gate  <= (h_count_stage1_q >= bstart[channel_stage1]) & ({1'b0, h_count_stage1_q} < burst_stop);
    burst_end   <= {1'b0, h_count_stage1_q} == burst_stop;
  end

endmodule
