Closure run: port register clocks resized on the global routes (route-5)
========================================================================

Route-5 is one ``make signoff`` on a clean clone of commit a8fde2f with an empty build folder, 6
threads to placement and 8 after it, from synthesis to GDS, the views, the whole sign-off run
(``--record``) and the project's own checks with their bad inputs, the views' read-back and the
mutant proof. Its flow is route-4's with one new step between global and detailed routing, which
resizes the clock cells above port registers that the global routes show far from their clock's
mean. Route-4 (``route-4.rst``) ran beside it.

Clock: port registers on the global routes
------------------------------------------

Route-3 missed the plan's 30 ps for port registers on one register,
``g_client[1].u_buffer.u_sram_lo.write_data_q[9]``, 39.3 ps after the mean at SS. The tree stage
had put every port register within 16.7 ps of the mean on the placement estimate, so the miss came
from the routed clock wires. To see where, the clock arrivals of route-2's registers were read at
three points: the tree stage on the placement estimate, the global route on the estimate from its
routes (``estimate_parasitics -global_routing``), and the routed database on its extraction. Each
register's offset from its clock's mean was compared with the routed one:

.. list-table::
   :header-rows: 1

   * - Estimate, route-2's 8,682 ``core_clk`` sinks
     - rms error of the offset
     - largest error
   * - placement (tree stage)
     - 6.8 ps
     - 19.8 ps
   * - global routes
     - 3.6 ps
     - 11.3 ps

The errors belong to whole branches, not to places on a leaf: the late registers of route-2 sat
below trunk nets that the router took 2 to 3 times the distance between their pins (for example
``clknet_1_0__leaf_core_clk``, 77 um from driver to sink and 240 um routed over M4 to M7), and a
wire delay of 13.5 ps on the estimate became 21.8 ps routed. A leaf's own wire does not explain
it: timing the leaves at the routed resistance per micron changed the error by nothing.

So the port registers are judged again where the routes are known. A step between global and
detailed routing (``ROUTE_STEP=clock``, ``5_1_clock_sized``) reads the global routes at SS and, for
each port register more than 20 ps from its clock's mean, tries each buffer and clock gate above it
with at most 256 clock pins below it one size up (late) or down (early), keeps the one that brings
the register nearest the mean, and repeats (``size_port_register_clocks`` in
``scripts/backend_timing.tcl``). The limit on the pins below keeps a change local, so the mean does
not move; a first version without it resized trunk buffers and chased the mean. The resized cells
are legalized and their nets routed again, and a second session (``ROUTE_STEP=clock_hold``,
``5_1_clock``) repairs the hold that the earlier launches cost, at SS and FF, since the resizer
cannot repair in the session that resized (EST-0104).

The step on route-5's global routes, from ``logs/5_1_clock_sized.log``:

.. code-block:: text

   port register clocks: 2 port registers beyond 20 ps of their clock's mean
   port register clocks: g_client[1].u_buffer.u_sram_lo.write_data_q[9]$_DFF_P_/CLK (core_clk) +35.2 ps
   port register clocks:   clkbuf_3_6__f_g_client\[1\].u_buffer.u_sram_lo.data_clock BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, +29.9 ps
   port register clocks:   g_client\[1\].u_buffer.u_sram_lo.u_data_gate.u_cell ICGx1_ASAP7_75t_L to ICGx2_ASAP7_75t_L, +25.0 ps
   port register clocks:   clkbuf_0_g_client\[1\].u_buffer.u_sram_lo.data_clock BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, +20.5 ps
   port register clocks:   no resize brings it nearer
   port register clocks: u_regs.count_high[319]$_SDFF_PP0_/CLK (core_clk) +27.2 ps
   port register clocks:   clkbuf_5_15__f_core_clk_regs BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, +20.3 ps
   port register clocks:   clkbuf_leaf_165_core_clk_regs BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L, +17.2 ps
   port register clocks: 1 port registers beyond 20 ps of their clock's mean
   port register clocks: g_client[1].u_buffer.u_sram_lo.write_data_q[9]$_DFF_P_/CLK (core_clk) +20.7 ps
   port register clocks:   no resize brings it nearer
   port register clocks: 5 cells resized, widest now +20.7 ps at g_client[1].u_buffer.u_sram_lo.write_data_q[9]$_DFF_P_/CLK

The same register was 35.2 ps late on route-4's global routes and 38.9 ps late after its detailed
route, so the global routes had it within 4 ps. The resized cells moved other launches earlier:
106 endpoints then missed hold by up to 10.4 ps at SS (scan shift paths out of the resized
leaves among them), and the hold step inserted 104 buffers, which left +5.0 ps.

The widest port register from its clock's mean, as the flow's stage reports give it:

.. list-table::
   :header-rows: 1

   * - Database
     - SS
     - TT
     - FF
   * - route-4, ``5_route`` (no resize)
     - 38.9 ps
     - 27.9 ps
     - 23.8 ps
   * - route-4, ``6_final``
     - 39.0 ps (``make check-clocks``)
     -
     - 23.9 ps (``make check-clocks``)
   * - route-5, ``5_route``
     - 22.9 ps
     - 17.8 ps
     - 16.8 ps
   * - route-5, ``6_final``
     - 22.8 ps
     - 17.8 ps
     - 16.8 ps

``hclk``'s port registers stay within 4.4 ps at SS. The clock slew at TT is 40.5 ps at most.

Routing and ECO
---------------

The global route had no overflow (36.6% usage). After the clock steps, detailed routing took 56.1
minutes (53.6 in the router) and ended with no violation. On its extraction ``func`` read
-58.3 ps at SS, again on the fan-out of ``u_prefetch.landing_valid`` to the prefetch data enables
(route-3: -79.6 ps), and 6.0 ps of hold at FF. The first ECO pass repaired them, inserting 240 hold
buffers in ``func`` and 528 in ``shift``; its route took 24 minutes and, unlike route-3 and route-4,
did not stop on a pin without access point. The second pass inserted 7 and 15 hold buffers and
its route took 20 minutes with no violation.

Timing of ``6_final`` on its own extraction, from the flow's reports:

.. code-block:: text

   mode   corner  setup WNS   setup TNS  fails  hold WNS   hold TNS  fails  slew   cap
   func   SS            0.0         0.0      0       0.0        0.0      0     0     0
   func   FF                                         0.0        0.0      0     0     0
   bist   SS            0.0         0.0      0       0.0        0.0      0     0     0
   bist   FF                                         0.0        0.0      0     0     0
   shift  SS            0.0         0.0      0       0.0        0.0      0     0     0
   shift  FF                                         0.0        0.0      0     0     0

   Worst setup paths, func at SS
       10.3  u_core_reset_sync.sync_stage2$_DFF_P_/QN -> u_regs.count_high[554]$_SDFF_PP0_/D

   clock     sinks       count   min_ps  mean_ps   max_ps  port_ps  slew_ps
   hclk      registers      93    101.3    105.3    109.7      4.4     37.9      (SS)
   core_clk  registers    8658    243.1    280.8    326.8     22.8     44.9      (SS)
   core_clk  registers    8658    178.2    207.1    240.8     17.8     40.5      (TT)
   core_clk  registers    8658    140.8    165.2    194.3     16.8     39.5      (FF)

The report prints 0.0 for a met figure.

Hold buffers by class
---------------------

``make hold-classes`` on route-5's ``6_final``: 2,676 hold buffers (route-3: 2,674; route-2:
3,938). Scan shift from ``core_clk`` to ``core_clk`` takes 457 (route-3: 465, route-2: 1,760),
logic from a ``core_clk`` register 967, logic from an input port 770, register data from logic
324, logic from an ``hclk`` register 86, and 72 other. The 104 buffers of the clock step are among
them. The classes of input ports and of shift capture from ``hclk`` keep the causes given in
``route-3.rst``.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/gfpm.toml -j 6 --record`` on the final database, GDS
and synthesized netlist (the figures are in ``signoff.csv``, written by that command):

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1206 s
   PASS  parasitics   3 of 3 items passed, 1199 s
   PASS  power        4 of 4 items passed, 1558 s
   PASS  ir           2 of 2 items passed, 1959 s
   PASS  gatesim      24 of 24 items passed, 2374 s
   PASS  drc          3 of 3 items passed, 2383 s
   PASS  mutants      2 of 2 items passed, 2549 s
   PASS  clocks       24 of 24 items passed, 2968 s
   figures: ... cell_area_um2=7416.2 wire_length_um=6.4735e+05 power_mw=225.71 period_ns=0.889
   setup_slack_ns=0.010288 hold_slack_ns=0.00785 ...
   SIGNOFF PASS gfpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop check read, from its own report:

.. code-block:: text

   drop/VDD 1.638 % (at most 3), 11.5 mV at g_client[2].u_desc_queue.u_sram.u_macro (132.306, 108.384)
   drop/VSS 1.788 % (at most 3), 12.5 mV at g_client[5].u_desc_queue.u_sram.u_macro (63.034, 9.936)

Every net has its parasitics at SS, TT and FF, and the power run annotated 100% of 184,641 pins:
225.7 mW on the workload at TT, of which 204.4 mW is the macros' (from their typical views and
the specification's macro power, so an estimate).

Own checks and release run
--------------------------

The project's own checks that ``make signoff`` runs after the sign-off command, as far as they
ended before the machine stopped:

.. code-block:: text

   check-slvt          PASS  3.75% SLVT (1,834 of 48,920 cells), at most 28%
   check-macro-paths   PASS  63 ps worst setup slack at SS through a macro, at least 50 (estimate)
   check-clocks        PASS  port registers 22.8 ps from the mean at SS, 16.8 ps at FF, at most 30

The scan shift check, the four-state simulation, the bad inputs, the mutant proof and the
read-back of the views had not ended when the machine stopped, so route-5 has no verdict on them.
The read-back, run by hand on route-5's views before that, found the views' inputs equal to the
flat timing and the latest clock-to-output within 0.7 ps of it, with the earliest optimistic by
6.0 to 21.0 ps at FF and 12.6 to 44.2 ps at SS (``ahb_readyout``).

A first ``signoff run signoff/gfpm.toml --release`` on route-5's database failed one item,
``record``, because ``signoff.csv`` then held route-3's figures, without ``power_mw``; every other
item passed. The ``signoff.csv`` of route-5 was committed, and a second release run was cut off
by the machine stop. Route-6 repeats the whole run on a clean clone.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Synthesis, floorplan and scan swap
     - 2.5 min
   * - Global placement, stitching, detailed placement
     - 10.2 min
   * - Clock tree, chain reorder, three repair rounds
     - 9.2 min
   * - Global route with repair
     - 6.5 min
   * - Port register clocks: resize, then hold on the new routes
     - 6.7 min
   * - Detailed route
     - 56.1 min
   * - ECO pass 1 (three rounds, route)
     - 35.5 min
   * - ECO pass 2 (three rounds, route)
     - 34.1 min
   * - Fill and final database, GDS
     - 2.3 min
   * - Views and test files
     - 4.6 min
   * - Sign-off run
     - 49.7 min

The flow took 2 h 59 min from the empty folder to the views, with the stage reports of each stage
(about 4 minutes each) included there but not in the table. Route-4 ran beside it on the same
machine until route-5's views were written, so both took longer than they would alone.
