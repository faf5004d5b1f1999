// Sandstone-SCR lane reference model

package scr_model_pkg;

  // One east beat. For a video beat, position is the grid point of the output
  // sample in input samples of its channel since the last reset, and
  // channel_sample the index of the input sample that emitted it, and formed_chroma
  // the C of the comb or notch before the colour killer. All are 0 for a read
  // response.
  typedef struct {
    bit [1:0]  tdest;
    bit [31:0] tdata;
    bit        is_video;
    real       position;
    int        channel_sample;
    bit [10:0] formed_chroma;
  } scr_beat_t;

  // name the register indexes
  localparam int REG_CTRL        = 0;
  localparam int REG_LINE_LEN    = 1;
  localparam int REG_STEP        = 2;
  localparam int REG_LOOP        = 3;
  localparam int REG_SYNC_LEVEL  = 4;
  localparam int REG_BLANK_LEVEL = 5;
  localparam int REG_BURST       = 6;
  localparam int REG_THRESH      = 7;
  localparam int REG_STATUS      = 8;
  localparam int REG_SCH         = 9;
  localparam int REG_MEASURE     = 10;
  localparam int REG_STEP_CUR    = 11;
  localparam int REG_INTEG       = 12;
  localparam int REG_OVERFLOW    = 13;

  // set the limits
  localparam int     LINE_LEN_MIN  = 16;
  localparam int     LINE_LEN_MAX  = 1137;
  localparam longint STEP_MIN      = 64'd1 << 28;
  localparam longint STEP_MAX      = (64'd1 << 30) - 1;
  localparam longint STEP_RESET    = 64'h21F07C1F;
  localparam int     FIFO_DEPTH    = 8;
  localparam int     OVERFLOW_MAX  = 65535;
  localparam int     SCH_TOL       = 72;
  localparam int     DRIFT_TOL     = 80;

  // place the flags of a queue entry
  localparam int FLAG_FIELD  = 0;
  localparam int FLAG_LOCK   = 1;
  localparam int FLAG_NONSTD = 2;
  localparam int FLAG_VSW    = 3;

  localparam int SINE_QUARTER[16] = '{6, 19, 31, 43, 54, 65, 76, 85,
                                      94, 102, 109, 115, 120, 123, 126, 127};

  function automatic int scr_sine(int k);
    if (k < 16) return SINE_QUARTER[k];
    if (k < 32) return SINE_QUARTER[31 - k];
    if (k < 48) return -SINE_QUARTER[k - 32];
    return -SINE_QUARTER[63 - k];
  endfunction

  function automatic longint scr_clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // clamp to a signed width
  function automatic longint scr_saturate(longint value, int bits);
    return scr_clamp(value, -(64'sd1 <<< (bits - 1)), (64'sd1 <<< (bits - 1)) - 1);
  endfunction

  // wrap to a signed width
  function automatic longint scr_wrap(longint value, int bits);
    longint mask;
    longint result;
    mask = (64'sd1 <<< bits) - 1;
    result = value & mask;
    if (result >= (64'sd1 <<< (bits - 1))) result -= 64'sd1 <<< bits;
    return result;
  endfunction

  function automatic int scr_min(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int scr_max(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int scr_abs(int a);
    return (a < 0) ? -a : a;
  endfunction

  function automatic longint scr_reciprocal(longint step);
    return (64'sd1 <<< 44) / step;
  endfunction

  class scr_coefficient_table;
    local int value[64][8];

    function new();
      for (int p = 0; p < 64; p++)
        for (int t = 0; t < 8; t++) value[p][t] = 0;
    endfunction

    function int read(bit [5:0] phase, bit [2:0] tap);
      return value[phase][tap];
    endfunction

    function void write(bit [5:0] phase, bit [2:0] tap, bit [11:0] coefficient);
      value[phase][tap] = int'(signed'(coefficient));
    endfunction
  endclass

  class scr_channel_model;

    local bit [1:0] channel;
    local scr_coefficient_table coefficients;

    // hold the registers
    local bit [2:0]  ctrl;
    local int        line_len;
    local longint    step_nominal;
    local bit [11:0] loop_gains;
    local int        sync_level;
    local int        blank_level;
    local int        burst_start;
    local int        burst_length;
    local int        comb_thresh;
    local int        lock_amp;

    // hold the input side state
    local int        h_count;
    local bit        prev_below;
    local int        sync_run;
    local int        lines_since_v;
    local bit        field;
    local bit [31:0] phase;
    local longint    acc_i;
    local longint    acc_q;
    local int        good_run;
    local int        bad_run;
    local bit        lock;
    local bit        vsw;
    local longint    integ;
    local longint    step_cur;
    local longint    recip_cur;
    local longint    step_pend;
    local int        apply_count;
    local bit [7:0]  sch;
    local int        x_hist[8];
    local bit        delay_valid[4];
    local int        delay_index[4];
    local int        delay_quad[4];
    local bit        delay_line[4];
    local real       delay_position[4];
    local bit        ls_pend;
    local int        sample_index;

    // hold the grid side state
    local int        grid_count;
    local int        mismatch_run;
    local int        match_run;
    local bit        nonstd;
    local int        measure;
    local bit [7:0]  sch_last;
    local int        sch_d[1:3];
    local bit        lock_before;
    local int        ptr;
    local int        valid_count;
    local int        comb_count;
    local bit [3:0]  flag_queue[4];
    local int        flag_count;
    local bit [3:0]  popped_flags;
    local int        hist_sample[5];
    local bit        hist_line[5];
    local bit [3:0]  hist_flags[5];
    local int        hist_quad[5];
    local real       hist_position[5];
    local int        a_delay[3];
    local int        c_delay[3];
    local bit        last_notch;

    // largest SCH step and drift of locked lines since reset, for the testbench's notes
    int              sch_lines;
    int              sch_step_peak;
    int              sch_drift_peak;

    // Keep the line stores through reset, as the SRAMs do. The position
    // array rides along for the testbench and is not part of the design.
    local int        store1_sample[LINE_LEN_MAX];
    local bit        store1_line[LINE_LEN_MAX];
    local real       store1_position[LINE_LEN_MAX];
    local int        store2_sample[LINE_LEN_MAX];

    function new(bit [1:0] number, scr_coefficient_table table_handle);
      channel = number;
      coefficients = table_handle;
      for (int i = 0; i < LINE_LEN_MAX; i++) begin
        store1_sample[i]   = 0;
        store1_line[i]     = 0;
        store1_position[i] = 0.0;
        store2_sample[i]   = 0;
      end
      reset();
    endfunction

    function void reset();
      ctrl         = 3'b110;
      line_len     = 910;
      step_nominal = STEP_RESET;
      loop_gains   = 12'h826;
      sync_level   = 128;
      blank_level  = 240;
      burst_start  = 150;
      burst_length = 56;
      comb_thresh  = 64;
      lock_amp     = 256;

      h_count       = 0;
      prev_below    = 0;
      sync_run      = 0;
      lines_since_v = 0;
      field         = 0;
      phase         = 0;
      acc_i         = 0;
      acc_q         = 0;
      good_run      = 0;
      bad_run       = 0;
      lock          = 0;
      vsw           = 0;
      integ         = 0;
      step_cur      = STEP_RESET;
      recip_cur     = scr_reciprocal(STEP_RESET);
      step_pend     = STEP_RESET;
      apply_count   = 0;
      sch           = 0;
      for (int i = 0; i < 8; i++) x_hist[i] = 0;
      for (int i = 0; i < 4; i++) begin
        delay_valid[i]    = 0;
        delay_index[i]    = 0;
        delay_quad[i]     = 0;
        delay_line[i]     = 0;
        delay_position[i] = 0.0;
      end
      ls_pend      = 0;
      sample_index = 0;

      grid_count   = 0;
      mismatch_run = 0;
      match_run    = 0;
      nonstd       = 0;
      measure      = 0;
      sch_last     = 0;
      for (int i = 1; i <= 3; i++) sch_d[i] = 0;
      lock_before  = 0;
      ptr          = 0;
      valid_count  = 0;
      comb_count   = 0;
      for (int i = 0; i < 4; i++) flag_queue[i] = 0;
      flag_count   = 0;
      popped_flags = 0;
      for (int i = 0; i < 5; i++) begin
        hist_sample[i]   = 0;
        hist_line[i]     = 0;
        hist_flags[i]    = 0;
        hist_quad[i]     = 0;
        hist_position[i] = 0.0;
      end
      for (int i = 0; i < 3; i++) begin
        a_delay[i] = 0;
        c_delay[i] = 0;
      end
      last_notch = 0;
      sch_lines      = 0;
      sch_step_peak  = 0;
      sch_drift_peak = 0;
    endfunction

    function bit [31:0] read_register(int index);
      case (index)
        REG_CTRL:        return {29'd0, ctrl};
        REG_LINE_LEN:    return 32'(line_len);
        REG_STEP:        return 32'(step_nominal);
        REG_LOOP:        return {20'd0, loop_gains};
        REG_SYNC_LEVEL:  return 32'(sync_level);
        REG_BLANK_LEVEL: return 32'(blank_level);
        REG_BURST:       return (32'(burst_length) << 16) | 32'(burst_start);
        REG_THRESH:      return (32'(lock_amp) << 16) | 32'(comb_thresh);
        REG_STATUS:      return {27'd0, vsw_flag(), field, last_notch, nonstd, lock};
        REG_SCH:         return {24'd0, sch};
        REG_MEASURE:     return 32'(measure);
        REG_STEP_CUR:    return 32'(step_cur);
        REG_INTEG:       return 32'(integ);
        default:         return 32'd0;
      endcase
    endfunction

    function void write_register(int index, bit [31:0] data);
      case (index)
        REG_CTRL: begin
          // clear F on a new standard
          if (data[0] != ctrl[0]) comb_count = 0;
          ctrl = data[2:0];
        end
        REG_LINE_LEN: begin
          line_len    = scr_min(scr_max(int'(data[10:0]), LINE_LEN_MIN), LINE_LEN_MAX);
          ptr         = 0;
          valid_count = 0;
          comb_count  = 0;
          flag_count  = 0;
        end
        REG_STEP: begin
          step_nominal = scr_clamp(longint'({32'd0, data}), STEP_MIN, STEP_MAX);
          integ        = 0;
          step_pend    = step_nominal;
          apply_count  = 32;
        end
        REG_LOOP:        loop_gains  = data[11:0];
        REG_SYNC_LEVEL:  sync_level  = int'(data[9:0]);
        REG_BLANK_LEVEL: blank_level = int'(data[9:0]);
        REG_BURST: begin
          burst_start  = int'(data[10:0]);
          burst_length = int'(data[22:16]);
        end
        REG_THRESH: begin
          comb_thresh = int'(data[10:0]);
          lock_amp    = int'(data[31:16]);
        end
        default: ;
      endcase
    endfunction

    // VSW as the flag queue and STATUS carry it
    local function bit vsw_flag();
      return ctrl[0] ? vsw : 1'b0;
    endfunction

    // Run one input sample, returning 1 with the video beat it emits
    function bit sample(int x, output scr_beat_t beat);
      bit        below;
      bit        ls;
      bit        gate;
      bit        burst_end;
      bit [31:0] phase_new;
      int        k;
      int        sine;
      int        cosine;
      int        xs;
      bit        request;
      longint    request_step;
      bit        crossing;
      int        quad;
      int        index;
      real       position;
      bit        emitted;

      beat = '{tdest: channel, tdata: 32'd0, is_video: 1'b0, position: 0.0, channel_sample: 0,
               formed_chroma: 11'd0};
      emitted = 0;

      // keep lock as it stood before this sample for the SCH test
      lock_before = lock;

      // detect sync and count the line
      below = x < sync_level;
      ls = below && !prev_below && h_count >= 1200;
      if (ls) begin
        h_count = 0;
        lines_since_v = scr_min(lines_since_v + 1, 15);
      end else begin
        h_count = scr_min(h_count + 1, 2047);
      end
      sync_run = below ? scr_min(sync_run + 1, 511) : 0;
      if (below && sync_run == 256 && lines_since_v >= 8) begin
        field = !field;
        lines_since_v = 0;
      end
      prev_below = below;

      // open the burst window
      gate = h_count >= burst_start && h_count < burst_start + burst_length;
      burst_end = h_count == burst_start + burst_length;

      // advance the NCO
      phase_new = phase + 32'(step_cur);
      k = int'(phase_new[31:26]);
      sine = scr_sine(k);
      cosine = scr_sine((k + 16) % 64);
      xs = x - blank_level;

      // demodulate the burst
      if (h_count == burst_start) begin
        acc_i = 0;
        acc_q = 0;
      end
      if (gate) begin
        acc_i = scr_wrap(acc_i + longint'(xs * cosine), 26);
        acc_q = scr_wrap(acc_q + longint'(xs * sine), 26);
      end

      // run the loop and lock detector
      request = 0;
      request_step = 0;
      if (burst_end) begin
        longint err;
        longint amp;
        longint size;
        longint phase_error;
        bit     present;
        bit     good;
        int     kp;
        int     ki;
        int     err_shift;
        kp        = int'(loop_gains[3:0]);
        ki        = int'(loop_gains[7:4]);
        err_shift = int'(loop_gains[11:8]);
        err = scr_saturate(acc_i >>> err_shift, 16);
        amp = scr_saturate(acc_q >>> err_shift, 16);
        size = (err < 0 ? -err : err) + (amp < 0 ? -amp : amp);
        present = size >= longint'(lock_amp);
        good = amp >= longint'(lock_amp);

        // judge lock on the in-phase part alone
        if (good) begin
          good_run = scr_min(good_run + 1, 31);
          bad_run = 0;
        end else begin
          bad_run = scr_min(bad_run + 1, 31);
          good_run = 0;
        end
        if (good_run == 4) lock = 1;
        if (bad_run == 16) lock = 0;
        if (good) vsw = ctrl[0] ? (err < 0) : 1'b0;

        // Beyond 90 degrees the error keeps the burst's size, so that the loop pulls in
        // from any phase.
        if (amp >= 0) phase_error = err;
        else if (err >= 0) phase_error = scr_saturate(size, 16);
        else phase_error = scr_saturate(-size, 16);

        // run the loop on every present burst
        if (present && ctrl[2]) begin
          integ = scr_saturate(integ + (phase_error <<< ki), 32);
          request_step = scr_clamp(step_nominal + integ + (phase_error <<< kp), STEP_MIN, STEP_MAX);
          request = 1;
        end
      end

      // capture the SCH phase
      if (ls) sch = phase_new[31:24];

      // find a grid crossing
      crossing = phase_new[31:30] != phase[31:30];
      quad = int'(phase_new[31:30]);
      index = int'(scr_clamp((longint'({48'd0, phase_new[29:14]}) * recip_cur) >>> 24, 0, 63));
      position = real'(sample_index) - real'(phase_new[29:0]) / real'(step_cur);
      phase = phase_new;

      // shift the window
      for (int t = 7; t > 0; t--) x_hist[t] = x_hist[t - 1];
      x_hist[0] = x;

      // interpolate a waiting crossing
      if (delay_valid[3]) begin
        int sum;
        int g;
        sum = 0;
        for (int t = 0; t < 8; t++) sum += coefficients.read(6'(delay_index[3]), 3'(t)) * x_hist[t];
        g = scr_min(scr_max((sum + 512) >>> 10, 0), 1023);
        emitted = grid_sample(g, delay_quad[3], delay_line[3], delay_position[3], beat);
      end

      // delay the crossing
      ls_pend = ls_pend | ls;
      for (int i = 3; i > 1; i--) begin
        delay_valid[i]    = delay_valid[i - 1];
        delay_index[i]    = delay_index[i - 1];
        delay_quad[i]     = delay_quad[i - 1];
        delay_line[i]     = delay_line[i - 1];
        delay_position[i] = delay_position[i - 1];
      end
      delay_valid[1]    = crossing;
      delay_index[1]    = index;
      delay_quad[1]     = quad;
      delay_line[1]     = ls_pend;
      delay_position[1] = position;
      if (crossing) ls_pend = 0;

      // count down a step change
      if (request) begin
        step_pend = request_step;
        apply_count = 32;
      end else if (apply_count > 0) begin
        apply_count--;
        if (apply_count == 0) begin
          step_cur = step_pend;
          recip_cur = scr_reciprocal(step_pend);
        end
      end

      sample_index++;
      return emitted;
    endfunction

    // Run one grid sample, returning 1 with the video beat it emits
    local function bit grid_sample(int g, int quad, bit lf, real position, inout scr_beat_t beat);
      bit       nonstd_before;
      int       b;
      bit       mb;
      bit       mb_counts;
      real      b_position;
      int       c;

      nonstd_before = nonstd;

      // measure the line, the SCH step and the drift of four lines
      if (lf) begin
        int sch_step;
        int line_step;
        int drift;
        bit mismatch;
        measure = grid_count;
        sch_step = int'(signed'(8'(sch - sch_last - 8'(64 * (line_len % 4)))));
        line_step = lock_before ? sch_step : 0;
        drift = line_step + sch_d[1] + sch_d[2] + sch_d[3];
        sch_d[3] = sch_d[2];
        sch_d[2] = sch_d[1];
        sch_d[1] = line_step;
        sch_last = sch;
        mismatch = scr_abs(grid_count - line_len) > 2
                   || (lock_before && (scr_abs(sch_step) > SCH_TOL || scr_abs(drift) > DRIFT_TOL));
        if (lock_before) begin
          sch_lines++;
          sch_step_peak = scr_max(sch_step_peak, scr_abs(sch_step));
          sch_drift_peak = scr_max(sch_drift_peak, scr_abs(drift));
        end
        if (mismatch) begin
          mismatch_run = scr_min(mismatch_run + 1, 7);
          match_run = 0;
        end else begin
          match_run = scr_min(match_run + 1, 15);
          mismatch_run = 0;
        end
        if (mismatch_run == 4) nonstd = 1;
        if (match_run == 8) nonstd = 0;
        grid_count = 1;
      end else begin
        grid_count = scr_min(grid_count + 1, 2047);
      end

      // read the stores
      b = store1_sample[ptr];
      mb = store1_line[ptr];
      b_position = store1_position[ptr];
      c = store2_sample[ptr];
      mb_counts = mb && valid_count >= line_len;

      // write the stores
      store1_sample[ptr]   = g;
      store1_line[ptr]     = lf;
      store1_position[ptr] = position;
      store2_sample[ptr]   = b;
      ptr = (ptr + 1) % line_len;

      // queue and pop line flags
      if (lf && flag_count < 4) begin
        bit [3:0] flags;
        flags[FLAG_FIELD]  = field;
        flags[FLAG_LOCK]   = lock;
        flags[FLAG_NONSTD] = nonstd;
        flags[FLAG_VSW]    = vsw_flag();
        flag_queue[flag_count] = flags;
        flag_count++;
      end
      if (mb_counts && flag_count > 0) begin
        popped_flags = flag_queue[0];
        for (int i = 0; i < 3; i++) flag_queue[i] = flag_queue[i + 1];
        flag_count--;
      end

      // count V and F
      valid_count = scr_min(valid_count + 1, 2047);
      if (!lock || nonstd != nonstd_before) comb_count = 0;
      else comb_count = scr_min(comb_count + 1, 4095);

      // shift the line n-1 history
      for (int i = 4; i > 0; i--) begin
        hist_sample[i]   = hist_sample[i - 1];
        hist_line[i]     = hist_line[i - 1];
        hist_flags[i]    = hist_flags[i - 1];
        hist_quad[i]     = hist_quad[i - 1];
        hist_position[i] = hist_position[i - 1];
      end
      hist_sample[0]   = b;
      hist_line[0]     = mb_counts;
      hist_flags[0]    = popped_flags;
      hist_quad[0]     = (quad - line_len) & 3;
      hist_position[0] = b_position;
      for (int i = 2; i > 0; i--) begin
        a_delay[i] = a_delay[i - 1];
        c_delay[i] = c_delay[i - 1];
      end
      a_delay[0] = g;
      c_delay[0] = c;

      // form Y and C
      if (valid_count >= line_len + 5) begin
        int b0;
        int b2;
        int b4;
        int a;
        int cc;
        int y_notch;
        int c_notch;
        int y_comb;
        int c_comb;
        bit [10:0] y;
        bit [10:0] chroma;
        bit notch;
        b0 = hist_sample[0];
        b2 = hist_sample[2];
        b4 = hist_sample[4];
        a  = a_delay[2];
        cc = c_delay[2];

        y_notch = (b4 + 2 * b2 + b0) >> 1;
        c_notch = (2 * b2 - b4 - b0) >>> 2;
        if (ctrl[0]) begin
          y_comb = a + cc;
          c_comb = int'(scr_saturate((2 * b2 - a - cc) >>> 1, 10));
        end else begin
          y_comb = (a + 2 * b2 + cc) >> 1;
          c_comb = (2 * b2 - a - cc) >>> 2;
        end

        notch = !(ctrl[1] && !nonstd && comb_count >= 2 * line_len + 3
                  && scr_abs(y_comb - y_notch) <= comb_thresh);
        y = 11'(notch ? y_notch : y_comb);
        chroma = 11'(notch ? c_notch : c_comb);
        last_notch = notch;

        // kill the colour of a line without lock
        beat.formed_chroma = chroma;
        if (!hist_flags[2][FLAG_LOCK]) chroma = 11'd0;

        beat.tdata = {2'b00,
                      hist_flags[2][FLAG_VSW],
                      2'(hist_quad[2]),
                      notch,
                      nonstd,
                      hist_flags[2][FLAG_LOCK],
                      hist_flags[2][FLAG_FIELD],
                      hist_line[2],
                      chroma,
                      y};
        beat.is_video = 1;
        beat.position = hist_position[2];
        beat.channel_sample = sample_index;
        return 1;
      end
      return 0;
    endfunction

  endclass

  class scr_lane_model;

    scr_beat_t   expected[$];
    int unsigned beats_accepted;
    int unsigned beats_dropped;
    int unsigned samples_processed[4];

    local scr_coefficient_table coefficients;
    local scr_channel_model     channels[4];

    // hold the FIFO as a ring of {tuser, tdata}
    local bit [40:0] fifo[FIFO_DEPTH];
    local int        fifo_head;
    local int        fifo_count;
    local int        group_busy;

    local int        overflow_count;
    local bit        overflow_sticky;

    function new();
      coefficients = new();
      for (int ch = 0; ch < 4; ch++) channels[ch] = new(2'(ch), coefficients);
      beats_accepted = 0;
      beats_dropped = 0;
      for (int ch = 0; ch < 4; ch++) samples_processed[ch] = 0;
      reset();
    endfunction

    // Coefficients and line stores keep their contents. Beats still in the
    // design's pipeline are lost, so the expected queue is emptied too.
    function void reset();
      for (int ch = 0; ch < 4; ch++) channels[ch].reset();
      fifo_head = 0;
      fifo_count = 0;
      group_busy = 0;
      overflow_count = 0;
      overflow_sticky = 0;
      expected.delete();
    endfunction

    function void clock(bit tvalid, bit tuser, bit [39:0] tdata);
      int held;
      held = fifo_count;
      if (!tvalid && held == 0 && group_busy == 0) return;

      // start a group on the oldest beat
      if (group_busy > 0) begin
        group_busy--;
      end else if (held > 0) begin
        bit [40:0] entry;
        entry = fifo[fifo_head];
        fifo_head = (fifo_head + 1) % FIFO_DEPTH;
        fifo_count--;
        group_busy = 3;
        process_beat(entry[40], entry[39:0]);
      end

      // Decide on the arriving beat after the group's own effect, so that a
      // read of OVERFLOW at this edge misses this drop and a clear counts it.
      if (tvalid) begin
        if (held < FIFO_DEPTH) begin
          fifo[(fifo_head + fifo_count) % FIFO_DEPTH] = {tuser, tdata};
          fifo_count++;
          beats_accepted++;
        end else begin
          beats_dropped++;
          if (overflow_count < OVERFLOW_MAX) overflow_count++;
          overflow_sticky = 1;
        end
      end
    endfunction

    function void sch_peaks(int ch, output int lines, output int step, output int drift);
      lines = channels[ch].sch_lines;
      step = channels[ch].sch_step_peak;
      drift = channels[ch].sch_drift_peak;
    endfunction

    function bit [31:0] peek_register(bit [5:0] address);
      int index;
      bit [31:0] value;
      index = int'(address[3:0]);
      if (index == REG_OVERFLOW) return {overflow_sticky, 15'd0, 16'(overflow_count)};
      value = channels[address[5:4]].read_register(index);
      if (index == REG_STATUS) value[8] = overflow_sticky;
      return value;
    endfunction

    local function void process_beat(bit tuser, bit [39:0] tdata);
      scr_beat_t beat;
      if (!tuser) begin
        for (int ch = 0; ch < 4; ch++) begin
          if (channels[ch].sample(int'(tdata[10 * ch +: 10]), beat)) expected.push_back(beat);
          samples_processed[ch]++;
        end
        return;
      end

      case (tdata[39:38])
        2'b00: write_register(tdata[37:32], tdata[31:0]);
        2'b01: coefficients.write(tdata[37:32], tdata[30:28], tdata[11:0]);
        2'b10: begin
          bit [31:0] value;
          bit [15:0] half_value;
          value = peek_register(tdata[37:32]);
          half_value = tdata[0] ? value[31:16] : value[15:0];
          beat.tdest = tdata[37:36];
          beat.tdata = {1'b1, tdata[0], tdata[37:32], 8'd0, half_value};
          beat.is_video = 0;
          beat.position = 0.0;
          beat.channel_sample = 0;
          beat.formed_chroma = 11'd0;
          expected.push_back(beat);
        end
        default: ;
      endcase
    endfunction

    local function void write_register(bit [5:0] address, bit [31:0] data);
      if (int'(address[3:0]) == REG_OVERFLOW) begin
        overflow_count = 0;
        overflow_sticky = 0;
      end else begin
        channels[int'(address[5:4])].write_register(int'(address[3:0]), data);
      end
    endfunction

  endclass

endpackage
