// Buffer reader that moves the words of picked frames into the prefetch queue, one word a cycle.
module gfpm_reader #(
  parameter int PREFETCH_DEPTH = 12    // 4 to 12
) (
  input  logic              clk,
  input  logic              core_reset,

  // SCHEDULER AND HEADER UNIT
  input  logic              pick_valid,
  input  logic              offer_valid,
  input  logic [7:0]        offer_select,  // one-hot client
  input  logic [6:0]        offer_start,
  input  logic [6:0]        frame_reads,   // of the frame taken at the last edge
  input  logic              header_space,
  output logic              take,

  // BUFFERS
  output logic [7:0]        buf_read,
  output logic [6:0]        buf_read_addr,
  input  logic [7:0][127:0] buf_rdata,

  // PREFETCH QUEUE
  output logic              write_valid,
  output logic [127:0]      write_data,
  output logic              write_last,
  input  logic              pop,
  input  logic              head_valid,

  // REGISTERS
  output logic              egress_idle
);

  logic [3:0]              credit;       // queue slots neither filled nor reserved
  logic                    loading;      // a frame was taken at the last edge, its read count arrives now
  logic [6:0]              remaining;    // reads still to issue for the frame in hand
  logic [6:0]              address;      // word of the last read issued
  logic [7:0]              client;       // one-hot
  logic                    credit_ok;
  logic                    take_due;      // a take waits only for credit
  logic                    body_due;      // a read of the frame in hand waits only for credit
  logic                    issue_body;
  logic [3:0]              credit_popped;
  logic [3:0]              credit_kept;
  logic [6:0]              remaining_issued;
  logic [6:0]              remaining_held;
  logic                    read_last;
  logic [7:0]              stage_select;  // one-hot client of the read that the buffer holds
  logic                    stage_last;
  logic [7:0]              write_select;  // one-hot client of the read that the macros sampled

  // ISSUE
  // A pop in this cycle frees its slot three edges before the read issued now fills one, so it counts as
  // credit at once. That closes the refill loop in four cycles, which a four-word queue covers. A take
  // issues the frame's first read, and its read count follows in the next cycle. Every frame has at
  // least three reads after its first, so that cycle always has one to issue.
  assign credit_ok = credit != 4'd0 || pop;
  assign take_due = remaining == 7'd0 && !loading && offer_valid && header_space;
  assign body_due = loading || remaining != 7'd0;
  assign take = credit_ok && take_due;
  assign issue_body = credit_ok && body_due;

  // The packer's pop arrives late, so the next credit and read count are formed for both of its values.
  assign credit_popped = (take_due || body_due) ? credit : credit + 4'd1;
  assign credit_kept = (credit != 4'd0 && (take_due || body_due)) ? credit - 4'd1 : credit;
  assign remaining_issued = loading ? frame_reads - 7'd1 : (body_due ? remaining - 7'd1 : remaining);
  assign remaining_held = loading ? frame_reads : remaining;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit <= 4'(PREFETCH_DEPTH);
      loading <= 1'b0;
      remaining <= 7'd0;
    end else begin
      credit <= pop ? credit_popped : credit_kept;
      loading <= take;
      remaining <= credit_ok ? remaining_issued : remaining_held;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      address <= offer_start;
      client <= offer_select;
    end else if (issue_body) begin
      address <= address + 7'd1;
    end
  end

  // READ REGISTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      buf_read <= 8'd0;
    end else if (take) begin
      buf_read <= offer_select;
    end else if (issue_body) begin
      buf_read <= client;
    end else begin
      buf_read <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    buf_read_addr <= take ? offer_start : address + 7'd1;
    read_last <= !loading && remaining == 7'd1;
  end

  // RETURN PIPELINE
  // The buffer registers the read one edge later and its macros sample it the edge after, so the select
  // follows two edges behind and writes the queue entry with no register after the macros.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_select <= 8'd0;
      write_select <= 8'd0;
    end else begin
      stage_select <= buf_read;
      write_select <= stage_select;
    end
  end

  always_ff @(posedge clk) begin
    stage_last <= read_last;
    write_last <= stage_last;
  end

  always_comb begin
    write_data = 128'd0;
    for (int c = 0; c < 8; c++) begin
      write_data = write_data | (write_select[c] ? buf_rdata[c] : 128'd0);
    end
  end

  assign write_valid = write_select != 8'd0;

  // IDLE
  always_ff @(posedge clk) begin
    egress_idle <= !pick_valid && !loading && remaining == 7'd0 && !head_valid
                && buf_read == 8'd0 && stage_select == 8'd0 && write_select == 8'd0;
  end

endmodule
