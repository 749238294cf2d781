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
  output logic [7:0]       desc_pop,

  // REGISTERS
  input  logic [7:0][15:0] quantum,

  // READER AND HEADER UNIT
  input  logic             take,
  output logic             pick_valid,
  output logic             offer_valid,
  output logic             offer_bypass,   // the offer is this cycle's pick, not the pick register
  output logic [2:0]       offer_client,
  output logic [6:0]       offer_start,
  output logic [10:0]      offer_length,
  output logic [6:0]       offer_reads,    // buffer reads of the frame after its first
  output logic [23:0]      offer_tail
);

  logic             visiting;
  logic [2:0]       visit_client;
  logic [7:0]       visit_select;     // one-hot visit_client
  logic [7:0]       above;            // clients after the visited one in order
  logic [16:0]      working;          // deficit of the client in its visit
  logic             first_pending;    // the first frame of the visit is still to be taken from the deficit
  logic             settling;         // the deficit has just taken that frame
  logic             visit_ready;      // the visited client had a head in the last cycle
  logic             visit_fits;       // and the deficit covered it
  logic [10:0]      first_length;
  logic             ended;            // a visit ended at the last edge
  logic [7:0][10:0] deficit;          // deficits kept between visits, always below the next frame's length
  logic [7:0][16:0] allowance;        // deficit plus quantum, the deficit at the start of a visit

  logic [10:0]      visit_length;
  logic [7:0]       fits_each;
  logic [7:0]       later;
  logic [7:0]       first_later;
  logic [7:0]       first_any;
  logic [7:0]       next_select;      // one-hot first eligible client after the visited one
  logic [10:0]      head_length;
  logic [7:0][6:0]  head_reads;
  logic [2:0]       next_client;
  logic [16:0]      next_allowance;
  logic             deciding;
  logic             continue_visit;
  logic             end_empty;
  logic             end_short;
  logic             begin_visit;
  logic [7:0]       chosen;           // one-hot
  logic [2:0]       chosen_client;
  logic [6:0]       chosen_start;
  logic [10:0]      chosen_length;
  logic [6:0]       chosen_reads;
  logic [23:0]      chosen_tail;
  logic [2:0]       pick_client;
  logic [6:0]       pick_start;
  logic [10:0]      pick_length;
  logic [6:0]       pick_reads;
  logic [23:0]      pick_tail;

  // VISITED CLIENT
  // The head and the deficit compare are registered to keep desc_pop early, so a visit decides on the
  // head of one cycle before. That is safe because the pick register is full in the cycle after a pop
  // and the two cycles after a visit begins do not decide. A frame that arrives in that last cycle is
  // taken as not yet there.
  always_comb begin
    visit_length = 11'd0;
    for (int c = 0; c < 8; c++) begin
      fits_each[c] = working[16:11] != 6'd0 || working[10:0] >= desc_length[c];
      visit_length = visit_length | (visit_select[c] ? desc_length[c] : 11'd0);
    end
  end

  always_ff @(posedge clk) begin
    visit_ready <= (visit_select & desc_valid) != 8'd0;
    visit_fits <= (visit_select & fits_each) != 8'd0;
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
    next_client = 3'd0;
    next_allowance = 17'd0;
    for (int c = 0; c < 8; c++) begin
      next_client = next_client | (next_select[c] ? 3'(c) : 3'd0);
      next_allowance = next_allowance | (next_select[c] ? allowance[c] : 17'd0);
    end
  end

  // DECISION
  // Only while the pick register is empty. A visit begins with its first frame, which a quantum of at
  // least the longest frame always covers, and that frame's length is subtracted in the next cycle.
  // No visit begins in the cycle after one ends, while the ended client's allowance is reloaded.
  assign deciding = !pick_valid && visiting && !first_pending && !settling;
  assign continue_visit = deciding && visit_ready && visit_fits;
  assign end_empty = deciding && !visit_ready;
  assign end_short = deciding && visit_ready && !visit_fits;
  assign begin_visit = !pick_valid && !visiting && !ended && desc_valid != 8'd0;

  assign chosen = visiting ? visit_select : next_select;
  assign chosen_client = visiting ? visit_client : next_client;
  assign desc_pop = (continue_visit || begin_visit) ? chosen : 8'd0;

  // SELECTED HEAD
  // A last word of 1 to 3 bytes stays in the descriptor as the short tail and is not read. The read
  // count is formed for every head ahead of the select, to keep the adder off the path to the reader.
  always_comb begin
    chosen_start = 7'd0;
    chosen_length = 11'd0;
    chosen_reads = 7'd0;
    chosen_tail = 24'd0;
    for (int c = 0; c < 8; c++) begin
      head_length = desc_length[c];
      head_reads[c] = head_length[3:2] != 2'b00 ? head_length[10:4] : head_length[10:4] - 7'd1;
      chosen_start = chosen_start | (chosen[c] ? desc_start[c] : 7'd0);
      chosen_length = chosen_length | (chosen[c] ? desc_length[c] : 11'd0);
      chosen_reads = chosen_reads | (chosen[c] ? head_reads[c] : 7'd0);
      chosen_tail = chosen_tail | (chosen[c] ? desc_tail[c] : 24'd0);
    end
  end

  // DEFICITS
  always_ff @(posedge clk) begin
    if (core_reset || bist_busy) begin
      visiting <= 1'b0;
      first_pending <= 1'b0;
      settling <= 1'b0;
      ended <= 1'b0;
      working <= 17'd0;
      deficit <= '0;
    end else begin
      first_pending <= begin_visit;
      settling <= first_pending;
      ended <= end_empty || end_short;
      if (begin_visit) begin
        visiting <= 1'b1;
        working <= next_allowance;
      end else if (first_pending) begin
        working <= working - {6'd0, first_length};
      end else if (continue_visit) begin
        working <= working - {6'd0, visit_length};
      end else if (end_empty) begin
        visiting <= 1'b0;
        deficit[visit_client] <= 11'd0;
      end else if (end_short) begin
        visiting <= 1'b0;
        deficit[visit_client] <= working[10:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      allowance[c] <= {6'd0, deficit[c]} + {1'b0, quantum[c]};
    end
    if (begin_visit) begin
      first_length <= chosen_length;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      visit_client <= 3'd7;
      visit_select <= 8'h80;
      above <= 8'd0;
    end else if (begin_visit) begin
      visit_client <= next_client;
      visit_select <= next_select;
      above <= ~((next_select << 1) - 8'd1);
    end
  end

  // PICK REGISTER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= ((continue_visit || begin_visit) && !take) || (pick_valid && !take);
    end
  end

  always_ff @(posedge clk) begin
    if (!pick_valid) begin
      pick_client <= chosen_client;
      pick_start <= chosen_start;
      pick_length <= chosen_length;
      pick_reads <= chosen_reads;
      pick_tail <= chosen_tail;
    end
  end

  // OFFER TO THE READER
  // Only a frame that begins a visit goes straight to the reader. Later frames of a visit find the
  // reader still busy with the one before, so they always pass through the pick register.
  assign offer_valid = pick_valid || begin_visit;
  assign offer_bypass = !pick_valid;
  assign offer_client = pick_valid ? pick_client : chosen_client;
  assign offer_start = pick_valid ? pick_start : chosen_start;
  assign offer_length = pick_valid ? pick_length : chosen_length;
  assign offer_reads = pick_valid ? pick_reads : chosen_reads;
  assign offer_tail = pick_valid ? pick_tail : chosen_tail;

endmodule
