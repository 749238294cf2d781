// Self-synchronous x^43+1 scrambler over the payload-area bytes of the east words.
module gfpm_scrambler (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         packed_valid,
  input  logic [127:0] packed_data,
  input  logic [4:0]   packed_core_start,   // first core header byte, 16 when there is none
  input  logic [4:0]   packed_core_end,     // byte after the core header run
  output logic [127:0] odu_data
);

  // Bits are numbered here in order of transmission, so bit i of a word is data bit 127-i and sits in
  // byte i/8. The core header bytes of one word form a single run, with payload-area bytes leading up
  // to it and trailing after it. The output is the zero-state output of the first stage XOR the state
  // as seen through the word's payload bits, which the second stage adds.
  localparam logic [127:0] IDLE_WORD = {4{32'hB6AB31E0}};

  logic [15:0]  core;
  logic [15:0]  leading;         // payload byte ahead of the core run
  logic [15:0]  trailing;        // payload byte after the core run
  logic [16:0]  first_core;      // one-hot start of the core run, bit 16 when there is none
  logic         gap_four;        // leading bytes, a four-byte core run, trailing bytes
  logic         gap_eight;
  logic [127:0] plain;
  logic [42:0]  zero_low;        // output for a zero state, in three bands
  logic [85:43] zero_middle;
  logic [127:86] zero_high;
  logic [85:0]  zero_lower;
  logic [127:0] zero_state;
  logic [42:0]  zero_tail;       // zero-state output of the last 43 payload bits
  logic [16:0]  core_count;     // one-hot number of core header bytes

  logic         stage_valid;
  logic [127:0] stage_bits;      // zero-state output, core header bits as they came
  logic [15:0]  stage_core;
  logic [15:0]  stage_leading;
  logic [42:0]  stage_tail;
  logic [16:0]  stage_count;

  logic [42:0]  state;           // bit 0 is the oldest of the last 43 payload bits sent
  logic [42:0]  state_trailing;
  logic [42:0]  state_advanced;
  logic [127:0] scrambled;

  // BYTE CLASSES
  always_comb begin
    for (int q = 0; q < 16; q++) begin
      leading[q] = 5'(q) < packed_core_start;
      trailing[q] = 5'(q) >= packed_core_end;
      core[q] = !leading[q] && !trailing[q];
    end
    for (int a = 0; a <= 16; a++) begin
      first_core[a] = packed_core_start == 5'(a);
    end
    gap_four = packed_core_start != 5'd0 && packed_core_end == packed_core_start + 5'd4;
    gap_eight = packed_core_start != 5'd0 && packed_core_end == packed_core_start + 5'd8;
    for (int d = 0; d <= 16; d++) begin
      core_count[d] = packed_core_end - packed_core_start == 5'(d);
    end
  end

  // ZERO-STATE OUTPUT
  // A bit takes the output 43 payload bits back, so the word falls into three bands that each read only
  // the bands before. A trailing bit whose predecessor lies before the core run reaches across it, 32 or
  // 64 bits further back. With no leading bytes that predecessor is in the state.
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      plain[i] = packed_data[127 - i];
    end
  end

  assign zero_low = plain[42:0];

  always_comb begin
    for (int i = 43; i < 86; i++) begin
      if (leading[i / 8] || trailing[(i - 43) / 8]) begin
        zero_middle[i] = plain[i] ^ zero_low[i - 43];
      end else if (i >= 75) begin
        zero_middle[i] = plain[i] ^ (gap_four & zero_low[i - 75]);
      end else begin
        zero_middle[i] = plain[i];
      end
    end
  end

  assign zero_lower = {zero_middle, zero_low};

  always_comb begin
    for (int i = 86; i < 128; i++) begin
      if (leading[i / 8] || trailing[(i - 43) / 8]) begin
        zero_high[i] = plain[i] ^ zero_lower[i - 43];
      end else if (i >= 107) begin
        zero_high[i] = plain[i] ^ (gap_four & zero_lower[i - 75]) ^ (gap_eight & zero_lower[i - 107]);
      end else begin
        zero_high[i] = plain[i] ^ (gap_four & zero_lower[i - 75]);
      end
    end
  end

  assign zero_state = {zero_high, zero_lower};

  // LAST 43 PAYLOAD BITS
  always_comb begin
    for (int r = 0; r < 43; r++) begin
      if (trailing[15]) begin
        if (trailing[(85 + r) / 8]) begin
          zero_tail[r] = zero_state[85 + r];
        end else begin
          zero_tail[r] = (gap_four & zero_state[53 + r]) | (gap_eight & zero_state[21 + r]);
        end
      end else begin
        zero_tail[r] = 1'b0;
        for (int a = 0; a <= 16; a++) begin
          if (8 * a - 43 + r >= 0) begin
            zero_tail[r] = zero_tail[r] | (first_core[a] & zero_state[8 * a - 43 + r]);
          end
        end
      end
    end
  end

  // FIRST STAGE
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= packed_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 128; i++) begin
      stage_bits[i] <= core[i / 8] ? plain[i] : zero_state[i];
    end
    stage_core <= core;
    stage_leading <= leading;
    stage_tail <= zero_tail;
    stage_count <= core_count;
  end

  // STATE SEEN THROUGH THE WORD
  // A trailing bit sees the state as if the core bytes ahead of it were payload, so the state turns by
  // eight bits for each core byte. After the word it has moved by the word's payload bits.
  always_comb begin
    state_trailing = 43'd0;
    state_advanced = 43'd0;
    for (int d = 0; d <= 16; d++) begin
      for (int j = 0; j < 43; j++) begin
        state_trailing[j] = state_trailing[j] | (stage_count[d] & state[(j + 43 * 3 - 8 * d) % 43]);
        state_advanced[j] = state_advanced[j] | (stage_count[d] & state[(j + 128 - 8 * d) % 43]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      if (stage_core[i / 8]) begin
        scrambled[i] = stage_bits[i];
      end else if (stage_leading[i / 8]) begin
        scrambled[i] = stage_bits[i] ^ state[i % 43];
      end else begin
        scrambled[i] = stage_bits[i] ^ state_trailing[i % 43];
      end
    end
  end

  // SECOND STAGE
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= 43'd0;
    end else if (stage_valid) begin
      state <= stage_tail ^ state_advanced;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      odu_data <= IDLE_WORD;
    end else begin
      for (int i = 0; i < 128; i++) begin
        odu_data[127 - i] <= scrambled[i];
      end
    end
  end

endmodule
