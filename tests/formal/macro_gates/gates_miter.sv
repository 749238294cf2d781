// Miter of one collar with its macro clock gates against release 1.0's ungated collar, both with the
// macro's model. Every input is free, core_clk included, and both collars start from one state with the
// clock low. The assertions state that read data, the BIST fail flag, every register of the collar and
// every word of the macro stay equal. A read and a write of one word at one edge, which the macro leaves
// undefined, is left out.
module gates_miter #(
  parameter int WIDTH = 64,    // 64: gfpm_sram_128x64, 46: gfpm_sram_32x46
  parameter int WORDS = 128,
  parameter int ABITS = 7
) (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic             read,
  input  logic [ABITS-1:0] read_address,
  input  logic             write,
  input  logic [ABITS-1:0] write_address,
  input  logic             write_data_load,
  input  logic [WIDTH-1:0] write_data,
  input  logic             bist_select,
  input  logic             bist_read,
  input  logic             bist_write,
  input  logic [ABITS-1:0] bist_address,
  input  logic             bist_data,
  input  logic             bist_compare,
  input  logic             bist_expect,
  input  logic             bist_clear
);

  logic [WIDTH-1:0] read_data_ungated;
  logic [WIDTH-1:0] read_data_gated;
  logic             bist_fail_ungated;
  logic             bist_fail_gated;
  logic             first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  if (WIDTH == 64) begin : g_collars
    gfpm_sram_128x64_ungated u_ungated (
      .clk(clk), .core_reset(core_reset), .test_mode(test_mode), .scan_en(scan_en),
      .read(read), .read_address(read_address), .read_data(read_data_ungated),
      .write(write), .write_address(write_address), .write_data_load(write_data_load), .write_data(write_data),
      .bist_select(bist_select), .bist_read(bist_read), .bist_write(bist_write), .bist_address(bist_address),
      .bist_data(bist_data), .bist_compare(bist_compare), .bist_expect(bist_expect), .bist_clear(bist_clear),
      .bist_fail(bist_fail_ungated));
    gfpm_sram_128x64 u_gated (
      .clk(clk), .core_reset(core_reset), .test_mode(test_mode), .scan_en(scan_en),
      .read(read), .read_address(read_address), .read_data(read_data_gated),
      .write(write), .write_address(write_address), .write_data_load(write_data_load), .write_data(write_data),
      .bist_select(bist_select), .bist_read(bist_read), .bist_write(bist_write), .bist_address(bist_address),
      .bist_data(bist_data), .bist_compare(bist_compare), .bist_expect(bist_expect), .bist_clear(bist_clear),
      .bist_fail(bist_fail_gated));
  end else begin : g_collars
    gfpm_sram_32x46_ungated u_ungated (
      .clk(clk), .core_reset(core_reset), .test_mode(test_mode), .scan_en(scan_en),
      .read(read), .read_address(read_address), .read_data(read_data_ungated),
      .write(write), .write_address(write_address), .write_data_load(write_data_load), .write_data(write_data),
      .bist_select(bist_select), .bist_read(bist_read), .bist_write(bist_write), .bist_address(bist_address),
      .bist_data(bist_data), .bist_compare(bist_compare), .bist_expect(bist_expect), .bist_clear(bist_clear),
      .bist_fail(bist_fail_ungated));
    gfpm_sram_32x46 u_gated (
      .clk(clk), .core_reset(core_reset), .test_mode(test_mode), .scan_en(scan_en),
      .read(read), .read_address(read_address), .read_data(read_data_gated),
      .write(write), .write_address(write_address), .write_data_load(write_data_load), .write_data(write_data),
      .bist_select(bist_select), .bist_read(bist_read), .bist_write(bist_write), .bist_address(bist_address),
      .bist_data(bist_data), .bist_compare(bist_compare), .bist_expect(bist_expect), .bist_clear(bist_clear),
      .bist_fail(bist_fail_gated));
  end

  // COMMON START
  // One state in both collars and macros, any state, with the clock low, so that each gate's latch is
  // open and holds its enable.
  always_comb begin
    if (first) begin
      assume (!clk);
      assume (g_collars.u_gated.read_enable_q == g_collars.u_ungated.read_enable_q);
      assume (g_collars.u_gated.write_enable_q == g_collars.u_ungated.write_enable_q);
      assume (g_collars.u_gated.read_address_q == g_collars.u_ungated.read_address_q);
      assume (g_collars.u_gated.write_address_q == g_collars.u_ungated.write_address_q);
      assume (g_collars.u_gated.write_data_q == g_collars.u_ungated.write_data_q);
      assume (g_collars.u_gated.bist_fail == g_collars.u_ungated.bist_fail);
      assume (g_collars.u_gated.macro_data == g_collars.u_ungated.macro_data);
      for (int i = 0; i < WORDS; i++) begin
        assume (g_collars.u_gated.u_macro.memory[i] == g_collars.u_ungated.u_macro.memory[i]);
      end
    end
  end

  // NO READ AND WRITE OF ONE WORD AT ONE EDGE
  // The macro leaves such a read undefined and its model returns unknowns, which the prover would
  // take as two free values. The proof leaves that case out.
  always_comb begin
    assume (!(g_collars.u_ungated.read_enable_q && g_collars.u_ungated.write_enable_q
        && g_collars.u_ungated.read_address_q == g_collars.u_ungated.write_address_q));
  end

  // EQUAL BEHAVIOUR
  always_comb begin
    if (!first) begin
      assert (read_data_gated == read_data_ungated);
      assert (bist_fail_gated == bist_fail_ungated);
      assert (g_collars.u_gated.read_enable_q == g_collars.u_ungated.read_enable_q);
      assert (g_collars.u_gated.write_enable_q == g_collars.u_ungated.write_enable_q);
      assert (g_collars.u_gated.read_address_q == g_collars.u_ungated.read_address_q);
      assert (g_collars.u_gated.write_address_q == g_collars.u_ungated.write_address_q);
      assert (g_collars.u_gated.write_data_q == g_collars.u_ungated.write_data_q);
      assert (g_collars.u_gated.macro_data == g_collars.u_ungated.macro_data);
      for (int i = 0; i < WORDS; i++) begin
        assert (g_collars.u_gated.u_macro.memory[i] == g_collars.u_ungated.u_macro.memory[i]);
      end
    end
  end

endmodule
