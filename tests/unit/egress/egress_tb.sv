// Unit testbench of the egress path, from descriptor heads and buffer reads to the east words.
`timescale 1ns/1ps
module egress_tb;

  parameter int PREFETCH_DEPTH = 12;

  localparam int MAX_FRAMES = 16384;
  localparam logic [31:0] CORE_MASK = 32'hB6AB31E0;

  // TEST SELECTION
  // +test=directed   idle words in and after reset, header values of one 64-byte frame, first word
  // +test=backlog    every client backlogged with one frame length (+length=N) and an enable pattern
  // +test=random     mixed lengths, random arrivals, enables and channel ID changes
  // +test=order      deficit round-robin order over a static backlog with unequal quanta
  // +test=turnover   every client holds at most one short frame, so each visit sends one frame
  // +test=latency    start latency of lone frames with the output idle
  // +test=reset      core reset in mid-traffic, then traffic again
  // +enable=all|spread|random|bursts
  string test_name;
  string enable_name;
  string enable_first;
  int    arrival_rate;     // chance of a new frame per client and cycle, in thousandths
  int    fixed_length;
  int    fail_count;

  logic clk = 1'b0;
  logic core_reset = 1'b1;
  logic bist_busy = 1'b0;
  logic odu_enable = 1'b0;
  logic [7:0][15:0] quantum;
  logic [7:0][7:0]  channel_id;

  always #0.5 clk = !clk;

  // EGRESS WIRING
  logic [7:0]        desc_valid;
  logic [7:0][6:0]   desc_start;
  logic [7:0][10:0]  desc_length;
  logic [7:0][23:0]  desc_tail;
  logic [7:0]        desc_pop;
  logic [7:0]        buf_read;
  logic [6:0]        buf_read_addr;
  logic [7:0][127:0] buf_rdata;
  logic [127:0]      odu_data;
  logic [7:0]        frame_started;
  logic [10:0]       frame_started_length;
  logic [2:0]        idle_started;
  logic              egress_idle;

  logic              take;
  logic              pick_valid;
  logic              offer_valid;
  logic [7:0]        offer_select;
  logic [6:0]        offer_start;
  logic [2:0]        taken_client;
  logic [6:0]        taken_reads;
  logic [10:0]       taken_length;
  logic [23:0]       taken_tail;
  logic              header_space;
  logic              header_valid;
  logic [95:0]       header_bytes;
  logic [10:0]       header_length;
  logic [23:0]       header_tail;
  logic [2:0]        header_client;
  logic              frame_start;
  logic              write_valid;
  logic [127:0]      write_data;
  logic              write_last;
  logic              pop;
  logic [127:0]      head_data;
  logic              head_last;
  logic              head_valid;
  logic              next_valid;
  logic              packed_valid;
  logic [127:0]      packed_data;
  logic [4:0]        packed_core_start;
  logic [4:0]        packed_core_end;

  gfpm_scheduler u_scheduler (
    .clk          (clk),
    .core_reset   (core_reset),
    .bist_busy    (bist_busy),
    .desc_valid   (desc_valid),
    .desc_start   (desc_start),
    .desc_length  (desc_length),
    .desc_tail    (desc_tail),
    .desc_pop     (desc_pop),
    .quantum      (quantum),
    .take         (take),
    .pick_valid   (pick_valid),
    .offer_valid  (offer_valid),
    .offer_select (offer_select),
    .offer_start  (offer_start),
    .frame_client (taken_client),
    .frame_reads  (taken_reads),
    .frame_length (taken_length),
    .frame_tail   (taken_tail)
  );

  gfpm_reader #(.PREFETCH_DEPTH(PREFETCH_DEPTH)) u_reader (
    .clk           (clk),
    .core_reset    (core_reset),
    .pick_valid    (pick_valid),
    .offer_valid   (offer_valid),
    .offer_select  (offer_select),
    .offer_start   (offer_start),
    .frame_reads   (taken_reads),
    .header_space  (header_space),
    .take          (take),
    .buf_read      (buf_read),
    .buf_read_addr (buf_read_addr),
    .buf_rdata     (buf_rdata),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .write_last    (write_last),
    .pop           (pop),
    .head_valid    (head_valid),
    .egress_idle   (egress_idle)
  );

  gfpm_prefetch #(.PREFETCH_DEPTH(PREFETCH_DEPTH)) u_prefetch (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (1'b0),
    .write_valid (write_valid),
    .write_data  (write_data),
    .write_last  (write_last),
    .pop         (pop),
    .head_data   (head_data),
    .head_last   (head_last),
    .head_valid  (head_valid),
    .next_valid  (next_valid)
  );

  gfpm_header u_header (
    .clk           (clk),
    .core_reset    (core_reset),
    .channel_id    (channel_id),
    .desc_pop      (desc_pop),
    .frame_client  (taken_client),
    .frame_length  (taken_length),
    .frame_tail    (taken_tail),
    .take          (take),
    .header_space  (header_space),
    .frame_start   (frame_start),
    .header_valid  (header_valid),
    .header_bytes  (header_bytes),
    .header_length (header_length),
    .header_tail   (header_tail),
    .header_client (header_client)
  );

  gfpm_packer u_packer (
    .clk                  (clk),
    .core_reset           (core_reset),
    .odu_enable           (odu_enable),
    .header_valid         (header_valid),
    .header_bytes         (header_bytes),
    .header_length        (header_length),
    .header_tail          (header_tail),
    .header_client        (header_client),
    .frame_start          (frame_start),
    .head_data            (head_data),
    .head_last            (head_last),
    .head_valid           (head_valid),
    .next_valid           (next_valid),
    .arriving             (write_valid),
    .pop                  (pop),
    .packed_valid         (packed_valid),
    .packed_data          (packed_data),
    .packed_core_start    (packed_core_start),
    .packed_core_end      (packed_core_end),
    .frame_started        (frame_started),
    .frame_started_length (frame_started_length),
    .idle_started         (idle_started)
  );

  gfpm_scrambler u_scrambler (
    .clk          (clk),
    .core_reset   (core_reset),
    .packed_valid (packed_valid),
    .packed_data  (packed_data),
    .packed_core_start (packed_core_start),
    .packed_core_end   (packed_core_end),
    .odu_data     (odu_data)
  );

  // REFERENCE FUNCTIONS
  function automatic logic [15:0] crc16(input logic [15:0] data);
    logic [15:0] crc;
    crc = 16'h0000;
    for (int i = 15; i >= 0; i--) begin
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  function automatic logic [7:0] payload_byte(input int id, input int index);
    logic [31:0] x;
    x = (id * 32'h9E3779B1) ^ (index * 32'h85EBCA6B) ^ 32'h1234567;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2AE35;
    x = x ^ (x >> 16);
    return x[7:0];
  endfunction

  function automatic int buffer_words(input int length);
    return length / 16 + ((length % 16) >= 4 ? 1 : 0);
  endfunction

  // CLIENT SIDE MODEL
  // Descriptor heads are registers and a popped head is replaced at the next edge. The buffer registers
  // a read at the edge after buf_read and its macros sample it at the edge after that. Like the client
  // side, the model takes no pop or read at an edge in reset.
  logic [7:0]   buffer [8][128][16];
  int           desc_id [8][32];
  int           desc_first [8];
  int           desc_count [8];
  int           write_word [8];
  int           words_held [8];
  logic [7:0]   read_registered;
  logic [6:0]   read_address_registered;
  int           frame_client [MAX_FRAMES];
  int           frame_length [MAX_FRAMES];
  int           frame_word [MAX_FRAMES];
  int           frame_desc_edge [MAX_FRAMES];
  logic [7:0]   frame_channel [MAX_FRAMES];   // channel ID when the descriptor was popped
  int           frame_count;
  int           pending [8][MAX_FRAMES / 8];
  int           pending_first [8];
  int           pending_count [8];
  longint       edge_count;
  int           produce_left [8];
  bit           producing;

  task automatic model_reset();
    for (int c = 0; c < 8; c++) begin
      desc_first[c] = 0;
      desc_count[c] = 0;
      write_word[c] = 0;
      words_held[c] = 0;
      pending_first[c] = 0;
      pending_count[c] = 0;
    end
  endtask

  task automatic push_frame(input int client, input int length);
    int id;
    int words;
    id = frame_count;
    frame_count++;
    words = buffer_words(length);
    frame_client[id] = client;
    frame_length[id] = length;
    frame_word[id] = write_word[client];
    frame_desc_edge[id] = 0;
    for (int w = 0; w < words; w++) begin
      for (int b = 0; b < 16; b++) begin
        buffer[client][(write_word[client] + w) % 128][b] = (16 * w + b < length) ? payload_byte(id, 16 * w + b) : 8'hEE;
      end
    end
    write_word[client] = (write_word[client] + words) % 128;
    words_held[client] += words;
    desc_id[client][(desc_first[client] + desc_count[client]) % 32] = id;
    desc_count[client]++;
    pending[client][(pending_first[client] + pending_count[client]) % (MAX_FRAMES / 8)] = id;
    pending_count[client]++;
  endtask

  function automatic logic [127:0] buffer_word(input int client, input logic [6:0] address);
    logic [127:0] word;
    for (int b = 0; b < 16; b++) begin
      word[127 - 8 * b -: 8] = buffer[client][address][b];
    end
    return word;
  endfunction

  function automatic logic can_push(input int client, input int length);
    return desc_count[client] < 32 && words_held[client] + buffer_words(length) <= 128;
  endfunction

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (!core_reset && !$onehot0(buf_read)) begin
      $display("BENCH FAIL buf_read %b has more than one bit", buf_read);
      fail_count++;
    end
    read_registered <= core_reset ? 8'd0 : buf_read;
    read_address_registered <= buf_read_addr;
    for (int c = 0; c < 8; c++) begin
      if (read_registered[c] && !core_reset) begin
        buf_rdata[c] <= buffer_word(c, read_address_registered);
        words_held[c]--;
      end
      if (desc_pop[c] && !core_reset) begin
        if (!desc_valid[c]) begin
          $display("BENCH FAIL pop of client %0d without a valid head", c);
          fail_count++;
        end
        frame_channel[desc_id[c][desc_first[c]]] = channel_id[c];
        desc_first[c] = (desc_first[c] + 1) % 32;
        desc_count[c]--;
      end
      desc_valid[c] <= !core_reset && desc_count[c] > 0;
      if (desc_count[c] > 0) begin
        desc_start[c] <= 7'(frame_word[desc_id[c][desc_first[c]]]);
        desc_length[c] <= 11'(frame_length[desc_id[c][desc_first[c]]]);
        desc_tail[c] <= tail_of(desc_id[c][desc_first[c]]);
        if (!desc_valid[c] || desc_pop[c]) begin
          frame_desc_edge[desc_id[c][desc_first[c]]] = int'(edge_count + 1);
        end
      end
    end
  end

  function automatic logic [23:0] tail_of(input int id);
    logic [23:0] tail;
    int length;
    length = frame_length[id];
    tail = 24'd0;
    if (length % 16 >= 1 && length % 16 <= 3) begin
      for (int k = 0; k < length % 16; k++) begin
        tail[23 - 8 * k -: 8] = payload_byte(id, length - length % 16 + k);
      end
    end
    return tail;
  endfunction

  // STREAM CHECKER
  // Words are taken from odu_data three edges after their enable, descrambled and parsed as GFP-F.
  logic [3:0]  enable_history;
  int          parse_state;        // 0 core header, 1 payload area
  int          parse_index;
  logic [31:0] core_bytes;
  int          area_length;
  int          area_index;
  logic [42:0] history;            // received payload-area bits, newest in bit 0
  logic [7:0]  area [1620];
  int          idle_frames_seen;
  int          frames_seen;
  int          early_idles;        // idle frames started while a frame had waited too long
  longint      core_edge;          // edge of the current core header's first byte
  longint      word_edge;
  int          started_frames;
  int          started_idles;
  longint      started_bytes;
  longint      seen_bytes;
  int          latency_worst;
  int          unfilled;
  int          order_ids [MAX_FRAMES];
  int          order_count;

  task automatic fail(input string text);
    $display("BENCH FAIL %s (edge %0d)", text, edge_count);
    fail_count++;
  endtask

  task automatic checker_reset();
    parse_state = 0;
    parse_index = 0;
    history = 43'd0;
  endtask

  task automatic end_of_frame();
    int length;
    int client;
    int id;
    logic [15:0] pli;
    length = area_length - 8;
    if (area[0] != 8'h01 || area[1] != 8'h01 || {area[2], area[3]} != crc16(16'h0101)) begin
      fail($sformatf("type header %h%h%h%h", area[0], area[1], area[2], area[3]));
    end
    if (area[5] != 8'h00 || {area[6], area[7]} != crc16({area[4], 8'h00})) begin
      fail("extension header");
    end
    // Channel IDs differ in their low seven bits, and the random test flips bit 7.
    client = -1;
    for (int c = 0; c < 8; c++) begin
      logic [7:0] id_of_client;
      id_of_client = channel_id[c];
      if (id_of_client[6:0] == area[4][6:0]) begin
        client = c;
      end
    end
    if (client < 0 || pending_count[client] == 0) begin
      fail($sformatf("frame with channel ID %h and no frame waiting", area[4]));
      return;
    end
    id = pending[client][pending_first[client]];
    pending_first[client] = (pending_first[client] + 1) % (MAX_FRAMES / 8);
    pending_count[client]--;
    order_ids[order_count] = id;
    order_count++;
    if (area[4] != frame_channel[id]) begin
      fail($sformatf("frame %0d carries channel ID %h, expected %h", id, area[4], frame_channel[id]));
    end
    if (length != frame_length[id]) begin
      fail($sformatf("frame %0d of client %0d has length %0d, expected %0d", id, client, length, frame_length[id]));
    end else begin
      for (int k = 0; k < length; k++) begin
        if (area[8 + k] != payload_byte(id, k)) begin
          fail($sformatf("frame %0d byte %0d is %h, expected %h", id, k, area[8 + k], payload_byte(id, k)));
          break;
        end
      end
    end
    frames_seen++;
    seen_bytes += length;
  endtask

  task automatic take_byte(input logic [7:0] value, input int lane);
    logic [7:0] plain;
    logic [15:0] pli;
    if (parse_state == 0) begin
      if (parse_index == 0) begin
        core_edge = word_edge;
      end
      core_bytes[31 - 8 * parse_index -: 8] = value ^ CORE_MASK[31 - 8 * parse_index -: 8];
      parse_index++;
      if (parse_index == 4) begin
        parse_index = 0;
        pli = core_bytes[31:16];
        if (core_bytes[15:0] != crc16(pli)) begin
          fail($sformatf("core header %h with a bad cHEC", core_bytes));
        end
        if (pli == 16'd0) begin
          idle_frames_seen++;
          check_idle();
        end else if (pli < 16'd72 || pli > 16'd1608) begin
          fail($sformatf("PLI %0d out of range", pli));
        end else begin
          parse_state = 1;
          area_length = int'(pli);
          area_index = 0;
        end
      end
    end else begin
      for (int b = 7; b >= 0; b--) begin
        plain[b] = value[b] ^ history[42];
        history = {history[41:0], value[b]};
      end
      if (area_index == 0) begin
        check_latency(lane);
      end
      area[area_index] = plain;
      area_index++;
      if (area_index == area_length) begin
        end_of_frame();
        parse_state = 0;
      end
    end
  endtask

  // An idle frame is early when some frame's descriptor head has been valid for ten edges or more, that
  // is, its end word was accepted more than 12 cycles before the idle frame starts.
  task automatic check_idle();
    int id;
    for (int c = 0; c < 8; c++) begin
      if (pending_count[c] > 0) begin
        id = pending[c][pending_first[c]];
        if (frame_desc_edge[id] > 0 && core_edge - frame_desc_edge[id] >= 10) begin
          early_idles++;
          if (early_idles <= 3) begin
            $display("BENCH FAIL idle frame at edge %0d while frame %0d of client %0d waits since edge %0d",
                     core_edge, id, c, frame_desc_edge[id]);
            fail_count++;
          end
        end
      end
    end
  endtask

  // A frame's first payload-area byte is its byte 4, so the core header began four bytes earlier.
  task automatic check_latency(input int lane);
    longint start_edge;
    int client;
    int id;
    start_edge = lane >= 4 ? word_edge : word_edge - 1;
    if (test_name == "latency") begin
      for (int c = 0; c < 8; c++) begin
        if (pending_count[c] > 0) begin
          id = pending[c][pending_first[c]];
          if (int'(start_edge) - frame_desc_edge[id] > latency_worst) begin
            latency_worst = int'(start_edge) - frame_desc_edge[id];
          end
        end
      end
    end
  endtask

  // The enable is not taken at an edge in reset, and odu_data holds idle frames from the first edge of reset.
  logic reset_held = 1'b0;

  always @(posedge clk) begin
    enable_history <= {enable_history[2:0], odu_enable && !core_reset};
    reset_held <= core_reset;
    if (core_reset && reset_held) begin
      if (edge_count > 2 && odu_data !== {4{CORE_MASK}}) begin
        fail($sformatf("odu_data %h in reset", odu_data));
      end
    end
  end

  always @(negedge clk) begin
    if (!core_reset && enable_history[3]) begin
      word_edge = edge_count;
      for (int lane = 0; lane < 16; lane++) begin
        take_byte(odu_data[127 - 8 * lane -: 8], lane);
      end
    end
  end

  always @(posedge clk) begin
    if (!core_reset) begin
      for (int c = 0; c < 8; c++) begin
        if (frame_started[c]) begin
          started_frames++;
          started_bytes += frame_started_length;
        end
      end
      started_idles += int'(idle_started);
    end
  end

  // ENABLE PATTERNS
  function automatic logic enable_at(input longint cycle);
    if (enable_name == "spread") begin
      return (cycle * 29) % 40 < 29;
    end else if (enable_name == "random") begin
      return $urandom_range(99) < 72;
    end else if (enable_name == "bursts") begin
      return (cycle / 37) % 3 != 0;
    end else if (enable_name == "none") begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // LENGTHS
  function automatic int random_length();
    int pick;
    pick = $urandom_range(9);
    if (pick < 3) begin
      return 64 + $urandom_range(7);
    end else if (pick < 5) begin
      return 1590 + $urandom_range(10);
    end else if (pick == 5) begin
      return 1522;
    end
    return 64 + $urandom_range(1536);
  endfunction

  // PRODUCERS
  int backlog_length [8];
  bit random_arrivals;
  bit one_at_a_time;

  always @(negedge clk) begin
    if (!core_reset && producing) begin
      for (int c = 0; c < 8; c++) begin
        if (produce_left[c] > 0 && (!random_arrivals || $urandom_range(999) < arrival_rate)) begin
          if (can_push(c, backlog_length[c]) && (!one_at_a_time || desc_count[c] == 0)) begin
            push_frame(c, backlog_length[c]);
            produce_left[c]--;
            backlog_length[c] = fixed_length > 0 ? fixed_length : random_length();
          end
        end
      end
    end
  end

  // SEQUENCES
  task automatic cycles(input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      odu_enable = enable_at(edge_count);
    end
  endtask

  task automatic start_up();
    core_reset = 1'b1;
    odu_enable = 1'b0;
    producing = 1'b0;
    model_reset();
    checker_reset();
    repeat (5) @(negedge clk);
    core_reset = 1'b0;
  endtask

  task automatic drain(input int limit);
    int waited;
    producing = 1'b0;
    waited = 0;
    while (waited < limit) begin
      int open;
      open = 0;
      for (int c = 0; c < 8; c++) begin
        open += pending_count[c];
      end
      if (open == 0 && parse_state == 0) begin
        break;
      end
      cycles(1);
      waited++;
    end
    enable_name = "all";
    cycles(20);
    enable_name = "none";
    cycles(6);
    for (int c = 0; c < 8; c++) begin
      if (pending_count[c] != 0) begin
        fail($sformatf("client %0d has %0d frames not sent", c, pending_count[c]));
      end
    end
    if (egress_idle !== 1'b1) begin
      fail("egress_idle low after the stream drained");
    end
  endtask

  task automatic check_counters();
    if (started_frames != frames_seen || started_bytes != seen_bytes) begin
      fail($sformatf("frame_started counted %0d frames and %0d bytes, the stream held %0d and %0d",
                     started_frames, started_bytes, frames_seen, seen_bytes));
    end
    // An idle frame cut by the last word counts as started.
    if (started_idles != idle_frames_seen + (parse_index > 0 ? 1 : 0)) begin
      fail($sformatf("idle_started counted %0d, the stream held %0d", started_idles, idle_frames_seen));
    end
  endtask

  // DIRECTED: RESET WORD, HEADER VALUES, FIRST FRAME WORD
  task automatic run_directed();
    logic [127:0] expected;
    logic [42:0] scramble_history;
    logic [7:0] area_bytes [16];
    int lane;
    start_up();
    if (odu_data !== 128'hB6AB31E0B6AB31E0B6AB31E0B6AB31E0) begin
      fail($sformatf("odu_data %h after reset", odu_data));
    end
    enable_name = "all";
    cycles(8);
    if (odu_data !== 128'hB6AB31E0B6AB31E0B6AB31E0B6AB31E0) begin
      fail($sformatf("idle word %h", odu_data));
    end
    if (crc16(16'h0048) != 16'hC9CC || crc16(16'h0101) != 16'h2310) begin
      fail("reference CRC");
    end
    push_frame(3, 64);
    while (!header_valid) begin
      cycles(1);
    end
    if (header_bytes !== {32'h0048C9CC ^ CORE_MASK, 32'h01012310, channel_id[3], 8'h00, crc16({channel_id[3], 8'h00})}) begin
      fail($sformatf("header bytes %h", header_bytes));
    end
    // The stream is idle at byte 0, so the frame starts a word and its payload area meets a zero state.
    while (odu_data[127:96] != (32'h0048C9CC ^ CORE_MASK)) begin
      cycles(1);
    end
    area_bytes[0] = 8'h01;
    area_bytes[1] = 8'h01;
    area_bytes[2] = 8'h23;
    area_bytes[3] = 8'h10;
    area_bytes[4] = channel_id[3];
    area_bytes[5] = 8'h00;
    area_bytes[6] = crc16({channel_id[3], 8'h00}) >> 8;
    area_bytes[7] = crc16({channel_id[3], 8'h00});
    for (int k = 0; k < 4; k++) begin
      area_bytes[8 + k] = payload_byte(0, k);
    end
    scramble_history = 43'd0;
    expected = {32'h0048C9CC ^ CORE_MASK, 96'd0};
    for (int k = 0; k < 12; k++) begin
      for (int b = 7; b >= 0; b--) begin
        expected[95 - 8 * k - (7 - b)] = area_bytes[k][b] ^ scramble_history[42];
        scramble_history = {scramble_history[41:0], expected[95 - 8 * k - (7 - b)]};
      end
    end
    if (odu_data !== expected) begin
      fail($sformatf("first frame word %h, expected %h", odu_data, expected));
    end
    drain(400);
    check_counters();
    if (frames_seen != 1) begin
      fail("the frame was not seen");
    end
  endtask

  // BACKLOG
  task automatic run_backlog(input int run_cycles);
    start_up();
    for (int c = 0; c < 8; c++) begin
      produce_left[c] = 1000000;
      backlog_length[c] = fixed_length > 0 ? fixed_length : random_length();
    end
    random_arrivals = 1'b0;
    producing = 1'b1;
    cycles(run_cycles);
    if (egress_idle !== 1'b0) begin
      fail("egress_idle high under load");
    end
    drain(40000);
    check_counters();
  endtask

  // RANDOM TRAFFIC
  task automatic run_random();
    start_up();
    for (int c = 0; c < 8; c++) begin
      produce_left[c] = 1000000;
      backlog_length[c] = random_length();
      quantum[c] = 16'(1600 + $urandom_range(3000));
    end
    random_arrivals = 1'b1;
    producing = 1'b1;
    for (int round = 0; round < 6; round++) begin
      cycles(1500);
      channel_id[round] = channel_id[round] ^ 8'h80;
    end
    drain(40000);
    check_counters();
  endtask

  // DEFICIT ROUND-ROBIN ORDER
  // Every frame is queued before the first pick, so the order follows from the quanta alone.
  task automatic run_order();
    int expected [MAX_FRAMES];
    int expected_count;
    int deficit [8];
    int next [8];
    int queued [8];
    int client;
    start_up();
    odu_enable = 1'b0;
    for (int c = 0; c < 8; c++) begin
      quantum[c] = 16'(1600 + 400 * c);
    end
    quantum[5] = 16'd1600;
    quantum[2] = 16'd6000;
    for (int c = 0; c < 8; c++) begin
      queued[c] = 0;
      while (queued[c] < 12) begin
        int length;
        length = 64 + ((c * 577 + queued[c] * 389) % 700);
        if (!can_push(c, length)) begin
          break;
        end
        push_frame(c, length);
        queued[c]++;
      end
    end
    expected_count = 0;
    for (int c = 0; c < 8; c++) begin
      deficit[c] = 0;
      next[c] = 0;
    end
    client = 0;
    while (expected_count < frame_count) begin
      if (next[client] < queued[client]) begin
        deficit[client] += quantum[client];
        while (next[client] < queued[client] && frame_length[desc_id[client][next[client]]] <= deficit[client]) begin
          deficit[client] -= frame_length[desc_id[client][next[client]]];
          expected[expected_count] = desc_id[client][next[client]];
          expected_count++;
          next[client]++;
        end
        if (next[client] == queued[client]) begin
          deficit[client] = 0;
        end
      end
      client = (client + 1) % 8;
    end
    enable_name = "spread";
    cycles(6000);
    drain(20000);
    check_counters();
    for (int k = 0; k < expected_count; k++) begin
      if (order_ids[k] != expected[k]) begin
        fail($sformatf("frame %0d in the stream is %0d (client %0d), expected %0d (client %0d)",
                       k, order_ids[k], frame_client[order_ids[k]], expected[k], frame_client[expected[k]]));
        break;
      end
    end
  endtask

  // START LATENCY
  task automatic run_latency();
    start_up();
    enable_name = "all";
    cycles(30);
    for (int k = 0; k < 24; k++) begin
      push_frame(k % 8, k % 3 == 0 ? 64 : 64 + (397 * k) % 1537);
      cycles(160 + k);
    end
    drain(400);
    check_counters();
    // The descriptor head is registered two edges after the end word, and the interface counts both
    // edges, so the start latency is the measured figure plus three.
    $display("FIGURE egress_start_edges %0d", latency_worst);
    $display("FIGURE start_latency_cycles %0d", latency_worst + 3);
    if (latency_worst + 3 > 12) begin
      fail("start latency over 12 cycles");
    end
  endtask

  // RESET IN MID-TRAFFIC
  task automatic run_reset();
    start_up();
    for (int c = 0; c < 8; c++) begin
      produce_left[c] = 1000000;
      backlog_length[c] = random_length();
    end
    random_arrivals = 1'b0;
    producing = 1'b1;
    cycles(777);
    bist_busy = 1'b1;
    core_reset = 1'b1;
    cycles(4);
    if (odu_data !== {4{CORE_MASK}}) begin
      fail($sformatf("odu_data %h in reset", odu_data));
    end
    producing = 1'b0;
    model_reset();
    checker_reset();
    frames_seen = 0;
    seen_bytes = 0;
    started_frames = 0;
    started_bytes = 0;
    started_idles = 0;
    idle_frames_seen = 0;
    core_reset = 1'b0;
    cycles(3);
    bist_busy = 1'b0;
    producing = 1'b1;
    cycles(1500);
    drain(40000);
    check_counters();
    if (frames_seen == 0) begin
      fail("no frame after the reset");
    end
  endtask

  // WATCHDOG
  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end
    if (!$value$plusargs("enable=%s", enable_name)) begin
      enable_name = "all";
    end
    enable_first = enable_name;
    if (!$value$plusargs("rate=%d", arrival_rate)) begin
      arrival_rate = 30;
    end
    if (!$value$plusargs("length=%d", fixed_length)) begin
      fixed_length = 0;
    end
    for (int c = 0; c < 8; c++) begin
      quantum[c] = 16'd1600;
      channel_id[c] = 8'(8'h40 + 8'(c * 3));
    end
    edge_count = 0;
    fail_count = 0;
    frame_count = 0;
    frames_seen = 0;
    idle_frames_seen = 0;
    early_idles = 0;
    started_frames = 0;
    started_idles = 0;
    started_bytes = 0;
    seen_bytes = 0;
    latency_worst = 0;
    order_count = 0;
    producing = 1'b0;
    random_arrivals = 1'b0;
    one_at_a_time = 1'b0;
    for (int c = 0; c < 8; c++) begin
      produce_left[c] = 0;
    end
    case (test_name)
      "directed": run_directed();
      "backlog":  run_backlog(6000);
      "turnover": begin
        one_at_a_time = 1'b1;
        fixed_length = fixed_length > 0 ? fixed_length : 64;
        run_backlog(4000);
      end
      "random":   run_random();
      "order":    run_order();
      "latency":  run_latency();
      "reset":    run_reset();
      default:    fail({"unknown test ", test_name});
    endcase
    $display("egress %s depth %0d enable %s length %0d: %0d frames, %0d idle frames, %0d early idle frames",
             test_name, PREFETCH_DEPTH, enable_first, fixed_length, frames_seen, idle_frames_seen, early_idles);
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", fail_count);
    end
    $finish;
  end

endmodule
