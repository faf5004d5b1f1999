// Line-store schedule testbench

package scr_store_pkg;

  import scr_model_pkg::scr_beat_t;
  import scr_model_pkg::scr_lane_model;

  localparam bit [31:0] STEP_NTSC = 32'h21F0_7C1F;
  localparam bit [31:0] STEP_PAL  = 32'h2A09_8ACB;
  localparam bit [31:0] STEP_FAST = 32'h3FFF_FFFF;

  // register indexes
  localparam int INDEX_CTRL        = 0;
  localparam int INDEX_LINE_LEN    = 1;
  localparam int INDEX_STEP        = 2;
  localparam int INDEX_SYNC_LEVEL  = 4;
  localparam int INDEX_BLANK_LEVEL = 5;
  localparam int INDEX_BURST       = 6;
  localparam int INDEX_THRESH      = 7;
  localparam int INDEX_STATUS      = 8;
  localparam int INDEX_MEASURE     = 10;
  localparam int INDEX_OVERFLOW    = 13;

  // An empty burst window at h_count 2047 ends a burst at every sample once
  // h_count has saturated, and with LOCK_AMP 0 each of them is good, so that
  // every channel locks 2051 samples after a reset without any line start.
  localparam bit [31:0] BURST_SATURATED = 32'h0000_07FF;

  // Cycles from the start of a group to its east beat, as release 3.0's RTL
  // gives them: a video beat of channel k leaves 12 + k cycles after its
  // sample group starts, a read response 12 cycles after its configuration
  // group starts
  localparam int LATENCY_VIDEO    = 12;
  localparam int LATENCY_RESPONSE = 12;

  // samples that never cross the sync level, and the one sync sample of a line
  localparam int LEVEL_LOW  = 140;
  localparam int LEVEL_HIGH = 1000;
  localparam int LEVEL_SYNC = 16;

  class store_log;
    static int     errors = 0;
    static longint cycle = 0;

    static function void error(string text);
      errors++;
      $display("ERROR [%0d] %s", cycle, text);
      if (errors >= 10) begin
        $display("stopped after %0d errors", errors);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    static function void note(string text);
      $display("[%0d] %s", cycle, text);
    endfunction
  endclass

  // xorshift generator, the same stimulus in every simulator
  class store_random;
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
  endclass

  // configuration beats
  function automatic bit [39:0] write_beat(int channel, int index, bit [31:0] data);
    return {2'b00, 2'(channel), 4'(index), data};
  endfunction

  function automatic bit [39:0] read_beat(int channel, int index, bit half, bit [30:0] filler = 0);
    return {2'b10, 2'(channel), 4'(index), filler, half};
  endfunction

  function automatic bit [39:0] coefficient_beat(int phase, int tap, int value);
    return {2'b01, 6'(phase), 1'b0, 3'(tap), 16'd0, 12'(value)};
  endfunction

  function automatic bit [39:0] no_operation_beat(bit [37:0] payload);
    return {2'b11, payload};
  endfunction

  // Linear interpolation between taps 3 and 4, so that the grid samples keep
  // the full spread of the random input
  function automatic int coefficient(int phase, int tap);
    if (tap == 3) return 1024 - 16 * phase;
    if (tap == 4) return 16 * phase;
    return 0;
  endfunction

  function automatic string describe(bit [1:0] dest, bit [31:0] data);
    if (data[31])
      return $sformatf("dest %0d response address %0d half %0d value %04h", dest, data[29:24], data[30], data[15:0]);
    return $sformatf("dest %0d Y %0d C %0d line %0d field %0d lock %0d nonstd %0d notch %0d quad %0d vsw %0d (%08h)",
                     dest, data[10:0], $signed(data[21:11]), data[22], data[23], data[24], data[25], data[26],
                     data[28:27], data[29], data);
  endfunction

  // Random samples of one channel, with a sync sample at each planned line
  // start. The plan counts samples from the last core reset, as h_count does.
  class channel_source;
    store_random random;
    int          count;
    int          sync_at[$];

    function new(longint seed);
      random = new(seed);
      count = 0;
    endfunction

    function void restart();
      count = 0;
      sync_at.delete();
    endfunction

    // lines of period samples from sample first on
    function void plan_lines(int first, int period, int number);
      for (int i = 0; i < number; i++) sync_at.push_back(first + i * period);
    endfunction

    function int next();
      int x;
      if (sync_at.size() > 0 && sync_at[0] == count) begin
        void'(sync_at.pop_front());
        x = LEVEL_SYNC;
      end else begin
        x = random.range(LEVEL_LOW, LEVEL_HIGH);
      end
      count++;
      return x;
    endfunction
  endclass

  class config_packet;
    bit [39:0] beats[$];
  endclass

  // How a lane's west beats are spaced
  typedef enum int {
    PACE_IDLE,   // configuration only, one beat every four cycles
    PACE_FULL,   // a group every four cycles; a configuration beat takes a sample's place
    PACE_VIDEO   // samples at 27 MS/s with a cycle of jitter, packets between them
  } pace_t;

  // stimulus, reference model and checks of one lane
  class lane_agent;
    int            lane;
    scr_lane_model model;
    channel_source source[4];
    store_random   random;
    real           sample_cycles;

    // beat on the west port
    bit            drive_valid;
    bit            drive_user;
    bit [39:0]     drive_data;

    // spacing of the beats
    pace_t         pace;
    int            samples_left;
    bit            schedule_pending;
    longint        next_slot;
    longint        schedule_base;
    longint        schedule_index;
    longint        last_sample_cycle;
    longint        last_packet_start;
    longint        next_config_cycle;
    int            samples_since_reset;

    // configuration packets
    config_packet  packets[$];
    config_packet  current;

    // east stream
    longint        enqueued[$];
    int            latency[5];
    longint        video_beats;
    longint        responses;
    longint        comb_beats[4];
    longint        line_beats[4];
    longint        comb_since_restart[4];
    int            restarts[4];
    int            restarts_combed[4];
    bit [1:0]      last_dest;
    longint        last_video_cycle;
    bit [1:0]      last_video_dest;
    int            turn_length;
    longint        turn_start;
    longint        full_turns;
    longint        dense_turns;

    function new(int number, int seed, real cycles_a_sample);
      lane = number;
      model = new();
      random = new(longint'(seed) * 11 + number);
      for (int ch = 0; ch < 4; ch++) source[ch] = new(longint'(seed) * 101 + 13 * number + ch);
      sample_cycles = cycles_a_sample;
      drive_valid = 0;
      drive_user = 0;
      drive_data = '0;
      pace = PACE_IDLE;
      samples_left = 0;
      current = null;
      video_beats = 0;
      responses = 0;
      full_turns = 0;
      dense_turns = 0;
      for (int ch = 0; ch < 4; ch++) begin
        comb_beats[ch] = 0;
        line_beats[ch] = 0;
        comb_since_restart[ch] = 0;
        restarts[ch] = 0;
        restarts_combed[ch] = 0;
      end
      core_reset();
    endfunction

    // core_rst_n fell: beats in flight are lost and the schedule restarts
    function void core_reset();
      model.reset();
      enqueued.delete();
      packets.delete();
      current = null;
      pace = PACE_IDLE;
      samples_left = 0;
      schedule_pending = 1;
      last_packet_start = -1000;
      samples_since_reset = 0;
      for (int i = 0; i < 5; i++) latency[i] = 0;
      for (int ch = 0; ch < 4; ch++) source[ch].restart();
      last_dest = 2'd0;
      last_video_cycle = -10;
      turn_length = 0;
      turn_start = -10;
    endfunction

    function void send(bit [39:0] beat);
      config_packet packet;
      packet = new();
      packet.beats.push_back(beat);
      packets.push_back(packet);
    endfunction

    function void send_packet(bit [39:0] beats[$]);
      config_packet packet;
      packet = new();
      packet.beats = beats;
      packets.push_back(packet);
    endfunction

    function void start(pace_t kind, int samples);
      pace = kind;
      samples_left = samples;
      schedule_pending = 1;
    endfunction

    function void stop();
      pace = PACE_IDLE;
      samples_left = 0;
    endfunction

    function bit config_done();
      return packets.size() == 0 && current == null;
    endfunction

    function bit video_on();
      return pace != PACE_IDLE;
    endfunction

    // note the restart of a channel's stores by a LINE_LEN write
    function void note_restart(int ch);
      restarts[ch]++;
      if (comb_since_restart[ch] > 0) restarts_combed[ch]++;
      comb_since_restart[ch] = 0;
    endfunction

    // the model takes the edge with the port values that the design saw
    function void accept(longint cycle);
      int unsigned dropped;
      int          queued;
      dropped = model.beats_dropped;
      queued = model.expected.size();
      model.clock(drive_valid, drive_user, drive_data);
      for (int i = queued; i < model.expected.size(); i++) enqueued.push_back(cycle);
      if (model.beats_dropped != dropped)
        store_log::error($sformatf("lane %0d dropped a %s beat", lane, drive_user ? "configuration" : "sample"));
      if (drive_valid && drive_user && drive_data[39:38] == 2'b00 && drive_data[35:32] == 4'(INDEX_LINE_LEN))
        note_restart(int'(drive_data[37:36]));
    endfunction

    function void check_output(longint cycle, bit active, bit valid, bit [31:0] data, bit [1:0] dest);
      scr_beat_t beat;
      longint    sent;
      int        category;
      longint    age;
      if (!active) begin
        if (valid) store_log::error($sformatf("lane %0d: beat while the lane is held in reset: %s", lane, describe(dest, data)));
        return;
      end

      // tdest holds the channel of the last beat, 0 before the first
      if (!valid) begin
        if (dest !== last_dest)
          store_log::error($sformatf("lane %0d: tdest %0d between beats, not %0d", lane, dest, last_dest));
      end else begin
        last_dest = dest;
      end

      // an expected beat that is overdue
      if (!valid) begin
        if (enqueued.size() == 0) return;
        category = category_of(model.expected[0]);
        age = cycle - enqueued[0];
        if (age > latency_of(category)) begin
          store_log::error($sformatf("lane %0d: expected beat missing %0d cycles after its group: %s", lane, age,
                                     describe(model.expected[0].tdest, model.expected[0].tdata)));
          void'(model.expected.pop_front());
          void'(enqueued.pop_front());
        end
        return;
      end

      if (model.expected.size() == 0) begin
        store_log::error($sformatf("lane %0d: beat that the model does not expect: %s", lane, describe(dest, data)));
        return;
      end
      beat = model.expected.pop_front();
      sent = enqueued.pop_front();
      if (beat.tdest != dest || beat.tdata != data) begin
        store_log::error($sformatf("lane %0d: beat differs from the model\n    expected %s\n    got      %s\n    channel sample %0d",
                                   lane, describe(beat.tdest, beat.tdata), describe(dest, data), beat.channel_sample));
        return;
      end

      // release 3.0's latency from the group
      category = category_of(beat);
      age = cycle - sent;
      latency[category] = int'(age);
      if (age != latency_of(category))
        store_log::error($sformatf("lane %0d: beat left %0d cycles after its group, not %0d: %s", lane, age,
                                   latency_of(category), describe(dest, data)));

      if (data[31]) begin
        responses++;
        return;
      end
      video_beats++;
      count_turn(cycle, dest);
      if (!data[26]) begin
        comb_beats[dest]++;
        comb_since_restart[dest]++;
      end
      if (data[22]) line_beats[dest]++;
    endfunction

    // Count the groups whose four channels each gave a grid sample, as
    // video beats of channels 0 to 3 on consecutive cycles, and those that
    // start four cycles after the one before, with no cycle between
    local function void count_turn(longint cycle, bit [1:0] dest);
      if (dest == 2'd0) turn_length = 1;
      else if (cycle == last_video_cycle + 1 && dest == last_video_dest + 2'd1 && turn_length > 0) turn_length++;
      else turn_length = 0;
      if (turn_length == 4) begin
        full_turns++;
        if (cycle - 3 == turn_start + 4) dense_turns++;
        turn_start = cycle - 3;
      end
      last_video_cycle = cycle;
      last_video_dest = dest;
    endfunction

    local function int latency_of(int category);
      return category == 4 ? LATENCY_RESPONSE : LATENCY_VIDEO + category;
    endfunction

    local function int category_of(scr_beat_t beat);
      return beat.is_video ? int'(beat.tdest) : 4;
    endfunction

    // the beat for the next edge
    function void choose(longint next_cycle, bit next_active);
      bit [31:0] filler;
      filler = random.next();
      drive_valid = 0;
      drive_user = filler[0];
      drive_data = {filler[15:8], random.next()};
      if (!next_active) begin
        // the lane must ignore tvalid while reset is acting
        drive_valid = filler[1];
        schedule_pending = 1;
        return;
      end
      if (schedule_pending) begin
        schedule_pending = 0;
        next_slot = next_cycle;
        schedule_base = next_cycle;
        schedule_index = 0;
        last_sample_cycle = next_cycle - 5;
        next_config_cycle = next_cycle;
      end

      // a packet goes on in consecutive cycles
      if (current != null) begin
        present_config(current.beats.pop_front());
        if (current.beats.size() == 0) current = null;
        return;
      end

      case (pace)
        PACE_IDLE: begin
          if (packets.size() > 0 && next_cycle >= next_config_cycle) begin
            present_next_config();
            next_config_cycle = next_cycle + 4;
          end
        end
        PACE_FULL: begin
          if (next_cycle >= next_slot) begin
            next_slot = next_cycle + 4;
            if (packets.size() > 0) present_next_config();
            else present_sample();
          end
        end
        PACE_VIDEO: begin
          if (next_cycle >= next_slot) begin
            present_sample();
            last_sample_cycle = next_cycle;
            schedule_next();
          end else if (packets.size() > 0 && next_cycle - last_packet_start >= 128
                       && next_cycle + packets[0].beats.size() - 1 < next_slot) begin
            current = packets.pop_front();
            last_packet_start = next_cycle;
            present_config(current.beats.pop_front());
            if (current.beats.size() == 0) current = null;
          end
        end
        default: ;
      endcase
    endfunction

    local function void present_next_config();
      present_config(packets[0].beats.pop_front());
      if (packets[0].beats.size() == 0) void'(packets.pop_front());
    endfunction

    local function void present_config(bit [39:0] beat);
      drive_valid = 1;
      drive_user = 1;
      drive_data = beat;
    endfunction

    local function void present_sample();
      bit [39:0] data;
      for (int ch = 0; ch < 4; ch++) data[10 * ch +: 10] = 10'(source[ch].next());
      drive_valid = 1;
      drive_user = 0;
      drive_data = data;
      samples_since_reset++;
      if (samples_left > 0) begin
        samples_left--;
        if (samples_left == 0) pace = PACE_IDLE;
      end
    endfunction

    // 27 MS/s on the core_clk grid, with a cycle of jitter and gaps of 3 to 7 cycles
    local function void schedule_next();
      longint ideal;
      longint candidate;
      schedule_index++;
      ideal = schedule_base + longint'($floor(real'(schedule_index) * sample_cycles));
      candidate = ideal + random.range(-1, 1);
      if (candidate - last_sample_cycle < 3 || candidate - last_sample_cycle > 7) candidate = ideal;
      if (candidate - last_sample_cycle < 3) candidate = last_sample_cycle + 3;
      next_slot = candidate;
    endfunction
  endclass

endpackage

module scr_store_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import scr_store_pkg::*;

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

  string       test_name;
  int          seed;
  real         core_period;
  real         fs_period;
  longint      watchdog_cycles;
  bit          started;
  longint      cycle;
  int          edges_after_release;
  bit          edge_active;
  bit          reset_seen;
  lane_agent   agent[2];
  store_random random;
  bit [41:0]   lane0_beat;
  bit [41:0]   lane1_beat;

  // set up and run the test named by +test
  initial begin
    started = 0;
    cycle = 0;
    edges_after_release = 0;
    edge_active = 0;
    reset_seen = 0;
    core_clk = 0;
    fs_clk = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    fsb_n2s_in = '0;
    fsb_s2n_in = '0;
    s0_axis_tdata = '0;
    s0_axis_tvalid = 0;
    s0_axis_tuser = 0;
    s1_axis_tdata = '0;
    s1_axis_tvalid = 0;
    s1_axis_tuser = 0;
    // core_rst_n starts high so that its assertion is a falling edge
    core_rst_n = 1;

    if (!$value$plusargs("test=%s", test_name)) test_name = "fastest";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 6.666;
    fs_period = 7.518;
    random = new(longint'(seed) + 29);
    agent[0] = new(0, seed, 1000.0 / (27.0 * core_period));
    agent[1] = new(1, seed, 1000.0 / (27.0 * core_period));

    case (test_name)
      "longest":  watchdog_cycles = 45000;
      "shortest": watchdog_cycles = 30000;
      "fastest":  watchdog_cycles = 40000;
      "restart":  watchdog_cycles = 50000;
      "config":   watchdog_cycles = 50000;
      "reset":    watchdog_cycles = 60000;
      default:    watchdog_cycles = 1000;
    endcase
    $display("scr_store_tb: test %s, seed %0d, core_clk %.3f ns", test_name, seed, core_period);
    started = 1;

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(1.3);
        forever #(fs_period / 2.0) fs_clk = ~fs_clk;
      end
    join_none

    case (test_name)
      "longest":  run_longest();
      "shortest": run_shortest();
      "fastest":  run_fastest();
      "restart":  run_restart();
      "config":   run_config();
      "reset":    run_reset();
      default:    store_log::error($sformatf("no test named %s", test_name));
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
    edge_active = reset_seen && core_rst_n && edges_after_release >= 3;
  end

  // Serve both lanes half a cycle after each edge: the model takes the edge's inputs, the east
  // ports are checked, and the beats for the next edge are driven.
  always @(negedge core_clk) begin
    if (started) begin
      store_log::cycle = cycle;
      lane0_beat = serve(0, m0_axis_tvalid, m0_axis_tdata, m0_axis_tdest);
      lane1_beat = serve(1, m1_axis_tvalid, m1_axis_tdata, m1_axis_tdest);
      {s0_axis_tvalid, s0_axis_tuser, s0_axis_tdata} = lane0_beat;
      {s1_axis_tvalid, s1_axis_tuser, s1_axis_tdata} = lane1_beat;
      if (cycle > 0 && cycle % 10000 == 0) progress();
    end
  end

  // The beat for the next edge is passed back as the result, as the port is
  // driven from the module and not from the class member.
  function automatic bit [41:0] serve(int lane, logic valid, logic [31:0] data, logic [1:0] dest);
    bit active;
    bit next_active;
    active = edge_active && core_rst_n;
    next_active = reset_seen && core_rst_n && edges_after_release >= 2;
    if (active) agent[lane].accept(cycle);
    if (reset_seen) agent[lane].check_output(cycle, active, valid === 1'b1, data, dest);
    agent[lane].choose(cycle + 1, next_active);
    return {agent[lane].drive_valid, agent[lane].drive_user, agent[lane].drive_data};
  endfunction

  function automatic void progress();
    $display("[%0d] lane 0: %0d samples, %0d video, %0d responses; lane 1: %0d samples, %0d video, %0d responses",
             cycle, agent[0].samples_since_reset, agent[0].video_beats, agent[0].responses,
             agent[1].samples_since_reset, agent[1].video_beats, agent[1].responses);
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
    while (!agent[0].config_done() || !agent[1].config_done() || agent[0].video_on() || agent[1].video_on())
      wait_cycles(1);
  endtask

  task automatic wait_samples(int lane, int count);
    while (agent[lane].samples_since_reset < count) wait_cycles(1);
  endtask

  task automatic wait_more_samples(int lane, int count);
    wait_samples(lane, agent[lane].samples_since_reset + count);
  endtask

  task automatic wait_video();
    while (agent[0].video_on() || agent[1].video_on()) wait_cycles(16);
  endtask

  // stop the stimulus and let both east streams empty
  task automatic drain();
    int count;
    agent[0].stop();
    agent[1].stop();
    wait_idle();
    count = 0;
    while ((agent[0].model.expected.size() > 0 || agent[1].model.expected.size() > 0) && count < 2000) begin
      wait_cycles(1);
      count++;
    end
    wait_cycles(32);
  endtask

  // Assert core_rst_n a fraction of a cycle after an edge, hold it for the given number of
  // rising edges, and release it a fraction of a cycle after the last of them.
  task automatic apply_reset(int edges, real assert_at, real release_at);
    // let the synchronizer go high before the first reset, so that its output falls too
    if (!reset_seen) repeat (4) @(posedge core_clk);
    @(posedge core_clk);
    #(assert_at * core_period);
    core_rst_n = 0;
    edge_active = 0;
    reset_seen = 1;
    agent[0].core_reset();
    agent[1].core_reset();
    store_log::note($sformatf("core_rst_n low for %0d edges", edges));
    repeat (edges) @(posedge core_clk);
    #(release_at * core_period);
    core_rst_n = 1;
    @(posedge core_clk);
    #(core_period / 8.0);
  endtask

  // configuration
  function automatic void load_table(int lane);
    for (int p = 0; p < 64; p++)
      for (int t = 0; t < 8; t++) agent[lane].send(coefficient_beat(p, t, coefficient(p, t)));
  endfunction

  function automatic bit [31:0] control(bit pal);
    return {29'd0, 1'b0, 1'b1, pal};
  endfunction

  function automatic bit [31:0] thresholds(int comb_thresh);
    return {16'd0, 5'd0, 11'(comb_thresh)};
  endfunction

  // Comb on and loop off, the saturated burst window and LOCK_AMP 0. A length of 0 keeps
  // the L of the reset (910) without a write.
  function automatic void configure(int lane, int channel, bit pal, int length, bit [31:0] step, int comb_thresh);
    agent[lane].send(write_beat(channel, INDEX_CTRL, control(pal)));
    if (length > 0) agent[lane].send(write_beat(channel, INDEX_LINE_LEN, 32'(length)));
    agent[lane].send(write_beat(channel, INDEX_STEP, step));
    agent[lane].send(write_beat(channel, INDEX_BURST, BURST_SATURATED));
    agent[lane].send(write_beat(channel, INDEX_THRESH, thresholds(comb_thresh)));
  endfunction

  function automatic void status_packet(int lane);
    bit [39:0] beats[$];
    for (int ch = 0; ch < 4; ch++) beats.push_back(read_beat(ch, ch % 2 ? INDEX_MEASURE : INDEX_STATUS, 0));
    agent[lane].send_packet(beats);
  endfunction

  task automatic start_lanes();
    apply_reset(4, 0.3, 0.2);
    load_table(0);
    load_table(1);
  endtask

  // a channel whose comb took fewer beats than the run needs
  function automatic void require_comb(int lane, int channel, int least);
    store_log::note($sformatf("lane %0d channel %0d: %0d comb beats, %0d with the LINE flag", lane, channel,
                              agent[lane].comb_beats[channel], agent[lane].line_beats[channel]));
    if (agent[lane].comb_beats[channel] < least)
      store_log::error($sformatf("lane %0d channel %0d: %0d comb beats, fewer than %0d", lane, channel,
                                 agent[lane].comb_beats[channel], least));
  endfunction

  function automatic void require_lines(int lane, int channel, int least);
    if (agent[lane].line_beats[channel] < least)
      store_log::error($sformatf("lane %0d channel %0d: %0d beats with the LINE flag, fewer than %0d", lane, channel,
                                 agent[lane].line_beats[channel], least));
  endfunction

  // end of every test: drain, check that nothing is left over, report
  task automatic finish_run();
    wait_video();
    drain();
    for (int lane = 0; lane < 2; lane++) begin
      if (agent[lane].model.expected.size() > 0)
        store_log::error($sformatf("lane %0d: %0d expected beats never left", lane, agent[lane].model.expected.size()));
      $display("lane %0d: %0d beats accepted, %0d video beats and %0d responses checked, comb beats %0d %0d %0d %0d",
               lane, agent[lane].model.beats_accepted, agent[lane].video_beats, agent[lane].responses,
               agent[lane].comb_beats[0], agent[lane].comb_beats[1], agent[lane].comb_beats[2], agent[lane].comb_beats[3]);
      $display("lane %0d: cycles from group start to east beat, video by channel %0d %0d %0d %0d, responses %0d", lane,
               agent[lane].latency[0], agent[lane].latency[1], agent[lane].latency[2], agent[lane].latency[3],
               agent[lane].latency[4]);
      $display("lane %0d: video beats with the LINE flag %0d %0d %0d %0d", lane, agent[lane].line_beats[0],
               agent[lane].line_beats[1], agent[lane].line_beats[2], agent[lane].line_beats[3]);
      $display("lane %0d: %0d groups with a video beat of every channel on consecutive cycles, %0d of them right after another",
               lane, agent[lane].full_turns, agent[lane].dense_turns);
    end
    if (store_log::errors == 0) begin
      $display("test %s passed", test_name);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, store_log::errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // L = 1135 to 1137 with PAL. Lane 0 runs at the PAL step with lines of 1731 samples, which
  // measure 1137 grid samples and so match every one of these L, with the LINE flag and the
  // flag queue in use. Lane 1 runs at the highest step, a grid sample every group, so that
  // a word ends every 12 cycles over the whole circle of 379 words.
  task automatic run_longest();
    int lengths[2][4] = '{'{1137, 1136, 1135, 1137}, '{1137, 1135, 1136, 1137}};
    int thresh[4]     = '{2047, 2047, 2047, 300};
    bit pal[2][4]     = '{'{1, 1, 1, 1}, '{1, 1, 0, 1}};
    store_log::note("longest: L of 1135 to 1137, comb used for more than a circle");
    start_lanes();
    for (int ch = 0; ch < 4; ch++) begin
      configure(0, ch, pal[0][ch], lengths[0][ch], STEP_PAL, thresh[ch]);
      configure(1, ch, pal[1][ch], lengths[1][ch], STEP_FAST, thresh[ch]);
      agent[0].source[ch].plan_lines(2100 + 40 * ch, 1731, 4);
      agent[1].source[ch].plan_lines(2600 + 40 * ch, 1700, 2);
    end
    wait_idle();
    agent[0].start(PACE_FULL, 7600);
    agent[1].start(PACE_FULL, 6200);
    for (int step = 1; step <= 7; step++) begin
      wait_samples(0, 1000 * step);
      status_packet(0);
      status_packet(1);
    end
    wait_video();
    drain();
    for (int ch = 0; ch < 4; ch++) begin
      require_comb(0, ch, ch == 3 ? 100 : 1137);
      require_comb(1, ch, ch == 3 ? 100 : 1137);
      require_lines(0, ch, 2);
    end
  endtask

  // L = 16 in every channel, from writes of 16, of values that clamp to it and of 16 with
  // unnamed bits set
  task automatic run_shortest();
    bit [31:0] written[4] = '{32'd16, 32'd0, 32'd15, 32'h0001_F810};
    int        thresh[4]  = '{2047, 2047, 120, 2047};
    store_log::note("shortest: L = 16 in every channel at the highest and the PAL steps");
    start_lanes();
    for (int ch = 0; ch < 4; ch++) begin
      configure(0, ch, ch % 2, 0, STEP_FAST, thresh[ch]);
      configure(1, ch, ch != 1, 0, ch < 2 ? STEP_PAL : STEP_FAST, thresh[ch]);
      agent[0].send(write_beat(ch, INDEX_LINE_LEN, written[ch]));
      agent[1].send(write_beat(ch, INDEX_LINE_LEN, written[3 - ch]));
      agent[0].send(read_beat(ch, INDEX_LINE_LEN, 0));
      agent[1].send(read_beat(ch, INDEX_LINE_LEN, 0));
      agent[0].source[ch].plan_lines(2100 + 7 * ch, 1250, 3);
      agent[1].source[ch].plan_lines(2150 + 11 * ch, 1301, 3);
    end
    wait_idle();
    agent[0].start(PACE_FULL, 4000);
    agent[1].start(PACE_FULL, 4000);

    // restart at the same L while the comb is in use
    wait_samples(0, 3000);
    for (int ch = 0; ch < 4; ch++) begin
      agent[0].send(write_beat(ch, INDEX_LINE_LEN, 32'd16));
      agent[1].send(write_beat(3 - ch, INDEX_LINE_LEN, 32'd3));
    end
    wait_video();
    drain();
    for (int ch = 0; ch < 4; ch++) begin
      require_comb(0, ch, ch == 2 ? 50 : 1000);
      require_comb(1, ch, ch == 2 ? 50 : 600);
    end
  endtask

  // A group every four cycles for the whole run, with L of each residue of 3 and the highest
  // step, so that all four channels of a lane take a grid sample in consecutive cycles
  task automatic run_fastest();
    int lengths[2][4] = '{'{18, 19, 20, 1137}, '{600, 601, 602, 910}};
    store_log::note("fastest: a group every four cycles, L of 18, 19, 20, 1137, 600, 601, 602 and 910");
    start_lanes();
    for (int ch = 0; ch < 4; ch++) begin
      configure(0, ch, ch % 2, lengths[0][ch], STEP_FAST, ch == 1 ? 200 : 2047);
      configure(1, ch, ch < 2, lengths[1][ch], STEP_FAST, ch == 2 ? 200 : 2047);
      agent[0].source[ch].plan_lines(2200 + 5 * ch, 2300, 2);
      agent[1].source[ch].plan_lines(2900 + 9 * ch, 2300, 2);
    end
    wait_idle();
    agent[0].start(PACE_FULL, 6000);
    agent[1].start(PACE_FULL, 6000);
    wait_video();
    drain();
    for (int ch = 0; ch < 4; ch++) begin
      require_comb(0, ch, ch == 1 ? 100 : (ch == 3 ? 1137 : 3000));
      require_comb(1, ch, ch == 2 ? 100 : 1000);
    end
    for (int lane = 0; lane < 2; lane++)
      if (agent[lane].dense_turns < 4000)
        store_log::error($sformatf("lane %0d: only %0d groups in a row with a grid sample of every channel", lane,
                                   agent[lane].dense_turns));
  endtask

  // LINE_LEN writes that change L, and STANDARD changes, while video goes on. Lane 0 takes a
  // group every four cycles and lane 1 samples at 27 MS/s. Each event comes at a random
  // sample, so that the restarts meet the store pointer at every slot and word.
  task automatic restart_events(int lane, int first, int last, int lengths[4][3]);
    int turn[4] = '{0, 0, 0, 0};
    bit pal[4];
    int ch;
    for (int i = 0; i < 4; i++) pal[i] = i % 2;
    wait_samples(lane, first);
    ch = 0;
    while (agent[lane].samples_since_reset < last) begin
      wait_more_samples(lane, random.range(60, 180));
      if (random.chance(70)) begin
        turn[ch] = (turn[ch] + 1) % 3;
        agent[lane].send(write_beat(ch, INDEX_LINE_LEN, 32'(lengths[ch][turn[ch]])));
      end else if (random.chance(50)) begin
        pal[ch] = !pal[ch];
        agent[lane].send(write_beat(ch, INDEX_CTRL, control(pal[ch])));
      end else begin
        pal[ch] = !pal[ch];
        turn[ch] = (turn[ch] + 1) % 3;
        agent[lane].send_packet('{write_beat(ch, INDEX_CTRL, control(pal[ch])),
                                  write_beat(ch, INDEX_LINE_LEN, 32'(lengths[ch][turn[ch]])),
                                  read_beat(ch, INDEX_STATUS, 0)});
      end
      ch = (ch + random.range(1, 3)) % 4;
    end
  endtask

  task automatic run_restart();
    int lengths[2][4][3] = '{'{'{60, 61, 62}, '{31, 32, 33}, '{100, 16, 47}, '{45, 46, 44}},
                             '{'{120, 121, 122}, '{90, 92, 94}, '{70, 71, 69}, '{16, 17, 18}}};
    store_log::note("restart: LINE_LEN and STANDARD written during video");
    start_lanes();
    for (int ch = 0; ch < 4; ch++) begin
      configure(0, ch, ch % 2, lengths[0][ch][0], STEP_FAST, 2047);
      configure(1, ch, ch % 2, lengths[1][ch][0], ch < 2 ? STEP_FAST : STEP_PAL, 2047);
      agent[0].source[ch].plan_lines(2500 + 17 * ch, 1210, 3);
      agent[1].source[ch].plan_lines(2400 + 23 * ch, 1230, 3);
    end
    wait_idle();
    agent[0].start(PACE_FULL, 7200);
    agent[1].start(PACE_VIDEO, 5000);
    fork
      restart_events(0, 2400, 6800, lengths[0]);
      restart_events(1, 2300, 4700, lengths[1]);
    join
    wait_video();
    drain();
    for (int lane = 0; lane < 2; lane++)
      for (int ch = 0; ch < 4; ch++) begin
        store_log::note($sformatf("lane %0d channel %0d: %0d restarts, %0d of them after the comb was in use", lane, ch,
                                  agent[lane].restarts[ch], agent[lane].restarts_combed[ch]));
        if (agent[lane].restarts_combed[ch] < 3)
          store_log::error($sformatf("lane %0d channel %0d: only %0d restarts came while the comb was in use", lane, ch,
                                     agent[lane].restarts_combed[ch]));
      end
  endtask

  // Packets of four configuration beats, in consecutive cycles and every 128 cycles, the
  // closest that the FIFO takes during video, between samples at 27 MS/s
  function automatic bit [39:0] random_config(int lane, int lengths[4]);
    int choice;
    int ch;
    choice = random.range(0, 99);
    ch = random.range(0, 3);
    if (choice < 30) return read_beat(ch, random.range(0, 15), random.range(0, 1), 31'(random.next()));
    if (choice < 42) return read_beat(ch, INDEX_STATUS, 0);
    if (choice < 56) return write_beat(ch, INDEX_THRESH, thresholds(random.range(0, 2047)));
    if (choice < 60) return write_beat(ch, INDEX_CTRL, control(random.chance(20) ? 1'(random.range(0, 1)) : 1'(ch % 2)));
    if (choice < 63) return write_beat(ch, INDEX_LINE_LEN, 32'(lengths[ch] + random.range(0, 2)));
    if (choice < 75) begin
      int p;
      int t;
      p = random.range(0, 63);
      t = random.range(0, 7);
      return coefficient_beat(p, t, coefficient(p, t));
    end
    if (choice < 80) return no_operation_beat({random.next(), 6'(random.range(0, 63))});
    if (choice < 84) return write_beat(ch, INDEX_STEP, random.chance(50) ? STEP_FAST : (random.chance(50) ? STEP_PAL : STEP_NTSC));
    if (choice < 89) return read_beat(ch, INDEX_OVERFLOW, random.range(0, 1));
    if (choice < 94) return write_beat(ch, INDEX_BLANK_LEVEL, 32'(random.range(200, 280)));
    return write_beat(ch, INDEX_SYNC_LEVEL, 32'(random.range(100, 139)));
  endfunction

  // Every L is 1 mod 3, so that each circle ends in a one-sample word, which
  // then comes five or six cycles after the word before it at the spacing of video
  task automatic run_config();
    int lengths[2][4] = '{'{16, 19, 61, 100}, '{40, 64, 79, 22}};
    store_log::note("config: packets of four beats every 128 cycles during video at 27 MS/s");
    start_lanes();
    for (int ch = 0; ch < 4; ch++) begin
      configure(0, ch, ch % 2, lengths[0][ch], ch % 2 ? STEP_PAL : STEP_FAST, 2047);
      configure(1, ch, ch % 2, lengths[1][ch], ch % 2 ? STEP_FAST : STEP_PAL, 2047);
      agent[0].source[ch].plan_lines(2100 + 11 * ch, 1215, 3);
      agent[1].source[ch].plan_lines(2150 + 13 * ch, 1225, 3);
    end
    wait_idle();
    agent[0].start(PACE_VIDEO, 5000);
    agent[1].start(PACE_VIDEO, 5000);
    while (agent[0].video_on() || agent[1].video_on()) begin
      for (int lane = 0; lane < 2; lane++)
        if (agent[lane].video_on() && agent[lane].packets.size() < 2) begin
          bit [39:0] beats[$];
          for (int i = 0; i < 4; i++) beats.push_back(random_config(lane, lengths[lane]));
          agent[lane].send_packet(beats);
        end
      wait_cycles(8);
    end
    wait_video();
    drain();
    for (int lane = 0; lane < 2; lane++) begin
      if (agent[lane].responses < 300)
        store_log::error($sformatf("lane %0d: only %0d read responses", lane, agent[lane].responses));
      for (int ch = 0; ch < 4; ch++) require_comb(lane, ch, 100);
    end
  endtask

  // Core resets in the middle of a line with the stores busy. Lane 0 and two channels of
  // lane 1 keep the L of the reset, so that the reset alone restarts their stores; the other
  // two run L = 1137 and 16 before each reset. No more than three lines follow a reset, so
  // that NONSTD stays low and the comb stays in use.
  task automatic reset_settings(bit first, int first_line, int lines);
    for (int ch = 0; ch < 4; ch++) begin
      configure(0, ch, ch % 2, 0, STEP_FAST, 2047);
      configure(1, ch, ch != 2, first && ch >= 2 ? (ch == 2 ? 1137 : 16) : 0, STEP_FAST, 2047);
      agent[0].source[ch].plan_lines(first_line + 5 * ch, 1210, lines);
      agent[1].source[ch].plan_lines(first_line + 9 * ch, 1220, lines);
    end
  endtask

  task automatic run_reset();
    longint combed_before[2][4];
    store_log::note("reset: core resets in mid-line, L = 910 from the reset");
    start_lanes();
    reset_settings(1, 2100, 1);
    wait_idle();
    agent[0].start(PACE_FULL, 2300);
    agent[1].start(PACE_FULL, 2300);

    // first reset while the stores are busy, at a group every four cycles
    wait_samples(0, 2200 + random.range(0, 40));
    wait_cycles(random.range(0, 3));
    apply_reset(5, 0.35, 0.6);
    for (int lane = 0; lane < 2; lane++)
      for (int ch = 0; ch < 4; ch++) combed_before[lane][ch] = agent[lane].comb_beats[ch];
    reset_settings(0, 3670, 3);
    wait_idle();
    agent[0].start(PACE_FULL, 5000);
    agent[1].start(PACE_FULL, 5000);
    wait_samples(0, 4950);
    for (int lane = 0; lane < 2; lane++)
      for (int ch = 0; ch < 4; ch++)
        if (agent[lane].comb_beats[ch] - combed_before[lane][ch] < 800)
          store_log::error($sformatf("lane %0d channel %0d: %0d comb beats after the reset", lane, ch,
                                     agent[lane].comb_beats[ch] - combed_before[lane][ch]));

    // second reset at 27 MS/s, then the notch over the second circle
    wait_video();
    drain();
    for (int ch = 2; ch < 4; ch++) agent[1].send(write_beat(ch, INDEX_LINE_LEN, ch == 2 ? 32'd1137 : 32'd16));
    wait_idle();
    agent[0].start(PACE_VIDEO, 1500);
    agent[1].start(PACE_VIDEO, 1500);
    wait_more_samples(1, 1000 + random.range(0, 40));
    apply_reset(4, 0.7, 0.1);
    reset_settings(0, 1250, 1);
    wait_idle();
    agent[0].start(PACE_FULL, 1300);
    agent[1].start(PACE_FULL, 1300);
    wait_samples(0, 1300);
    for (int lane = 0; lane < 2; lane++) status_packet(lane);
  endtask

endmodule
