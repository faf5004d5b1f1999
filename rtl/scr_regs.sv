// Control and status registers

module scr_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // register access at stage 3
  input  logic              register_write,
  input  logic              register_read,
  input  logic [1:0]        register_channel,
  input  logic [3:0]        register_index,
  input  logic [31:0]       register_data,

  // status sources, one entry a channel
  input  logic [3:0]        lock,
  input  logic [3:0]        nonstd,
  input  logic [3:0]        field,
  input  logic [3:0]        vsw,
  input  logic [3:0][7:0]   sch,
  input  logic [3:0][10:0]  measure,
  input  logic [3:0][29:0]  step_cur,
  input  logic [3:0][31:0]  integ,
  input  logic [15:0]       overflow_count,
  input  logic              overflow_sticky,

  // channel settings
  output logic [3:0]        standard,
  output logic [3:0]        comb_enable,
  output logic [3:0]        loop_enable,
  output logic [3:0][10:0]  line_length,
  output logic [3:0][29:0]  step,
  output logic [3:0][3:0]   kp,
  output logic [3:0][3:0]   ki,
  output logic [3:0][3:0]   err_shift,
  output logic [3:0][9:0]   sync_level,
  output logic [3:0][9:0]   blank_level,
  output logic [3:0][10:0]  bstart,
  output logic [3:0][6:0]   blen,
  output logic [3:0][10:0]  comb_threshold,
  output logic [3:0][15:0]  lock_amp,

  // write side effect at stage 3
  output logic              step_write,

  // configuration event at stage 4
  output logic              event_valid,
  output logic [1:0]        event_kind,
  output logic [3:0]        event_index,
  output logic              event_half,
  output logic [31:0]       event_data
);

  localparam logic [1:0] KIND_CLEAR_LINE = 2'd1;
  localparam logic [1:0] KIND_CLEAR_COMB = 2'd2;
  localparam logic [1:0] KIND_READ       = 2'd3;

  logic [10:0] line_length_clamped;
  logic [29:0] step_clamped;
  logic        standard_change;
  logic        line_length_write;
  logic [31:0] read_value;
  logic        event_data_clk;

  // clamp written values
  always_comb begin
    line_length_clamped = register_data[10:0];
    if (register_data[10:0] < 11'd16) begin
      line_length_clamped = 11'd16;
    end else if (register_data[10:0] > 11'd1137) begin
      line_length_clamped = 11'd1137;
    end
  end

  always_comb begin
    step_clamped = register_data[29:0];
    if (register_data < 32'h1000_0000) begin
      step_clamped = 30'h1000_0000;
    end else if (register_data > 32'h3FFF_FFFF) begin
      step_clamped = 30'h3FFF_FFFF;
    end
  end

  // Writes and reads act in stage 3 of their configuration group. Every unit
  // reads its settings at stages 0 to 4, and the state that a read returns
  // is written at stages 0 to 3, so this slot comes after every effect of
  // the groups before and ahead of every effect of the groups after.

  // hold one bank a channel, each register behind its own clock gate
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic [7:0]  write_enable;
    logic [7:0]  register_clk;
    logic [2:0]  ctrl_q;
    logic [10:0] line_length_q;
    logic [29:0] step_q;
    logic [11:0] loop_q;
    logic [9:0]  sync_level_q;
    logic [9:0]  blank_level_q;
    logic [10:0] bstart_q;
    logic [6:0]  blen_q;
    logic [10:0] comb_threshold_q;
    logic [15:0] lock_amp_q;

    for (genvar index = 0; index < 8; index++) begin : g_gate
      assign write_enable[index] = register_write & (register_channel == 2'(c)) & (register_index == 4'(index));

      scr_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable[index]),
        .test_enable (scan_en),
        .gated_clk   (register_clk[index])
      );
    end

    // CTRL
    always_ff @(posedge register_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        ctrl_q <= 3'b110;
      end else begin
        ctrl_q <= register_data[2:0];
      end
    end

    // LINE_LEN
    always_ff @(posedge register_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        line_length_q <= 11'd910;
      end else begin
        line_length_q <= line_length_clamped;
      end
    end

    // STEP
    always_ff @(posedge register_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        step_q <= 30'h21F0_7C1F;
      end else begin
        step_q <= step_clamped;
      end
    end

    // LOOP
    always_ff @(posedge register_clk[3] or negedge rst_n) begin
      if (!rst_n) begin
        loop_q <= 12'h826;
      end else begin
        loop_q <= register_data[11:0];
      end
    end

    // SYNC_LEVEL
    always_ff @(posedge register_clk[4] or negedge rst_n) begin
      if (!rst_n) begin
        sync_level_q <= 10'd128;
      end else begin
        sync_level_q <= register_data[9:0];
      end
    end

    // BLANK_LEVEL
    always_ff @(posedge register_clk[5] or negedge rst_n) begin
      if (!rst_n) begin
        blank_level_q <= 10'd240;
      end else begin
        blank_level_q <= register_data[9:0];
      end
    end

    // BURST
    always_ff @(posedge register_clk[6] or negedge rst_n) begin
      if (!rst_n) begin
        bstart_q <= 11'd150;
        blen_q   <= 7'd56;
      end else begin
        bstart_q <= register_data[10:0];
        blen_q   <= register_data[22:16];
      end
    end

    // THRESH
    always_ff @(posedge register_clk[7] or negedge rst_n) begin
      if (!rst_n) begin
        comb_threshold_q <= 11'd64;
        lock_amp_q       <= 16'd256;
      end else begin
        comb_threshold_q <= register_data[10:0];
        lock_amp_q       <= register_data[31:16];
      end
    end

    assign standard[c]       = ctrl_q[0];
    assign comb_enable[c]    = ctrl_q[1];
    assign loop_enable[c]    = ctrl_q[2];
    assign line_length[c]    = line_length_q;
    assign step[c]           = step_q;
    assign kp[c]             = loop_q[3:0];
    assign ki[c]             = loop_q[7:4];
    assign err_shift[c]      = loop_q[11:8];
    assign sync_level[c]     = sync_level_q;
    assign blank_level[c]    = blank_level_q;
    assign bstart[c]         = bstart_q;
    assign blen[c]           = blen_q;
    assign comb_threshold[c] = comb_threshold_q;
    assign lock_amp[c]       = lock_amp_q;
  end

  // decode write side effects
  assign step_write        = register_write & (register_index == 4'd2);
  assign line_length_write = register_write & (register_index == 4'd1);
  assign standard_change   = register_write & (register_index == 4'd0) & (register_data[0] != standard[register_channel]);

  // select the read value
  always_comb begin
    case (register_index)
      4'd0:  read_value = {29'd0, loop_enable[register_channel], comb_enable[register_channel], standard[register_channel]};
      4'd1:  read_value = {21'd0, line_length[register_channel]};
      4'd2:  read_value = {2'd0, step[register_channel]};
      4'd3:  read_value = {20'd0, err_shift[register_channel], ki[register_channel], kp[register_channel]};
      4'd4:  read_value = {22'd0, sync_level[register_channel]};
      4'd5:  read_value = {22'd0, blank_level[register_channel]};
      4'd6:  read_value = {9'd0, blen[register_channel], 5'd0, bstart[register_channel]};
      4'd7:  read_value = {lock_amp[register_channel], 5'd0, comb_threshold[register_channel]};
      4'd8:  read_value = {23'd0, overflow_sticky, 3'd0, vsw[register_channel], field[register_channel], 1'b0,
                           nonstd[register_channel], lock[register_channel]};
      4'd9:  read_value = {24'd0, sch[register_channel]};
      4'd10: read_value = {21'd0, measure[register_channel]};
      4'd11: read_value = {2'd0, step_cur[register_channel]};
      4'd12: read_value = integ[register_channel];
      4'd13: read_value = {overflow_sticky, 15'd0, overflow_count};
      default: read_value = '0;
    endcase
  end

  // send the configuration event one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= register_read | line_length_write | standard_change;
    end
  end

  always_ff @(posedge clk) begin
    event_kind  <= register_read ? KIND_READ : (line_length_write ? KIND_CLEAR_LINE : KIND_CLEAR_COMB);
    event_index <= register_index;
    event_half  <= register_data[0];
  end

  // hold the read value between reads
  // Only a read event uses event_data, so it loads only on a read.
  scr_clock_gate u_event_data_gate (
    .clk         (clk),
    .enable      (register_read),
    .test_enable (scan_en),
    .gated_clk   (event_data_clk)
  );

  always_ff @(posedge event_data_clk) begin
    event_data <= read_value;
  end

endmodule
