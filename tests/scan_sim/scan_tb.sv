// Scan shift and reset test of a final netlist

`timescale 1ns/10ps

module scan_tb;

  localparam real PERIOD = 40.0;
  localparam int CHAINS = 16;
  localparam int BUS_CHAIN = 15;

  logic         core_clk = 1'b0;
  logic         fs_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [39:0]  s_tdata [2];
  logic [1:0]   s_tvalid = '0;
  logic [1:0]   s_tuser = '0;
  logic [31:0]  m_tdata [2];
  logic [1:0]   m_tvalid;
  logic [1:0]   m_tdest [2];
  logic [99:0]  fsb_n2s_in = '0;
  logic [99:0]  fsb_n2s_out;
  logic [99:0]  fsb_s2n_in = '0;
  logic [99:0]  fsb_s2n_out;

  scr_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fs_clk         (fs_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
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

  // Both clocks at 25 MHz, fs_clk 7 ns behind
  always #(PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #7;
    forever #(PERIOD / 2) fs_clk = ~fs_clk;
  end

  int failures = 0;

  task automatic fail(string text);
    failures++;
    if (failures <= 20) begin
      $error("%s", text);
    end
  endtask

  // Chain lengths and inversions, as traced in the netlist
  int length [CHAINS];
  bit inverted [CHAINS];

  task automatic read_chains();
    string path;
    int file, chain, count, flip;
    string ending;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    for (int index = 0; index < CHAINS; index++) begin
      if ($fscanf(file, "chain %d length %d inverted %d end %s\n", chain, count, flip, ending) != 4
          || chain != index) begin
        $fatal(1, "%s: line %0d is not chain %0d", path, index + 1, index);
      end
      length[index] = count;
      inverted[index] = flip[0];
    end
    $fclose(file);
  endtask

  // Shift pattern of a chain: 0011, then a 16-bit LFSR
  function automatic bit pattern(int chain, int position);
    logic [15:0] state;
    if (position < 4) begin
      return position >= 2;
    end
    state = 16'hACE1 ^ (16'(chain) << 4);
    for (int step = 0; step < position; step++) begin
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    end
    return state[0];
  endfunction

  // Shift twice the longest chain of one clock. Bit n enters at edge
  // n + 1 and shows at scan_out after edge n + length.
  task automatic shift(ref logic clock, input int first, input int last);
    int longest = 0;
    int checked = 0;
    for (int chain = first; chain <= last; chain++) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    for (int edge_count = 0; edge_count < 2 * longest; edge_count++) begin
      @(negedge clock);
      for (int chain = first; chain <= last; chain++) begin
        if (edge_count >= length[chain]) begin
          logic expected;
          expected = pattern(chain, edge_count - length[chain]) ^ inverted[chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            fail($sformatf("chain %0d: bit %0d reads %b at scan_out, expected %b",
                           chain, edge_count - length[chain], scan_out[chain], expected));
          end
        end
        scan_in[chain] = pattern(chain, edge_count);
      end
    end
    @(negedge clock);
    $display("Shifted %0d edges on chains %0d to %0d, %0d bits checked", 2 * longest, first, last, checked);
  endtask

  // No stray valid beat
  bit quiet_watch = 0;
  bit [1:0] awaiting = '0;
  always @(negedge core_clk) begin
    if (quiet_watch) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (!awaiting[lane] && m_tvalid[lane] !== 1'b0) begin
          fail($sformatf("lane %0d: stray valid %b at %0t", lane, m_tvalid[lane], $time));
        end
      end
    end
  end

  // Register read on one lane
  task automatic read_register(int lane, logic [5:0] address, bit half, logic [15:0] expected);
    logic [31:0] want;
    int waited = 0;
    want = {1'b1, half, address, 8'd0, expected};
    @(negedge core_clk);
    awaiting[lane] = 1'b1;
    s_tdata[lane] = {2'b10, address, 31'd0, half};
    s_tuser[lane] = 1'b1;
    s_tvalid[lane] = 1'b1;
    @(negedge core_clk);
    s_tvalid[lane] = 1'b0;
    s_tuser[lane] = 1'b0;
    s_tdata[lane] = '0;
    while (m_tvalid[lane] !== 1'b1 && waited < 64) begin
      @(negedge core_clk);
      waited++;
    end
    if (m_tvalid[lane] !== 1'b1) begin
      fail($sformatf("lane %0d: no response to a read of address %0d", lane, address));
    end else if (m_tdata[lane] !== want || m_tdest[lane] !== address[5:4]) begin
      fail($sformatf("lane %0d: read of address %0d half %0d gives %h to %b, expected %h to %b",
                     lane, address, half, m_tdata[lane], m_tdest[lane], want, address[5:4]));
    end else begin
      $display("Lane %0d: address %0d half %0d reads %h after %0d cycles", lane, address, half,
               expected, waited + 1);
    end
    @(negedge core_clk);
    awaiting[lane] = 1'b0;
  endtask

  // Frame-store bus latency of two fs_clk edges
  bit bus_watch = 0;
  int bus_edges = 0;
  logic [99:0] n2s_sent [$];
  logic [99:0] s2n_sent [$];
  always @(negedge fs_clk) begin
    if (bus_watch) begin
      if (n2s_sent.size() == 2) begin
        if (fsb_n2s_out !== n2s_sent[0] || fsb_s2n_out !== s2n_sent[0]) begin
          fail($sformatf("frame-store bus: %h / %h out, %h / %h in two edges before",
                         fsb_n2s_out, fsb_s2n_out, n2s_sent[0], s2n_sent[0]));
        end
        void'(n2s_sent.pop_front());
        void'(s2n_sent.pop_front());
        bus_edges++;
      end
      fsb_n2s_in = {$urandom, $urandom, $urandom, $urandom};
      fsb_s2n_in = {$urandom, $urandom, $urandom, $urandom};
      n2s_sent.push_back(fsb_n2s_in);
      s2n_sent.push_back(fsb_s2n_in);
    end
  end

  initial begin
    s_tdata = '{default: '0};
    read_chains();

    // Shift with the reset released
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (2) @(negedge core_clk);
    fork
      shift(core_clk, 0, BUS_CHAIN - 1);
      shift(fs_clk, BUS_CHAIN, BUS_CHAIN);
    join
    $display("Shift done: %0d failures", failures);

    // Leave test mode, then a core reset of 8 edges
    @(negedge core_clk);
    scan_en = 1'b0;
    test_mode = 1'b0;
    bus_watch = 1;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    if (m_tvalid !== 2'b00) begin
      fail($sformatf("valid %b during the reset", m_tvalid));
    end
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    quiet_watch = 1;
    repeat (100) @(negedge core_clk);

    // Reset values through register reads on both lanes
    for (int lane = 0; lane < 2; lane++) begin
      read_register(lane, {2'd0, 4'd0}, 0, 16'h0006);
      read_register(lane, {2'd1, 4'd1}, 0, 16'd910);
      read_register(lane, {2'd2, 4'd2}, 1, 16'h21F0);
      read_register(lane, {2'd3, 4'd7}, 1, 16'h0100);
      read_register(lane, {2'd3, 4'd8}, 0, 16'h0000);
    end
    repeat (32) @(negedge core_clk);
    quiet_watch = 0;
    bus_watch = 0;
    $display("Frame-store bus: %0d edges checked", bus_edges);

    if (bus_edges < 50) begin
      fail("frame-store bus checked on too few edges");
    end
    if (failures == 0) begin
      $display("SCAN SIM PASS");
    end else begin
      $display("SCAN SIM FAIL: %0d failures", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * 5000);
    $fatal(1, "SCAN SIM FAIL: watchdog");
  end

endmodule
