Closure run: macro grid, clock gates by region, chains along the tree (route-3)
================================================================================

Route-3 took the frozen RTL from an empty build folder to GDS, views and the whole sign-off run
with one ``make signoff`` on a clean clone, 6 threads to placement and 8 after it. It started at
commit 90969b5. Its ECO route stopped on a fault of the restart script (below), which commit
36f5ebd fixed, and ``make signoff`` was then run again at 36f5ebd in the same folder. That second
call rebuilt the final stage and everything after it, and found every earlier stage up to date by
the content hashes of its inputs, none of which differ between the two commits. All figures below
come from that folder, so from the scripts of commit 36f5ebd.

Static drop
-----------

Route-2 dropped 5.61% on VDD and 5.49% on VSS, at the descriptor macros. To see where, we wrote a
probe (``scripts/ir_probe.tcl``, ``make ir-probe``) that solves one rail with the kit's sheet and
via resistances, the specification's macro power and the cells at a flat activity, fed at the M9
pins as sign-off feeds it. On route-2's database it read 5.70% on VDD. Made ideal one at a time,
the layers took these shares of it:

.. list-table::
   :header-rows: 1

   * - Made ideal
     - Drop (%)
     - Share (points)
   * - none
     - 5.70
     -
   * - M5 (0.12 um straps every 4.32 um)
     - 3.14
     - 2.56
   * - M6
     - 4.06
     - 1.64
   * - M7 and V7
     - 4.75
     - 0.95
   * - V4 (macro stripes to M5)
     - 4.78
     - 0.92
   * - M4 (the macros' own stripes)
     - 4.98
     - 0.72
   * - M8 and V8
     - 5.02
     - 0.68
   * - V6
     - 5.39
     - 0.31
   * - V5
     - 5.42
     - 0.28

A descriptor macro carries a third of a buffer macro's current but sat worst, because its 12
stripes met one or two of the thin M5 straps and its 6 um width often missed an M7 strap, so its
current ran sideways on M5 and M6. The new grid (``doc/spec.rst``, commit c3fe52c) gives each
macro its own M5, M6 and M7 straps over its body and makes M8 and M9 2 um wide at 10.8 um. Of six
variants tried with the probe on route-2's database, that one read 1.64% and the densest 1.25%;
the chosen one keeps the macros' M6 at the core's 5.4 um pitch for the signals above the rows.

On the final database of route-3 the probe reads:

.. list-table::
   :header-rows: 1

   * - Rail
     - route-2, sign-off
     - route-2, probe
     - route-3, probe
   * - VDD
     - 5.61% (39.3 mV at g_client[1]'s descriptor macro)
     - 5.70%
     - 1.64% (11.5 mV)
   * - VSS
     - 5.49% (38.5 mV at g_client[5]'s descriptor macro)
     -
     - 1.79% (12.5 mV)

Sign-off did not measure the drop of route-3: its power run, which the drop check needs, stopped
on the names of the clock gate copies (see Sign-off below). The probe is no sign-off figure.

Clock
-----

* Seven clock gates were copied by region before the tree (the descriptor head gates of clients 3
  to 7, with 42 registers over 40 to 112 um each, and the prefetch head gate), so the ECO split no
  clock leaf (``clock leaf: 0 buffers`` in both passes).
* Right after the tree one port register of ``core_clk`` took its clock 33.7 ps before the mean and
  got a leaf buffer of its own. The port registers then lay within 16.7 ps of their mean at SS on
  the placement estimate (17.2 in route-2).

On the routed and extracted database the clock slew at TT is at most 41.1 ps (77.6 before the
ECO of route-2, 54.7 after it). ``make check-clocks`` finds one port register of ``core_clk``,
``g_client[1].u_buffer.u_sram_lo.write_data_q[9]``, 39.3 ps after the mean at SS, and the next
20.6 ps from it; FF reads 24.1 ps. The register hangs on a leaf of its collar's clock gate, whose
routed wires came out slower than the tree stage's estimate, and the tree stage buffers only early
port registers. The item stays open with this figure.

Hold buffers by class
---------------------

``make hold-classes`` traces every hold buffer to the pins that it drives. Scan shift paths were
the largest class in route-2. The chains are now reordered along the clock leaves after the tree
(``scripts/scan_reorder.py``), which cut the shift paths between leaves from 4,850 to 1,097.

.. list-table::
   :header-rows: 1

   * - Class (pins driven, clock of the driver)
     - route-2, tree
     - route-2, final
     - route-3, tree
     - route-3, final
   * - scan shift, ``core_clk`` to ``core_clk``
     - 881
     - 1,760
     - 260
     - 465
   * - logic, from a ``core_clk`` register
     - 257
     - 872
     - 261
     - 976
   * - logic, from an input port
     - 534
     - 738
     - 550
     - 747
   * - register data, from logic
     - 331
     - 344
     - 312
     - 325
   * - logic, from an ``hclk`` register
     - 84
     - 119
     - 83
     - 86
   * - other
     - 95
     - 105
     - 68
     - 75
   * - all
     - 2,182
     - 3,938
     - 1,534
     - 2,674

The tree columns count after the clock tree stage's repair, the final ones on ``6_final``. The ECO
of route-3 inserted 299 hold buffers in ``func`` and 568 in ``shift`` in its first pass and 9 and
16 in its second, against 679, 648, 62 and 74 in route-2.

The next classes have other causes. Inputs take a minimum delay of 0 counted from the mean clock
arrival, so every input register clocked after the mean needs hold delay (``logic`` from a port).
In ``shift`` the two trees are related at 5 ns, and ``hclk``'s tree is about 175 ps shorter than
``core_clk``'s, so every capture path from an ``hclk`` flop to a ``core_clk`` flop needs that much
delay. A delay at the root of ``hclk``'s tree would remove most of the second class; it was not
tried in this run.

Routing and ECO
---------------

The global route had no overflow (36.6% usage) and its repair left +10.4 ps of setup and +4.9 ps
of hold. Detailed routing took 55 minutes and ended with no violation. On the extraction of the
routed database ``func`` read -79.6 ps at SS, all on the fan-out of ``u_prefetch.landing_valid``
to the 1,536 prefetch data enables, which placement had built as a chain of buffers with 50 to 59
loads and 100 to 160 um of wire each. The first ECO round resized 69 cells (60 to a faster
threshold flavor) and left +10.1 ps.

The ECO route of the first pass stopped again on a pin without access point:

.. code-block:: text

   [ERROR DRT-1231] Pin g_client\[1\].bist_address\[1\]$_DFF_P_/SE does not have access point

The pin's net (a ``scan_en`` branch) was not touched by the ECO and kept its wires, and no cell
beside the flop was new, moved or resized; the nearest new cell, a hold buffer, sits 0.7 um away in
the row above. We did not find why the router lost the pin's access, so the restart stays: the
named pin's net loses its wires and the route starts again. Its first use failed, because the
script looked the pin up by the router's name, without the escaped brackets of the database. That
is fixed in 36f5ebd.

After the first pass's route, its own extraction read -56.9 ps in ``func`` again, on paths that
its rounds had timed on estimated wires. The second pass resized 48 cells (42 to a faster flavor)
and inserted 25 hold buffers, and its route took 20 minutes with no violation.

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
       11.6  g_client[2].u_desc_queue.desc_valid$_SDFF_PP0_/QN -> u_reader.address[3]$_DFFE_PP_/D

   clock     sinks       count   min_ps  mean_ps   max_ps  port_ps  slew_ps
   hclk      registers      93    101.3    105.4    109.8      4.4     38.1      (SS)
   core_clk  registers    8658    245.0    281.4    329.2     39.3     45.5      (SS)
   core_clk  registers    8658    179.4    207.6    244.4     28.2     41.1      (TT)
   core_clk  registers    8658    140.9    165.6    198.4     24.1     40.0      (FF)

The report prints 0.0 for a met figure. The cells and macros take 12,859 um2, 60% of the core.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/gfpm.toml -j 6 --record`` on the final database, GDS
and synthesized netlist (the figures are in ``signoff.csv``, written by that command):

.. code-block:: text

   PASS  slack        54 of 54 items passed, 970 s
   PASS  gatesim      24 of 24 items passed, 1469 s
   PASS  drc          3 of 3 items passed, 1744 s
   PASS  lvs          7 of 7 items passed, 384 s
   PASS  clocks       24 of 24 items passed, 2291 s
   PASS  mutants      2 of 2 items passed, 1896 s
   FAIL  parasitics   0 of 3 items passed, 967 s
           fail SS: 37 of 50673 loaded nets have no or partial parasitics (unrouted or open?):
           g_client\[3\].u_desc_queue.head_load, g_client\[4\].u_desc_queue.head_load, ... and 32 more
   ERROR power        0 of 1 items passed, 1090 s
           error run: the parasitics do not fit the layout (net
           clkbuf_1_0__f_g_client\[4\].u_desc_queue.u_head_gate.u_cell_region1_gclk not found)
   figures: ... cell_area_um2=7415.6 period_ns=0.889 setup_slack_ns=0.011605 hold_slack_ns=0.009447
   SIGNOFF FAIL gfpm (not signed off): 25 passed; failed: power, ir, parasitics; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

The three failures have one cause. The tree stage named its clock gate copies without the escapes
of their bus brackets (``g_client[4].u_desc_queue.u_head_gate.u_cell_region1``), where the database
writes ``g_client\[4\]``. The SPEF reader took the brackets as a bus index, so the nets on the
copies' pins (their enables, clocks and the trees below them) got no or partial parasitics, the
power run stopped, and the drop check, which takes its power, did not run. Commit dfafc3d keeps the
escapes; it changes the tree stage, so its effect needs a new run from the clock tree on. The slack,
clocks and equivalence checks passed, but on those 37 nets they timed without wire parasitics.

Every other check passed, the functional ones on the final netlist included. The project's own
checks on ``6_final``: SLVT share 3.75% (1,835 of 48,918 cells), pass; four-state simulation,
pass; clocks, fail (above); macro paths worst 60 ps, pass (an estimate, and read with the same 37 nets missing from the SPEF); scan shift simulation of ``6_final.v``, all 16 chains shift exactly, pass. These four were run with ``make check-*`` on route-3's database while ``make signoff`` ran them as well.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Synthesis, floorplan and scan swap
     - 2.6 min
   * - Global placement, stitching, detailed placement
     - 10.6 min
   * - Clock tree, chain reorder, three repair rounds
     - 9.8 min
   * - Global route with repair
     - 8.5 min
   * - Detailed route
     - 55.3 min
   * - ECO pass 1 (three rounds, route with one restart)
     - 48.6 min
   * - ECO pass 2 (three rounds, route)
     - 31.3 min
   * - Fill and final database, GDS
     - 2.2 min
   * - Stage reports of the final database, views
     - about 8 min
   * - Sign-off run
     - 38.5 min

The first call of ``make signoff`` also ran the three rounds of ECO pass 1 (13.9 min) before it
stopped, and the stage reports of each stage (about 4 minutes each) are not in the table.
