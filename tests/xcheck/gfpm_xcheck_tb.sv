`timescale 1ns/1ps

module gfpm_xcheck_tb;

  localparam logic [31:0] ID_VALUE = 32'h4746504D;
  localparam int WINDOW = 40;                  // cycles checked after each reset
  localparam int AHB_TIMEOUT = 50;             // hclk cycles in one data phase

  // CLOCKS
  // The fabric clock starts off the core edges, so the two domains drift against each other.
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  always #0.4445 core_clk = !core_clk;

  initial begin
    #0.3;
    forever #1.0 hclk = !hclk;
  end

  // PINS
  // Every input holds a known value from time zero.
  logic         core_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic [7:0]   client_valid = '0;
  logic [7:0]   client_sop = '0;
  logic [7:0]   client_eop = '0;
  logic [7:0]   client_bad = '0;
  logic [31:0]  client_bytes = '0;
  logic [511:0] client_data = '0;
  logic         odu_enable = 1'b1;
  logic         ahb_sel = 1'b0;
  logic [11:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = 2'b00;
  logic         ahb_write = 1'b0;
  logic [2:0]   ahb_size = 3'd2;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_ready;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  logic [7:0]   client_ready;
  logic [127:0] odu_data;
  logic         ahb_readyout;
  logic [31:0]  ahb_rdata;
  logic         ahb_resp;
  logic [15:0]  scan_out;

  gfpm dut (.*);

  // The interconnect returns the slave's own HREADYOUT, and holds HREADY high during the
  // fabric reset as AHB-Lite requires.
  assign ahb_ready = !hresetn || ahb_readyout === 1'b1;

  // CONTROL OUTPUTS
  // The outputs that a neighbour acts on in every cycle are judged whenever their domain is
  // out of reset or has finished its reset's third edge: client_ready and odu_data on core_clk
  // (the framer takes odu_data on any enabled edge, and it holds idle words in reset), scan_out,
  // and ahb_readyout and ahb_resp on hclk. ahb_rdata is defined only in the last cycle of an
  // OKAY read, so it is judged there alone.
  bit    core_watch = 1'b0;
  bit    fabric_watch = 1'b0;
  int    core_checked = 0;
  int    fabric_checked = 0;
  int    unknown = 0;
  string phase = "power-up";

  task automatic flag(string name, string value);
    unknown++;
    if (unknown <= 10) begin
      $display("unknown %s = %s at %0.3f ns (%s)", name, value, $realtime, phase);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_watch) begin
      core_checked++;
      if ($isunknown(client_ready)) flag("client_ready", $sformatf("%h", client_ready));
      if ($isunknown(odu_data)) flag("odu_data", $sformatf("%h", odu_data));
      if ($isunknown(scan_out)) flag("scan_out", $sformatf("%h", scan_out));
    end
  end

  always @(negedge hclk) begin
    if (fabric_watch) begin
      fabric_checked++;
      if ($isunknown(ahb_readyout)) flag("ahb_readyout", $sformatf("%b", ahb_readyout));
      if ($isunknown(ahb_resp)) flag("ahb_resp", $sformatf("%b", ahb_resp));
    end
  end

  // RESETS
  // A domain's registers take their reset on the third rising edge after its pin falls.
  task automatic core_reset(int cycles);
    @(negedge core_clk) core_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    @(negedge core_clk) core_watch = 1'b1;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic fabric_reset(int cycles);
    @(negedge hclk) hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    @(negedge hclk) fabric_watch = 1'b1;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // REGISTER READ
  task automatic read_id();
    int waited = 0;
    @(negedge hclk);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = 12'h000;
    ahb_write = 1'b0;
    @(posedge hclk);
    @(negedge hclk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    while (ahb_readyout !== 1'b1 && waited < AHB_TIMEOUT) begin
      @(negedge hclk);
      waited++;
    end
    if (ahb_readyout !== 1'b1) begin
      $display("ID read: no answer within %0d hclk cycles", AHB_TIMEOUT);
      unknown++;
    end else if (ahb_resp !== 1'b0 || ahb_rdata !== ID_VALUE) begin
      $display("ID read: resp %b rdata %h, expected OKAY with %h", ahb_resp, ahb_rdata, ID_VALUE);
      flag("ahb_rdata", $sformatf("%h", ahb_rdata));
    end else begin
      $display("ID read: OKAY %h after %0d wait cycles", ahb_rdata, waited);
    end
    @(posedge hclk);
  endtask

  // SEQUENCE
  initial begin
    fork
      core_reset(6);
      fabric_reset(4);
    join
    repeat (WINDOW) @(negedge core_clk);
    $display("power-up: both resets released, %0d core and %0d fabric cycles checked", core_checked, fabric_checked);

    phase = "ID read";
    repeat (8) @(negedge hclk);
    read_id();

    phase = "core reset alone";
    core_reset(4);
    repeat (WINDOW) @(negedge core_clk);

    phase = "fabric reset alone";
    fabric_reset(4);
    repeat (WINDOW) @(negedge hclk);

    phase = "ID read after both resets";
    repeat (8) @(negedge hclk);
    read_id();

    if (unknown == 0) begin
      $display("xcheck PASS: no unknown bit on the control outputs in %0d core and %0d fabric cycles after reset, ID read twice",
               core_checked, fabric_checked);
    end else begin
      $display("xcheck FAIL: %0d unknown samples on the control outputs in %0d core and %0d fabric cycles after reset",
               unknown, core_checked, fabric_checked);
    end
    $finish;
  end

endmodule
