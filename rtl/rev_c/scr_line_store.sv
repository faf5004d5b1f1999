// Line stores of one channel, revision C: both lines in one 1024 x 32 SRAM
//
// The SRAM's two halves take turns: in each circle of L samples one half
// holds line n-1 and is read for b, the other holds line n-2, is read for c
// and then takes line n's words. The halves swap at the end of each circle.
// A word's two reads are made ahead of its first sample, when the word
// before it ends or the pointer restarts; its write waits in one of two
// buffers until the port is free.

module scr_line_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        grid,
  input  logic        clear,
  input  logic [9:0]  sample,
  input  logic        line_start,
  input  logic [10:0] line_length,
  output logic [9:0]  b,
  output logic        mb,
  output logic [9:0]  c
);

  logic [8:0]  word_q;
  logic [1:0]  slot_q;
  logic        half_q;
  logic [8:0]  word_next;
  logic [1:0]  slot_next;
  logic        half_next;
  logic [10:0] position_after;
  logic        circle_end;
  logic        word_end;
  logic        pointer_write;
  logic        pointer_clk;

  logic [8:0]  address_q;
  logic        access_half_q;
  logic [1:0]  access_slot_q;
  logic [1:0]  code_q;
  logic [1:0]  code_next;
  logic        access_clk;

  logic [9:0]  field [3];
  logic [2:0]  field_write;
  logic [2:0]  field_clk;

  logic        fetch;
  logic [1:0]  fetch_pending;
  logic [8:0]  fetch_word;
  logic        fetch_half;
  logic [1:0]  fetch_pending_q;
  logic [8:0]  fetch_word_q;
  logic        fetch_half_q;
  logic        fetch_clk;

  logic        word_done_q;
  logic [1:0]  buffer_valid_q;
  logic [1:0]  buffer_free;
  logic [1:0]  buffer_load;
  logic [1:0]  buffer_sent;
  logic [8:0]  buffer_word [2];
  logic        buffer_half [2];
  logic [31:0] buffer_data [2];

  logic        command_busy;
  logic        command_issue;
  logic        command_clk;
  logic        issue_first;
  logic        issue_second;
  logic        issue_write;
  logic        write_buffer;
  logic        sram_enable_q;
  logic        sram_write_q;
  logic        sram_second_q;
  logic        sram_buffer_q;
  logic [9:0]  sram_address_q;
  logic [9:0]  sram_address_next;
  logic [31:0] first_word;
  logic [29:0] second_samples;

  // Find the last sample of the circle of L
  assign position_after = {1'b0, word_q, 1'b0} + {2'b00, word_q} + {9'd0, slot_q} + 11'd1;
  assign circle_end = position_after == line_length;
  assign word_end = circle_end | (slot_q == 2'd2);

  // Advance the pointer, or restart it at word 0; the halves swap at the
  // end of a circle and restart with the pointer
  always_comb begin
    if (clear | circle_end) begin
      word_next = 9'd0;
      slot_next = 2'd0;
    end else if (slot_q == 2'd2) begin
      word_next = word_q + 9'd1;
      slot_next = 2'd0;
    end else begin
      word_next = word_q;
      slot_next = slot_q + 2'd1;
    end
  end

  assign half_next = ~clear & (half_q ^ circle_end);

  // Hold the pointer
  assign pointer_write = grid | clear;

  scr_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_write),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q <= 9'd0;
      slot_q <= 2'd0;
      half_q <= 1'b0;
    end else begin
      word_q <= word_next;
      slot_q <= slot_next;
      half_q <= half_next;
    end
  end

  // Track the line-start slot of the word being filled
  always_comb begin
    if (line_start) begin
      code_next = slot_q + 2'd1;
    end else if (slot_q == 2'd0) begin
      code_next = 2'd0;
    end else begin
      code_next = code_q;
    end
  end

  // Hold the word, half and slot of this sample for its write and its
  // pick of the read data
  scr_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (grid),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    address_q <= word_q;
    access_half_q <= half_q;
    access_slot_q <= slot_q;
    code_q <= code_next;
  end

  // Collect the three samples of a word
  for (genvar slot = 0; slot < 3; slot++) begin : g_field
    logic [9:0] field_q;

    assign field_write[slot] = grid & (slot_q == 2'(slot));

    scr_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (field_write[slot]),
      .test_enable (scan_en),
      .gated_clk   (field_clk[slot])
    );

    always_ff @(posedge field_clk[slot]) begin
      field_q <= sample;
    end

    assign field[slot] = field_q;
  end

  // Fetch the next word's two lines when a word ends or the pointer
  // restarts: its first line from the half not written in its circle, its
  // second line from the half that is. A new fetch replaces one still
  // pending. Reset fetches word 0.
  assign fetch = clear | (grid & word_end);
  assign fetch_pending = fetch ? 2'b11 : fetch_pending_q;
  assign fetch_word = fetch ? word_next : fetch_word_q;
  assign fetch_half = fetch ? half_next : fetch_half_q;

  // Issue at most one command in two cycles. The macro gets no access in
  // the cycle after a read, on which the two-cycle read rests, nor after a
  // write, since its characterization gives no figure for back-to-back
  // cycles at a clock faster than its access time. The first line's read
  // goes first, then the second line's read, then a buffered write.
  assign command_busy = sram_enable_q;
  assign issue_first = ~command_busy & fetch_pending[0];
  assign issue_second = ~command_busy & ~fetch_pending[0] & fetch_pending[1];
  assign issue_write = ~command_busy & ~(|fetch_pending) & (|buffer_valid_q);
  assign command_issue = issue_first | issue_second | issue_write;
  assign write_buffer = ~buffer_valid_q[0];

  always_comb begin
    if (issue_first) begin
      sram_address_next = {~fetch_half, fetch_word};
    end else if (issue_second) begin
      sram_address_next = {fetch_half, fetch_word};
    end else if (write_buffer) begin
      sram_address_next = {buffer_half[1], buffer_word[1]};
    end else begin
      sram_address_next = {buffer_half[0], buffer_word[0]};
    end
  end

  scr_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch | (|fetch_pending_q)),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pending_q <= 2'b11;
      fetch_word_q <= 9'd0;
      fetch_half_q <= 1'b0;
    end else begin
      fetch_pending_q <= fetch_pending & ~{issue_second, issue_first};
      fetch_word_q <= fetch_word;
      fetch_half_q <= fetch_half;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable_q <= 1'b0;
      sram_write_q <= 1'b0;
    end else begin
      sram_enable_q <= command_issue;
      sram_write_q <= issue_write;
    end
  end

  // Load the address and the command's kind only with a command; the macro
  // and the read tracking use them only then
  scr_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_issue),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_second_q <= 1'b0;
      sram_buffer_q <= 1'b0;
      sram_address_q <= 10'd0;
    end else begin
      sram_second_q <= issue_second;
      sram_buffer_q <= write_buffer;
      sram_address_q <= sram_address_next;
    end
  end

  // Buffer each ended word for its write into the half of its circle. A
  // buffer is free once its write has left the command register. A restart
  // drops the buffered words: the first circle after it reads no word that
  // leaves as video, and every later one reads only words written since.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_done_q <= 1'b0;
    end else begin
      word_done_q <= grid & word_end;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_buffer
    logic        buffer_clk;
    logic [8:0]  word_q;
    logic        half_q;
    logic [31:0] data_q;

    assign buffer_sent[index] = issue_write & (write_buffer == 1'(index));

    scr_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (buffer_load[index]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      word_q <= address_q;
      half_q <= access_half_q;
      data_q <= {code_q, field[2], field[1], field[0]};
    end

    assign buffer_word[index] = word_q;
    assign buffer_half[index] = half_q;
    assign buffer_data[index] = data_q;
  end

  assign buffer_free = ~buffer_valid_q & ~({2{sram_write_q}} & {sram_buffer_q, ~sram_buffer_q});
  assign buffer_load[0] = word_done_q & ~clear & buffer_free[0];
  assign buffer_load[1] = word_done_q & ~clear & ~buffer_free[0] & buffer_free[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid_q <= 2'b00;
    end else if (clear) begin
      buffer_valid_q <= 2'b00;
    end else begin
      buffer_valid_q <= (buffer_valid_q & ~buffer_sent) | buffer_load;
    end
  end

  scr_sram_1024x32 u_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (sram_enable_q),
    .write_enable (sram_write_q),
    .address      (sram_address_q),
    .write_data   (buffer_data[sram_buffer_q]),
    .read_second  (sram_second_q),
    .first_data   (first_word),
    .second_data  (second_samples)
  );

  // Pick this sample's slot from the words. Later slots reuse the read data
  // of the word's fetch, which the next fetch replaces no earlier than the
  // edge at which the last slot is picked.
  always_comb begin
    case (access_slot_q)
      2'd0: begin
        b = first_word[9:0];
        c = second_samples[9:0];
      end
      2'd1: begin
        b = first_word[19:10];
        c = second_samples[19:10];
      end
      default: begin
        b = first_word[29:20];
        c = second_samples[29:20];
      end
    endcase
  end

  assign mb = first_word[31:30] == access_slot_q + 2'd1;

  // Check from the first reset of three cycles or more on. A run can start
  // from random state, which only reset clears, and a random synchronizer
  // gives a reset of at most two cycles. These registers have no load in
  // the netlist.
  logic [1:0] reset_cycles = 2'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end
    if (reset_cycles == 2'd3) begin
      reset_seen <= 1'b1;
    end
  end

  // A word's reads have left the command register by its first sample,
  // so that both banks hold it three cycles later, unless the pointer
  // restarted or reset ended within the four cycles before
  fetched_in_time : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (grid && $past(rst_n, 4) && !$past(clear, 1) && !$past(clear, 2) && !$past(clear, 3) && !$past(clear, 4))
      |-> (fetch_pending_q == 2'b00 && fetch_word_q == word_q && fetch_half_q == half_q))
    else $error("line-store word not fetched by its first sample");

  // An ended word always finds a free buffer
  buffer_in_time : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (word_done_q && !clear) |-> (buffer_free != 2'b00))
    else $error("line-store write buffers full");

endmodule
