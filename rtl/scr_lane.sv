// One lane of four channels

module scr_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_rst_n,
  input  logic        scan_en,
  input  logic [39:0] s_tdata,
  input  logic        s_tvalid,
  input  logic        s_tuser,
  output logic [31:0] m_tdata,
  output logic        m_tvalid,
  output logic [1:0]  m_tdest
);

  // turn pipeline
  logic             sample_valid_stage0;
  logic             sample_valid_stage1;
  logic             sample_valid_stage3;
  logic [1:0]       channel_stage0;
  logic [1:0]       channel_stage1;
  logic [1:0]       channel_stage2;
  logic [1:0]       channel_stage3;
  logic [1:0]       channel_stage4;
  logic [9:0]       sample_stage0;
  logic [9:0]       sample_stage1;
  logic [9:0]       sample_stage3;

  // decoded configuration beat
  logic             coefficient_write;
  logic [5:0]       coefficient_phase;
  logic [2:0]       coefficient_tap;
  logic [11:0]      coefficient_value;
  logic             register_write;
  logic             register_read;
  logic [3:0]       register_index;
  logic [31:0]      register_data;
  logic [15:0]      overflow_count;
  logic             overflow_sticky;

  // channel settings
  logic [3:0]       standard;
  logic [3:0]       comb_enable;
  logic [3:0]       loop_enable;
  logic [3:0][10:0] line_length;
  logic [3:0][29:0] step;
  logic [3:0][3:0]  kp;
  logic [3:0][3:0]  ki;
  logic [3:0][3:0]  err_shift;
  logic [3:0][9:0]  sync_level;
  logic [3:0][9:0]  blank_level;
  logic [3:0][10:0] bstart;
  logic [3:0][6:0]  blen;
  logic [3:0][10:0] comb_threshold;
  logic [3:0][15:0] lock_amp;
  logic             step_write;
  logic             config_event_valid;
  logic [1:0]       config_event_kind;
  logic [3:0]       config_event_index;
  logic             config_event_half;
  logic [31:0]      config_event_data;

  // channel state
  logic [3:0]       field;
  logic [3:0]       lock;
  logic [3:0]       vsw;
  logic [3:0]       nonstd;
  logic [3:0][7:0]  sch;
  logic [3:0][10:0] measure;
  logic [3:0][29:0] step_cur;
  logic [3:0][31:0] integ;

  // between the units
  logic             line_start;
  logic             burst_clear;
  logic             burst_gate;
  logic             burst_end;
  logic [7:0]       phase_top;
  logic             crossing;
  logic [5:0]       crossing_index;
  logic [1:0]       crossing_quadrant;
  logic             grid_valid;
  logic             grid_line_flag;
  logic [1:0]       grid_quadrant;
  logic [9:0]       grid_sample;

  // event bus
  logic             ev_valid;
  logic [1:0]       ev_kind;
  logic [1:0]       ev_channel;
  logic [9:0]       ev_sample;
  logic             ev_line_start;
  logic [1:0]       ev_quadrant;
  logic             ev_field;
  logic             ev_lock;
  logic             ev_vswitch;
  logic             ev_nonstd;
  logic             ev_nonstd_changed;
  logic [10:0]      ev_line_length;
  logic             ev_standard;
  logic             ev_comb_enable;
  logic [10:0]      ev_comb_threshold;
  logic [5:0]       ev_address;
  logic             ev_half;
  logic [31:0]      ev_read_data;
  logic             out_valid;
  logic [1:0]       out_channel;
  logic [31:0]      out_data;

  scr_lane_input u_input (
    .clk                 (clk),
    .rst_n               (rst_n),
    .mem_rst_n           (mem_rst_n),
    .scan_en             (scan_en),
    .s_tdata             (s_tdata),
    .s_tvalid            (s_tvalid),
    .s_tuser             (s_tuser),
    .sample_valid_stage0 (sample_valid_stage0),
    .sample_valid_stage1 (sample_valid_stage1),
    .sample_valid_stage3 (sample_valid_stage3),
    .channel_stage0      (channel_stage0),
    .channel_stage1      (channel_stage1),
    .channel_stage2      (channel_stage2),
    .channel_stage3      (channel_stage3),
    .channel_stage4      (channel_stage4),
    .sample_stage0       (sample_stage0),
    .sample_stage1       (sample_stage1),
    .sample_stage3       (sample_stage3),
    .coefficient_write   (coefficient_write),
    .coefficient_phase   (coefficient_phase),
    .coefficient_tap     (coefficient_tap),
    .coefficient_value   (coefficient_value),
    .register_write      (register_write),
    .register_read       (register_read),
    .register_index      (register_index),
    .register_data       (register_data),
    .overflow_count      (overflow_count),
    .overflow_sticky     (overflow_sticky)
  );

  scr_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .register_write   (register_write),
    .register_read    (register_read),
    .register_channel (channel_stage3),
    .register_index   (register_index),
    .register_data    (register_data),
    .lock            (lock),
    .nonstd          (nonstd),
    .field           (field),
    .vsw             (vsw),
    .sch             (sch),
    .measure         (measure),
    .step_cur        (step_cur),
    .integ           (integ),
    .overflow_count  (overflow_count),
    .overflow_sticky (overflow_sticky),
    .standard        (standard),
    .comb_enable     (comb_enable),
    .loop_enable     (loop_enable),
    .line_length     (line_length),
    .step            (step),
    .kp              (kp),
    .ki              (ki),
    .err_shift       (err_shift),
    .sync_level      (sync_level),
    .blank_level     (blank_level),
    .bstart          (bstart),
    .blen            (blen),
    .comb_threshold  (comb_threshold),
    .lock_amp        (lock_amp),
    .step_write      (step_write),
    .event_valid     (config_event_valid),
    .event_kind      (config_event_kind),
    .event_index     (config_event_index),
    .event_half      (config_event_half),
    .event_data      (config_event_data)
  );

  scr_sync u_sync (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sample_valid   (sample_valid_stage0),
    .channel        (channel_stage0),
    .sample         (sample_stage0),
    .channel_stage1 (channel_stage1),
    .sync_level     (sync_level),
    .bstart         (bstart),
    .blen           (blen),
    .field          (field),
    .line_start     (line_start),
    .burst_clear    (burst_clear),
    .burst_gate     (burst_gate),
    .burst_end      (burst_end)
  );

  scr_burst_pll u_burst_pll (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .sample_valid_stage1 (sample_valid_stage1),
    .sample_valid_stage3 (sample_valid_stage3),
    .channel_stage1    (channel_stage1),
    .channel_stage2    (channel_stage2),
    .channel_stage3    (channel_stage3),
    .channel_stage4    (channel_stage4),
    .sample_stage1     (sample_stage1),
    .burst_clear       (burst_clear),
    .burst_gate        (burst_gate),
    .burst_end         (burst_end),
    .step_write        (step_write),
    .blank_level       (blank_level),
    .err_shift         (err_shift),
    .lock_amp          (lock_amp),
    .ki                (ki),
    .kp                (kp),
    .loop_enable       (loop_enable),
    .standard          (standard),
    .step              (step),
    .phase_top         (phase_top),
    .crossing          (crossing),
    .crossing_index    (crossing_index),
    .crossing_quadrant (crossing_quadrant),
    .lock              (lock),
    .vsw               (vsw),
    .integ             (integ),
    .step_cur          (step_cur)
  );

  scr_interp u_interp (
    .clk                 (clk),
    .rst_n               (rst_n),
    .mem_rst_n           (mem_rst_n),
    .scan_en             (scan_en),
    .sample_valid_stage1 (sample_valid_stage1),
    .sample_valid_stage3 (sample_valid_stage3),
    .channel_stage1      (channel_stage1),
    .channel_stage2      (channel_stage2),
    .channel_stage3      (channel_stage3),
    .sample_stage3       (sample_stage3),
    .coefficient_write   (coefficient_write),
    .coefficient_phase   (coefficient_phase),
    .coefficient_tap     (coefficient_tap),
    .coefficient_value   (coefficient_value),
    .line_start          (line_start),
    .crossing            (crossing),
    .crossing_index      (crossing_index),
    .crossing_quadrant   (crossing_quadrant),
    .grid_valid          (grid_valid),
    .grid_line_flag      (grid_line_flag),
    .grid_quadrant       (grid_quadrant),
    .grid_sample         (grid_sample)
  );

  scr_sch_monitor u_sch_monitor (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .sample_valid_stage1 (sample_valid_stage1),
    .channel_stage1      (channel_stage1),
    .channel_stage4      (channel_stage4),
    .line_start          (line_start),
    .phase_top           (phase_top),
    .grid_valid          (grid_valid),
    .grid_line_flag      (grid_line_flag),
    .grid_quadrant       (grid_quadrant),
    .grid_sample         (grid_sample),
    .field               (field),
    .lock                (lock),
    .vsw                 (vsw),
    .line_length         (line_length),
    .standard            (standard),
    .comb_enable         (comb_enable),
    .comb_threshold      (comb_threshold),
    .config_event_valid  (config_event_valid),
    .config_event_kind   (config_event_kind),
    .config_event_index  (config_event_index),
    .config_event_half   (config_event_half),
    .config_event_data   (config_event_data),
    .sch                 (sch),
    .measure             (measure),
    .nonstd              (nonstd),
    .ev_valid            (ev_valid),
    .ev_kind             (ev_kind),
    .ev_channel          (ev_channel),
    .ev_sample           (ev_sample),
    .ev_line_start       (ev_line_start),
    .ev_quadrant         (ev_quadrant),
    .ev_field            (ev_field),
    .ev_lock             (ev_lock),
    .ev_vswitch          (ev_vswitch),
    .ev_nonstd           (ev_nonstd),
    .ev_nonstd_changed   (ev_nonstd_changed),
    .ev_line_length      (ev_line_length),
    .ev_standard         (ev_standard),
    .ev_comb_enable      (ev_comb_enable),
    .ev_comb_threshold   (ev_comb_threshold),
    .ev_address          (ev_address),
    .ev_half             (ev_half),
    .ev_read_data        (ev_read_data)
  );

  scr_comb u_comb (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .ev_valid          (ev_valid),
    .ev_kind           (ev_kind),
    .ev_channel        (ev_channel),
    .ev_sample         (ev_sample),
    .ev_line_start     (ev_line_start),
    .ev_quadrant       (ev_quadrant),
    .ev_field          (ev_field),
    .ev_lock           (ev_lock),
    .ev_vswitch        (ev_vswitch),
    .ev_nonstd         (ev_nonstd),
    .ev_nonstd_changed (ev_nonstd_changed),
    .ev_line_length    (ev_line_length),
    .ev_standard       (ev_standard),
    .ev_comb_enable    (ev_comb_enable),
    .ev_comb_threshold (ev_comb_threshold),
    .ev_address        (ev_address),
    .ev_half           (ev_half),
    .ev_read_data      (ev_read_data),
    .out_valid         (out_valid),
    .out_channel       (out_channel),
    .out_data          (out_data)
  );

  scr_lane_output u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (out_valid),
    .in_channel (out_channel),
    .in_data    (out_data),
    .m_tdata    (m_tdata),
    .m_tvalid   (m_tvalid),
    .m_tdest    (m_tdest)
  );

endmodule
