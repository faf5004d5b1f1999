// Unknowns on the control outputs after reset

`timescale 1ns/1ps

module xprop_tb;

  logic         core_clk = 1'b0;
  logic         fs_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic [39:0]  s_tdata [2];
  logic [1:0]   s_tvalid = '0;
  logic [1:0]   s_tuser = '0;
  logic [31:0]  m_tdata [2];
  logic [1:0]   m_tvalid;
  logic [1:0]   m_tdest [2];
  logic [15:0]  scan_out;
  logic [99:0]  fsb_n2s_in;
  logic [99:0]  fsb_n2s_out;
  logic [99:0]  fsb_s2n_in;
  logic [99:0]  fsb_s2n_out;

  scr_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fs_clk         (fs_clk),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .s0_axis_tdata  (s_tdata[0]),
    .s0_axis_tvalid (s_tvalid[0]),
    .s0_axis_tuser  (s_tuser[0]),
    .s1_axis_tdata  (s_tdata[1]),
    .s1_axis_tvalid (s_tvalid[1]),
    .s1_axis_tuser  (s_tuser[1]),
    .m0_axis_tdata  (m_tdata[0]),
    .m0_axis_tvalid (m_tvalid[0]),
    .m0_axis_tdest  (m_tdest[0]),
    .m1_axis_tdata  (m_tdata[1]),
    .m1_axis_tvalid (m_tvalid[1]),
    .m1_axis_tdest  (m_tdest[1]),
    .fsb_n2s_in     (fsb_n2s_in),
    .fsb_n2s_out    (fsb_n2s_out),
    .fsb_s2n_in     (fsb_s2n_in),
    .fsb_s2n_out    (fsb_s2n_out)
  );

  always #4.0 core_clk = ~core_clk;
  always #3.759 fs_clk = ~fs_clk;

  int failures = 0;
  int unknown_valid = 0;
  int unknown_channel = 0;
  int unknown_beat = 0;
  int unknown_bus = 0;

  task automatic fail(string text);
    failures++;
    if (failures <= 20) begin
      $error("%s", text);
    end
  endtask

  // Valid low during the reset
  bit reset_watch = 0;
  always @(negedge core_clk) begin
    if (reset_watch && m_tvalid !== 2'b00) begin
      unknown_valid += $isunknown(m_tvalid);
      fail($sformatf("valid %b during the reset at %0t", m_tvalid, $time));
    end
  end

  // Valid and channel known after it, the beat known when valid
  bit core_watch = 0;
  int core_cycles = 0;
  int beats = 0;
  always @(negedge core_clk) begin
    if (core_watch) begin
      core_cycles++;
      for (int lane = 0; lane < 2; lane++) begin
        if ($isunknown(m_tvalid[lane])) begin
          unknown_valid++;
          fail($sformatf("lane %0d: valid unknown at %0t", lane, $time));
        end else if ($isunknown(m_tdest[lane])) begin
          unknown_channel++;
          fail($sformatf("lane %0d: channel unknown (%b) at %0t", lane, m_tdest[lane], $time));
        end else if (m_tvalid[lane]) begin
          beats++;
          if ($isunknown(m_tdata[lane])) begin
            unknown_beat++;
            fail($sformatf("lane %0d: beat unknown (%h) at %0t", lane, m_tdata[lane], $time));
          end
        end
      end
    end
  end

  // Frame-store bus from the second fs_clk edge on
  int bus_edges = 0;
  always @(negedge fs_clk) begin
    if (bus_edges >= 2 && ($isunknown(fsb_n2s_out) || $isunknown(fsb_s2n_out))) begin
      unknown_bus++;
      fail($sformatf("frame-store bus unknown at %0t: %h / %h", $time, fsb_n2s_out, fsb_s2n_out));
    end
    fsb_n2s_in = {$urandom, $urandom, $urandom, $urandom};
    fsb_s2n_in = {$urandom, $urandom, $urandom, $urandom};
  end
  always @(posedge fs_clk) begin
    bus_edges++;
  end

  // One beat on both lanes, the next one gap cycles later
  task automatic send(bit config_beat, logic [39:0] data, int gap);
    @(negedge core_clk);
    s_tdata = '{data, data};
    s_tuser = {2{config_beat}};
    s_tvalid = 2'b11;
    @(negedge core_clk);
    s_tvalid = 2'b00;
    repeat (gap - 1) @(negedge core_clk);
  endtask

  function automatic logic [39:0] read_beat(logic [5:0] address, bit half);
    return {2'b10, address, 31'd0, half};
  endfunction

  function automatic logic [39:0] write_beat(logic [5:0] address, logic [31:0] value);
    return {2'b00, address, value};
  endfunction

  int reset_edges;

  initial begin
    s_tdata = '{default: '0};
    fsb_n2s_in = '0;
    fsb_s2n_in = '0;

    // Reset from power-up, by default as short as the interface allows
    if (!$value$plusargs("reset_edges=%d", reset_edges)) begin
      reset_edges = 4;
    end
    #1;
    core_rst_n = 1'b0;
    @(negedge core_clk);
    reset_watch = 1;
    repeat (reset_edges) @(negedge core_clk);
    reset_watch = 0;
    core_rst_n = 1'b1;
    core_watch = 1;
    repeat (8) @(negedge core_clk);

    // Register reads and writes, samples at 27 MHz, more reads
    for (int index = 0; index < 8; index++) begin
      send(1, read_beat({2'(index), 4'(index)}, index[0]), 8);
    end
    send(1, write_beat({2'd1, 4'd0}, 32'h0000_0003), 8);
    send(1, write_beat({2'd2, 4'd1}, 32'd1135), 8);
    for (int sample = 0; sample < 64; sample++) begin
      send(0, {$urandom, 8'($urandom)}, sample % 3 == 0 ? 4 : 5);
    end
    for (int index = 0; index < 4; index++) begin
      send(1, read_beat({2'(index), 4'd13 - 4'(index)}, 1'b0), 8);
    end
    repeat (64) @(negedge core_clk);

    if (beats < 24) begin
      fail($sformatf("only %0d beats seen, 24 read responses expected", beats));
    end
    $display("Checked %0d core_clk cycles and %0d fs_clk edges, %0d beats", core_cycles,
             bus_edges, beats);
    $display("Unknown: valid %0d, channel %0d, beat %0d (lane cycles), frame-store bus %0d (edges)",
             unknown_valid, unknown_channel, unknown_beat, unknown_bus);
    if (failures == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d failures", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100us;
    $fatal(1, "XPROP FAIL: watchdog");
  end

endmodule
