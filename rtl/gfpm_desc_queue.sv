// Descriptor queue of one client, 32 entries on one macro with the head two in flops.
module gfpm_desc_queue (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        test_mode,
  input  logic        scan_en,

  // INGRESS
  input  logic        push,
  input  logic [41:0] push_descriptor,   // tail, length, start word
  output logic        queue_empty,

  // SCHEDULER
  output logic        desc_valid,
  output logic [6:0]  desc_start,
  output logic [10:0] desc_length,
  output logic [23:0] desc_tail,
  input  logic        desc_pop,

  // BIST
  input  logic        bist_select,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [4:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        head_valid;
  logic [41:0] head;
  logic        next_valid;
  logic [41:0] next;
  logic        held_valid;       // the macro output holds an entry not yet taken
  logic        read_pending;     // a read waits in the collar for the macro
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [45:0] macro_entry;
  logic        pop;
  logic [1:0]  stay_count;       // flop entries left after a pop
  logic        take_held;
  logic        outside_empty;    // no entry waits outside the flops
  logic        bypass;
  logic        ring_write;
  logic        read_issue;
  logic        head_load;
  logic        next_load;
  logic [41:0] head_data;
  logic [41:0] next_data;
  logic        head_clock;
  logic        next_clock;

  // ENTRY MOVES
  // Entries leave in order from the head flops, the macro output, the macro ring and a new push. The macro
  // output holds after a read, so it serves as a third stage. The head then stays valid under one pop every
  // third cycle, which is the scheduler's fastest rate, and under two pops in a row after four cycles
  // without a push or a pop. desc_pop comes from a register in the scheduler and drives only the head and
  // next loads here, not the macro's enables.
  assign pop = desc_pop & head_valid;
  assign stay_count = {1'b0, head_valid} + {1'b0, next_valid} - {1'b0, pop};
  assign take_held = held_valid && stay_count != 2'd2;
  assign outside_empty = write_pointer == read_pointer && !read_pending && !held_valid;
  assign bypass = push && outside_empty && !next_valid;
  assign ring_write = push && !bypass;
  assign read_issue = write_pointer != read_pointer && !read_pending && !held_valid;

  assign head_load = (pop && next_valid) || (stay_count == 2'd0 && (take_held || bypass));
  assign next_load = (stay_count == 2'd1 && (take_held || bypass)) || (stay_count == 2'd0 && take_held && bypass);
  assign head_data = (pop && next_valid) ? next : (take_held ? macro_entry[41:0] : push_descriptor);
  assign next_data = (stay_count == 2'd1 && take_held) ? macro_entry[41:0] : push_descriptor;

  // CONTROL
  always_ff @(posedge clk) begin
    if (core_reset || bist_select) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      held_valid <= 1'b0;
      read_pending <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      head_valid <= stay_count != 2'd0 || take_held || bypass;
      next_valid <= stay_count + {1'b0, take_held} + {1'b0, bypass} == 2'd2;
      held_valid <= read_pending || (held_valid && !take_held);
      read_pending <= read_issue;
      write_pointer <= write_pointer + {5'd0, ring_write};
      read_pointer <= read_pointer + {5'd0, read_issue};
    end
  end

  // HEAD AND NEXT ENTRIES
  gfpm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  gfpm_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clk   (next_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= head_data;
  end

  always_ff @(posedge next_clock) begin
    next <= next_data;
  end

  assign desc_valid = head_valid;
  assign desc_start = head[6:0];
  assign desc_length = head[17:7];
  assign desc_tail = head[41:18];
  assign queue_empty = !head_valid && !held_valid && !read_pending && write_pointer == read_pointer;

  // MACRO
  gfpm_sram_32x46 u_sram (
    .clk             (clk),
    .core_reset      (core_reset),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .read            (read_issue),
    .read_address    (read_pointer[4:0]),
    .read_data       (macro_entry),
    .write           (ring_write),
    .write_address   (write_pointer[4:0]),
    .write_data_load (ring_write),
    .write_data      ({4'd0, push_descriptor}),
    .bist_select     (bist_select),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_compare    (bist_compare),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail)
  );

endmodule
