// Lane input, group scheduler and configuration decoder

module scr_lane_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_rst_n,
  input  logic        scan_en,
  input  logic [39:0] s_tdata,
  input  logic        s_tvalid,
  input  logic        s_tuser,

  // turn pipeline
  output logic        sample_valid_stage0,
  output logic        sample_valid_stage1,
  output logic        sample_valid_stage3,
  output logic [1:0]  channel_stage0,
  output logic [1:0]  channel_stage1,
  output logic [1:0]  channel_stage2,
  output logic [1:0]  channel_stage3,
  output logic [1:0]  channel_stage4,
  output logic [9:0]  sample_stage0,
  output logic [9:0]  sample_stage1,
  output logic [9:0]  sample_stage3,

  // coefficient write at stage 1
  output logic        coefficient_write,
  output logic [5:0]  coefficient_phase,
  output logic [2:0]  coefficient_tap,
  output logic [11:0] coefficient_value,

  // register access at stage 3
  output logic        register_write,
  output logic        register_read,
  output logic [3:0]  register_index,
  output logic [31:0] register_data,

  // dropped beats as a read sees them
  output logic [15:0] overflow_count,
  output logic        overflow_sticky
);

  logic        in_valid_q;
  logic        in_config_q;
  logic [39:0] in_data_q;

  logic [40:0] fifo_entry [8];
  logic [3:0]  write_pointer_q;
  logic [3:0]  read_pointer_q;
  logic [3:0]  fill;
  logic        fifo_full;
  logic        fifo_write;
  logic [40:0] head;

  logic        group_active_q;
  logic [1:0]  group_phase_q;
  logic        group_config_q;
  logic [39:0] group_data_q;
  logic        group_start;
  logic        group_clk;
  logic        config_valid_stage0;

  logic        sample_valid_stage1_q;
  logic        sample_valid_stage2_q;
  logic        sample_valid_stage3_q;
  logic        config_valid_stage1_q;
  logic        config_valid_stage2_q;
  logic        config_valid_stage3_q;
  logic [1:0]  channel_stage1_q;
  logic [1:0]  channel_stage2_q;
  logic [1:0]  channel_stage3_q;
  logic [1:0]  channel_stage4_q;
  logic [9:0]  sample_stage1_q;
  logic [9:0]  sample_stage2_q;
  logic [9:0]  sample_stage3_q;

  logic        drop;
  logic        overflow_clear;
  logic [15:0] drop_count_q;
  logic        drop_sticky_q;
  logic [15:0] drop_count_up;
  logic        drop_write;
  logic        drop_clk;

  // register the beat beside the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= s_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    in_config_q <= s_tuser;
    in_data_q   <= s_tdata;
  end

  // queue beats on the fill before the edge
  assign fill       = write_pointer_q - read_pointer_q;
  assign fifo_full  = fill[3];
  assign fifo_write = in_valid_q & ~fifo_full;
  assign head       = fifo_entry[read_pointer_q[2:0]];

  // Gate each entry by its write
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [40:0] fifo_q;

    assign entry_write = fifo_write & (write_pointer_q[2:0] == 3'(entry));

    scr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fifo_q <= {in_config_q, in_data_q};
    end

    assign fifo_entry[entry] = fifo_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
    end else begin
      write_pointer_q <= write_pointer_q + 4'(fifo_write);
      read_pointer_q  <= read_pointer_q + 4'(group_start);
    end
  end

  // start groups
  assign group_start = (fill != 4'd0) & (~group_active_q | (group_phase_q == 2'd3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_active_q <= 1'b0;
      group_phase_q  <= '0;
    end else if (group_start) begin
      group_active_q <= 1'b1;
      group_phase_q  <= '0;
    end else begin
      group_active_q <= group_active_q & (group_phase_q != 2'd3);
      group_phase_q  <= group_phase_q + 2'd1;
    end
  end

  // load the group registers at each group's start
  scr_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_start),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_config_q <= head[40];
    group_data_q   <= head[39:0];
  end

  // present stage 0 of each turn
  // A configuration group takes the channel of its address, so that its
  // slot in every later stage indexes the addressed channel.
  assign sample_valid_stage0 = group_active_q & ~group_config_q;
  assign config_valid_stage0 = group_active_q & group_config_q & (group_phase_q == 2'd0);
  assign channel_stage0      = group_config_q ? group_data_q[37:36] : group_phase_q;
  assign sample_stage0       = group_data_q[10 * group_phase_q +: 10];

  // carry turns through stages 1 to 4
  // The stage 1 valid bits drive the coefficient SRAM's enables, so they
  // take the reset that is asserted at an edge. Their inputs already fall at
  // the first edge after an asynchronous reset.
  always_ff @(posedge clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      sample_valid_stage1_q <= 1'b0;
      config_valid_stage1_q <= 1'b0;
    end else begin
      sample_valid_stage1_q <= sample_valid_stage0;
      config_valid_stage1_q <= config_valid_stage0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_stage2_q <= 1'b0;
      sample_valid_stage3_q <= 1'b0;
      config_valid_stage2_q <= 1'b0;
      config_valid_stage3_q <= 1'b0;
    end else begin
      sample_valid_stage2_q <= sample_valid_stage1_q;
      sample_valid_stage3_q <= sample_valid_stage2_q;
      config_valid_stage2_q <= config_valid_stage1_q;
      config_valid_stage3_q <= config_valid_stage2_q;
    end
  end

  always_ff @(posedge clk) begin
    channel_stage1_q <= channel_stage0;
    channel_stage2_q <= channel_stage1_q;
    channel_stage3_q <= channel_stage2_q;
    channel_stage4_q <= channel_stage3_q;
    sample_stage1_q  <= sample_stage0;
    sample_stage2_q  <= sample_stage1_q;
    sample_stage3_q  <= sample_stage2_q;
  end

  assign sample_valid_stage1 = sample_valid_stage1_q;
  assign sample_valid_stage3 = sample_valid_stage3_q;
  assign channel_stage1      = channel_stage1_q;
  assign channel_stage2      = channel_stage2_q;
  assign channel_stage3      = channel_stage3_q;
  assign channel_stage4      = channel_stage4_q;
  assign sample_stage1       = sample_stage1_q;
  assign sample_stage3       = sample_stage3_q;

  // decode the configuration beat
  // The group register holds the beat through all four cycles of its group,
  // which covers the read slot at stage 1 and the write-back slot at stage 3.
  assign coefficient_write = config_valid_stage1_q & (group_data_q[39:38] == 2'b01);
  assign coefficient_phase = group_data_q[37:32];
  assign coefficient_tap   = group_data_q[30:28];
  assign coefficient_value = group_data_q[11:0];
  assign register_write    = config_valid_stage3_q & (group_data_q[39:38] == 2'b00);
  assign register_read     = config_valid_stage3_q & (group_data_q[39:38] == 2'b10);
  assign register_index    = group_data_q[35:32];
  assign register_data     = group_data_q[31:0];

  // count dropped beats
  // A write of OVERFLOW acts at its group's start, ahead of a drop at the
  // same edge.
  assign drop           = in_valid_q & fifo_full;
  assign overflow_clear = group_start & head[40] & (head[39:38] == 2'b00) & (head[35:32] == 4'd13);
  assign drop_count_up  = drop_count_q + 16'(drop & (drop_count_q != 16'hFFFF));
  assign drop_write     = drop | overflow_clear;

  // clock the count only on a drop or a clear
  scr_clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (drop_write),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count_q  <= '0;
      drop_sticky_q <= 1'b0;
    end else begin
      drop_count_q  <= overflow_clear ? 16'(drop) : drop_count_up;
      drop_sticky_q <= (drop_sticky_q & ~overflow_clear) | drop;
    end
  end

  // A read returns the count from before its group's start edge.
  always_ff @(posedge group_clk) begin
    overflow_count  <= drop_count_q;
    overflow_sticky <= drop_sticky_q;
  end

endmodule
