{
  "top": "gfpm",
  "files": [
    "rtl/gfpm_sync.sv",
    "rtl/gfpm_clock_gate.sv",
    "rtl/gfpm_sram_128x64.sv",
    "rtl/gfpm_sram_32x46.sv",
    "rtl/gfpm_ingress.sv",
    "rtl/gfpm_buffer.sv",
    "rtl/gfpm_desc_queue.sv",
    "rtl/gfpm_mbist.sv",
    "rtl/gfpm_scheduler.sv",
    "rtl/gfpm_reader.sv",
    "rtl/gfpm_prefetch.sv",
    "rtl/gfpm_header.sv",
    "rtl/gfpm_packer.sv",
    "rtl/gfpm_scrambler.sv",
    "rtl/gfpm_ahb.sv",
    "rtl/gfpm_cdc_bridge.sv",
    "rtl/gfpm_regs.sv",
    "rtl/gfpm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "gfpm_tb",
    "files": ["tb/gfpm_tb_pkg.sv", "tb/gfpm_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backlog",
      "+test=drops,backpressure",
      "+test=drr",
      "+test=mixed_load",
      "+test=registers,start_latency",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=mbist",
      "+test=mbist_fault +mbist_fault=g_client[5].u_buffer.u_sram_lo.u_macro",
      "+test=mbist_fault +mbist_fault=g_client[2].u_desc_queue.u_sram.u_macro",
      "+test=controls"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gfpm_model.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/gfpm/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
