// Prefetch queue of buffer words between the reader's select and the packer.
module gfpm_prefetch #(
  parameter int PREFETCH_DEPTH = 8     // 4 to 12
) (
  input  logic         clk,
  input  logic         core_reset,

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

  logic [PREFETCH_DEPTH-1:0]        write_slot;    // one-hot
  logic [PREFETCH_DEPTH-1:0]        read_slot;     // one-hot
  logic [3:0]                       count;
  logic [PREFETCH_DEPTH-1:0][127:0] entry_data;
  logic [PREFETCH_DEPTH-1:0]        entry_last;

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

  // ENTRIES
  // The write data comes straight from the macros through the select, so it meets only the entry mux.
  always_ff @(posedge clk) begin
    for (int e = 0; e < PREFETCH_DEPTH; e++) begin
      if (write_valid && write_slot[e]) begin
        entry_data[e] <= write_data;
        entry_last[e] <= write_last;
      end
    end
  end

  always_comb begin
    head_data = '0;
    head_last = 1'b0;
    for (int e = 0; e < PREFETCH_DEPTH; e++) begin
      head_data = head_data | (read_slot[e] ? entry_data[e] : 128'd0);
      head_last = head_last | (read_slot[e] & entry_last[e]);
    end
  end

endmodule
