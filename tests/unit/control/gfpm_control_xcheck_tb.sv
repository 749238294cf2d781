`timescale 1ns/1ps

module gfpm_control_xcheck_tb;

  logic hclk = 1'b0;
  logic core_clk = 1'b0;
  logic hresetn = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_reset_n;
  logic core_reset_n;
  logic fabric_reset;
  logic core_reset;

  always #1.0 hclk = !hclk;
  always #0.4445 core_clk = !core_clk;

  gfpm_sync u_fabric_reset_sync (.clk(hclk), .d(hresetn), .q(fabric_reset_n));
  gfpm_sync u_core_reset_sync (.clk(core_clk), .d(core_rst_n), .q(core_reset_n));
  assign fabric_reset = !fabric_reset_n;
  assign core_reset = !core_reset_n;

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
  logic             bist_start;
  logic             bist_busy;

  // The bus is idle with ready high while hresetn is low, as AHB-Lite asks.
  gfpm_ahb u_ahb (
    .hclk(hclk), .fabric_reset(fabric_reset),
    .ahb_sel(1'b0), .ahb_addr(12'h0), .ahb_trans(2'b00), .ahb_write(1'b0), .ahb_size(3'd2),
    .ahb_wdata(32'h0), .ahb_ready(1'b1), .ahb_readyout(ahb_readyout), .ahb_rdata(ahb_rdata),
    .ahb_resp(ahb_resp),
    .bridge_request(bridge_request), .bridge_address(bridge_address), .bridge_write(bridge_write),
    .bridge_wdata(bridge_wdata), .bridge_acknowledge(bridge_acknowledge), .bridge_rdata(bridge_rdata),
    .bridge_error(bridge_error), .bridge_core_up(bridge_core_up)
  );

  gfpm_cdc_bridge u_cdc_bridge (
    .hclk(hclk), .bridge_request(bridge_request), .bridge_address(bridge_address),
    .bridge_write(bridge_write), .bridge_wdata(bridge_wdata), .bridge_acknowledge(bridge_acknowledge),
    .bridge_rdata(bridge_rdata), .bridge_error(bridge_error), .bridge_core_up(bridge_core_up),
    .core_clk(core_clk), .core_reset(core_reset), .reg_read(reg_read), .reg_write(reg_write),
    .reg_address(reg_address), .reg_wdata(reg_wdata), .reg_done(reg_done), .reg_rdata(reg_rdata),
    .reg_error(reg_error)
  );

  gfpm_regs u_regs (
    .core_clk(core_clk), .core_reset(core_reset),
    .reg_read(reg_read), .reg_write(reg_write), .reg_address(reg_address), .reg_wdata(reg_wdata),
    .reg_done(reg_done), .reg_rdata(reg_rdata), .reg_error(reg_error),
    .client_enable(client_enable), .quantum(quantum), .channel_id(channel_id),
    .count_accepted(8'h0), .count_dropped_bad(8'h0), .count_dropped_length(8'h0),
    .frame_started(8'h0), .frame_started_length(11'h0), .idle_started(3'h0),
    .client_idle(8'hFF), .egress_idle(1'b1), .bist_start(bist_start), .bist_busy(bist_busy),
    .bist_done(8'h0), .bist_fail(24'h0)
  );

  initial begin
    #20;
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    #40;
    if ($isunknown({ahb_readyout, ahb_resp, ahb_rdata, bridge_request, bridge_core_up, bridge_acknowledge,
                    reg_read, reg_write, reg_done, reg_error, client_enable, quantum, channel_id,
                    bist_start, bist_busy})) begin
      $display("readyout %b resp %b rdata %h request %b core_up %b acknowledge %b", ahb_readyout, ahb_resp,
               ahb_rdata, bridge_request, bridge_core_up, bridge_acknowledge);
      $display("read %b write %b done %b error %b enable %h bist %b %b", reg_read, reg_write, reg_done,
               reg_error, client_enable, bist_start, bist_busy);
      $display("BENCH FAIL unknown control output after reset");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
