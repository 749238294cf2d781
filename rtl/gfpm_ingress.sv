// Client ingress: input register, frame acceptance and buffer writes.
module gfpm_ingress (
  input  logic        clk,
  input  logic        core_reset,

  // CLIENT
  input  logic        client_valid,
  input  logic        client_sop,
  input  logic        client_eop,
  input  logic        client_bad,
  input  logic [2:0]  client_bytes,     // 0 means 8
  input  logic [63:0] client_data,
  output logic        client_ready,

  // CONTROL
  input  logic        client_enable,
  input  logic        bist_busy,
  output logic        count_accepted,
  output logic        count_dropped_bad,
  output logic        count_dropped_length,
  output logic        client_idle,

  // BUFFER
  output logic        load_high,
  output logic        load_low,
  output logic [63:0] write_data,
  output logic        write,
  output logic [6:0]  write_address,
  input  logic [6:0]  free_address,

  // DESCRIPTOR QUEUE
  output logic        push,
  output logic [41:0] push_descriptor,  // tail, length, start word
  input  logic        queue_empty
);

  logic        lane_valid;
  logic        ready_seen;       // client_ready in the cycle in which the lane was registered
  logic        transfer;         // the input register holds a transferred word
  logic        frame_open;       // after the words before the one in the input register
  logic        frame_open_next;
  logic [7:0]  word_count;       // words of the open frame
  logic [7:0]  count_now;        // the same with the word in the input register
  logic        frame_full;       // the open frame holds 1,600 bytes
  logic        word_kept;        // the word belongs to a frame still open
  logic        word_cut;         // a start word ends the open frame
  logic        word_oversize;
  logic        word_sop;
  logic        word_eop;
  logic        word_bad;
  logic [2:0]  word_bytes;
  logic [63:0] word_data;
  logic [6:0]  write_pointer;
  logic [6:0]  frame_start;
  logic [10:0] frame_length;
  logic        end_word;
  logic        short_tail;
  logic        runt;
  logic        accept;
  logic        drop_bad;
  logic        drop_length;      // runt or oversize, not a cut
  logic        rewind;
  logic [23:0] tail;
  logic        length_pending;
  logic [6:0]  held_words;
  logic        room;

  // INPUT REGISTER
  // The lane goes into flops with nothing in front, and the frame is followed from the flops.
  always_ff @(posedge clk) begin
    lane_valid <= client_valid;
    word_sop <= client_sop;
    word_eop <= client_eop;
    word_bad <= client_bad;
    word_bytes <= client_bytes;
    word_data <= client_data;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= client_ready;
    end
  end

  assign transfer = lane_valid && ready_seen;

  // FRAME STATE
  assign frame_full = word_count == 8'd200;

  always_comb begin
    frame_open_next = frame_open;
    if (transfer) begin
      if (word_sop) begin
        frame_open_next = !word_eop;
      end else begin
        frame_open_next = frame_open && !word_eop && !frame_full;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      frame_open <= 1'b0;
    end else begin
      frame_open <= frame_open_next;
    end
  end

  assign count_now = word_sop ? 8'd1 : word_count + 8'd1;

  always_ff @(posedge clk) begin
    if (transfer && (word_sop || frame_open)) begin
      word_count <= count_now;
    end
  end

  assign word_kept = transfer && (word_sop || (frame_open && !frame_full));
  assign word_cut = transfer && word_sop && frame_open;
  assign word_oversize = transfer && !word_sop && frame_open && frame_full;

  // FRAME END
  // An odd word count puts the word in the upper half of a buffer word. When the frame ends there with
  // 1 to 3 bytes, the word is not written and its bytes go into the descriptor.
  assign frame_length = (word_bytes == 3'd0) ? {count_now, 3'd0} : {word_sop ? 8'd0 : word_count, word_bytes};
  assign end_word = word_kept && word_eop;
  assign short_tail = frame_length[3:2] == 2'd0 && frame_length[1:0] != 2'd0;
  assign runt = frame_length[10:6] == 5'd0;
  assign accept = end_word && !word_bad && !runt;
  assign drop_bad = end_word && word_bad;
  assign drop_length = word_oversize || (end_word && !word_bad && runt);
  assign tail[23:16] = short_tail ? word_data[63:56] : 8'd0;
  assign tail[15:8] = (short_tail && frame_length[1]) ? word_data[55:48] : 8'd0;
  assign tail[7:0] = (short_tail && frame_length[1:0] == 2'd3) ? word_data[47:40] : 8'd0;

  // BUFFER WRITES
  // The end word of a dropped frame is written like any other. The word lies beyond every held word, so
  // the write is harmless, and the rewind frees it again.
  assign load_high = word_kept && count_now[0];
  assign load_low = word_kept && !count_now[0];
  assign write_data = word_data;
  assign write = load_low || (end_word && !short_tail);
  assign write_address = write_pointer;
  assign rewind = (word_kept && word_sop) || drop_bad || drop_length;

  always_ff @(posedge clk) begin
    if (core_reset || bist_busy) begin
      write_pointer <= '0;
      frame_start <= '0;
    end else begin
      if (rewind) begin
        write_pointer <= frame_start;
      end else if (write) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (accept) begin
        frame_start <= write ? write_pointer + 7'd1 : write_pointer;
      end
    end
  end

  assign push = accept;
  assign push_descriptor = {tail, frame_length, frame_start};

  // COUNTER STROBES
  // A start word that cuts a frame and is itself a short frame makes two length drops at once, and the
  // second waits in a flag. No frame is open again before a word without a drop has emptied the flag, so a
  // third never meets them.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      count_accepted <= 1'b0;
      count_dropped_bad <= 1'b0;
      count_dropped_length <= 1'b0;
      length_pending <= 1'b0;
    end else begin
      count_accepted <= accept;
      count_dropped_bad <= drop_bad;
      count_dropped_length <= word_cut || drop_length || length_pending;
      length_pending <= (word_cut && drop_length) || (length_pending && (word_cut || drop_length));
    end
  end

  // READY
  // Two buffer words may still arrive after this decision takes effect, so the limit leaves room for them
  // and the held count stays below 128, where the 7-bit difference is exact. Every queued frame holds at
  // least four buffer words, so the buffer fills before the descriptor queue, which never needs a check.
  // A disabled client with a frame open is offered every other cycle, because its end word is seen only
  // in the input register and ready must be low on the edge after it.
  assign held_words = write_pointer - free_address;
  assign room = held_words <= 7'd125;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      client_ready <= 1'b0;
      client_idle <= 1'b0;
    end else begin
      client_ready <= !bist_busy && room && (client_enable || (frame_open_next && !client_ready));
      client_idle <= !frame_open_next && !transfer && held_words == 7'd0 && queue_empty;
    end
  end

endmodule
