Runs
====

The slice is built flat by the flow in ``flow/`` (``make synth floorplan place report``), from the
full RTL with all 24 macros. Each run below is one pass of that flow on the netlist of its day. Timing
at placement is at SS with the ``func`` and ``bist`` constraints, 5% OCV (10% on the macros) and
ideal clocks, with wire parasitics estimated from placement. Hold is shown at SS and FF and is not
repaired before the clock tree. Routed runs are timed on extracted parasitics with propagated
clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS func / bist (ps)
     - TNS func / bist (ps)
     - Hold WNS SS / FF (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - `place-1 <first-placement.rst>`_
     - placement
     - -12.6 / -12.6
     - -20.4 / -20.4
     - +17.1 / -12.3
     - placement 0.099
     - not routed
     - 11,693 (59%)
     - not counted
   * - `place-2 <first-placement.rst>`_
     - placement, trial global route
     - -6.6 / -6.6
     - -10.9 / -10.9
     - +16.6 / -12.4
     - placement 0.099, global route 0
     - not routed
     - 11,700 (59%)
     - 41,451
   * - `route-1 <first-route.rst>`_
     - detailed route (of place-2)
     - -34.2 / -34.2
     - -852.7 / -854.6
     - SS met / FF -1.8 (shift FF -32.9)
     - global route 0
     - 0 router, 0 antenna
     - not counted
     - not counted
   * - `place-3 <pop-loop.rst>`_
     - placement, trial global route
     - +3.7 / +3.7
     - 0 / 0
     - +17.2 / -12.0
     - global route overflowed (see record)
     - not routed
     - 12,393 (58%)
     - 44,929
   * - `place-4 <route-2.rst>`_
     - placement, trial global route
     - +5.5 / +5.5
     - 0 / 0
     - +16.8 / -12.6
     - placement 0.099, global route 0
     - not routed
     - 12,449 (59%)
     - 45,058
   * - `route-2 <route-2.rst>`_
     - GDS and sign-off (of place-4)
     - +13.7 / +13.7 (extracted, propagated clocks)
     - 0 / 0
     - met at SS and FF in every mode, worst +9.3
     - global route 0
     - 0 router, sign-off drc and lvs pass
     - 12,937 (61%)
     - 50,080
   * - `place-5 <route-3.rst>`_
     - placement, trial global route (of the new grid)
     - +1.5 / +1.5
     - 0 / 0
     - +16.8 / -12.4
     - placement 0.099, global route 0
     - not routed
     - 12,457 (59%)
     - 45,111
   * - `route-3 <route-3.rst>`_
     - GDS, views and sign-off by one ``make signoff`` (of place-5)
     - +11.6 / +11.6 (extracted, propagated clocks)
     - 0 / 0
     - met at SS and FF in every mode, worst +9.4
     - global route 0
     - 0 router, sign-off drc and lvs pass
     - 12,859 (60%)
     - 48,918

   * - `route-4 <route-4.rst>`_
     - GDS, views and sign-off by one ``make signoff`` (clock gate copies with escaped names)
     - +9.3 / +9.3 (extracted, propagated clocks)
     - 0 / 0
     - met at SS and FF in every mode, worst +9.8
     - global route 0
     - 0 router, sign-off drc and lvs pass
     - 12,859 (60%)
     - 48,916
   * - `route-5 <route-5.rst>`_
     - GDS, views and sign-off by one ``make signoff`` (port register clocks resized on the global routes)
     - +10.3 / +10.3 (extracted, propagated clocks)
     - 0 / 0
     - met at SS and FF in every mode, worst +7.9
     - global route 0
     - 0 router, sign-off drc and lvs pass
     - 12,859 (60%)
     - 48,920
   * - `route-6 <route-6.rst>`_
     - GDS, views and sign-off by one ``make signoff`` from a clean clone (route-5's flow, repeated), release run
     - +10.3 / +10.3 (extracted, propagated clocks)
     - 0 / 0
     - met at SS and FF in every mode, worst +7.9
     - global route 0
     - 0 router, sign-off drc and lvs pass
     - 12,859 (60%)
     - 48,920
   * - `route-7 <route-7.rst>`_
     - release 1.1: macro clock gates; GDS, views and sign-off by one ``make signoff`` from a clean clone, release run
     - +11.4 / +11.4 (extracted, propagated clocks)
     - 0 / 0
     - met at SS and FF in every mode, worst +10.0
     - global route 0
     - 0 router, sign-off drc and lvs pass
     - 12,906 (61%)
     - 49,413
   * - `route-8 <route-8.rst>`_
     - hold buffers at their causes; one ``make signoff`` from a clean clone: sign-off failed clock slew on one leaf (67.8 ps at TT), the scan shift check and the 128x64 macro gate proof (time limit)
     - +10.3 / +10.3 (extracted, propagated clocks)
     - 0 / 0
     - met at SS and FF in every mode, worst +4.9
     - global route 0
     - 0 router, sign-off drc and lvs pass
     - 12,641 (60%)
     - 47,631
   * - `route-9 <route-9.rst>`_
     - release 1.2: route-8 with its three fixes; GDS, views and sign-off by one ``make signoff`` from a clean clone, release run
     - +10.0 / +10.0 (extracted, propagated clocks)
     - 0 / 0
     - met at SS and FF in every mode, worst +3.8
     - global route 0
     - 0 router, sign-off drc and lvs pass
     - 12,641 (60%)
     - 47,631
   * - `route-10, route-11 <route-12.rst>`_
     - spares, hold margin, slow-leaf fix; route-10 stopped in global placement, route-11 ended with its machine in the second ECO pass
     - -86.7 at detailed route, +10.2 after the first ECO pass (route-11)
     - not recorded
     - second ECO pass started at +6.80 func, +2.81 shift (route-11)
     - not recorded
     - not routed to the end
     - not recorded
     - not recorded
   * - `route-12 <route-12.rst>`_
     - one ``make signoff`` from a clean clone: SIGNOFF PASS (28 passed), spare flops off the scan chains
     - +8.7 / +8.7 (extracted, propagated clocks)
     - 0 / 0
     - met at SS and FF in every mode, worst +7.0
     - global route 0
     - 0 router, sign-off drc and lvs pass
     - 12,778 (60%)
     - 48,655
   * - `route-13 <route-12.rst>`_
     - spare flops on the chains; one ``make signoff`` from a clean clone: SIGNOFF FAIL, setup -2.4 ps on two endpoints
     - -2.4 / -2.4 (extracted, propagated clocks)
     - -2.7 / -2.7
     - met at SS and FF in every mode, worst +7.1
     - global route 0
     - 0 router, sign-off drc and lvs pass
     - 12,796 (60%)
     - not counted
   * - `route-14 <route-14.rst>`_
     - release 1.3: the swap round after the last ECO route; one ``make signoff`` from a clean clone: SIGNOFF PASS (28 passed), release run 29 passed
     - +11.1 / +11.1 (extracted, propagated clocks)
     - 0 / 0
     - met at SS and FF in every mode, worst +7.1
     - global route 0
     - 0 router, sign-off drc and lvs pass
     - 12,928 (61%)
     - 48,907
   * - `route-15 <route-15.rst>`_
     - release 1.4: the BIST select free in ``bist``; one ``make signoff`` from a clean clone: SIGNOFF OPEN (24 passed), open only on ``tb/pending``
     - +11.1 / +11.1 (extracted, propagated clocks)
     - 0 / 0
     - met at SS and FF in every mode, worst +7.1
     - global route 0
     - 0 router, sign-off drc and lvs pass
     - 12,928 (61%)
     - 48,907


Area is that of the cells and macros as placed, with the utilization of the core in parentheses.
Cells excludes taps, end caps and macros. The placement overflow is the global placer's final density
overflow. The trial global route of place-2 and the flow's own checks are described in the records:

* `first-placement.rst <first-placement.rst>`_: the first full-size synthesis and placement, which
  fixed the outline and lists the paths for the RTL.
* `pop-loop.rst <pop-loop.rst>`_: the RTL change that the trial route of place-2 called for, the new
  outline, and place-3.
* `first-route.rst <first-route.rst>`_: a first clock tree and detailed route of place-2, made to
  learn the back end while the RTL changed.
* ``signoff.csv``: the main figures of route-5's sign-off run, written by
  ``signoff run signoff/gfpm.toml --record``; route-6's run wrote them again unchanged.
* `route-2.rst <route-2.rst>`_: the congestion of place-3 and its fix, and the frozen RTL from
  placement through the clock tree, routing and two ECO passes to GDS, with the sign-off run.
* `route-3.rst <route-3.rst>`_: the static drop of route-2 read layer by layer and the grid that
  followed, clock gates copied by region, chains reordered along the clock tree, hold buffers by
  class, and one ``make signoff`` from an empty build folder.
* `route-4.rst <route-4.rst>`_: route-3's flow with the clock gate copies named with escaped
  brackets, which closed the parasitics, power and drop checks (SIGNOFF PASS) but left one port
  register 39.0 ps late.
* `route-5.rst <route-5.rst>`_: why the tree stage's estimate missed the routed clock arrivals, the
  resize of the clock cells above port registers on the global routes, and the closure run: one
  ``make signoff`` from an empty build folder with SIGNOFF PASS, whose last own checks were cut off.
* `route-6.rst <route-6.rst>`_: route-5's flow repeated by one ``make signoff`` from a clean clone,
  figure for figure, with SIGNOFF PASS and every own check passing; the views written again with
  the early Liberty views; the release run (SIGNOFF PASS).
* `route-7.rst <route-7.rst>`_: release 1.1, the macro clock gates: trials of where the tree hangs
  them and of gating the prefetch entries, the run of record by one ``make signoff`` from a clean
  clone (SIGNOFF PASS, power 87.7 mW against 225.7), power and hold buffers by class against
  route-6, and the release run.
* `route-8.rst <route-8.rst>`_: route-7's 3,061 hold buffers read class by class at their worst paths,
  the trials of a fix at each cause, and route-8, the first ``make signoff`` with them (1,275 hold
  buffers; it failed clock slew on one leaf, the scan shift check and a proof's time limit).
* `route-9.rst <route-9.rst>`_: release 1.2, route-8 with its three fixes: the run of record by one
  ``make signoff`` from a clean clone (SIGNOFF PASS, 1,274 hold buffers against 3,061), figures
  beside route-7's, and the release run.
* `route-12.rst <route-12.rst>`_: release 1.3 in progress: why route-9's second ECO pass ended
  under target and the fix, the late registers of route-9 and the fix, route-10 and route-11 (not
  ended), route-12 (SIGNOFF PASS, hold +7.0 ps, skew 61.2 ps, spare flops off the chains), the metal-only ECO
  trial on it (``frozen`` PASS), and route-13 (spare flops chained; setup -2.4 ps on two endpoints).
* `route-14.rst <route-14.rst>`_: release 1.3: route-13's setup paths read on a rerun of its flow,
  the swap round after the last ECO route, route-14, the run of record by one ``make signoff`` from
  a clean clone (SIGNOFF PASS, hold +7.1 ps, setup +11.1 ps, 1,704 hold buffers), figures beside
  route-9's and route-12's, the late and early registers, the spares, the release run, and the
  metal-only ECO trial on its database (``frozen`` PASS).
* `mixed-load.rst <mixed-load.rst>`_: release 1.4: the bench's ``mixed_load`` run, the accepted
  rate of every client in its mixes and at random phases, the bound that the buffer size, the lane
  and the visit order set, and three scheduler changes that did not carry more.
* `route-15.rst <route-15.rst>`_: release 1.4: the BIST select timed in ``bist``, the other
  exceptions read, route-15 by one ``make signoff`` from a clean clone (SIGNOFF OPEN on the listed
  miss, every figure as route-14), and the release run.
* `flow-checks.rst <flow-checks.rst>`_: the checks that CI runs on the placed design, each seen to
  fail on a damaged input, and the clock gates that the flow's timer cannot pass in ``bist``.

The routed layout of route-14 is in ``6_final.png`` (drawn again from route-15's database, it is byte for byte the same), its spare cells in ``6_final_spares.png``, and the placed layout of place-2 in ``3_place.png``: cells by threshold flavor (LVT green, RVT blue,
SLVT red), macros grey, M9 supply straps yellow.
