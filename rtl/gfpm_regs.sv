// Control and status registers in the core domain.
module gfpm_regs (
  input  logic                 core_clk,
  input  logic                 core_reset,

  // BRIDGE
  input  logic                 reg_read,
  input  logic                 reg_write,
  input  logic [9:0]           reg_address,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_done,
  output logic [31:0]          reg_rdata,
  output logic                 reg_error,

  // CONFIGURATION
  output logic [7:0]           client_enable,
  output logic [7:0][15:0]     quantum,
  output logic [7:0][7:0]      channel_id,

  // COUNTER STROBES
  input  logic [7:0]           count_accepted,
  input  logic [7:0]           count_dropped_bad,
  input  logic [7:0]           count_dropped_length,
  input  logic [7:0]           frame_started,
  input  logic [10:0]          frame_started_length,
  input  logic [2:0]           idle_started,

  // BIST
  input  logic [7:0]           client_idle,
  input  logic                 egress_idle,
  output logic                 bist_start,
  output logic                 bist_busy,
  input  logic [7:0]           bist_done,
  input  logic [7:0][2:0]      bist_fail
);

  localparam logic [31:0] BLOCK_ID = 32'h4746504D;
  localparam logic [15:0] QUANTUM_FLOOR = 16'd1600;

  // Word offsets within the global block and within a client's block
  localparam logic [2:0] GLOBAL_ID = 3'd0;
  localparam logic [2:0] GLOBAL_CLIENT_ENABLE = 3'd1;
  localparam logic [2:0] GLOBAL_BIST_CONTROL = 3'd2;
  localparam logic [2:0] GLOBAL_BIST_STATUS = 3'd3;
  localparam logic [2:0] GLOBAL_BIST_FAIL = 3'd4;
  localparam logic [2:0] GLOBAL_BIST_CYCLES = 3'd5;
  localparam logic [2:0] GLOBAL_IDLE_FRAMES = 3'd6;
  localparam logic [2:0] CLIENT_QUANTUM = 3'd0;
  localparam logic [2:0] CLIENT_CHANNEL_ID = 3'd1;
  localparam logic [2:0] CLIENT_FRAMES_ACCEPTED = 3'd2;
  localparam logic [2:0] CLIENT_FRAMES_DROPPED_BAD = 3'd3;
  localparam logic [2:0] CLIENT_FRAMES_DROPPED_LENGTH = 3'd4;
  localparam logic [2:0] CLIENT_FRAMES_SENT = 3'd5;
  localparam logic [2:0] CLIENT_BYTES_SENT = 3'd6;

  // Counter numbers, five a client and the idle frame counter last
  localparam int ACCEPTED = 0;
  localparam int DROPPED_BAD = 1;
  localparam int DROPPED_LENGTH = 2;
  localparam int SENT = 3;
  localparam int BYTES = 4;
  localparam int COUNTERS = 41;
  localparam int IDLE_COUNTER = 40;

  logic                      global_select;
  logic                      client_select;
  logic [2:0]                client_number;
  logic [2:0]                register_number;
  logic                      start_written;
  logic                      start_allowed;
  logic                      bist_done_cleared;
  logic                      bist_finished;
  logic                      bist_status_done;
  logic [15:0]               bist_cycles;
  logic [7:0]                accepted_strobe;
  logic [7:0]                dropped_bad_strobe;
  logic [7:0]                dropped_length_strobe;
  logic [7:0]                started_strobe;
  logic [7:0][10:0]          started_bytes;   // length of a started frame, at its client
  logic [2:0]                idle_count;
  logic [COUNTERS-1:0][10:0] increment;
  logic [COUNTERS-1:0][15:0] count_low;
  logic [COUNTERS-1:0][15:0] count_high;
  logic [COUNTERS-1:0]       count_carry;
  logic [COUNTERS-1:0][32:0] count_value;
  logic                      read_step;       // second cycle of a read
  logic [COUNTERS-1:0]       read_count;      // one-hot selects of the read
  logic [7:0]                read_quantum;
  logic [7:0]                read_channel;
  logic [7:0]                read_global;     // by register number
  logic [32:0]               read_value;
  logic [32:0]               read_hold;
  logic                      done_pending;
  logic                      error_pending;

  // Read values are 33 bits: high half, pending carry, low half
  function automatic logic [32:0] plain(input logic [31:0] value);
    return {value[31:16], 1'b0, value[15:0]};
  endfunction

  // ADDRESS DECODE
  assign global_select = reg_address[9:3] == 7'd0;
  assign client_select = reg_address[9:6] == 4'h1;
  assign client_number = reg_address[5:3];
  assign register_number = reg_address[2:0];

  // CONFIGURATION REGISTERS
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      client_enable <= 8'd0;
      for (int c = 0; c < 8; c++) begin
        quantum[c] <= QUANTUM_FLOOR;
        channel_id[c] <= 8'(c);
      end
    end else if (reg_write) begin
      if (global_select && (register_number == GLOBAL_CLIENT_ENABLE)) begin
        client_enable <= reg_wdata[7:0];
      end
      if (client_select && (register_number == CLIENT_QUANTUM)) begin
        quantum[client_number] <= (reg_wdata[15:0] < QUANTUM_FLOOR) ? QUANTUM_FLOOR : reg_wdata[15:0];
      end
      if (client_select && (register_number == CLIENT_CHANNEL_ID)) begin
        channel_id[client_number] <= reg_wdata[7:0];
      end
    end
  end

  // BIST CONTROL
  // The start is refused while any client is enabled, the slice holds traffic, or a run
  // is under way or was just started.
  assign start_written = reg_write && global_select && (register_number == GLOBAL_BIST_CONTROL) && reg_wdata[0];
  assign start_allowed = (client_enable == 8'd0) && (&client_idle) && egress_idle && !bist_busy && !bist_start;

  // A controller may still show done from the last run in the first cycles of a new one,
  // so the run ends only after done has been seen low.
  assign bist_finished = bist_busy && bist_done_cleared && (&bist_done);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      bist_start <= 1'b0;
      bist_busy <= 1'b0;
      bist_done_cleared <= 1'b0;
      bist_status_done <= 1'b0;
      bist_cycles <= 16'd0;
    end else begin
      bist_start <= start_written && start_allowed;
      if (bist_start) begin
        bist_busy <= 1'b1;
        bist_done_cleared <= 1'b0;
        bist_status_done <= 1'b0;
      end else if (bist_finished) begin
        bist_busy <= 1'b0;
        bist_status_done <= 1'b1;
      end else if (bist_busy && !(&bist_done)) begin
        bist_done_cleared <= 1'b1;
      end

      if (bist_start) begin
        bist_cycles <= 16'd0;
      end else if (bist_busy) begin
        bist_cycles <= bist_cycles + 16'd1;
      end
    end
  end

  // COUNTER STROBES
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      accepted_strobe <= 8'd0;
      dropped_bad_strobe <= 8'd0;
      dropped_length_strobe <= 8'd0;
      started_strobe <= 8'd0;
      idle_count <= 3'd0;
    end else begin
      accepted_strobe <= count_accepted;
      dropped_bad_strobe <= count_dropped_bad;
      dropped_length_strobe <= count_dropped_length;
      started_strobe <= frame_started;
      idle_count <= idle_started;
    end
  end

  // The length goes to its client's counter as it is registered, so that the adder starts from a flop.
  always_ff @(posedge core_clk) begin
    for (int c = 0; c < 8; c++) begin
      started_bytes[c] <= (frame_started[c] && !core_reset) ? frame_started_length : 11'd0;
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      increment[5*c+ACCEPTED] = {10'd0, accepted_strobe[c]};
      increment[5*c+DROPPED_BAD] = {10'd0, dropped_bad_strobe[c]};
      increment[5*c+DROPPED_LENGTH] = {10'd0, dropped_length_strobe[c]};
      increment[5*c+SENT] = {10'd0, started_strobe[c]};
      increment[5*c+BYTES] = started_bytes[c];
    end
    increment[IDLE_COUNTER] = {8'd0, idle_count};
  end

  // COUNTERS
  // Each counter adds into its low half and passes the carry to the high half one cycle
  // later, to keep the adder short at the core clock. Its value is the two halves plus
  // the pending carry, which a read takes from one snapshot.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      count_low <= '0;
      count_high <= '0;
      count_carry <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        {count_carry[i], count_low[i]} <= {1'b0, count_low[i]} + {6'd0, increment[i]};
        count_high[i] <= count_high[i] + {15'd0, count_carry[i]};
      end
    end
  end

  // READ SELECT
  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      count_value[i] = {count_high[i], count_carry[i], count_low[i]};
    end
  end

  // The address is decoded into one-hot selects in the first cycle of a read, and the selected value is
  // taken in the second. That keeps the fanout of the address bits apart from the 57-way select. The
  // pending carry is added on the way out in the third cycle, which the bridge samples with reg_done.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_step <= 1'b0;
    end else begin
      read_step <= reg_read;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int r = 0; r < 8; r++) begin
      read_global[r] <= global_select && register_number == 3'(r);
    end
    for (int c = 0; c < 8; c++) begin
      read_quantum[c] <= client_select && client_number == 3'(c) && register_number == CLIENT_QUANTUM;
      read_channel[c] <= client_select && client_number == 3'(c) && register_number == CLIENT_CHANNEL_ID;
      read_count[5*c+ACCEPTED] <= client_select && client_number == 3'(c)
                                  && register_number == CLIENT_FRAMES_ACCEPTED;
      read_count[5*c+DROPPED_BAD] <= client_select && client_number == 3'(c)
                                     && register_number == CLIENT_FRAMES_DROPPED_BAD;
      read_count[5*c+DROPPED_LENGTH] <= client_select && client_number == 3'(c)
                                        && register_number == CLIENT_FRAMES_DROPPED_LENGTH;
      read_count[5*c+SENT] <= client_select && client_number == 3'(c) && register_number == CLIENT_FRAMES_SENT;
      read_count[5*c+BYTES] <= client_select && client_number == 3'(c) && register_number == CLIENT_BYTES_SENT;
    end
    read_count[IDLE_COUNTER] <= global_select && register_number == GLOBAL_IDLE_FRAMES;
  end

  always_comb begin
    read_value = ({33{read_global[GLOBAL_ID]}} & plain(BLOCK_ID))
               | ({33{read_global[GLOBAL_CLIENT_ENABLE]}} & plain({24'd0, client_enable}))
               | ({33{read_global[GLOBAL_BIST_STATUS]}} & plain({29'd0, |bist_fail, bist_busy, bist_status_done}))
               | ({33{read_global[GLOBAL_BIST_FAIL]}} & plain({8'd0, bist_fail}))
               | ({33{read_global[GLOBAL_BIST_CYCLES]}} & plain({16'd0, bist_cycles}));
    for (int c = 0; c < 8; c++) begin
      read_value = read_value | ({33{read_quantum[c]}} & plain({16'd0, quantum[c]}))
                              | ({33{read_channel[c]}} & plain({24'd0, channel_id[c]}));
    end
    for (int i = 0; i < COUNTERS; i++) begin
      read_value = read_value | ({33{read_count[i]}} & count_value[i]);
    end
  end

  // ANSWER
  always_ff @(posedge core_clk) begin
    if (read_step) begin
      read_hold <= read_value;
    end else begin
      read_hold <= 33'd0;
    end
  end

  assign reg_rdata = {read_hold[32:17] + {15'd0, read_hold[16]}, read_hold[15:0]};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      done_pending <= 1'b0;
      error_pending <= 1'b0;
      reg_done <= 1'b0;
      reg_error <= 1'b0;
    end else begin
      done_pending <= reg_read || reg_write;
      error_pending <= start_written && !start_allowed;
      reg_done <= done_pending;
      reg_error <= error_pending;
    end
  end

endmodule
