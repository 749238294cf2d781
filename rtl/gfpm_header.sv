// GFP-F headers of the frames that the reader has taken, held in order until the packer starts them.
module gfpm_header (
  input  logic            clk,
  input  logic            core_reset,

  // SCHEDULER AND READER
  input  logic [7:0][7:0] channel_id,
  input  logic [7:0]      desc_pop,
  input  logic            offer_bypass,
  input  logic [2:0]      offer_client,
  input  logic [10:0]     offer_length,
  input  logic [23:0]     offer_tail,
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
  logic [7:0]  picked_id;        // channel ID of the frame in the scheduler's pick register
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
  // The ID is sampled in the cycle that pops the descriptor, whether the frame then waits in the
  // scheduler's pick register or goes straight to the reader.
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

  // PENDING ENTRY
  assign header_space = !pending_valid;
  assign move = pending_valid && (!header_valid || frame_start);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= take || (pending_valid && !move);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pending_length <= offer_length;
      pending_tail <= offer_tail;
      pending_client <= offer_client;
      pending_id <= offer_bypass ? scheduled_id : picked_id;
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
