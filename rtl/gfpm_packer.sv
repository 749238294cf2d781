// Byte packer that lays headers, payload words, short tails and idle frames into the east words.
module gfpm_packer (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         odu_enable,

  // HEADER UNIT
  input  logic         header_valid,
  input  logic [95:0]  header_bytes,
  input  logic [10:0]  header_length,
  input  logic [23:0]  header_tail,
  input  logic [2:0]   header_client,
  output logic         frame_start,

  // PREFETCH QUEUE
  input  logic [127:0] head_data,
  input  logic         head_last,
  input  logic         head_valid,
  input  logic         next_valid,
  input  logic         arriving,        // a word enters the queue at the next edge
  output logic         pop,

  // SCRAMBLER
  output logic         packed_valid,
  output logic [127:0] packed_data,
  output logic [4:0]   packed_core_start,   // first core header byte, 16 when there is none
  output logic [4:0]   packed_core_end,     // byte after the core header run, 16 at the word end

  // COUNTERS
  output logic [7:0]   frame_started,
  output logic [10:0]  frame_started_length,
  output logic [2:0]   idle_started
);

  // Lane masks hold byte 0 of the word in bit 15, as the data holds it in bits 127:120.
  localparam logic [1:0]   NEXT = 2'd0;    // a frame or idle frame starts at the offset
  localparam logic [1:0]   BODY = 2'd1;    // payload words continue at the offset
  localparam logic [1:0]   TAIL = 2'd2;    // the short tail continues at the offset
  localparam logic [127:0] IDLE_WORD = {4{32'hB6AB31E0}};

  logic         enable;
  logic [1:0]   mode;
  logic [3:0]   offset;          // lanes below it come from the carry
  logic [3:0]   boundary;        // lane after the frame's last byte, for the word in which it ends
  logic [3:0]   rotation;        // lane of byte 0 of a popped word, held apart for the rotator
  logic         ends_in_word;    // the frame ends before the last lane of its word
  logic         long_end;        // the last payload word holds 4 to 15 bytes
  logic         has_tail;
  logic [23:0]  tail;
  logic [127:0] carry;
  logic [1:0]   carry_core;      // core header bytes at the start of the carry

  logic         ready;
  logic         closing;
  logic         early;
  logic         idle_fill;
  logic [3:0]   start_offset;
  logic [4:0]   end_sum;
  logic [127:0] word_lanes;
  logic [127:0] header_lanes;
  logic [127:0] tail_lanes;
  logic [127:0] idle_lanes;
  logic [15:0]  below_offset;
  logic [15:0]  from_boundary;
  logic [15:0]  header_mask;
  logic [15:0]  after;
  logic [15:0]  middle;
  logic [15:0]  take_carry;
  logic [15:0]  take_word;
  logic [15:0]  take_header;
  logic [15:0]  take_tail;
  logic [15:0]  take_idle;
  logic [127:0] carry_next;
  logic [1:0]   carry_core_next;
  logic [4:0]   header_end;
  logic [4:0]   run_start;
  logic [4:0]   run_end;

  // Byte j of the word lands in lane (j + lanes) mod 16.
  function automatic logic [127:0] rotate_word(input logic [127:0] word, input logic [3:0] lanes);
    logic [255:0] doubled;
    doubled = {word, word} >> {lanes, 3'b000};
    return doubled[127:0];
  endfunction

  function automatic logic [15:0] rotate_mask(input logic [15:0] mask, input logic [3:0] lanes);
    logic [31:0] doubled;
    doubled = {mask, mask} >> lanes;
    return doubled[15:0];
  endfunction

  function automatic logic [127:0] widen(input logic [15:0] mask);
    logic [127:0] wide;
    for (int q = 0; q < 16; q++) begin
      wide[8*q +: 8] = {8{mask[q]}};
    end
    return wide;
  endfunction

  // DECISION
  // Every value here comes from registers except head_last, so the offset and pop close in one cycle.
  // A frame whose header starts at lane 4 or later needs its first word only in the next cycle, so a
  // word that enters the queue at the next edge makes it ready. The queue can then run with no spare
  // word at depth 4 and still start frames back to back.
  assign ready = header_valid
              && (mode == BODY ? (next_valid || arriving) : (head_valid || (arriving && !early)));
  assign closing = (mode == NEXT)
                || (mode == TAIL && ends_in_word)
                || (mode == BODY && head_last && ends_in_word && long_end);
  assign early = boundary < 4'd4;
  assign frame_start = enable && closing && ready;
  assign idle_fill = enable && closing && !ready;
  assign pop = enable && (mode == BODY || (closing && ready && early));

  assign start_offset = boundary + 4'd12;
  assign end_sum = {1'b0, start_offset} + {1'b0, header_length[3:0]};

  // STATE
  always_ff @(posedge clk) begin
    if (core_reset) begin
      enable <= 1'b0;
      mode <= NEXT;
      offset <= 4'd0;
      boundary <= 4'd0;
      rotation <= 4'd12;
    end else begin
      enable <= odu_enable;
      if (frame_start) begin
        mode <= BODY;
        offset <= start_offset;
        boundary <= end_sum[3:0];
        rotation <= start_offset;
      end else if (idle_fill) begin
        mode <= NEXT;
        offset <= {2'b00, boundary[1:0]};
        boundary <= {2'b00, boundary[1:0]};
        rotation <= {2'b11, boundary[1:0]};
      end else if (enable && mode == BODY && head_last && has_tail) begin
        mode <= TAIL;
        rotation <= boundary + 4'd12;
      end else if (enable && (mode == TAIL || (mode == BODY && head_last))) begin
        mode <= NEXT;
        offset <= boundary;
        rotation <= boundary + 4'd12;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      ends_in_word <= !end_sum[4];
      long_end <= header_length[3:2] != 2'b00;
      has_tail <= header_length[3:2] == 2'b00 && header_length[1:0] != 2'b00;
      tail <= header_tail;
    end
  end

  // LANE SOURCES
  assign word_lanes = rotate_word(head_data, rotation);
  assign header_lanes = rotate_word({header_bytes, 32'h0}, boundary);
  assign tail_lanes = rotate_word({tail, 104'h0}, offset);
  assign idle_lanes = rotate_word(IDLE_WORD, boundary);

  assign below_offset = ~(16'hFFFF >> offset);
  assign from_boundary = 16'hFFFF >> boundary;
  assign header_mask = rotate_mask(16'hFFF0, boundary);

  // LANE SELECTION
  assign after = closing ? from_boundary : 16'h0000;
  assign middle = ~below_offset & ~after;
  assign take_carry = below_offset;
  assign take_header = ready ? (after & header_mask) : 16'h0000;
  assign take_idle = ready ? 16'h0000 : after;
  assign take_tail = mode == TAIL ? middle : 16'h0000;
  assign take_word = (mode == TAIL ? 16'h0000 : middle) | (ready ? (after & ~header_mask) : 16'h0000);

  // CORE HEADER RUN
  // A frame has at least 72 payload-area bytes, so the core header bytes of one word are one run: the
  // spilled start of the carry, or the idle frames or core header placed at the boundary, or both.
  assign header_end = {1'b0, boundary} + 5'd4;

  always_comb begin
    if (carry_core != 2'd0) begin
      run_start = 5'd0;
      if (mode != NEXT) begin
        run_end = {3'd0, carry_core};
      end else if (ready) begin
        run_end = {3'd0, carry_core} + 5'd4;
      end else begin
        run_end = 5'd16;
      end
    end else if (closing) begin
      run_start = {1'b0, boundary};
      run_end = (ready && !header_end[4]) ? header_end : 5'd16;
    end else begin
      run_start = 5'd16;
      run_end = 5'd16;
    end
  end

  always_ff @(posedge clk) begin
    packed_data <= (carry & widen(take_carry))
                 | (word_lanes & widen(take_word))
                 | (header_lanes & widen(take_header))
                 | (tail_lanes & widen(take_tail))
                 | (idle_lanes & widen(take_idle));
    packed_core_start <= run_start;
    packed_core_end <= run_end;
  end

  // CARRY
  // Bytes that pass the end of the word wait in the same lanes for the next word.
  always_comb begin
    if (!closing) begin
      carry_next = mode == TAIL ? tail_lanes : word_lanes;
      carry_core_next = 2'd0;
    end else if (!ready) begin
      carry_next = idle_lanes;
      carry_core_next = boundary[1:0];
    end else if (early) begin
      carry_next = word_lanes;
      carry_core_next = 2'd0;
    end else begin
      carry_next = header_lanes;
      carry_core_next = boundary[3:2] == 2'b11 ? boundary[1:0] : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      carry_core <= 2'd0;
    end else if (enable) begin
      carry_core <= carry_core_next;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      carry <= carry_next;
    end
  end

  // VALID AND COUNTER STROBES
  always_ff @(posedge clk) begin
    if (core_reset) begin
      packed_valid <= 1'b0;
    end else begin
      packed_valid <= enable;
    end
  end

  always_ff @(posedge clk) begin
    frame_started <= frame_start ? (8'd1 << header_client) : 8'd0;
    frame_started_length <= header_length;
    idle_started <= idle_fill ? 3'd4 - {1'b0, boundary[3:2]} : 3'd0;
  end

endmodule
