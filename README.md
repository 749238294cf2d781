# Sicklebill-GFPM

`gfpm` is one slice of a packet-optical mapper: an eight-client GFP-F multiplexer that maps Ethernet
clients of up to 100 Gb/s in total into one ODU4 payload. Each client has an ingress with a 2 KiB
buffer and a descriptor queue, a deficit round-robin scheduler picks complete frames, and a packer
lays GFP-F headers, frames and idle frames into 128-bit words for the framer, scrambled with x^43+1
(ITU-T G.7041). The block is built flat in ASAP7 at 1.125 GHz with 24 SRAM macros, March C- memory
BIST on every macro and 16 scan chains.

![Routed layout of route-3](runs/6_final.png)

The documents are in `doc/`: the specification with floorplan, power grid and clocking
(`spec.rst`), the ports and registers (`interface.rst`), the review table (`design_review.rst`),
the integration notes (`integration.rst`), the hand-off views (`handoff.rst`) and the generated
test files (`gfpm_test_pins.txt`, `gfpm_memory_map.txt`). `runs/` keeps the table of flow runs and
a record of each run that decided something.

The RTL is frozen at commit 0f214dd, with the outline that 53% utilization of the synthesized
cells and macros gives at 1.6:1: die 190.08 by 118.8 um, core 185.76 by 114.48 um. From here on an
RTL change needs a reason from a report, a review or a failing test, named in its commit.

Release 1.0 is not made yet. Route-3's views carry the fault that failed its sign-off run (the
SPEF loses the pins of seven clock gate copies, see Open), so the release waits for a run with the
fix of commit dfafc3d.

## Targets and results

Figures come from route-3 (`runs/route-3.rst`): one `make signoff` on a clean clone with an empty
build folder, whose flow and sign-off run used the scripts of commit 36f5ebd, and from the
sign-off run that it recorded in `runs/signoff.csv`. Figures that rest on the macros'
typical-only views are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 0.889 ns at SS, setup in func, shift, bist | met in every mode, worst +11.6 ps (func and bist at SS); 37 nets timed without wire parasitics, see Open | `signoff` slack, route-3 |
| Hold at SS and FF | no violation | met in every mode, worst +9.4 ps | `signoff` slack, route-3 |
| Macro paths | 50 ps setup slack at SS | 60 ps worst (g_client[0] high buffer, out), estimate | `make check-macro-paths`, route-3 |
| SLVT share | at most 28% | 3.75% (1,835 of 48,918 cells) | `make check-slvt`, route-3 |
| Throughput | every enabled word filled at 100 Gb/s | 100,012 Mb/s accepted, 0 unfilled words, 0 early idle frames, on RTL and on both netlists | bench `+test=workload`, `signoff` bench and gatesim, route-3 |
| Start latency | at most 12 cycles | 9 cycles | bench `+test=start_latency`, route-3 |
| BIST | March C- on 24 macros within 10,000 cycles | 1,284 cycles; a planted fault is reported on its own macro only, on RTL and netlists | bench `+test=mbist`, `+test=mbist_fault`, route-3 |
| Scan | 16 chains within 5% | 16 chains of 546 flops; all shift exactly in the final netlist | `make check-scan`, route-3 |
| Utilization | 53% at RTL freeze | 52.7% of the core at synthesized area, 60% routed | `doc/spec.rst`, route-3 |
| Port registers | within 30 ps of their mean arrival | 39.3 ps at SS (one register, the next 20.6), 24.1 at FF: missed | `make check-clocks` (SS) and the flow's report (FF), route-3 |
| IR drop | at most 3% per rail | not measured by sign-off on route-3 (its power run stopped, see Open); the project's probe reads 1.64% VDD and 1.79% VSS (route-2's sign-off: 5.61% and 5.49%) | `make ir-probe`, route-3 |
| Clock slew | at most 60 ps at TT | 41.1 ps | flow report, route-3 |
| Size | about 50,000 cells as placed | 43,464 at synthesis, 45,111 placed, 48,918 routed | route-3 |
| Outline | die at most 22,582 um2 | 190.08 by 118.8 um, 22,582 um2 | `signoff` goals, route-3 |

## Status

Closed:
- Full-size RTL of every unit with all 24 macros, its unit benches, and the top-level bench of twelve
  runs written from the documents. Coverage passes its bars in the sign-off run.
- Python reference model with 36 tests (`make model`).
- Constraints of the three modes, sign-off configuration, flow from synthesis to GDS and hand-off
  views, scan stitching by location and reordering along the clock tree, and the CI checks of
  floorplan and scan targets. CI takes about 15 minutes.
- Route-3, one `make signoff` from an empty build folder: setup and hold met in func, bist and
  shift at SS and FF on the extracted database, no router violation, clock slew within 60 ps at
  TT, drc and lvs clean (figures above).
- The power grid: a grid over each macro and M8 and M9 for power only, derived in `doc/spec.rst`.
- Hold buffers fell from 3,938 in route-2 to 2,674, most of it from the chain reorder
  (`runs/route-3.rst`).
- The mutant `u_ahb.handshake_settled` stuck at 1 is caught by the bench. The surviving one, client
  4's BIST done flag raised early, is proved not to change the register side
  (`make prove-mbist-done`).
- The views are read back as a parent reads them (`make check-views`, `doc/handoff.rst`).

Open (the sign-off items among them stand in `signoff/pending` with their figures):
- Route-3's sign-off run ended SIGNOFF FAIL with 25 checks passed and three failed, parasitics,
  power and ir, all from one fault: the tree stage named its seven clock gate copies without the
  escapes of their bus brackets, so the SPEF reader lost the copies' pins, 37 nets had no or
  partial parasitics, and the power run, and with it the drop check, stopped. Commit dfafc3d fixes
  the names; it changes the tree stage and has not been run. The slack, clocks and equivalence
  checks passed, but timed those 37 nets without wire parasitics.
- Static drop: not judged by sign-off on route-3. The project's probe reads 1.64% on VDD and 1.79%
  on VSS on the final database (3% allowed), against 5.70% on route-2's, where sign-off read 5.61%.
- Port registers of `core_clk`: one register, `g_client[1].u_buffer.u_sram_lo.write_data_q[9]`,
  takes its clock 39.3 ps after the mean at SS against 30 ps; the next is 20.6 ps off, and FF reads
  24.1 ps (`make check-clocks`). The tree stage buffers only early port registers, and this one is
  late on a routed leaf. Second attempt; sign-off's own clocks check passes.
- Hold buffers: 747 sit on input-port paths and most of the shift ones on capture from `hclk` to
  `core_clk`, whose trees differ by about 175 ps; a delay at `hclk`'s root was not tried.
- The ECO route still stops once on a pin without access point (DRT-1231, on a net that the ECO
  did not touch) and is restarted with that net routed again; the cause was not found.
- One mutant of the CI draw survives, client 4's BIST done flag raised early. It is proved not to
  change the register side (`make prove-mbist-done`), but sign-off's own proof does not finish.
- The Liberty views give the late clock-to-output as the earliest, so a parent's hold on the
  block's outputs is optimistic by up to 45.5 ps at SS (`doc/handoff.rst`).
- The own checks above were run with `make check-*` on route-3's database while `make signoff`
  ran them too; the macro-path check read the SPEF with the same 37 nets missing.

The design is not signed off.

## Tools

The project needs these tools on PATH, as installed on the chip machine: the `signoff` command (the
project's sign-off; only its `SIGNOFF PASS` counts), OpenROAD with OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout with its Python module, SymbiYosys with ABC (for the mutant
proof), Python 3.11 and GNU make, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`.

## Use

| Command | What it does |
|---|---|
| `make test` | The CI test: model tests, sign-off of lock, design, bench, coverage and mutants, the flow through global placement with its checks, the early sign-off run, and the floorplan check with its bad case, side by side with a log each in `build/gfpm/ci/`. Prints `N passed, N failed`. |
| `make model` | Reference model tests |
| `make bench` | The twelve bench runs in Verilator |
| `make bench-depths` | The R1 backlog run at `PREFETCH_DEPTH` 4, 8 and 12 |
| `make place report` | Synthesis, floorplan, scan, placement and timing reports |
| `make own-checks` | SLVT share, macro paths, clocks, scan shift and four-state simulation |
| `make gds views` | The back end to GDS, then the hand-off views in `build/gfpm/views/` |
| `make signoff` | GDS and views, then the whole `signoff` run (recorded), the project's own checks with their bad inputs, the read-back of the views and the mutant proof |
| `make check-views` | Reads the views back as a parent would and sets ten ports' Liberty arcs against the flat timing |
| `make prove-mbist-done` | Proves that client 4's early BIST done flag leaves the register side unchanged, and refutes a bad case |
| `make ir-probe` | Static drop of one rail on a stage (`IR_STAGE`, `IR_NET`), for judging a grid before routing |
| `make hold-classes` | The hold buffers of a stage by class |

Build products go to `build/`. The bench figures are printed as `FIGURE name value` lines.
