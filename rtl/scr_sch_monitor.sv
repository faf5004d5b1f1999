// SCH phase, grid line length and event bus

module scr_sch_monitor (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // turn pipeline
  input  logic             sample_valid_stage1,
  input  logic [1:0]       channel_stage1,
  input  logic [1:0]       channel_stage4,

  // line start and NCO phase at stage 1
  input  logic             line_start,
  input  logic [7:0]       phase_top,

  // waiting crossing at stage 1, grid sample at stage 4
  input  logic             grid_valid,
  input  logic             grid_line_flag,
  input  logic [1:0]       grid_quadrant,
  input  logic [9:0]       grid_sample,

  // channel state and settings
  input  logic [3:0]       field,
  input  logic [3:0]       lock,
  input  logic [3:0]       vsw,
  input  logic [3:0][10:0] line_length,
  input  logic [3:0]       standard,
  input  logic [3:0]       comb_enable,
  input  logic [3:0][10:0] comb_threshold,

  // configuration event at stage 4
  input  logic             config_event_valid,
  input  logic [1:0]       config_event_kind,
  input  logic [3:0]       config_event_index,
  input  logic             config_event_half,
  input  logic [31:0]      config_event_data,

  // status
  output logic [3:0][7:0]  sch,
  output logic [3:0][10:0] measure,
  output logic [3:0]       nonstd,

  // event bus
  output logic             ev_valid,
  output logic [1:0]       ev_kind,
  output logic [1:0]       ev_channel,
  output logic [9:0]       ev_sample,
  output logic             ev_line_start,
  output logic [1:0]       ev_quadrant,
  output logic             ev_field,
  output logic             ev_lock,
  output logic             ev_vswitch,
  output logic             ev_nonstd,
  output logic             ev_nonstd_changed,
  output logic [10:0]      ev_line_length,
  output logic             ev_standard,
  output logic             ev_comb_enable,
  output logic [10:0]      ev_comb_threshold,
  output logic [5:0]       ev_address,
  output logic             ev_half,
  output logic [31:0]      ev_read_data
);

  localparam logic [1:0] KIND_GRID = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd3;

  // SCH tolerances: one line's step, and the drift of four lines
  localparam logic signed [7:0] SCH_TOL   = 8'sd72;
  localparam logic signed [9:0] DRIFT_TOL = 10'sd80;

  logic [10:0] grid_count_bank [4];
  logic [2:0]  mismatch_run_bank [4];
  logic [3:0]  match_run_bank [4];
  logic [7:0]  sch_last_bank [4];
  logic [1:0][7:0] sch_d_bank [4];
  logic [9:0]  sch_drift3_bank [4];

  logic [10:0]        grid_count;
  logic signed [11:0] difference;
  logic signed [7:0]  sch_step;
  logic signed [7:0]  sch_step_locked;
  logic [1:0][7:0]    sch_d;
  logic signed [9:0]  sch_drift3;
  logic signed [9:0]  sch_drift;
  logic signed [9:0]  sch_drift3_next;
  logic               sch_mismatch;
  logic               mismatch;
  logic [2:0]         mismatch_run;
  logic [3:0]         match_run;
  logic [2:0]         mismatch_run_next;
  logic [3:0]         match_run_next;
  logic               nonstd_next;
  logic               grid_line;

  logic [4:2] grid_valid_q;
  logic [4:2] grid_line_flag_q;
  logic [1:0] grid_quadrant_q [2:4];
  logic [4:2] grid_nonstd_q;
  logic [4:2] grid_nonstd_changed_q;
  logic [3:0] event_index_q;
  logic       read_event;
  logic       read_data_clk;

  // capture the SCH phase
  for (genvar c = 0; c < 4; c++) begin : g_sch
    logic       bank_clk;
    logic [7:0] sch_q;

    scr_clock_gate u_gate (
      .clk         (clk),
      .enable      (sample_valid_stage1 & line_start & (channel_stage1 == 2'(c))),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        sch_q <= '0;
      end else begin
        sch_q <= phase_top;
      end
    end

    assign sch[c] = sch_q;
  end

  // stage 1: measure lines on the grid
  // The measurement needs only the line flag of the waiting crossing, so it
  // runs when the crossing leaves delay[3], three stages ahead of its sample.
  assign grid_count        = grid_count_bank[channel_stage1];
  assign mismatch_run      = mismatch_run_bank[channel_stage1];
  assign match_run         = match_run_bank[channel_stage1];
  assign difference        = $signed({1'b0, grid_count}) - $signed({1'b0, line_length[channel_stage1]});
  // A locked line must advance the SCH phase by L / 4 subcarrier cycles,
  // modulo one cycle. lock and sch are read here before this sample's own
  // burst end and line start could change them.
  assign sch_step          = $signed(sch[channel_stage1] - sch_last_bank[channel_stage1]
                                     - {line_length[channel_stage1][1:0], 6'd0});
  // The drift of the last four lines sums the steps taken under lock, so a
  // line start that moves by an input sample and back cancels, while a
  // console's steady step builds up. A step of 128 reads as -128 and can
  // cancel in the sum, so the single step is judged as well. The bank keeps
  // the last two steps and the sum of the last three, so that only one
  // addition stands between the step and the test.
  assign sch_d             = sch_d_bank[channel_stage1];
  assign sch_drift3        = $signed(sch_drift3_bank[channel_stage1]);
  assign sch_step_locked   = lock[channel_stage1] ? sch_step : 8'sd0;
  assign sch_drift         = 10'(sch_step_locked) + sch_drift3;
  assign sch_drift3_next   = 10'(sch_step_locked) + 10'($signed(sch_d[0])) + 10'($signed(sch_d[1]));
  assign sch_mismatch      = lock[channel_stage1] & ((sch_step > SCH_TOL) | (sch_step < -SCH_TOL) |
                                                     (sch_drift > DRIFT_TOL) | (sch_drift < -DRIFT_TOL));
  assign mismatch          = (difference > 12'sd2) | (difference < -12'sd2) | sch_mismatch;
  assign mismatch_run_next = mismatch ? mismatch_run + 3'(mismatch_run != 3'd7) : 3'd0;
  assign match_run_next    = mismatch ? 4'd0 : match_run + 4'(match_run != 4'd15);
  assign nonstd_next       = (mismatch_run_next == 3'd4) | (nonstd[channel_stage1] & (match_run_next != 4'd8));
  assign grid_line         = grid_valid & grid_line_flag;

  for (genvar c = 0; c < 4; c++) begin : g_grid_count
    logic        bank_clk;
    logic [10:0] grid_count_q;

    scr_clock_gate u_gate (
      .clk         (clk),
      .enable      (grid_valid & (channel_stage1 == 2'(c))),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        grid_count_q <= '0;
      end else if (grid_line_flag) begin
        grid_count_q <= 11'd1;
      end else begin
        grid_count_q <= grid_count + 11'(grid_count != 11'd2047);
      end
    end

    assign grid_count_bank[c] = grid_count_q;
  end

  for (genvar c = 0; c < 4; c++) begin : g_line
    logic        bank_clk;
    logic [2:0]  mismatch_run_q;
    logic [3:0]  match_run_q;
    logic        nonstd_q;
    logic [10:0] measure_q;
    logic [7:0]  sch_last_q;
    logic [1:0][7:0] sch_d_q;
    logic [9:0]  sch_drift3_q;

    scr_clock_gate u_gate (
      .clk         (clk),
      .enable      (grid_line & (channel_stage1 == 2'(c))),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        mismatch_run_q <= '0;
        match_run_q    <= '0;
        nonstd_q       <= 1'b0;
        measure_q      <= '0;
        sch_last_q     <= '0;
        sch_d_q        <= '0;
        sch_drift3_q   <= '0;
      end else begin
        mismatch_run_q <= mismatch_run_next;
        match_run_q    <= match_run_next;
        nonstd_q       <= nonstd_next;
        measure_q      <= grid_count;
        sch_last_q     <= sch[c];
        sch_d_q        <= {sch_d_q[0], sch_step_locked};
        sch_drift3_q   <= sch_drift3_next;
      end
    end

    assign mismatch_run_bank[c] = mismatch_run_q;
    assign match_run_bank[c]    = match_run_q;
    assign nonstd[c]            = nonstd_q;
    assign measure[c]           = measure_q;
    assign sch_last_bank[c]     = sch_last_q;
    assign sch_d_bank[c]        = sch_d_q;
    assign sch_drift3_bank[c]   = sch_drift3_q;
  end

  // carry grid sample flags to stage 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_valid_q <= '0;
    end else begin
      grid_valid_q <= {grid_valid_q[3:2], grid_valid};
    end
  end

  always_ff @(posedge clk) begin
    grid_line_flag_q      <= {grid_line_flag_q[3:2], grid_line_flag};
    grid_quadrant_q[2]    <= grid_quadrant;
    grid_quadrant_q[3]    <= grid_quadrant_q[2];
    grid_quadrant_q[4]    <= grid_quadrant_q[3];
    grid_nonstd_q         <= {grid_nonstd_q[3:2], grid_line ? nonstd_next : nonstd[channel_stage1]};
    grid_nonstd_changed_q <= {grid_nonstd_changed_q[3:2], grid_line & (nonstd_next != nonstd[channel_stage1])};
  end

  // register the event bus
  // Grid events and configuration events hold different slots of their
  // groups at stage 4, so at most one is offered in a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
    end else begin
      ev_valid <= grid_valid_q[4] | config_event_valid;
    end
  end

  always_ff @(posedge clk) begin
    ev_kind           <= grid_valid_q[4] ? KIND_GRID : config_event_kind;
    ev_channel        <= channel_stage4;
    ev_sample         <= grid_sample;
    ev_line_start     <= grid_line_flag_q[4];
    ev_quadrant       <= grid_quadrant_q[4];
    ev_field          <= field[channel_stage4];
    ev_lock           <= lock[channel_stage4];
    ev_vswitch        <= vsw[channel_stage4];
    ev_nonstd         <= grid_nonstd_q[4];
    ev_nonstd_changed <= grid_nonstd_changed_q[4];
    ev_line_length    <= line_length[channel_stage4];
    ev_standard       <= standard[channel_stage4];
    ev_comb_enable    <= comb_enable[channel_stage4];
    ev_comb_threshold <= comb_threshold[channel_stage4];
    event_index_q     <= config_event_index;
    ev_half           <= config_event_half;
  end

  // hold the read data between read events
  // Only a read event uses ev_read_data, so it loads only with one.
  assign read_event = config_event_valid & (config_event_kind == KIND_READ);

  scr_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_event),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    ev_read_data <= config_event_data;
  end

  assign ev_address = {ev_channel, event_index_q};

endmodule
