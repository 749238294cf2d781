// Unit testbench of the fault plusarg of the macro models, with hierarchical and escaped instance names.
module model_path_tb;

  logic [63:0] data_flat;
  logic [63:0] data_other;
  logic [45:0] data_desc;
  logic [63:0] data_prefixed;

  // The first instance is named as a flat netlist names it.
  fakeregfile_128x64 \g_client[5].u_buffer.u_sram_lo.u_macro  (
    .rdata_out (data_flat),
    .raddr_in  (7'd0),
    .ren_in    (1'b0),
    .rclk      (1'b0),
    .waddr_in  (7'd0),
    .wen_in    (1'b0),
    .wclk      (1'b0),
    .wdata_in  (64'd0),
    .wmask_in  (64'd0)
  );

  fakeregfile_128x64 \g_client[5].u_buffer.u_sram_hi.u_macro  (
    .rdata_out (data_other),
    .raddr_in  (7'd0),
    .ren_in    (1'b0),
    .rclk      (1'b0),
    .waddr_in  (7'd0),
    .wen_in    (1'b0),
    .wclk      (1'b0),
    .wdata_in  (64'd0),
    .wmask_in  (64'd0)
  );

  // As the sign-off gate simulation renames it after flattening
  fakeregfile_128x64 \u_g_client[6].u_buffer.u_sram_lo.u_macro  (
    .rdata_out (data_prefixed),
    .raddr_in  (7'd0),
    .ren_in    (1'b0),
    .rclk      (1'b0),
    .waddr_in  (7'd0),
    .wen_in    (1'b0),
    .wclk      (1'b0),
    .wdata_in  (64'd0),
    .wmask_in  (64'd0)
  );

  fakeregfile_32x46 u_macro (
    .rdata_out (data_desc),
    .raddr_in  (5'd0),
    .ren_in    (1'b0),
    .rclk      (1'b0),
    .waddr_in  (5'd0),
    .wen_in    (1'b0),
    .wclk      (1'b0),
    .wdata_in  (46'd0),
    .wmask_in  (46'd0)
  );

  initial begin
    logic [3:0] expected;
    logic [3:0] seen;
    if (!$value$plusargs("expect=%d", expected)) begin
      expected = 4'b0000;
    end
    #1;
    seen = {\u_g_client[6].u_buffer.u_sram_lo.u_macro .stuck_fault, u_macro.stuck_fault, \g_client[5].u_buffer.u_sram_hi.u_macro .stuck_fault,
            \g_client[5].u_buffer.u_sram_lo.u_macro .stuck_fault};
    if (seen == expected) begin
      $display("UNIT PASS: faults %b", seen);
    end else begin
      $display("UNIT FAIL: faults %b, expected %b", seen, expected);
    end
    $finish;
  end

endmodule
