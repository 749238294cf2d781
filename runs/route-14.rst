Release 1.3: the setup miss of route-13 and route-14
=====================================================

Route-13 (``runs/route-12.rst``) missed sign-off's setup by 2.4 ps on two endpoints of the
prefetch's ``landing_valid`` fanout. This record reads those paths, gives the fix, and records
route-14, the run of release 1.3.

The paths of route-13
---------------------

Route-13's build folder was gone, so its flow was run again to the final database from a clean
clone of commit cc996eb (``make build/gfpm/6_final.odb``, 75 min). It repeated route-13 exactly:
``func`` and ``bist`` at SS -2.45 ps on ``u_prefetch.entry_data[1003]`` and -0.3 ps on
``entry_data[96]``, TNS -2.7 ps, hold +7.1 ps.

``landing_valid`` enables the 1,536 prefetch data registers. Placement buffered it as a chain, not
a tree: the flop drives ``place6179``, and seven more buffers follow in series (``place6177``,
``load_slew9949``, ``place6172``, ``load_slew9942``, ``place6168``, ``load_slew7463``,
``load_slew7462``), each with 20 to 72 loads and 24 to 57 ps of wire to the next one. The path
then runs through an OR3 and an OAI21 (121 ps slew into the flop's D) and arrives at 1,116.8 ps
against 1,114.4 ps required. The launch flop's leaf is at 313.6 ps and the capture leaf at
272.5 ps, so the tree's spread works against this path.

Each ECO pass reads the chain far short on the extraction of the route before it and repairs it on
that extraction:

.. list-table::
   :header-rows: 1

   * - Step
     - Worst setup at SS, its own timing
     - Then on the next extraction
   * - ECO pass 1 (on ``5_route``)
     - -97.0 ps, repaired to +10 ps (68 cells resized, 58 of them to a faster flavor; 38 slew buffers)
     - -90.1 ps (``5_6_eco``)
   * - ECO pass 2 (on ``5_6_eco``)
     - -90.1 ps, repaired to +10.6 ps (26 cells resized, 16 to a faster flavor)
     - -2.45 ps (``6_final``)

Pass 2 timed the worst endpoint at +13.6 ps. Its resizes and swaps sat on the chain's buffers and
on their loads, so the nets of seven of the chain's eight buffers lost their wires and were routed
again: the wire from ``load_slew9942`` to ``place6168`` went from 35.3 to 43.1 ps, and the chain
as a whole lost 16 ps. Pass 1's slew buffers, whose new nets its rounds timed without parasitics
(``EST-0027``), made its own larger gap. A long net with 20 to 70 loads, routed again, moves its
delay to one load by several picoseconds either way, so a repair timed on the extraction before
the route cannot promise the last few picoseconds.

The fix: setup by flavor swaps after the last route
---------------------------------------------------

After the second ECO pass, one more round a setup mode (``func``, then ``bist``) repairs setup on
the extraction of the last route with threshold flavor swaps only (``repair_timing -sequence
vt_swap`` to the flow's 10 ps setup margin, ``flow/gfpm/eco_swap.tcl``). A flavor keeps the cell's
outline, its pins and its obstructions on the routing and cut layers (the ASAP7 flavors differ
only in their threshold implant layers), so no wire changes, nothing is routed again, and the
extraction that the repair timed is the final one.

The resizer's swaps, made with the global router's incremental mode on (without it the session
crashed in the router's callback), took the wires off 27 nets of the swapped cells, and the finish
step then stopped on unrouted nets. So the repair session only writes the list of swaps, and
``scripts/apply_swaps.py`` makes them on the input database with plain odb, where every wire
stays. It stops if a swap changes a cell's outline, pins or obstructions, or if a net of a swapped
cell has lost its wires; ``make apply-swaps-bad`` (in ``make signoff``'s bad inputs) sees it
refuse a BUFx5 to BUFx6f swap.

On route-13's database the ``func`` round swapped 11 cells (the flop, six buffers of the fanout, two OR3
and two OAI21 on the worst endpoints), all to SLVT, and took setup from -2.45
to +10.6 ps; ``bist`` then found nothing to do. The stage reports of that database, extracted
again after the finish step, read +11.1 ps worst setup in ``func`` and ``bist`` at SS (the
``landing_valid`` paths at +10.6 ps or more) and +7.1 ps of hold at FF in every mode, unchanged.
This was a trial on a copy of route-13's folder, not a record run.

Not tried: keeping the wires of nets whose cells change only flavor in the two ECO passes too,
which would take most of pass 2's rerouting away; and a buffer tree in place of the chain, which
would need placement's buffering changed. Both remain open.

Route-14: the run of release 1.3
--------------------------------

One ``make signoff`` on a clean clone of commit 08e5392 (the swap round) with an empty build folder
and a copy of the locked limits beside the clone, from 17:36 to 19:19 UTC (1 h 43 min), exit
status 0:

.. code-block:: text

   SIGNOFF PASS gfpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with ``lock`` 3 of 3, and every own check, bad input, the power split, the hold count and its bad
case, the views' read-back and both proofs passing. The flow repeated route-13 exactly up to the
second ECO route (global route without overflow, every detailed route ending with 0 violations and
no ECO route needing a restart on a pin without access; the ``func`` swap round listed the same 11 swaps as on the copy of route-13's
folder), and the ``bist`` round swapped nothing. From its ``report.json``:

.. code-block:: text

   hold_slack_func_SS_ns 0.01262   hold_slack_func_FF_ns 0.007105
   hold_slack_shift_SS_ns 0.01262  hold_slack_shift_FF_ns 0.007105
   hold_slack_bist_SS_ns 0.01262   hold_slack_bist_FF_ns 0.007105
   setup_slack_ns 0.011076  clock_skew_ns 0.073739  clock_latency_ns 0.289335  port_skew_ns 0.046299
   clock_slew_ps 44.44  placed_cells 48907  cell_area_um2 7484.41  power_mw 87.974

The sign-off run recorded ``runs/signoff.csv`` (commit d6e24e9, the release commit).
``signoff run signoff/gfpm.toml -j 6 --release`` at commit d6e24e9 on this database, with its own
output folder: ``SIGNOFF PASS gfpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults`` (lock 3 of 3, record 21 of 21).

Figures beside route-9 (release 1.2) and route-12:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-14 (1.3)
     - route-12
     - route-9 (1.2)
   * - Worst setup slack, SS
     - +11.1 ps
     - +8.7 ps
     - +10.0 ps
   * - Worst hold slack, FF (every mode)
     - +7.1 ps
     - +7.0 ps (bist +7.2)
     - +3.8 ps
   * - Worst hold slack, SS (every mode)
     - +12.6 ps
     - +9.8 ps
     - not recorded here
   * - Standard cells routed (spares apart)
     - 48,907 (48,067 and 840 spares)
     - 48,655 (47,815 and 840)
     - 47,631
   * - Standard-cell area
     - 7,484.4 um2
     - 7,466.7 um2
     - 7,329.6 um2
   * - Utilization of the core, routed
     - 61% (12,928 um2 with macros)
     - 60%
     - 60.1%
   * - SLVT share
     - 3.93% (1,923 cells)
     - not recorded here
     - 4.13%
   * - Power at the workload, TT
     - 87.97 mW, spares 0.17 mW
     - 87.97 mW, spares 0.17 mW
     - 87.70 mW
   * - Register skew (sign-off)
     - 73.7 ps
     - 61.2 ps
     - 98.6 ps
   * - Register arrivals at SS, min / mean / max
     - 261.9 / 289.3 / 335.6 ps
     - 265.7 / 289.9 / 326.8 ps
     - 260.4 / not recorded / 359.0 ps
   * - Clock slew, TT
     - 44.4 ps
     - 44.0 ps
     - 45.9 ps
   * - Port registers from their mean, SS / FF
     - 26.8 / 20.0 ps
     - not recorded here
     - 25.1 / 16.3 ps
   * - Macro paths, worst at SS
     - 62 ps (estimate)
     - not recorded here
     - 68 ps (estimate)
   * - Scan chains
     - 16 of 553 to 554 flops, all shift exactly
     - 16 of 546 (spare flops off the chains)
     - 16 of 546

The power split (``make power-groups``, TT, the workload): clock network 6.69 mW, registers
10.62, combinational logic 3.83, macro clock pins 7.65, other macro pins 0.08, macro leakage 3.09
and the fixed per-macro allowance 56.00, 87.97 mW in all, of which the 840 spare cells take
0.17 mW (their leakage 0.00 mW to two decimals).

Hold buffers
^^^^^^^^^^^^

``make hold-classes`` on the final database: 1,704 hold buffers (at most 2,000).

.. code-block:: text

   class          from       to          route-14  route-12  route-9
   logic          port       -               652       702      604
   logic          core_clk   -               593       343      311
   register D     -          core_clk        365       322      296
   register D     -          hclk              1
   scan shift     any        any              81        64       50
   logic          hclk       -                 5         3        1
   others (scan enable from a port, logic
   without a clock)                            7         3       12
   total                                   1,704     1,437    1,274

The largest drivers are the ``client_data`` ports (763 buffers behind them) and the collars'
``u_sram_hi.write_data`` registers (407). The ``logic from core_clk`` class rose by 250 buffers
against route-12, most of them behind the collars' write data registers; the paths were not read
one by one in this run, so the cause of the rise is not known. The count stays under the 2,000 of
the release's target.

The late and the early registers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make clock-pins CLOCK_STAGE=6_final`` (``func`` at SS, the extracted final database) gives the
register clock arrivals of ``core_clk`` from 261.9 to 335.6 ps, mean 289.3 ps, over 8,778
registers.

* The ten latest (333.8 to 335.6 ps) are seven ``g_client[0].u_desc_queue.next`` registers and
  three of ``g_client[4]``, each behind its queue's ``u_next_gate`` clock gate. The branch: the
  root buffer, one level of the tree, a tree leaf whose net runs 297 um to the gate (34 to 38 ps
  of wire), the gate (arriving at 233 to 240 ps), and then the gate's own tree of two BUFx12
  levels (30 to 35 ps each) down to 8 or 11 registers. The gate's two levels are the tree
  builder's own balance of the gated net; no hold, repair or slow-leaf cell sits on the branch.
  No path uses the lateness: the paths into these registers keep 113 to 307 ps of setup slack
  and those out of them 444 to 671 ps, and hold into them is 41 to 81 ps. The branch is late for
  no purpose, and not fixed in this release: one level under a gate this small would need the
  gated nets' trees built apart, a new tree and a new run. It is listed as open.
* The ten earliest (261.9 to 262.2 ps) are ``u_scrambler`` stage registers on one leaf of the
  register tree whose every level has under 80 um of wire. They launch to the ``odu_data``
  output registers and the scrambler state with over 500 ps of setup slack, and their hold paths keep 40.6 ps or more;
  their earliness serves no path either, and costs none.
* Route-9's latest (359.0 ps, behind a second slow-leaf stage) and route-12's (the nine of
  ``g_client[6].u_desc_queue.next``, 326.8 ps) are no longer among the latest.

Spares
^^^^^^

``make check-spares`` on the final database (in ``make signoff``): 840 of 840 spares in place,
tied and unconnected but for the flops' clock and scan, in 60 groups. The largest distance from a
row position to the nearest spare of any kind is 20.5 um (NAND3 and NOR2), and from a unit's
cells 23.2 um (client 6, OAI21); ``doc/spec.rst`` has the table. ``runs/6_final_spares.png``
draws them over the final layout.

Metal-only ECO trial on route-14
--------------------------------

``make metal-eco ECO_VARIANT=trial BACKEND_THREADS=4`` on route-14's final database, with the patch
of route-12's trial (``flow/gfpm/patches/trial.eco``: the inverter pair of group 58 in series ahead
of ``u_scrambler.stage_core[11]``). A probe on this database found group 58 still the nearest to
that register (its farther inverter 8.9 um away). The patch made 10 changes and routed 4 nets
again; patch 13 s, route 697 s, finish 20 s, GDS 7 s. The variant's stage reports read the same
worst setup (+11.1 ps) and hold (+7.1 ps at FF) as the base.
``signoff run signoff/gfpm_eco.toml -D variant=trial --only frozen`` against route-14's database:
``frozen 4 of 4 items passed`` in 105 s (the rest of that configuration not run, as the trial is a
record entry and not a release). The trial used no spare flop and no functional change, and its
route needed no restart on a pin without access.

Stage times
-----------

Route-14 at 6 threads in the front end and 8 in the back end, seconds: synthesis 35, floorplan 37,
scan swap 2, global placement 179, spares 1, scan stitch 1, placement 70, tree 104, scan reorder
1, three tree repair rounds 209, global route 181, clock sizing and port register clocks 86,
detailed route 1,341, ECO pass 1 (three rounds and route) 761, ECO pass 2 715, swap rounds 173,
finish 39, GDS 7, views 108. The flow took 67.5 min to the views, and the whole target 1 h 43 min.

The routed layout is in ``runs/6_final.png`` (cells by threshold flavor: LVT green, RVT blue, SLVT
red; macros grey) and the spares over it in ``runs/6_final_spares.png``.
