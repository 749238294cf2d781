// Deficit round-robin scheduler that keeps one picked frame ahead of the reader.
module gfpm_scheduler (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             bist_busy,

  // DESCRIPTOR QUEUES
  input  logic [7:0]       desc_valid,
  input  logic [7:0][6:0]  desc_start,
  input  logic [7:0][10:0] desc_length,
  input  logic [7:0][23:0] desc_tail,
  output logic [7:0]       desc_pop,       // registered, one cycle after the decision

  // REGISTERS
  input  logic [7:0][15:0] quantum,

  // READER AND HEADER UNIT
  input  logic             take,
  output logic             pick_valid,     // a picked frame waits for the reader
  output logic             offer_valid,
  output logic [7:0]       offer_select,   // one-hot client of the offered frame
  output logic [6:0]       offer_start,
  output logic [2:0]       frame_client,   // frame taken at the last edge
  output logic [6:0]       frame_reads,    // buffer reads of that frame after its first
  output logic [10:0]      frame_length,
  output logic [23:0]      frame_tail
);

  logic             visiting;
  logic [7:0]       visit_select;     // one-hot visited client
  logic [7:0]       above;            // clients after the visited one in order
  logic [16:0]      working;          // deficit of the client in its visit
  logic             first_pending;    // the visit began at the last edge
  logic             visit_ready;      // the visited client had a head in the last cycle
  logic             visit_fits;       // and the deficit covered it
  logic [7:0][17:0] remainder;        // deficit in the visit less each head's length, borrow in bit 17
  logic [7:0][10:0] deficit;          // deficits kept between visits, always below the next frame's length
  logic [7:0][16:0] opening;          // deficit plus quantum less the head's length
  logic             popped;           // desc_pop is high, so the popped head is still in place
  logic             popped_before;    // desc_pop was high in the last cycle
  logic             fetch_offer;      // the popped frame is offered from its head
  logic             pick_full;
  logic [7:0]       pick_select;
  logic [2:0]       pick_client;
  logic [6:0]       pick_start;
  logic [10:0]      pick_length;
  logic [6:0]       pick_reads;
  logic [23:0]      pick_tail;

  logic [16:0]      visit_rest;
  logic [5:0]       working_high_less;  // upper part of the deficit less one, for a borrow below
  logic [11:0]      low_rest;           // lower part less a head's length, borrow in bit 11
  logic [7:0][17:0] remainder_next;
  logic [17:0]      remainder_each;
  logic [16:0]      visit_opening;
  logic [7:0]       later;
  logic [7:0]       first_later;
  logic [7:0]       first_any;
  logic [7:0]       next_select;      // one-hot first eligible client after the visited one
  logic [6:0]       next_start;
  logic             deciding;
  logic             continue_visit;
  logic             end_empty;
  logic             end_short;
  logic             begin_visit;
  logic [10:0]      head_length;
  logic [7:0][6:0]  head_reads;
  logic [2:0]       fetched_client;
  logic [6:0]       fetched_start;
  logic [10:0]      fetched_length;
  logic [6:0]       fetched_reads;
  logic [23:0]      fetched_tail;

  // VISITED CLIENT
  // The head and the deficit less each head's length are registered, so a visit decides on the values of
  // one cycle before. A popped head stays in place while desc_pop is high and is replaced at the edge
  // after, so no visit decides in the two cycles after a pop. In a cycle that decides, the head and the
  // deficit are those of the cycle before. A frame that arrives in the last cycle is taken as not yet there.
  always_ff @(posedge clk) begin
    visit_ready <= (visit_select & desc_valid) != 8'd0;
  end

  // Lengths fit the lower 11 bits, so only those are subtracted, and a borrow selects the upper part
  // less one.
  assign working_high_less = working[16:11] - 6'd1;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      low_rest = {1'b0, working[10:0]} - {1'b0, desc_length[c]};
      remainder_next[c] = low_rest[11] ? {working[16:11] == 6'd0, working_high_less, low_rest[10:0]}
                                       : {1'b0, working[16:11], low_rest[10:0]};
    end
  end

  always_ff @(posedge clk) begin
    remainder <= remainder_next;
  end

  always_comb begin
    visit_fits = 1'b0;
    visit_rest = 17'd0;
    visit_opening = 17'd0;
    for (int c = 0; c < 8; c++) begin
      remainder_each = remainder[c];
      visit_fits = visit_fits | (visit_select[c] & !remainder_each[17]);
      visit_rest = visit_rest | (visit_select[c] ? remainder_each[16:0] : 17'd0);
      visit_opening = visit_opening | (visit_select[c] ? opening[c] : 17'd0);
    end
  end

  // NEXT CLIENT IN ORDER
  assign later = desc_valid & above;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      first_later[c] = later[c] && (later & ((8'd1 << c) - 8'd1)) == 8'd0;
      first_any[c] = desc_valid[c] && (desc_valid & ((8'd1 << c) - 8'd1)) == 8'd0;
    end
  end

  assign next_select = later != 8'd0 ? first_later : first_any;

  always_comb begin
    next_start = 7'd0;
    for (int c = 0; c < 8; c++) begin
      next_start = next_start | (next_select[c] ? desc_start[c] : 7'd0);
    end
  end

  // DECISION
  // Only while no pick waits. A visit begins with its first frame, which a quantum of at least the
  // longest frame always covers.
  assign popped = desc_pop != 8'd0;
  assign deciding = visiting && !pick_full && !popped && !popped_before;
  assign continue_visit = deciding && visit_ready && visit_fits;
  assign end_empty = deciding && !visit_ready;
  assign end_short = deciding && visit_ready && !visit_fits;
  assign begin_visit = !visiting && !pick_full && desc_valid != 8'd0;

  always_ff @(posedge clk) begin
    if (core_reset || bist_busy) begin
      desc_pop <= 8'd0;
      popped_before <= 1'b0;
      fetch_offer <= 1'b0;
    end else begin
      desc_pop <= continue_visit ? visit_select : (begin_visit ? next_select : 8'd0);
      popped_before <= popped;
      fetch_offer <= continue_visit || (begin_visit && !take);
    end
  end

  // DEFICITS
  // Each client's deficit plus quantum less its head's length is kept in a register, from the values of
  // the cycle before. A visit's first frame was at the head in its decision cycle, and a deficit written
  // at a visit's end is in place by then, so the deficit after that frame is read from the register in
  // the next cycle.
  always_ff @(posedge clk) begin
    if (core_reset || bist_busy) begin
      visiting <= 1'b0;
      first_pending <= 1'b0;
      working <= 17'd0;
      deficit <= '0;
    end else begin
      first_pending <= begin_visit;
      if (begin_visit) begin
        visiting <= 1'b1;
      end else if (first_pending) begin
        working <= visit_opening;
      end else if (continue_visit) begin
        working <= visit_rest;
      end else if (end_empty || end_short) begin
        visiting <= 1'b0;
        for (int c = 0; c < 8; c++) begin
          if (visit_select[c]) begin
            deficit[c] <= end_short ? working[10:0] : 11'd0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      opening[c] <= {6'd0, deficit[c]} + {1'b0, quantum[c]} - {6'd0, desc_length[c]};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      visit_select <= 8'h80;
      above <= 8'd0;
    end else if (begin_visit) begin
      visit_select <= next_select;
    end else if (first_pending) begin
      above <= ~((visit_select << 1) - 8'd1);
    end
  end

  // POPPED HEAD
  // A last word of 1 to 3 bytes stays in the descriptor as the short tail and is not read. The read
  // count is formed for every head ahead of the select.
  always_comb begin
    fetched_client = 3'd0;
    fetched_start = 7'd0;
    fetched_length = 11'd0;
    fetched_reads = 7'd0;
    fetched_tail = 24'd0;
    for (int c = 0; c < 8; c++) begin
      head_length = desc_length[c];
      head_reads[c] = head_length[3:2] != 2'b00 ? head_length[10:4] : head_length[10:4] - 7'd1;
      fetched_client = fetched_client | (desc_pop[c] ? 3'(c) : 3'd0);
      fetched_start = fetched_start | (desc_pop[c] ? desc_start[c] : 7'd0);
      fetched_length = fetched_length | (desc_pop[c] ? desc_length[c] : 11'd0);
      fetched_reads = fetched_reads | (desc_pop[c] ? head_reads[c] : 7'd0);
      fetched_tail = fetched_tail | (desc_pop[c] ? desc_tail[c] : 24'd0);
    end
  end

  // PICK REGISTER
  always_ff @(posedge clk) begin
    if (core_reset || bist_busy) begin
      pick_full <= 1'b0;
    end else begin
      pick_full <= (pick_full || fetch_offer) && !take;
    end
  end

  always_ff @(posedge clk) begin
    if (popped) begin
      pick_select <= desc_pop;
      pick_client <= fetched_client;
      pick_start <= fetched_start;
      pick_length <= fetched_length;
      pick_reads <= fetched_reads;
      pick_tail <= fetched_tail;
    end
  end

  assign pick_valid = pick_full || fetch_offer;

  // OFFER TO THE READER
  // A frame that begins a visit is offered in the decision cycle, with only its client and first
  // address, so that a lone frame loses no cycle. Every other frame is offered from its head in the
  // cycle after the decision, or from the pick register. The rest of a frame follows in the cycle
  // after it is taken: from the head while it is still in place, else from the pick register.
  assign offer_valid = pick_full || fetch_offer || begin_visit;
  assign offer_select = pick_full ? pick_select : (fetch_offer ? desc_pop : next_select);
  assign offer_start = pick_full ? pick_start : (fetch_offer ? fetched_start : next_start);

  assign frame_client = popped ? fetched_client : pick_client;
  assign frame_reads = popped ? fetched_reads : pick_reads;
  assign frame_length = popped ? fetched_length : pick_length;
  assign frame_tail = popped ? fetched_tail : pick_tail;

endmodule
