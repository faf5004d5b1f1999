// Sandstone-SCR testbench

package scr_tb_pkg;

  import scr_model_pkg::scr_beat_t;
  import scr_model_pkg::scr_lane_model;

  localparam bit [31:0] STEP_NTSC = 32'h21F07C1F;
  localparam bit [31:0] STEP_PAL  = 32'h2A098ACB;
  localparam bit [31:0] STEP_LOW  = 32'h1000_0000;
  localparam bit [31:0] STEP_HIGH = 32'h3FFF_FFFF;
  localparam real       PI        = 3.141592653589793;

  // register indexes
  localparam int INDEX_CTRL        = 0;
  localparam int INDEX_LINE_LEN    = 1;
  localparam int INDEX_STEP        = 2;
  localparam int INDEX_LOOP        = 3;
  localparam int INDEX_SYNC_LEVEL  = 4;
  localparam int INDEX_BLANK_LEVEL = 5;
  localparam int INDEX_BURST       = 6;
  localparam int INDEX_THRESH      = 7;
  localparam int INDEX_STATUS      = 8;
  localparam int INDEX_SCH         = 9;
  localparam int INDEX_MEASURE     = 10;
  localparam int INDEX_STEP_CUR    = 11;
  localparam int INDEX_INTEG       = 12;
  localparam int INDEX_OVERFLOW    = 13;

  localparam bit [31:0] BURST_DEFAULT  = 32'h0038_0096;
  localparam bit [31:0] THRESH_DEFAULT = 32'h0100_0040;

  // events that a configuration beat starts in its channel
  localparam int TAG_NONE     = 0;
  localparam int TAG_STANDARD = 1;
  localparam int TAG_LENGTH   = 2;

  class bench_log;
    static int     errors;
    static int     error_limit;
    static int     shown_limit;
    static int     hidden;
    static int     check_errors[string];
    static longint cycle;

    // With a shown limit, errors past it are counted but not printed
    static function void error(string text);
      errors++;
      if (shown_limit == 0 || errors <= shown_limit) $display("ERROR [%0d] %s", cycle, text);
      else hidden++;
      stop_at_limit();
    endfunction

    // The first errors of each named check are printed whatever the shown limit
    static function void check_error(string check, string text);
      errors++;
      if (!check_errors.exists(check)) check_errors[check] = 0;
      check_errors[check]++;
      if (check_errors[check] <= 12) $display("ERROR [%0d] %s: %s", cycle, check, text);
      else hidden++;
      stop_at_limit();
    endfunction

    static function void stop_at_limit();
      if (errors >= error_limit) begin
        $display("stopped after %0d errors", errors);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    static function void note(string text);
      $display("[%0d] %s", cycle, text);
    endfunction
  endclass

  // xorshift generator, so that every simulator draws the same stimulus
  class bench_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 64'd1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [39:0] word40();
      bit [31:0] low;
      bit [31:0] high;
      low = next();
      high = next();
      return {high[7:0], low};
    endfunction

    function bit [99:0] word100();
      bit [127:0] word;
      for (int i = 0; i < 4; i++) word[32 * i +: 32] = next();
      return word[99:0];
    endfunction
  endclass

  typedef struct packed {
    bit [39:0] data;
    bit [7:0]  tag;
    bit        check;
    bit [15:0] value;
  } config_beat_t;

  typedef struct packed {
    bit           sample;
    config_beat_t beat;
    bit [15:0]    gap;
  } script_item_t;

  typedef struct packed {
    bit        valid;
    bit        user;
    bit [39:0] data;
  } west_beat_t;

  typedef struct packed {
    bit [5:0]  address;
    bit        half;
    bit        check;
    bit [15:0] value;
  } read_ticket_t;

  class config_packet;
    config_beat_t beats[$];
  endclass

  // configuration beats
  function automatic config_beat_t write_beat(int channel, int index, bit [31:0] data, int tag = TAG_NONE);
    config_beat_t beat;
    beat = '0;
    beat.data = {2'b00, 2'(channel), 4'(index), data};
    beat.tag = 8'(tag);
    return beat;
  endfunction

  function automatic config_beat_t read_beat(int channel, int index, bit half, bit check = 0,
                                             bit [31:0] value = 0, bit [30:0] filler = 0);
    config_beat_t beat;
    beat = '0;
    beat.data = {2'b10, 2'(channel), 4'(index), filler, half};
    beat.check = check;
    beat.value = half ? value[31:16] : value[15:0];
    return beat;
  endfunction

  function automatic config_beat_t coefficient_beat(int phase, int tap, int value, bit [16:0] filler = 0);
    config_beat_t beat;
    beat = '0;
    beat.data = {2'b01, 6'(phase), filler[16], 3'(tap), filler[15:0], 12'(value)};
    return beat;
  endfunction

  function automatic config_beat_t no_operation_beat(bit [37:0] payload);
    config_beat_t beat;
    beat = '0;
    beat.data = {2'b11, payload};
    return beat;
  endfunction

  function automatic script_item_t script_beat(config_beat_t beat, int gap = 4);
    script_item_t item;
    item = '0;
    item.beat = beat;
    item.gap = 16'(gap);
    return item;
  endfunction

  function automatic script_item_t script_sample(int gap = 4);
    script_item_t item;
    item = '0;
    item.sample = 1;
    item.gap = 16'(gap);
    return item;
  endfunction

  // register values after a reset and after a write
  function automatic bit [31:0] reset_value(int index);
    case (index)
      INDEX_CTRL:        return 32'h0000_0006;
      INDEX_LINE_LEN:    return 32'd910;
      INDEX_STEP:        return STEP_NTSC;
      INDEX_LOOP:        return 32'h0000_0826;
      INDEX_SYNC_LEVEL:  return 32'd128;
      INDEX_BLANK_LEVEL: return 32'd240;
      INDEX_BURST:       return BURST_DEFAULT;
      INDEX_THRESH:      return THRESH_DEFAULT;
      INDEX_STEP_CUR:    return STEP_NTSC;
      default:           return 32'd0;
    endcase
  endfunction

  function automatic bit writable(int index);
    return index <= INDEX_THRESH;
  endfunction

  function automatic bit [31:0] written_value(int index, bit [31:0] data);
    case (index)
      INDEX_CTRL:        return data & 32'h0000_0007;
      INDEX_LINE_LEN:    return (data[10:0] < 11'd16) ? 32'd16 : (data[10:0] > 11'd1137) ? 32'd1137 : 32'(data[10:0]);
      INDEX_STEP:        return (data < STEP_LOW) ? STEP_LOW : (data > STEP_HIGH) ? STEP_HIGH : data;
      INDEX_LOOP:        return data & 32'h0000_0FFF;
      INDEX_SYNC_LEVEL:  return data & 32'h0000_03FF;
      INDEX_BLANK_LEVEL: return data & 32'h0000_03FF;
      INDEX_BURST:       return data & 32'h007F_07FF;
      INDEX_THRESH:      return data & 32'hFFFF_07FF;
      default:           return 32'd0;
    endcase
  endfunction

  function automatic string describe(bit [1:0] dest, bit [31:0] data);
    if (data[31])
      return $sformatf("dest %0d response address %0d half %0d value %04h (%08h)",
                       dest, data[29:24], data[30], data[15:0], data);
    return $sformatf("dest %0d Y %0d C %0d line %0d field %0d lock %0d nonstd %0d notch %0d quad %0d vsw %0d (%08h)",
                     dest, data[10:0], $signed(data[21:11]), data[22], data[23], data[24], data[25], data[26],
                     data[28:27], data[29], data);
  endfunction

  // interpolation table: 8 taps, 64 phases, tap 3 at phase 0, DC gain exactly 1024
  class coefficient_set;
    int value[64][8];

    function void windowed_sinc(bit lanczos);
      for (int p = 0; p < 64; p++) begin
        int  sum;
        int  largest;
        sum = 0;
        largest = 0;
        for (int t = 0; t < 8; t++) begin
          real u;
          real sinc;
          real window;
          u = real'(t) - 3.0 - real'(p) / 64.0;
          sinc = (u == 0.0) ? 1.0 : $sin(PI * u) / (PI * u);
          if (lanczos) window = (u == 0.0) ? 1.0 : $sin(PI * u / 4.0) / (PI * u / 4.0);
          else window = $cos(PI * u / 8.0) * $cos(PI * u / 8.0);
          value[p][t] = int'(1024.0 * sinc * window);
          sum += value[p][t];
          if (value[p][t] > value[p][largest]) largest = t;
        end
        value[p][largest] += 1024 - sum;
      end
    endfunction
  endclass

  typedef enum int {
    PICTURE_LINES,
    PICTURE_BARS,
    PICTURE_SINE,
    PICTURE_SQUARE
  } picture_t;

  // composite video of one channel at 27 MS/s
  class video_source;
    bit       pal;
    picture_t picture;
    int       nominal_length;
    int       length_from[$];
    int       length_value[$];
    int       sync_at[int];
    int       broad_at[int];
    int       switch_line;
    real      carrier;
    real      carrier_phase;
    int       burst_amplitude;
    int       monochrome_from;
    int       monochrome_to;
    real      burst_turn;
    real      burst_swing;
    int       burst_first;
    int       burst_last;
    int       invert_from;
    int       chroma_amplitude;
    real      hue;
    bit       colour_every_line;
    int       fixed_level;
    int       edge_level;
    int       noise;
    bench_random noise_random;
    bit       edge_taken[$];

    real      sine_cycles[2];
    int       sine_switch;
    int       sine_amplitude;
    real      sine_start;

    int       n;
    int       line;
    int       pos;
    int       length;

    function new(bit pal_source, picture_t kind);
      pal = pal_source;
      picture = kind;
      nominal_length = pal ? 1728 : 1716;
      switch_line = -1;
      carrier = real'(pal ? STEP_PAL : STEP_NTSC) / 4294967296.0;
      carrier_phase = 0.02;
      burst_amplitude = 100;
      monochrome_from = -1;
      monochrome_to = -1;
      burst_turn = 0.0;
      burst_swing = pal ? 0.125 : 0.0;
      burst_first = -1;
      burst_last = -1;
      invert_from = -1;
      chroma_amplitude = 80;
      hue = 0.1;
      colour_every_line = 0;
      fixed_level = -1;
      edge_level = 70;
      noise = 0;
      noise_random = null;
      sine_cycles[0] = 0.0;
      sine_cycles[1] = 0.0;
      sine_switch = 1 << 30;
      sine_amplitude = 300;
      sine_start = 0.0;
      n = 0;
      line = 0;
      pos = 0;
      length = nominal_length;
    endfunction

    function void lengths_from(int first_line, int samples);
      length_from.push_back(first_line);
      length_value.push_back(samples);
      if (first_line == 0) length = length_of(0);
    endfunction

    function int length_of(int number);
      int result;
      result = nominal_length;
      for (int i = 0; i < length_from.size(); i++)
        if (length_from[i] <= number) result = length_value[i];
      return result;
    endfunction

    // the subcarrier and the sample index restart with the core
    function void restart();
      n = 0;
    endfunction

    function int level(int number);
      if (fixed_level >= 0) return fixed_level;
      return 260 + 48 * (number % 10);
    endfunction

    function bit coloured(int number);
      return colour_every_line || (number % 3) != 2;
    endfunction

    function int active_begin();
      return pal ? 260 : 250;
    endfunction

    function int active_end();
      return length - (pal ? 28 : 26);
    endfunction

    function real chroma(real cycles, real amplitude, real angle);
      if (!pal) return amplitude * $sin(2.0 * PI * (cycles + angle));
      return amplitude * ($cos(2.0 * PI * angle) * $sin(2.0 * PI * cycles)
                          + ((line % 2) ? -1.0 : 1.0) * $sin(2.0 * PI * angle) * $cos(2.0 * PI * cycles));
    endfunction

    function real sine_phase(real position);
      if (position < real'(sine_switch)) return sine_start + position * sine_cycles[0];
      return sine_start + real'(sine_switch) * sine_cycles[0] + (position - real'(sine_switch)) * sine_cycles[1];
    endfunction

    function real sine_ideal(real position);
      return 512.0 + real'(sine_amplitude) * $sin(2.0 * PI * sine_phase(position));
    endfunction

    // Noise of up to the given number of codes lands on every sample, from the source's own
    // generator, so that the stimulus does not depend on the beat schedule.
    function int value();
      int x;
      x = clean_value();
      if (noise > 0) x = int'(scr_model_pkg::scr_clamp(x + noise_random.range(-noise, noise), 0, 1023));
      // note whether the reset SYNC_LEVEL takes the edge as the line start
      if (pos == 0 && picture != PICTURE_SINE) edge_taken.push_back(x < 128);
      return x;
    endfunction

    // longest run of line starts from the given line on that each moved from the line before
    function int moving_starts(int first_line);
      int run;
      int longest;
      run = 0;
      longest = 0;
      for (int number = (first_line < 1 ? 1 : first_line); number < edge_taken.size(); number++) begin
        run = (edge_taken[number] != edge_taken[number - 1]) ? run + 1 : 0;
        if (run > longest) longest = run;
      end
      return longest;
    endfunction

    function int clean_value();
      real cycles;
      real result;
      int  sync_length;
      int  burst_begin;
      int  burst_length;
      cycles = carrier_phase + real'(n + 1) * carrier;
      if (picture == PICTURE_SINE) return int'(sine_ideal(real'(n)));
      sync_length = sync_at.exists(line) ? sync_at[line] : 127;

      // Sync edges take a few samples. The samples next to the slicing level land on either side
      // of it for nearby SYNC_LEVEL values, while the default of 128 keeps the line start at
      // position 0.
      if (broad_at.exists(line) && pos >= broad_at[line] && pos < broad_at[line] + 729) return 16;
      if (pos == 0) return edge_level;
      if (pos < sync_length) return 16;
      if (pos == sync_length) return 60;
      if (pos == sync_length + 1) return 129;
      if (pos == sync_length + 2) return 190;
      if (pos == length - 3) return 200;
      if (pos == length - 2) return 160;
      if (pos == length - 1) return 131;
      burst_begin = pal ? 146 : 143;
      burst_length = pal ? 62 : 68;
      if (burst_first >= 0) begin
        burst_begin = burst_first;
        burst_length = burst_last - burst_first + 1;
      end
      result = 240.0;
      if (pos >= burst_begin && pos < burst_begin + burst_length) begin
        real swing;
        swing = (line % 2) ? burst_swing : -burst_swing;
        if (invert_from >= 0 && line >= invert_from) swing += 0.5;
        result = 240.0 + real'(burst_amplitude) * $sin(2.0 * PI * (cycles + burst_turn + swing));
        if (line >= monochrome_from && line < monochrome_to) result = 240.0;
      end else if (pos >= active_begin() && pos < active_end()) begin
        case (picture)
          PICTURE_LINES: begin
            result = real'(level(line));
            if (coloured(line)) result += chroma(cycles, real'(chroma_amplitude), hue);
          end
          PICTURE_BARS: begin
            int bar;
            bar = (pos - active_begin()) * 8 / (active_end() - active_begin());
            result = 300.0 + 50.0 * real'(bar) + chroma(cycles, real'(40 + 8 * bar), hue + real'(bar) / 8.0);
          end
          default: begin
            if (pos < 1150) result = (((pos - active_begin()) / 23) % 2) ? 1023.0 : 0.0;
          end
        endcase
      end
      if (result < 0.0) return 0;
      if (result > 1023.0) return 1023;
      return int'(result);
    endfunction

    function int next_sample();
      int x;
      x = value();
      n++;
      pos++;
      if (pos >= length) begin
        line++;
        pos = 0;
        if (line == switch_line) change_standard();
        length = length_of(line);
      end
      return x;
    endfunction

    // keep the subcarrier phase continuous across a change of standard
    local function void change_standard();
      real cycles;
      cycles = carrier_phase + real'(n + 1) * carrier;
      pal = !pal;
      burst_swing = pal ? 0.125 : 0.0;
      nominal_length = pal ? 1728 : 1716;
      carrier = real'(pal ? STEP_PAL : STEP_NTSC) / 4294967296.0;
      carrier_phase = cycles - real'(n + 1) * carrier;
    endfunction
  endclass

  // stimulus, reference model and checks of one lane
  class lane_agent;
    int            lane;
    scr_lane_model model;
    video_source   source[4];
    bench_random   random;

    // TDEST between beats: 0 from a reset, then the channel of the last beat
    bit [1:0]      held_dest;

    // beat on the west port
    bit            drive_valid;
    bit            drive_user;
    bit [39:0]     drive_data;
    config_beat_t  drive_beat;

    // sample stream
    bit            video_on;
    int            samples_left;
    longint        next_sample_cycle;
    longint        schedule_base;
    longint        schedule_index;
    longint        last_sample_cycle;
    bit            restart_pending;

    // configuration packets
    config_packet  packets[$];
    config_packet  current;
    int            current_position;
    longint        last_packet_start;
    int            packet_spacing;
    int            idle_gap;
    longint        next_idle_cycle;

    // exact sequences of samples and configuration beats
    script_item_t  script[$];
    longint        script_next_cycle;
    script_item_t  armed[$];
    int            armed_channel;
    int            armed_line;
    int            armed_position;

    // accepted beats
    longint        coefficient_taken;
    int            samples_since_reset;
    longint        drops;
    int            drops_since_clear;
    bit            forbid_drops;
    bit            measuring;
    longint        measured_samples;
    longint        measured_first;
    longint        measured_last;

    // east stream
    longint        enqueued[$];
    read_ticket_t  tickets[$];
    int            latency[5];
    bit            latency_known[5];
    longint        video_beats;
    longint        responses;
    longint        channel_beats[4];
    longint        flag_beats[8];
    longint        comb_beats[4];
    int            quiet_samples;

    // direct checks, by channel
    int            length[4];
    bit [31:0]     step[4];
    int            comb_thresh[4];
    bit            guard_on[4];
    int            guard_from[4];
    int            guard_index[4];
    int            guard_limit[4];
    bit            gate_pending[4];
    int            gate_samples[4];
    bit            seen[4];
    bit            last_nonstd[4];
    int            last_sample[4];
    longint        guarded_beats;
    bit            line_check[4];
    int            line_number[4];
    int            line_grid[4];
    int            line_chroma[4];
    int            line_beats[4];
    bit            line_locked[4];
    longint        line_checked;
    bit            interp_check;
    real           interp_peak[4];
    real           interp_square[4];
    int            interp_count[4];

    // port observations for the direct checks, apart from the model
    bit [15:0]     read_value[64];
    int            read_count[64];
    longint        model_mismatches;

    // comb beats of channels 0 and 1 against notch beats of channels 2 and 3
    bit            pair_check;
    int            pair_bound;
    bit [31:0]     pair_waiting[2][$];
    int            pair_grid[2];
    longint        pairs_compared[2];
    longint        pairs_coloured[2];
    int            pair_worst[2];

    // NONSTD and NOTCH of console lines
    bit            console_check;
    bit            console_channel[4];
    bit            console_flagged[4];
    longint        console_beats[4];

    // standard and console sources whose line start moves by an input sample
    bit            jitter_check;
    bit            jitter_console[4];
    bit            jitter_flagged[4];
    int            jitter_lines[4];
    int            jitter_locked[4];
    int            jitter_grid[4];
    longint        jitter_beats[4];
    longint        jitter_flat[4];
    longint        jitter_console_beats[4];
    longint        jitter_flagged_beats[4];
    longint        jitter_notched_beats[4];

    // VSW after a change to NTSC
    bit            vsw_check;
    int            vsw_lines[4];
    longint        vsw_beats[4];

    // one channel without burst for a stretch of lines
    int            monochrome_channel;
    int            monochrome_stage;
    longint        colour_before;
    longint        killed_beats;
    longint        killed_colour;
    longint        colour_after;
    longint        colour_others;

    function new(int number, int seed);
      lane = number;
      model = new();
      random = new(longint'(seed) * 7 + number);
      for (int ch = 0; ch < 4; ch++) source[ch] = new(number == 1, PICTURE_BARS);
      drive_valid = 0;
      drive_user = 0;
      drive_data = '0;
      drive_beat = '0;
      video_on = 0;
      samples_left = 0;
      restart_pending = 1;
      current = null;
      current_position = 0;
      last_packet_start = -1000;
      packet_spacing = 128;
      idle_gap = 4;
      next_idle_cycle = 0;
      script_next_cycle = 0;
      armed_channel = 0;
      armed_line = -1;
      armed_position = 0;
      coefficient_taken = -1;
      drops = 0;
      drops_since_clear = 0;
      forbid_drops = 0;
      measuring = 0;
      measured_samples = 0;
      measured_first = 0;
      measured_last = 0;
      video_beats = 0;
      responses = 0;
      for (int i = 0; i < 8; i++) flag_beats[i] = 0;
      for (int i = 0; i < 4; i++) comb_beats[i] = 0;
      guarded_beats = 0;
      line_checked = 0;
      interp_check = 0;
      model_mismatches = 0;
      for (int i = 0; i < 64; i++) begin
        read_value[i] = 0;
        read_count[i] = 0;
      end
      pair_check = 0;
      pair_bound = 0;
      console_check = 0;
      jitter_check = 0;
      vsw_check = 0;
      for (int i = 0; i < 2; i++) begin
        pair_grid[i] = -1;
        pairs_compared[i] = 0;
        pairs_coloured[i] = 0;
        pair_worst[i] = 0;
      end
      for (int ch = 0; ch < 4; ch++) begin
        console_channel[ch] = 0;
        console_flagged[ch] = 0;
        console_beats[ch] = 0;
        jitter_console[ch] = 0;
        jitter_flagged[ch] = 0;
        jitter_lines[ch] = 0;
        jitter_locked[ch] = -1;
        jitter_grid[ch] = -1;
        jitter_beats[ch] = 0;
        jitter_flat[ch] = 0;
        jitter_console_beats[ch] = 0;
        jitter_flagged_beats[ch] = 0;
        jitter_notched_beats[ch] = 0;
        vsw_lines[ch] = 0;
        vsw_beats[ch] = 0;
      end
      monochrome_channel = -1;
      monochrome_stage = 0;
      colour_before = 0;
      killed_beats = 0;
      killed_colour = 0;
      colour_after = 0;
      colour_others = 0;
      for (int i = 0; i < 5; i++) begin
        latency[i] = 0;
        latency_known[i] = 0;
      end
      for (int ch = 0; ch < 4; ch++) begin
        line_check[ch] = 0;
        interp_peak[ch] = 0.0;
        interp_square[ch] = 0.0;
        interp_count[ch] = 0;
      end
      core_reset();
    endfunction

    // core_rst_n fell: beats in flight are lost and every count restarts
    function void core_reset();
      model.reset();
      model.expected.delete();
      enqueued.delete();
      tickets.delete();
      pair_waiting[0].delete();
      pair_waiting[1].delete();
      pair_grid[0] = -1;
      pair_grid[1] = -1;
      current = null;
      script.delete();
      restart_pending = 1;
      samples_since_reset = 0;
      quiet_samples = 0;
      for (int ch = 0; ch < 4; ch++) begin
        source[ch].restart();
        length[ch] = 910;
        step[ch] = STEP_NTSC;
        comb_thresh[ch] = 64;
        guard_on[ch] = 0;
        guard_from[ch] = 0;
        guard_index[ch] = 0;
        guard_limit[ch] = 0;
        gate_pending[ch] = 0;
        gate_samples[ch] = 0;
        seen[ch] = 0;
        last_nonstd[ch] = 0;
        last_sample[ch] = 0;
        channel_beats[ch] = 0;
        line_number[ch] = 0;
        line_grid[ch] = 0;
        line_chroma[ch] = 0;
        line_beats[ch] = 0;
        line_locked[ch] = 1;
      end
    endfunction

    function void send(config_beat_t beat);
      config_packet packet;
      packet = new();
      packet.beats.push_back(beat);
      packets.push_back(packet);
    endfunction

    function void send_packet(config_beat_t beats[$]);
      config_packet packet;
      packet = new();
      packet.beats = beats;
      packets.push_back(packet);
    endfunction

    function void start_video(int samples, longint first_cycle);
      video_on = 1;
      samples_left = samples;
      restart_schedule(first_cycle);
    endfunction

    function void arm(int channel, int line, int position, script_item_t items[$]);
      if (source[channel].line > line || (source[channel].line == line && source[channel].pos > position))
        bench_log::error($sformatf("lane %0d: sequence armed for line %0d position %0d of channel %0d, which has passed",
                                   this.lane, line, position, channel));
      armed_channel = channel;
      armed_line = line;
      armed_position = position;
      armed = items;
    endfunction

    function bit config_done();
      return packets.size() == 0 && current == null && script.size() == 0 && armed.size() == 0;
    endfunction

    function bit idle();
      return config_done() && !video_on;
    endfunction

    // the model takes the edge with the port values that the design saw
    function void accept(longint cycle);
      int unsigned dropped;
      int          queued;
      dropped = model.beats_dropped;
      queued = model.expected.size();
      model.clock(drive_valid, drive_user, drive_data);
      for (int i = queued; i < model.expected.size(); i++) enqueued.push_back(cycle);
      if (!drive_valid) return;
      if (model.beats_dropped != dropped) begin
        drops++;
        drops_since_clear++;
        if (forbid_drops)
          bench_log::error($sformatf("lane %0d dropped a %s beat", lane, drive_user ? "configuration" : "sample"));
        return;
      end
      if (!drive_user) begin
        samples_since_reset++;
        if (measuring) begin
          if (measured_samples == 0) measured_first = cycle;
          measured_samples++;
          measured_last = cycle;
        end
        return;
      end
      if (drive_data[39:38] == 2'b10) begin
        read_ticket_t ticket;
        ticket.address = drive_data[37:32];
        ticket.half = drive_data[0];
        ticket.check = drive_beat.check;
        ticket.value = drive_beat.value;
        tickets.push_back(ticket);
      end
      if (drive_data[39:38] == 2'b00) note_write(drive_beat);
      if (drive_data[39:38] == 2'b01) coefficient_taken = cycle;
    endfunction

    local function void note_write(config_beat_t beat);
      int        ch;
      int        index;
      bit [31:0] data;
      ch = int'(beat.data[37:36]);
      index = int'(beat.data[35:32]);
      data = beat.data[31:0];
      case (index)
        INDEX_LINE_LEN: begin
          length[ch] = int'(written_value(INDEX_LINE_LEN, data));
          channel_beats[ch] = 0;
        end
        INDEX_THRESH:   comb_thresh[ch] = int'(data[10:0]);
        INDEX_STEP:     if (written_value(INDEX_STEP, data) > step[ch]) step[ch] = written_value(INDEX_STEP, data);
        default: ;
      endcase
      case (int'(beat.tag))
        TAG_STANDARD: begin
          guard_on[ch] = 1;
          guard_from[ch] = samples_since_reset;
          guard_index[ch] = 0;
          guard_limit[ch] = 2 * length[ch] + 2;
        end
        TAG_LENGTH: begin
          guard_on[ch] = 1;
          guard_from[ch] = samples_since_reset;
          guard_index[ch] = length[ch] + 4;
          guard_limit[ch] = 2 * length[ch] + 2;
          gate_pending[ch] = 1;
          gate_samples[ch] = int'($floor(real'(length[ch] + 4) * 1073741824.0 / real'(step[ch]) * 0.995)) - 4;
        end
        default: ;
      endcase
    endfunction

    function void check_output(longint cycle, bit judging, bit active, bit valid, bit [31:0] data, bit [1:0] dest,
                               bit unknown);
      scr_beat_t beat;
      longint    sent;
      int        category;
      longint    age;
      if (!judging) return;
      if (unknown) begin
        bench_log::error($sformatf("lane %0d: unknown value on the east port", lane));
        return;
      end
      if (!active) begin
        if (valid) bench_log::error($sformatf("lane %0d: beat while the lane is held in reset: %s", lane, describe(dest, data)));
        if (dest != 2'd0) bench_log::error($sformatf("lane %0d: TDEST is %0d in reset, not 0", lane, dest));
        held_dest = 2'd0;
        return;
      end

      // TDEST holds between beats
      if (!valid && dest != held_dest)
        bench_log::error($sformatf("lane %0d: TDEST changed to %0d between beats, after a beat of channel %0d", lane, dest, held_dest));
      if (valid) held_dest = dest;

      // an expected beat that is overdue
      if (!valid && enqueued.size() > 0) begin
        category = category_of(model.expected[0]);
        age = cycle - enqueued[0];
        if (age > (latency_known[category] ? latency[category] : 2000)) begin
          bench_log::error($sformatf("lane %0d: expected beat missing %0d cycles after its group: %s", lane, age,
                                     describe(model.expected[0].tdest, model.expected[0].tdata)));
          if (!model.expected[0].is_video && tickets.size() > 0) void'(tickets.pop_front());
          void'(model.expected.pop_front());
          void'(enqueued.pop_front());
        end
      end
      if (!valid) return;
      observe(dest, data);

      if (model.expected.size() == 0) begin
        bench_log::error($sformatf("lane %0d: beat that the model does not expect: %s", lane, describe(dest, data)));
        return;
      end
      beat = model.expected.pop_front();
      sent = enqueued.pop_front();
      if (beat.tdest != dest || beat.tdata != data) begin
        model_mismatches++;
        bench_log::error($sformatf("lane %0d: beat differs from the model\n    expected %s\n    got      %s\n    channel sample %0d, position %.3f",
                                   lane, describe(beat.tdest, beat.tdata), describe(dest, data), beat.channel_sample,
                                   beat.position));
        if (!beat.is_video && tickets.size() > 0) void'(tickets.pop_front());
        return;
      end

      // fixed latency from the group
      category = category_of(beat);
      age = cycle - sent;
      if (!latency_known[category]) begin
        latency_known[category] = 1;
        latency[category] = int'(age);
        bench_log::note($sformatf("lane %0d: %s leave %0d cycles after their group starts", lane,
                                  category == 4 ? "read responses" : $sformatf("channel %0d video beats", category), age));
      end else if (age != latency[category]) begin
        bench_log::error($sformatf("lane %0d: beat left %0d cycles after its group, not %0d: %s", lane, age,
                                   latency[category], describe(dest, data)));
      end

      if (beat.is_video) check_video(beat, data);
      else check_response(dest, data);
    endfunction

    // direct checks on the beats as they leave, whatever the model expects
    local function void observe(bit [1:0] dest, bit [31:0] data);
      int ch;
      ch = int'(dest);
      if (data[31]) begin
        if (!data[30]) read_value[data[29:24]] = data[15:0];
        read_count[data[29:24]]++;
        return;
      end
      if (pair_check) compare_pair(ch, data);
      if (console_check) watch_console(ch, data);
      if (jitter_check) watch_jitter(ch, data);
      if (vsw_check) watch_vsw(ch, data);
    endfunction

    // The comb channels and the notch channels see the same samples with the same settings, so
    // their beats pair up in order. Both forms give the chroma of the same grid sample. Only
    // the flat part of the line is compared, away from its edges and the swinging burst.
    local function void compare_pair(int ch, bit [31:0] data);
      bit [31:0] combed;
      int        difference;
      int        grid;
      if (ch < 2) begin
        pair_waiting[ch].push_back(data);
        return;
      end
      if (pair_waiting[ch - 2].size() == 0) begin
        bench_log::check_error("PAL comb chroma", $sformatf("lane %0d channel %0d: beat without a beat of channel %0d before it: %s",
                                                           lane, ch, ch - 2, describe(2'(ch), data)));
        return;
      end
      combed = pair_waiting[ch - 2].pop_front();
      if (combed[22]) pair_grid[ch - 2] = 0;
      else if (pair_grid[ch - 2] >= 0) pair_grid[ch - 2]++;
      grid = pair_grid[ch - 2];
      if (!data[26])
        bench_log::check_error("PAL comb chroma", $sformatf("lane %0d channel %0d: comb used with COMB_EN 0: %s", lane, ch,
                                                           describe(2'(ch), data)));
      if (combed[26] || grid < 210 || grid > 1090) return;
      difference = int'($signed(combed[21:11])) - int'($signed(data[21:11]));
      if (difference < 0) difference = -difference;
      pairs_compared[ch - 2]++;
      if (combed[24]) pairs_coloured[ch - 2]++;
      if (difference > pair_worst[ch - 2]) pair_worst[ch - 2] = difference;
      if (difference > pair_bound || combed[29:27] != data[29:27] || combed[22] != data[22])
        bench_log::check_error("PAL comb chroma", $sformatf("lane %0d: comb and notch differ by more than %0d in C, or in QUAD, VSW or LINE\n    comb  %s\n    notch %s",
                                                           lane, pair_bound, describe(2'(ch - 2), combed), describe(2'(ch), data)));
    endfunction

    // once its NONSTD has read 1, every beat of a console channel comes from the notch
    local function void watch_console(int ch, bit [31:0] data);
      if (!console_channel[ch]) begin
        if (data[25])
          bench_log::check_error("console flag", $sformatf("lane %0d channel %0d: NONSTD on a channel of standard lines: %s", lane,
                                                         ch, describe(2'(ch), data)));
        return;
      end
      if (!console_flagged[ch]) return;
      console_beats[ch]++;
      if (!data[25] || !data[26])
        bench_log::check_error("console flag", $sformatf("lane %0d channel %0d: beat after NONSTD was set without NONSTD and NOTCH: %s",
                                                       lane, ch, describe(2'(ch), data)));
    endfunction

    // A standard source never shows NONSTD, and from its second line flagged with LOCK, F has
    // counted two lines under lock, so the flat part of the line comes from the comb. A console
    // channel whose NONSTD has read 1 takes the notch from then on.
    local function void watch_jitter(int ch, bit [31:0] data);
      int first;
      int last;
      if (jitter_console[ch]) begin
        if (!jitter_flagged[ch]) return;
        jitter_console_beats[ch]++;
        if (!data[25] || !data[26])
          bench_log::check_error("SCH jitter console", $sformatf("lane %0d channel %0d: console beat after NONSTD read 1 without NONSTD and NOTCH: %s",
                                                                lane, ch, describe(2'(ch), data)));
        return;
      end

      jitter_beats[ch]++;
      if (data[25]) begin
        jitter_flagged_beats[ch]++;
        bench_log::check_error("SCH jitter NONSTD", $sformatf("lane %0d channel %0d: NONSTD on a beat of a standard source: %s", lane,
                                                             ch, describe(2'(ch), data)));
      end

      // count the grid samples from each LINE beat
      if (data[22]) begin
        jitter_grid[ch] = 0;
        jitter_lines[ch] = data[24] ? jitter_lines[ch] + 1 : 0;
      end else if (jitter_grid[ch] >= 0) begin
        jitter_grid[ch]++;
      end
      first = source[ch].pal ? 210 : 170;
      last = source[ch].pal ? 1090 : 870;
      if (jitter_lines[ch] < 2 || jitter_grid[ch] < first || jitter_grid[ch] > last) return;
      jitter_flat[ch]++;
      if (data[26]) begin
        jitter_notched_beats[ch]++;
        bench_log::check_error("SCH jitter comb", $sformatf("lane %0d channel %0d: notch in the flat part of a standard line, %0d grid samples after LINE, two lines after lock: %s",
                                                           lane, ch, jitter_grid[ch], describe(2'(ch), data)));
      end
    endfunction

    // The first LINE beat after the write starts the line that was in progress. Every later
    // line started with STANDARD 0 and must carry VSW 0.
    local function void watch_vsw(int ch, bit [31:0] data);
      if (data[22]) vsw_lines[ch]++;
      if (vsw_lines[ch] < 2) return;
      vsw_beats[ch]++;
      if (data[29])
        bench_log::check_error("VSW in NTSC", $sformatf("lane %0d channel %0d: VSW 1 on a line that started in NTSC: %s", lane, ch,
                                                      describe(2'(ch), data)));
    endfunction

    local function int category_of(scr_beat_t beat);
      return beat.is_video ? int'(beat.tdest) : 4;
    endfunction

    local function void check_response(bit [1:0] dest, bit [31:0] data);
      read_ticket_t ticket;
      responses++;
      if (dest != data[29:28])
        bench_log::error($sformatf("lane %0d: response tdest %0d is not the channel of address %0d", lane, dest, data[29:24]));
      if (data[23:16] != 8'd0)
        bench_log::error($sformatf("lane %0d: response bits 23:16 are %02h", lane, data[23:16]));
      if (tickets.size() == 0) begin
        bench_log::error($sformatf("lane %0d: response without a read: %s", lane, describe(dest, data)));
        return;
      end
      ticket = tickets.pop_front();
      if (data[29:24] != ticket.address || data[30] != ticket.half)
        bench_log::error($sformatf("lane %0d: response for address %0d half %0d, the read was of address %0d half %0d",
                                   lane, data[29:24], data[30], ticket.address, ticket.half));
      else if (ticket.check && data[15:0] != ticket.value)
        bench_log::error($sformatf("lane %0d: channel %0d register %0d half %0d reads %04h, expected %04h", lane,
                                   ticket.address[5:4], ticket.address[3:0], ticket.half, data[15:0], ticket.value));
    endfunction

    local function void check_video(scr_beat_t beat, bit [31:0] data);
      int ch;
      int y;
      int c;
      bit nonstd;
      bit notch;
      ch = int'(beat.tdest);
      y = int'(data[10:0]);
      c = int'($signed(data[21:11]));
      nonstd = data[25];
      notch = data[26];
      video_beats++;
      channel_beats[ch]++;
      for (int i = 0; i < 8; i++) if (data[22 + i]) flag_beats[i]++;
      if (!notch) comb_beats[ch]++;

      if (quiet_samples > 0 && samples_since_reset < quiet_samples)
        bench_log::error($sformatf("lane %0d: video beat in the first line after reset, %0d samples after it: %s", lane,
                                   samples_since_reset, describe(beat.tdest, data)));

      // a change of NONSTD clears the comb count at this grid sample
      if (seen[ch] && nonstd != last_nonstd[ch] && beat.channel_sample - last_sample[ch] <= 4) begin
        guard_on[ch] = 1;
        guard_from[ch] = beat.channel_sample;
        guard_index[ch] = -1;
        guard_limit[ch] = 2 * length[ch] + 2;
      end
      seen[ch] = 1;
      last_nonstd[ch] = nonstd;
      last_sample[ch] = beat.channel_sample;

      // the comb waits for 2 L + 3 written grid samples after the event
      if (guard_on[ch] && beat.channel_sample >= guard_from[ch]) begin
        guard_index[ch]++;
        if (gate_pending[ch]) begin
          gate_pending[ch] = 0;
          if (beat.channel_sample - guard_from[ch] < gate_samples[ch])
            bench_log::error($sformatf("lane %0d channel %0d: video %0d samples after a LINE_LEN write, before L + 5 grid samples (%0d)",
                                       lane, ch, beat.channel_sample - guard_from[ch], gate_samples[ch]));
        end
        if (guard_index[ch] > guard_limit[ch]) begin
          guard_on[ch] = 0;
        end else begin
          guarded_beats++;
          if (!notch)
            bench_log::error($sformatf("lane %0d channel %0d: comb used %0d grid samples after its count was cleared: %s",
                                       lane, ch, guard_index[ch], describe(beat.tdest, data)));
        end
      end

      if (line_check[ch]) check_line(ch, y, c, data[22], notch, data);
      if (interp_check && data[24]) measure_interpolation(ch, beat.position, y, c);
      if (monochrome_channel >= 0) track_monochrome(ch, c, data[24], beat.formed_chroma, data);
    endfunction

    // The monochrome channel goes from colour under lock, to beats that lost lock and
    // colour, and back. The other channels keep lock and colour all the while.
    local function void track_monochrome(int ch, int c, bit lock, bit [10:0] formed_chroma, bit [31:0] data);
      if (ch != monochrome_channel) begin
        if (monochrome_stage == 0) return;
        if (!lock)
          bench_log::error($sformatf("lane %0d channel %0d lost lock while channel %0d had no burst: %s", lane, ch,
                                     monochrome_channel, describe(2'(ch), data)));
        else if (monochrome_stage == 1 && c != 0) colour_others++;
        return;
      end

      // move to the next stage on a change of LOCK
      if (monochrome_stage == 0 && !lock && colour_before > 0) begin
        monochrome_stage = 1;
        bench_log::note($sformatf("monochrome: lane %0d channel %0d lost lock after %0d beats with colour", lane, ch,
                                  colour_before));
      end else if (monochrome_stage == 1 && lock) begin
        monochrome_stage = 2;
        bench_log::note($sformatf("monochrome: lane %0d channel %0d locked again after %0d killed beats (%0d of them with a formed C), other channels %0d beats with colour meanwhile",
                                  lane, ch, killed_beats, killed_colour, colour_others));
      end else if (monochrome_stage == 2 && !lock) begin
        bench_log::error($sformatf("lane %0d channel %0d lost lock again: %s", lane, ch, describe(2'(ch), data)));
      end

      // count the beats of each stage
      if (lock && c != 0) begin
        if (monochrome_stage == 0) colour_before++;
        if (monochrome_stage == 2) colour_after++;
      end
      if (monochrome_stage == 1 && !lock && c == 0) begin
        killed_beats++;
        if (formed_chroma != 0) killed_colour++;
      end
    endfunction

    // Y and C of a flat line must come from the line that the LINE flags count. A line
    // without lock has no colour to lose, as the colour killer clears its C.
    local function void check_line(int ch, int y, int c, bit line_flag, bit notch, bit [31:0] data);
      video_source picture;
      int          first;
      int          last;
      int          number;
      int          y_error;
      int          amplitude;
      int          thresh;
      int          chroma_limit;
      picture = source[ch];
      if (line_flag) begin
        number = line_number[ch];
        if (number >= 1 && line_beats[ch] > 100 && picture.coloured(number) && line_locked[ch]
            && line_chroma[ch] < picture.chroma_amplitude / 2)
          bench_log::error($sformatf("lane %0d channel %0d: line %0d lost its colour (peak C %0d)", lane, ch, number,
                                     line_chroma[ch]));
        line_number[ch]++;
        line_grid[ch] = 0;
        line_chroma[ch] = 0;
        line_beats[ch] = 0;
        line_locked[ch] = 1;
      end else begin
        line_grid[ch]++;
      end
      number = line_number[ch];
      first = picture.pal ? 210 : 170;
      last = picture.pal ? 1090 : 870;
      if (number < 1 || line_grid[ch] < first || line_grid[ch] > last) return;

      line_checked++;
      line_beats[ch]++;
      if (!data[24]) line_locked[ch] = 0;
      if ((c < 0 ? -c : c) > line_chroma[ch]) line_chroma[ch] = c < 0 ? -c : c;
      y_error = y - 2 * picture.level(number);
      if (y_error < 0) y_error = -y_error;
      amplitude = picture.chroma_amplitude;
      thresh = comb_thresh[ch];
      if (notch) begin
        chroma_limit = picture.coloured(number) ? amplitude + 8 : 4;
        if (y_error > 12 || (c < 0 ? -c : c) > chroma_limit)
          bench_log::error($sformatf("lane %0d channel %0d: notch output is not line %0d (luma %0d, colour %0d): %s", lane,
                                     ch, number, picture.level(number), picture.coloured(number), describe(2'(ch), data)));
      end else begin
        chroma_limit = picture.coloured(number) ? amplitude + thresh / 2 + 8 : thresh / 2 + 4;
        if (y_error > thresh + 12 || (!picture.pal && (c < 0 ? -c : c) > chroma_limit))
          bench_log::error($sformatf("lane %0d channel %0d: comb output is not centred on line %0d (luma %0d, colour %0d): %s",
                                     lane, ch, number, picture.level(number), picture.coloured(number),
                                     describe(2'(ch), data)));
      end
    endfunction

    // Y / 2 + C gives back b2 within rounding when the notch is used on a locked line
    local function void measure_interpolation(int ch, real position, int y, int c);
      real error;
      if (position < 12.0) return;
      if (position > real'(source[ch].sine_switch) - 8.0 && position < real'(source[ch].sine_switch) + 8.0) return;
      error = real'(y) / 2.0 + real'(c) - source[ch].sine_ideal(position);
      if (error < 0.0) error = -error;
      if (error > interp_peak[ch]) interp_peak[ch] = error;
      interp_square[ch] += error * error;
      interp_count[ch]++;
    endfunction

    // the beat for the next edge
    function west_beat_t choose(longint next_cycle, bit next_active);
      west_beat_t beat;
      choose_beat(next_cycle, next_active);
      beat.valid = drive_valid;
      beat.user = drive_user;
      beat.data = drive_data;
      return beat;
    endfunction

    local function void choose_beat(longint next_cycle, bit next_active);
      bit [31:0] filler;
      filler = random.next();
      drive_valid = 0;
      drive_user = filler[0];
      drive_data = random.word40();
      drive_beat = '0;
      if (!next_active) begin
        // the lane must ignore tvalid while reset is acting
        drive_valid = filler[1];
        restart_pending = 1;
        return;
      end
      if (restart_pending) begin
        restart_pending = 0;
        restart_schedule(next_cycle);
        script_next_cycle = next_cycle;
        next_idle_cycle = next_cycle;
      end

      if (script.size() > 0) begin
        if (next_cycle >= script_next_cycle) present_item(next_cycle);
        return;
      end

      if (current != null) begin
        present_config(current.beats[current_position]);
        current_position++;
        if (current_position >= current.beats.size()) current = null;
        return;
      end

      if (video_on && next_cycle >= next_sample_cycle) begin
        if (armed.size() > 0 && source[armed_channel].line == armed_line && source[armed_channel].pos == armed_position) begin
          script = armed;
          armed.delete();
          present_item(next_cycle);
          return;
        end
        present_sample();
        last_sample_cycle = next_cycle;
        if (samples_left > 0) begin
          samples_left--;
          if (samples_left == 0) video_on = 0;
        end
        schedule_next();
        return;
      end

      if (packets.size() == 0) return;
      if (video_on) begin
        // a whole packet in consecutive cycles, between two samples
        if (next_cycle - last_packet_start < packet_spacing) return;
        if (next_cycle + packets[0].beats.size() - 1 >= next_sample_cycle) return;
        current = packets.pop_front();
        last_packet_start = next_cycle;
        present_config(current.beats[0]);
        current_position = 1;
        if (current_position >= current.beats.size()) current = null;
      end else if (next_cycle >= next_idle_cycle) begin
        present_config(packets[0].beats.pop_front());
        if (packets[0].beats.size() == 0) void'(packets.pop_front());
        next_idle_cycle = next_cycle + idle_gap;
      end
    endfunction

    local function void present_item(longint next_cycle);
      script_item_t item;
      item = script.pop_front();
      if (item.sample) present_sample();
      else present_config(item.beat);
      script_next_cycle = next_cycle + longint'(item.gap);
      if (script.size() == 0) restart_schedule(script_next_cycle);
    endfunction

    local function void present_sample();
      bit [39:0] data;
      for (int ch = 0; ch < 4; ch++) data[10 * ch +: 10] = 10'(source[ch].next_sample());
      drive_valid = 1;
      drive_user = 0;
      drive_data = data;
    endfunction

    local function void present_config(config_beat_t beat);
      drive_valid = 1;
      drive_user = 1;
      drive_data = beat.data;
      drive_beat = beat;
    endfunction

    local function void restart_schedule(longint first_cycle);
      schedule_base = first_cycle;
      schedule_index = 0;
      next_sample_cycle = first_cycle;
      last_sample_cycle = first_cycle - 5;
    endfunction

    // 27 MS/s on the core_clk grid, with a cycle of jitter and gaps of 3 to 6 cycles
    local function void schedule_next();
      longint ideal;
      longint candidate;
      schedule_index++;
      ideal = schedule_base + (schedule_index * 125) / 27;
      candidate = ideal;
      if (samples_left != 1) candidate = ideal + random.range(-1, 1);
      if (candidate - last_sample_cycle < 3 || candidate - last_sample_cycle > 6) candidate = ideal;
      if (candidate - last_sample_cycle < 3) candidate = last_sample_cycle + 3;
      next_sample_cycle = candidate;
    endfunction

    function real rate_msps(real period_ns);
      if (measured_samples < 2 || measured_last == measured_first) return 0.0;
      return real'(measured_samples - 1) * 1000.0 / (real'(measured_last - measured_first) * period_ns);
    endfunction
  endclass

endpackage

module scr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import scr_tb_pkg::*;

  logic        core_clk;
  logic        core_rst_n;
  logic        fs_clk;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [39:0] s0_axis_tdata;
  logic        s0_axis_tvalid;
  logic        s0_axis_tuser;
  logic [39:0] s1_axis_tdata;
  logic        s1_axis_tvalid;
  logic        s1_axis_tuser;
  logic [31:0] m0_axis_tdata;
  logic        m0_axis_tvalid;
  logic [1:0]  m0_axis_tdest;
  logic [31:0] m1_axis_tdata;
  logic        m1_axis_tvalid;
  logic [1:0]  m1_axis_tdest;
  logic [99:0] fsb_n2s_in;
  logic [99:0] fsb_n2s_out;
  logic [99:0] fsb_s2n_in;
  logic [99:0] fsb_s2n_out;

  scr_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fs_clk         (fs_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s0_axis_tdata  (s0_axis_tdata),
    .s0_axis_tvalid (s0_axis_tvalid),
    .s0_axis_tuser  (s0_axis_tuser),
    .s1_axis_tdata  (s1_axis_tdata),
    .s1_axis_tvalid (s1_axis_tvalid),
    .s1_axis_tuser  (s1_axis_tuser),
    .m0_axis_tdata  (m0_axis_tdata),
    .m0_axis_tvalid (m0_axis_tvalid),
    .m0_axis_tdest  (m0_axis_tdest),
    .m1_axis_tdata  (m1_axis_tdata),
    .m1_axis_tvalid (m1_axis_tvalid),
    .m1_axis_tdest  (m1_axis_tdest),
    .fsb_n2s_in     (fsb_n2s_in),
    .fsb_n2s_out    (fsb_n2s_out),
    .fsb_s2n_in     (fsb_s2n_in),
    .fsb_s2n_out    (fsb_s2n_out)
  );

  string          test_name;
  int             seed;
  real            core_period;
  real            fs_period;
  longint         watchdog_cycles;
  int             pullin_lines;
  bit             started;
  longint         cycle;
  int             edges_after_release;
  bit             edge_active;
  bit             reset_seen;
  bit             bypass;
  lane_agent      agent[2];
  bench_random    random;
  bench_random    bus_random;
  coefficient_set hann;
  coefficient_set lanczos;
  bit [31:0]      shadow[2][4][16];
  longint         fs_edges;
  longint         bus_words;
  logic [99:0]    n2s_sent[2];
  logic [99:0]    s2n_sent[2];
  west_beat_t     lane0_beat;
  west_beat_t     lane1_beat;
  longint         unlocked_beats[2];

  // set up and run the test named by +test
  initial begin
    bench_log::errors = 0;
    bench_log::error_limit = 10;
    bench_log::shown_limit = 0;
    bench_log::hidden = 0;
    bench_log::cycle = 0;
    started = 0;
    cycle = 0;
    edges_after_release = 0;
    edge_active = 0;
    reset_seen = 0;
    bypass = 0;
    fs_edges = 0;
    bus_words = 0;
    unlocked_beats[0] = 0;
    unlocked_beats[1] = 0;
    core_clk = 0;
    fs_clk = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    s0_axis_tdata = '0;
    s0_axis_tvalid = 0;
    s0_axis_tuser = 0;
    s1_axis_tdata = '0;
    s1_axis_tvalid = 0;
    s1_axis_tuser = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.0;
    fs_period = 7.518;
    // core_rst_n starts high so that its assertion is a falling edge in every simulator
    core_rst_n = 1;

    random = new(longint'(seed) + 17);
    bus_random = new(longint'(seed) + 1000);
    agent[0] = new(0, seed);
    agent[1] = new(1, seed);
    hann = new();
    hann.windowed_sinc(0);
    lanczos = new();
    lanczos.windowed_sinc(1);
    for (int lane = 0; lane < 2; lane++)
      for (int ch = 0; ch < 4; ch++)
        for (int index = 0; index < 16; index++) shadow[lane][ch][index] = reset_value(index);

    n2s_sent[0] = bus_random.word100();
    s2n_sent[0] = bus_random.word100();
    n2s_sent[1] = '0;
    s2n_sent[1] = '0;
    fsb_n2s_in = n2s_sent[0];
    fsb_s2n_in = s2n_sent[0];

    case (test_name)
      "workload":  watchdog_cycles = 120000;
      "config":    watchdog_cycles = 80000;
      "reset":     watchdog_cycles = 90000;
      "events":    watchdog_cycles = 140000;
      "interp":    watchdog_cycles = 40000;
      "monochrome": watchdog_cycles = 240000;
      "overflow":  watchdog_cycles = 150000;
      "registers": watchdog_cycles = 60000;
      "stores":    watchdog_cycles = 300000;
      "pullin":    watchdog_cycles = 160000;
      "palcomb":   watchdog_cycles = 300000;
      "coefreset": watchdog_cycles = 60000;
      default:     watchdog_cycles = 1000;
    endcase
    // a pull-in run told to wait longer needs about 8000 cycles a line
    if (test_name == "pullin" && $value$plusargs("pullin_lines=%d", pullin_lines))
      watchdog_cycles = 8000 * longint'(pullin_lines + 8);
    $display("scr_tb: test %s, seed %0d, core_clk %.3f ns, fs_clk %.3f ns", test_name, seed, core_period, fs_period);
    started = 1;

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(1.3);
        forever #(fs_period / 2.0) fs_clk = ~fs_clk;
      end
    join_none

    case (test_name)
      "workload":  run_workload();
      "config":    run_config();
      "reset":     run_reset();
      "events":    run_events();
      "interp":    run_interp();
      "monochrome": run_monochrome();
      "overflow":  run_overflow();
      "registers": run_registers();
      "stores":    run_stores();
      "pullin":    run_pullin();
      "palcomb":   run_palcomb();
      "coefreset": run_coefreset();
      default:     bench_log::error($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    wait (started);
    #(real'(watchdog_cycles) * core_period);
    $display("ERROR watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles);
    $display("BENCH FAIL");
    $finish;
  end

  // core_clk edges since the release of core_rst_n
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (!core_rst_n) edges_after_release = 0;
    else if (edges_after_release < 1000) edges_after_release = edges_after_release + 1;
    edge_active = reset_seen && core_rst_n && edges_after_release >= (bypass ? 1 : 3);
  end

  // Serve both lanes half a cycle after each edge: the model takes the edge's inputs, the east
  // ports are checked, and the beats for the next edge are driven.
  always @(negedge core_clk) begin
    if (started) begin
      bench_log::cycle = cycle;
      lane0_beat = serve(0, m0_axis_tvalid, m0_axis_tdata, m0_axis_tdest);
      lane1_beat = serve(1, m1_axis_tvalid, m1_axis_tdata, m1_axis_tdest);
      s0_axis_tvalid = lane0_beat.valid;
      s0_axis_tuser = lane0_beat.user;
      s0_axis_tdata = lane0_beat.data;
      s1_axis_tvalid = lane1_beat.valid;
      s1_axis_tuser = lane1_beat.user;
      s1_axis_tdata = lane1_beat.data;
      if (cycle > 0 && cycle % 20000 == 0) progress();
    end
  end

  // The beat for the next edge is passed back as the result: Verilator was seen to drive the
  // port from the class member as it stood before the call.
  function automatic west_beat_t serve(int lane, logic valid, logic [31:0] data, logic [1:0] dest);
    bit active;
    bit next_active;
    bit unknown;
    active = edge_active && core_rst_n;
    next_active = reset_seen && core_rst_n && edges_after_release >= (bypass ? 0 : 2);
    unknown = $isunknown(valid) || (valid === 1'b1 && ($isunknown(data) || $isunknown(dest)));
    if (active) agent[lane].accept(cycle);
    agent[lane].check_output(cycle, reset_seen, active, valid === 1'b1, data, dest, unknown);
    return agent[lane].choose(cycle + 1, next_active);
  endfunction

  // Check the colour killer on the port itself, apart from the model: a video beat without
  // lock carries C = 0.
  always @(negedge core_clk) begin
    if (started) begin
      check_killer(0, m0_axis_tvalid, m0_axis_tdata, m0_axis_tdest);
      check_killer(1, m1_axis_tvalid, m1_axis_tdata, m1_axis_tdest);
    end
  end

  function automatic void check_killer(int lane, logic valid, logic [31:0] data, logic [1:0] dest);
    if (valid !== 1'b1 || data[31] !== 1'b0 || data[24] !== 1'b0) return;
    unlocked_beats[lane]++;
    assert (data[21:11] === 11'd0)
    else begin
      bench_log::error($sformatf("lane %0d: video beat without lock carries C: %s", lane, describe(dest, data)));
      $error("lane %0d: C = %0d on a video beat with LOCK = 0", lane, $signed(data[21:11]));
    end
  endfunction

  // frame-store bus: random words, each checked two fs_clk edges later
  always @(posedge fs_clk) fs_edges = fs_edges + 1;

  always @(negedge fs_clk) begin
    if (started) begin
      if (fs_edges >= 2) begin
        if (fsb_n2s_out !== n2s_sent[1])
          bench_log::error($sformatf("fsb_n2s_out is %025h, expected %025h", fsb_n2s_out, n2s_sent[1]));
        if (fsb_s2n_out !== s2n_sent[1])
          bench_log::error($sformatf("fsb_s2n_out is %025h, expected %025h", fsb_s2n_out, s2n_sent[1]));
        bus_words = bus_words + 2;
      end
      n2s_sent[1] = n2s_sent[0];
      s2n_sent[1] = s2n_sent[0];
      n2s_sent[0] = bus_random.word100();
      s2n_sent[0] = bus_random.word100();
      fsb_n2s_in = n2s_sent[0];
      fsb_s2n_in = s2n_sent[0];
    end
  end

  function automatic void progress();
    $display("[%0d] lane 0: %0d samples, %0d video, %0d responses; lane 1: %0d samples, %0d video, %0d responses; bus %0d words",
             cycle, agent[0].samples_since_reset, agent[0].video_beats, agent[0].responses,
             agent[1].samples_since_reset, agent[1].video_beats, agent[1].responses, bus_words);
  endfunction

  // test sequencing, a fraction of a cycle after each rising edge
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
    #(core_period / 8.0);
  endtask

  task automatic wait_config(int lane);
    while (!agent[lane].config_done()) wait_cycles(1);
  endtask

  task automatic wait_idle();
    while (!agent[0].idle() || !agent[1].idle()) wait_cycles(1);
  endtask

  task automatic wait_video();
    while (agent[0].video_on || agent[1].video_on) wait_cycles(16);
  endtask

  task automatic wait_position(int lane, int channel, int line, int position);
    while (agent[lane].source[channel].line < line
           || (agent[lane].source[channel].line == line && agent[lane].source[channel].pos < position))
      wait_cycles(1);
  endtask

  task automatic wait_samples(int lane, int count);
    while (agent[lane].samples_since_reset < count) wait_cycles(4);
  endtask

  // stop the stimulus and let both east streams empty
  task automatic drain();
    int count;
    agent[0].video_on = 0;
    agent[1].video_on = 0;
    wait_idle();
    count = 0;
    while ((agent[0].model.expected.size() > 0 || agent[1].model.expected.size() > 0) && count < 4000) begin
      wait_cycles(1);
      count++;
    end
    wait_cycles(48);
  endtask

  // Assert core_rst_n at a fraction of a cycle after an edge, hold it for the given number of
  // rising edges, and release it at a fraction of a cycle after the last of them.
  task automatic apply_reset(int edges, real assert_at, real release_at);
    // Let the synchronizer go high before the first reset, so that its output falls too. From a
    // start of zeros it would otherwise stay low with no edge for the lanes' gated registers.
    if (!reset_seen) repeat (4) @(posedge core_clk);
    @(posedge core_clk);
    #(assert_at * core_period);
    core_rst_n = 0;
    edge_active = 0;
    reset_seen = 1;
    agent[0].core_reset();
    agent[1].core_reset();
    for (int lane = 0; lane < 2; lane++)
      for (int ch = 0; ch < 4; ch++)
        for (int index = 0; index < 16; index++) shadow[lane][ch][index] = reset_value(index);

    bench_log::note($sformatf("core_rst_n low for %0d edges", edges));
    repeat (edges) @(posedge core_clk);
    #(release_at * core_period);
    core_rst_n = 1;
    @(posedge core_clk);
    #(core_period / 8.0);
  endtask

  // configuration
  function automatic void load_table(int lane, coefficient_set set);
    for (int p = 0; p < 64; p++)
      for (int t = 0; t < 8; t++) agent[lane].send(coefficient_beat(p, t, set.value[p][t]));
  endfunction

  function automatic config_beat_t write_reg(int lane, int channel, int index, bit [31:0] data, int tag = TAG_NONE);
    if (writable(index)) shadow[lane][channel][index] = written_value(index, data);
    if (index == INDEX_STEP) shadow[lane][channel][INDEX_INTEG] = 0;
    return write_beat(channel, index, data, tag);
  endfunction

  function automatic void set_register(int lane, int channel, int index, bit [31:0] data, int tag = TAG_NONE);
    agent[lane].send(write_reg(lane, channel, index, data, tag));
  endfunction

  // a read of both halves, checked against the bench's own copy where it holds
  function automatic void check_register(int lane, int channel, int index);
    agent[lane].send(read_beat(channel, index, 0, 1, shadow[lane][channel][index]));
    agent[lane].send(read_beat(channel, index, 1, 1, shadow[lane][channel][index]));
  endfunction

  function automatic void read_register(int lane, int channel, int index);
    agent[lane].send(read_beat(channel, index, 0));
    agent[lane].send(read_beat(channel, index, 1));
  endfunction

  function automatic void read_all(int lane);
    for (int ch = 0; ch < 4; ch++)
      for (int index = 0; index < 16; index++) read_register(lane, ch, index);
  endfunction

  function automatic void configure_pal(int lane, int channel);
    set_register(lane, channel, INDEX_CTRL, 32'h7);
    set_register(lane, channel, INDEX_LINE_LEN, 32'd1135);
    set_register(lane, channel, INDEX_STEP, STEP_PAL);
  endfunction

  function automatic void status_packet(int lane);
    int ch;
    config_beat_t beats[$];
    ch = random.range(0, 3);
    beats.push_back(read_beat(ch, INDEX_STATUS, 0));
    beats.push_back(read_beat(ch, INDEX_SCH, 0));
    beats.push_back(read_beat(ch, INDEX_MEASURE, 0));
    beats.push_back(read_beat(ch, random.chance(50) ? INDEX_INTEG : INDEX_STEP_CUR, random.range(0, 1)));
    agent[lane].send_packet(beats);
  endfunction

  function automatic video_source new_source(bit pal, picture_t picture, int channel);
    video_source source;
    source = new(pal, picture);
    source.hue = 0.1 + 0.2 * channel;
    source.carrier_phase = 0.01 + 0.015 * channel;
    return source;
  endfunction

  // end of every test: drain, check that nothing is left over, report
  task automatic finish_run();
    drain();
    for (int lane = 0; lane < 2; lane++) begin
      if (agent[lane].model.expected.size() > 0)
        bench_log::error($sformatf("lane %0d: %0d expected beats never left", lane, agent[lane].model.expected.size()));
      if (agent[lane].tickets.size() > 0)
        bench_log::error($sformatf("lane %0d: %0d reads without a response", lane, agent[lane].tickets.size()));
      $display("lane %0d: %0d beats accepted, %0d dropped, %0d video beats and %0d responses checked, %0d beats under the notch guard, %0d line checks",
               lane, agent[lane].model.beats_accepted, agent[lane].model.beats_dropped, agent[lane].video_beats,
               agent[lane].responses, agent[lane].guarded_beats, agent[lane].line_checked);
      $display("lane %0d: video beats with LINE %0d, FIELD %0d, LOCK %0d, NONSTD %0d, NOTCH %0d, VSW %0d", lane,
               agent[lane].flag_beats[0], agent[lane].flag_beats[1], agent[lane].flag_beats[2], agent[lane].flag_beats[3],
               agent[lane].flag_beats[4], agent[lane].flag_beats[7]);
      $display("lane %0d: combed beats by channel %0d %0d %0d %0d", lane, agent[lane].comb_beats[0],
               agent[lane].comb_beats[1], agent[lane].comb_beats[2], agent[lane].comb_beats[3]);
    end
    $display("frame-store bus: %0d words checked", bus_words);
    $display("colour killer: %0d and %0d video beats without lock, each checked for C = 0", unlocked_beats[0],
             unlocked_beats[1]);
    if (agent[0].video_beats + agent[1].video_beats + agent[0].responses + agent[1].responses == 0)
      bench_log::error("no east beat was checked");
    if (bus_words == 0) bench_log::error("no frame-store word was checked");
    foreach (bench_log::check_errors[check])
      $display("ERROR %s: %0d errors in all", check, bench_log::check_errors[check]);
    if (bench_log::hidden > 0) $display("%0d errors past the first %0d not shown", bench_log::hidden, bench_log::shown_limit);
    $display("test %s: %0d cycles, %0d errors", test_name, cycle, bench_log::errors);
    if (bench_log::errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // eight channels at the full input rate, with vertical colour edges checked line by line
  task automatic run_workload();
    int        lines;
    real       rate[2];
    bit [31:0] levels[8] = '{32'd128, 32'd130, 32'd133, 32'd137, 32'd126, 32'd129, 32'd131, 32'd134};
    if (!$value$plusargs("lines=%d", lines)) lines = 8;
    bench_log::note($sformatf("workload: lane 0 NTSC, lane 1 PAL, %0d lines at 27 MS/s", lines));
    for (int lane = 0; lane < 2; lane++)
      for (int ch = 0; ch < 4; ch++) begin
        agent[lane].source[ch] = new_source(lane == 1, ch < 2 ? PICTURE_LINES : PICTURE_BARS, ch);
        if (ch == 1) agent[lane].source[ch].chroma_amplitude = 60;
      end
    agent[0].source[3].sync_at[7] = 300;

    apply_reset(4, 0.3, 0.15);
    load_table(0, hann);
    load_table(1, hann);
    for (int ch = 0; ch < 4; ch++) begin
      set_register(0, ch, INDEX_THRESH, 32'h0100_0014);
      set_register(0, ch, INDEX_SYNC_LEVEL, levels[ch]);
      configure_pal(1, ch);
      set_register(1, ch, INDEX_THRESH, 32'h0100_0014);
      set_register(1, ch, INDEX_SYNC_LEVEL, levels[4 + ch]);
    end
    for (int lane = 0; lane < 2; lane++)
      for (int ch = 0; ch < 4; ch++)
        for (int index = 0; index <= INDEX_THRESH; index++) check_register(lane, ch, index);
    wait_idle();

    bench_log::note("workload: video on");
    for (int lane = 0; lane < 2; lane++) begin
      agent[lane].line_check[0] = 1;
      agent[lane].line_check[1] = 1;
      agent[lane].forbid_drops = 1;
      agent[lane].measuring = 1;
    end
    agent[0].start_video(lines * 1716, cycle + 1);
    agent[1].start_video(lines * 1728, cycle + 1);
    while (agent[0].video_on || agent[1].video_on) begin
      wait_cycles(3000);
      for (int lane = 0; lane < 2; lane++)
        if (agent[lane].video_on && agent[lane].packets.size() == 0) status_packet(lane);
    end
    drain();
    for (int lane = 0; lane < 2; lane++) read_all(lane);
    drain();

    for (int lane = 0; lane < 2; lane++) begin
      rate[lane] = agent[lane].rate_msps(core_period);
      $display("lane %0d: %0d sample beats in %0d cycles, %.4f MS/s for each of its channels", lane,
               agent[lane].measured_samples, agent[lane].measured_last - agent[lane].measured_first, rate[lane]);
      if (agent[lane].line_checked == 0) bench_log::error($sformatf("lane %0d: no line was checked", lane));
      if (agent[lane].flag_beats[2] == 0 || agent[lane].flag_beats[4] == agent[lane].video_beats)
        bench_log::error($sformatf("lane %0d never locked and combed", lane));
    end
    $display("FIGURE channel_msps %.4f", rate[0] < rate[1] ? rate[0] : rate[1]);
  endtask

  // channel 3 of each lane runs the other standard
  function automatic bit mixed_pal(int lane, int channel);
    return (lane == 1) != (channel == 3);
  endfunction

  // configuration packets of four beats between the sample groups at full rate
  function automatic config_beat_t random_config(int lane);
    int        choice;
    int        ch;
    bit [31:0] nominal;
    choice = random.range(0, 99);
    ch = random.range(0, 3);
    nominal = mixed_pal(lane, ch) ? STEP_PAL : STEP_NTSC;
    if (choice < 28) begin
      int p;
      int t;
      int value;
      p = random.range(0, 63);
      t = random.range(0, 7);
      value = random.chance(8) ? random.range(-2048, 2047) : lanczos.value[p][t];
      return coefficient_beat(p, t, value);
    end
    if (choice < 62) return read_beat(ch, random.range(0, 15), random.range(0, 1));
    if (choice < 69) return write_reg(lane, ch, INDEX_STEP, nominal + 32'(random.range(-3000, 3000)));
    if (choice < 74) return write_reg(lane, ch, INDEX_CTRL, {29'd0, random.range(0, 3) == 0 ? 1'b0 : 1'b1,
                                                             random.range(0, 3) == 0 ? 1'b0 : 1'b1, mixed_pal(lane, ch)});
    if (choice < 78) return write_reg(lane, ch, INDEX_THRESH, {16'(random.range(128, 300)), 16'(random.range(32, 255))});
    if (choice < 81) return write_reg(lane, ch, INDEX_LOOP, {20'd0, 4'(random.range(6, 8)), 4'(random.range(0, 4)),
                                                             4'(random.range(4, 8))});
    if (choice < 84) return write_reg(lane, ch, INDEX_SYNC_LEVEL, 32'(random.range(112, 140)));
    if (choice < 87) return write_reg(lane, ch, INDEX_BLANK_LEVEL, 32'(random.range(230, 250)));
    if (choice < 89) return write_reg(lane, ch, INDEX_BURST, {9'd0, 7'(random.range(48, 56)), 5'd0, 11'(random.range(148, 152))});
    if (choice < 94) return no_operation_beat({random.next(), 6'(random.range(0, 63))});
    if (choice < 97) return read_beat(ch, INDEX_OVERFLOW, random.range(0, 1), 1, 32'd0);
    return write_reg(lane, ch, INDEX_OVERFLOW, random.next());
  endfunction

  task automatic run_config();
    int lines;
    if (!$value$plusargs("lines=%d", lines)) lines = 7;
    bench_log::note($sformatf("config: packets of four beats every 128 cycles during %0d lines at 27 MS/s", lines));
    for (int lane = 0; lane < 2; lane++)
      for (int ch = 0; ch < 4; ch++) agent[lane].source[ch] = new_source(mixed_pal(lane, ch), ch % 2 ? PICTURE_BARS : PICTURE_LINES, ch);

    apply_reset(4, 0.7, 0.3);
    load_table(0, hann);
    load_table(1, hann);
    for (int lane = 0; lane < 2; lane++)
      for (int ch = 0; ch < 4; ch++)
        if (mixed_pal(lane, ch)) configure_pal(lane, ch);
    wait_idle();

    for (int lane = 0; lane < 2; lane++) agent[lane].forbid_drops = 1;
    agent[0].start_video(lines * 1716, cycle + 1);
    agent[1].start_video(lines * 1728, cycle + 1);
    while (agent[0].video_on || agent[1].video_on) begin
      for (int lane = 0; lane < 2; lane++)
        if (agent[lane].video_on && agent[lane].packets.size() == 0) begin
          config_beat_t beats[$];
          int           count;
          int           kind;
          kind = random.range(0, 19);
          if (kind == 2 && agent[lane].samples_left < 3 * 1728) begin
            for (int ch = 0; ch < 4; ch++)
              beats.push_back(write_reg(lane, ch, INDEX_CTRL, {29'd0, 2'b11, mixed_pal(lane, ch)}));
          end else if (kind == 0) begin
            for (int ch = 0; ch < 4; ch++)
              beats.push_back(write_reg(lane, ch, INDEX_STEP, (mixed_pal(lane, ch) ? STEP_PAL : STEP_NTSC)
                                                              + 32'(random.range(-4000, 4000))));
          end else if (kind == 1) begin
            int        ch;
            bit [31:0] nominal;
            ch = random.range(0, 3);
            nominal = mixed_pal(lane, ch) ? STEP_PAL : STEP_NTSC;
            beats.push_back(write_reg(lane, ch, INDEX_STEP, nominal + 32'(random.range(-4000, 4000))));
            beats.push_back(write_reg(lane, ch, INDEX_STEP, nominal + 32'(random.range(-4000, 4000))));
            beats.push_back(read_beat(ch, INDEX_STEP_CUR, random.range(0, 1)));
          end else begin
            count = random.chance(75) ? 4 : random.range(1, 3);
            for (int i = 0; i < count; i++) beats.push_back(random_config(lane));
          end
          agent[lane].send_packet(beats);
        end
      wait_cycles(8);
    end
    drain();

    for (int lane = 0; lane < 2; lane++) begin
      for (int ch = 0; ch < 4; ch++) begin
        check_register(lane, ch, INDEX_OVERFLOW);
        for (int index = 0; index <= INDEX_THRESH; index++) check_register(lane, ch, index);
      end
      read_all(lane);
    end
    drain();
  endtask

  // core resets in mid-traffic, from a random start of the design
  task automatic run_reset();
    int  lengths[8]  = '{4, 5, 6, 7, 4, 8, 5, 9};
    real asserts[8]  = '{0.15, 0.4, 0.65, 0.9, 0.3, 0.8, 0.55, 0.2};
    real releases[8] = '{0.15, 0.7, 0.35, 0.9, 0.6, 0.25, 0.8, 0.45};
    bench_log::note("reset: the design runs from its start state before the first reset");
    for (int lane = 0; lane < 2; lane++)
      for (int ch = 0; ch < 4; ch++) agent[lane].source[ch] = new_source(lane == 1, ch % 2 ? PICTURE_LINES : PICTURE_BARS, ch);
    wait_cycles(24);

    // minimum reset, then a coefficient write in the first cycle that takes a beat
    apply_reset(4, 0.3, 0.15);
    load_table(0, hann);
    load_table(1, hann);
    for (int ch = 0; ch < 4; ch++) configure_pal(1, ch);
    wait_idle();
    for (int lane = 0; lane < 2; lane++) begin
      agent[lane].quiet_samples = 1690;
      agent[lane].start_video(-1, cycle + 1);
    end
    wait_samples(0, 2300);

    // Resets in mid-traffic at each phase of a sample group. Even rounds set L = 16 at once, so
    // that video leaves soon after the release; the others keep every register at its reset value.
    // Round 6 sets L = 1137 and runs until the store pointers have passed 910, the L that the
    // reset of round 7 brings back, so that a pointer kept through that reset would show.
    for (int round = 0; round < 8; round++) begin
      bit short_line;
      bit last;
      last = round == 7;
      short_line = round % 2 == 0;
      while (!(agent[0].drive_valid && !agent[0].drive_user)) wait_cycles(1);
      wait_cycles(round % 4);

      // in round 2 test mode comes and goes while the reset is held
      if (round == 2)
        fork
          begin
            wait (core_rst_n == 0);
            repeat (2) @(posedge core_clk);
            #(0.3 * core_period);
            test_mode = 1;
            repeat (2) @(posedge core_clk);
            #(0.3 * core_period);
            test_mode = 0;
          end
        join_none
      apply_reset(lengths[round], asserts[round], releases[round]);

      for (int lane = 0; lane < 2; lane++) begin
        config_beat_t beats[$];
        if (short_line) begin
          for (int ch = 0; ch < 4; ch++) beats.push_back(write_reg(lane, ch, INDEX_LINE_LEN, round == 6 ? 32'd1137 : 32'd16));
          agent[lane].send_packet(beats);
        end else begin
          agent[lane].quiet_samples = 1690;
        end
      end
      if (round == 3 || last)
        for (int lane = 0; lane < 2; lane++)
          for (int index = 0; index < 16; index += 2) begin
            config_beat_t beats[$];
            for (int k = 0; k < 2; k++)
              if (index + k <= INDEX_THRESH || index + k >= INDEX_OVERFLOW) begin
                beats.push_back(read_beat(round % 4, index + k, 0, 1, shadow[lane][round % 4][index + k]));
                beats.push_back(read_beat(round % 4, index + k, 1, 1, shadow[lane][round % 4][index + k]));
              end
            agent[lane].send_packet(beats);
          end
      wait_samples(0, last ? 3600 : round == 6 ? 2000 : short_line ? 300 : 600);
      bench_log::note($sformatf("reset round %0d: %0d video beats so far", round, agent[0].video_beats + agent[1].video_beats));
    end

    // A read stands in a different stage of the pipeline at each of these resets and must not
    // leave. The read queued at the assertion is the beat taken at the third edge after the
    // release, and its response keeps the latency seen before the reset.
    bench_log::note("reset: reads in flight");
    drain();
    for (int offset = 0; offset < 16; offset++) begin
      int channel;
      channel = offset % 4;
      for (int lane = 0; lane < 2; lane++)
        agent[lane].send_packet('{write_reg(lane, channel, INDEX_LINE_LEN, 32'(100 + offset)),
                                  read_beat(channel, INDEX_LINE_LEN, 0, 1, 32'(100 + offset)),
                                  read_beat(channel, INDEX_STATUS, 0)});
      wait_config(0);
      wait_config(1);
      wait_cycles(offset);
      fork
        begin
          wait (core_rst_n == 0);
          for (int lane = 0; lane < 2; lane++)
            agent[lane].send_packet('{read_beat(channel, INDEX_LINE_LEN, 0, 1, reset_value(INDEX_LINE_LEN)),
                                      read_beat(3 - channel, INDEX_STEP_CUR, 1, 1, reset_value(INDEX_STEP_CUR))});
        end
      join_none
      apply_reset(4 + offset % 3, asserts[offset % 8], releases[(offset + 3) % 8]);
      wait_config(0);
      wait_config(1);
      wait_cycles(24);
    end

    // In test mode core_rst_n reaches the lanes directly, so they take a beat at the first edge
    // after its release. A normal reset follows the end of test mode.
    bench_log::note("reset: test mode");
    drain();
    test_mode = 1;
    bypass = 1;
    fork
      begin
        wait (core_rst_n == 0);
        for (int lane = 0; lane < 2; lane++) begin
          config_beat_t beats[$];
          beats.push_back(read_beat(1, INDEX_CTRL, 0, 1, reset_value(INDEX_CTRL)));
          for (int ch = 0; ch < 4; ch++) beats.push_back(write_reg(lane, ch, INDEX_LINE_LEN, 32'd16));
          agent[lane].send_packet(beats);
        end
      end
    join_none
    apply_reset(4, 0.3, 0.2);
    for (int lane = 0; lane < 2; lane++) agent[lane].start_video(-1, cycle + 1);
    wait_samples(0, 200);
    drain();
    test_mode = 0;
    bypass = 0;
    apply_reset(5, 0.45, 0.35);
    drain();
    for (int lane = 0; lane < 2; lane++) begin
      check_register(lane, 0, INDEX_OVERFLOW);
      read_all(lane);
    end
    drain();
  endtask

  // standard switch, LINE_LEN change, lock loss and return, nonstandard source, pull range
  task automatic run_events();
    bench_log::note("events: lane 0 NTSC, lane 1 PAL, one event sequence in each channel");
    for (int lane = 0; lane < 2; lane++)
      for (int ch = 0; ch < 4; ch++) agent[lane].source[ch] = new_source(lane == 1, ch % 2 ? PICTURE_LINES : PICTURE_BARS, ch);

    // Lane 0: nonstandard lines, standard switch, lock lost and regained, a slow NCO. The
    // mismatching lines of channel 0 are 7 grid samples off L, one of them 256.
    agent[0].source[0].lengths_from(0, 1214);
    agent[0].source[0].lengths_from(2, 1684);
    agent[0].source[0].lengths_from(3, 1214);
    agent[0].source[0].lengths_from(4, 1202);
    agent[0].source[1].switch_line = 6;
    agent[0].source[2] = new_source(0, PICTURE_LINES, 2);
    agent[0].source[2].fixed_level = 400;
    agent[0].source[2].colour_every_line = 1;
    agent[0].source[2].chroma_amplitude = 100;
    agent[0].source[2].hue = 0.0;
    agent[0].source[0].sync_at[8] = 300;

    // Broad pulses from the middle of a line, as in the vertical interval: they run on past the
    // earliest line start without making one.
    agent[0].source[1].broad_at[7] = 864;

    // Channel 3 runs close to the lowest step with L above three of its lines, so that the line
    // flag queue fills. Its alternating bursts make VSW change from line to line.
    agent[0].source[3].burst_swing = 0.125;
    agent[0].source[3].lengths_from(0, 1201);
    agent[0].source[3].sync_at[8] = 300;

    // lane 1: standard switch, comb and loop switched off and on, pull range, a locked
    // nonstandard source that L then matches, and whose burst turns over after NONSTD falls
    agent[1].source[0] = new_source(1, PICTURE_LINES, 0);
    agent[1].source[0].switch_line = 6;
    agent[1].source[3] = new_source(1, PICTURE_SQUARE, 3);
    agent[1].source[3].invert_from = 13;
    agent[1].source[3].lengths_from(0, 1201);
    agent[1].source[3].lengths_from(13, 3300);
    agent[1].source[3].lengths_from(14, 1201);
    agent[1].source[3].sync_at[8] = 600;
    agent[1].source[1].broad_at[3] = 864;
    agent[1].source[1].broad_at[7] = 864;

    apply_reset(4, 0.4, 0.6);
    load_table(0, hann);
    load_table(1, hann);
    set_register(0, 0, INDEX_LINE_LEN, 32'd637);
    set_register(0, 3, INDEX_CTRL, 32'h7);
    set_register(0, 3, INDEX_LINE_LEN, 32'd1137);
    set_register(0, 3, INDEX_STEP, 32'h1100_0000);
    set_register(0, 3, INDEX_THRESH, 32'h0000_0040);
    for (int ch = 0; ch < 4; ch++) configure_pal(1, ch);
    set_register(1, 3, INDEX_THRESH, 32'h0000_0040);
    wait_idle();
    agent[0].start_video(-1, cycle + 1);
    agent[1].start_video(-1, cycle + 1);
    fork
      lane0_events();
      lane1_events();
    join
    drain();
    for (int lane = 0; lane < 2; lane++) read_all(lane);
    drain();
  endtask

  task automatic lane0_events();
    script_item_t items[$];

    // Channel 3 runs slightly above the lowest step, so its NCO visits every sine table entry.
    // One-sample windows with LOCK_AMP in the middle of their amplitudes make the good or bad
    // decision of each window depend on the exact table value.
    items.push_back(script_beat(write_reg(0, 3, INDEX_THRESH, 32'h0064_0040)));
    for (int i = 0; i < 64; i++) begin
      items.push_back(script_beat(write_reg(0, 3, INDEX_BURST, {9'd0, 7'd1, 5'd0, 11'(300 + 2 * i)})));
      items.push_back(script_sample());
      items.push_back(script_sample());
    end

    // A window set ahead and then moved behind the current sample neither clears nor takes the
    // samples before the move. The integrator, restarted by the STEP write, sums the errors.
    items.push_back(script_beat(write_reg(0, 3, INDEX_STEP, 32'h1100_0000)));
    items.push_back(script_beat(write_reg(0, 3, INDEX_LOOP, 32'h0000_0800)));
    items.push_back(script_beat(write_reg(0, 3, INDEX_THRESH, 32'h0000_0040)));
    for (int i = 0; i < 16; i++) begin
      items.push_back(script_beat(write_reg(0, 3, INDEX_BURST, {9'd0, 7'd2, 5'd0, 11'(440 + 6 * i)})));
      items.push_back(script_sample());
      items.push_back(script_sample());
      items.push_back(script_beat(write_reg(0, 3, INDEX_BURST, {9'd0, 7'd3, 5'd0, 11'(429 + 6 * i)})));
      for (int k = 0; k < 4; k++) items.push_back(script_sample());
    end
    items.push_back(script_beat(read_beat(3, INDEX_INTEG, 0)));
    items.push_back(script_beat(read_beat(3, INDEX_INTEG, 1)));
    items.push_back(script_beat(write_reg(0, 3, INDEX_LOOP, 32'h0000_0826)));
    items.push_back(script_beat(write_reg(0, 3, INDEX_BURST, BURST_DEFAULT)));
    agent[0].arm(3, 3, 300, items);
    wait_config(0);
    agent[0].send_packet('{read_beat(3, INDEX_STATUS, 0), read_beat(3, INDEX_INTEG, 0), read_beat(3, INDEX_INTEG, 1)});
    items.delete();

    // no burst of channel 3 reaches this LOCK_AMP
    fork
      begin
        wait_position(0, 3, 6, 600);
        agent[0].send(write_reg(0, 3, INDEX_THRESH, 32'hFFFF_0040));
        wait_position(0, 3, 9, 600);
        agent[0].send(write_reg(0, 3, INDEX_THRESH, 32'h0000_0040));
      end
    join_none

    // Lock falls after 16 bad bursts. Moving the window makes a burst end at every sample, in
    // turn of an empty window and of one that ends without a clear of the accumulators.
    for (int i = 0; i < 34; i++) begin
      if (i % 2) items.push_back(script_beat(write_reg(0, 2, INDEX_BURST, {9'd0, 7'd1, 5'd0, 11'(399 + i)})));
      else items.push_back(script_beat(write_reg(0, 2, INDEX_BURST, {9'd0, 7'd0, 5'd0, 11'(400 + i)})));
      items.push_back(script_sample());
    end
    items.push_back(script_beat(write_reg(0, 2, INDEX_BURST, BURST_DEFAULT)));
    agent[0].arm(2, 5, 400, items);
    wait_config(0);
    bench_log::note("events: lane 0 channel 2 had 34 bad bursts");
    agent[0].send_packet('{read_beat(2, INDEX_STATUS, 0), read_beat(3, INDEX_STATUS, 0)});

    // NTSC to PAL in mid-line
    wait_position(0, 1, 5, 900);
    agent[0].send_packet('{write_reg(0, 1, INDEX_STEP, STEP_PAL), write_reg(0, 1, INDEX_CTRL, 32'h7, TAG_STANDARD),
                           write_reg(0, 1, INDEX_LINE_LEN, 32'd1135, TAG_LENGTH)});
    bench_log::note("events: lane 0 channel 1 switched to PAL");

    // lock returns through 34 short bursts in the coloured picture of channel 2
    items.delete();
    items.push_back(script_beat(write_reg(0, 2, INDEX_THRESH, 32'h0018_0040)));
    for (int i = 0; i < 34; i++) begin
      items.push_back(script_beat(write_reg(0, 2, INDEX_BURST, {9'd0, 7'd15, 5'd0, 11'(300 + 16 * i)})));
      for (int k = 0; k < 16; k++) items.push_back(script_sample());
    end
    items.push_back(script_beat(write_reg(0, 2, INDEX_BURST, BURST_DEFAULT)));
    items.push_back(script_beat(write_reg(0, 2, INDEX_THRESH, THRESH_DEFAULT)));
    agent[0].arm(2, 6, 300, items);
    wait_config(0);
    bench_log::note("events: lane 0 channel 2 had 34 good bursts");
    agent[0].send_packet('{read_beat(2, INDEX_STATUS, 0), read_beat(2, INDEX_INTEG, 0), read_beat(2, INDEX_INTEG, 1)});

    // a shorter L in mid-line
    wait_position(0, 1, 8, 500);
    agent[0].send(write_reg(0, 1, INDEX_LINE_LEN, 32'd300, TAG_LENGTH));

    // channel 0 leaves its nonstandard state at line 12; two more lines show the notch
    wait_position(0, 0, 12, 0);
    bench_log::note("events: lane 0 channel 0 back to matching lines for 8 lines");
    agent[0].send_packet('{read_beat(0, INDEX_STATUS, 0), read_beat(0, INDEX_MEASURE, 0)});
    wait_position(0, 0, 14, 200);
    agent[0].video_on = 0;
    agent[1].video_on = 0;
  endtask

  task automatic lane1_events();
    script_item_t items[$];

    // Lines of 1201 input samples are 788 or 789 grid samples long at the PAL step. Once NONSTD
    // is set, L takes that length, and NONSTD falls at the eighth matching line.
    fork
      begin
        wait_position(1, 3, 4, 600);
        agent[1].send(write_reg(1, 3, INDEX_LINE_LEN, 32'd788, TAG_LENGTH));
        wait_position(1, 3, 12, 100);
        agent[1].send_packet('{read_beat(3, INDEX_STATUS, 0), read_beat(3, INDEX_MEASURE, 0)});
      end
    join_none

    // pull range: strongest gains, steps at the clamps
    wait_position(1, 2, 4, 600);
    agent[1].send_packet('{write_reg(1, 2, INDEX_LOOP, 32'h0000_00FF), write_reg(1, 2, INDEX_THRESH, 32'h0000_0040),
                           write_reg(1, 2, INDEX_STEP, 32'h3FFF_FF00), write_reg(1, 2, INDEX_BLANK_LEVEL, 32'd0)});

    // The step is close to a quarter turn a sample, so windows four samples apart meet the NCO
    // in one quadrant. Four groups of one-sample windows, each a sample later than the one
    // before, give runs of large errors of one sign that saturate the integrator.
    for (int group = 0; group < 4; group++) begin
      for (int i = 0; i < 8; i++) begin
        items.push_back(script_beat(write_reg(1, 2, INDEX_BURST, {9'd0, 7'd1, 5'd0, 11'(700 + 33 * group + 4 * i)})));
        for (int k = 0; k < 4; k++) items.push_back(script_sample());
      end
      items.push_back(script_sample());
    end

    // Then, after a STEP write has cleared the integrator, windows of one sample that start
    // behind the current one, so that nothing clears the accumulators between them. Small gains
    // keep the integrator from saturating.
    items.push_back(script_beat(write_reg(1, 2, INDEX_STEP, 32'h3FFF_FF00)));
    items.push_back(script_beat(write_reg(1, 2, INDEX_LOOP, 32'h0000_0800)));
    for (int i = 0; i < 16; i++) begin
      items.push_back(script_beat(write_reg(1, 2, INDEX_BURST, {9'd0, 7'd2, 5'd0, 11'(831 + 5 * i)})));
      for (int k = 0; k < 5; k++) items.push_back(script_sample());
    end
    items.push_back(script_beat(read_beat(2, INDEX_INTEG, 0)));
    items.push_back(script_beat(read_beat(2, INDEX_INTEG, 1)));
    items.push_back(script_beat(write_reg(1, 2, INDEX_LOOP, 32'h0000_00FF)));
    items.push_back(script_beat(write_reg(1, 2, INDEX_BURST, BURST_DEFAULT)));
    items.push_back(script_beat(write_reg(1, 2, INDEX_BLANK_LEVEL, 32'd240)));
    agent[1].arm(2, 4, 700, items);
    wait_config(1);
    agent[1].send_packet('{read_beat(2, INDEX_INTEG, 0), read_beat(2, INDEX_INTEG, 1), read_beat(2, INDEX_STEP_CUR, 1)});
    wait_position(1, 1, 5, 600);
    agent[1].send(write_reg(1, 1, INDEX_CTRL, 32'h5));

    // PAL to NTSC in mid-line
    wait_position(1, 0, 5, 900);
    agent[1].send_packet('{write_reg(1, 0, INDEX_STEP, STEP_NTSC), write_reg(1, 0, INDEX_CTRL, 32'h6, TAG_STANDARD),
                           write_reg(1, 0, INDEX_LINE_LEN, 32'd910, TAG_LENGTH)});
    bench_log::note("events: lane 1 channel 0 switched to NTSC");
    wait_position(1, 1, 6, 600);
    agent[1].send(write_reg(1, 1, INDEX_CTRL, 32'h7));
    wait_position(1, 2, 6, 700);
    agent[1].send(write_reg(1, 2, INDEX_STEP, 32'h1000_0100));
    wait_position(1, 1, 6, 1200);
    agent[1].send(write_reg(1, 1, INDEX_CTRL, 32'h3));
    wait_position(1, 2, 7, 700);
    agent[1].send_packet('{write_reg(1, 2, INDEX_STEP, 32'hFFFF_FFFF),
                           read_beat(2, INDEX_STEP, 0, 1, STEP_HIGH), read_beat(2, INDEX_STEP, 1, 1, STEP_HIGH)});
    wait_position(1, 1, 7, 1200);
    agent[1].send(write_reg(1, 1, INDEX_CTRL, 32'h7));
    wait_position(1, 0, 8, 500);
    agent[1].send(write_reg(1, 0, INDEX_LINE_LEN, 32'd200, TAG_LENGTH));
    wait_position(1, 2, 8, 700);
    agent[1].send_packet('{write_reg(1, 2, INDEX_STEP, 32'h0),
                           read_beat(2, INDEX_STEP, 0, 1, STEP_LOW), read_beat(2, INDEX_STEP, 1, 1, STEP_LOW),
                           read_beat(2, INDEX_INTEG, 1)});
    bench_log::note("events: lane 1 sequence done");
  endtask

  function automatic void monochrome_counts(int lane);
    lane_agent target;
    target = agent[lane];
    bench_log::note($sformatf("monochrome: lane %0d channel %0d line %0d: %0d beats with colour before, %0d killed (%0d with a formed C), %0d with colour after; other channels %0d with colour in the stretch",
                              lane, target.monochrome_channel, target.source[target.monochrome_channel].line,
                              target.colour_before, target.killed_beats, target.killed_colour, target.colour_after,
                              target.colour_others));
  endfunction

  // One channel of each lane loses its burst for 17 lines, as a monochrome source does, so
  // that its lock falls at the 16th bad burst and rises again at the 4th good one. The colour
  // killer must clear C in between. The picture keeps its chroma, so that the notch forms a C
  // for the killer to clear. Lines of 1201 samples, the shortest that make a line start, keep
  // the run short. Both lanes run NTSC: in PAL the loop's last proportional term stays in the
  // step through the stretch and turns the NCO by about 140 degrees, and lock had not
  // returned 22 lines after the burst.
  task automatic run_monochrome();
    int monochrome[2] = '{0, 2};
    int report_lines[3] = '{5, 22, 26};
    bench_log::note("monochrome: NTSC, lines 5 to 21 of channel 0 of lane 0 and channel 2 of lane 1 without burst");
    for (int lane = 0; lane < 2; lane++)
      for (int ch = 0; ch < 4; ch++) begin
        agent[lane].source[ch] = new_source(0, (ch + lane) % 2 ? PICTURE_LINES : PICTURE_BARS, ch);
        agent[lane].source[ch].lengths_from(0, 1201);
      end
    for (int lane = 0; lane < 2; lane++) begin
      agent[lane].source[monochrome[lane]].monochrome_from = 5;
      agent[lane].source[monochrome[lane]].monochrome_to = 22;
    end

    apply_reset(4, 0.45, 0.3);
    load_table(0, hann);
    load_table(1, hann);
    for (int lane = 0; lane < 2; lane++)
      for (int ch = 0; ch < 4; ch++) set_register(lane, ch, INDEX_LINE_LEN, 32'd637);
    wait_idle();
    for (int lane = 0; lane < 2; lane++) begin
      agent[lane].forbid_drops = 1;
      agent[lane].monochrome_channel = monochrome[lane];
      agent[lane].start_video(-1, cycle + 1);
    end

    // report in the first line without burst, the first with it again, and when lock is back
    foreach (report_lines[i])
      for (int lane = 0; lane < 2; lane++) begin
        wait_position(lane, monochrome[lane], report_lines[i], 600);
        agent[lane].send_packet('{read_beat(monochrome[lane], INDEX_STATUS, 0), read_beat(3 - monochrome[lane], INDEX_STATUS, 0)});
        monochrome_counts(lane);
      end
    wait_position(0, monochrome[0], 28, 600);
    wait_position(1, monochrome[1], 28, 600);
    drain();
    for (int lane = 0; lane < 2; lane++) read_all(lane);
    drain();

    for (int lane = 0; lane < 2; lane++) begin
      lane_agent target;
      target = agent[lane];
      monochrome_counts(lane);
      if (target.colour_before == 0)
        bench_log::error($sformatf("lane %0d: no beat of channel %0d with LOCK and colour before its burst went", lane, monochrome[lane]));
      if (target.killed_beats == 0 || target.killed_colour == 0)
        bench_log::error($sformatf("lane %0d: no killed beat of channel %0d with a formed C", lane, monochrome[lane]));
      if (target.colour_after == 0)
        bench_log::error($sformatf("lane %0d: no beat of channel %0d with LOCK and colour after its burst came back", lane,
                                   monochrome[lane]));
      if (target.colour_others == 0)
        bench_log::error($sformatf("lane %0d: no beat of the other channels with LOCK and colour in the stretch", lane));
    end
  endtask

  // Interpolation error of a stepped sine, from the notch output with the comb off. The
  // colour killer clears C without lock, so the channels lock first: an empty burst window
  // at the saturated h_count with LOCK_AMP 0 makes a good burst at every sample, and only
  // then does a slicing level inside the sine make the line starts that carry LOCK.
  task automatic run_interp();
    real frequency[16] = '{0.3, 2.5, 1.0, 3.0, 1.5, 3.58, 2.0, 4.0, 0.5, 4.43, 3.2, 4.6, 2.8, 4.8, 3.9, 5.0};
    real peak;
    real square;
    int  count;
    bench_log::note("interp: sines of 0.3 to 5 MHz, two frequencies in each channel");
    for (int lane = 0; lane < 2; lane++)
      for (int ch = 0; ch < 4; ch++) begin
        video_source source;
        source = new(lane == 1, PICTURE_SINE);
        source.sine_cycles[0] = frequency[8 * lane + 2 * ch] / 27.0;
        source.sine_cycles[1] = frequency[8 * lane + 2 * ch + 1] / 27.0;
        source.sine_switch = 3400;
        source.sine_start = real'(random.range(0, 999)) / 1000.0;
        agent[lane].source[ch] = source;
      end

    apply_reset(5, 0.2, 0.8);
    load_table(0, hann);
    load_table(1, hann);
    for (int ch = 0; ch < 4; ch++) begin
      set_register(0, ch, INDEX_CTRL, 32'h0);
      set_register(0, ch, INDEX_LINE_LEN, 32'd16);
      set_register(1, ch, INDEX_CTRL, 32'h1);
      set_register(1, ch, INDEX_LINE_LEN, 32'd16);
      set_register(1, ch, INDEX_STEP, STEP_PAL);
      for (int lane = 0; lane < 2; lane++) begin
        set_register(lane, ch, INDEX_BURST, 32'h0000_07FF);
        set_register(lane, ch, INDEX_THRESH, 32'h0000_0040);
      end
    end
    wait_idle();
    for (int lane = 0; lane < 2; lane++) begin
      agent[lane].interp_check = 1;
      agent[lane].forbid_drops = 1;
      agent[lane].start_video(4600, cycle + 1);
    end

    // lock rises at sample 2051, then line starts at the sine's troughs
    wait_samples(0, 2060);
    wait_samples(1, 2060);
    for (int lane = 0; lane < 2; lane++) begin
      config_beat_t beats[$];
      for (int ch = 0; ch < 4; ch++) beats.push_back(write_reg(lane, ch, INDEX_SYNC_LEVEL, 32'd300));
      agent[lane].send_packet(beats);
      agent[lane].send(read_beat(0, INDEX_STATUS, 0));
    end
    bench_log::note("interp: locked, line starts from here");
    wait_video();
    drain();

    peak = 0.0;
    square = 0.0;
    count = 0;
    for (int lane = 0; lane < 2; lane++)
      for (int ch = 0; ch < 4; ch++) begin
        lane_agent target;
        target = agent[lane];
        $display("lane %0d channel %0d: %.2f then %.2f MHz, %0d grid samples, peak error %.2f, rms error %.2f", lane, ch,
                 frequency[8 * lane + 2 * ch], frequency[8 * lane + 2 * ch + 1], target.interp_count[ch],
                 target.interp_peak[ch], $sqrt(target.interp_square[ch] / real'(target.interp_count[ch] > 0 ? target.interp_count[ch] : 1)));
        if (target.interp_count[ch] < 500)
          bench_log::error($sformatf("lane %0d channel %0d: only %0d grid samples measured", lane, ch, target.interp_count[ch]));
        if (target.interp_peak[ch] > peak) peak = target.interp_peak[ch];
        square += target.interp_square[ch];
        count += target.interp_count[ch];
      end
    $display("interpolation error for an amplitude of 300: peak %.2f, rms %.2f (bounds 10 and 4)", peak,
             $sqrt(square / real'(count > 0 ? count : 1)));
    if (peak > 10.0) bench_log::error($sformatf("peak interpolation error %.2f is above 10", peak));
    if ($sqrt(square / real'(count > 0 ? count : 1)) > 4.0) bench_log::error("rms interpolation error is above 4");
  endtask

  // beats in consecutive cycles overfill the FIFO
  function automatic void flood(int lane, int beats, int variant);
    script_item_t items[$];
    for (int i = 0; i < beats; i++) begin
      config_beat_t beat;
      bit           config_beat;
      config_beat = 1;
      case ((i + 7 * variant) % 16)
        3:       beat = read_beat(i % 4, INDEX_OVERFLOW, 0);
        4:       beat = read_beat(i % 4, INDEX_OVERFLOW, 1);
        6:       beat = read_beat(i % 4, INDEX_STATUS, 1);
        8:       beat = variant > 0 ? write_reg(lane, i % 4, INDEX_OVERFLOW, random.next()) : read_beat(i % 4, INDEX_STEP_CUR, 0);
        9:       beat = read_beat(i % 4, INDEX_OVERFLOW, 0);
        11:      beat = coefficient_beat(i % 64, i % 8, hann.value[i % 64][i % 8]);
        13:      beat = no_operation_beat({random.next(), 6'd0});
        default: config_beat = 0;
      endcase
      items.push_back(config_beat ? script_beat(beat, 1) : script_sample(1));
    end
    agent[lane].script = items;
  endfunction

  function automatic bit [31:0] overflow_value(int lane);
    int count;
    count = agent[lane].drops_since_clear;
    return {count > 0, 15'd0, 16'(count > 65535 ? 65535 : count)};
  endfunction

  task automatic run_overflow();
    int saturate;
    if (!$value$plusargs("saturate=%d", saturate)) saturate = 1;
    bench_log::note("overflow: beats in consecutive cycles into both lanes");
    for (int lane = 0; lane < 2; lane++)
      for (int ch = 0; ch < 4; ch++) begin
        agent[lane].source[ch] = new_source(lane == 1, lane == 1 && ch < 2 ? PICTURE_BARS : PICTURE_SINE, ch);
        agent[lane].source[ch].sine_cycles[0] = real'(ch + 1) * 0.031 + 0.01 * real'(lane);
      end

    apply_reset(4, 0.25, 0.55);
    load_table(0, hann);
    load_table(1, hann);
    for (int ch = 0; ch < 4; ch++) begin
      set_register(0, ch, INDEX_LINE_LEN, 32'd16);
      set_register(1, ch, INDEX_CTRL, 32'h7);
      set_register(1, ch, INDEX_LINE_LEN, 32'd16);
      set_register(1, ch, INDEX_STEP, STEP_PAL);
    end
    wait_idle();
    agent[0].start_video(-1, cycle + 1);
    agent[1].start_video(-1, cycle + 1);
    wait_cycles(600);

    // count and sticky bit after a first flood
    flood(0, 48, 0);
    wait_config(0);
    wait_cycles(200);
    bench_log::note($sformatf("overflow: lane 0 dropped %0d beats", agent[0].drops_since_clear));
    if (agent[0].drops_since_clear == 0) bench_log::error("lane 0 did not overflow");
    agent[0].send_packet('{read_beat(0, INDEX_OVERFLOW, 0, 1, overflow_value(0)), read_beat(0, INDEX_OVERFLOW, 1, 1, overflow_value(0)),
                           read_beat(2, INDEX_OVERFLOW, 0, 1, overflow_value(0)), read_beat(3, INDEX_STATUS, 0)});
    agent[1].send_packet('{read_beat(1, INDEX_OVERFLOW, 0, 1, 32'd0), read_beat(1, INDEX_OVERFLOW, 1, 1, 32'd0),
                           read_beat(1, INDEX_STATUS, 0)});
    wait_config(0);
    wait_config(1);
    wait_cycles(150);

    // a write of any value clears both
    agent[0].send_packet('{write_reg(0, 1, INDEX_OVERFLOW, random.next()), read_beat(0, INDEX_OVERFLOW, 0, 1, 32'd0),
                           read_beat(0, INDEX_OVERFLOW, 1, 1, 32'd0), read_beat(0, INDEX_STATUS, 1)});
    wait_config(0);
    agent[0].drops_since_clear = 0;
    wait_cycles(150);

    // reads and clears that meet drops, in both lanes at once
    flood(0, 80, 1);
    flood(1, 80, 2);
    wait_config(0);
    wait_config(1);
    wait_cycles(200);
    bench_log::note($sformatf("overflow: %0d and %0d beats dropped so far", agent[0].drops, agent[1].drops));
    for (int lane = 0; lane < 2; lane++) begin
      agent[lane].send_packet('{read_beat(0, INDEX_OVERFLOW, 0), read_beat(1, INDEX_OVERFLOW, 1), read_beat(2, INDEX_STATUS, 1)});
      agent[lane].send_packet('{write_reg(lane, 3, INDEX_OVERFLOW, 32'd0), read_beat(3, INDEX_OVERFLOW, 0, 1, 32'd0),
                                read_beat(3, INDEX_OVERFLOW, 1, 1, 32'd0)});
    end
    wait_config(0);
    wait_config(1);
    agent[0].drops_since_clear = 0;
    agent[1].drops_since_clear = 0;

    // the count saturates at 65535
    if (saturate) begin
      script_item_t items[$];
      bench_log::note("overflow: 88000 beats in consecutive cycles into lane 1");
      wait_cycles(150);
      for (int i = 0; i < 88000; i++) items.push_back(script_beat(no_operation_beat({random.next(), 6'd1}), 1));
      agent[1].script = items;
      wait_config(1);
      wait_cycles(150);
      bench_log::note($sformatf("overflow: lane 1 dropped %0d beats", agent[1].drops_since_clear));
      agent[1].send_packet('{read_beat(2, INDEX_OVERFLOW, 0, 1, overflow_value(1)), read_beat(2, INDEX_OVERFLOW, 1, 1, overflow_value(1))});
      agent[1].send_packet('{write_reg(1, 0, INDEX_OVERFLOW, 32'hFFFF_FFFF), read_beat(0, INDEX_OVERFLOW, 0, 1, 32'd0)});
    end
    wait_cycles(400);
    drain();
    for (int lane = 0; lane < 2; lane++) read_all(lane);
    drain();
  endtask

  function automatic bit combed_all();
    for (int lane = 0; lane < 2; lane++)
      for (int ch = 0; ch < 4; ch++)
        if (agent[lane].comb_beats[ch] == 0) return 0;
    return 1;
  endfunction

  // Restart the stores of each channel of a lane while its store pointer stands far from word 0,
  // so that a store that missed the restart reads words of the old circle.
  task automatic restart_stores(int lane, int lengths[4]);
    bit pending[4] = '{1, 1, 1, 1};
    int left;
    left = 4;
    while (left > 0) begin
      for (int ch = 0; ch < 4; ch++) begin
        int pointer;
        pointer = int'((agent[lane].channel_beats[ch] + agent[lane].length[ch] + 4) % agent[lane].length[ch]);
        if (pending[ch] && agent[lane].packets.size() == 0 && pointer >= lengths[ch] + 40
            && pointer < agent[lane].length[ch] - 40) begin
          agent[lane].send(write_reg(lane, ch, INDEX_LINE_LEN, 32'(lengths[ch]), TAG_LENGTH));
          bench_log::note($sformatf("stores: lane %0d channel %0d restarts at L = %0d, store pointer near %0d", lane, ch,
                                    lengths[ch], pointer));
          pending[ch] = 0;
          left--;
        end
      end
      wait_cycles(8);
    end
    wait_config(lane);
  endtask

  // Lines of 1201 input samples at the lowest steps are about 300 grid samples long, so with
  // L = 1137 up to four line flags wait in a channel's queue. Two lines of 2401 samples in every
  // six let it empty to one or two entries, so that flags are pushed at every fill. LOCK stays
  // low until line 7, FIELD flips in line 8 and the PAL bursts swing VSW from line to line, so
  // that every queue entry carries both values of each flag. Then the lines keep one length and
  // the stores restart at the L that matches it, with the store pointer far beyond that L, so
  // that NONSTD falls and the comb takes over. A reset with flags queued ends the run.
  task automatic run_stores();
    bit [31:0] steps[4]      = '{32'h1000_0000, 32'h1068_0000, 32'h10D0_0000, 32'h1138_0000};
    int        phases[4]     = '{3, 0, 1, 1};
    int        final_lengths[2][4] = '{'{1204, 1221, 1203, 1208}, '{1221, 1222, 1208, 1212}};
    int        lengths[2][4];
    int        restart_line[2][4];
    bench_log::note("stores: line flags queued at every fill in every channel, then LINE_LEN restarts");
    for (int lane = 0; lane < 2; lane++)
      for (int ch = 0; ch < 4; ch++) begin
        video_source source;
        bit [31:0]   chosen;
        chosen = steps[(ch + lane) % 4];
        source = new_source(1, PICTURE_LINES, ch);
        for (int line = 0; line < 40; line++)
          source.lengths_from(line, ((line + phases[ch]) % 6 >= 4 ? 2401 : 1201) + 6 * lane);
        source.carrier = real'(chosen) / 4294967296.0;
        // Align the burst with the NCO, whose first 32 samples still run at the reset step.
        source.carrier_phase = real'(32 * (longint'(STEP_NTSC) - longint'(chosen)) % 64'h1_0000_0000) / 4294967296.0;
        source.broad_at[8] = 300;
        agent[lane].source[ch] = source;
      end

    apply_reset(4, 0.35, 0.5);
    load_table(0, hann);
    load_table(1, hann);
    for (int lane = 0; lane < 2; lane++)
      for (int ch = 0; ch < 4; ch++) begin
        set_register(lane, ch, INDEX_CTRL, 32'h7);
        set_register(lane, ch, INDEX_LINE_LEN, 32'd1137);
        set_register(lane, ch, INDEX_STEP, steps[(ch + lane) % 4]);
        set_register(lane, ch, INDEX_THRESH, 32'hFFFF_0040);
      end
    wait_idle();
    for (int lane = 0; lane < 2; lane++) begin
      agent[lane].forbid_drops = 1;
      agent[lane].start_video(-1, cycle + 1);
    end

    // bursts count as good from line 4 on
    wait_position(0, 0, 3, 700);
    for (int lane = 0; lane < 2; lane++) begin
      config_beat_t beats[$];
      for (int ch = 0; ch < 4; ch++) beats.push_back(write_reg(lane, ch, INDEX_THRESH, THRESH_DEFAULT));
      agent[lane].send_packet(beats);
    end
    wait_position(0, 0, 8, 0);
    for (int lane = 0; lane < 2; lane++) agent[lane].send_packet('{read_beat(0, INDEX_STATUS, 0), read_beat(1, INDEX_STATUS, 0),
                                                                   read_beat(2, INDEX_STATUS, 0), read_beat(3, INDEX_STATUS, 0)});

    // By this sample every channel has pushed flags at each fill, with both values of each
    // flag, and has popped them.
    wait_samples(0, 23800);

    // Lines of one length from the next on, and L to match. Each length also advances the
    // subcarrier by L / 4 cycles within 4 units of SCH, so that the SCH test passes these lines.
    bench_log::note("stores: lines of one length, and restarts at the L that they match");
    for (int lane = 0; lane < 2; lane++)
      for (int ch = 0; ch < 4; ch++) begin
        video_source source;
        source = agent[lane].source[ch];
        source.lengths_from(source.line + 1, final_lengths[lane][ch]);
        lengths[lane][ch] = int'($floor(real'(final_lengths[lane][ch]) * real'(steps[(ch + lane) % 4]) / 1073741824.0 + 0.5));
      end
    fork
      restart_stores(0, lengths[0]);
      restart_stores(1, lengths[1]);
    join

    // NONSTD falls at the eighth matching line, the comb 2 L + 3 grid samples later. The
    // drift test still sums the steps of the three line ends before the first line of the
    // final length, so the matching lines can begin up to three lines (3,666 samples) later.
    wait_samples(0, agent[0].samples_since_reset + 9000);
    while (agent[0].samples_since_reset < 44000 && !combed_all()) wait_cycles(64);
    for (int lane = 0; lane < 2; lane++) begin
      for (int ch = 0; ch < 4; ch++)
        if (agent[lane].comb_beats[ch] == 0)
          bench_log::error($sformatf("lane %0d channel %0d: no comb after its lines matched L", lane, ch));
      if (agent[lane].flag_beats[1] == 0 || agent[lane].flag_beats[2] == 0 || agent[lane].flag_beats[7] == 0
          || agent[lane].flag_beats[1] == agent[lane].video_beats || agent[lane].flag_beats[2] == agent[lane].video_beats
          || agent[lane].flag_beats[7] == agent[lane].video_beats)
        bench_log::error($sformatf("lane %0d: FIELD, LOCK and VSW did not all take both values", lane));
    end

    // Every queue takes a line flag again at L = 1137, and a reset comes while each channel is
    // locked and in field 1, with flags queued and its pointers far from 0. The lanes restart
    // with the settings of the start, and all state must start afresh: LOCK rises at the fourth
    // good burst and the first flags popped are those of the new lines.
    bench_log::note("stores: reset with flags queued and the bursts locked");
    for (int lane = 0; lane < 2; lane++) begin
      config_beat_t beats[$];
      for (int ch = 0; ch < 4; ch++) beats.push_back(write_reg(lane, ch, INDEX_LINE_LEN, 32'd1137, TAG_LENGTH));
      agent[lane].send_packet(beats);
    end
    wait_config(0);
    wait_config(1);
    for (int lane = 0; lane < 2; lane++)
      for (int ch = 0; ch < 4; ch++) restart_line[lane][ch] = agent[lane].source[ch].line;
    for (int lane = 0; lane < 2; lane++)
      for (int ch = 0; ch < 4; ch++) wait_position(lane, ch, restart_line[lane][ch] + 1, 200);
    agent[0].video_on = 0;
    agent[1].video_on = 0;
    apply_reset(5, 0.6, 0.3);
    for (int lane = 0; lane < 2; lane++)
      for (int ch = 0; ch < 4; ch++) begin
        set_register(lane, ch, INDEX_CTRL, 32'h7);
        set_register(lane, ch, INDEX_LINE_LEN, 32'd16);
        set_register(lane, ch, INDEX_STEP, steps[(ch + lane) % 4]);
      end
    wait_idle();
    for (int lane = 0; lane < 2; lane++) begin
      agent[lane].start_video(-1, cycle + 1);
      for (int ch = 0; ch < 4; ch++) restart_line[lane][ch] = agent[lane].source[ch].line;
    end
    for (int line = 1; line <= 5; line++) begin
      for (int lane = 0; lane < 2; lane++)
        for (int ch = 0; ch < 4; ch++) wait_position(lane, ch, restart_line[lane][ch] + line, 260);
      for (int lane = 0; lane < 2; lane++)
        agent[lane].send_packet('{read_beat(0, INDEX_STATUS, 0), read_beat(1, INDEX_STATUS, 0), read_beat(2, INDEX_STATUS, 0),
                                  read_beat(3, INDEX_STATUS, 0)});
    end
    wait_cycles(400);
  endtask

  // Pull-in time of the specification, in line starts after reset: the worst NTSC case from
  // any phase at the default registers, rounded up to a multiple of 4, plus 4.
  localparam int PULL_IN_LINES = 12;

  // The comb and the notch truncate their sums differently, up to a code each, and weight the
  // interpolation errors of b2 and of its neighbours differently. At about a code of error a
  // grid sample for this chroma, their C may part by up to 4 codes.
  localparam int COMB_NOTCH_BOUND = 4;

  // first line of the console sources in the palcomb run
  localparam int CONSOLE_FROM = 4;

  // Lines after CONSOLE_FROM at whose start NONSTD rises, for channels 0 (228 cycles) and 1
  // (227.37 cycles) of lane 1. A 228-cycle line fails the single-step test from the end of
  // line CONSOLE_FROM on. A 227.37-cycle line with a clean edge steps 34 units off, and its
  // drift first passes DRIFT_TOL at the end of its third line (102 units), two lines later.
  localparam int CONSOLE_RISE[2] = '{4, 6};

  // SCH jitter part of the palcomb run: sync edge levels and burst phases by lane and channel,
  // PAL standard lines on channels 0 to 2 of lane 0, NTSC standard lines on channels 0 to 2 of
  // lane 1, and console lines on channel 3 of each lane
  localparam int JITTER_EDGE[2][4]    = '{'{127, 128, 129, 128}, '{128, 127, 129, 127}};
  localparam int JITTER_DEGREES[2][4] = '{'{10, 15, 330, 20}, '{20, 340, 45, 10}};

  // The noise generators start from this offset, at which the default seed gives a PAL and an
  // NTSC standard channel each four locked lines running whose line start moved, the case that
  // a single-step test flags. Other seeds may lack it, and the run then fails on its own check
  // of the edges.
  localparam int JITTER_NOISE_SEED = 132;

  // Lines after the one whose burst raised LOCK at whose start NONSTD rises on the consoles.
  // Lines of 228 cycles (1,720 samples) step 128 units off, 94 with a moving start and 86 at
  // least with the loop's noise in the model, more than SCH_TOL, so the four locked line ends
  // that follow the lock raise it. Lines of 227.37 cycles (1,715 samples)
  // drift by at least 102 units over four locked lines however the edge moves the start, so
  // they mismatch from the fourth locked line end at the latest, and NONSTD rises three lines
  // later.
  localparam int JITTER_RISE_228 = 4;
  localparam int JITTER_RISE_227 = 7;

  // edge after the one that takes a coefficient beat into an empty FIFO at which the beat's
  // write reaches the coefficient SRAM
  localparam int COEFFICIENT_WRITE_EDGE = 4;

  // read STATUS of every channel of a lane and wait for the four responses
  task automatic read_status(int lane, output bit [15:0] status[4]);
    int count[4];
    int waited;
    bit arrived;
    for (int ch = 0; ch < 4; ch++) count[ch] = agent[lane].read_count[{2'(ch), 4'(INDEX_STATUS)}];
    agent[lane].send_packet('{read_beat(0, INDEX_STATUS, 0), read_beat(1, INDEX_STATUS, 0), read_beat(2, INDEX_STATUS, 0),
                              read_beat(3, INDEX_STATUS, 0)});
    waited = 0;
    arrived = 0;
    while (!arrived && waited < 4000) begin
      wait_cycles(4);
      waited += 4;
      arrived = 1;
      for (int ch = 0; ch < 4; ch++)
        if (agent[lane].read_count[{2'(ch), 4'(INDEX_STATUS)}] == count[ch]) arrived = 0;
    end
    if (!arrived) bench_log::error($sformatf("lane %0d: no response to the STATUS reads", lane));
    for (int ch = 0; ch < 4; ch++) status[ch] = agent[lane].read_value[{2'(ch), 4'(INDEX_STATUS)}];
  endtask

  // a flat field with its burst at a phase from the NCO's sine
  function automatic video_source flat_source(bit pal, int luma, int chroma, real degrees);
    video_source source;
    source = new(pal, PICTURE_LINES);
    source.fixed_level = luma;
    source.colour_every_line = 1;
    source.chroma_amplitude = chroma;
    source.burst_turn = degrees / 360.0;
    // In PAL the first 32 samples still run at the reset step, so the burst is aligned with
    // the NCO as it runs from then on.
    source.carrier_phase = pal ? real'(32 * (longint'(STEP_NTSC) - longint'(STEP_PAL)) % 64'h1_0000_0000) / 4294967296.0 : 0.0;
    return source;
  endfunction

  function automatic void parse_list(string name, ref int values[4]);
    string text;
    if ($value$plusargs({name, "=%s"}, text))
      void'($sscanf(text, "%d,%d,%d,%d", values[0], values[1], values[2], values[3]));
  endfunction

  // The NCO must pull in from any phase, NTSC on lane 0 and PAL on lane 1, within the
  // pull-in time. In PAL the loop settles on the mean of the two burst swings, where VSW
  // follows the swing from line to line.
  task automatic run_pullin();
    int ntsc_degrees[4] = '{100, 125, 150, 175};
    int pal_degrees[4]  = '{40, 50, 60, 70};
    int pal_ppm[4]      = '{0, 5, 10, 15};
    int lines;
    parse_list("ntsc_degrees", ntsc_degrees);
    parse_list("pal_degrees", pal_degrees);
    parse_list("pal_ppm", pal_ppm);
    if (!$value$plusargs("pullin_lines=%d", lines)) lines = PULL_IN_LINES;
    bench_log::error_limit = 100000;
    bench_log::shown_limit = 10;
    bench_log::note($sformatf("pullin: NTSC bursts %0d, %0d, %0d and %0d degrees from the NCO on lane 0, PAL means %0d, %0d, %0d and %0d degrees at %0d, %0d, %0d and %0d ppm on lane 1",
                              ntsc_degrees[0], ntsc_degrees[1], ntsc_degrees[2], ntsc_degrees[3], pal_degrees[0],
                              pal_degrees[1], pal_degrees[2], pal_degrees[3], pal_ppm[0], pal_ppm[1], pal_ppm[2], pal_ppm[3]));
    for (int ch = 0; ch < 4; ch++) begin
      agent[0].source[ch] = flat_source(0, 400, 60, real'(ntsc_degrees[ch]));
      agent[1].source[ch] = flat_source(1, 400, 60, real'(pal_degrees[ch]));
      agent[1].source[ch].carrier = agent[1].source[ch].carrier * (1.0 + 1.0e-6 * real'(pal_ppm[ch]));
      for (int lane = 0; lane < 2; lane++) begin
        agent[lane].source[ch].burst_amplitude = 110;
        agent[lane].source[ch].burst_first = 140;
        agent[lane].source[ch].burst_last = 215;
      end
    end

    apply_reset(4, 0.35, 0.4);
    load_table(0, hann);
    load_table(1, hann);
    for (int ch = 0; ch < 4; ch++) configure_pal(1, ch);
    wait_idle();
    for (int lane = 0; lane < 2; lane++) begin
      agent[lane].forbid_drops = 1;
      agent[lane].start_video(-1, cycle + 1);
    end
    fork
      pull_in(0, lines);
      pull_in(1, lines);
    join
  endtask

  // read STATUS after each line's burst until every channel has locked
  task automatic pull_in(int lane, int lines);
    string     standard;
    int        locked_line[4] = '{-1, -1, -1, -1};
    bit        was_locked[4] = '{0, 0, 0, 0};
    bit        last_vsw[4];
    int        alternations[4] = '{0, 0, 0, 0};
    int        all_locked;
    bit [15:0] status[4];
    standard = lane ? "PAL" : "NTSC";
    all_locked = -1;
    for (int line = 1; line <= lines; line++) begin
      wait_position(lane, 0, line, 400);
      read_status(lane, status);
      for (int ch = 0; ch < 4; ch++) begin
        bit lock;
        bit vsw;
        lock = status[ch][0];
        vsw = status[ch][4];
        if (lock && locked_line[ch] < 0) begin
          locked_line[ch] = line;
          bench_log::note($sformatf("pull-in: lane %0d channel %0d (%s) locked after %0d lines", lane, ch, standard, line));
        end
        if (lane == 1 && lock && was_locked[ch]) begin
          if (vsw == last_vsw[ch])
            bench_log::check_error("pull-in", $sformatf("lane 1 channel %0d: VSW %0d after the bursts of lines %0d and %0d, not alternating under lock",
                                                      ch, vsw, line - 1, line));
          else alternations[ch]++;
        end
        was_locked[ch] = lock;
        last_vsw[ch] = vsw;
      end
      if (all_locked < 0 && locked_line[0] >= 0 && locked_line[1] >= 0 && locked_line[2] >= 0 && locked_line[3] >= 0)
        all_locked = line;
      // PAL reads two more lines to see VSW alternate
      if (all_locked >= 0 && line >= all_locked + (lane ? 2 : 0)) break;
    end
    agent[lane].video_on = 0;

    for (int ch = 0; ch < 4; ch++) begin
      if (locked_line[ch] < 0 || locked_line[ch] > PULL_IN_LINES)
        bench_log::check_error("pull-in", $sformatf("lane %0d channel %0d (%s): LOCK did not rise within the pull-in time of %0d lines",
                                                  lane, ch, standard, PULL_IN_LINES));
      if (lane == 1 && alternations[ch] < 2)
        bench_log::check_error("pull-in", $sformatf("lane 1 channel %0d: VSW alternated %0d times under lock, at least 2 expected",
                                                  ch, alternations[ch]));
    end
  endtask

  // Lane 0 runs PAL with the comb on channels 0 and 1 and the notch on channels 2 and 3, all
  // fed one locked source, then changes to NTSC and loses its burst. Lane 1 runs NTSC with
  // console lines of 228 and 227.37 subcarrier cycles on channels 0 and 1 from line 4.
  task automatic run_palcomb();
    bench_log::error_limit = 100000;
    bench_log::shown_limit = 10;
    bench_log::note("palcomb: lane 0 PAL comb against notch, then NTSC without burst; lane 1 NTSC console lines");
    for (int ch = 0; ch < 4; ch++) begin
      agent[0].source[ch] = flat_source(1, 420, 80, 5.0);
      agent[1].source[ch] = flat_source(0, 400, 60, 5.0);
    end
    agent[1].source[0].lengths_from(CONSOLE_FROM, 1720);
    agent[1].source[1].lengths_from(CONSOLE_FROM, 1715);

    apply_reset(4, 0.55, 0.25);
    load_table(0, hann);
    load_table(1, hann);
    for (int ch = 0; ch < 4; ch++) begin
      set_register(0, ch, INDEX_CTRL, ch < 2 ? 32'h7 : 32'h5);
      set_register(0, ch, INDEX_LINE_LEN, 32'd1135);
      set_register(0, ch, INDEX_STEP, STEP_PAL);
    end
    wait_idle();
    agent[0].pair_check = 1;
    agent[0].pair_bound = COMB_NOTCH_BOUND;
    agent[1].console_check = 1;
    agent[1].console_channel[0] = 1;
    agent[1].console_channel[1] = 1;
    for (int lane = 0; lane < 2; lane++) begin
      agent[lane].forbid_drops = 1;
      agent[lane].start_video(-1, cycle + 1);
    end
    fork
      comb_then_ntsc();
      console_lines();
    join
    sch_jitter();
  endtask

  task automatic comb_then_ntsc();
    bit [15:0] status[4];

    // comb against notch until channels 2 and 3 take the comb as well
    wait_position(0, 0, 7, 500);
    agent[0].pair_check = 0;
    for (int pair = 0; pair < 2; pair++) begin
      bench_log::note($sformatf("PAL comb chroma: channels %0d and %0d, %0d combed beats compared (%0d under lock), C apart by %0d at most",
                                pair, pair + 2, agent[0].pairs_compared[pair], agent[0].pairs_coloured[pair],
                                agent[0].pair_worst[pair]));
      if (agent[0].pairs_coloured[pair] < 1000)
        bench_log::check_error("PAL comb chroma", $sformatf("lane 0: only %0d combed beats of channel %0d under lock compared with channel %0d",
                                                          agent[0].pairs_coloured[pair], pair, pair + 2));
    end

    // every channel PAL with the comb and a lower LOCK_AMP for a line
    agent[0].send_packet('{write_reg(0, 2, INDEX_CTRL, 32'h7), write_reg(0, 3, INDEX_CTRL, 32'h7),
                           write_reg(0, 0, INDEX_THRESH, 32'h0096_0040), write_reg(0, 1, INDEX_THRESH, 32'h0096_0040)});
    agent[0].send_packet('{write_reg(0, 2, INDEX_THRESH, 32'h0096_0040), write_reg(0, 3, INDEX_THRESH, 32'h0096_0040)});

    // The burst of line 8 swings negative, so VSW is 1 when NTSC is written after it.
    wait_position(0, 0, 8, 400);
    read_status(0, status);
    for (int ch = 0; ch < 4; ch++)
      if (!status[ch][0] || !status[ch][4])
        bench_log::check_error("VSW in NTSC", $sformatf("lane 0 channel %0d reads LOCK %0d and VSW %0d before the change to NTSC, both must be 1",
                                                      ch, status[ch][0], status[ch][4]));
    for (int ch = 0; ch < 4; ch++) begin
      agent[0].source[ch].monochrome_from = 9;
      agent[0].source[ch].monochrome_to = 1 << 20;
    end
    agent[0].send_packet('{write_reg(0, 0, INDEX_CTRL, 32'h6), write_reg(0, 1, INDEX_CTRL, 32'h6),
                           write_reg(0, 2, INDEX_CTRL, 32'h6), write_reg(0, 3, INDEX_CTRL, 32'h6)});
    wait_config(0);
    agent[0].vsw_check = 1;
    bench_log::note("VSW in NTSC: lane 0 in NTSC from line 8, without burst from line 9");

    // STATUS shows VSW 0 from the write on
    for (int line = 9; line <= 10; line++) begin
      wait_position(0, 0, line, 400);
      read_status(0, status);
      for (int ch = 0; ch < 4; ch++)
        if (status[ch][4])
          bench_log::check_error("VSW in NTSC", $sformatf("lane 0 channel %0d: STATUS reads VSW 1 in line %0d, in NTSC", ch, line));
    end
    wait_position(0, 0, 10, 1500);
    agent[0].video_on = 0;
    for (int ch = 0; ch < 4; ch++) begin
      bench_log::note($sformatf("VSW in NTSC: lane 0 channel %0d, %0d beats of lines started in NTSC checked", ch, agent[0].vsw_beats[ch]));
      if (agent[0].vsw_beats[ch] < 500)
        bench_log::check_error("VSW in NTSC", $sformatf("lane 0 channel %0d: only %0d beats of lines started in NTSC", ch,
                                                      agent[0].vsw_beats[ch]));
    end
  endtask

  // Four mismatching line starts running raise NONSTD, which reads 1 after the burst of line
  // CONSOLE_FROM + CONSOLE_RISE. One more line is allowed for the grid sample that carries the
  // line flag and for the place of the read in the line.
  task automatic console_lines();
    bit [15:0] status[4];
    for (int line = CONSOLE_FROM; line <= CONSOLE_FROM + CONSOLE_RISE[1] + 1; line++) begin
      wait_position(1, 2, line, 400);
      read_status(1, status);
      for (int ch = 0; ch < 4; ch++) begin
        if (line == CONSOLE_FROM && !status[ch][0])
          bench_log::check_error("console flag", $sformatf("lane 1 channel %0d is not locked when the console lines begin", ch));
        if (!agent[1].console_channel[ch]) begin
          if (status[ch][1])
            bench_log::check_error("console flag", $sformatf("lane 1 channel %0d: STATUS reads NONSTD 1 in line %0d with standard lines",
                                                           ch, line));
        end else if (status[ch][1]) begin
          if (!agent[1].console_flagged[ch])
            bench_log::note($sformatf("console flag: lane 1 channel %0d NONSTD in line %0d", ch, line));
          agent[1].console_flagged[ch] = 1;
        end else if (agent[1].console_flagged[ch] || line >= CONSOLE_FROM + CONSOLE_RISE[ch] + 1) begin
          bench_log::check_error("console flag", $sformatf("lane 1 channel %0d: STATUS reads NONSTD 0 in line %0d, console lines from line %0d",
                                                         ch, line, CONSOLE_FROM));
        end
      end
    end
    agent[1].video_on = 0;
    for (int ch = 0; ch < 2; ch++)
      if (agent[1].console_beats[ch] < 500)
        bench_log::check_error("console flag", $sformatf("lane 1 channel %0d: only %0d beats checked for the notch after NONSTD",
                                                       ch, agent[1].console_beats[ch]));
  endtask

  // A flat field with a noisy sync edge. Its burst of 110 codes lies at samples 140 to 215.
  function automatic video_source jitter_source(bit pal, int sync_edge, int samples, real degrees, int number);
    video_source source;
    source = flat_source(pal, 400, 60, degrees);
    source.burst_amplitude = 110;
    source.burst_first = 140;
    source.burst_last = 215;
    source.edge_level = sync_edge;
    source.noise = 2;
    source.noise_random = new(longint'(seed) * 31 + JITTER_NOISE_SEED + number);
    if (samples != source.nominal_length) source.lengths_from(0, samples);
    return source;
  endfunction

  // Standard sources whose sync edge lies at SYNC_LEVEL within the noise have their line
  // start found at the edge on some lines and one sample later on others. They must keep
  // NONSTD low and take the comb, while consoles with the same edge must still raise NONSTD.
  // The coefficient table loaded before stays through the core reset.
  task automatic sch_jitter();
    string text;
    int    console_length[2] = '{1715, 1720};
    int    step_peak[2] = '{0, 0};
    int    drift_peak[2] = '{0, 0};
    int    moving_peak[2] = '{0, 0};

    // +sch_console_lengths=1716,1716 gives the consoles standard lines, on which their check must fail
    if ($value$plusargs("sch_console_lengths=%s", text))
      void'($sscanf(text, "%d,%d", console_length[0], console_length[1]));
    drain();
    agent[0].vsw_check = 0;
    agent[1].console_check = 0;
    bench_log::note($sformatf("SCH jitter: noisy sync edges, lane 0 PAL on channels 0 to 2 and %0d-sample NTSC console lines on channel 3, lane 1 NTSC on channels 0 to 2 and %0d-sample console lines on channel 3",
                              console_length[0], console_length[1]));
    for (int lane = 0; lane < 2; lane++)
      for (int ch = 0; ch < 4; ch++) begin
        bit pal;
        int samples;
        pal = lane == 0 && ch < 3;
        samples = ch < 3 ? (pal ? 1728 : 1716) : console_length[lane];
        agent[lane].source[ch] = jitter_source(pal, JITTER_EDGE[lane][ch], samples, real'(JITTER_DEGREES[lane][ch]), 4 * lane + ch);
      end

    apply_reset(4, 0.3, 0.6);
    for (int ch = 0; ch < 3; ch++) configure_pal(0, ch);
    wait_idle();
    for (int lane = 0; lane < 2; lane++) begin
      agent[lane].jitter_check = 1;
      agent[lane].jitter_console[3] = 1;
      agent[lane].start_video(-1, cycle + 1);
    end
    fork
      jitter_lines(0);
      jitter_lines(1);
    join

    // report the edges and the model's SCH steps and drifts under lock
    for (int lane = 0; lane < 2; lane++)
      for (int ch = 0; ch < 4; ch++) begin
        video_source source;
        int taken;
        int moving;
        int lines;
        int step;
        int drift;
        source = agent[lane].source[ch];
        taken = 0;
        foreach (source.edge_taken[number]) taken += source.edge_taken[number];
        moving = source.moving_starts(agent[lane].jitter_locked[ch] + 1);
        agent[lane].model.sch_peaks(ch, lines, step, drift);
        bench_log::note($sformatf("SCH jitter: lane %0d channel %0d, %0d samples a line, edge %0d: start at the edge on %0d of %0d lines, at most %0d locked line starts running moved; %0d lines under lock, |d| up to %0d, |s| up to %0d",
                                  lane, ch, source.length, JITTER_EDGE[lane][ch], taken, source.edge_taken.size(), moving,
                                  lines, step, drift));
        if (ch == 3) continue;
        if (step > step_peak[lane]) step_peak[lane] = step;
        if (drift > drift_peak[lane]) drift_peak[lane] = drift;
        if (moving > moving_peak[lane]) moving_peak[lane] = moving;
        if (taken == 0 || taken == source.edge_taken.size())
          bench_log::error($sformatf("lane %0d channel %0d: the line start was found at the same sample on all %0d lines",
                                     lane, ch, source.edge_taken.size()));
      end
    for (int lane = 0; lane < 2; lane++)
      if (moving_peak[lane] < 4)
        bench_log::error($sformatf("lane %0d: no standard channel had its line start move on four locked lines running",
                                   lane));
    bench_log::note($sformatf("SCH jitter: standard sources under lock, largest |d| %0d (PAL) and %0d (NTSC) against SCH_TOL 72, largest |s| %0d (PAL) and %0d (NTSC) against DRIFT_TOL 80",
                              step_peak[0], step_peak[1], drift_peak[0], drift_peak[1]));
  endtask

  // Read STATUS after each line's burst. Once every channel of the lane is locked, run through
  // the bound line of the slower console, far enough for a few hundred of its notch beats.
  task automatic jitter_lines(int lane);
    bit [15:0] status[4];
    int        locked_line[4] = '{-1, -1, -1, -1};
    int        rise;
    int        last_line;
    int        reads[4] = '{0, 0, 0, 0};
    rise = agent[lane].source[3].length > 1716 ? JITTER_RISE_228 : JITTER_RISE_227;
    last_line = PULL_IN_LINES;
    for (int line = 1; line <= last_line; line++) begin
      wait_position(lane, 0, line, 400);
      read_status(lane, status);
      for (int ch = 0; ch < 4; ch++) begin
        bit lock;
        bit nonstd;
        lock = status[ch][0];
        nonstd = status[ch][1];
        if (lock && locked_line[ch] < 0) locked_line[ch] = line;
        if (locked_line[ch] < 0) continue;
        if (!agent[lane].jitter_console[ch]) begin
          reads[ch]++;
          if (nonstd)
            bench_log::check_error("SCH jitter NONSTD", $sformatf("lane %0d channel %0d: STATUS reads NONSTD 1 in line %0d of a standard source, locked from line %0d",
                                                                 lane, ch, line, locked_line[ch]));
        end else if (nonstd) begin
          if (!agent[lane].jitter_flagged[ch])
            bench_log::note($sformatf("SCH jitter console: lane %0d channel %0d NONSTD in line %0d, locked from line %0d, bound line %0d",
                                      lane, ch, line, locked_line[ch], locked_line[ch] + rise));
          agent[lane].jitter_flagged[ch] = 1;
        end else if (agent[lane].jitter_flagged[ch] || line >= locked_line[ch] + rise) begin
          bench_log::check_error("SCH jitter console", $sformatf("lane %0d channel %0d: STATUS reads NONSTD 0 in line %0d, console lines of %0d samples locked from line %0d",
                                                                lane, ch, line, agent[lane].source[ch].length, locked_line[ch]));
        end
      end
      if (locked_line[0] >= 0 && locked_line[1] >= 0 && locked_line[2] >= 0 && locked_line[3] >= 0) begin
        int latest;
        latest = locked_line[0];
        for (int ch = 1; ch < 4; ch++) if (locked_line[ch] > latest) latest = locked_line[ch];
        last_line = latest + JITTER_RISE_227;
      end
    end
    wait_position(lane, 0, last_line, 1300);
    agent[lane].video_on = 0;
    agent[lane].jitter_locked = locked_line;

    for (int ch = 0; ch < 4; ch++) begin
      if (locked_line[ch] < 0) begin
        bench_log::error($sformatf("lane %0d channel %0d: LOCK did not rise within the pull-in time of %0d lines", lane, ch,
                                   PULL_IN_LINES));
      end else if (agent[lane].jitter_console[ch]) begin
        bench_log::note($sformatf("SCH jitter console: lane %0d channel %0d, %0d beats checked for NONSTD and the notch after NONSTD read 1",
                                  lane, ch, agent[lane].jitter_console_beats[ch]));
        if (agent[lane].jitter_console_beats[ch] < 300)
          bench_log::check_error("SCH jitter console", $sformatf("lane %0d channel %0d: only %0d beats checked for the notch after NONSTD",
                                                                lane, ch, agent[lane].jitter_console_beats[ch]));
      end else begin
        bench_log::note($sformatf("SCH jitter: lane %0d channel %0d, %0d beats and %0d STATUS reads after lock checked for NONSTD 0 (%0d beats with NONSTD 1), %0d beats of the flat field checked for the comb (%0d from the notch)",
                                  lane, ch, agent[lane].jitter_beats[ch], reads[ch], agent[lane].jitter_flagged_beats[ch],
                                  agent[lane].jitter_flat[ch], agent[lane].jitter_notched_beats[ch]));
        if (agent[lane].jitter_beats[ch] < 5000 || reads[ch] < 6)
          bench_log::check_error("SCH jitter NONSTD", $sformatf("lane %0d channel %0d: only %0d beats and %0d STATUS reads checked",
                                                               lane, ch, agent[lane].jitter_beats[ch], reads[ch]));
        if (agent[lane].jitter_flat[ch] < 3000)
          bench_log::check_error("SCH jitter comb", $sformatf("lane %0d channel %0d: only %0d beats of the flat field checked for the comb",
                                                             lane, ch, agent[lane].jitter_flat[ch]));
      end
    end
  endtask

  // A core reset that lands while a coefficient write stands at the SRAM pins. The write
  // rewrites the value that the table already holds, so the table is the same whether the
  // interface's rule lets it land or lose it, and the model needs no unknown entry.
  task automatic run_coefreset();
    int    write_edge;
    int    rounds;
    real   asserts[4] = '{0.45, 0.3, 0.6, 0.75};
    bench_log::error_limit = 100000;
    bench_log::shown_limit = 10;
    if (!$value$plusargs("write_edge=%d", write_edge)) write_edge = COEFFICIENT_WRITE_EDGE;
    bench_log::note("coefreset: core resets while a coefficient write is at the SRAM pins, then video with the table as loaded");
    for (int lane = 0; lane < 2; lane++)
      for (int ch = 0; ch < 4; ch++) begin
        agent[lane].source[ch] = new_source(lane == 1, PICTURE_SINE, ch);
        agent[lane].source[ch].sine_cycles[0] = 0.037 + 0.041 * real'(ch) + 0.013 * real'(lane);
      end

    apply_reset(4, 0.3, 0.3);
    load_table(0, hann);
    load_table(1, hann);
    wait_idle();
    wait_cycles(16);

    for (int round = 0; round < 4; round++) begin
      int     phase;
      int     tap;
      longint taken;
      phase = 9 + 17 * round;
      tap = (3 * round + 1) % 8;
      taken = agent[0].coefficient_taken;
      for (int lane = 0; lane < 2; lane++) agent[lane].send(coefficient_beat(phase, tap, hann.value[phase][tap]));
      while (agent[0].coefficient_taken == taken) wait_cycles(1);
      taken = agent[0].coefficient_taken;

      // assert the reset in the cycle before the edge of the write, while the pins show it
      while (cycle < taken + write_edge - 2) wait_cycles(1);
      bench_log::note($sformatf("coefreset: round %0d, phase %0d tap %0d taken at edge %0d, reset asserted %.2f of a cycle after edge %0d",
                                round, phase, tap, taken, asserts[round], taken + write_edge - 1));
      apply_reset(4 + round, asserts[round], 0.3);
      wait_cycles(8);
    end

    // Video through every phase of the table, with short lines so that beats leave at once.
    // The loop is off, so that the grid and the table alone set each beat.
    for (int lane = 0; lane < 2; lane++)
      for (int ch = 0; ch < 4; ch++) begin
        set_register(lane, ch, INDEX_CTRL, 32'h0);
        set_register(lane, ch, INDEX_LINE_LEN, 32'd16);
      end
    wait_idle();
    for (int lane = 0; lane < 2; lane++) begin
      agent[lane].forbid_drops = 1;
      agent[lane].start_video(1500, cycle + 1);
    end
    wait_video();
    drain();
    for (int lane = 0; lane < 2; lane++) begin
      bench_log::note($sformatf("coefficient SRAM reset: lane %0d, %0d video beats after the resets, %0d differ from the model",
                                lane, agent[lane].video_beats, agent[lane].model_mismatches));
      if (agent[lane].model_mismatches > 0)
        bench_log::check_error("coefficient SRAM reset", $sformatf("lane %0d: %0d beats after the resets differ from the model with the table as loaded",
                                                                 lane, agent[lane].model_mismatches));
      if (agent[lane].video_beats < 2000)
        bench_log::check_error("coefficient SRAM reset", $sformatf("lane %0d: only %0d video beats after the resets", lane,
                                                                 agent[lane].video_beats));
    end
    divider_order();
  endtask

  // Single STEP writes that leave channel 0 or 1 alone waiting for the shared divider, just
  // after it served the channel two places or one place before. In the passes of one place
  // that channel asks again every third turn, so that a round robin that keeps passing the
  // waiting channel by shows as well. Each waiting channel takes a step far from its last, so
  // that a stale reciprocal moves the crossing indexes of its grid once the step applies.
  // A division started for the wrong channel when the waiting one is three places on delays
  // it no more than the round robin already allows, so its reciprocal is still in time and no
  // pass aims at that case.
  task automatic divider_order();
    int        ahead[4]    = '{2, 3, 3, 0};
    int        waiting[4]  = '{0, 1, 0, 1};
    int        rewrites[4] = '{0, 0, 21, 21};
    bit [31:0] steps[4]    = '{STEP_PAL, STEP_PAL, STEP_NTSC, STEP_NTSC};
    longint    mismatches[2];
    longint    beats[2];
    bench_log::note("step divider order: STEP writes that leave channel 0 or 1 alone waiting for the divider");
    for (int lane = 0; lane < 2; lane++) begin
      script_item_t items[$];
      mismatches[lane] = agent[lane].model_mismatches;
      beats[lane] = agent[lane].channel_beats[0] + agent[lane].channel_beats[1];
      for (int k = 0; k < 8; k++) items.push_back(script_sample());
      for (int pass = 0; pass < 4; pass++) begin
        // Write the channel ahead twice, so that the divider ends on it whatever the pass
        // before left waiting.
        for (int i = 0; i < 2; i++) begin
          items.push_back(script_beat(write_reg(lane, ahead[pass], INDEX_STEP, shadow[lane][ahead[pass]][INDEX_STEP])));
          for (int k = 0; k < 8; k++) items.push_back(script_sample());
        end
        items.push_back(script_beat(write_reg(lane, waiting[pass], INDEX_STEP, steps[pass])));
        for (int i = 0; i < rewrites[pass]; i++) begin
          items.push_back(script_beat(write_reg(lane, ahead[pass], INDEX_STEP, shadow[lane][ahead[pass]][INDEX_STEP])));
          items.push_back(script_sample());
          items.push_back(script_sample());
        end
        for (int k = 0; k < 40; k++) items.push_back(script_sample());
      end
      agent[lane].script = items;
      agent[lane].start_video(16, cycle + 1);
    end
    wait_video();
    drain();

    // Judge each lane by its beats since the first write. A beat that differs from the model
    // is left out of the channel counts, so it is added back.
    for (int lane = 0; lane < 2; lane++) begin
      mismatches[lane] = agent[lane].model_mismatches - mismatches[lane];
      beats[lane] = agent[lane].channel_beats[0] + agent[lane].channel_beats[1] + mismatches[lane] - beats[lane];
      bench_log::note($sformatf("step divider order: lane %0d, %0d video beats of channels 0 and 1, %0d beats differ from the model",
                                lane, beats[lane], mismatches[lane]));
      if (mismatches[lane] > 0)
        bench_log::check_error("step divider order", $sformatf("lane %0d: %0d beats differ from the model after STEP writes of single channels, as from a reciprocal that lags its step",
                                                             lane, mismatches[lane]));
      if (beats[lane] < 300)
        bench_log::check_error("step divider order", $sformatf("lane %0d: only %0d video beats of channels 0 and 1 after the STEP writes",
                                                             lane, beats[lane]));
    end
  endtask

  // every register, both halves, clamps, unnamed bits, then video with random settings
  task automatic run_registers();
    bit [31:0] lengths[10] = '{32'd0, 32'd15, 32'd16, 32'd17, 32'd1136, 32'd1137, 32'd1138, 32'd2047, 32'hFFFF_F9F4, 32'd910};
    bit [31:0] steps[10]   = '{32'h0, 32'h0FFF_FFFF, 32'h1000_0000, 32'h1000_0001, 32'h3FFF_FFFE, 32'h3FFF_FFFF,
                               32'h4000_0000, 32'hFFFF_FFFF, 32'h8000_0000, STEP_NTSC};
    bench_log::note("registers: reset values");
    apply_reset(4, 0.6, 0.2);
    for (int lane = 0; lane < 2; lane++)
      for (int ch = 0; ch < 4; ch++)
        for (int index = 0; index < 16; index++) check_register(lane, ch, index);
    for (int lane = 0; lane < 2; lane++)
      for (int i = 0; i < 4; i++) agent[lane].send(no_operation_beat({random.next(), 6'(random.range(0, 63))}));
    wait_idle();

    bench_log::note("registers: random writes to every index, read back");
    for (int lane = 0; lane < 2; lane++)
      for (int ch = 0; ch < 4; ch++)
        for (int index = 0; index < 16; index++) set_register(lane, ch, index, random.next());
    for (int lane = 0; lane < 2; lane++)
      for (int ch = 0; ch < 4; ch++)
        for (int index = 0; index < 16; index++) begin
          bit [30:0] filler;
          filler = 31'(random.next());
          agent[lane].send(read_beat(ch, index, 0, 1, shadow[lane][ch][index], filler));
          agent[lane].send(read_beat(ch, index, 1, 1, shadow[lane][ch][index], filler));
        end
    wait_idle();

    bench_log::note("registers: clamps of LINE_LEN and STEP");
    for (int i = 0; i < 10; i++)
      for (int lane = 0; lane < 2; lane++) begin
        set_register(lane, (i + lane) % 4, INDEX_LINE_LEN, lengths[i]);
        check_register(lane, (i + lane) % 4, INDEX_LINE_LEN);
        set_register(lane, (i + 2) % 4, INDEX_STEP, steps[i]);
        check_register(lane, (i + 2) % 4, INDEX_STEP);
        check_register(lane, (i + 2) % 4, INDEX_INTEG);
      end
    wait_idle();

    bench_log::note("registers: video with random settings in every channel");
    for (int lane = 0; lane < 2; lane++)
      for (int ch = 0; ch < 4; ch++) agent[lane].source[ch] = new_source(lane == 1, ch % 2 ? PICTURE_BARS : PICTURE_LINES, ch);
    for (int lane = 0; lane < 2; lane++)
      for (int p = 0; p < 64; p++)
        for (int t = 0; t < 8; t++) agent[lane].send(coefficient_beat(p, t, hann.value[p][t], 17'(random.next())));
    for (int lane = 0; lane < 2; lane++)
      for (int ch = 0; ch < 4; ch++) begin
        bit pal;
        pal = random.chance(50) ? 1'(lane) : 1'(random.range(0, 1));
        set_register(lane, ch, INDEX_CTRL, {29'd0, random.chance(70), random.chance(70), pal});
        set_register(lane, ch, INDEX_LINE_LEN, 32'(random.range(16, 300)));
        set_register(lane, ch, INDEX_STEP, (pal ? STEP_PAL : STEP_NTSC) + 32'(random.range(-20000, 20000)));
        set_register(lane, ch, INDEX_SYNC_LEVEL, 32'(random.range(100, 160)));
        set_register(lane, ch, INDEX_BLANK_LEVEL, 32'(random.range(200, 280)));
        set_register(lane, ch, INDEX_BURST, {9'd0, 7'(random.range(20, 80)), 5'd0, 11'(random.range(100, 200))});
        set_register(lane, ch, INDEX_THRESH, {16'(random.range(0, 600)), 16'(random.range(0, 300))});
        set_register(lane, ch, INDEX_LOOP, {20'd0, 4'(random.range(4, 12)), 4'(random.range(0, 8)), 4'(random.range(0, 10))});
      end
    wait_idle();
    for (int lane = 0; lane < 2; lane++) agent[lane].start_video(3000, cycle + 1);
    while (agent[0].video_on || agent[1].video_on) begin
      wait_cycles(600);
      for (int lane = 0; lane < 2; lane++)
        if (agent[lane].video_on && agent[lane].packets.size() == 0) status_packet(lane);
    end

    // Step requests of every channel, then again after a few samples, at the highest sample rate:
    // the step and its reciprocal must still change together 32 samples later.
    bench_log::note("registers: step requests at the highest sample rate");
    for (int lane = 0; lane < 2; lane++) begin
      int order[12] = '{0, 2, 3, 1, 2, 0, 1, 3, 2, 1, 0, 3};
      script_item_t items[$];
      for (int round = 0; round < 12; round++) begin
        for (int again = 0; again < 2; again++) begin
          for (int ch = 0; ch < 4; ch++) begin
            int        target;
            bit [31:0] nominal;
            target = (ch + round) % 4;
            nominal = shadow[lane][target][INDEX_CTRL][0] ? STEP_PAL : STEP_NTSC;
            // Steps far apart give reciprocals far apart, so that a lost or late division shows.
            if (round % 3 == 1) nominal = 32'(random.range(32'h1000_0000, 32'h3FFF_FFFF));
            items.push_back(script_beat(write_reg(lane, target, INDEX_STEP, nominal + 32'(random.range(-40000, 40000)))));
          end
          for (int k = 0; k < (again ? 40 : round % 6); k++) items.push_back(script_sample());
        end
      end

      // Then single requests with the loops off, each one, two or three channels after the one
      // divided before it, so that a division that never starts leaves a stale reciprocal.
      for (int ch = 0; ch < 4; ch++)
        items.push_back(script_beat(write_reg(lane, ch, INDEX_CTRL, shadow[lane][ch][INDEX_CTRL] & 32'h3)));
      foreach (order[i]) begin
        items.push_back(script_beat(write_reg(lane, order[i], INDEX_STEP, 32'(random.range(32'h1000_0000, 32'h3FFF_FFFF)))));
        for (int k = 0; k < 48; k++) items.push_back(script_sample());
      end
      agent[lane].script = items;
      agent[lane].start_video(600, cycle + 1);
    end
    wait_video();
    drain();
    for (int lane = 0; lane < 2; lane++) begin
      for (int ch = 0; ch < 4; ch++)
        for (int index = 0; index <= INDEX_THRESH; index++) check_register(lane, ch, index);
      read_all(lane);
    end
    drain();
  endtask

endmodule
