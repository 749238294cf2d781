Release 1.1: macro clock gates (route-7)
========================================

Route-7 is one ``make signoff`` on a clean clone of commit 9425ad1 with an empty build folder, 6
threads to placement and 8 after it: synthesis to GDS, the views, the whole sign-off run
(``--record``), the project's own checks with their bad inputs, the power split, the views'
read-back, the mutant proof and the macro gate proof. Commit 9425ad1 puts a clock gate in front of
each macro clock pin (``rtl/gfpm_sram_128x64.sv``, ``rtl/gfpm_sram_32x46.sv``) and hangs the
gates in the clock stage (``flow/lib/cts.tcl``, ``flow/gfpm/clock.tcl``); ``doc/spec.rst`` gives
the reason and the design under Clock gates and Power. A copy of the locked limits stood beside
the clone, so ``lock`` was compared too.

Trials at the clock tree
------------------------

Before the run of record, the change was judged at the clock tree and the global route in trial
build folders, from commit 9756f26 with the collar gates and the flow edits of the day (6 threads
to placement, 6 after it for trial A and 8 for trial B). Each trial was stopped once its tree or
its global route had been read.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Macro pins at SS after the tree, mean / max (ps)
     - Worst macro read path after the tree (ps)
     - Verdict
   * - release 1.0 (route-6)
     - BUFx16f beside each macro on the leaf net of its collar's write data gate
     - 235.8 / 249.4
     - 66
     - reference
   * - A1
     - macro gates (ICGx5) on that leaf net
     - 252.5 / 271.1
     - 55
     - the gates load the leaf and slow its edge
   * - B1
     - A1 and a clock gate for each prefetch entry
     - 254.7 / 277.8
     - 34 (client 1 low buffer macro into ``prefetch_head_data``)
     - fails the 50 ps
   * - A2, B2
     - gates one tree level higher
     - 256.0 / 305.3 (A2)
     - not read
     - port registers 63.2 and 74.9 ps from their mean, and slew misses on the upper nets
   * - A3
     - ICGx8DC on the leaf net
     - 248.1 / 270.2
     - 41
     - its larger input loads the leaf more
   * - B3
     - A3 and the prefetch entry gates
     - 249.6 / 282.0
     - 20
     - fails the 50 ps
   * - A4 (this run)
     - a BUFx8 per macro beside the leaf buffer, on its input, driving the macro's two ICGx5 gates
     - 237.9 / 262.6
     - 74
     - taken
   * - B4
     - A4 and the prefetch entry gates
     - 244.5 / 279.4
     - 36 (client 1 low buffer macro into ``prefetch_head_data``)
     - fails the 50 ps

In A3 the leaf buffers that fed the gates drove 10 to 12 clock pins, 53 to 72 fF, with edges of
94 to 122 ps at SS, and the gates then took 95 to 112 ps. The global route of A4 had no overflow,
and after its repair setup read +9.72 ps and hold +4.53 ps (route-6: +10.40 and +4.91); the port
register step resized no cell, the widest register 16.6 ps from the mean.

The prefetch entry gates (B) were the second power attempt: route-6's report gives the 1,536
entry flops 2.08 mW, the largest share of register power, while an entry is written in about one
cycle of nineteen. In three trials they took the worst macro read path into the prefetch head
register under the specification's 50 ps, always from client 1's low buffer macro, so they are
not in this release.

Where the gates sit and when the macro pins are clocked
-------------------------------------------------------

``flow/lib/cts.tcl`` takes the 48 gates off ``core_clk`` before the tree. After the tree, for each
macro it finds the leaf buffer that drives the clock of the collar's write data gate, places a
BUFx8 (``clkbuf_macro_*``) beside it on that leaf buffer's input, and drives from it the macro's
two gates, resized to ICGx5 and placed beside the macro's pins, 3 um west of a macro whose pins
face west and 2 um east of one whose pins face east, at the pins' height and one row below; detailed
placement then legalizes them. The 4_1_tree log lists each of the 48 gates with its buffer.

Clock arrival at the macro pins of the final database against release 1.0 (mean over the 48
pins of the final database in route-7 and the 48 of route-6; the stage summary counts 72 macro
clock sinks, the gates' inputs included):

.. list-table::
   :header-rows: 1

   * - Corner
     - Macro pins, route-7 mean / max (ps)
     - Macro pins, route-6 mean / max (ps)
     - Registers of core_clk, route-7 mean (ps)
     - Registers of core_clk, route-6 mean (ps)
   * - SS
     - 254.9 / 282.2
     - 242.9 / 263.4
     - 285.8
     - 280.8
   * - TT
     - 189.3 / 215.4
     - 179.3 / 197.6
     - 211.7
     - 207.1
   * - FF
     - 152.8 / 177.2
     - 143.2 / 160.7
     - 170.0
     - 165.2

After the tree the macro pins came at 237.9 ps at SS on average (route-6: 235.8), and after
routing and both ECO passes at 254.9 ps, 12.0 ps later than route-6's, with the register mean
5.0 ps later. The worst macro read path kept 56 ps at SS (``make check-macro-paths``, route-6:
63 ps), from ``g_client[4].u_buffer.u_sram_hi.u_macro``. The write data into the macros keeps its
hold: sign-off's worst hold is +10.0 ps (route-6: +7.9 ps on write data into a macro), and the
hold repair put 21 buffers on paths into macro pins (class "macro" below; 2 in route-6).

Flow
----

The global route had no overflow; after its repair setup read +9.72 ps and hold +4.53 ps. The
port register step resized no clock cell (widest register 16.6 ps from the mean on the global
routes) and its hold step inserted 140 buffers. The detailed route took 23.1 min and ended with
no violation, ``func`` at -50.9 ps at SS on its extraction (route-6: -58.26 ps). The first ECO
pass inserted 591 hold buffers in ``func`` and 457 in ``shift``, the second 3 and 10. The first
ECO route stopped once on a pin without access point, DRT-1231 on
``g_client[1].bist_desc_compare$_SDFF_PP0_/SI``, a net that the ECO did not touch, and the
restart in ``flow/backend.mk`` routed that net anew and ended with no violation. It is again a
client-1 BIST register, as in route-3 and route-4 (``g_client[1].bist_address[1]$_DFF_P_/SE``);
the cause is still not found. The final database has 49,413 cells (route-6: 48,920), setup at
+11.4 ps and hold at +10.0 ps in sign-off's timing. Scan stitching by location put ``hclk`` flops
in six chains instead of five, so there is one more lockup latch, ``hclk`` has 94 clock sinks
(93) and the clock-crossing exceptions cover 316 endpoints (308).

Sign-off
--------

``make signoff`` ran ``signoff run signoff/gfpm.toml -j 6 --record`` on the final database, GDS
and synthesized netlist. From its log:

.. code-block:: text

   PASS  power        4 of 4 items passed, 369 s
   PASS  ir           2 of 2 items passed, 559 s
   PASS  mutants      2 of 2 items passed, 860 s
   PASS  clocks       24 of 24 items passed, 1288 s
   figures: ... synth_cells=43468 die_area_um2=22582 core_area_um2=21266 cell_area_um2=7462.3
   wire_length_um=6.6214e+05 power_mw=87.668 period_ns=0.889 setup_slack_ns=0.01138
   hold_slack_ns=0.010014 timed_endpoints=67101 exceptions=14 excepted_endpoints=316 ...
   SIGNOFF PASS gfpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed too, ``lock`` among them (3 of 3). ``record`` wrote the 19 figures to
``signoff.csv``, committed with this record. Power was 87.67 mW at the workload at TT (route-6:
225.71 mW), with 100% of 185,883 pins annotated. The drop read 0.653% (4.57 mV) on VDD and 0.695%
(4.87 mV) on VSS against 3% (route-6: 1.638% and 1.788%). The bench's figures held: 100,010 Mb/s
accepted, no unfilled word, no early idle frame, start latency 9 cycles, BIST 1,284 cycles, and
the mutants 30 of 30 over all modules and 19 of 20 in control logic, with client 4's early BIST
done (survivor 110) the one survivor, as in release 1.0.

Power by group, from ``make power-groups`` on this run and on route-6's (mW):

.. code-block:: text

   group                                         route-6   route-7
   clock network (buffers and gates)               7.14      6.52
   registers                                      10.40     10.45
   combinational logic                             3.75      3.87
   macros: clock pins rclk and wclk              145.24      7.65
   macros: other pins                              0.08      0.09
   macros: leakage                                 3.09      3.09
   macros: fixed allowance per macro (limits)     56.00     56.00
   total                                         225.71     87.67

   per buffer macro: 0.079 reads and 0.079 writes a cycle; rising edges a cycle at rclk and wclk
   1 in route-6, 0.079 in route-7; descriptor macros: no access, 1 edge a cycle in route-6, none
   in route-7

The aim of 60 mW is missed. The allowance and the macros' leakage come to 59.1 mW before any
clock edge or cell (``doc/spec.rst``, Power).

The project's own checks, their bad inputs, the power split, the read-back and the proofs, in the
order that ``make signoff`` ran them:

.. code-block:: text

   slvt PASS: 1928 of 49413 standard cells are SLVT, 3.90% (at most 28%)
   macro paths PASS: worst 0.056 ns (g_client[4].u_buffer.u_sram_hi.u_macro, out), 0 of 48 macro sides under 0.050 ns
   port registers core_clk PASS: 728 registers, widest 21.8 ps from the mean of 285.8 ps (SS)
   port registers hclk PASS: 64 registers, widest 5.2 ps from the mean of 89.4 ps (SS)
   port registers core_clk PASS: 728 registers, widest 18.6 ps from the mean of 170.0 ps (FF)
   port registers hclk PASS: 64 registers, widest 4.4 ps from the mean of 55.6 ps (FF)
   scan PASS: all 16 chains shift exactly, 1156 cycles at 5 ns
   xcheck PASS: no unknown bit on the control outputs in 286 core and 125 fabric cycles after reset, ID read twice
   own checks PASS
   slvt_bad PASS, macro_paths_bad PASS, clocks_no_tree PASS, clocks_late PASS, scan_bad PASS, xcheck_bad PASS
   own checks on bad inputs PASS
   power groups PASS
   power_groups_bad PASS: power groups FAIL: instances 31.668 mW and allowance 40.000 mW do not add up to 87.668 mW
   chains_bad PASS, no_vdd PASS, late_as_early PASS
   mbist done proof PASS: the register side is unchanged, and the bad case is refuted
   SBY [gates_128x64] DONE (PASS, rc=0), 21:48
   SBY [gates_32x46] DONE (PASS, rc=0), 21:37
   SBY [gates_32x46] DONE (FAIL, rc=2), 21:37 (the bad case)
   macro gate proof PASS: both collars equal release 1.0's, and the bad case is refuted

``make signoff`` ended with exit status 0 at 22:12 UTC, 1 h 59 min after it began.

``make hold-classes`` on the final database counted 3,061 hold buffers (route-6: 2,676):

.. code-block:: text

   class          from       to         route-7   route-6
   logic          core_clk   -             1290       967
   logic          port       -              785       770
   scan shift     core_clk   core_clk       403       457
   register D     -          core_clk       388       324
   logic          hclk       -              102        86
   logic          -          -               58        59
   macro          -          -               21         2
   scan shift     -          core_clk         9         8
   scan shift     hclk       hclk             3         -
   scan enable    -/port     core_clk         1         3
   register D     hclk       hclk             1         -

Most of the 385 more are logic from ``core_clk`` registers, repaired by the first ECO pass (591
buffers in ``func`` against 240 in route-6). Counted by the register that drives them (a variant
of ``scripts/hold_classes.tcl`` run on both final databases, not committed), they sit after the
client data port registers ``u_sram_hi.write_data`` (298 against 76), after the descriptor
collars' ``write_data_q`` (182 against 133) and address registers (198 against 108), and after
the buffer collars' address registers (139 against 102), that is on the way into the collars and
their macros. The macro clock pins of the routed tree come 12 ps later at SS and 10 ps later at
FF than in route-6, which would explain the paths into the macros; the paths were not read one
by one, so this is not shown.

Views
-----

``make signoff`` wrote the views of this database (``doc/handoff.rst``). The read-back passed at
SS, TT and FF: inputs exact, outputs at most 0.7 ps shorter than flat, late and early. Each
corner's early view moves the outputs by at most 75.7 ps (SS), 52.2 ps (TT) and 38.7 ps (FF),
at ``ahb_resp`` falling (route-6: 75.8, 52.2 and 38.4 ps). The abstract is byte for byte
route-6's, and the netlist view has the same ports. The memory map came out as committed; the
test pin file changed with the scan chains (one more lockup latch) and is committed from this
run. ``client_ready[0]``'s clock-to-output grew to 597.8 ps at SS
(route-6: 451.3 ps), since its register's output now drives 11.3 fF of wire and two loads
through a slow edge; the port budget still holds.

Release run
-----------

``signoff run signoff/gfpm.toml -j 6 --release`` on route-7's final database, from a clone of commit
7d09eaa (which records route-7's figures in ``signoff.csv``) beside a copy of the locked limits,
ran from 22:01 to 22:21 UTC, beside the last own checks of ``make signoff``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS gfpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of ``signoff.csv`` lay within its bar, and nothing was pending (``tb/pending`` holds
no row). The release run was repeated on the same database from a clone of commit 9022009,
which records route-7 and is release 1.1; it ran from 22:24 to 22:42 UTC, beside the CI run of
that commit, and gave the same verdict, ``SIGNOFF PASS gfpm: 29 passed``, with ``lock`` 3 of 3 and
``record`` 21 of 21. ``.ci/run`` with an empty HOME on a clean clone of 9022009 passed 6 of 6
steps in 454 s.

Stage times
-----------

From ``logs/times.txt`` of the build folder:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Synthesis, floorplan and scan swap
     - 1.7 min
   * - Global placement, stitching, detailed placement
     - 6.4 min
   * - Clock tree, chain reorder, three repair rounds
     - 6.2 min
   * - Global route with repair
     - 4.7 min
   * - Port register clocks: resize, then hold on the new routes
     - 1.7 min
   * - Detailed route
     - 23.1 min
   * - ECO pass 1 (three rounds, route with one restart)
     - 20.6 min
   * - ECO pass 2 (three rounds, route)
     - 12.8 min
   * - Fill and final database, GDS
     - 0.8 min
   * - Views and test files
     - 1.9 min
   * - Sign-off run
     - 21.5 min
   * - Own checks, bad inputs, power split, read-back and mutant proof
     - about 13 min

The macro gate proof ran beside the sign-off run, from 21:37 to 21:48 UTC. The flow took 1 h 24
min from the empty folder to the views (20:13 to 21:37 UTC), with the stage reports of each stage
included there but not in the table, and the whole target 1 h 59 min. Route-6 took 1 h 51 min to
the views, with the CI run and a trial beside it in its first hour.
