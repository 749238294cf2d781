Spares, hold margin and the late registers: route-10 to route-13
================================================================

Release 1.3 lays spare cells for metal-only changes, leaves hold slack for the parent's flat timing,
and reads the latest registers of route-9. This record gives the runs that led there: route-10 and
route-11, which did not end, and route-12, which passed sign-off and showed that its spare flops
sat off the scan chains.

Route-10 and route-11
---------------------

* Route-10, one ``make signoff`` from a clean clone of commit 21fe7ea, was stopped by hand in global
  placement, once the fix of the slow clock leaf (below) was committed. It gave no figure.
* Route-11, one ``make signoff`` from a clean clone of commit cb7e8cb, ended with its machine in the
  second ECO pass. Up to there it gave: setup at ``5_route`` -86.7 ps (the ``landing_valid`` to
  ``entry_data`` fanout; route-9 had -64.7 ps), repaired by the first ECO pass to +10.2 ps; 130 hold
  buffers in ``func``, 20 in ``shift`` and none in ``bist`` in the first pass, and in the second pass
  a starting hold slack of +6.80 ps in ``func`` (3 buffers), +7.06 ps in ``bist`` (none) and
  +2.81 ps in ``shift`` (6 buffers). Nothing of it was signed off.

Why the second ECO pass ended under target (route-9)
----------------------------------------------------

Route-9's ECO repaired hold to 5 ps and sign-off read +3.82 ps at FF in ``func`` and ``shift``.
The worst paths were port paths, whose budgets (``constraints/``) count from the register that
``at_mean_arrival`` in sign-off's SDC helper picks: the register nearest the clock's mean arrival.
Sign-off times one corner a session; the flow's repair sessions load SS and FF together, and with
both loaded the helper picked another register, whose FF early arrival was 1.45 ps later (160.38
against 158.93 ps). Port paths then read 1.45 ps better in repair (+5.26 ps) than in sign-off
(+3.82 ps). 24 registers lie within 0.05 ps of the FF mean, with early arrivals from 158.93 to
160.66 ps, so the pick is a tie that the corner set decides.

The fix (``scripts/backend_timing.tcl``, ``use_hold_corner_reference``): with both corners loaded,
the port budgets hang on the register, among those within 0.05 ps of the one nearest the FF mean,
with the earliest FF early arrival, the worst that sign-off can pick; one-corner sessions (the
clock sizing step) keep sign-off's own pick. A two-corner session on route-9's ECO database then read
+3.82 ps, equal to sign-off. The ECO's hold target (``eco_hold_margin_ps`` in
``flow/gfpm/clock.tcl``) went from 5 to 7 ps, since route-9's second-pass route moved endpoints
under 10 ps of slack by up to 0.73 ps; 6 ps is the aim, and the 1 ps above it covers that route.
The uncertainty, derates, input delays and port budgets are unchanged.

The late registers (route-9)
----------------------------

``make clock-pins`` (``scripts/clock_pins.tcl``) on route-9's final database at SS:

* The ten latest registers (358 to 359 ps) were all on one 13-register leaf of
  ``g_client[1].u_buffer.u_sram_lo.write_data_q``. The leaf was routed on M2 and M3 over 69.6 um
  against a pin box of 29.2 um (+13.5 ps), and the ECO's slow-leaf step then added a second buffer
  stage below its BUF (+14.7 ps). That branch is late for no purpose.
* About 11 ps of the spread comes from the macro clock BUFx8s, which hang one tree level up on the
  clock gates' root net (20 loads against 2). That serves timing: an in-memory trial that moved them
  took the worst macro read path from 126 to 106 ps and the head gates' enable checks from +11 to
  -4.1 ps, and helped only the ``desc_length`` paths (10.4 to 24.2 ps).
* The ten earliest (260.4 to 261.1 ps) are ``u_regs.count_high[*]``, the tree builder's own balance;
  they need nothing. ``hclk``'s lockup latches (304.7 to 311.1 ps) take the falling edge through
  slower BUFx4 stages, which is harmless.

The fix (``flow/gfpm/eco.tcl``, ``buffer_slow_clock_leaves``): a slow leaf whose BUF drives only
register clock pins has that BUF moved to its registers' centroid instead of a second stage, and
the ECO's lock takes only cells with the same master and place. On route-9's routed database those
13 registers came 27.7 ps earlier (331.3 against 359.0 ps) and the register spread fell from 98.6
to 70.9 ps.

Route-12
--------

One ``make signoff`` on a clean clone of commit 50addfd with an empty build folder, 6 threads to
placement and 8 after it, with a copy of the locked limits beside the clone. It ran from 09:34 to
11:17 UTC (1 h 43 min) and ended with exit status 0.

``SIGNOFF PASS gfpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``,
with ``lock`` 3 of 3. From its ``report.json``:

.. code-block:: text

   hold_slack_func_SS_ns 0.00979   hold_slack_func_FF_ns 0.007042
   hold_slack_shift_SS_ns 0.00979  hold_slack_shift_FF_ns 0.007042
   hold_slack_bist_SS_ns 0.00979   hold_slack_bist_FF_ns 0.007242
   setup_slack_ns 0.008741  clock_skew_ns 0.061156  clock_latency_ns 0.289867  port_skew_ns 0.036952
   clock_slew_ps 44.037  placed_cells 48655  cell_area_um2 7466.68  power_mw 87.973

Hold at FF is +7.0 ps, against +3.8 ps in route-9, and the ECO target of 7 ps landed within 0.0 ps at
FF, so the fix gives no more margin than it asks for. Hold buffers (``make hold-classes``):

.. code-block:: text

   class          from       to          route-12  route-9
   logic          port       -               702      604
   logic          core_clk   -               343      311
   register D     -          core_clk        322      296
   scan shift     (all)                       64       50
   logic          hclk       -                 3        1
   others                                      3       12
   hold buffers                             1437     1274

The 2 ps of extra target cost 163 buffers, most on the port paths, whose budget sets them.

Register clock arrivals at SS (``make clock-pins CLOCK_STAGE=6_final``): 265.7 / 289.9 / 326.8 ps
(min / mean / max, 8,778 registers), against 260.4 / 288.0 / 359.0 ps in route-9; sign-off's register
skew 61.2 ps against 98.6. The latest ten are now the nine registers of
``g_client[6].u_desc_queue.next`` behind their clock gate (326.3 to 326.8 ps), whose leaf the first
ECO pass found at 65.8 ps of clock slew and buffered with a second stage: its BUF also drives another
load, so it could not be moved. Those registers keep 138 ps of setup slack and 43 ps of hold slack
or more; the branch serves the clock slew limit.

Spares: 840 in 60 groups, all present in the final database (``make check-spares``), 0.17 mW of the
block's power at the workload. Distances in the final database, and the power split, are given in
``doc/spec.rst`` from the run of record.

What it missed: the spare flops (120 SDFHx1) were tied off the scan chains, where the specification
puts every flop but synchronizer stages on a chain, and the CI scan check on the placed design would
have refused them (``scan/coverage``). Commit 75f96c3 lays the spares ahead of the scan stitch so that
their flops join the chains (8,856 flops, 16 chains of 553 to 554); its first try stopped in the
stitch on ODB-1105, since a spare flop's SI sat on the ``dont_touch`` tie net, and commit a14f5ef
leaves SI open for the stitch. ``.ci/run`` with an empty HOME on a clean clone of a14f5ef passed 8 of
8 steps in 390 s, the spare checks and the floorplan and scan check on the placed design among them.

Metal-only ECO trial on route-12
--------------------------------

``make metal-eco ECO_VARIANT=trial BACKEND_THREADS=4`` on route-12's final database with
``flow/gfpm/patches/trial.eco`` (the spare inverter pair of group 58, the group nearest the
register, in series ahead of ``u_scrambler.stage_core[11]``):

.. code-block:: text

   metal eco: 10 changes, 4 nets routed again, spares used: spare_g58_inv0, spare_g58_inv1
   6_1_patch 13 s, 6_2_route 674 s, 6_3_finish 26 s, 6_4_gds 8 s

The variant's stage reports give the base's worst setup (+8.7 ps) and hold (+7.0 ps at FF) unchanged.
``signoff run signoff/gfpm_eco.toml -D variant=trial --only frozen`` passed ``frozen`` 4 of 4 in
91 s: every cell, filler and tap where the base has it. The run of record's trial is in its own
record.

Stage times
-----------

From ``logs/times.txt`` (seconds): synthesis 37, floorplan 41, global placement 209, spares 1, scan
stitch 1, placement 69, tree 106, three tree repair rounds 226, global route 209, clock sizing and
port register clocks 89, detailed route 1,339, ECO pass 1 (three rounds and route) 832, ECO pass 2
743, finish 40, GDS 6, views 102. The flow took 67.5 min to the views.

Route-13
--------

One ``make signoff`` on a clean clone of commit a14f5ef (the spare flops on the chains: 8,856 flops
in 16 chains of 553 to 554) with an empty build folder, from 13:24 to 15:07 UTC, with a copy of the
locked limits beside the clone. It ended with exit status 2:

.. code-block:: text

   FAIL  slack        52 of 54 items passed, 531 s
   setup/func/SS: -0.002449 ns (at least 0), u_prefetch.landing_valid$_SDFF_PP0_/QN to
     u_prefetch.entry_data[1003]$_DFFE_PP_/D; 2 of 19435 endpoints miss, by 0.002723 ns in all
   setup/bist/SS: the same path
   figures: ... cell_area_um2=7484.4 power_mw=87.968 setup_slack_ns=-0.002449 hold_slack_ns=0.007105
   SIGNOFF FAIL gfpm (not signed off): 27 passed; failed: slack

Hold met the aim (+7.1 ps), and every other check passed. Setup missed by 2.4 ps on two endpoints of
the prefetch's ``landing_valid`` fanout, the path that route-11 met at -86.7 ps after detailed
routing and route-9 at -64.7 ps, and that the first ECO pass repairs. The 120 chained spare flops
changed the legalized placement around them, and the ECO passes ended 2.4 ps short on that fanout.
The paths were not yet read one by one; the fix is to read them on route-13's database and close
them by a scripted ECO on the routed database, then run ``make signoff`` again from a clean clone.
