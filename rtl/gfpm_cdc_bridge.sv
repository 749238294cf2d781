// Four-phase request and acknowledge crossing between hclk and core_clk.
module gfpm_cdc_bridge (
  // FABRIC SIDE
  input  logic        hclk,
  input  logic        bridge_request,
  input  logic [9:0]  bridge_address,
  input  logic        bridge_write,
  input  logic [31:0] bridge_wdata,
  output logic        bridge_acknowledge,
  output logic [31:0] bridge_rdata,
  output logic        bridge_error,
  output logic        bridge_core_up,

  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_reset,
  output logic        reg_read,
  output logic        reg_write,
  output logic [9:0]  reg_address,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  localparam logic [3:0] REARM_CYCLES = 4'd4;
  localparam logic [3:0] TAKE_COUNT = 4'd15;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ANSWER
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        core_up;
  logic [3:0]  up_count;
  logic        take;
  logic        access_strobe;
  logic        write_held;
  logic        acknowledge;
  logic [31:0] answer_rdata;
  logic        answer_error;

  // REQUEST INTO THE CORE
  gfpm_sync u_request_sync (
    .clk (core_clk),
    .d   (bridge_request),
    .q   (request_seen)
  );

  // CORE UP
  // After a core reset, core up rises once the request has been seen low for REARM_CYCLES
  // cycles, so even a one-cycle reset gives a low pulse longer than two hclk periods and
  // the fabric side always sees it. A request is then taken only from TAKE_COUNT on, by
  // which time a request that the fabric side dropped on that pulse has been seen low.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_up <= 1'b0;
      up_count <= 4'd0;
    end else if (!core_up) begin
      if (request_seen) begin
        up_count <= 4'd0;
      end else begin
        up_count <= up_count + 4'd1;
        core_up <= up_count == (REARM_CYCLES - 4'd1);
      end
    end else if (up_count != TAKE_COUNT) begin
      up_count <= up_count + 4'd1;
    end
  end

  // CORE HANDSHAKE
  assign take = (state == IDLE) && core_up && (up_count == TAKE_COUNT) && request_seen;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      state <= IDLE;
      access_strobe <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_strobe <= take;
      case (state)
        IDLE: begin
          if (take) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          // A request withdrawn by a fabric reset still completes here, but is not answered.
          if (reg_done && request_seen) begin
            acknowledge <= 1'b1;
            state <= ANSWER;
          end else if (reg_done) begin
            state <= IDLE;
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // REQUEST CAPTURE
  // The fabric side holds address, write flag and data while its request is high.
  always_ff @(posedge core_clk) begin
    if (take) begin
      reg_address <= bridge_address;
      write_held <= bridge_write;
      reg_wdata <= bridge_wdata;
    end
  end

  assign reg_read = access_strobe && !write_held;
  assign reg_write = access_strobe && write_held;

  // ANSWER
  always_ff @(posedge core_clk) begin
    if ((state == ACCESS) && reg_done) begin
      answer_rdata <= reg_rdata;
      answer_error <= reg_error;
    end
  end

  assign bridge_rdata = answer_rdata;
  assign bridge_error = answer_error;

  // ANSWER INTO THE FABRIC
  gfpm_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (bridge_acknowledge)
  );

  gfpm_sync u_core_up_sync (
    .clk (hclk),
    .d   (core_up),
    .q   (bridge_core_up)
  );

endmodule
