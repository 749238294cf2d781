// Frame buffer of one client, 128 words of 128 bits on two macros.
module gfpm_buffer (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         test_mode,
  input  logic         scan_en,

  // INGRESS
  input  logic         load_high,        // first 8 bytes of a word
  input  logic         load_low,         // last 8 bytes of a word
  input  logic [63:0]  write_data,
  input  logic         write,
  input  logic [6:0]   write_address,
  output logic [6:0]   free_address,     // word after the last one read

  // READER
  input  logic         buf_read,
  input  logic [6:0]   buf_read_addr,
  output logic [127:0] buf_rdata,

  // BIST
  input  logic         bist_select,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [6:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_compare,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic         bist_fail_high,
  output logic         bist_fail_low
);

  // FREE POINTER
  // Frames are read in order, so the word after the last read is the oldest word still held. A read counts
  // here one edge before the macro samples it, and a freed word is written three edges after that sample
  // at the earliest.
  always_ff @(posedge clk) begin
    if (core_reset || bist_select) begin
      free_address <= '0;
    end else if (buf_read) begin
      free_address <= buf_read_addr + 7'd1;
    end
  end

  // MACROS
  gfpm_sram_128x64 u_sram_hi (
    .clk             (clk),
    .core_reset      (core_reset),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .read            (buf_read),
    .read_address    (buf_read_addr),
    .read_data       (buf_rdata[127:64]),
    .write           (write),
    .write_address   (write_address),
    .write_data_load (load_high),
    .write_data      (write_data),
    .bist_select     (bist_select),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_compare    (bist_compare),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail_high)
  );

  gfpm_sram_128x64 u_sram_lo (
    .clk             (clk),
    .core_reset      (core_reset),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .read            (buf_read),
    .read_address    (buf_read_addr),
    .read_data       (buf_rdata[63:0]),
    .write           (write),
    .write_address   (write_address),
    .write_data_load (load_low),
    .write_data      (write_data),
    .bist_select     (bist_select),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_compare    (bist_compare),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail_low)
  );

endmodule
