Closure run repeated from a clean checkout (route-6)
====================================================

Route-6 is one ``make signoff`` on a clean clone of commit f2cd320 with an empty build folder, 6
threads to placement and 8 after it: synthesis to GDS, the views, the whole sign-off run
(``--record``), the project's own checks with their bad inputs, the views' read-back and the
mutant proof. Its flow is route-5's (``route-5.rst``): the commits between a8fde2f and f2cd320 only
emptied ``signoff/pending`` and recorded route-5's figures in ``signoff.csv``. Route-5's last own
checks had been cut off by a machine stop, so route-6 is the run of record for the closure. It
ran on a new machine of the same kind, with the CI run and a trial of the views beside it during
its first hour.

The flow repeats exactly
------------------------

At the pinned thread counts every figure that the flow reports came out as route-5's: the clock
step resized the same 5 cells and left ``write_data_q[9]`` at +20.7 ps on the global routes, its
hold step inserted 104 buffers, the detailed route ended with no violation and ``func`` at
-58.26 ps at SS on its extraction, the ECO passes inserted 240 and 528, then 7 and 15 hold
buffers, and the final database has setup at +10.3 ps (``u_core_reset_sync.sync_stage2`` to
``u_regs.count_high[554]``) and hold at +7.9 ps at FF (``g_client[2].u_buffer.u_sram_lo``
write data into its macro), with 48,920 cells. The flat timing of the views' read-back matched
route-5's on the ports that route-5's read-back table gives. Neither ECO route stopped on a pin without access point.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/gfpm.toml -j 6 --record`` on the final database, GDS
and synthesized netlist, from the log of the run:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 918 s
   PASS  gatesim      24 of 24 items passed, 1363 s
   PASS  drc          3 of 3 items passed, 1394 s
   PASS  mutants      2 of 2 items passed, 1505 s
   PASS  clocks       24 of 24 items passed, 1772 s
   figures: ... cell_area_um2=7416.2 wire_length_um=6.4735e+05 power_mw=225.71 period_ns=0.889
   setup_slack_ns=0.010288 hold_slack_ns=0.00785 ...
   SIGNOFF PASS gfpm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed as well. ``record`` wrote the 19 figures to ``signoff.csv``, which came out
as route-5's, so the committed file did not change. ``lock`` had nothing to compare, since the
clone stood in a folder of its own; the release run below compared it. The drop check read
1.638% (11.5 mV) on VDD at ``g_client[2].u_desc_queue.u_sram.u_macro`` and 1.788% (12.5 mV) on
VSS at ``g_client[5].u_desc_queue.u_sram.u_macro``, against 3%, and power was 225.7 mW on the
workload at TT with 100% of 184,641 pins annotated.

The project's own checks, their bad inputs, the read-back and the proof, in the order that
``make signoff`` ran them:

.. code-block:: text

   slvt PASS: 1834 of 48920 standard cells are SLVT, 3.75% (at most 28%)
   macro paths PASS: worst 0.063 ns (g_client[0].u_buffer.u_sram_hi.u_macro, out), 0 of 48 macro sides under 0.050 ns
   port registers core_clk PASS: 730 registers, widest 22.8 ps from the mean of 280.8 ps (SS)
   port registers hclk PASS: 63 registers, widest 4.4 ps from the mean of 105.3 ps (SS)
   port registers core_clk PASS: 730 registers, widest 16.8 ps from the mean of 165.2 ps (FF)
   port registers hclk PASS: 63 registers, widest 3.7 ps from the mean of 63.8 ps (FF)
   scan PASS: all 16 chains shift exactly, 1156 cycles at 5 ns
   xcheck PASS: no unknown bit on the control outputs in 286 core and 125 fabric cycles after reset, ID read twice
   own checks PASS
   slvt_bad PASS, macro_paths_bad PASS, clocks_no_tree PASS, clocks_late PASS, scan_bad PASS, xcheck_bad PASS
   own checks on bad inputs PASS
   chains_bad PASS, no_vdd PASS
   mbist done proof PASS: the register side is unchanged, and the bad case is refuted

``make signoff`` ended with exit status 0 at 15:47 UTC, 2 h 40 min after it began.

``make hold-classes`` on the final database counted 2,676 hold buffers, in the classes of
route-5: logic from a ``core_clk`` register 967, logic from an input port 770, scan shift from
``core_clk`` to ``core_clk`` 457, register data from logic 324, logic from an ``hclk`` register 86,
and 72 other.

Views rewritten with the early Liberty views
--------------------------------------------

``make signoff`` wrote the views of commit f2cd320, whose Liberty models give each output only its
latest clock-to-output. Commit 9ef3f31 adds an early view for each corner (``doc/handoff.rst``),
and the views were written again from that commit on route-6's final database: ``make views``
redid only the views step, since its stamp follows ``flow/lib/views.tcl``, and the read-back and
its bad inputs ran again.

From ``make views`` and ``make check-views check-views-bad check-views-readback-bad`` at commit
9ef3f31 in route-6's build folder: each corner's session wrote its early view, the earliest
output at most 75.8 ps (SS), 52.2 ps (TT) and 38.4 ps (FF) before the latest, at ``ahb_resp``
falling. The read-back passed at every corner: read with the early view as the parent's early
library, the earliest clock-to-output of the ten compared ports is at most 0.7 ps earlier than
flat, and no figure is optimistic by more than 2 ps. The bad inputs were refused:

.. code-block:: text

   chains_bad PASS: test description: chain 3 differs from the chain report at flop 100
   no_vdd PASS: read views: .../no_vdd.lef has no VDD pin on M9
   late_as_early PASS: read views: SS views optimistic by more than 2.0 ps: client_ready[0] clock to
   output min 15.3 ps, odu_data[0] clock to output min 12.8 ps, odu_data[127] clock to output min
   13.4 ps, ahb_rdata[0] clock to output min 12.6 ps, ahb_readyout clock to output min 44.2 ps

The other views (GDS, abstract, netlist, SPEF, SDC) and the two test files came out as
``make signoff`` wrote them, and the test files as committed under ``doc/``. The layout picture of
the final database is byte for byte route-5's ``6_final.png``.

Release run
-----------

``signoff run signoff/gfpm.toml -j 8 --release`` on route-6's final database, from a clone of commit
9ef3f31 beside a copy of the locked limits, ran from 15:11 to 15:32 UTC, beside the sign-off run of
``make signoff``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS gfpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of ``signoff.csv`` lay within its bar, and nothing was pending. The release run was
repeated on the same database from a clone of commit d5ee2a4, which records route-6 and is tagged
``v1.0``; it ran from 15:56 to 16:18 UTC, alone on the machine, and gave the same verdict,
``SIGNOFF PASS gfpm: 29 passed``, with ``lock`` 2 of 2 and ``record`` 21 of 21. A first release run on
route-5's database had failed only ``record``, when ``signoff.csv`` still held route-3's figures
(``route-5.rst``).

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
     - 7.3 min
   * - Clock tree, chain reorder, three repair rounds
     - 6.7 min
   * - Global route with repair
     - 4.5 min
   * - Port register clocks: resize, then hold on the new routes
     - 3.7 min
   * - Detailed route
     - 32.9 min
   * - ECO pass 1 (three rounds, route)
     - 22.8 min
   * - ECO pass 2 (three rounds, route)
     - 21.0 min
   * - Fill and final database, GDS
     - 1.3 min
   * - Views and test files
     - 2.6 min
   * - Sign-off run
     - 29.6 min
   * - Own checks, bad inputs, read-back and proof
     - 18.8 min

The flow took 1 h 51 min from the empty folder to the views (13:07 to 14:58 UTC), with the stage
reports of each stage included there but not in the table. The same flow took 2 h 59 min in
route-5, beside another run on the machine.
