// March C- controller for the three macros of one client.
module gfpm_mbist (
  input  logic       clk,
  input  logic       core_reset,

  // CONTROL
  input  logic       bist_start,
  output logic       bist_done,
  output logic [2:0] bist_fail,          // descriptor, low half, high half

  // COLLARS
  output logic       bist_select,
  output logic       bist_read,
  output logic       bist_write,
  output logic [6:0] bist_address,
  output logic       bist_data,
  output logic       bist_desc_read,
  output logic       bist_desc_write,
  output logic       bist_compare,
  output logic       bist_desc_compare,
  output logic       bist_expect,
  output logic       bist_clear,
  input  logic       fail_high,
  input  logic       fail_low,
  input  logic       fail_desc
);

  logic [2:0] element;
  logic       phase;                     // write half of a read-then-write element
  logic       descending;
  logic       word_done;
  logic       last_address;
  logic       finish;
  logic       desc_word;
  logic [1:0] compare_stage;
  logic [1:0] desc_compare_stage;
  logic [1:0] expect_stage;

  // MARCH ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0. One operation a cycle, so a read
  // never meets a write in one cycle. The descriptor macro takes the operations on addresses below 32.
  assign descending = element == 3'd3 || element == 3'd4;
  assign word_done = element == 3'd0 || element == 3'd5 || phase;
  assign last_address = descending ? bist_address == 7'd0 : bist_address == 7'd127;
  assign finish = element == 3'd5 && last_address;

  assign bist_read = bist_select && element != 3'd0 && !phase;
  assign bist_write = bist_select && element != 3'd5 && (element == 3'd0 || phase);
  assign bist_data = element == 3'd1 || element == 3'd3;
  assign desc_word = bist_address[6:5] == 2'd0;
  assign bist_desc_read = bist_read && desc_word;
  assign bist_desc_write = bist_write && desc_word;
  assign bist_clear = bist_start && !bist_select;

  // SEQUENCE
  // The mode constraints hold bist_select constant by case analysis, so it stays a register of its own.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      bist_select <= 1'b0;
      bist_done <= 1'b0;
    end else if (bist_start && !bist_select) begin
      bist_select <= 1'b1;
      bist_done <= 1'b0;
    end else if (bist_select) begin
      bist_select <= !finish;
    end else if (compare_stage == 2'b10) begin
      bist_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!bist_select) begin
      element <= 3'd0;
      phase <= 1'b0;
      bist_address <= 7'd0;
    end else begin
      phase <= !word_done;
      if (word_done && last_address) begin
        element <= element + 3'd1;
        bist_address <= (element == 3'd2 || element == 3'd3) ? 7'd127 : 7'd0;
      end else if (word_done && descending) begin
        bist_address <= bist_address - 7'd1;
      end else if (word_done) begin
        bist_address <= bist_address + 7'd1;
      end
    end
  end

  // COMPARE PIPELINE
  // Read data leaves the macro two edges after the operation is decoded.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      compare_stage <= 2'b00;
      desc_compare_stage <= 2'b00;
    end else begin
      compare_stage <= {compare_stage[0], bist_read};
      desc_compare_stage <= {desc_compare_stage[0], bist_desc_read};
    end
  end

  always_ff @(posedge clk) begin
    expect_stage <= {expect_stage[0], element == 3'd2 || element == 3'd4};
  end

  assign bist_compare = compare_stage[1];
  assign bist_desc_compare = desc_compare_stage[1];
  assign bist_expect = expect_stage[1];
  assign bist_fail = {fail_desc, fail_low, fail_high};

endmodule
