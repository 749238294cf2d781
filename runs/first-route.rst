First clock tree and route (route-1)
====================================

This run took the place-2 database (the RTL before the descriptor pop-loop change, at the first
outline of 183.168 by 114.48 um) through the back-end scripts ``flow/lib/cts.tcl``,
``scripts/repair_round.tcl`` and ``flow/lib/route.tcl`` (``make cts route``), to learn the back end
while the RTL was changed. It is not the current RTL, and no sign-off run was made on it.

Method
------

The tree is built in ``func`` at SS. Timing is then repaired once in each mode (``func``, ``bist``,
``shift``) with the SDC read again after ``set clock_tree_built 1``, so that the port budgets follow
the tree. Global and detailed routing use M2 to M7. Reports were made in every mode at SS and FF
with the routed parasitics.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree and repair
     - After global route
     - After detailed route
   * - Setup WNS at SS, func / bist (ps)
     - +10.8 / met
     - +23.0 / met
     - -34.2 / -34.2 (66 and 67 endpoints)
   * - Hold WNS at FF, func (ps)
     - +5.0
     - -22.6 at SS (107 endpoints)
     - -1.8 (11 endpoints)
   * - Hold WNS at FF, shift (ps)
     - met
     - not reported
     - -32.9 (51 endpoints)
   * - Slew violations at SS, func
     - 0
     - 0
     - 14
   * - Router violations, antenna violations
     -
     -
     - 0, 0

Clocks after detailed route at SS: ``core_clk`` reaches 7,504 register pins between 240 and 303 ps
(mean 264 ps) and the 72 macro clock pins between 223 and 245 ps; the port registers lie within
39.3 ps of their mean, against the plan's 30 ps. ``hclk`` reaches its 95 registers at 89 to 98 ps.
Clock slew at the registers is 64 ps at SS and 29 ps at FF. Stage times on 8 threads: tree 30 s,
three repair rounds 5 to 7 minutes, global route 10 to 12 minutes, detailed route 28 minutes.

What follows
------------

* Setup lost 57 ps between global and detailed route, so global-route figures need a margin.
* Hold in ``shift`` at FF and the 14 slew violations need a repair round after routing (the
  scripted ECO stage).
* The port registers' spread of 39 ps needs the balancing that the plan asks for.
* The same steps are to be run on place-3 once its global route converges.
