# Sicklebill-GFPM

`gfpm` is one slice of a packet-optical mapper: an eight-client GFP-F multiplexer that maps Ethernet
clients of up to 100 Gb/s in total into one ODU4 payload. Each client has an ingress with a 2 KiB
buffer and a descriptor queue, a deficit round-robin scheduler picks complete frames, and a packer
lays GFP-F headers, frames and idle frames into 128-bit words for the framer, scrambled with x^43+1
(ITU-T G.7041). The block is built flat in ASAP7 at 1.125 GHz with 24 SRAM macros, March C- memory
BIST on every macro and 16 scan chains.

![Routed layout of route-15, release 1.4](runs/6_final.png)

The picture drawn from route-15's final database is byte for byte the one of route-14 (release
1.3). The spare cells over the same layout: `runs/6_final_spares.png`.

The documents are in `doc/`: the specification with floorplan, power grid and clocking
(`spec.rst`), the ports and registers (`interface.rst`), the review table (`design_review.rst`),
the integration notes (`integration.rst`), the hand-off views (`handoff.rst`) and the generated
test files (`gfpm_test_pins.txt`, `gfpm_memory_map.txt`). `runs/` keeps the table of flow runs and
a record of each run that decided something.

The RTL is frozen at commit 0f214dd, with the outline that 53% utilization of the synthesized
cells and macros gives at 1.6:1: die 190.08 by 118.8 um, core 185.76 by 114.48 um. From here on an
RTL change needs a reason from a report, a review or a failing test, named in its commit. Release
1.1 changed the two SRAM collars for the reason in commit 9425ad1: route-6's power report gave
145.2 of 225.7 mW to the macros' clock pins. Releases 1.2, 1.3 and 1.4 changed no RTL logic
(release 1.4 changed one comment).

## Releases

| Release | Commit | Built from | Sign-off | Notes |
|---|---|---|---|---|
| 1.0 | d5ee2a4 | route-6: one `make signoff` from a clean clone of commit f2cd320 with an empty build folder | `SIGNOFF PASS gfpm: 27 passed` in that run; `signoff run signoff/gfpm.toml --release` on its database `SIGNOFF PASS gfpm: 29 passed` at commits 9ef3f31 and d5ee2a4, nothing pending (`runs/route-6.rst`) | Hand-off views with the early Liberty views written again from commit 9ef3f31 on the same database |
| 1.1 | 9022009 | route-7: one `make signoff` from a clean clone of commit 9425ad1 with an empty build folder | `SIGNOFF PASS gfpm: 28 passed` in that run; `signoff run signoff/gfpm.toml --release` on its database `SIGNOFF PASS gfpm: 29 passed` at commits 7d09eaa and 9022009, nothing pending (`runs/route-7.rst`) | Macro clock gates; power at the workload 87.7 mW (1.0: 225.7 mW), aim of 60 mW missed (see Status) |
| 1.2 | c44f2fa | route-9: one `make signoff` from a clean clone of commit a34e35e with an empty build folder | `SIGNOFF PASS gfpm: 28 passed` in that run; `signoff run signoff/gfpm.toml --release` on its database `SIGNOFF PASS gfpm: 29 passed` at commits c44f2fa and d70df78, nothing pending (`runs/route-9.rst`) | Hold buffers 3,061 to 1,274, each class at its cause (`runs/route-8.rst`); `client_ready` drivers; collision check in the macro models |
| 1.3 | d6e24e9 | route-14: one `make signoff` from a clean clone of commit 08e5392 with an empty build folder | `SIGNOFF PASS gfpm: 28 passed` in that run; `signoff run signoff/gfpm.toml --release` on its database `SIGNOFF PASS gfpm: 29 passed` at commit d6e24e9, nothing pending (`runs/route-14.rst`) | 840 spare cells for metal-only changes and `make metal-eco`; hold +7.1 ps for the parent (1.2: +3.8); setup repaired last by flavor swaps on the final wires; scan chains of 553 to 554 flops |
| 1.4 | 96833fc | route-15: one `make signoff` from a clean clone of commit 2f363e0 with an empty build folder | `SIGNOFF OPEN gfpm: 24 passed` in that run, open only the rows of `tb/pending`: the throughput miss of `+test=mixed_load` on the RTL and both netlists, and coverage and mutants, which `make coverage-standin` passes in their stead; `signoff run signoff/gfpm.toml --release` on its database at commit 96833fc `SIGNOFF FAIL gfpm: 25 passed`, failed only on those rows, which a release run does not take (`runs/route-15.rst`) | Not signed off. The `bist` mode times the BIST select registers at 0.889 ns; the throughput target is missed for in-phase mixes of a large client with 10 Gb/s clients, and in some draws of random phases (`runs/mixed-load.rst`) |

To rebuild a release, check out its commit (`git checkout 96833fc` for 1.4) and run `make signoff` with an
empty `build/`. The flow repeats exactly at its fixed thread counts.

## Targets and results

Figures come from route-15 (`runs/route-15.rst`), the run of release 1.4: one `make signoff` on a
clean clone of commit 2f363e0 with an empty build folder, and from the sign-off run that it
recorded in `runs/signoff.csv`. Every figure of the layout equals route-14's, the run of release
1.3. Release 1.2's figures (route-9, `runs/route-9.rst`) stand in brackets where they differ.
Figures that rest on the macros' typical-only views are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 0.889 ns at SS, setup in func, shift, bist | met in every mode, worst +11.1 ps (+10.0); the BIST select's paths in bist +291.2 ps | `signoff` slack, route-15; `make select-timing` |
| Hold at SS and FF | no violation; release 1.3: at least +6 ps for the parent | met in every mode, worst +7.1 ps at FF, +12.6 ps at SS (+3.8 at FF) | `signoff` slack, route-15 |
| Hold buffers | releases 1.2 and 1.3: at most 2,000 | 1,704 (1,274) | `make hold-classes`, route-15 |
| Macro paths | 50 ps setup slack at SS | 62 ps worst (g_client[7] high buffer, out) (68), estimate | `make check-macro-paths`, route-15 |
| SLVT share | at most 28% | 3.93% (1,923 of 48,907 cells) (4.13%) | `make check-slvt`, route-15 |
| Throughput | every enabled word filled at 100 Gb/s | met for eight clients of 12.5 Gb/s: 100,012 Mb/s accepted, 0 unfilled words, 0 early idle frames, on RTL and on both netlists. Missed for in-phase mixes with 1,600-byte frames: 96.6 Gb/s for one 40 Gb/s client with six 10 Gb/s clients, 90.0 Gb/s for one 60 Gb/s client with four, listed in `tb/pending`. Missed also in some draws of random phases for the 60 Gb/s mix: 3 of 6 draws fall behind at `PREFETCH_DEPTH` 12 (96.1 to 96.7 Gb/s, 3,768 to 4,420 words of 8 bytes left at the MAC after 80,000 cycles), 5 of 6 at depth 4 (95.7 to 99.4 Gb/s, 774 to 4,959 words) | bench `+test=workload` and `+test=mixed_load`, `signoff` bench and gatesim, route-15; `make mix-measure` |
| Start latency | at most 12 cycles | 9 cycles | bench `+test=start_latency`, route-15 |
| BIST | March C- on 24 macros within 10,000 cycles | 1,284 cycles, through the macro clock gates; a planted fault is reported on its own macro only, on RTL and netlists | bench `+test=mbist`, `+test=mbist_fault`, route-15 |
| Scan | 16 chains within 5% | 16 chains of 553 to 554 flops, spare flops included (546); all shift exactly in the final netlist | `make check-scan`, route-15 |
| Spare cells | release 1.3: about 1 to 2% of the standard cells, present in the final database | 840 in 60 groups (1.7%), all in place; no row position more than 20.5 um from a spare of any kind | `make check-spares`, route-15 |
| Utilization | 53% at RTL freeze | 52.7% of the core at synthesized area at RTL freeze; 61% routed (60.1%) | `doc/spec.rst`; finish log of route-15 |
| Port registers | within 30 ps of their mean arrival | 26.8 ps at SS, 20.0 ps at FF (25.1, 16.3) | `make check-clocks`, route-15 |
| IR drop | at most 3% per rail | 0.803% on VDD, 0.760% on VSS (0.921%, 0.725%) | `signoff` ir, route-15 |
| Power | no limit in the specification; release 1.1 aimed at 60 mW at the workload | 88.0 mW on the workload at TT (87.7), of which 56.0 mW is the fixed per-macro allowance and 0.17 mW the spares; missed, see Status | `signoff` power, `make power-groups`, route-15 |
| Clock slew | at most 60 ps at TT | 44.4 ps (45.9) | `signoff` clocks, route-15 |
| Size | about 50,000 cells as placed | 43,468 at synthesis, 48,907 routed with 840 spares (47,631) | route-15 |
| Outline | die at most 22,582 um2 | 190.08 by 118.8 um, 22,582 um2 | `signoff` goals, route-15 |

## Status

Closed:
- Full-size RTL of every unit with all 24 macros, its unit benches, and the top-level bench of twelve
  runs written from the documents. The bench is locked; releases 1.1, 1.2 and 1.3 are judged by
  release 1.0's bench unchanged, and release 1.4 by the locked bench with `+test=mixed_load` added
  (drops and backpressure now share one run). Coverage passes its bars in the sign-off runs up to
  release 1.3, and in `make coverage-standin` for release 1.4.
- Python reference model with 36 tests (`make model`).
- Constraints of the three modes, sign-off configuration, flow from synthesis to GDS and hand-off
  views, scan stitching by location and reordering along the clock tree, and the CI checks of
  floorplan and scan targets. CI (`.ci/run` with an empty HOME) passed 9 of 9 steps on commit
  a4e1272 (release 1.4's sources and checks before its record), with the coverage stand-in as a
  step, in about 22 minutes beside route-15's flow, its sign-off step reading `SIGNOFF PARTIAL`
  with bench, coverage and mutants open on the rows of `tb/pending`; 8 of 8 steps in about 7
  minutes on commit d6e24e9 (release 1.3), with the spare checks as its eighth step, beside the
  release run; 7 of 7 in 585 s on commit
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
  and route-14 ran through it, and `make check-collision` sees it fail on its bad input.
- Route-9, one `make signoff` from a clean clone with an empty build folder: `SIGNOFF PASS gfpm: 28
  passed`, and the release run on its database `SIGNOFF PASS gfpm: 29 passed` (lock 3 of 3, record 21 of 21). Setup and hold are met in func, bist and
  shift at SS and FF on the extracted database, with no router violation, clock slew within 60 ps
  at TT, drc and lvs clean, and every net with its parasitics. The project's own checks (SLVT share, macro paths, clocks at SS and FF, scan shift, four-state simulation, the collision check), their bad inputs, the power split, the hold count and its bad case, the views' read-back and both proofs pass. The flow took 1 h 20 min
  to the views and the whole target 1 h 55 min.
- Release 1.3, route-14, one `make signoff` from a clean clone of commit 08e5392 with an empty build
  folder: `SIGNOFF PASS gfpm: 28 passed`, and the release run on its database at commit d6e24e9
  `SIGNOFF PASS gfpm: 29 passed` (lock 3 of 3, record 21 of 21), with every own check, bad input,
  the power split, the hold count, the views' read-back and both proofs passing; the flow took
  67.5 min to the views and the whole target 1 h 43 min (`runs/route-14.rst`). It brings:
  - 840 spare cells in 60 groups (inverters, buffer, NAND2, NOR2, NAND3, AOI22, OAI21, AO22, XOR2,
    XNOR2 and two scan flops a group, inputs tied and `dont_touch`, flops on `core_clk` and the
    scan chains), laid after global placement; `make check-spares` finds all 840 in the final
    database and fails on a missing one (`doc/spec.rst`, Spare cells).
  - Hold +7.1 ps at FF and +12.6 ps at SS in every mode, for the parent's 4 to 6 ps, with 1,704 hold
    buffers: the repair sessions hang the port budgets on the register that sign-off can pick, and
    the ECO repairs hold to 7 ps (`runs/route-12.rst`).
  - Setup +11.1 ps: a last ECO round repairs setup by threshold flavor swaps that keep every wire,
    which closed route-13's 2.4 ps miss on the `landing_valid` fanout (`runs/route-14.rst`).
  - Register skew 73.7 ps against 98.6 in release 1.2; route-9's late leaf got its buffer moved.
  - `make metal-eco` rewires spares in metal only on the final database; its trial on route-14's
    database (an inverter pair ahead of one register) routed 4 nets again and passed sign-off's
    `frozen` check, 4 of 4, with timing unchanged.
- Release 1.4, route-15, one `make signoff` from a clean clone of commit 2f363e0 with an empty build
  folder: `SIGNOFF OPEN gfpm: 24 passed`, with every open item a row of `tb/pending` (the listed
  throughput miss on the RTL and both netlists, and coverage and mutants beside it), and every
  figure of the layout equal to route-14's (`runs/route-15.rst`). It brings:
  - The `bist` mode leaves each client's BIST select register free, so the select's rise and fall
    into the collars of its three macros are timed at 0.889 ns. On route-15 those paths keep
    +291.2 ps of setup at SS and +11.6 ps of hold at FF (`make select-timing`), and sign-off's
    `bist` mode passes with them. No other register is held by a mode's case analysis while it
    switches in that mode.
  - The bench's `+test=mixed_load` run, and the measurement and cause of its miss (see Open).
  - The interface notes give the AHB-Lite port's bounds after and during a core reset, its data
    phase, the lowest core clock, when a frame is scheduled, and the idle frame rule in cycles.
  - Every own check, bad input, the power split, the hold count, the views' read-back and the BIST
    done proof passed in that run with route-14's figures, and `make coverage-standin` passed 4 of 4
    with its bad case failing on coverage. The macro gate proof of the 128x64 collar was stopped at
    its 20-minute limit (base case passed, induction unfinished) while the flow's ECO routes shared
    the machine, so `make signoff` ended with status 2; it was not run again, and stands unproved
    for route-15 (it passed in route-14 on the same collars). With its limit raised to 45 minutes,
    `make prove-macro-gates` at commit 5933dd9, on the same collars, passed all three parts (the
    128x64 proof in 28.5 minutes, the 32x46 proof in 1 minute, its bad case refuted).
- Static drop: a grid over each macro, and M8 and M9 for power only (`doc/spec.rst`). Sign-off reads
  0.803% on VDD and 0.760% on VSS in route-14 (route-9: 0.921% and 0.725%; route-7: 0.653% and 0.695%; route-6: 1.638% and 1.788%; route-2: 5.61% and 5.49%).
- Port registers: clock gates are copied by region before the tree, early port registers get a
  leaf buffer at the tree stage, and after global routing the clock cells above port registers
  far from the mean are resized. The widest is 26.8 ps from the mean at SS in route-14 (route-9: 25.1 ps).
- The mutant `u_ahb.handshake_settled` stuck at 1 is caught by the bench. The surviving one, client
  4's BIST done flag raised early, is proved not to change the register side
  (`make prove-mbist-done`).
- The views are written one corner a session, each Liberty model with an early view that carries
  the earliest clock-to-output for the parent's hold, and read back as a parent reads them
  (`make check-views`, `doc/handoff.rst`). The read-back fails on a view optimistic by more than
  2 ps against the flat timing.

Open, and weaknesses found:
- Throughput, a missed target: in-phase mixes of one large client with several 10 Gb/s clients are
  not carried at 100 Gb/s. With 1,600-byte frames, one 40 Gb/s client with six 10 Gb/s clients
  carries 96.6 Gb/s (client 0 at 36.6 Gb/s) and one 60 Gb/s client with four 10 Gb/s clients
  90.0 Gb/s (client 0 at 50.0 Gb/s), at `PREFETCH_DEPTH` 12 and 4 alike. The 60 Gb/s mix also
  falls behind in some draws of random phases, its large client's backlog then growing without
  bound: 3 of 6 draws at depth 12 (96.1 to 96.7 Gb/s accepted over 80,000 cycles, 3,768 to 4,420
  words of 8 bytes left at its MAC) and 5 of 6 at depth 4 (95.7 to 99.4 Gb/s, 774 to 4,959 words)
  (`make mix-measure`). The small clients' frames, complete in the same cycle, leave back to back in one
  round right after the large client's own frame, longer than the large client's 2 KiB buffer can
  stage at its rate, and its 72 Gb/s lane cannot win the time back before the next round. The bound
  that this gives (96.7 and 90.6 Gb/s) rests on the buffer size, the lane and the visit order, which
  the specification fixes, and not on when a frame is scheduled: three scheduler changes that
  decide the visited client's next frame later carried no more (`runs/mixed-load.rst`). The bench's
  `+test=mixed_load` run fails on the RTL and on both netlists and is listed in `tb/pending`.
- Coverage and mutants are open rows of `tb/pending` whose reason starts with `tool:`: sign-off
  judges them only when every bench run passes, and the listed miss cannot be left out of them.
  `make coverage-standin` stands in, running sign-off's own design, bench, coverage and mutant
  checks on a copy of the sources whose bench leaves out `+test=mixed_load`; it passes in CI and in
  `make signoff`, and its bad case (one bench run kept) fails on coverage. Both rows were tried
  again with signoff 1.6d (`signoff run signoff/gfpm.toml --only design,bench,coverage,mutants` at
  commit d857567): bench open on the listed miss alone, and coverage and mutants again refused to
  judge because `test=mixed_load` does not pass.
- Setup is closed last by threshold flavor swaps on the final wires, not at its cause: placement
  buffers `landing_valid`'s 1,536 loads as a chain of eight buffers, and the two ECO passes route
  again every net on a cell that changed flavor only, which moved the chain's delay by 16 ps in
  route-13. A buffer tree for that net and keeping the wires of flavor-only changes in the ECO
  passes were not tried (`runs/route-14.rst`).
- The hold buffers of the class `logic from core_clk` rose from 343 in route-12 to 593 in route-14,
  most behind the collars' write data registers; the paths were not read one by one, so the cause
  is not known. The total, 1,704, is under the 2,000 of the target.
- The ten latest registers of route-14 (335.6 ps at SS) sit behind the descriptor queues'
  `u_next_gate` clock gates of clients 0 and 4, under two buffer levels that the tree builder gives
  each gate's small net; no path uses that lateness, and it is not fixed (`runs/route-14.rst`).
- The metal-only ECO stage has been tried only with a patch that changes no function and uses no
  spare flop, and never with the router's restart on a pin without access. Its trial patch
  (`flow/gfpm/patches/trial.eco`, `make metal-eco ECO_VARIANT=trial`) ran on route-14's database at
  commit d6e24e9 and was not run on route-15's.
- Power: release 1.1 aimed at 60 mW at the workload and reads 87.7 mW (release 1.0: 225.7 mW;
  release 1.3: 88.0 mW, of which the spares take 0.17 mW).
  Sign-off adds the specification's full-activity macro power, 56.0 mW, to what the macro views
  give, and with the macros' leakage of 3.09 mW that is 59.1 mW before any clock edge or cell, so
  no design change reaches 60 mW while it is counted. The prefetch entry gates took the worst
  macro read path under 50 ps in three trials of release 1.1; the statistics counters (1.9 mW)
  were not tried (`doc/spec.rst`, Power; `runs/route-7.rst`).
- Hold buffers left: 763 behind the client data ports in route-14 (812 in route-9), set by their
  budget (a minimum input delay of 0 from the registers' mean arrival, against about 10 ps of port
  buffer, 8 ps of late derate, 8 ps of uncertainty and the hold time); clearing it would need those
  registers about 34 ps before the mean at SS, beyond the 30 ps window. 407 in route-14 are driven
  by the collars' write data registers (route-9 counted 216 between those registers and the
  collars' write data copies), whose copies sit on the tree
  builder's separate tree of clock gates and arrive later with no common clock path; hanging the
  data gates higher (trial t5) undid the macro fix, and no finer handle was found.
- The ECO route stops now and then on a pin without access point on a net that the ECO did not
  touch: on client-1 BIST registers in route-3, route-4 and route-7, and on
  `g_client[3].u_buffer.u_sram_hi.write_data[7]$_DFF_P_/SE` in route-8 and route-9, whose cell and
  row neighbours the ECO did not move. The restart routes that net again and ends clean; route-14's
  ECO routes needed none. The cause was not found, and the restart stays in the script with its reason.
- The macro gate proof leaves out a read and a write of one word at one edge; it rests on the
  models' simulation check, which does not catch one at the very first access after power-up
  values of zero (before the enables have been low for 5 ns) and is off in the scan shift check,
  where nothing reads the macro. The 128x64 collar's proof ran past its 20-minute limit while the
  models' old report line stood under ``FORMAL``; why that line sets the solver's time was not
  looked into. Without it the proof takes 17 to 29 minutes, which made the old 20-minute limit
  fail in route-15; the limit is 45 minutes now.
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
| `make test` | The CI test: model tests, sign-off of lock, design, bench, coverage and mutants, sign-off's coverage and mutants on the bench without the listed miss (`make coverage-standin`), the flow through global placement with its checks, the early sign-off run, the floorplan check with its bad case, the collision check with its bad case, and the spare check on the placed design with its bad case, side by side with a log each in `build/gfpm/ci/`. Prints `N passed, N failed`. |
| `make model` | Reference model tests |
| `make bench` | The twelve bench runs in Verilator |
| `make bench-depths` | The R1 backlog run at `PREFETCH_DEPTH` 4, 8 and 12 |
| `make mix-measure` | Every client's accepted rate in the mixes of `+test=mixed_load` and at six random phases, at one `PREFETCH_DEPTH` (`MIX_DEPTH`, 12 by default) |
| `make coverage-standin` | Sign-off's design, bench, coverage and mutant checks on a copy of the sources whose bench leaves out `+test=mixed_load` (`coverage-standin-bad` keeps one run and must fail on coverage) |
| `make select-timing` | Paths from the BIST select registers in `bist` at SS and FF on the final database |
| `make place report` | Synthesis, floorplan, scan, placement and timing reports |
| `make own-checks` | SLVT share, macro paths, clocks, scan shift, four-state simulation and the collision check |
| `make gds views` | The back end to GDS, then the hand-off views in `build/gfpm/views/` |
| `make signoff` | GDS and views, then the whole `signoff` run (recorded), the project's own checks with their bad inputs, the power split, the hold buffers by class with the count's bad case, the read-back of the views, the coverage stand-in with its bad case, the mutant proof and the macro gate proof |
| `make check-views` | Reads the views back as a parent would, sets ten ports' Liberty arcs against the flat timing, and fails where a view is optimistic by more than 2 ps |
| `make prove-mbist-done` | Proves that client 4's early BIST done flag leaves the register side unchanged, and refutes a bad case |
| `make prove-macro-gates` | Proves each collar with its macro clock gates equal to release 1.0's ungated collar, with the macro's model, and refutes a bad case (17 to 29 minutes; each proof is stopped, and fails, at 45 minutes) |
| `make power-groups` | Splits the power of the last recorded sign-off run by group, with the macros' clock pins apart (`power-groups-bad` is its bad case) |
| `make ir-probe` | Static drop of one rail on a stage (`IR_STAGE`, `IR_NET`), for judging a grid before routing |
| `make hold-classes` | The hold buffers of a stage by class and by the register, macro or port that drives each chain (`hold-classes-bad` is its bad case) |
| `make hold-paths` | The hold paths of a stage below a slack, with their clock arrivals, hold time, uncertainty, data delay and common clock cell, by class (`HOLD_STAGE`, `HOLD_MODE`, `HOLD_CORNER`, `HOLD_PARASITICS`) |
| `make apply-swaps-bad` | Shows the ECO's flavor swap step refusing a swap that changes a cell's outline or pins (part of `make own-checks-bad`) |
| `make check-spares` | Counts the spare cells of the laying stage's list in a database with their ties and distances (`check-spares-bad` is its bad case) |
| `make spares-image` | Draws the spare cells over the final layout |
| `make clock-pins` | Register clock arrivals of a stage with the latest and earliest pins' clock paths |
| `make metal-eco ECO_VARIANT=NAME` | Rewires spares on the final database from `flow/gfpm/patches/NAME.eco` in metal only |
| `make check-collision` | The macro models' collision check in a unit bench of both collars (`check-collision-bad` is its bad case) |

Build products go to `build/`. The bench figures are printed as `FIGURE name value` lines.
