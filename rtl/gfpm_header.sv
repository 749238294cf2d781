// GFP-F headers of the frames that the reader has taken, held in order until the packer starts them.
module gfpm_header (
  input  logic            clk,
  input  logic            core_reset,

  // SCHEDULER AND READER
  input  logic [7:0][7:0] channel_id,
  input  logic [7:0]      desc_pop,
  input  logic [2:0]      frame_client,     // frame taken at the last edge
  input  logic [10:0]     frame_length,
  input  logic [23:0]     frame_tail,
  input  logic            take,
  output logic            header_space,

  // PACKER
  input  logic            frame_start,
  output logic            header_valid,
  output logic [95:0]     header_bytes,
  output logic [10:0]     header_length,
  output logic [23:0]     header_tail,
  output logic [2:0]      header_client
);

  localparam logic [31:0] CORE_MASK = 32'hB6AB31E0;
  localparam logic [15:0] TYPE_FIELD = 16'h0101;   // PTI 000, PFI 0, EXI 0001, UPI 0x01

  logic [7:0]  scheduled_id;
  logic [7:0]  picked_id;        // channel ID of the frame last popped
  logic [7:0]  taken_id;
  logic        pending_due;      // the pending entry was taken at the last edge and is filled now
  logic        pending_valid;
  logic [10:0] pending_length;
  logic [23:0] pending_tail;
  logic [2:0]  pending_client;
  logic [7:0]  pending_id;
  logic        move;
  logic [15:0] payload_length;
  logic [31:0] core_header;
  logic [7:0]  header_id;
  logic [15:0] extension_hec;

  // CRC-16 over two bytes, high byte first, from a zero start
  function automatic logic [15:0] hec(input logic [15:0] data);
    logic [15:0] crc;
    crc = 16'h0000;
    for (int i = 15; i >= 0; i--) begin
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  // CHANNEL ID AT SCHEDULING
  // The ID is sampled while desc_pop is high, one cycle after the decision. No frame is popped between a
  // take and the next cycle, so in that cycle the taken frame's ID is the one sampled now, or else the
  // last one held.
  always_comb begin
    scheduled_id = 8'h00;
    for (int c = 0; c < 8; c++) begin
      scheduled_id = scheduled_id | (desc_pop[c] ? channel_id[c] : 8'h00);
    end
  end

  always_ff @(posedge clk) begin
    if (|desc_pop) begin
      picked_id <= scheduled_id;
    end
  end

  assign taken_id = |desc_pop ? scheduled_id : picked_id;

  // PENDING ENTRY
  // The entry is reserved by the take and filled in the next cycle, when the scheduler presents the
  // frame. It moves on from the cycle after that.
  assign header_space = !pending_valid;
  assign move = pending_valid && !pending_due && (!header_valid || frame_start);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending_valid <= 1'b0;
      pending_due <= 1'b0;
    end else begin
      pending_valid <= take || (pending_valid && !move);
      pending_due <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_due) begin
      pending_length <= frame_length;
      pending_tail <= frame_tail;
      pending_client <= frame_client;
      pending_id <= taken_id;
    end
  end

  // HEADER OF THE NEXT FRAME
  assign payload_length = {5'd0, pending_length} + 16'd8;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= move || (header_valid && !frame_start);
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      core_header <= {payload_length, hec(payload_length)} ^ CORE_MASK;
      header_id <= pending_id;
      extension_hec <= hec({pending_id, 8'h00});
      header_length <= pending_length;
      header_tail <= pending_tail;
      header_client <= pending_client;
    end
  end

  assign header_bytes = {core_header, TYPE_FIELD, hec(TYPE_FIELD), header_id, 8'h00, extension_hec};

endmodule
