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

  logic       running;
  logic [2:0] element;
  logic       phase;                     // write half of a read-then-write element
  logic [6:0] address;
  logic       descending;
  logic       word_done;
  logic       last_address;
  logic       finish;
  logic       operation_read;
  logic       operation_write;
  logic       desc_word;
  logic       read_expect;
  logic       bist_read_expect;
  logic [1:0] compare_stage;
  logic [1:0] desc_compare_stage;
  logic [1:0] expect_stage;

  // MARCH ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0. One operation a cycle, so a read
  // never meets a write in one cycle. The descriptor macro takes the operations on addresses below 32.
  assign descending = element == 3'd3 || element == 3'd4;
  assign word_done = element == 3'd0 || element == 3'd5 || phase;
  assign last_address = descending ? address == 7'd0 : address == 7'd127;
  assign finish = element == 3'd5 && last_address;

  assign operation_read = element != 3'd0 && !phase;
  assign operation_write = element != 3'd5 && (element == 3'd0 || phase);
  assign desc_word = address[6:5] == 2'd0;
  assign read_expect = element == 3'd2 || element == 3'd4;
  assign bist_clear = bist_start && !running;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (core_reset) begin
      running <= 1'b0;
      bist_done <= 1'b0;
    end else if (bist_start && !running) begin
      running <= 1'b1;
      bist_done <= 1'b0;
    end else if (running) begin
      running <= !finish;
    end else if (compare_stage == 2'b10) begin
      bist_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      element <= 3'd0;
      phase <= 1'b0;
      address <= 7'd0;
    end else begin
      phase <= !word_done;
      if (word_done && last_address) begin
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? 7'd127 : 7'd0;
      end else if (word_done && descending) begin
        address <= address - 7'd1;
      end else if (word_done) begin
        address <= address + 7'd1;
      end
    end
  end

  // COLLAR STAGE
  // Each operation is registered once more on its way to the collars, so that the sequence
  // above stays local while the collar nets reach three macros (place-3 read -157 ps in bist
  // on the address loop). bist_select stays a register of its own, so that func can hold it
  // at 0 by case analysis while bist times its edges at full speed.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      bist_select <= 1'b0;
    end else begin
      bist_select <= running;
    end
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_desc_read <= 1'b0;
      bist_desc_write <= 1'b0;
    end else begin
      bist_read <= operation_read;
      bist_write <= operation_write;
      bist_desc_read <= operation_read && desc_word;
      bist_desc_write <= operation_write && desc_word;
    end
  end

  always_ff @(posedge clk) begin
    bist_address <= address;
    bist_data <= element == 3'd1 || element == 3'd3;
    bist_read_expect <= read_expect;
  end

  // COMPARE PIPELINE
  // Read data leaves the macro two edges after the collar stage.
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
    expect_stage <= {expect_stage[0], bist_read_expect};
  end

  assign bist_compare = compare_stage[1];
  assign bist_desc_compare = desc_compare_stage[1];
  assign bist_expect = expect_stage[1];
  assign bist_fail = {fail_desc, fail_low, fail_high};

endmodule
