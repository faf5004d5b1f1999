--- a/rtl/scr_lane_output.sv
+++ b/rtl/scr_lane_output.sv
@@ -30,9 +30,13 @@
     end
   end
 
+  // Clear C on a video beat without burst lock
+  logic kill;
+  assign kill = ~in_data[31] & ~in_data[24];
+
   // Beat
   always_ff @(posedge clk) begin
-    m_tdata <= in_data;
+    m_tdata <= {in_data[31:22], in_data[21:11] & {11{~kill}}, in_data[10:0]};
   end
 
 endmodule
diff --git a/tb/scr_model.sv b/tb/scr_model.sv
index 288701a..77b4694 100644
--- a/tb/scr_model.sv
+++ b/tb/scr_model.sv
@@ -4,14 +4,16 @@ package scr_model_pkg;
 
   // One east beat. For a video beat, position is the grid point of the output
   // sample in input samples of its channel since the last reset, and
-  // channel_sample the index of the input sample that emitted it. Both are 0
-  // for a read response.
+  // channel_sample the index of the input sample that emitted it, and formed_chroma
+  // the C of the comb or notch before the colour killer. All are 0 for a read
+  // response.
   typedef struct {
     bit [1:0]  tdest;
     bit [31:0] tdata;
     bit        is_video;
     real       position;
     int        channel_sample;
+    bit [10:0] formed_chroma;
   } scr_beat_t;
 
   // name the register indexes
@@ -333,7 +335,8 @@ package scr_model_pkg;
       real       position;
       bit        emitted;
 
-      beat = '{tdest: channel, tdata: 32'd0, is_video: 1'b0, position: 0.0, channel_sample: 0};
+      beat = '{tdest: channel, tdata: 32'd0, is_video: 1'b0, position: 0.0, channel_sample: 0,
+               formed_chroma: 11'd0};
       emitted = 0;
 
       // detect sync and count the line
@@ -581,6 +584,10 @@ package scr_model_pkg;
         chroma = 11'(notch ? c_notch : c_comb);
         last_notch = notch;
 
+        // kill the colour of a line without lock
+        beat.formed_chroma = chroma;
+        if (!hist_flags[2][FLAG_LOCK]) chroma = 11'd0;
+
         beat.tdata = {2'b00,
                       hist_flags[2][FLAG_VSW],
                       2'(hist_quad[2]),
@@ -706,6 +713,7 @@ package scr_model_pkg;
           beat.is_video = 0;
           beat.position = 0.0;
           beat.channel_sample = 0;
+          beat.formed_chroma = 11'd0;
           expected.push_back(beat);
         end
         default: ;
diff --git a/tb/scr_tb.sv b/tb/scr_tb.sv
index e8cd044..7a210c1 100644
--- a/tb/scr_tb.sv
+++ b/tb/scr_tb.sv
@@ -265,6 +265,8 @@ package scr_tb_pkg;
     real      carrier;
     real      carrier_phase;
     int       burst_amplitude;
+    int       monochrome_from;
+    int       monochrome_to;
     real      burst_turn;
     real      burst_swing;
     int       invert_from;
@@ -291,6 +293,8 @@ package scr_tb_pkg;
       carrier = real'(pal ? STEP_PAL : STEP_NTSC) / 4294967296.0;
       carrier_phase = 0.02;
       burst_amplitude = 100;
+      monochrome_from = -1;
+      monochrome_to = -1;
       burst_turn = 0.0;
       burst_swing = pal ? 0.125 : 0.0;
       invert_from = -1;
@@ -390,6 +394,7 @@ package scr_tb_pkg;
         swing = (line % 2) ? burst_swing : -burst_swing;
         if (invert_from >= 0 && line >= invert_from) swing += 0.5;
         result = 240.0 + real'(burst_amplitude) * $sin(2.0 * PI * (cycles + burst_turn + swing));
+        if (line >= monochrome_from && line < monochrome_to) result = 240.0;
       end else if (pos >= active_begin() && pos < active_end()) begin
         case (picture)
           PICTURE_LINES: begin
@@ -520,12 +525,22 @@ package scr_tb_pkg;
     int            line_grid[4];
     int            line_chroma[4];
     int            line_beats[4];
+    bit            line_locked[4];
     longint        line_checked;
     bit            interp_check;
     real           interp_peak[4];
     real           interp_square[4];
     int            interp_count[4];
 
+    // one channel without burst for a stretch of lines
+    int            monochrome_channel;
+    int            monochrome_stage;
+    longint        colour_before;
+    longint        killed_beats;
+    longint        killed_colour;
+    longint        colour_after;
+    longint        colour_others;
+
     function new(int number, int seed);
       lane = number;
       model = new();
@@ -562,6 +577,13 @@ package scr_tb_pkg;
       guarded_beats = 0;
       line_checked = 0;
       interp_check = 0;
+      monochrome_channel = -1;
+      monochrome_stage = 0;
+      colour_before = 0;
+      killed_beats = 0;
+      killed_colour = 0;
+      colour_after = 0;
+      colour_others = 0;
       for (int i = 0; i < 5; i++) begin
         latency[i] = 0;
         latency_known[i] = 0;
@@ -605,6 +627,7 @@ package scr_tb_pkg;
         line_grid[ch] = 0;
         line_chroma[ch] = 0;
         line_beats[ch] = 0;
+        line_locked[ch] = 1;
       end
     endfunction
 
@@ -860,10 +883,48 @@ package scr_tb_pkg;
       end
 
       if (line_check[ch]) check_line(ch, y, c, data[22], notch, data);
-      if (interp_check) measure_interpolation(ch, beat.position, y, c);
+      if (interp_check && data[24]) measure_interpolation(ch, beat.position, y, c);
+      if (monochrome_channel >= 0) track_monochrome(ch, c, data[24], beat.formed_chroma, data);
     endfunction
 
-    // Y and C of a flat line must come from the line that the LINE flags count
+    // The monochrome channel goes from colour under lock, to beats that lost lock and
+    // colour, and back. The other channels keep lock and colour all the while.
+    local function void track_monochrome(int ch, int c, bit lock, bit [10:0] formed_chroma, bit [31:0] data);
+      if (ch != monochrome_channel) begin
+        if (monochrome_stage == 0) return;
+        if (!lock)
+          bench_log::error($sformatf("lane %0d channel %0d lost lock while channel %0d had no burst: %s", lane, ch,
+                                     monochrome_channel, describe(2'(ch), data)));
+        else if (monochrome_stage == 1 && c != 0) colour_others++;
+        return;
+      end
+
+      // move to the next stage on a change of LOCK
+      if (monochrome_stage == 0 && !lock && colour_before > 0) begin
+        monochrome_stage = 1;
+        bench_log::note($sformatf("monochrome: lane %0d channel %0d lost lock after %0d beats with colour", lane, ch,
+                                  colour_before));
+      end else if (monochrome_stage == 1 && lock) begin
+        monochrome_stage = 2;
+        bench_log::note($sformatf("monochrome: lane %0d channel %0d locked again after %0d killed beats (%0d of them with a formed C), other channels %0d beats with colour meanwhile",
+                                  lane, ch, killed_beats, killed_colour, colour_others));
+      end else if (monochrome_stage == 2 && !lock) begin
+        bench_log::error($sformatf("lane %0d channel %0d lost lock again: %s", lane, ch, describe(2'(ch), data)));
+      end
+
+      // count the beats of each stage
+      if (lock && c != 0) begin
+        if (monochrome_stage == 0) colour_before++;
+        if (monochrome_stage == 2) colour_after++;
+      end
+      if (monochrome_stage == 1 && !lock && c == 0) begin
+        killed_beats++;
+        if (formed_chroma != 0) killed_colour++;
+      end
+    endfunction
+
+    // Y and C of a flat line must come from the line that the LINE flags count. A line
+    // without lock has no colour to lose, as the colour killer clears its C.
     local function void check_line(int ch, int y, int c, bit line_flag, bit notch, bit [31:0] data);
       video_source picture;
       int          first;
@@ -876,7 +937,7 @@ package scr_tb_pkg;
       picture = source[ch];
       if (line_flag) begin
         number = line_number[ch];
-        if (number >= 1 && line_beats[ch] > 100 && picture.coloured(number)
+        if (number >= 1 && line_beats[ch] > 100 && picture.coloured(number) && line_locked[ch]
             && line_chroma[ch] < picture.chroma_amplitude / 2)
           bench_log::error($sformatf("lane %0d channel %0d: line %0d lost its colour (peak C %0d)", lane, ch, number,
                                      line_chroma[ch]));
@@ -884,6 +945,7 @@ package scr_tb_pkg;
         line_grid[ch] = 0;
         line_chroma[ch] = 0;
         line_beats[ch] = 0;
+        line_locked[ch] = 1;
       end else begin
         line_grid[ch]++;
       end
@@ -894,6 +956,7 @@ package scr_tb_pkg;
 
       line_checked++;
       line_beats[ch]++;
+      if (!data[24]) line_locked[ch] = 0;
       if ((c < 0 ? -c : c) > line_chroma[ch]) line_chroma[ch] = c < 0 ? -c : c;
       y_error = y - 2 * picture.level(number);
       if (y_error < 0) y_error = -y_error;
@@ -913,7 +976,7 @@ package scr_tb_pkg;
       end
     endfunction
 
-    // Y / 2 + C gives back b2 within rounding when the notch is used
+    // Y / 2 + C gives back b2 within rounding when the notch is used on a locked line
     local function void measure_interpolation(int ch, real position, int y, int c);
       real error;
       if (position < 12.0) return;
@@ -1133,6 +1196,7 @@ module scr_tb;
   logic [99:0]    s2n_sent[2];
   west_beat_t     lane0_beat;
   west_beat_t     lane1_beat;
+  longint         unlocked_beats[2];
 
   // set up and run the test named by +test
   initial begin
@@ -1147,6 +1211,8 @@ module scr_tb;
     bypass = 0;
     fs_edges = 0;
     bus_words = 0;
+    unlocked_beats[0] = 0;
+    unlocked_beats[1] = 0;
     core_clk = 0;
     fs_clk = 0;
     scan_en = 0;
@@ -1191,6 +1257,7 @@ module scr_tb;
       "reset":     watchdog_cycles = 90000;
       "events":    watchdog_cycles = 140000;
       "interp":    watchdog_cycles = 40000;
+      "monochrome": watchdog_cycles = 240000;
       "overflow":  watchdog_cycles = 150000;
       "registers": watchdog_cycles = 60000;
       "stores":    watchdog_cycles = 300000;
@@ -1213,6 +1280,7 @@ module scr_tb;
       "reset":     run_reset();
       "events":    run_events();
       "interp":    run_interp();
+      "monochrome": run_monochrome();
       "overflow":  run_overflow();
       "registers": run_registers();
       "stores":    run_stores();
@@ -1269,6 +1337,25 @@ module scr_tb;
     return agent[lane].choose(cycle + 1, next_active);
   endfunction
 
+  // Check the colour killer on the port itself, apart from the model: a video beat without
+  // lock carries C = 0.
+  always @(negedge core_clk) begin
+    if (started) begin
+      check_killer(0, m0_axis_tvalid, m0_axis_tdata, m0_axis_tdest);
+      check_killer(1, m1_axis_tvalid, m1_axis_tdata, m1_axis_tdest);
+    end
+  end
+
+  function automatic void check_killer(int lane, logic valid, logic [31:0] data, logic [1:0] dest);
+    if (valid !== 1'b1 || data[31] !== 1'b0 || data[24] !== 1'b0) return;
+    unlocked_beats[lane]++;
+    assert (data[21:11] === 11'd0)
+    else begin
+      bench_log::error($sformatf("lane %0d: video beat without lock carries C: %s", lane, describe(dest, data)));
+      $error("lane %0d: C = %0d on a video beat with LOCK = 0", lane, $signed(data[21:11]));
+    end
+  endfunction
+
   // frame-store bus: random words, each checked two fs_clk edges later
   always @(posedge fs_clk) fs_edges = fs_edges + 1;
 
@@ -1438,6 +1525,8 @@ module scr_tb;
                agent[lane].comb_beats[1], agent[lane].comb_beats[2], agent[lane].comb_beats[3]);
     end
     $display("frame-store bus: %0d words checked", bus_words);
+    $display("colour killer: %0d and %0d video beats without lock, each checked for C = 0", unlocked_beats[0],
+             unlocked_beats[1]);
     if (agent[0].video_beats + agent[1].video_beats + agent[0].responses + agent[1].responses == 0)
       bench_log::error("no east beat was checked");
     if (bus_words == 0) bench_log::error("no frame-store word was checked");
@@ -1966,7 +2055,81 @@ module scr_tb;
     bench_log::note("events: lane 1 sequence done");
   endtask
 
-  // interpolation error of a stepped sine, from the notch output with the comb off
+  function automatic void monochrome_counts(int lane);
+    lane_agent target;
+    target = agent[lane];
+    bench_log::note($sformatf("monochrome: lane %0d channel %0d line %0d: %0d beats with colour before, %0d killed (%0d with a formed C), %0d with colour after; other channels %0d with colour in the stretch",
+                              lane, target.monochrome_channel, target.source[target.monochrome_channel].line,
+                              target.colour_before, target.killed_beats, target.killed_colour, target.colour_after,
+                              target.colour_others));
+  endfunction
+
+  // One channel of each lane loses its burst for 17 lines, as a monochrome source does, so
+  // that its lock falls at the 16th bad burst and rises again at the 4th good one. The colour
+  // killer must clear C in between. The picture keeps its chroma, so that the notch forms a C
+  // for the killer to clear. Lines of 1201 samples, the shortest that make a line start, keep
+  // the run short. Both lanes run NTSC: in PAL the loop's last proportional term stays in the
+  // step through the stretch and turns the NCO by about 140 degrees, and lock had not
+  // returned 22 lines after the burst.
+  task automatic run_monochrome();
+    int monochrome[2] = '{0, 2};
+    int report_lines[3] = '{5, 22, 26};
+    bench_log::note("monochrome: NTSC, lines 5 to 21 of channel 0 of lane 0 and channel 2 of lane 1 without burst");
+    for (int lane = 0; lane < 2; lane++)
+      for (int ch = 0; ch < 4; ch++) begin
+        agent[lane].source[ch] = new_source(0, (ch + lane) % 2 ? PICTURE_LINES : PICTURE_BARS, ch);
+        agent[lane].source[ch].lengths_from(0, 1201);
+      end
+    for (int lane = 0; lane < 2; lane++) begin
+      agent[lane].source[monochrome[lane]].monochrome_from = 5;
+      agent[lane].source[monochrome[lane]].monochrome_to = 22;
+    end
+
+    apply_reset(4, 0.45, 0.3);
+    load_table(0, hann);
+    load_table(1, hann);
+    for (int lane = 0; lane < 2; lane++)
+      for (int ch = 0; ch < 4; ch++) set_register(lane, ch, INDEX_LINE_LEN, 32'd637);
+    wait_idle();
+    for (int lane = 0; lane < 2; lane++) begin
+      agent[lane].forbid_drops = 1;
+      agent[lane].monochrome_channel = monochrome[lane];
+      agent[lane].start_video(-1, cycle + 1);
+    end
+
+    // report in the first line without burst, the first with it again, and when lock is back
+    foreach (report_lines[i])
+      for (int lane = 0; lane < 2; lane++) begin
+        wait_position(lane, monochrome[lane], report_lines[i], 600);
+        agent[lane].send_packet('{read_beat(monochrome[lane], INDEX_STATUS, 0), read_beat(3 - monochrome[lane], INDEX_STATUS, 0)});
+        monochrome_counts(lane);
+      end
+    wait_position(0, monochrome[0], 28, 600);
+    wait_position(1, monochrome[1], 28, 600);
+    drain();
+    for (int lane = 0; lane < 2; lane++) read_all(lane);
+    drain();
+
+    for (int lane = 0; lane < 2; lane++) begin
+      lane_agent target;
+      target = agent[lane];
+      monochrome_counts(lane);
+      if (target.colour_before == 0)
+        bench_log::error($sformatf("lane %0d: no beat of channel %0d with LOCK and colour before its burst went", lane, monochrome[lane]));
+      if (target.killed_beats == 0 || target.killed_colour == 0)
+        bench_log::error($sformatf("lane %0d: no killed beat of channel %0d with a formed C", lane, monochrome[lane]));
+      if (target.colour_after == 0)
+        bench_log::error($sformatf("lane %0d: no beat of channel %0d with LOCK and colour after its burst came back", lane,
+                                   monochrome[lane]));
+      if (target.colour_others == 0)
+        bench_log::error($sformatf("lane %0d: no beat of the other channels with LOCK and colour in the stretch", lane));
+    end
+  endtask
+
+  // Interpolation error of a stepped sine, from the notch output with the comb off. The
+  // colour killer clears C without lock, so the channels lock first: an empty burst window
+  // at the saturated h_count with LOCK_AMP 0 makes a good burst at every sample, and only
+  // then does a slicing level inside the sine make the line starts that carry LOCK.
   task automatic run_interp();
     real frequency[16] = '{0.3, 2.5, 1.0, 3.0, 1.5, 3.58, 2.0, 4.0, 0.5, 4.43, 3.2, 4.6, 2.8, 4.8, 3.9, 5.0};
     real peak;
@@ -1979,7 +2142,7 @@ module scr_tb;
         source = new(lane == 1, PICTURE_SINE);
         source.sine_cycles[0] = frequency[8 * lane + 2 * ch] / 27.0;
         source.sine_cycles[1] = frequency[8 * lane + 2 * ch + 1] / 27.0;
-        source.sine_switch = 1200;
+        source.sine_switch = 3400;
         source.sine_start = real'(random.range(0, 999)) / 1000.0;
         agent[lane].source[ch] = source;
       end
@@ -1993,13 +2156,28 @@ module scr_tb;
       set_register(1, ch, INDEX_CTRL, 32'h1);
       set_register(1, ch, INDEX_LINE_LEN, 32'd16);
       set_register(1, ch, INDEX_STEP, STEP_PAL);
+      for (int lane = 0; lane < 2; lane++) begin
+        set_register(lane, ch, INDEX_BURST, 32'h0000_07FF);
+        set_register(lane, ch, INDEX_THRESH, 32'h0000_0040);
+      end
     end
     wait_idle();
     for (int lane = 0; lane < 2; lane++) begin
       agent[lane].interp_check = 1;
       agent[lane].forbid_drops = 1;
-      agent[lane].start_video(2400, cycle + 1);
+      agent[lane].start_video(4600, cycle + 1);
+    end
+
+    // lock rises at sample 2051, then line starts at the sine's troughs
+    wait_samples(0, 2060);
+    wait_samples(1, 2060);
+    for (int lane = 0; lane < 2; lane++) begin
+      config_beat_t beats[$];
+      for (int ch = 0; ch < 4; ch++) beats.push_back(write_reg(lane, ch, INDEX_SYNC_LEVEL, 32'd300));
+      agent[lane].send_packet(beats);
+      agent[lane].send(read_beat(0, INDEX_STATUS, 0));
     end
+    bench_log::note("interp: locked, line starts from here");
     wait_video();
     drain();
 
