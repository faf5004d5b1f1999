// Line stores of one channel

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
  logic [8:0]  word_next;
  logic [1:0]  slot_next;
  logic [10:0] position_after;
  logic        circle_end;
  logic        word_end;
  logic        pointer_write;
  logic        pointer_clk;

  logic [8:0]  address_q;
  logic [1:0]  access_slot_q;
  logic [1:0]  code_q;
  logic [1:0]  code_next;
  logic        access_clk;

  logic [9:0]  field [3];
  logic [2:0]  field_write;
  logic [2:0]  field_clk;

  logic        read_request;
  logic        write_request;
  logic [1:0]  write_delay_q;
  logic        sram_enable_q;
  logic        sram_write_q;
  logic [31:0] first_word;
  logic [29:0] second_samples;
  logic [1:0]  unused_second_code;

  // Find the last sample of the circle of L
  assign position_after = {1'b0, word_q, 1'b0} + {2'b00, word_q} + {9'd0, slot_q} + 11'd1;
  assign circle_end = position_after == line_length;
  assign word_end = circle_end | (slot_q == 2'd2);

  // Advance the pointer, or restart it at word 0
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
    end else begin
      word_q <= word_next;
      slot_q <= slot_next;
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

  // Hold the word and slot of this sample for its reads and its write
  scr_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (grid),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    address_q <= word_q;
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

  // Issue the SRAM commands
  // A word is read in the cycle after its first sample and written three
  // cycles after its last one. Samples of one channel come at least four
  // cycles apart, so a read and a write never share a cycle, and the write
  // finds the word's old contents in the first store's read data.
  assign read_request = grid & (slot_q == 2'd0);
  assign write_request = grid & word_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_delay_q <= 2'b00;
      sram_enable_q <= 1'b0;
      sram_write_q <= 1'b0;
    end else begin
      write_delay_q <= {write_delay_q[0], write_request};
      sram_enable_q <= read_request | write_delay_q[1];
      sram_write_q <= write_delay_q[1];
    end
  end

  // Store line n-1
  scr_sram_512x32 u_first_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (sram_enable_q),
    .write_enable (sram_write_q),
    .address      (address_q),
    .write_data   ({code_q, field[2], field[1], field[0]}),
    .read_data    (first_word)
  );

  // Store line n-2, fed with the line n-1 word it replaces
  scr_sram_512x32 u_second_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (sram_enable_q),
    .write_enable (sram_write_q),
    .address      (address_q),
    .write_data   (first_word),
    .read_data    ({unused_second_code, second_samples})
  );

  // Pick this sample's slot from the words
  // Later slots reuse the read data of the word's first sample, because the
  // macro holds its output while idle. The word is written no earlier than
  // the cycle in which its last slot is picked.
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

endmodule
