// Register-side BIST control of gfpm_regs, with the other start conditions as one input.
module bist_control (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        start_written,
  input  logic        others_allowed,
  input  logic [7:0]  bist_done,
  output logic        bist_start,
  output logic        bist_busy,
  output logic        bist_status_done,
  output logic [15:0] bist_cycles
);
  logic start_allowed;
  logic bist_finished;
  logic bist_done_cleared;
  logic [7:0] client_enable;
  logic [7:0] client_idle;
  logic egress_idle;
  assign client_enable = others_allowed ? 8'd0 : 8'd1;
  assign client_idle = 8'hFF;
  assign egress_idle = 1'b1;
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

endmodule
