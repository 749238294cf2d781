# Sicklebill-GFPM

`gfpm` is one slice of a packet-optical mapper: an eight-client GFP-F multiplexer that maps Ethernet
clients of up to 100 Gb/s in total into one ODU4 payload. Each client has an ingress with a 2 KiB
buffer and a descriptor queue, a deficit round-robin scheduler picks complete frames, and a packer
lays GFP-F headers, frames and idle frames into 128-bit words for the framer, scrambled with x^43+1
(ITU-T G.7041). The block is built flat in ASAP7 at 1.125 GHz with 24 SRAM macros, March C- memory
BIST on every macro and 16 scan chains.

![Placed layout of place-2](runs/3_place.png)

The documents are in `doc/`: the specification with floorplan and clocking (`spec.rst`), the ports
and registers (`interface.rst`), the review table (`design_review.rst`) and the integration notes
(`integration.rst`). `runs/` keeps the table of flow runs and a record of each run that decided
something.

## Targets and results

Figures come from the runs named in the last column (`runs/`), made from the RTL and scripts of the commit that last changed this table, unless stated. Timing at
placement uses ideal clocks and placement wire estimates, so it is not a sign-off figure. Figures
that rest on the macros' typical-only views are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 0.889 ns at SS, setup in func, shift, bist | placed: WNS +3.7 ps in func (placement estimate, ideal clocks); bist -157.1 ps once the BIST collars are timed; the trial global route did not converge | place-3, `runs/pop-loop.rst` |
| Hold at SS and FF | no violation | placed, before hold repair: -12.0 ps at FF | place-3 |
| Macro paths | 50 ps setup slack at SS | 71 ps worst on the first RTL (placement estimate); not measured on place-3 | `make check-macro-paths` on place-2 |
| SLVT share | at most 28% | 3.45% | `make check-slvt` on place-3 |
| Throughput | every enabled word filled at 100 Gb/s | 100,010 Mb/s accepted, 0 unfilled words, 0 early idle frames | bench `+test=workload` |
| Start latency | at most 12 cycles | 9 cycles | bench `+test=start_latency` |
| BIST | March C- on 24 macros within 10,000 cycles | 1,284 cycles; a planted fault is reported on its own macro only | bench `+test=mbist`, `+test=mbist_fault` |
| Scan | 16 chains within 5% | 16 chains of 539 flops | chain report of place-3 |
| Utilization | 53% at RTL freeze | 52.5% of the core at synthesized area, 58% as placed | `doc/spec.rst`, place-3 |
| IR drop | at most 3% per rail | not measured yet | |
| Size | about 50,000 cells as placed | 43,335 at synthesis, 44,929 placed before the clock tree | place-3 |

## Status

Closed:
- Full-size RTL of every unit with all 24 macros, its unit benches, and the top-level bench of twelve
  runs written from the documents.
- Python reference model with 36 tests (`make model`).
- Constraints of the three modes, sign-off configuration, flow through placement, scan stitching, and
  the CI checks of floorplan and scan targets.

Open (the sign-off items among them stand in `signoff/pending` with their figures):
- The trial global route of place-3 overflows; the congestion map is to be read before routing.
- Clock tree, routing, GDS and a whole sign-off run of the current RTL. A first clock tree and
  detailed route of the earlier RTL is recorded as route-1 (WNS -34.2 ps at SS, hold -32.9 ps at FF
  in shift, 0 router violations); its finish, GDS and sign-off stages have not been run.
- The project's own scan shift and clock checks on a routed netlist.
- One mutant of the CI draw survives the bench: `u_ahb.handshake_settled` stuck at 1 changes only
  the length of an AHB data phase (8 cycles in place of 9), which the interface note does not fix.
  A draw with another seed left four survivors of the same kind (timing or ERROR-versus-served
  choices that the note leaves free, and two with no effect seen at the ports). The mutants check
  passes its bars.
- In bist, the BIST address path of one controller (`g_client[4].u_mbist.element` to `bist_address`, 11 cells) misses by 157.1 ps at placement. The flow timed the collars only after its library copies were opened at the clock gates, so earlier bist figures left these registers out.
- RTL freeze is not declared yet.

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

Build products go to `build/`. The bench figures are printed as `FIGURE name value` lines.
