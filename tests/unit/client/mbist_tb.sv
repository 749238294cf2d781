// Unit testbench of one client's March C- controller on its three macros.
module mbist_tb;

  logic         clk = 1'b0;
  logic         core_reset = 1'b1;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic [2:0]   bist_fail;
  logic         bist_select;
  logic         bist_read;
  logic         bist_write;
  logic [6:0]   bist_address;
  logic         bist_data;
  logic         bist_desc_read;
  logic         bist_desc_write;
  logic         bist_compare;
  logic         bist_desc_compare;
  logic         bist_expect;
  logic         bist_clear;
  logic         fail_high;
  logic         fail_low;
  logic         fail_desc;
  logic         buf_read = 1'b0;
  logic [6:0]   buf_read_addr = '0;
  logic [127:0] buf_rdata;
  logic [6:0]   free_address;
  logic         desc_valid;
  logic [6:0]   desc_start;
  logic [10:0]  desc_length;
  logic [23:0]  desc_tail;
  logic         queue_empty;

  always #1 clk = !clk;

  // UNITS
  gfpm_mbist u_mbist (
    .clk               (clk),
    .core_reset        (core_reset),
    .bist_start        (bist_start),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_select       (bist_select),
    .bist_read         (bist_read),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_desc_read    (bist_desc_read),
    .bist_desc_write   (bist_desc_write),
    .bist_compare      (bist_compare),
    .bist_desc_compare (bist_desc_compare),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .fail_high         (fail_high),
    .fail_low          (fail_low),
    .fail_desc         (fail_desc)
  );

  gfpm_buffer u_buffer (
    .clk            (clk),
    .core_reset     (core_reset),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .load_high      (1'b0),
    .load_low       (1'b0),
    .write_data     (64'd0),
    .write          (1'b0),
    .write_address  (7'd0),
    .free_address   (free_address),
    .buf_read       (buf_read),
    .buf_read_addr  (buf_read_addr),
    .buf_rdata      (buf_rdata),
    .bist_select    (bist_select),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_compare   (bist_compare),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail_high (fail_high),
    .bist_fail_low  (fail_low)
  );

  gfpm_desc_queue u_desc_queue (
    .clk             (clk),
    .core_reset      (core_reset),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .push            (1'b0),
    .push_descriptor (42'd0),
    .queue_empty     (queue_empty),
    .desc_valid      (desc_valid),
    .desc_start      (desc_start),
    .desc_length     (desc_length),
    .desc_tail       (desc_tail),
    .desc_pop        (1'b0),
    .bist_select     (bist_select),
    .bist_read       (bist_desc_read),
    .bist_write      (bist_desc_write),
    .bist_address    (bist_address[4:0]),
    .bist_data       (bist_data),
    .bist_compare    (bist_desc_compare),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (fail_desc)
  );

  // MACRO OPERATIONS
  int errors = 0;
  int high_reads = 0;
  int high_writes = 0;
  int desc_reads = 0;
  int desc_writes = 0;

  always @(posedge clk) begin
    high_reads += int'(u_buffer.u_sram_hi.read_enable_q);
    high_writes += int'(u_buffer.u_sram_hi.write_enable_q);
    desc_reads += int'(u_desc_queue.u_sram.read_enable_q);
    desc_writes += int'(u_desc_queue.u_sram.write_enable_q);
    if (u_buffer.u_sram_lo.read_enable_q && u_buffer.u_sram_lo.write_enable_q) begin
      $display("ERROR: buffer macro read and written at one edge");
      errors++;
    end
    if (u_desc_queue.u_sram.read_enable_q && u_desc_queue.u_sram.write_enable_q) begin
      $display("ERROR: descriptor macro read and written at one edge");
      errors++;
    end
  end

  // ONE RUN
  task automatic run_bist(input logic [2:0] expected_fail);
    int cycles;
    high_reads = 0;
    high_writes = 0;
    desc_reads = 0;
    desc_writes = 0;
    @(posedge clk);
    bist_start <= 1'b1;
    @(posedge clk);
    bist_start <= 1'b0;
    cycles = 1;
    @(posedge clk);
    if (!bist_select || bist_done || bist_fail != 3'b000) begin
      $display("ERROR: start did not clear done and fail (select %0d done %0d fail %b)", bist_select, bist_done, bist_fail);
      errors++;
    end
    // sampled between edges, so the count does not depend on the order of processes at an edge
    @(negedge clk);
    while (!bist_done && cycles < 10000) begin
      @(negedge clk);
      cycles++;
    end
    $display("BIST done after %0d cycles, fail %b", cycles + 1, bist_fail);
    if (cycles >= 10000) begin
      $display("ERROR: BIST did not finish within 10,000 cycles");
      errors++;
    end
    if (bist_fail != expected_fail) begin
      $display("ERROR: fail flags %b, expected %b", bist_fail, expected_fail);
      errors++;
    end
    if (high_reads != 640 || high_writes != 640 || desc_reads != 160 || desc_writes != 160) begin
      $display("ERROR: operations %0d %0d on a buffer macro and %0d %0d on the descriptor macro, expected 640 and 160 each",
               high_reads, high_writes, desc_reads, desc_writes);
      errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    logic [2:0] expected_fail;
    if (!$value$plusargs("expect_fail=%d", expected_fail)) begin
      expected_fail = 3'b000;
    end
    repeat (5) @(posedge clk);
    core_reset <= 1'b0;
    repeat (5) @(posedge clk);
    if (bist_done || bist_fail != 3'b000 || bist_select) begin
      $display("ERROR: BIST state not clear after reset");
      errors++;
    end

    run_bist(expected_fail);

    // macros hold zeros and the pointers are clear
    if (free_address != 7'd0 || !queue_empty || desc_valid) begin
      $display("ERROR: pointers not clear after BIST");
      errors++;
    end
    for (int i = 0; i < 32; i++) begin
      if (u_desc_queue.u_sram.u_macro.memory[i] != 46'd0) begin
        $display("ERROR: descriptor word %0d holds %h after BIST", i, u_desc_queue.u_sram.u_macro.memory[i]);
        errors++;
      end
    end
    for (int i = 0; i < 128; i++) begin
      @(posedge clk);
      buf_read <= 1'b1;
      buf_read_addr <= 7'(i);
      @(posedge clk);
      buf_read <= 1'b0;
      @(posedge clk);
      @(posedge clk);
      if (buf_rdata != 128'd0 && !(expected_fail[1:0] != 2'b00 && i == 3)) begin
        $display("ERROR: buffer word %0d reads %h after BIST", i, buf_rdata);
        errors++;
      end
    end

    // a second run starts clean
    run_bist(expected_fail);

    // a core reset in mid-run ends it with clear flags
    @(posedge clk);
    bist_start <= 1'b1;
    @(posedge clk);
    bist_start <= 1'b0;
    repeat (700) @(posedge clk);
    core_reset <= 1'b1;
    repeat (3) @(posedge clk);
    core_reset <= 1'b0;
    @(posedge clk);
    if (bist_select || bist_done || bist_fail != 3'b000) begin
      $display("ERROR: core reset left BIST state (select %0d done %0d fail %b)", bist_select, bist_done, bist_fail);
      errors++;
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
