// AHB-Lite slave for the register port.
module gfpm_ahb (
  input  logic        hclk,
  input  logic        fabric_reset,        // synchronized hresetn, active high

  // AHB-LITE PORT
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic        ahb_resp,

  // BRIDGE
  output logic        bridge_request,
  output logic [9:0]  bridge_address,      // word offset, byte address bits 11:2
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_acknowledge,  // synchronized into hclk
  input  logic [31:0] bridge_rdata,        // held while the acknowledge is high
  input  logic        bridge_error,        // held while the acknowledge is high
  input  logic        bridge_core_up       // synchronized into hclk
);

  // The request stays low for this many hclk edges before it may rise again, which covers
  // the core side's last reaction to a withdrawn request and the synchronizer back.
  localparam logic [2:0] HANDSHAKE_WAIT = 3'd5;

  logic        address_mapped;
  logic        phase_valid;
  logic        phase_error;
  logic        phase_write;
  logic [9:0]  phase_word;
  logic [1:0]  phase_age;
  logic        phase_pending;
  logic        request;
  logic [2:0]  handshake_age;
  logic        handshake_settled;
  logic        answer_valid;
  logic [31:0] answer_rdata;
  logic        answer_error;
  logic        error_response;
  logic        finish;

  // MAP DECODE
  // Registers sit at 0x000 to 0x018 and at 0x100 + 0x20c to 0x118 + 0x20c.
  always_comb begin
    address_mapped = (ahb_size == 3'd2) && (ahb_addr[1:0] == 2'b00) && (ahb_addr[4:2] != 3'd7);
    address_mapped = address_mapped && ((ahb_addr[11:5] == 7'd0) || (ahb_addr[11:8] == 4'h1));
  end

  // ADDRESS PHASE
  // Kept out of the fabric reset, so an address phase in the first cycles after hresetn
  // rises is held until the slave leaves reset. A capture that is still held on the third
  // edge of a reset is dropped, which clears a transfer cut by the reset and a power-up
  // value when the interconnect keeps ahb_ready low during reset.
  always_ff @(posedge hclk) begin
    if (ahb_ready) begin
      phase_valid <= ahb_sel && ahb_trans[1];
      phase_error <= !address_mapped;
      phase_write <= ahb_write;
      phase_word <= ahb_addr[11:2];
      phase_age <= 2'b00;
    end else begin
      phase_age <= {phase_age[0], 1'b1};
      if (fabric_reset && phase_age[1]) begin
        phase_valid <= 1'b0;
      end
    end
  end

  assign phase_pending = phase_valid && !finish;

  // HANDSHAKE AGE
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      handshake_age <= 3'd0;
    end else if (bridge_request != request) begin
      handshake_age <= 3'd0;
    end else if (handshake_age != 3'd7) begin
      handshake_age <= handshake_age + 3'd1;
    end
  end

  assign handshake_settled = handshake_age >= HANDSHAKE_WAIT;

  // DATA PHASE
  always_comb begin
    request = bridge_request;
    if (!bridge_request && !answer_valid && !error_response && phase_pending && !phase_error) begin
      if (bridge_core_up && handshake_settled && !bridge_acknowledge) begin
        request = 1'b1;
      end
    end else if (bridge_request) begin
      if (bridge_acknowledge || !bridge_core_up) begin
        request = 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      bridge_request <= 1'b0;
      answer_valid <= 1'b0;
      error_response <= 1'b0;
      finish <= 1'b0;
    end else begin
      bridge_request <= request;
      answer_valid <= bridge_request && bridge_acknowledge;
      if (finish) begin
        finish <= 1'b0;
        error_response <= 1'b0;
      end else if (error_response) begin
        finish <= 1'b1;
      end else if (answer_valid) begin
        // A core reset seen after the answer also ends the transfer with ERROR.
        finish <= !answer_error && bridge_core_up;
        error_response <= answer_error || !bridge_core_up;
      end else if (bridge_request) begin
        if (!bridge_acknowledge && !bridge_core_up) begin
          error_response <= 1'b1;
        end
      end else if (phase_pending) begin
        if (phase_error) begin
          finish <= 1'b1;
        end else if (!bridge_core_up) begin
          error_response <= 1'b1;
        end
      end
    end
  end

  // BRIDGE HOLD REGISTERS
  always_ff @(posedge hclk) begin
    if (request && !bridge_request) begin
      bridge_address <= phase_word;
      bridge_write <= phase_write;
      bridge_wdata <= ahb_wdata;
    end
  end

  // ANSWER CAPTURE
  // The core holds its answer while the acknowledge is high.
  always_ff @(posedge hclk) begin
    if (bridge_request && bridge_acknowledge) begin
      answer_rdata <= bridge_rdata;
      answer_error <= bridge_error;
    end else if (fabric_reset || finish) begin
      answer_rdata <= '0;
    end
  end

  // RESPONSE
  assign ahb_readyout = !phase_valid || finish;
  assign ahb_resp = error_response || (phase_valid && phase_error && !fabric_reset);
  assign ahb_rdata = answer_rdata;

endmodule
