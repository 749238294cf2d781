// MIXED LOADS
// Accepted rate of every client over 80,000 cycles, backlogged or not. Appended to the bench's
// tests for make mix-measure, so the bench itself is unchanged.
task automatic measure_mix(string name, real gbps[CLIENTS], real phase[CLIENTS]);
  logic [7:0] mask;
  longint start_cost[CLIENTS];
  longint start_cycle;
  int start_idle;
  real total;
  real each;
  mask = '0;
  for (int c = 0; c < CLIENTS; c++) begin
    mask[c] = gbps[c] > 0.0;
    set_quantum(c, mask[c] ? 32'(int'(160.0 * gbps[c])) : 32'd1600);
  end
  set_client_enable(mask);
  odu_mode = ODU_SPREAD;
  for (int c = 0; c < CLIENTS; c++) begin
    if (!mask[c]) continue;
    rate[c] = gbps[c] * (1.0 + 100.0e-6) / 8.0;
    credit[c] = phase[c];
    generate_frames(c, -1, MAX_LENGTH, MAX_LENGTH, 1'b0);
  end
  core_cycles(3000);
  for (int c = 0; c < CLIENTS; c++) start_cost[c] = cost_total[c];
  start_cycle = core_cycle;
  start_idle = stream.idle_frames;
  core_cycles(80000);
  total = 0.0;
  for (int c = 0; c < CLIENTS; c++) begin
    if (!mask[c]) continue;
    each = 8.0 * real'(cost_total[c] - start_cost[c]) / (real'(core_cycle - start_cycle) * core_period);
    total += each;
    $display("MEASURE %s client %0d accepted %0.2f Gb/s, backlog %0.0f words of 8 bytes", name, c, each, credit[c] / 8.0);
  end
  $display("MEASURE %s total %0.2f Gb/s, %0d idle frames in %0d cycles", name, total, stream.idle_frames - start_idle, core_cycle - start_cycle);
  stop_generators(mask);
  wait_drained(mask, 200000);
  for (int c = 0; c < CLIENTS; c++) rate[c] = 0.0;
endtask

task automatic test_mixed_measure();
  real gbps[CLIENTS];
  real phase[CLIENTS];
  gbps = '{40.0, 10.0, 10.0, 10.0, 10.0, 10.0, 10.0, 0.0};
  phase = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0};
  measure_mix("40G+6x10G in phase", gbps, phase);
  gbps = '{60.0, 10.0, 10.0, 10.0, 10.0, 0.0, 0.0, 0.0};
  measure_mix("60G+4x10G in phase", gbps, phase);
  for (int draw = 0; draw < 6; draw++) begin
    for (int c = 0; c < CLIENTS; c++) phase[c] = real'($urandom_range(1619));
    measure_mix($sformatf("60G+4x10G random phases %0d", draw), gbps, phase);
  end
endtask
