// Adaptive comb and notch

module scr_comb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ev_valid,
  input  logic [1:0]  ev_kind,
  input  logic [1:0]  ev_channel,
  input  logic [9:0]  ev_sample,
  input  logic        ev_line_start,
  input  logic [1:0]  ev_quadrant,
  input  logic        ev_field,
  input  logic        ev_lock,
  input  logic        ev_vswitch,
  input  logic        ev_nonstd,
  input  logic        ev_nonstd_changed,
  input  logic [10:0] ev_line_length,
  input  logic        ev_standard,
  input  logic        ev_comb_enable,
  input  logic [10:0] ev_comb_threshold,
  input  logic [5:0]  ev_address,
  input  logic        ev_half,
  input  logic [31:0] ev_read_data,
  output logic        out_valid,
  output logic [1:0]  out_channel,
  output logic [31:0] out_data
);

  localparam logic [1:0] KIND_GRID       = 2'd0;
  localparam logic [1:0] KIND_CLEAR_LINE = 2'd1;
  localparam logic [1:0] KIND_CLEAR_COMB = 2'd2;
  localparam logic [1:0] KIND_READ       = 2'd3;
  localparam logic [3:0] INDEX_STATUS    = 4'd8;

  typedef struct packed {
    logic field;
    logic lock;
    logic vswitch;
  } line_flags_t;

  typedef struct packed {
    logic        line;
    line_flags_t flags;
    logic [1:0]  quadrant;
  } sample_flags_t;

  typedef struct packed {
    logic grid;
    logic clear_line;
    logic read;
  } event_kind_t;

  typedef struct packed {
    logic [1:0]  channel;
    logic [9:0]  sample;
    logic        line_start;
    logic [1:0]  quadrant;
    line_flags_t flags;
    logic        mb_counts;
    logic        emits_video;
    logic        comb_allowed;
    logic        nonstd;
    logic        standard;
    logic [10:0] comb_threshold;
    logic [15:0] read_half;
    logic [3:0]  read_index;
    logic        read_upper;
  } event_fields_t;

  logic          grid;
  logic          clear_line;
  logic          clear_comb;
  logic          read;
  event_kind_t   event_kind;
  event_fields_t event_fields;

  logic [10:0]   video_valid_count [4];
  logic [11:0]   comb_count [4];
  logic [10:0]   video_valid_now;
  logic [10:0]   video_valid_next;
  logic [11:0]   comb_now;
  logic [11:0]   comb_next;
  logic          mb_counts;
  logic          emits_video;
  logic          comb_ready;

  logic [3:0]    store_grid;
  logic [3:0]    store_clear;
  logic [9:0]    store_b [4];
  logic [3:0]    store_mb;
  logic [9:0]    store_c [4];

  event_kind_t   stage_kind [1:4];
  event_fields_t stage_fields [1:4];
  event_fields_t stage1_fields_q;
  event_fields_t stage2_fields_q;
  event_fields_t stage3_fields_q;
  event_fields_t stage4_fields_q;
  logic [9:0]    stage4_b;
  logic          stage4_mb;
  logic [9:0]    stage4_c;
  logic [4:1]    stage_load;
  logic [4:1]    stage_clk;

  logic [2:0]    queue_count [4];
  line_flags_t   queue_entry [4][4];
  line_flags_t   popped_flags [4];
  logic [2:0]    count_now;
  logic          push;
  logic [2:0]    count_pushed;
  logic          b_line_flag;
  logic          pop;
  logic [2:0]    count_next;
  line_flags_t   entry_pushed [4];
  line_flags_t   entry_next [4];
  line_flags_t   popped_next;

  logic [9:0]    history_b1 [4];
  logic [9:0]    history_b3 [4];
  logic [9:0]    history_a [4];
  logic [9:0]    history_c [4];
  sample_flags_t history_flags [4];
  sample_flags_t new_flags;

  logic [9:0]    b0;
  logic [9:0]    b2;
  logic [9:0]    b4;
  logic [9:0]    a;
  logic [9:0]    c;
  logic [10:0]   notch_sides;
  logic [11:0]   notch_luma_sum;
  logic signed [11:0] notch_chroma_sum;
  logic [10:0]   comb_sides;
  logic [11:0]   comb_luma_sum;
  logic signed [11:0] comb_chroma_sum;
  logic signed [10:0] pal_chroma_half;
  logic [9:0]         pal_chroma;
  logic [10:0]   notch_luma;
  logic [9:0]    notch_chroma;
  logic [10:0]   comb_luma;
  logic [9:0]    comb_chroma;

  logic          stage5_video;
  logic          stage5_read;
  logic [1:0]    stage5_channel;
  logic          stage5_comb_allowed;
  logic          stage5_nonstd;
  logic [10:0]   stage5_comb_threshold;
  logic [15:0]   stage5_read_half;
  logic [3:0]    stage5_read_index;
  logic          stage5_read_upper;
  sample_flags_t stage5_flags;
  logic [10:0]   stage5_notch_luma;
  logic [9:0]    stage5_notch_chroma;
  logic [10:0]   stage5_comb_luma;
  logic [9:0]    stage5_comb_chroma;

  logic signed [11:0] luma_difference;
  logic [11:0]   luma_distance;
  logic          comb_close;
  logic          use_comb;
  logic [10:0]   luma;
  logic [9:0]    chroma;
  logic [3:0]    notch_last;
  logic          status_read;
  logic [15:0]   read_value;
  logic [31:0]   video_beat;
  logic [31:0]   read_beat;

  // Decode the event
  assign grid = ev_valid & (ev_kind == KIND_GRID);
  assign clear_line = ev_valid & (ev_kind == KIND_CLEAR_LINE);
  assign clear_comb = ev_valid & (ev_kind == KIND_CLEAR_COMB);
  assign read = ev_valid & (ev_kind == KIND_READ);

  // Count grid samples since the restart (V) and locked ones (F)
  assign video_valid_now = video_valid_count[ev_channel];
  assign comb_now = comb_count[ev_channel];

  always_comb begin
    if (clear_line) begin
      video_valid_next = 11'd0;
    end else if (&video_valid_now) begin
      video_valid_next = video_valid_now;
    end else begin
      video_valid_next = video_valid_now + 11'd1;
    end
  end

  always_comb begin
    if (clear_line | clear_comb | ~ev_lock | ev_nonstd_changed) begin
      comb_next = 12'd0;
    end else if (&comb_now) begin
      comb_next = comb_now;
    end else begin
      comb_next = comb_now + 12'd1;
    end
  end

  // Hold the counts of each channel
  // Every bank of channel state is read and written back in one stage, so
  // events of one channel see each other in order at any spacing.
  for (genvar index = 0; index < 4; index++) begin : g_count
    logic        video_valid_write;
    logic        comb_write;
    logic        video_valid_clk;
    logic        comb_clk;
    logic [10:0] video_valid_q;
    logic [11:0] comb_q;

    assign video_valid_write = (grid | clear_line) & (ev_channel == 2'(index));
    assign comb_write = (grid | clear_line | clear_comb) & (ev_channel == 2'(index));

    scr_clock_gate u_video_valid_gate (
      .clk         (clk),
      .enable      (video_valid_write),
      .test_enable (scan_en),
      .gated_clk   (video_valid_clk)
    );

    scr_clock_gate u_comb_gate (
      .clk         (clk),
      .enable      (comb_write),
      .test_enable (scan_en),
      .gated_clk   (comb_clk)
    );

    always_ff @(posedge video_valid_clk or negedge rst_n) begin
      if (!rst_n) begin
        video_valid_q <= 11'd0;
      end else begin
        video_valid_q <= video_valid_next;
      end
    end

    always_ff @(posedge comb_clk or negedge rst_n) begin
      if (!rst_n) begin
        comb_q <= 12'd0;
      end else begin
        comb_q <= comb_next;
      end
    end

    assign video_valid_count[index] = video_valid_q;
    assign comb_count[index] = comb_q;
  end

  // Compare with the thresholds, counting this sample
  assign mb_counts = video_valid_now >= ev_line_length;
  assign emits_video = {1'b0, video_valid_next} >= {1'b0, ev_line_length} + 12'd5;
  assign comb_ready = comb_next >= {ev_line_length, 1'b0} + 12'd3;

  // Carry the event to the later stages
  assign event_kind.grid = grid;
  assign event_kind.clear_line = clear_line;
  assign event_kind.read = read;

  assign event_fields.channel = read ? ev_address[5:4] : ev_channel;
  assign event_fields.sample = ev_sample;
  assign event_fields.line_start = ev_line_start;
  assign event_fields.quadrant = ev_quadrant - ev_line_length[1:0];
  assign event_fields.flags.field = ev_field;
  assign event_fields.flags.lock = ev_lock;
  assign event_fields.flags.vswitch = ev_vswitch;
  assign event_fields.mb_counts = mb_counts;
  assign event_fields.emits_video = emits_video;
  assign event_fields.comb_allowed = ev_comb_enable & ~ev_nonstd & comb_ready;
  assign event_fields.nonstd = ev_nonstd;
  assign event_fields.standard = ev_standard;
  assign event_fields.comb_threshold = ev_comb_threshold;
  assign event_fields.read_half = ev_half ? ev_read_data[31:16] : ev_read_data[15:0];
  assign event_fields.read_index = ev_address[3:0];
  assign event_fields.read_upper = ev_half;

  // Steer the event to its channel's line stores
  for (genvar index = 0; index < 4; index++) begin : g_store_select
    assign store_grid[index] = grid & (ev_channel == 2'(index));
    assign store_clear[index] = clear_line & (ev_channel == 2'(index));
  end

  scr_line_store u_line_store0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .grid        (store_grid[0]),
    .clear       (store_clear[0]),
    .sample      (ev_sample),
    .line_start  (ev_line_start),
    .line_length (ev_line_length),
    .b           (store_b[0]),
    .mb          (store_mb[0]),
    .c           (store_c[0])
  );

  scr_line_store u_line_store1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .grid        (store_grid[1]),
    .clear       (store_clear[1]),
    .sample      (ev_sample),
    .line_start  (ev_line_start),
    .line_length (ev_line_length),
    .b           (store_b[1]),
    .mb          (store_mb[1]),
    .c           (store_c[1])
  );

  scr_line_store u_line_store2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .grid        (store_grid[2]),
    .clear       (store_clear[2]),
    .sample      (ev_sample),
    .line_start  (ev_line_start),
    .line_length (ev_line_length),
    .b           (store_b[2]),
    .mb          (store_mb[2]),
    .c           (store_c[2])
  );

  scr_line_store u_line_store3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .grid        (store_grid[3]),
    .clear       (store_clear[3]),
    .sample      (ev_sample),
    .line_start  (ev_line_start),
    .line_length (ev_line_length),
    .b           (store_b[3]),
    .mb          (store_mb[3]),
    .c           (store_c[3])
  );

  // Wait three cycles for the store read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 4; stage++) begin
        stage_kind[stage] <= '0;
      end
    end else begin
      stage_kind[1] <= event_kind;
      for (int stage = 2; stage <= 4; stage++) begin
        stage_kind[stage] <= stage_kind[stage - 1];
      end
    end
  end

  // Load each stage only with an event
  // Every reader of a stage's fields, and of stage4_b, stage4_mb and
  // stage4_c, is qualified by that stage's kind, and the stage 5 data by
  // stage5_video or stage5_read, so fields held between events are never used.
  assign stage_load[1] = |event_kind;
  assign stage_load[2] = |stage_kind[1];
  assign stage_load[3] = |stage_kind[2];
  assign stage_load[4] = |stage_kind[3];

  for (genvar stage = 1; stage <= 4; stage++) begin : g_stage
    scr_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  always_ff @(posedge stage_clk[1]) begin
    stage1_fields_q <= event_fields;
  end

  always_ff @(posedge stage_clk[2]) begin
    stage2_fields_q <= stage_fields[1];
  end

  always_ff @(posedge stage_clk[3]) begin
    stage3_fields_q <= stage_fields[2];
  end

  always_ff @(posedge stage_clk[4]) begin
    stage4_fields_q <= stage_fields[3];
    stage4_b <= store_b[stage_fields[3].channel];
    stage4_mb <= store_mb[stage_fields[3].channel];
    stage4_c <= store_c[stage_fields[3].channel];
  end

  assign stage_fields[1] = stage1_fields_q;
  assign stage_fields[2] = stage2_fields_q;
  assign stage_fields[3] = stage3_fields_q;
  assign stage_fields[4] = stage4_fields_q;

  // Push and pop the flag queue
  assign count_now = queue_count[stage_fields[4].channel];
  assign push = stage_kind[4].grid & stage_fields[4].line_start & (count_now != 3'd4);
  assign count_pushed = count_now + {2'b00, push};
  assign b_line_flag = stage4_mb & stage_fields[4].mb_counts;
  assign pop = stage_kind[4].grid & b_line_flag & (count_pushed != 3'd0);
  assign count_next = stage_kind[4].clear_line ? 3'd0 : count_pushed - {2'b00, pop};

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      if (count_now == 3'(slot)) begin
        entry_pushed[slot] = stage_fields[4].flags;
      end else begin
        entry_pushed[slot] = queue_entry[stage_fields[4].channel][slot];
      end
    end
  end

  // Write the new flags past the last entry, where they only count if pushed
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      entry_next[slot] = pop ? entry_pushed[slot + 1] : entry_pushed[slot];
    end
    entry_next[3] = stage_fields[4].flags;
  end

  assign popped_next = pop ? entry_pushed[0] : popped_flags[stage_fields[4].channel];

  // Hold the queue of each channel
  for (genvar index = 0; index < 4; index++) begin : g_queue
    logic        queue_write;
    logic        queue_clk;
    logic [2:0]  count_q;
    line_flags_t popped_q;
    line_flags_t entry_q [4];

    assign queue_write = (push | pop | stage_kind[4].clear_line) & (stage_fields[4].channel == 2'(index));

    scr_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_write),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= 3'd0;
        popped_q <= '0;
      end else begin
        count_q <= count_next;
        popped_q <= popped_next;
      end
    end

    always_ff @(posedge queue_clk) begin
      entry_q <= entry_next;
    end

    assign queue_count[index] = count_q;
    assign popped_flags[index] = popped_q;
    assign queue_entry[index] = entry_q;
  end

  // Shift the line n-1 history and the delayed a and c
  assign new_flags.line = b_line_flag;
  assign new_flags.flags = popped_next;
  assign new_flags.quadrant = stage_fields[4].quadrant;

  for (genvar index = 0; index < 4; index++) begin : g_history
    logic          history_write;
    logic          history_clk;
    logic [9:0]    b_q [4];
    sample_flags_t flags_q [2];
    logic [9:0]    a_q [2];
    logic [9:0]    c_q [2];

    assign history_write = stage_kind[4].grid & (stage_fields[4].channel == 2'(index));

    scr_clock_gate u_history_gate (
      .clk         (clk),
      .enable      (history_write),
      .test_enable (scan_en),
      .gated_clk   (history_clk)
    );

    always_ff @(posedge history_clk) begin
      b_q[0] <= stage4_b;
      b_q[1] <= b_q[0];
      b_q[2] <= b_q[1];
      b_q[3] <= b_q[2];
      flags_q[0] <= new_flags;
      flags_q[1] <= flags_q[0];
      a_q[0] <= stage_fields[4].sample;
      a_q[1] <= a_q[0];
      c_q[0] <= stage4_c;
      c_q[1] <= c_q[0];
    end

    assign history_b1[index] = b_q[1];
    assign history_b3[index] = b_q[3];
    assign history_a[index] = a_q[1];
    assign history_c[index] = c_q[1];
    assign history_flags[index] = flags_q[1];
  end

  // Take the window as it stands after the shift
  assign b0 = stage4_b;
  assign b2 = history_b1[stage_fields[4].channel];
  assign b4 = history_b3[stage_fields[4].channel];
  assign a = history_a[stage_fields[4].channel];
  assign c = history_c[stage_fields[4].channel];

  // Form the notch
  assign notch_sides = {1'b0, b4} + {1'b0, b0};
  assign notch_luma_sum = {1'b0, notch_sides} + {1'b0, b2, 1'b0};
  assign notch_chroma_sum = $signed({1'b0, b2, 1'b0}) - $signed({1'b0, notch_sides});
  assign notch_luma = 11'(notch_luma_sum >> 1);
  assign notch_chroma = 10'(notch_chroma_sum >>> 2);

  // Form the NTSC or PAL comb
  assign comb_sides = {1'b0, a} + {1'b0, c};
  assign comb_luma_sum = {1'b0, comb_sides} + {1'b0, b2, 1'b0};
  assign comb_chroma_sum = $signed({1'b0, b2, 1'b0}) - $signed({1'b0, comb_sides});
  // PAL: a and c lie one quadrant either side of b2, so the same sum is
  // twice the chroma of b2, clamped to the range of C.
  assign pal_chroma_half = 11'(comb_chroma_sum >>> 1);
  assign pal_chroma = (pal_chroma_half > 11'sd511) ? 10'h1FF
                    : (pal_chroma_half < -11'sd512) ? 10'h200
                    : pal_chroma_half[9:0];
  assign comb_luma = stage_fields[4].standard ? comb_sides : 11'(comb_luma_sum >> 1);
  assign comb_chroma = stage_fields[4].standard ? pal_chroma : 10'(comb_chroma_sum >>> 2);

  // Register both candidates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_video <= 1'b0;
      stage5_read <= 1'b0;
    end else begin
      stage5_video <= stage_kind[4].grid & stage_fields[4].emits_video;
      stage5_read <= stage_kind[4].read;
    end
  end

  always_ff @(posedge clk) begin
    stage5_channel <= stage_fields[4].channel;
    stage5_comb_allowed <= stage_fields[4].comb_allowed;
    stage5_nonstd <= stage_fields[4].nonstd;
    stage5_comb_threshold <= stage_fields[4].comb_threshold;
    stage5_read_half <= stage_fields[4].read_half;
    stage5_read_index <= stage_fields[4].read_index;
    stage5_read_upper <= stage_fields[4].read_upper;
    stage5_flags <= history_flags[stage_fields[4].channel];
    stage5_notch_luma <= notch_luma;
    stage5_notch_chroma <= notch_chroma;
    stage5_comb_luma <= comb_luma;
    stage5_comb_chroma <= comb_chroma;
  end

  // Choose between comb and notch
  assign luma_difference = $signed({1'b0, stage5_comb_luma}) - $signed({1'b0, stage5_notch_luma});
  assign luma_distance = luma_difference[11] ? -luma_difference : luma_difference;
  assign comb_close = luma_distance <= {1'b0, stage5_comb_threshold};
  assign use_comb = stage5_comb_allowed & comb_close;
  assign luma = use_comb ? stage5_comb_luma : stage5_notch_luma;
  assign chroma = use_comb ? stage5_comb_chroma : stage5_notch_chroma;

  // Keep NOTCH of the last video beat of each channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notch_last <= 4'd0;
    end else if (stage5_video) begin
      notch_last[stage5_channel] <= ~use_comb;
    end
  end

  // Format the east beats
  // Chroma spans -512 to 511, so bit 10 of C repeats its sign.
  assign video_beat = {2'b00,
                       stage5_flags.flags.vswitch,
                       stage5_flags.quadrant,
                       ~use_comb,
                       stage5_nonstd,
                       stage5_flags.flags.lock,
                       stage5_flags.flags.field,
                       stage5_flags.line,
                       chroma[9],
                       chroma,
                       luma};

  // Report the NOTCH bit in STATUS
  assign status_read = (stage5_read_index == INDEX_STATUS) & ~stage5_read_upper;

  always_comb begin
    read_value = stage5_read_half;
    if (status_read) begin
      read_value[2] = notch_last[stage5_channel];
    end
  end

  // Assemble the read response
  assign read_beat = {1'b1, stage5_read_upper, stage5_channel, stage5_read_index, 8'd0, read_value};

  assign out_valid = stage5_video | stage5_read;
  assign out_channel = stage5_channel;
  assign out_data = stage5_read ? read_beat : video_beat;

endmodule
