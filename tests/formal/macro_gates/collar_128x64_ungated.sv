// Release 1.0's collar (commit d5ee2a4), its module renamed: the reference of the macro gate proof.
// Buffer macro of 128 words by 64 bits behind its BIST collar.
module gfpm_sram_128x64_ungated (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        test_mode,
  input  logic        scan_en,

  // FUNCTIONAL PORTS
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic        write_data_load,
  input  logic [63:0] write_data,

  // BIST PORTS
  input  logic        bist_select,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [6:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        read_enable_q;
  logic [6:0]  read_address_q;
  logic        write_enable_q;
  logic [6:0]  write_address_q;
  logic [63:0] write_data_q;
  logic        data_clock;
  logic [63:0] macro_data;
  logic        mask_tie;     // one net for every mask pin

  // MACRO INPUT REGISTERS
  // Every macro pin is driven from a register of the collar, and the BIST select acts ahead of it.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      read_enable_q <= bist_select ? bist_read : read;
      write_enable_q <= bist_select ? bist_write : write;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= bist_select ? bist_address : read_address;
    write_address_q <= bist_select ? bist_address : write_address;
  end

  gfpm_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (bist_select | write_data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    write_data_q <= bist_select ? {64{bist_data}} : write_data;
  end

  // MACRO
  assign mask_tie = 1'b1;

  fakeregfile_128x64 u_macro (
    .rdata_out (macro_data),
    .raddr_in  (read_address_q),
    .ren_in    (read_enable_q),
    .rclk      (clk),
    .waddr_in  (write_address_q),
    .wen_in    (write_enable_q),
    .wclk      (clk),
    .wdata_in  (write_data_q),
    .wmask_in  ({64{mask_tie}})
  );

  // TEST-MODE READ BYPASS
  // In test_mode the write data register stands in for the macro, so that no flop captures an unknown.
  assign read_data = test_mode ? write_data_q : macro_data;

  // COMPARATOR
  always_ff @(posedge clk) begin
    if (core_reset || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_compare && read_data != {64{bist_expect}}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
