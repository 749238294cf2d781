`timescale 1ns/1ps

module gfpm_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 2048;
  localparam int EXTRA = 64;                   // cycles compared beyond the longest chain

  // PINS
  // The tester drives both clocks in phase at 5 ns. Resets stay released, since in shift every
  // flop takes its scan input whatever its reset logic does.
  logic         core_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [7:0]   client_valid = '0;
  logic [7:0]   client_sop = '0;
  logic [7:0]   client_eop = '0;
  logic [7:0]   client_bad = '0;
  logic [31:0]  client_bytes = '0;
  logic [511:0] client_data = '0;
  logic [7:0]   client_ready;
  logic         odu_enable = 1'b0;
  logic [127:0] odu_data;
  logic         ahb_sel = 1'b0;
  logic [11:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = '0;
  logic         ahb_write = 1'b0;
  logic [2:0]   ahb_size = '0;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_ready = 1'b1;
  logic         ahb_readyout;
  logic [31:0]  ahb_rdata;
  logic         ahb_resp;

  // The netlist instance and chain_length(), written by the run script from the netlist and the chain report
  `include "scan_setup.svh"

  always #2.5 core_clk = !core_clk;
  always #2.5 hclk = !hclk;

  // PATTERN
  // A 16-bit LFSR for each chain, each from its own seed, so that no chain's sequence is
  // another's and a crossed or cut chain shows.
  logic [15:0] lfsr [CHAINS];
  logic        sent [CHAINS][MAX_CYCLES];
  logic        seen [CHAINS][MAX_CYCLES];

  function automatic logic [15:0] advance(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // SHIFT
  // Inputs change and outputs are sampled at the falling edge, between the rising edges that shift.
  int cycles;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      cycles = (chain_length(chain) > cycles) ? chain_length(chain) : cycles;
    end
    cycles = 2 * cycles + EXTRA;
    if (cycles > MAX_CYCLES) begin
      $display("scan FAIL: chains of %0d flops need more than %0d cycles", (cycles - EXTRA) / 2, MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ (16'h0101 * (chain + 1));
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = advance(lfsr[chain]);
      end
    end

    check_chains();
    $finish;
  end

  // COMPARE
  // What enters at cycle t leaves at cycle t plus the chain's length, inverted when the chain
  // holds an odd number of inversions. The polarity is taken from the first compared bit.
  function automatic int mismatches(int chain, int delay, logic inverted);
    int count = 0;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ inverted)) count++;
    end
    return count;
  endfunction

  task automatic check_chains();
    int failed = 0;
    int length;
    int errors;
    int other;
    logic inverted;
    string note;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length(chain);
      inverted = seen[chain][length] ^ sent[chain][0];
      errors = (inverted === 1'bx) ? cycles - length : mismatches(chain, length, inverted);
      if (errors == 0) begin
        note = "true";
        if (inverted) note = "inverting";
        $display("chain %2d length %0d scan_in[%0d] -> scan_out[%0d] %s: %0d of %0d bits shifted exactly",
                 chain, length, chain, chain, note, cycles - length, cycles - length);
      end else begin
        failed++;
        other = -1;
        for (int delay = 1; delay < cycles - EXTRA && other < 0; delay++) begin
          if (mismatches(chain, delay, 1'b0) == 0 || mismatches(chain, delay, 1'b1) == 0) other = delay;
        end
        note = ", no delay of its own input matches";
        if (other > 0) note = $sformatf(", shifts in %0d cycles instead", other);
        $display("chain %2d length %0d scan_in[%0d] -> scan_out[%0d]: %0d of %0d bits wrong%s",
                 chain, length, chain, chain, errors, cycles - length, note);
      end
    end
    if (failed == 0) begin
      $display("scan PASS: all %0d chains shift exactly, %0d cycles at 5 ns", CHAINS, cycles);
    end else begin
      $display("scan FAIL: %0d of %0d chains do not shift exactly", failed, CHAINS);
    end
  endtask

endmodule
