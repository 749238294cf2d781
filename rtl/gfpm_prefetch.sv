// Prefetch queue of buffer words between the reader's select and the packer.
module gfpm_prefetch #(
  parameter int PREFETCH_DEPTH = 12    // 4 to 12
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  // READER
  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic         write_last,

  // PACKER
  input  logic         pop,
  output logic [127:0] head_data,
  output logic         head_last,
  output logic         head_valid,
  output logic         next_valid
);

  logic [PREFETCH_DEPTH-1:0]        write_slot;    // one-hot, slot of the word written now
  logic [PREFETCH_DEPTH-1:0]        read_slot;     // one-hot, slot of the head
  logic [3:0]                       count;         // words queued, the landing word included
  logic                             landing_valid;
  logic [PREFETCH_DEPTH-1:0]        landing_slot;
  logic [127:0]                     landing_data;
  logic                             landing_last;
  logic [PREFETCH_DEPTH-1:0][127:0] entry_data;
  logic [PREFETCH_DEPTH-1:0]        entry_last;
  logic [PREFETCH_DEPTH-1:0]        after_slot;    // one-hot, the slot after the head
  logic [127:0]                     after_data;
  logic                             after_last;
  logic                             head_load;
  logic                             head_clock;
  logic [127:0]                     head_next;
  logic                             head_next_last;

  // POINTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_slot <= PREFETCH_DEPTH'(1);
      read_slot <= PREFETCH_DEPTH'(1);
      count <= 4'd0;
    end else begin
      if (write_valid) begin
        write_slot <= {write_slot[PREFETCH_DEPTH-2:0], write_slot[PREFETCH_DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[PREFETCH_DEPTH-2:0], read_slot[PREFETCH_DEPTH-1]};
      end
      count <= count + {3'd0, write_valid} - {3'd0, pop};
    end
  end

  assign head_valid = count != 4'd0;
  assign next_valid = count > 4'd1;

  // LANDING REGISTER
  // The word from the macros lands in one register and, when the queue is empty, in the head. That keeps
  // the load on the select after the macros to two flops a bit. The entry is written one cycle later.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      landing_valid <= 1'b0;
    end else begin
      landing_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    landing_slot <= write_slot;
    landing_data <= write_data;
    landing_last <= write_last;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < PREFETCH_DEPTH; e++) begin
      if (landing_valid && landing_slot[e]) begin
        entry_data[e] <= landing_data;
        entry_last[e] <= landing_last;
      end
    end
  end

  // HEAD REGISTER
  // The packer reads the head from flops. After a pop the head is the word after it: the one written
  // now if the queue held one word, the landing word if that came last and the queue held two, else its
  // entry. The source follows from count alone, so the late pop only opens the clock gate.
  assign after_slot = {read_slot[PREFETCH_DEPTH-2:0], read_slot[PREFETCH_DEPTH-1]};

  always_comb begin
    after_data = '0;
    after_last = 1'b0;
    for (int e = 0; e < PREFETCH_DEPTH; e++) begin
      after_data = after_data | (after_slot[e] ? entry_data[e] : 128'd0);
      after_last = after_last | (after_slot[e] & entry_last[e]);
    end
  end

  always_comb begin
    if (count <= 4'd1) begin
      head_next = write_data;
      head_next_last = write_last;
    end else if (count == 4'd2 && landing_valid) begin
      head_next = landing_data;
      head_next_last = landing_last;
    end else begin
      head_next = after_data;
      head_next_last = after_last;
    end
  end

  assign head_load = pop || count == 4'd0;

  gfpm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= head_next;
    head_last <= head_next_last;
  end

endmodule
