module done_miter (
  input logic clk,
  input logic core_reset,
  input logic start_written,
  input logic others_allowed,
  input logic fail_high,
  input logic fail_low,
  input logic fail_desc
);
  logic start_a, busy_a, status_a, start_b, busy_b, status_b;
  logic [15:0] cycles_a, cycles_b;
  logic done_plain, done_mutant;

  bist_control u_control_a (.core_clk(clk), .core_reset(core_reset), .start_written(start_written),
    .others_allowed(others_allowed), .bist_done({8{done_plain}}), .bist_start(start_a), .bist_busy(busy_a),
    .bist_status_done(status_a), .bist_cycles(cycles_a));
  bist_control u_control_b (.core_clk(clk), .core_reset(core_reset), .start_written(start_written),
    .others_allowed(others_allowed), .bist_done({{3{done_plain}}, done_mutant, {4{done_plain}}}), .bist_start(start_b),
    .bist_busy(busy_b), .bist_status_done(status_b), .bist_cycles(cycles_b));

  // Both systems drive their controllers from their own start, so one shared controller is exact
  // up to the first cycle in which the starts differ, which the first assertion catches.
  shared_pair u_pair (.clk(clk), .core_reset(core_reset), .bist_start(start_a), .bist_done(done_plain),
    .done_mutant(done_mutant),
    .bist_fail(), .bist_select(), .bist_read(), .bist_write(), .bist_address(), .bist_data(),
    .bist_desc_read(), .bist_desc_write(), .bist_compare(), .bist_desc_compare(), .bist_expect(), .bist_clear(),
    .fail_high(fail_high), .fail_low(fail_low), .fail_desc(fail_desc));

  always_comb begin
    assert (start_a == start_b);
    assert (busy_a == busy_b);
    assert (status_a == status_b);
    assert (cycles_a == cycles_b);
  end
endmodule
