// Unit testbench of one client's ingress, buffer and descriptor queue.

module client_side_tb;

  logic        clk = 1'b0;
  logic        core_reset = 1'b1;
  logic        client_valid = 1'b0;
  logic        client_sop = 1'b0;
  logic        client_eop = 1'b0;
  logic        client_bad = 1'b0;
  logic [2:0]  client_bytes = 3'd0;
  logic [63:0] client_data = '0;
  logic        client_ready;
  logic        client_enable = 1'b0;
  logic        count_accepted;
  logic        count_dropped_bad;
  logic        count_dropped_length;
  logic        client_idle;
  logic        load_high;
  logic        load_low;
  logic [63:0] write_data;
  logic        write;
  logic [6:0]  write_address;
  logic [6:0]  free_address;
  logic        push;
  logic [41:0] push_descriptor;
  logic        queue_empty;
  logic        desc_valid;
  logic [6:0]  desc_start;
  logic [10:0] desc_length;
  logic [23:0] desc_tail;
  logic        desc_pop;
  logic        buf_read = 1'b0;
  logic [6:0]  buf_read_addr = '0;
  logic [127:0] buf_rdata;
  logic        bist_fail_high;
  logic        bist_fail_low;
  logic        bist_fail_desc;

  always #1 clk = !clk;

  // UNITS
  gfpm_ingress u_ingress (
    .clk                  (clk),
    .core_reset           (core_reset),
    .client_valid         (client_valid),
    .client_sop           (client_sop),
    .client_eop           (client_eop),
    .client_bad           (client_bad),
    .client_bytes         (client_bytes),
    .client_data          (client_data),
    .client_ready         (client_ready),
    .client_enable        (client_enable),
    .bist_busy            (1'b0),
    .count_accepted       (count_accepted),
    .count_dropped_bad    (count_dropped_bad),
    .count_dropped_length (count_dropped_length),
    .client_idle          (client_idle),
    .load_high            (load_high),
    .load_low             (load_low),
    .write_data           (write_data),
    .write                (write),
    .write_address        (write_address),
    .free_address         (free_address),
    .push                 (push),
    .push_descriptor      (push_descriptor),
    .queue_empty          (queue_empty)
  );

  gfpm_buffer u_buffer (
    .clk            (clk),
    .core_reset     (core_reset),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .load_high      (load_high),
    .load_low       (load_low),
    .write_data     (write_data),
    .write          (write),
    .write_address  (write_address),
    .free_address   (free_address),
    .buf_read       (buf_read),
    .buf_read_addr  (buf_read_addr),
    .buf_rdata      (buf_rdata),
    .bist_select    (1'b0),
    .bist_read      (1'b0),
    .bist_write     (1'b0),
    .bist_address   (7'd0),
    .bist_data      (1'b0),
    .bist_compare   (1'b0),
    .bist_expect    (1'b0),
    .bist_clear     (1'b0),
    .bist_fail_high (bist_fail_high),
    .bist_fail_low  (bist_fail_low)
  );

  gfpm_desc_queue u_desc_queue (
    .clk             (clk),
    .core_reset      (core_reset),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .push            (push),
    .push_descriptor (push_descriptor),
    .queue_empty     (queue_empty),
    .desc_valid      (desc_valid),
    .desc_start      (desc_start),
    .desc_length     (desc_length),
    .desc_tail       (desc_tail),
    .desc_pop        (desc_pop),
    .bist_select     (1'b0),
    .bist_read       (1'b0),
    .bist_write      (1'b0),
    .bist_address    (5'd0),
    .bist_data       (1'b0),
    .bist_compare    (1'b0),
    .bist_expect     (1'b0),
    .bist_clear      (1'b0),
    .bist_fail       (bist_fail_desc)
  );

  // WORDS TO SEND
  typedef struct packed {
    logic        sop;
    logic        eop;
    logic        bad;
    logic [2:0]  bytes;
    logic [63:0] data;
  } word_t;

  word_t      send_queue[$];
  int         errors = 0;
  int         valid_percent = 100;
  int         read_percent = 100;
  int         pop_percent = 100;
  logic       read_hold = 1'b0;

  task automatic add_frame(input int length, input logic bad, input int cut_after, input int first = 0);
    int words;
    word_t word;
    words = (length + 7) / 8;
    for (int i = first; i < words; i++) begin
      if (cut_after > 0 && i == cut_after) begin
        return;
      end
      word.sop = i == 0;
      word.eop = i == words - 1;
      word.bad = bad;
      word.bytes = word.eop ? 3'(length - 8 * i) : 3'd0;
      word.data = {$urandom, $urandom};
      send_queue.push_back(word);
    end
  endtask

  task automatic add_orphans(input int count);
    word_t word;
    for (int i = 0; i < count; i++) begin
      word.sop = 1'b0;
      word.eop = i == count - 1;
      word.bad = 1'b0;
      word.bytes = 3'd0;
      word.data = {$urandom, $urandom};
      send_queue.push_back(word);
    end
  endtask

  // DRIVER
  always @(posedge clk) begin
    if (client_valid && client_ready) begin
      void'(send_queue.pop_front());
    end
    if (client_valid && !client_ready) begin
      client_valid <= 1'b1;
    end else if (send_queue.size() > 0 && !core_reset && $urandom_range(99) < valid_percent) begin
      client_valid <= 1'b1;
      client_sop <= send_queue[0].sop;
      client_eop <= send_queue[0].eop;
      client_bad <= send_queue[0].bad;
      client_bytes <= send_queue[0].bytes;
      client_data <= send_queue[0].data;
    end else begin
      client_valid <= 1'b0;
      client_sop <= 1'bx;
      client_eop <= 1'bx;
      client_data <= 'x;
    end
  end

  // REFERENCE ACCEPTANCE
  // The rules of the interface note, applied to each transferred word.
  byte        open_bytes[$];
  logic       ref_open = 1'b0;
  int         ref_accepted = 0;
  int         ref_dropped_bad = 0;
  int         ref_dropped_length = 0;
  typedef byte frame_t[$];
  frame_t     expected_frames[$];

  always @(posedge clk) begin
    if (client_valid && client_ready) begin
      int count;
      count = client_eop ? (client_bytes == 0 ? 8 : int'(client_bytes)) : 8;
      if (client_sop) begin
        if (ref_open) begin
          ref_dropped_length++;
        end
        ref_open = 1'b1;
        open_bytes.delete();
      end
      if (ref_open) begin
        for (int i = 0; i < count; i++) begin
          open_bytes.push_back(byte'(client_data[63 - 8 * i -: 8]));
        end
        if (open_bytes.size() > 1600) begin
          ref_dropped_length++;
          ref_open = 1'b0;
        end else if (client_eop) begin
          ref_open = 1'b0;
          if (client_bad) begin
            ref_dropped_bad++;
          end else if (open_bytes.size() < 64) begin
            ref_dropped_length++;
          end else begin
            ref_accepted++;
            expected_frames.push_back(open_bytes);
          end
        end
      end
    end
  end

  // READER
  // Picks pop the head in the cycle that they see it, as the scheduler does, and may come back to back.
  // Reads follow the reader's timing: the request is registered, and the data is taken three edges later.
  int         words_left = 0;
  logic [6:0] next_address;
  logic [2:0] read_stage = '0;
  int         frame_lengths[$];
  int         frame_tails[$];
  int         picked_starts[$];
  int         picked_words[$];
  byte        received[$];
  int         received_frames = 0;
  logic       pop_request = 1'b0;
  int         pop_run = 0;            // pops in consecutive cycles
  int         since_push = 100;
  int         since_pop = 100;
  int         max_pop_run = 1;
  int         pairs = 0;
  int         calm = 100;             // cycles without a push or a pop
  int         calm_before_run = 0;
  int         queued = 0;

  assign desc_pop = desc_valid && pop_request;

  always @(posedge clk) begin
    if (desc_pop) begin
      int length;
      int tail_bytes;
      length = int'(desc_length);
      tail_bytes = (length % 16 >= 1 && length % 16 <= 3) ? length % 16 : 0;
      picked_starts.push_back(int'(desc_start));
      picked_words.push_back((length - tail_bytes + 15) / 16);
      frame_lengths.push_back(length);
      frame_tails.push_back(int'(desc_tail));
      if (tail_bytes == 0 && desc_tail != 24'd0) begin
        $display("ERROR: tail %h on a frame of %0d bytes", desc_tail, length);
        errors++;
      end
    end

    // the head is valid exactly while a frame is queued
    if (desc_valid != (queued > 0)) begin
      $display("ERROR: desc_valid %0d with %0d frames queued, %0d cycles after a push, pop run %0d", desc_valid, queued, since_push, pop_run);
      errors++;
    end
    queued = queued + int'(push) - int'(desc_pop);
    if (desc_pop && pop_run == 0) begin
      calm_before_run = calm;
    end
    calm = (push || desc_pop) ? 0 : calm + 1;
    pop_run = desc_pop ? pop_run + 1 : 0;
    pairs += int'(pop_run == 2);
    since_pop = desc_pop ? 0 : since_pop + 1;
    since_push = push ? 0 : since_push + 1;

    // Pops come every third cycle at most, or in a pair after four calm cycles, as the scheduler's do.
    pop_request <= !read_hold && picked_starts.size() < 8
                   && ((since_pop > 1 && $urandom_range(99) < pop_percent) || (pop_run > 0 && pop_run < max_pop_run && calm_before_run >= 4));

    read_stage <= {read_stage[1:0], buf_read};
    buf_read <= 1'b0;
    if (words_left == 0 && picked_starts.size() > 0) begin
      next_address = 7'(picked_starts.pop_front());
      words_left = picked_words.pop_front();
    end
    if (words_left > 0 && !read_hold && $urandom_range(99) < read_percent) begin
      buf_read <= 1'b1;
      buf_read_addr <= next_address;
      next_address = next_address + 7'd1;
      words_left--;
    end
  end

  always @(posedge clk) begin
    if (read_stage[1]) begin
      for (int i = 0; i < 16; i++) begin
        received.push_back(byte'(buf_rdata[127 - 8 * i -: 8]));
      end
    end
    while (frame_lengths.size() > 0) begin
      int length;
      int tail_bytes;
      int body;
      int words;
      byte frame[$];
      frame.delete();
      length = frame_lengths[0];
      tail_bytes = (length % 16 >= 1 && length % 16 <= 3) ? length % 16 : 0;
      body = length - tail_bytes;
      words = (body + 15) / 16;
      if (received.size() < 16 * words) begin
        break;
      end
      for (int i = 0; i < body; i++) begin
        frame.push_back(received[i]);
      end
      for (int i = 0; i < 16 * words; i++) begin
        void'(received.pop_front());
      end
      for (int i = 0; i < tail_bytes; i++) begin
        frame.push_back(byte'(frame_tails[0] >> (16 - 8 * i)));
      end
      if (tail_bytes == 1 && (frame_tails[0] & 'hffff) != 0 || tail_bytes == 2 && (frame_tails[0] & 'hff) != 0) begin
        $display("ERROR: tail %h has bytes beyond its %0d", frame_tails[0], tail_bytes);
        errors++;
      end
      void'(frame_lengths.pop_front());
      void'(frame_tails.pop_front());
      if (expected_frames.size() == 0) begin
        $display("ERROR: frame of %0d bytes read with none expected", length);
        errors++;
      end else begin
        if (frame != expected_frames[0]) begin
          int first;
          first = 0;
          while (first < frame.size() && first < expected_frames[0].size() && frame[first] == expected_frames[0][first]) begin
            first++;
          end
          $display("ERROR: frame %0d of %0d bytes differs from the one accepted (%0d bytes) from byte %0d", received_frames, length, expected_frames[0].size(), first);
          if (trace) begin
            $display("  read     %p", frame);
            $display("  accepted %p", expected_frames[0]);
          end
          errors++;
        end
        void'(expected_frames.pop_front());
      end
      received_frames++;
    end
  end

  // COUNTERS
  int accepted = 0;
  int dropped_bad = 0;
  int dropped_length = 0;

  always @(posedge clk) begin
    accepted += int'(count_accepted);
    dropped_bad += int'(count_dropped_bad);
    dropped_length += int'(count_dropped_length);
  end

  // MACRO CHECKS
  // A word held for the reader is never written, and no macro reads and writes one word at one edge.
  logic [127:0] held_word = '0;
  logic [1:0]   push_stage = '0;
  logic [41:0]  push_delayed[2];

  always @(posedge clk) begin
    if (u_buffer.u_sram_hi.read_enable_q && u_buffer.u_sram_hi.write_enable_q
        && u_buffer.u_sram_hi.read_address_q == u_buffer.u_sram_hi.write_address_q) begin
      $display("ERROR: buffer word %0d read and written at one edge", u_buffer.u_sram_hi.read_address_q);
      errors++;
    end
    if (u_desc_queue.u_sram.read_enable_q && u_desc_queue.u_sram.write_enable_q
        && u_desc_queue.u_sram.read_address_q == u_desc_queue.u_sram.write_address_q) begin
      $display("ERROR: descriptor word %0d read and written at one edge", u_desc_queue.u_sram.read_address_q);
      errors++;
    end
    if (u_buffer.u_sram_hi.write_enable_q && held_word[u_buffer.u_sram_hi.write_address_q]) begin
      $display("ERROR: buffer word %0d written before it was read", u_buffer.u_sram_hi.write_address_q);
      errors++;
    end
    // a frame's last word reaches the macro one edge after its descriptor
    if (push_stage[1]) begin
      int length;
      int words;
      length = int'(push_delayed[1][17:7]);
      words = (length % 16 >= 1 && length % 16 <= 3) ? length / 16 : (length + 15) / 16;
      for (int i = 0; i < words; i++) begin
        held_word[7'(int'(push_delayed[1][6:0]) + i)] = 1'b1;
      end
    end
    push_stage = {push_stage[0], push};
    push_delayed[1] = push_delayed[0];
    push_delayed[0] = push_descriptor;
    if (u_buffer.u_sram_hi.read_enable_q) begin
      held_word[u_buffer.u_sram_hi.read_address_q] = 1'b0;
    end
  end

  // TRACE
  logic trace = 1'b0;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(posedge clk) begin
    if (trace && push) begin
      $display("%t push start %0d length %0d tail %h", $time, push_descriptor[6:0], push_descriptor[17:7], push_descriptor[41:18]);
    end
    if (trace && desc_pop) begin
      $display("%t pop start %0d length %0d", $time, desc_start, desc_length);
    end
    if (trace) begin
      $display("%t queue head %0d next %0d held %0d pending %0d ring %0d pop %0d push %0d", $time, u_desc_queue.head_valid,
               u_desc_queue.next_valid, u_desc_queue.held_valid, u_desc_queue.read_pending,
               u_desc_queue.write_pointer - u_desc_queue.read_pointer, desc_pop, push);
    end
    if (trace && write) begin
      $display("%t write word %0d", $time, write_address);
    end
    if (trace && buf_read) begin
      $display("%t read word %0d", $time, buf_read_addr);
    end
    if (trace && read_stage[1]) begin
      $display("%t data %h", $time, buf_rdata);
    end
    if (trace && client_valid && client_ready) begin
      $display("%t word sop %b eop %b %h", $time, client_sop, client_eop, client_data);
    end
  end

  // READY CHECKS
  int ready_while_reset = 0;

  always @(posedge clk) begin
    if (core_reset && client_ready) begin
      ready_while_reset++;
    end
  end

  task automatic wait_drained(input int limit);
    int cycles;
    cycles = 0;
    while ((send_queue.size() > 0 || client_valid || expected_frames.size() > 0 || !client_idle) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= limit) begin
      $display("ERROR: traffic did not drain: %0d words to send, %0d frames expected", send_queue.size(), expected_frames.size());
      errors++;
    end
  endtask

  task automatic check_counts(input string stage);
    if (accepted != ref_accepted || dropped_bad != ref_dropped_bad || dropped_length != ref_dropped_length) begin
      $display("ERROR: %s counts accepted %0d bad %0d length %0d, expected %0d %0d %0d", stage,
               accepted, dropped_bad, dropped_length, ref_accepted, ref_dropped_bad, ref_dropped_length);
      errors++;
    end else begin
      $display("%s: accepted %0d, dropped bad %0d, dropped length %0d", stage, accepted, dropped_bad, dropped_length);
    end
  endtask

  // SEQUENCE
  initial begin
    int lengths[$] = '{64, 65, 66, 67, 68, 72, 79, 80, 81, 82, 83, 84, 100, 127, 128, 129, 1519, 1522, 1597, 1598, 1599, 1600};
    repeat (5) @(posedge clk);
    core_reset <= 1'b0;
    @(posedge clk);
    if (client_ready) begin
      $display("ERROR: ready high on the first edge after reset");
      errors++;
    end
    client_enable <= 1'b1;

    // boundary lengths at full rate
    foreach (lengths[i]) begin
      add_frame(lengths[i], 1'b0, 0);
    end
    wait_drained(20000);
    check_counts("boundary lengths");

    // drop rules
    add_orphans(5);                  // no start word
    add_frame(63, 1'b0, 0);          // runt
    add_frame(8, 1'b0, 0);           // one word
    add_frame(1, 1'b0, 0);
    add_frame(1601, 1'b0, 0);        // oversize
    add_frame(2400, 1'b0, 0);
    add_frame(100, 1'b1, 0);         // bad
    add_frame(40, 1'b1, 0);          // bad and short
    add_frame(1608, 1'b1, 0);        // bad and oversize
    add_frame(300, 1'b0, 10);        // cut by the next start
    add_frame(200, 1'b0, 0);
    add_frame(300, 1'b0, 10);        // cut by a one-word frame
    add_frame(5, 1'b0, 0);
    add_frame(300, 1'b0, 3);         // cut, then a cut and short frame
    add_frame(300, 1'b0, 2);
    add_frame(6, 1'b0, 0);
    add_frame(7, 1'b0, 0);
    add_frame(64, 1'b0, 0);
    add_frame(500, 1'b1, 0);         // a drop leaves the client idle
    wait_drained(2000);
    check_counts("drop rules");

    // random traffic with stalls on both sides
    valid_percent = 70;
    read_percent = 60;
    pop_percent = 30;
    max_pop_run = 2;
    for (int i = 0; i < 300; i++) begin
      int kind;
      kind = $urandom_range(19);
      if (kind == 0) begin
        add_frame($urandom_range(1, 63), 1'b0, 0);
      end else if (kind == 1) begin
        add_frame($urandom_range(64, 1600), 1'b1, 0);
      end else if (kind == 2) begin
        add_frame($urandom_range(64, 1600), 1'b0, $urandom_range(1, 8));
      end else if (kind == 3) begin
        add_orphans($urandom_range(1, 4));
      end else if (kind == 4) begin
        add_frame($urandom_range(1601, 1700), 1'b0, 0);
      end else if (kind < 12) begin
        add_frame($urandom_range(64, 200), 1'b0, 0);
      end else begin
        add_frame($urandom_range(64, 1600), 1'b0, 0);
      end
    end
    wait_drained(400000);
    check_counts("random traffic");

    // full buffer with short frames, then with long ones
    valid_percent = 100;
    read_percent = 100;
    pop_percent = 100;
    read_hold = 1'b1;
    for (int i = 0; i < 40; i++) begin
      add_frame(65, 1'b0, 0);
    end
    repeat (600) @(posedge clk);
    if (client_ready || expected_frames.size() != 31) begin
      $display("ERROR: with reads held 31 short frames should fill the buffer (ready %0d, %0d frames held)",
               client_ready, expected_frames.size());
      errors++;
    end
    read_hold = 1'b0;
    wait_drained(20000);
    read_hold = 1'b1;
    for (int i = 0; i < 3; i++) begin
      add_frame(1600, 1'b0, 0);
    end
    repeat (800) @(posedge clk);
    if (client_ready || u_ingress.held_words < 7'd120) begin
      $display("ERROR: with reads held the buffer should fill (ready %0d, %0d words held)", client_ready, u_ingress.held_words);
      errors++;
    end
    read_hold = 1'b0;
    wait_drained(20000);
    check_counts("backpressure");

    // pairs of pops on a long queue
    read_hold = 1'b1;
    for (int i = 0; i < 20; i++) begin
      add_frame(100, 1'b0, 0);
    end
    repeat (400) @(posedge clk);
    pop_percent = 10;
    read_hold = 1'b0;
    wait_drained(20000);
    pop_percent = 100;
    check_counts("pairs of pops");

    // enable cleared inside a frame
    valid_percent = 100;
    add_frame(200, 1'b0, 0);
    add_frame(200, 1'b0, 0);
    wait (client_valid && client_ready && !client_sop && !client_eop);
    client_enable <= 1'b0;
    wait (client_valid && client_ready && client_eop);
    @(posedge clk);
    #0.5;
    if (client_ready) begin
      $display("ERROR: ready high after the end word of a disabled client");
      errors++;
    end
    repeat (20) @(posedge clk);
    if (client_ready || send_queue.size() != 25 || expected_frames.size() + received_frames != ref_accepted) begin
      $display("ERROR: disabled client took words or lost its frame (ready %0d, %0d words left)", client_ready, send_queue.size());
      errors++;
    end
    client_enable <= 1'b1;
    wait_drained(20000);

    // enable set while the client is inside a frame
    client_enable <= 1'b0;
    repeat (5) @(posedge clk);
    add_frame(200, 1'b0, 0, 3);
    add_frame(200, 1'b0, 0);
    repeat (20) @(posedge clk);
    if (client_ready) begin
      $display("ERROR: ready high on a disabled client");
      errors++;
    end
    client_enable <= 1'b1;
    wait_drained(20000);
    check_counts("enable");

    if (ready_while_reset != 0) begin
      $display("ERROR: ready high during reset");
      errors++;
    end
    if (errors == 0) begin
      $display("UNIT PASS: %0d frames read back, %0d pairs of pops", received_frames, pairs);
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
