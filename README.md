# Sicklebill-GFPM

`gfpm` is one slice of a packet-optical mapper: an eight-client GFP-F multiplexer that maps Ethernet
clients of up to 100 Gb/s in total into one ODU4 payload. Each client has an ingress with a 2 KiB
buffer and a descriptor queue, a deficit round-robin scheduler picks complete frames, and a packer
lays GFP-F headers, frames and idle frames into 128-bit words for the framer, scrambled with x^43+1
(ITU-T G.7041). The block is built flat in ASAP7 at 1.125 GHz with 24 SRAM macros, March C- memory
BIST on every macro and 16 scan chains.

![Routed layout of route-2](runs/6_final.png)

The documents are in `doc/`: the specification with floorplan and clocking (`spec.rst`), the ports
and registers (`interface.rst`), the review table (`design_review.rst`), the integration notes
(`integration.rst`) and the hand-off views (`handoff.rst`). `runs/` keeps the table of flow runs and
a record of each run that decided something.

The RTL is frozen at commit 0f214dd, with the outline that 53% utilization of the synthesized
cells and macros gives at 1.6:1: die 190.08 by 118.8 um, core 185.76 by 114.48 um. From here on an
RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

Figures come from route-2, the first run of the frozen RTL to GDS (`runs/route-2.rst`), and from
the sign-off run recorded in `runs/signoff.csv`, all made from the RTL and scripts of commit
5999861. Figures that rest on the macros' typical-only views are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 0.889 ns at SS, setup in func, shift, bist | met in every mode, worst +13.7 ps (func and bist at SS) | `signoff` slack, route-2 |
| Hold at SS and FF | no violation | met in every mode, worst +9.3 ps (FF) | `signoff` slack, route-2 |
| Macro paths | 50 ps setup slack at SS | 61 ps worst (g_client[4] high buffer, out), estimate | `make check-macro-paths` on 6_final |
| SLVT share | at most 28% | 3.46% (1,732 of 50,080 cells) | `make check-slvt` on 6_final |
| Throughput | every enabled word filled at 100 Gb/s | 100,012 Mb/s accepted, 0 unfilled words, 0 early idle frames, on RTL and on both netlists | bench `+test=workload`, `signoff` gatesim |
| Start latency | at most 12 cycles | 9 cycles | bench `+test=start_latency` |
| BIST | March C- on 24 macros within 10,000 cycles | 1,284 cycles; a planted fault is reported on its own macro only, on RTL and netlists | bench `+test=mbist`, `+test=mbist_fault` |
| Scan | 16 chains within 5% | 16 chains of 546 flops | chain report, `make check-scan` |
| Utilization | 53% at RTL freeze | 52.7% of the core at synthesized area, 60.8% routed | `doc/spec.rst`, `make check-clocks` |
| Port registers | within 30 ps of their mean arrival | 31.0 ps at SS (one register) and 21.3 at FF by `make check-clocks`, 23.5 at TT by the flow's report: missed | `make check-clocks` on 6_final, route-2 |
| IR drop | at most 3% per rail | 5.6% VDD, 5.5% VSS at the descriptor macros; 2.5% at the cells: missed | `signoff` ir |
| Size | about 50,000 cells as placed | 43,464 at synthesis, 45,058 placed, 50,080 routed | route-2 |

## Status

Closed:
- Full-size RTL of every unit with all 24 macros, its unit benches, and the top-level bench of twelve
  runs written from the documents. Coverage 99.5% of lines and 98.3% of branches, in CI.
- Python reference model with 36 tests (`make model`).
- Constraints of the three modes, sign-off configuration, flow from synthesis to GDS and hand-off
  views, scan stitching by location, and the CI checks of floorplan and scan targets.
- Route-2 of the frozen RTL: setup and hold met in func, bist and shift at SS and FF on the
  extracted database, no router violation, clock slew within 60 ps at TT.

Open (the sign-off items among them stand in `signoff/pending` with their figures):
- Static IR drop: 5.6% on VDD and 5.5% on VSS at the descriptor macros against 3% (`signoff` ir, the
  only open item of the sign-off run, which ends SIGNOFF OPEN with 27 checks passed). The macros'
  supply stripes meet the core grid in few places, and a macro grid over the rows needs a new
  floorplan and route.
- Port registers of `core_clk` lie within 31.0 ps of their mean at SS, 1 ps over the 30 ps of the
  plan, behind a clock leaf buffer that the ECO added (`make check-clocks`). Sign-off's own clocks
  check passes.
- `make signoff` has not been run as one command; its parts were run one by one for route-2.
- One mutant of the CI draw, `u_ahb.handshake_settled` stuck at 1, changes only the length of an
  AHB data phase (8 cycles in place of 9), which the interface note does not fix. A second,
  client 4's BIST done flag raised early, is hidden at the ports because the registers read the
  eight done flags only as their AND and the controllers run in lockstep; its equivalence was
  argued and simulated, not proved. The mutants check passes its bars.

The design is not signed off.

## Tools

The project needs these tools on PATH, as installed on the chip machine: the `signoff` command (the
project's sign-off; only its `SIGNOFF PASS` counts), OpenROAD with OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3.11 and GNU make, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Use

| Command | What it does |
|---|---|
| `make test` | The CI test: model tests, sign-off of lock, design, bench and mutants, the flow through global placement with its checks, the early sign-off run, and the floorplan check with its bad case. Prints `N passed, N failed`. |
| `make model` | Reference model tests |
| `make bench` | The twelve bench runs in Verilator |
| `make bench-depths` | The R1 backlog run at `PREFETCH_DEPTH` 4, 8 and 12 |
| `make place report` | Synthesis, floorplan, scan, placement and timing reports |
| `make own-checks` | SLVT share, macro paths, clocks, scan shift and four-state simulation |
| `make gds views` | The back end to GDS, then the hand-off views in `build/gfpm/views/` |
| `make signoff` | GDS and views, then the whole `signoff` run and the project's own checks with their bad inputs |

Build products go to `build/`. The bench figures are printed as `FIGURE name value` lines.
