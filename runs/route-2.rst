Frozen RTL to GDS (place-4 and route-2)
=======================================

These runs took the frozen RTL (commit 0f214dd and the floorplan of commit 73c1f0f) from synthesis
to GDS with ``make gds views``, on 6 threads up to placement and 8 after it.

Congestion of place-3
---------------------

The trial global route of place-3 ended its extra iterations with overflow, and a probe with four
extra iterations read:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              457808        222365           48.57%             5 /  0 / 524
   M6              367612        207861           56.54%             3 /  0 / 487
   Total          2706136       1261392           46.61%            11 /  7 / 1132

The congestion report put almost all of it in horizontal gcells of capacity 6 over the buffer
macros of the two west channels (x 30 to 39 um and 66 to 73 um), in both rows. The macros block
M1 to M4, so M6 is the only horizontal layer above them, and the read data of the west channels
crossed the next macro on it. The client pins added to this, since clients 4 to 7 entered the
lower half of the west edge in order from the north, which put client 7, whose macros are at the
east end, in front of the south macro row.

Two changes followed:

* Clients 4 to 7 now enter in order from the south, so clients 3 and 7 enter beside the middle
  band and cross the block there.
* The global router holds back 0.2 of M2 and M3, 0.15 of M4 and M5, 0.05 of M6 and 0.1 of M7,
  in place of 0.25 on every layer. Probes on place-3 read 18 overflow with M4 at 0.15 and M6 at
  0.05, and none with 0.1 on every layer, both after four extra iterations.

The BIST controller of client 4 also failed in ``bist`` at place-3 (-157.1 ps on its address
counter, see ``pop-loop.rst``). The controller now registers its operation once more on the way
to the collars (commit 0f214dd), and this synthesis is the RTL freeze.

place-4
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - place-3
     - place-4
   * - Standard cells after synthesis, area
     - 43,335, 5,856 um2
     - 43,464, 5,896 um2
   * - Standard cells placed, utilization
     - 44,929, 58%
     - 45,058, 59%
   * - Setup WNS at SS, func / bist (placement estimate)
     - +3.7 / -157.1 ps
     - +5.5 / +5.5 ps
   * - Hold WNS at FF, before repair
     - -12.0 ps
     - -12.6 ps
   * - Trial global route overflow
     - 1,132 after four extra iterations
     - 0
   * - Trial global route usage
     - 1.26 million
     - 1.03 million
   * - Setup WNS at SS, func, on the trial global route (ideal clocks)
     - not reached
     - -24.0 ps, 44 endpoints
   * - Scan chains
     - 16 of 539
     - 16 of 546

Clock tree and route
--------------------

The tree is built in ``func`` at SS and timing is repaired once in each mode on placement
estimates. After it every mode met setup and hold at SS and FF on those estimates, and the port
registers of ``core_clk`` lay within 17.2 ps of their mean at SS. Global routing had no overflow
and its repair left +10.1 ps of setup and +5.0 ps of hold in ``func``. Detailed routing took 50
minutes on 8 threads (22,688 violations after the first iteration, none after the sixth).

Timing on the extracted wires of the routed database (``5_route``):

.. code-block:: text

   mode   corner  setup WNS   setup TNS  fails  hold WNS   hold TNS  fails  slew   cap
   func   SS          -15.4       -86.6     14       0.0        0.0      0    19     0
   func   FF                                        -5.8      -80.9     50     0     0
   shift  FF                                       -19.9     -110.6     55     0     0

   clock     sinks       count   min_ps  mean_ps   max_ps  port_ps  slew_ps      (TT)
   core_clk  registers    8658    186.5    210.3    235.4     23.5     77.6

The worst ``shift`` hold misses were on ``bridge_wdata`` to ``reg_wdata``, the capture path from
``hclk`` to ``core_clk`` that the second review's case S4 is about. The clock slew of 77.6 ps at
TT, against 60 ps, was on 11 registers of the descriptor heads of clients 3 and 7. Their clock
gates' small trees hung registers up to 109 um apart on one leaf buffer, because the head
registers feed both the scheduler at the west of the middle band and the header unit at its east.

ECO passes
----------

The ECO stage (``flow/gfpm/eco.tcl``) repairs each mode once on the routed database and then
routes what it changed.

* The first attempt routed after each round. Its first detailed route stopped in its third
  iteration with ``[ERROR DRT-1231] Pin g_client\[4\].u_buffer.u_sram_lo.write_data_q\[34\]$_DFF_P_/SE
  does not have access point``, on a net that the ECO had not touched. The rounds now share one
  route, and a route that stops so is started again with that pin's net routed anew.
* The first pass split the six wide clock leaf nets with 12 buffers, inserted 20 buffers for slew,
  679 hold buffers in ``func``, 1 in ``bist`` and 648 in ``shift``, and routed clean. On its own
  extraction, though, the descriptor head registers now took their clock up to 60 ps later at SS,
  through the new buffers, whose nets the rounds had timed without parasitics:

  .. code-block:: text

     func   SS          -45.6      -417.8     19     -20.3      -61.2      7
     func   FF                                       -41.8     -285.8     17
        -45.6  desc_length[33]$_DFF_P_/QN -> u_scheduler.remainder[65]$_DFF_P_/D
        -41.8  desc_length[1]$_DFF_P_/QN -> desc_length[35]$_DFF_P_/SI

  A second pass of the same rounds now repairs on the extraction of the first.

* The second pass (``5_7_func`` to ``5_10_eco``) started at -45.7 ps of setup and -33.8 ps of
  hold in ``func`` on that extraction. It resized 18 cells, most to a faster threshold flavor, and
  inserted 62 hold buffers in ``func``, 1 in ``bist`` and 74 in ``shift``. Its route took 18
  minutes and ended with no violation.

Final database
--------------

Timing of ``6_final`` on its own extraction, from the flow's reports (``make final``):

.. code-block:: text

   mode   corner  setup WNS   setup TNS  fails  hold WNS   hold TNS  fails  slew   cap
   func   SS            0.0         0.0      0       0.0        0.0      0     0     0
   func   FF                                         0.0        0.0      0     0     0
   bist   SS            0.0         0.0      0       0.0        0.0      0     0     0
   bist   FF                                         0.0        0.0      0     0     0
   shift  SS            0.0         0.0      0       0.0        0.0      0     0     0
   shift  FF                                         0.0        0.0      0     0     0

   Worst setup paths, func at SS
       13.7  g_client[3].u_desc_queue.desc_valid$_SDFF_PP0_/QN -> u_reader.address[3]$_DFFE_PP_/D
   Worst hold paths, func at FF
        9.3  g_client[7].u_desc_queue.next[7]$_DFF_P_/QN -> desc_length[77]$_DFF_P_/D

   clock     sinks       count   min_ps  mean_ps   max_ps  port_ps  slew_ps
   core_clk  registers    8658    251.3    284.3    352.3     31.0     59.3      (SS)
   core_clk  registers    8658    186.3    210.7    268.2     23.5     54.7      (TT)
   core_clk  macros         72    215.8    247.9    272.2      0.0     44.8      (SS)

The report prints 0.0 for a met figure. The cells and macros take 12,937 um2, 61% of the core.
The port registers of ``core_clk`` lie within 31.0 ps of their mean at SS, 1 ps over the 30 ps
of the plan. The registers that the wide-leaf buffers now clock arrive up to 68 ps after the mean,
which the second pass has timed.

The routed layout is in ``6_final.png``: cells by threshold flavor (LVT green, RVT blue, SLVT
red), macros grey, M9 supply straps yellow.

Sign-off
--------

``signoff run signoff/gfpm.toml -j 10 --record`` on the final database, GDS and synthesized netlist
of commit 5999861 (the figures are in ``signoff.csv``, written by that command):

.. code-block:: text

   PASS  slack        54 of 54 items passed, 394 s
   PASS  gatesim      24 of 24 items passed, 1227 s
   PASS  drc          3 of 3 items passed, 1278 s
   PASS  lvs          7 of 7 items passed, 358 s
   PASS  clocks       24 of 24 items passed, 1445 s
   OPEN  ir           0 of 2 items passed, 1509 s
           fail drop/VDD: 5.6083 % (at most 3), 39.3 mV at g_client[1].u_desc_queue.u_sram.u_macro (63.034, 108.384)
           fail drop/VSS: 5.4933 % (at most 3), 38.5 mV at g_client[5].u_desc_queue.u_sram.u_macro (63.034, 9.936)
   figures: ... cell_area_um2=7493.5 power_mw=225.56 period_ns=0.889 setup_slack_ns=0.013736 hold_slack_ns=0.009272
   SIGNOFF OPEN gfpm (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, the functional ones on the final netlist included. The drop at the
standard cells is at most 2.49%, and the worst points are the descriptor macros, whose 12 M4 supply
stripes meet the core grid's M5 straps (4.32 um pitch) in few places. This needs a macro grid over
the rows, which changes the floorplan stage, so it waits for the next run.

A trial sign-off run on the first ECO pass's database also found two bench faults, fixed before
this run: the macro models planted no fault under the gate simulation's flat instance names (both
``mbist_fault`` runs failed on both netlists), and the workload's load measure read 99,928 Mb/s
from the third random start.

The project's own checks on ``6_final`` (``make own-checks``, then ``make own-checks-bad``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share
     - 3.46% (1,732 of 50,080 cells), pass
   * - Macro paths at SS in ``func``
     - worst 61 ps, out of ``g_client[4].u_buffer.u_sram_hi.u_macro``, pass (estimate)
   * - Scan shift simulation of ``6_final.v``
     - all 16 chains of 546 flops shift 610 bits exactly, pass
   * - Four-state simulation in Icarus
     - no unknown control output after reset, pass
   * - Clocks
     - port registers of ``core_clk`` within 31.0 ps of their mean at SS (30 planned), fail; 21.3 ps
       at FF, pass. Utilization 60.8%.
   * - Bad inputs
     - each check fails on its own bad input; the macro-path case first passed and was made stronger

What was not run: ``make signoff`` as one command (its parts were run one by one as above), and
the views were read back only by their own target's checks.
