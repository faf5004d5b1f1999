// Subcarrier NCO, burst demodulator and loop

module scr_burst_pll (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // turn pipeline
  input  logic             sample_valid_stage1,
  input  logic             sample_valid_stage3,
  input  logic [1:0]       channel_stage1,
  input  logic [1:0]       channel_stage2,
  input  logic [1:0]       channel_stage3,
  input  logic [1:0]       channel_stage4,
  input  logic [9:0]       sample_stage1,

  // burst window at stage 2
  input  logic             burst_clear,
  input  logic             burst_gate,
  input  logic             burst_end,

  // STEP write at stage 3
  input  logic             step_write,

  // channel settings
  input  logic [3:0][9:0]  blank_level,
  input  logic [3:0][3:0]  err_shift,
  input  logic [3:0][15:0] lock_amp,
  input  logic [3:0][3:0]  ki,
  input  logic [3:0][3:0]  kp,
  input  logic [3:0]       loop_enable,
  input  logic [3:0]       standard,
  input  logic [3:0][29:0] step,

  // NCO phase bits 31:24 at stage 1
  output logic [7:0]       phase_top,

  // crossing at stage 3
  output logic             crossing,
  output logic [5:0]       crossing_index,
  output logic [1:0]       crossing_quadrant,

  // channel state
  output logic [3:0]       lock,
  output logic [3:0]       vsw,
  output logic [3:0][31:0] integ,
  output logic [3:0][29:0] step_cur
);

  localparam logic [29:0] STEP_RESET  = 30'h21F0_7C1F;
  localparam logic [16:0] RECIP_RESET = 17'd30895;

  // Sine of the 64-phase NCO from its quarter table
  function automatic logic signed [7:0] sine64(input logic [5:0] k);
    logic [3:0] quarter_index;
    logic [7:0] magnitude;
    quarter_index = k[4] ? ~k[3:0] : k[3:0];
    case (quarter_index)
      4'd0:  magnitude = 8'd6;
      4'd1:  magnitude = 8'd19;
      4'd2:  magnitude = 8'd31;
      4'd3:  magnitude = 8'd43;
      4'd4:  magnitude = 8'd54;
      4'd5:  magnitude = 8'd65;
      4'd6:  magnitude = 8'd76;
      4'd7:  magnitude = 8'd85;
      4'd8:  magnitude = 8'd94;
      4'd9:  magnitude = 8'd102;
      4'd10: magnitude = 8'd109;
      4'd11: magnitude = 8'd115;
      4'd12: magnitude = 8'd120;
      4'd13: magnitude = 8'd123;
      4'd14: magnitude = 8'd126;
      4'd15: magnitude = 8'd127;
    endcase
    return k[5] ? -$signed(magnitude) : $signed(magnitude);
  endfunction

  // Clamp a 26-bit signed value to 16 bits
  function automatic logic signed [15:0] saturate16(input logic signed [25:0] value);
    if (value > 26'sd32767) begin
      return 16'sh7FFF;
    end
    if (value < -26'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // channel state banks, read by the channel of each stage
  logic [31:0] phase_bank [4];
  logic [16:0] recip_cur_bank [4];
  logic [25:0] acc_i_bank [4];
  logic [25:0] acc_q_bank [4];
  logic [4:0]  good_run_bank [4];
  logic [4:0]  bad_run_bank [4];
  logic        vsw_bank [4];
  logic [5:0]  apply_count_bank [4];
  logic [29:0] step_pend_bank [4];
  logic [16:0] recip_pend_bank [4];

  // stage 1
  logic [31:0] phase_old;
  logic [31:0] phase_new;

  // stage 2
  logic signed [7:0]  sine_q;
  logic signed [7:0]  cosine_q;
  logic signed [10:0] signed_sample_q;
  logic [1:0]         quadrant_stage2_q;
  logic [15:0]        remainder_q;
  logic [16:0]        recip_q;
  logic               crossing_stage2_q;
  logic signed [25:0] acc_i_start;
  logic signed [25:0] acc_q_start;
  logic signed [15:0] error;
  logic signed [15:0] amplitude;
  logic [16:0]        error_size;
  logic [16:0]        amplitude_size;
  logic [17:0]        size;
  logic signed [15:0] phase_error;

  // stage 3
  logic signed [18:0] product_i_q;
  logic signed [18:0] product_q_q;
  logic               error_sign_q;
  logic signed [15:0] phase_error_stage3_q;
  logic               good_q;
  logic               present_q;
  logic [5:0]         index_q;
  logic [1:0]         quadrant_q;
  logic [25:0]        acc_i_start_q;
  logic [25:0]        acc_q_start_q;
  logic               gate_q;
  logic               clear_q;
  logic               end_q;
  logic [25:0]        acc_i_next;
  logic [25:0]        acc_q_next;
  logic               burst_done;
  logic [4:0]         good_run;
  logic [4:0]         bad_run;
  logic [4:0]         good_run_next;
  logic [4:0]         bad_run_next;
  logic               lock_next;
  logic               vsw_next;
  logic               loop_update;
  logic signed [32:0] integ_sum;
  logic [31:0]        integ_next;
  logic [5:0]         apply_count;
  logic               apply;
  logic               step_request;

  // stage 4
  logic               request_q;
  logic signed [15:0] phase_error_stage4_q;
  logic signed [33:0] step_sum;
  logic [29:0]        step_request_value;

  // divider
  logic [3:0]  pending_q;
  logic        divide_active_q;
  logic [1:0]  divide_channel_q;
  logic [4:0]  divide_count_q;
  logic [29:0] divide_remainder_q;
  logic [15:0] quotient_q;
  logic        divide_write;
  logic        divide_clk;
  logic [1:0]  next_channel;
  logic        divide_start;
  logic        divide_abort;
  logic        divide_finish;
  logic [30:0] remainder_shifted;
  logic [30:0] trial;
  logic        quotient_bit;

  // stage 1: advance the NCO phase
  assign phase_old = phase_bank[channel_stage1];
  assign phase_new = phase_old + {2'd0, step_cur[channel_stage1]};
  assign phase_top = phase_new[31:24];

  for (genvar c = 0; c < 4; c++) begin : g_phase
    logic        bank_clk;
    logic [31:0] phase_q;

    scr_clock_gate u_gate (
      .clk         (clk),
      .enable      (sample_valid_stage1 & (channel_stage1 == 2'(c))),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_q <= '0;
      end else begin
        phase_q <= phase_new;
      end
    end

    assign phase_bank[c] = phase_q;
  end

  // Look up the sine and remove the blanking level here, so that both
  // products of stage 2 start from registers.
  always_ff @(posedge clk) begin
    sine_q            <= sine64(phase_new[31:26]);
    cosine_q          <= sine64(phase_new[31:26] + 6'd16);
    signed_sample_q   <= $signed({1'b0, sample_stage1}) - $signed({1'b0, blank_level[channel_stage1]});
    quadrant_stage2_q <= phase_new[31:30];
    remainder_q       <= phase_new[29:14];
    recip_q           <= recip_cur_bank[channel_stage1];
    crossing_stage2_q <= phase_new[31:30] != phase_old[31:30];
  end

  // stage 2: multiply, and scale error and amplitude
  assign acc_i_start = burst_clear ? 26'sd0 : $signed(acc_i_bank[channel_stage2]);
  assign acc_q_start = burst_clear ? 26'sd0 : $signed(acc_q_bank[channel_stage2]);
  assign error       = saturate16(acc_i_start >>> err_shift[channel_stage2]);
  assign amplitude   = saturate16(acc_q_start >>> err_shift[channel_stage2]);

  // Size of the burst on both axes, and the phase error of the loop
  // Beyond 90 degrees (amplitude below 0) the error keeps the sign of the
  // cosine product and the burst's whole size, so the loop pulls in from any
  // phase instead of stalling where the cosine product falls to 0.
  assign error_size     = error[15] ? 17'(-$signed({error[15], error})) : {1'b0, error};
  assign amplitude_size = amplitude[15] ? 17'(-$signed({amplitude[15], amplitude})) : {1'b0, amplitude};
  assign size           = {1'b0, error_size} + {1'b0, amplitude_size};

  always_comb begin
    phase_error = error;
    if (amplitude[15]) begin
      if (!error[15]) begin
        phase_error = (size > 18'd32767) ? 16'sh7FFF : size[15:0];
      end else begin
        phase_error = (size > 18'd32768) ? 16'sh8000 : 16'(-$signed(size));
      end
    end
  end

  always_ff @(posedge clk) begin
    product_i_q    <= signed_sample_q * cosine_q;
    product_q_q    <= signed_sample_q * sine_q;
    error_sign_q   <= error[15];
    phase_error_stage3_q <= phase_error;
    good_q         <= $signed({amplitude[15], amplitude}) >= $signed({1'b0, lock_amp[channel_stage2]});
    present_q      <= size >= {2'd0, lock_amp[channel_stage2]};
    index_q        <= 6'((33'(remainder_q) * 33'(recip_q)) >> 24);
    crossing       <= crossing_stage2_q;
    quadrant_q     <= quadrant_stage2_q;
    acc_i_start_q  <= acc_i_start;
    acc_q_start_q  <= acc_q_start;
    gate_q         <= burst_gate;
    clear_q        <= burst_clear;
    end_q          <= burst_end;
  end

  // stage 3: accumulate the burst
  // The start value read at stage 2 is still current, because only this
  // turn writes the channel's accumulators before its next turn.
  assign acc_i_next = acc_i_start_q + (gate_q ? 26'(product_i_q) : 26'd0);
  assign acc_q_next = acc_q_start_q + (gate_q ? 26'(product_q_q) : 26'd0);

  for (genvar c = 0; c < 4; c++) begin : g_acc
    logic        bank_clk;
    logic [25:0] acc_i_q;
    logic [25:0] acc_q_q;

    scr_clock_gate u_gate (
      .clk         (clk),
      .enable      (sample_valid_stage3 & (gate_q | clear_q) & (channel_stage3 == 2'(c))),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_i_q <= '0;
        acc_q_q <= '0;
      end else begin
        acc_i_q <= acc_i_next;
        acc_q_q <= acc_q_next;
      end
    end

    assign acc_i_bank[c] = acc_i_q;
    assign acc_q_bank[c] = acc_q_q;
  end

  // stage 3: end the burst and detect lock
  assign burst_done    = sample_valid_stage3 & end_q;
  assign good_run      = good_run_bank[channel_stage3];
  assign bad_run       = bad_run_bank[channel_stage3];
  assign good_run_next = good_q ? good_run + 5'(good_run != 5'd31) : 5'd0;
  assign bad_run_next  = good_q ? 5'd0 : bad_run + 5'(bad_run != 5'd31);
  assign lock_next     = (good_run_next == 5'd4) | (lock[channel_stage3] & (bad_run_next != 5'd16));
  assign vsw_next      = good_q ? standard[channel_stage3] & error_sign_q : vsw_bank[channel_stage3];

  for (genvar c = 0; c < 4; c++) begin : g_burst
    logic       bank_clk;
    logic [4:0] good_run_q;
    logic [4:0] bad_run_q;
    logic       lock_q;
    logic       vsw_q;

    scr_clock_gate u_gate (
      .clk         (clk),
      .enable      (burst_done & (channel_stage3 == 2'(c))),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        good_run_q <= '0;
        bad_run_q  <= '0;
        lock_q     <= 1'b0;
        vsw_q      <= 1'b0;
      end else begin
        good_run_q <= good_run_next;
        bad_run_q  <= bad_run_next;
        lock_q     <= lock_next;
        vsw_q      <= vsw_next;
      end
    end

    assign good_run_bank[c] = good_run_q;
    assign bad_run_bank[c]  = bad_run_q;
    assign vsw_bank[c]      = vsw_q;
    assign lock[c]          = lock_q;
    // VSW is 0 in NTSC, at once after a write of CTRL
    assign vsw[c]           = vsw_q & standard[c];
  end

  // stage 3: update the loop integrator on every present burst
  assign loop_update = burst_done & present_q & loop_enable[channel_stage3];
  assign integ_sum   = $signed({integ[channel_stage3][31], integ[channel_stage3]})
                     + (33'(phase_error_stage3_q) <<< ki[channel_stage3]);

  always_comb begin
    integ_next = integ_sum[31:0];
    if (step_write) begin
      integ_next = '0;
    end else if (integ_sum[32] != integ_sum[31]) begin
      integ_next = {integ_sum[32], {31{~integ_sum[32]}}};
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_integ
    logic        bank_clk;
    logic [31:0] integ_q;

    scr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((loop_update | step_write) & (channel_stage3 == 2'(c))),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        integ_q <= '0;
      end else begin
        integ_q <= integ_next;
      end
    end

    assign integ[c] = integ_q;
  end

  // stage 3: count down and apply step changes
  // A STEP write counts as a request with no error term. integ is already
  // clear when stage 4 forms the requested step, which is then STEP itself.
  assign step_request = loop_update | step_write;
  assign apply_count  = apply_count_bank[channel_stage3];
  assign apply        = sample_valid_stage3 & ~loop_update & (apply_count == 6'd1);

  for (genvar c = 0; c < 4; c++) begin : g_apply_count
    logic       bank_clk;
    logic [5:0] apply_count_q;

    scr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((step_write | (sample_valid_stage3 & (loop_update | (apply_count != 6'd0)))) & (channel_stage3 == 2'(c))),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        apply_count_q <= '0;
      end else begin
        apply_count_q <= step_request ? 6'd32 : apply_count - 6'd1;
      end
    end

    assign apply_count_bank[c] = apply_count_q;
  end

  for (genvar c = 0; c < 4; c++) begin : g_step_cur
    logic        bank_clk;
    logic [29:0] step_cur_q;
    logic [16:0] recip_cur_q;

    scr_clock_gate u_gate (
      .clk         (clk),
      .enable      (apply & (channel_stage3 == 2'(c))),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        step_cur_q  <= STEP_RESET;
        recip_cur_q <= RECIP_RESET;
      end else begin
        step_cur_q  <= step_pend_bank[c];
        recip_cur_q <= recip_pend_bank[c];
      end
    end

    assign step_cur[c]       = step_cur_q;
    assign recip_cur_bank[c] = recip_cur_q;
  end

  // stage 3: pass the crossing on
  // A crossing leaves a remainder below the step in use, and the step and
  // its reciprocal always change together, so the index of a crossing never
  // exceeds 63 and needs no clamp. Other samples do not use the index.
  assign crossing_index    = index_q;
  assign crossing_quadrant = quadrant_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= step_request;
    end
  end

  always_ff @(posedge clk) begin
    phase_error_stage4_q <= step_write ? 16'sd0 : phase_error_stage3_q;
  end

  // stage 4: clamp the requested step
  assign step_sum = $signed({4'd0, step[channel_stage4]})
                  + 34'(signed'(integ[channel_stage4]))
                  + (34'(phase_error_stage4_q) <<< kp[channel_stage4]);

  always_comb begin
    step_request_value = step_sum[29:0];
    if (step_sum < 34'sh1000_0000) begin
      step_request_value = 30'h1000_0000;
    end else if (step_sum > 34'sh3FFF_FFFF) begin
      step_request_value = 30'h3FFF_FFFF;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_step_pend
    logic        bank_clk;
    logic [29:0] step_pend_q;

    scr_clock_gate u_gate (
      .clk         (clk),
      .enable      (request_q & (channel_stage4 == 2'(c))),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        step_pend_q <= STEP_RESET;
      end else begin
        step_pend_q <= step_request_value;
      end
    end

    assign step_pend_bank[c] = step_pend_q;
  end

  // divide for the step reciprocal, one divider for the four channels
  //
  // A request made at stage 4 of a sample applies at stage 3 of the 32nd
  // sample after it, at least 32 x 4 - 1 = 127 cycles later. A division
  // takes 18 cycles from its start. Channels take turns in round-robin
  // order, and a running division is dropped only for a newer request of
  // its own channel, which also restarts that channel's count. At most three
  // other divisions therefore come first, and the quotient is written no
  // later than 4 x 18 + 1 = 73 cycles after the request.
  always_comb begin
    next_channel = divide_channel_q;
    for (int offset = 3; offset >= 1; offset--) begin
      if (pending_q[divide_channel_q + 2'(offset)]) begin
        next_channel = divide_channel_q + 2'(offset);
      end
    end
  end

  assign divide_start  = ~divide_active_q & (pending_q != 4'd0);
  assign divide_abort  = request_q & (channel_stage4 == divide_channel_q);
  assign divide_finish = divide_active_q & (divide_count_q == 5'd0);

  // Restoring division of 2^44. The quotient is below 2^17, so the first 27
  // steps only shift, and the division starts from a remainder of 2^27.
  // trial[30] is the borrow, because the remainder stays below the divisor.
  assign remainder_shifted = {divide_remainder_q, 1'b0};
  assign trial             = remainder_shifted - {1'b0, step_pend_bank[divide_channel_q]};
  assign quotient_bit      = ~trial[30];

  for (genvar c = 0; c < 4; c++) begin : g_pending
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_q[c] <= 1'b0;
      end else begin
        pending_q[c] <= (pending_q[c] & ~(divide_start & (next_channel == 2'(c)))) | (request_q & (channel_stage4 == 2'(c)));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_active_q  <= 1'b0;
      divide_channel_q <= '0;
    end else begin
      divide_active_q  <= divide_start | (divide_active_q & ~divide_finish & ~divide_abort);
      divide_channel_q <= divide_start ? next_channel : divide_channel_q;
    end
  end

  // clock the divider only while it runs
  assign divide_write = divide_start | divide_active_q;

  scr_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (divide_write),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (divide_start) begin
      divide_count_q     <= 5'd16;
      divide_remainder_q <= 30'h0800_0000;
    end else begin
      divide_count_q     <= divide_count_q - 5'd1;
      divide_remainder_q <= quotient_bit ? trial[29:0] : remainder_shifted[29:0];
      quotient_q         <= {quotient_q[14:0], quotient_bit};
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_recip_pend
    logic        bank_clk;
    logic [16:0] recip_pend_q;

    scr_clock_gate u_gate (
      .clk         (clk),
      .enable      (divide_finish & (divide_channel_q == 2'(c))),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        recip_pend_q <= RECIP_RESET;
      end else begin
        recip_pend_q <= {quotient_q, quotient_bit};
      end
    end

    assign recip_pend_bank[c] = recip_pend_q;
  end

endmodule
