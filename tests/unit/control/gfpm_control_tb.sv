`timescale 1ns/1ps

module gfpm_control_tb;

  localparam real HCLK_PERIOD = 2.0;
  localparam real CORE_PERIOD = 0.889;
  localparam logic [31:0] BLOCK_ID = 32'h4746504D;

  // Register offsets
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CLIENT_ENABLE = 12'h004;
  localparam logic [11:0] BIST_CONTROL = 12'h008;
  localparam logic [11:0] BIST_STATUS = 12'h00C;
  localparam logic [11:0] BIST_FAIL = 12'h010;
  localparam logic [11:0] BIST_CYCLES = 12'h014;
  localparam logic [11:0] IDLE_FRAMES = 12'h018;

  function automatic logic [11:0] client_register(input int c, input int offset);
    return 12'h100 + 12'(32 * c) + 12'(offset);
  endfunction

  localparam int QUANTUM = 'h0;
  localparam int CHANNEL_ID = 'h4;
  localparam int FRAMES_ACCEPTED = 'h8;
  localparam int FRAMES_DROPPED_BAD = 'hC;
  localparam int FRAMES_DROPPED_LENGTH = 'h10;
  localparam int FRAMES_SENT = 'h14;
  localparam int BYTES_SENT = 'h18;

  // CLOCKS AND RESETS
  logic hclk = 1'b0;
  logic core_clk = 1'b0;
  logic hresetn = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_reset_n;
  logic core_reset_n;
  logic fabric_reset;
  logic core_reset;

  always #(HCLK_PERIOD / 2.0) hclk = !hclk;
  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  gfpm_sync u_fabric_reset_sync (.clk(hclk), .d(hresetn), .q(fabric_reset_n));
  gfpm_sync u_core_reset_sync (.clk(core_clk), .d(core_rst_n), .q(core_reset_n));
  assign fabric_reset = !fabric_reset_n;
  assign core_reset = !core_reset_n;

  // DEVICE
  logic        ahb_sel;
  logic [11:0] ahb_addr;
  logic [1:0]  ahb_trans;
  logic        ahb_write;
  logic [2:0]  ahb_size;
  logic [31:0] ahb_wdata;
  logic        ahb_ready;
  logic        ahb_readyout;
  logic [31:0] ahb_rdata;
  logic        ahb_resp;

  logic        bridge_request;
  logic [9:0]  bridge_address;
  logic        bridge_write;
  logic [31:0] bridge_wdata;
  logic        bridge_acknowledge;
  logic [31:0] bridge_rdata;
  logic        bridge_error;
  logic        bridge_core_up;

  logic        reg_read;
  logic        reg_write;
  logic [9:0]  reg_address;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        reg_error;

  logic [7:0]       client_enable;
  logic [7:0][15:0] quantum;
  logic [7:0][7:0]  channel_id;
  logic [7:0]       count_accepted = '0;
  logic [7:0]       count_dropped_bad = '0;
  logic [7:0]       count_dropped_length = '0;
  logic [7:0]       frame_started = '0;
  logic [10:0]      frame_started_length = '0;
  logic [2:0]       idle_started = '0;
  logic [7:0]       client_idle = 8'hFF;
  logic             egress_idle = 1'b1;
  logic             bist_start;
  logic             bist_busy;
  logic [7:0]       bist_done = '0;
  logic [7:0][2:0]  bist_fail = '0;

  gfpm_ahb u_ahb (.*);
  gfpm_cdc_bridge u_cdc_bridge (.*);
  gfpm_regs u_regs (.*);

  // INTERCONNECT
  // Loopback by default. The other mode holds ready high while the bus is in reset.
  logic ready_high_in_reset = 1'b0;
  assign ahb_ready = (ready_high_in_reset && !hresetn) ? 1'b1 : ahb_readyout;

  // MASTER
  typedef struct {
    logic [11:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] wdata;
    int          id;
  } transfer_t;

  typedef struct {
    int          id;
    logic        aborted;
    logic        resp;
    logic [31:0] rdata;
    int          cycles;
    realtime     address_time;
  } result_t;

  transfer_t pending[$];
  result_t   results[$];
  transfer_t address_phase;
  transfer_t data_phase;
  logic      address_active = 1'b0;
  logic      data_active = 1'b0;
  int        data_cycles = 0;
  realtime   data_address_time = 0;
  logic      master_release = 1'b0;
  int        next_id = 0;
  int        errors = 0;

  initial begin
    ahb_sel = 1'b0;
    ahb_addr = '0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_size = 3'd2;
    ahb_wdata = '0;
  end

  always @(posedge hclk) begin
    if (!hresetn && !master_release) begin
      if (data_active) begin
        results.push_back('{id: data_phase.id, aborted: 1'b1, resp: 1'b0, rdata: '0, cycles: data_cycles,
                            address_time: data_address_time});
      end
      if (address_active) begin
        results.push_back('{id: address_phase.id, aborted: 1'b1, resp: 1'b0, rdata: '0, cycles: 0,
                            address_time: 0});
      end
      data_active = 1'b0;
      address_active = 1'b0;
      ahb_sel <= 1'b0;
      ahb_trans <= 2'b00;
    end else if (ahb_ready) begin
      if (data_active) begin
        results.push_back('{id: data_phase.id, aborted: 1'b0, resp: ahb_resp, rdata: ahb_rdata, cycles: data_cycles,
                            address_time: data_address_time});
      end
      data_phase = address_phase;
      data_active = address_active;
      data_cycles = 1;
      data_address_time = $realtime;
      if (pending.size() > 0) begin
        address_phase = pending.pop_front();
        address_active = 1'b1;
      end else begin
        address_active = 1'b0;
      end
      ahb_sel <= address_active;
      ahb_trans <= address_active ? address_phase.trans : 2'b00;
      ahb_addr <= address_phase.addr;
      ahb_write <= address_phase.write;
      ahb_size <= address_phase.size;
      ahb_wdata <= data_active ? data_phase.wdata : 32'hDEADBEEF;
    end else begin
      data_cycles = data_cycles + 1;
    end
  end

  // RESPONSE MONITOR
  logic previous_first_error = 1'b0;

  always @(posedge hclk) begin
    if (hresetn && data_active) begin
      if (ahb_resp && ahb_readyout && !previous_first_error) begin
        $display("ERROR %0t: ERROR response without its first cycle", $time);
        errors++;
      end
      if (previous_first_error && !ahb_resp) begin
        $display("ERROR %0t: ERROR response cut after its first cycle", $time);
        errors++;
      end
    end
    previous_first_error = hresetn && data_active && ahb_resp && !ahb_readyout;
  end

  // Register accesses seen by the core after its reset, to catch a phantom transfer at start-up
  int register_accesses = 0;

  always @(posedge core_clk) begin
    if (core_reset) begin
      register_accesses = 0;
    end else if (reg_read || reg_write) begin
      register_accesses++;
    end
  end

  // ACCESS TASKS
  task automatic queue_transfer(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                                input logic [2:0] size, input logic [1:0] trans, output int id);
    id = next_id;
    next_id++;
    pending.push_back('{addr: addr, write: write, size: size, trans: trans, wdata: wdata, id: id});
  endtask

  task automatic wait_result(input int id, output result_t result, input int limit = 400);
    int waited = 0;
    forever begin
      foreach (results[i]) begin
        if (results[i].id == id) begin
          result = results[i];
          results.delete(i);
          return;
        end
      end
      @(posedge hclk);
      waited++;
      if (waited > limit) begin
        $display("ERROR %0t: no response to transfer %0d", $time, id);
        errors++;
        result = '{id: id, aborted: 1'b1, resp: 1'b1, rdata: 'x, cycles: waited, address_time: 0};
        return;
      end
    end
  endtask

  task automatic access(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                        input logic [2:0] size, output result_t result);
    int id;
    queue_transfer(addr, write, wdata, size, 2'b10, id);
    wait_result(id, result);
  endtask

  task automatic check(input string what, input logic condition);
    if (!condition) begin
      $display("ERROR %0t: %s", $time, what);
      errors++;
    end
  endtask

  task automatic write_okay(input logic [11:0] addr, input logic [31:0] wdata);
    result_t result;
    access(addr, 1'b1, wdata, 3'd2, result);
    check($sformatf("write 0x%03h answered OKAY", addr), !result.aborted && !result.resp);
  endtask

  task automatic write_error(input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size = 3'd2);
    result_t result;
    access(addr, 1'b1, wdata, size, result);
    check($sformatf("write 0x%03h size %0d answered ERROR", addr, size), !result.aborted && result.resp);
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected);
    result_t result;
    access(addr, 1'b0, 32'h0, 3'd2, result);
    check($sformatf("read 0x%03h gave %08h OKAY=%0d, expected %08h", addr, result.rdata, !result.resp, expected),
          !result.aborted && !result.resp && (result.rdata == expected));
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] value);
    result_t result;
    access(addr, 1'b0, 32'h0, 3'd2, result);
    check($sformatf("read 0x%03h answered OKAY", addr), !result.aborted && !result.resp);
    value = result.rdata;
  endtask

  // Reads until the bridge has seen the core come up after a core reset
  task automatic read_after_core_reset(input logic [11:0] addr, output logic [31:0] value);
    result_t result;
    for (int attempt = 0; attempt < 20; attempt++) begin
      access(addr, 1'b0, 32'h0, 3'd2, result);
      if (!result.resp) begin
        value = result.rdata;
        return;
      end
    end
    check("core came up after its reset", 1'b0);
    value = 'x;
  endtask

  // CORE STROBES
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic pulse_strobes(input logic [7:0] accepted, input logic [7:0] bad, input logic [7:0] length,
                               input logic [7:0] started, input logic [10:0] started_length,
                               input logic [2:0] idle, input int count);
    repeat (count) begin
      @(posedge core_clk);
      count_accepted <= accepted;
      count_dropped_bad <= bad;
      count_dropped_length <= length;
      frame_started <= started;
      frame_started_length <= started_length;
      idle_started <= idle;
    end
    @(posedge core_clk);
    count_accepted <= '0;
    count_dropped_bad <= '0;
    count_dropped_length <= '0;
    frame_started <= '0;
    frame_started_length <= '0;
    idle_started <= '0;
    core_cycles(4);
  endtask

  // BIST CONTROLLERS
  // Done falls in the cycle after the start and rises after a fixed run.
  localparam int BIST_RUN = 200;
  logic [7:0][2:0] bist_fail_next = '0;
  int bist_timer = 0;
  int bist_starts = 0;

  always @(posedge core_clk) begin
    if (core_reset) begin
      bist_done <= '0;
      bist_fail <= '0;
      bist_timer = 0;
      bist_starts = 0;
    end else if (bist_start) begin
      bist_done <= '0;
      bist_fail <= '0;
      bist_timer = BIST_RUN;
      bist_starts++;
    end else if (bist_timer > 0) begin
      bist_timer--;
      if (bist_timer == 0) begin
        bist_done <= 8'hFF;
        bist_fail <= bist_fail_next;
      end
    end
  end

  // RESET HELPERS
  task automatic core_reset_pulse(input real width);
    core_rst_n = 1'b0;
    #(width);
    core_rst_n = 1'b1;
  endtask

  // TESTS
  logic [31:0] value;
  logic [31:0] previous;
  result_t     result;
  int          id;
  int          id_second;
  int          outcome_okay;
  int          outcome_error;
  int          first_okay_edge;
  int          last_error_edge;
  int          address_edge;
  realtime     release_time;
  realtime     reset_fall_time;
  realtime     response_time;
  real         latest_okay_reset;

  initial begin
    #(20 * HCLK_PERIOD);
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    #(20 * HCLK_PERIOD);
    @(posedge hclk);
    check("no register access before the first transfer", register_accesses == 0);

    // Identity and reset values
    read_expect(ID, BLOCK_ID);
    read_expect(CLIENT_ENABLE, 32'h0);
    read_expect(BIST_CONTROL, 32'h0);
    read_expect(BIST_STATUS, 32'h0);
    read_expect(BIST_FAIL, 32'h0);
    read_expect(BIST_CYCLES, 32'h0);
    read_expect(IDLE_FRAMES, 32'h0);
    for (int c = 0; c < 8; c++) begin
      read_expect(client_register(c, QUANTUM), 32'd1600);
      read_expect(client_register(c, CHANNEL_ID), 32'(c));
      read_expect(client_register(c, FRAMES_ACCEPTED), 32'h0);
      read_expect(client_register(c, FRAMES_DROPPED_BAD), 32'h0);
      read_expect(client_register(c, FRAMES_DROPPED_LENGTH), 32'h0);
      read_expect(client_register(c, FRAMES_SENT), 32'h0);
      read_expect(client_register(c, BYTES_SENT), 32'h0);
      check("quantum output at reset", quantum[c] == 16'd1600);
      check("channel ID output at reset", channel_id[c] == 8'(c));
    end
    check("client enable output at reset", client_enable == 8'h00);
    $display("TEST reset values done");

    // Read and write
    write_okay(CLIENT_ENABLE, 32'hFFFF_FFA5);
    read_expect(CLIENT_ENABLE, 32'h0000_00A5);
    check("client enable output", client_enable == 8'hA5);
    write_okay(CLIENT_ENABLE, 32'h0000_0000);
    for (int c = 0; c < 8; c++) begin
      write_okay(client_register(c, CHANNEL_ID), 32'hFFFF_FF00 | 32'(8'h30 + c));
      write_okay(client_register(c, QUANTUM), 32'(2000 + 100 * c));
    end
    for (int c = 0; c < 8; c++) begin
      read_expect(client_register(c, CHANNEL_ID), 32'(8'h30 + c));
      read_expect(client_register(c, QUANTUM), 32'(2000 + 100 * c));
      check("channel ID output", channel_id[c] == 8'(8'h30 + c));
      check("quantum output", quantum[c] == 16'(2000 + 100 * c));
    end
    write_okay(ID, 32'h1234_5678);
    access(ID, 1'b0, 32'h0, 3'd2, result);
    $display("TEST a register read takes %0d hclk cycles of data phase", result.cycles);
    write_okay(client_register(2, FRAMES_SENT), 32'h1234_5678);
    read_expect(client_register(2, FRAMES_SENT), 32'h0);
    $display("TEST read and write done");

    // Quantum floor
    write_okay(client_register(1, QUANTUM), 32'd0);
    read_expect(client_register(1, QUANTUM), 32'd1600);
    check("quantum output held at the floor", quantum[1] == 16'd1600);
    write_okay(client_register(1, QUANTUM), 32'd64);
    read_expect(client_register(1, QUANTUM), 32'd1600);
    write_okay(client_register(1, QUANTUM), 32'd1599);
    read_expect(client_register(1, QUANTUM), 32'd1600);
    write_okay(client_register(1, QUANTUM), 32'd1601);
    read_expect(client_register(1, QUANTUM), 32'd1601);
    write_okay(client_register(1, QUANTUM), 32'h0001_0000);
    read_expect(client_register(1, QUANTUM), 32'd1600);
    write_okay(client_register(1, QUANTUM), 32'hFFFF_FFFF);
    read_expect(client_register(1, QUANTUM), 32'h0000_FFFF);
    $display("TEST quantum floor done");

    // Bad size, unaligned and unmapped transfers
    write_error(client_register(3, QUANTUM), 32'd5000, 3'd0);
    write_error(client_register(3, QUANTUM), 32'd5000, 3'd1);
    write_error(client_register(3, QUANTUM), 32'd5000, 3'd3);
    write_error(client_register(3, QUANTUM) + 12'd2, 32'd5000);
    write_error(client_register(3, QUANTUM) + 12'd1, 32'd5000);
    write_error(12'h01C, 32'd5000);
    write_error(12'h020, 32'd5000);
    write_error(12'h0FC, 32'd5000);
    write_error(client_register(3, 'h1C), 32'd5000);
    write_error(12'h200, 32'd5000);
    write_error(12'h300, 32'd5000);
    write_error(12'hFFC, 32'd5000);
    access(12'h11C, 1'b0, 32'h0, 3'd2, result);
    check("read of an unmapped offset answered ERROR", result.resp);
    access(ID, 1'b0, 32'h0, 3'd0, result);
    check("byte read answered ERROR", result.resp);
    read_expect(client_register(3, QUANTUM), 32'd2300);
    check("quantum output unchanged by ERROR transfers", quantum[3] == 16'd2300);
    $display("TEST ERROR responses done");

    // IDLE and BUSY transfers and back-to-back transfers
    queue_transfer(client_register(4, QUANTUM), 1'b1, 32'd7000, 3'd2, 2'b00, id);
    wait_result(id, result);
    check("IDLE answered with zero wait OKAY", !result.resp && (result.cycles == 1));
    queue_transfer(client_register(4, QUANTUM), 1'b1, 32'd7000, 3'd2, 2'b01, id);
    wait_result(id, result);
    check("BUSY answered with zero wait OKAY", !result.resp && (result.cycles == 1));
    queue_transfer(12'hFFF, 1'b1, 32'd7000, 3'd5, 2'b00, id);
    wait_result(id, result);
    check("IDLE to a bad address answered OKAY", !result.resp && (result.cycles == 1));
    read_expect(client_register(4, QUANTUM), 32'd2400);
    queue_transfer(client_register(5, QUANTUM), 1'b1, 32'd9000, 3'd2, 2'b10, id);
    queue_transfer(client_register(5, QUANTUM), 1'b0, 32'd0, 3'd2, 2'b10, id_second);
    wait_result(id, result);
    check("first of two back-to-back transfers", !result.resp);
    wait_result(id_second, result);
    check("second of two back-to-back transfers", !result.resp && (result.rdata == 32'd9000));
    queue_transfer(12'h200, 1'b0, 32'd0, 3'd2, 2'b10, id);
    queue_transfer(client_register(5, CHANNEL_ID), 1'b0, 32'd0, 3'd2, 2'b10, id_second);
    wait_result(id, result);
    check("ERROR followed by a transfer", result.resp);
    wait_result(id_second, result);
    check("transfer after an ERROR", !result.resp && (result.rdata == 32'h35));
    $display("TEST transfer types done");

    // Counters
    pulse_strobes(8'b0000_0001, 8'b0000_0010, 8'b0000_0100, 8'b0000_1000, 11'd64, 3'd4, 10);
    pulse_strobes(8'b1000_0000, 8'b0100_0000, 8'b0010_0000, 8'b0001_0000, 11'd1600, 3'd1, 3);
    read_expect(client_register(0, FRAMES_ACCEPTED), 32'd10);
    read_expect(client_register(1, FRAMES_DROPPED_BAD), 32'd10);
    read_expect(client_register(2, FRAMES_DROPPED_LENGTH), 32'd10);
    read_expect(client_register(3, FRAMES_SENT), 32'd10);
    read_expect(client_register(3, BYTES_SENT), 32'd640);
    read_expect(client_register(7, FRAMES_ACCEPTED), 32'd3);
    read_expect(client_register(6, FRAMES_DROPPED_BAD), 32'd3);
    read_expect(client_register(5, FRAMES_DROPPED_LENGTH), 32'd3);
    read_expect(client_register(4, FRAMES_SENT), 32'd3);
    read_expect(client_register(4, BYTES_SENT), 32'd4800);
    read_expect(client_register(0, BYTES_SENT), 32'd0);
    read_expect(client_register(1, FRAMES_ACCEPTED), 32'd0);
    read_expect(IDLE_FRAMES, 32'd43);
    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < 5; k++) begin
        pulse_strobes(8'(k == 0) << c, 8'(k == 1) << c, 8'(k == 2) << c, 8'(k == 3 || k == 4) << c,
                      11'd100, 3'd0, 1);
      end
    end
    read_expect(client_register(6, FRAMES_ACCEPTED), 32'd1);
    read_expect(client_register(6, FRAMES_DROPPED_BAD), 32'd4);
    read_expect(client_register(6, FRAMES_DROPPED_LENGTH), 32'd1);
    read_expect(client_register(6, FRAMES_SENT), 32'd2);
    read_expect(client_register(6, BYTES_SENT), 32'd200);
    $display("TEST counters done");

    // Atomic reads while a counter passes its 16-bit halves
    // Client 1 has sent two frames of 100 bytes so far.
    fork
      pulse_strobes(8'h00, 8'h00, 8'h00, 8'b0000_0010, 11'd1600, 3'd0, 6000);
      begin
        previous = 0;
        for (int n = 0; n < 200; n++) begin
          read_value(client_register(1, BYTES_SENT), value);
          check($sformatf("BYTES_SENT read %0d is a whole number of frames", value), ((value - 200) % 1600) == 0);
          check("BYTES_SENT never falls", value >= previous);
          previous = value;
        end
      end
    join
    read_expect(client_register(1, BYTES_SENT), 32'd9600200);
    read_expect(client_register(1, FRAMES_SENT), 32'd6002);
    $display("TEST atomic reads done");

    // Counter wrap
    pulse_strobes(8'h00, 8'h00, 8'h00, 8'b0000_0001, 11'd1600, 3'd0, 2684355);
    read_expect(client_register(0, BYTES_SENT), 32'd904);
    read_expect(client_register(0, FRAMES_SENT), 32'd2684357);
    $display("TEST counter wrap done");

    // BIST start rules
    write_okay(CLIENT_ENABLE, 32'h10);
    write_error(BIST_CONTROL, 32'h1);
    write_okay(CLIENT_ENABLE, 32'h0);
    client_idle = 8'hF7;
    write_error(BIST_CONTROL, 32'h1);
    client_idle = 8'hFF;
    egress_idle = 1'b0;
    write_error(BIST_CONTROL, 32'h1);
    egress_idle = 1'b1;
    check("no BIST start after refused writes", bist_starts == 0);
    write_okay(BIST_CONTROL, 32'h0);
    check("writing zero starts nothing", bist_starts == 0);
    bist_fail_next = '0;
    bist_fail_next[5][1] = 1'b1;
    bist_fail_next[0][0] = 1'b1;
    write_okay(BIST_CONTROL, 32'h1);
    check("BIST started once", bist_starts == 1);
    check("BIST busy when the start is answered", bist_busy);
    read_expect(BIST_STATUS, 32'h2);
    write_error(BIST_CONTROL, 32'h1);
    check("start while busy refused", bist_starts == 1);
    write_okay(CLIENT_ENABLE, 32'h3);
    check("enable taken during BIST", client_enable == 8'h3);
    wait (!bist_busy);
    read_expect(BIST_STATUS, 32'h5);
    read_expect(BIST_FAIL, 32'h0001_0001);
    read_value(BIST_CYCLES, value);
    check($sformatf("BIST_CYCLES %0d covers the run", value), (value >= BIST_RUN) && (value <= BIST_RUN + 4));
    write_okay(CLIENT_ENABLE, 32'h0);
    bist_fail_next = '0;
    write_okay(BIST_CONTROL, 32'h1);
    read_expect(BIST_STATUS, 32'h2);
    wait (!bist_busy);
    read_expect(BIST_STATUS, 32'h1);
    read_expect(BIST_FAIL, 32'h0);
    write_okay(BIST_CONTROL, 32'h1);
    core_cycles(20);
    core_reset_pulse(5 * CORE_PERIOD);
    core_cycles(10);
    check("core reset ends the BIST run", !bist_busy);
    read_after_core_reset(BIST_STATUS, value);
    check("BIST_STATUS cleared by a core reset", value == 32'h0);
    $display("TEST BIST control done");

    // Core reset with transfers in flight
    foreach (quantum[c]) begin
      check("quantum back at reset value", quantum[c] == 16'd1600);
    end
    for (int write = 0; write < 2; write++) begin
      queue_transfer(client_register(2, QUANTUM), 1'(write), 32'd3333, 3'd2, 2'b10, id);
      @(posedge hclk);
      @(posedge hclk);
      core_rst_n = 1'b0;
      wait_result(id, result, 30);
      check("transfer in flight during a long core reset answered ERROR", result.resp);
      access(client_register(2, QUANTUM), 1'b0, 32'd0, 3'd2, result);
      check("read during a core reset answered ERROR", result.resp);
      check("read during a core reset answered quickly", result.cycles < 8);
      access(client_register(2, QUANTUM), 1'b1, 32'd4444, 3'd2, result);
      check("write during a core reset answered ERROR", result.resp);
      #(10 * HCLK_PERIOD);
      @(posedge hclk);
      #0.3;
      core_rst_n = 1'b1;
      access(client_register(2, QUANTUM), 1'b1, 32'd5555, 3'd2, result);
      outcome_okay = !result.resp;
      read_after_core_reset(client_register(2, QUANTUM), value);
      check($sformatf("write in the first cycle after a core reset: OKAY=%0d value %0d", outcome_okay, value),
            outcome_okay ? value == 32'd5555 : value == 32'd1600);
      write_okay(client_register(2, QUANTUM), 32'd6666);
      read_expect(client_register(2, QUANTUM), 32'd6666);
    end
    $display("TEST core reset in flight done");

    // Short core resets swept across a transfer in flight
    // An OKAY is allowed only where the core carried out the access before its reset, so
    // the reset pin fell late in the transfer and a written value is cleared again.
    outcome_okay = 0;
    outcome_error = 0;
    latest_okay_reset = 0;
    for (int width = 0; width < 2; width++) begin
      for (int step = 0; step < 80; step++) begin
        write_okay(client_register(6, QUANTUM), 32'd2000);
        @(posedge hclk);
        queue_transfer(client_register(6, QUANTUM), 1'(step % 2), 32'(3000 + step), 3'd2, 2'b10, id);
        fork
          begin
            #(0.25 * step);
            reset_fall_time = $realtime;
            core_reset_pulse(width == 0 ? CORE_PERIOD : 3.0 * CORE_PERIOD);
          end
          wait_result(id, result, 60);
        join
        response_time = $realtime;
        read_after_core_reset(client_register(6, QUANTUM), value);
        if (result.resp) begin
          outcome_error++;
          check($sformatf("ERROR after a short core reset leaves the reset value, read %0d", value),
                value == 32'd1600);
        end else begin
          outcome_okay++;
          check($sformatf("OKAY after a short core reset, read %0d", value), value == 32'd1600);
          check($sformatf("OKAY read after a short core reset gave %0d", result.rdata),
                (step % 2 == 1) || (result.rdata == 32'd2000));
          if ((response_time - reset_fall_time) / HCLK_PERIOD > latest_okay_reset) begin
            latest_okay_reset = (response_time - reset_fall_time) / HCLK_PERIOD;
          end
        end
        read_expect(client_register(6, CHANNEL_ID), 32'd6);
      end
    end
    $display("TEST short core resets done: %0d OKAY, %0d ERROR, OKAY only with the reset pin falling %0.1f hclk cycles or less before the answer",
             outcome_okay, outcome_error, latest_okay_reset);
    check("the sweep saw both outcomes", (outcome_okay > 0) && (outcome_error > 0));
    check("OKAY only for a reset late in the transfer", latest_okay_reset <= 6.0);

    // First transfer after a core reset ends
    // Counted in hclk edges from core_rst_n rising to the edge that takes the address phase.
    first_okay_edge = 99;
    last_error_edge = 0;
    for (int delay = 0; delay < 12; delay++) begin
      core_rst_n = 1'b0;
      #(10 * HCLK_PERIOD);
      @(posedge hclk);
      #0.3;
      release_time = $realtime;
      core_rst_n = 1'b1;
      repeat (delay) @(posedge hclk);
      access(ID, 1'b0, 32'h0, 3'd2, result);
      address_edge = int'((result.address_time - release_time + 0.3) / HCLK_PERIOD);
      if (result.resp) begin
        last_error_edge = address_edge > last_error_edge ? address_edge : last_error_edge;
      end else begin
        first_okay_edge = address_edge < first_okay_edge ? address_edge : first_okay_edge;
        check("read after a core reset", result.rdata == BLOCK_ID);
      end
      #(20 * HCLK_PERIOD);
    end
    $display("TEST first transfer after a core reset done: ERROR up to edge %0d, OKAY from edge %0d after core_rst_n rises",
             last_error_edge, first_okay_edge);
    check("served normally from the sixth hclk edge after a core reset", last_error_edge < 6);

    // Fabric reset with a transfer in flight, then a transfer in the first cycle after it
    for (int ready_mode = 0; ready_mode < 2; ready_mode++) begin
      ready_high_in_reset = 1'(ready_mode);
      for (int step = 0; step < 40; step++) begin
        write_okay(client_register(7, CHANNEL_ID), 32'h70);
        write_okay(client_register(7, QUANTUM), 32'd2000);
        queue_transfer(step[0] ? ID : client_register(7, QUANTUM), step[0] ? 1'b0 : 1'b1, 32'(4000 + step),
                       3'd2, 2'b10, id);
        #(0.3 * step + 0.1);
        hresetn = 1'b0;
        wait_result(id, result, 60);
        check("transfer cut by a fabric reset gets no response", result.aborted);
        repeat (3) @(posedge hclk);
        master_release = 1'b1;
        queue_transfer(client_register(7, CHANNEL_ID), 1'b0, 32'd0, 3'd2, 2'b10, id);
        @(posedge hclk);
        #0.5;
        hresetn = 1'b1;
        master_release = 1'b0;
        wait_result(id, result, 60);
        check($sformatf("read in the first cycle after a fabric reset gave %08h", result.rdata),
              !result.aborted && !result.resp && (result.rdata == 32'h70));
        read_value(client_register(7, QUANTUM), value);
        check($sformatf("write cut by a fabric reset completes or not at all, read %0d", value),
              (value == 32'd2000) || (value == 32'(4000 + step)));
        core_cycles(40);
        read_value(client_register(7, QUANTUM), previous);
        check("no late write after a fabric reset", previous == value);
      end
    end
    ready_high_in_reset = 1'b0;

    // Write in the first cycle after a fabric reset
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    master_release = 1'b1;
    queue_transfer(client_register(0, QUANTUM), 1'b1, 32'd12345, 3'd2, 2'b10, id);
    queue_transfer(client_register(0, QUANTUM), 1'b0, 32'd0, 3'd2, 2'b10, id_second);
    @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
    master_release = 1'b0;
    wait_result(id, result, 60);
    check("write in the first cycle after a fabric reset answered OKAY", !result.aborted && !result.resp);
    wait_result(id_second, result, 60);
    check("that write took effect", !result.resp && (result.rdata == 32'd12345));
    $display("TEST fabric reset done");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #10ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
