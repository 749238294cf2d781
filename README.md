# Sicklebill-GFPM

`gfpm` is one slice of a packet-optical mapper: an eight-client GFP-F multiplexer that maps Ethernet
clients of up to 100 Gb/s in total into one ODU4 payload. Each client has an ingress with a 2 KiB
buffer and a descriptor queue, a deficit round-robin scheduler picks complete frames, and a packer
lays GFP-F headers, frames and idle frames into 128-bit words for the framer, scrambled with x^43+1
(ITU-T G.7041). The block is built flat in ASAP7 at 1.125 GHz with 24 SRAM macros, March C- memory
BIST on every macro and 16 scan chains.

![Routed layout of route-9](runs/6_final.png)

The documents are in `doc/`: the specification with floorplan, power grid and clocking
(`spec.rst`), the ports and registers (`interface.rst`), the review table (`design_review.rst`),
the integration notes (`integration.rst`), the hand-off views (`handoff.rst`) and the generated
test files (`gfpm_test_pins.txt`, `gfpm_memory_map.txt`). `runs/` keeps the table of flow runs and
a record of each run that decided something.

The RTL is frozen at commit 0f214dd, with the outline that 53% utilization of the synthesized
cells and macros gives at 1.6:1: die 190.08 by 118.8 um, core 185.76 by 114.48 um. From here on an
RTL change needs a reason from a report, a review or a failing test, named in its commit. Release
1.1 changed the two SRAM collars for the reason in commit 9425ad1: route-6's power report gave
145.2 of 225.7 mW to the macros' clock pins. Release 1.2 changed no RTL.

## Releases

| Release | Commit | Built from | Sign-off | Notes |
|---|---|---|---|---|
| 1.0 | d5ee2a4 | route-6: one `make signoff` from a clean clone of commit f2cd320 with an empty build folder | `SIGNOFF PASS gfpm: 27 passed` in that run; `signoff run signoff/gfpm.toml --release` on its database `SIGNOFF PASS gfpm: 29 passed` at commits 9ef3f31 and d5ee2a4, nothing pending (`runs/route-6.rst`) | Hand-off views with the early Liberty views written again from commit 9ef3f31 on the same database |
| 1.1 | 9022009 | route-7: one `make signoff` from a clean clone of commit 9425ad1 with an empty build folder | `SIGNOFF PASS gfpm: 28 passed` in that run; `signoff run signoff/gfpm.toml --release` on its database `SIGNOFF PASS gfpm: 29 passed` at commits 7d09eaa and 9022009, nothing pending (`runs/route-7.rst`) | Macro clock gates; power at the workload 87.7 mW (1.0: 225.7 mW), aim of 60 mW missed (see Status) |
| 1.2 | c44f2fa | route-9: one `make signoff` from a clean clone of commit a34e35e with an empty build folder | `SIGNOFF PASS gfpm: 28 passed` in that run; `signoff run signoff/gfpm.toml --release` on its database `SIGNOFF PASS gfpm: 29 passed` at commits c44f2fa and d70df78, nothing pending (`runs/route-9.rst`) | Hold buffers 3,061 to 1,274, each class at its cause (`runs/route-8.rst`); `client_ready` drivers; collision check in the macro models |

To rebuild a release, check out its commit (`git checkout c44f2fa` for 1.2) and run `make signoff` with an
empty `build/`. The flow repeats exactly at its fixed thread counts.

## Targets and results

Figures come from route-9 (`runs/route-9.rst`), the run of release 1.2: one `make signoff` on a
clean clone of commit a34e35e with an empty build folder, and from the sign-off run that it
recorded in `runs/signoff.csv`. Release 1.1's figures (route-7, `runs/route-7.rst`) stand in
brackets where they differ. Figures that rest on the macros' typical-only views are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 0.889 ns at SS, setup in func, shift, bist | met in every mode, worst +10.0 ps (+11.4) | `signoff` slack, route-9 |
| Hold at SS and FF | no violation | met in every mode, worst +3.8 ps (+10.0) | `signoff` slack, route-9 |
| Hold buffers | release 1.2: at most 2,000 | 1,274 (3,061) | `make hold-classes`, route-9 |
| Macro paths | 50 ps setup slack at SS | 68 ps worst (g_client[4] high buffer, out) (56), estimate | `make check-macro-paths`, route-9 |
| SLVT share | at most 28% | 4.13% (1,965 of 47,631 cells) | `make check-slvt`, route-9 |
| Throughput | every enabled word filled at 100 Gb/s | 100,010 Mb/s accepted, 0 unfilled words, 0 early idle frames, on RTL and on both netlists | bench `+test=workload`, `signoff` bench and gatesim, route-9 |
| Start latency | at most 12 cycles | 9 cycles | bench `+test=start_latency`, route-9 |
| BIST | March C- on 24 macros within 10,000 cycles | 1,284 cycles, through the macro clock gates; a planted fault is reported on its own macro only, on RTL and netlists | bench `+test=mbist`, `+test=mbist_fault`, route-9 |
| Scan | 16 chains within 5% | 16 chains of 546 flops; all shift exactly in the final netlist | `make check-scan`, route-9 |
| Utilization | 53% at RTL freeze | 52.7% of the core at synthesized area at RTL freeze; 60.1% routed (60.7%) | `doc/spec.rst`; finish log of route-9 |
| Port registers | within 30 ps of their mean arrival | 25.1 ps at SS, 16.3 ps at FF (21.8, 18.6) | `make check-clocks`, route-9 |
| IR drop | at most 3% per rail | 0.921% on VDD, 0.725% on VSS (0.653%, 0.695%) | `signoff` ir, route-9 |
| Power | no limit in the specification; release 1.1 aimed at 60 mW at the workload | 87.7 mW on the workload at TT (87.7), of which 56.0 mW is the fixed per-macro allowance; missed, see Status | `signoff` power, `make power-groups`, route-9 |
| Clock slew | at most 60 ps at TT | 45.9 ps (47.2) | `signoff` clocks, route-9 |
| Size | about 50,000 cells as placed | 43,468 at synthesis, 47,631 routed (49,413) | route-9 |
| Outline | die at most 22,582 um2 | 190.08 by 118.8 um, 22,582 um2 | `signoff` goals, route-9 |

## Status

Closed:
- Full-size RTL of every unit with all 24 macros, its unit benches, and the top-level bench of twelve
  runs written from the documents. Coverage passes its bars in the sign-off run. The bench is
  locked, and releases 1.1 and 1.2 are judged by release 1.0's bench unchanged.
- Python reference model with 36 tests (`make model`).
- Constraints of the three modes, sign-off configuration, flow from synthesis to GDS and hand-off
  views, scan stitching by location and reordering along the clock tree, and the CI checks of
  floorplan and scan targets. CI (`.ci/run` with an empty HOME) passed 7 of 7 steps in 585 s on commit
  c44f2fa (release 1.2), with the collision check as its seventh step, beside a release run; and 6 of
  6 in 454 s on commit 9022009 (release 1.1).
- Macro clock gates (release 1.1): each macro's `rclk` and `wclk` run only in the cycles in which
  the macro reads or writes, from the collar's registered enables, and BIST runs through them at
  full speed. `make prove-macro-gates` proves each collar with its gates and the macro's model
  equal to release 1.0's ungated collar and refutes a bad case (14 minutes alone, so it runs in
  `make signoff` and not in CI). Their test enables are tied low, with the reason in
  `doc/spec.rst`.
- Hold buffers (release 1.2): 1,274 in route-9 against 3,061 in route-7. Each class of route-7 was
  read at its paths and fixed at its cause where one could be (`runs/route-8.rst`): the macro clock
  buffers hang one tree level higher, so the macros take the clock before the collar registers
  that meet their 50 ps hold (1,075 buffers to 95); a chain at `hclk`'s root brings its registers
  to core_clk's arrival for shift (the class behind hclk registers, 102 to 1); scan chains visit their leaves in tree order with
  their ends kept (403 to 50); the ECO repairs to the same 5 ps as the tree and global route, on
  the finding that the flow's timing on the extraction equals sign-off's.
- `client_ready`: each output has a driver of its own beside its register and the register's
  other loads a buffer, so `client_ready[0]` leaves with its neighbours (`runs/route-8.rst`).
- Collisions in the macros: the macro models stop a simulation on a read and a write of one word at
  one edge once the reset has held both enables low; every bench and gate simulation of route-9
  ran through it, and `make check-collision` sees it fail on its bad input.
- Route-9, one `make signoff` from a clean clone with an empty build folder: `SIGNOFF PASS gfpm: 28
  passed`, and the release run on its database `SIGNOFF PASS gfpm: 29 passed` (lock 3 of 3, record 21 of 21). Setup and hold are met in func, bist and
  shift at SS and FF on the extracted database, with no router violation, clock slew within 60 ps
  at TT, drc and lvs clean, and every net with its parasitics. The project's own checks (SLVT share, macro paths, clocks at SS and FF, scan shift, four-state simulation, the collision check), their bad inputs, the power split, the hold count and its bad case, the views' read-back and both proofs pass. The flow took 1 h 20 min
  to the views and the whole target 1 h 55 min.
- Static drop: a grid over each macro, and M8 and M9 for power only (`doc/spec.rst`). Sign-off reads
  0.921% on VDD and 0.725% on VSS in route-9 (route-7: 0.653% and 0.695%; route-6: 1.638% and 1.788%; route-2: 5.61% and 5.49%).
- Port registers: clock gates are copied by region before the tree, early port registers get a
  leaf buffer at the tree stage, and after global routing the clock cells above port registers
  far from the mean are resized. The widest is 25.1 ps from the mean at SS in route-9.
- The mutant `u_ahb.handshake_settled` stuck at 1 is caught by the bench. The surviving one, client
  4's BIST done flag raised early, is proved not to change the register side
  (`make prove-mbist-done`).
- The views are written one corner a session, each Liberty model with an early view that carries
  the earliest clock-to-output for the parent's hold, and read back as a parent reads them
  (`make check-views`, `doc/handoff.rst`). The read-back fails on a view optimistic by more than
  2 ps against the flat timing.

Open, and weaknesses found:
- Release 1.3 (spare cells, hold slack for the parent, the late registers) is not signed off yet
  (`runs/route-12.rst`). The flow lays 840 spare cells in 60 groups after global placement, with
  `make check-spares` and its bad case in `make signoff` and CI; the ECO repairs hold to 7 ps with
  the port budgets on sign-off's worst reference register; a slow clock leaf's buffer is moved to
  its registers; `make metal-eco` rewires spares in metal only. Route-12 (commit 50addfd) passed
  sign-off (`SIGNOFF PASS gfpm: 28 passed`, hold +7.0 ps at FF, setup +8.7 ps, register skew 61.2 ps,
  1,437 hold buffers, a metal-only ECO trial `frozen` PASS), but its spare flops sat off the scan
  chains, against the scan target. Route-13 (commit a14f5ef, spare flops on the chains) failed
  sign-off's setup by 2.4 ps on two endpoints of the prefetch's `landing_valid` fanout (hold +7.1 ps).
  Next: read those paths, close them by a scripted ECO, and run `make signoff` again; then the
  release run, the views and the metal-only ECO trial on that database. CI (`.ci/run`, empty HOME)
  passed 8 of 8 steps in 390 s on commit a14f5ef, with the spare checks as its eighth step.
- Power: release 1.1 aimed at 60 mW at the workload and reads 87.7 mW (release 1.0: 225.7 mW).
  Sign-off adds the specification's full-activity macro power, 56.0 mW, to what the macro views
  give, and with the macros' leakage of 3.09 mW that is 59.1 mW before any clock edge or cell, so
  no design change reaches 60 mW while it is counted. The prefetch entry gates took the worst
  macro read path under 50 ps in three trials of release 1.1; the statistics counters (1.9 mW)
  were not tried (`doc/spec.rst`, Power; `runs/route-7.rst`).
- Hold buffers left: 812 behind the client data ports, set by their budget (a minimum input delay
  of 0 from the registers' mean arrival, against about 10 ps of port buffer, 8 ps of late derate,
  8 ps of uncertainty and the hold time); clearing it would need those registers about 34 ps
  before the mean at SS, beyond the 30 ps window. 216 between the client data port registers and
  the collars' write data registers, which sit on the tree builder's separate tree of clock gates
  and arrive later with no common clock path; hanging the data gates higher (trial t5) undid the
  macro fix, and no finer handle was found.
- The ECO route stops now and then on a pin without access point on a net that the ECO did not
  touch: on client-1 BIST registers in route-3, route-4 and route-7, and on
  `g_client[3].u_buffer.u_sram_hi.write_data[7]$_DFF_P_/SE` in route-8 and route-9, whose cell and
  row neighbours the ECO did not move. The restart routes that net again and ends clean. The cause
  was not found, and the restart stays in the script with its reason.
- Release 1.2 meets hold with +3.8 ps at FF; the cause (a port budget reference that two-corner
  repair sessions picked 1.45 ps later than sign-off) is found and fixed for release 1.3, and its
  register skew of 98.6 ps came from a slow clock leaf given a second buffer stage
  (`runs/route-12.rst`).
- The macro gate proof leaves out a read and a write of one word at one edge; it rests on the
  models' simulation check, which does not catch one at the very first access after power-up
  values of zero (before the enables have been low for 5 ns) and is off in the scan shift check,
  where nothing reads the macro. The 128x64 collar's proof ran past its 20-minute limit while the
  models' old report line stood under ``FORMAL``; why that line sets the solver's time was not
  looked into.
- One mutant of the CI draw survives, client 4's BIST done flag raised early. It is proved not to
  change the register side (`make prove-mbist-done`), but sign-off's own proof does not finish.
- The SRAM macros have typical views only, so every figure through a macro (macro paths, power of
  the macros) is an estimate, and the kit's extraction has one corner.

## Tools

The project needs these tools on PATH, as installed on the chip machine: the `signoff` command (the
project's sign-off; only its `SIGNOFF PASS` counts), OpenROAD with OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout with its Python module, SymbiYosys with ABC and Yices (for the
mutant and macro gate proofs), Python 3.11 and GNU make, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`.

## Use

| Command | What it does |
|---|---|
| `make test` | The CI test: model tests, sign-off of lock, design, bench, coverage and mutants, the flow through global placement with its checks, the early sign-off run, the floorplan check with its bad case, and the collision check with its bad case, side by side with a log each in `build/gfpm/ci/`. Prints `N passed, N failed`. |
| `make model` | Reference model tests |
| `make bench` | The twelve bench runs in Verilator |
| `make bench-depths` | The R1 backlog run at `PREFETCH_DEPTH` 4, 8 and 12 |
| `make place report` | Synthesis, floorplan, scan, placement and timing reports |
| `make own-checks` | SLVT share, macro paths, clocks, scan shift, four-state simulation and the collision check |
| `make gds views` | The back end to GDS, then the hand-off views in `build/gfpm/views/` |
| `make signoff` | GDS and views, then the whole `signoff` run (recorded), the project's own checks with their bad inputs, the power split, the hold buffers by class with the count's bad case, the read-back of the views, the mutant proof and the macro gate proof |
| `make check-views` | Reads the views back as a parent would, sets ten ports' Liberty arcs against the flat timing, and fails where a view is optimistic by more than 2 ps |
| `make prove-mbist-done` | Proves that client 4's early BIST done flag leaves the register side unchanged, and refutes a bad case |
| `make prove-macro-gates` | Proves each collar with its macro clock gates equal to release 1.0's ungated collar, with the macro's model, and refutes a bad case (about 17 minutes) |
| `make power-groups` | Splits the power of the last recorded sign-off run by group, with the macros' clock pins apart (`power-groups-bad` is its bad case) |
| `make ir-probe` | Static drop of one rail on a stage (`IR_STAGE`, `IR_NET`), for judging a grid before routing |
| `make hold-classes` | The hold buffers of a stage by class and by the register, macro or port that drives each chain (`hold-classes-bad` is its bad case) |
| `make hold-paths` | The hold paths of a stage below a slack, with their clock arrivals, hold time, uncertainty, data delay and common clock cell, by class (`HOLD_STAGE`, `HOLD_MODE`, `HOLD_CORNER`, `HOLD_PARASITICS`) |
| `make check-spares` | Counts the spare cells of the laying stage's list in a database with their ties and distances (`check-spares-bad` is its bad case) |
| `make spares-image` | Draws the spare cells over the final layout |
| `make clock-pins` | Register clock arrivals of a stage with the latest and earliest pins' clock paths |
| `make metal-eco ECO_VARIANT=NAME` | Rewires spares on the final database from `flow/gfpm/patches/NAME.eco` in metal only |
| `make check-collision` | The macro models' collision check in a unit bench of both collars (`check-collision-bad` is its bad case) |

Build products go to `build/`. The bench figures are printed as `FIGURE name value` lines.
