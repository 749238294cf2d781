Hand-off views
==============

Chip integration receives ``gfpm`` as a hard block: its layout, an abstract to place and route
around, a netlist with parasitics, timing models for the parent's own analysis, the constraints of
each mode, and two text files for test. ``make views`` writes them all from the final database
into ``build/gfpm/views/``. The ports and registers are specified in ``doc/interface.rst`` and the
placement, supply and timing rules of the block in ``doc/integration.rst``.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``gfpm.gds``
     - Layout of the block. The SRAM macros are empty cells, since the kit has no layout for them.
     - ``make gds`` (``scripts/gds_stream.py``), copied
   * - ``gfpm.lef``
     - Abstract: outline, signal pins, ``VDD`` and ``VSS`` on the M9 straps, and every layer that
       the block uses obstructed over the whole block
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``gfpm.v``
     - Netlist without fill, tap and other physical-only cells
     - ``write_verilog``
   * - ``gfpm.spef``
     - Parasitics extracted from the routed wires
     - ``flow/lib/finish.tcl``, copied
   * - ``gfpm_SS.lib``, ``gfpm_FF.lib``, ``gfpm_TT.lib``
     - Timing models of the ``func`` mode, one for each corner, for late paths (``read_liberty -max``)
     - ``write_timing_model``
   * - ``gfpm_SS_early.lib``, ``gfpm_FF_early.lib``, ``gfpm_TT_early.lib``
     - The same models with the earliest clock-to-output, for early paths (``read_liberty -min``)
     - ``flow/lib/views.tcl`` from the model and the flat timing
   * - ``gfpm_func.sdc``, ``gfpm_shift.sdc``, ``gfpm_bist.sdc``
     - Constraints of each mode as the timer resolved them on the final database
     - ``write_sdc``
   * - ``gfpm_test_pins.txt``
     - Test ports with their pin places, test modes, scan chains with length, ends and polarity, BIST
       registers and fail bits
     - ``scripts/test_description.py``
   * - ``gfpm_memory_map.txt``
     - Every macro with its BIST controller, BIST_FAIL bit and placement
     - ``scripts/test_description.py``

How they are built
------------------

``make views`` first builds the GDS, and with it the final database, if either is out of date.
The views are then written in seven OpenROAD sessions, four at a time with one thread each: one
for each Liberty corner (the model and its early view), one for each mode's SDC, and one for the abstract and the netlist. Every
timing session reads the database, the kit's Liberty for its own corner only, ``6_final.spef``,
and the constraints through the procedures of ``scripts/backend_timing.tcl``, with the clocks
propagated, as the flow's reports do. Last, ``scripts/test_description.py`` reads the database and
the scan chain report and writes the two test files. The target fails if a view is missing or
empty.

The step is redone only when one of its inputs changes: the database, the SPEF, the GDS, the chain
report, the constraints, the scripts or the library settings of ``flow/gfpm/setup.tcl``.

The abstract obstructs M8 and M9 over the whole block too, since the block's power straps fill
them at a 10.8 um pitch. A parent grid therefore meets ``VDD`` and ``VSS`` at the M9 pins and does
not cross the block on its own straps. The strap places are in ``doc/integration.rst``.

Liberty views
-------------

* Each corner is written in a session of its own with only that corner's Liberty loaded. With
  several corners in one session the fast view would take the slow corner's clock-to-output, which
  hides hold misses at the parent.
* The corners are those of the ASAP7 libraries: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C,
  and FF at 0.77 V and 0 C. Setup is signed off at SS and hold at SS and FF, so the TT view
  serves estimates only.
* The SRAM macros have a typical view only, which the flow reads at every corner. Arcs through a
  macro are therefore estimates at every corner.
* The models are written from the ``func`` constraints with ``set_driving_cell`` taken out,
  because ``write_timing_model`` would add the clock port's driver to every arc. The parent's own
  drivers are timed by the parent.
* ``write_timing_model`` applies neither the timing derates nor the clock uncertainty of the
  constraints. The parent must apply its OCV derate and uncertainty to the block's arcs as to its
  own cells.
* The models describe the ``func`` mode. In ``shift`` and ``bist`` the parent times the block
  with ``gfpm.v``, ``gfpm.spef`` and the block's SDC of that mode, or flat.
* The ``core_clk`` and ``hclk`` pins carry the block's clock insertion delay as
  ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which the parent's clock tree must
  balance against.
* ``write_timing_model`` gives each output only its latest clock-to-output. A parent that timed
  its hold with it would take the block's outputs up to 75.7 ps (SS) later than they come
  (``ahb_resp``). So each corner also has an early view, written in the same session: a copy of
  the model whose clock-to-output tables, rise and fall apart, are moved by the difference between
  the earliest and the latest arrival at that output, taken from the block's own timing without
  derates, as the model is. The parent reads ``gfpm_<corner>.lib`` with ``read_liberty -max`` and
  ``gfpm_<corner>_early.lib`` with ``read_liberty -min``. The input checks and the clock tree arcs
  are the same in both; the hold times of the inputs are the largest over their paths, as the
  model writes them, which is the safe side for the parent.

Parasitics
----------

The kit's extraction rules hold one process model, so the extraction has a single corner and
``gfpm.spef`` serves SS, TT and FF alike. No separate minimum and maximum RC views are written.
The flow reads the same file at every corner (``read_spef -corner``).

Constraints
-----------

``gfpm_func.sdc``, ``gfpm_shift.sdc`` and ``gfpm_bist.sdc`` are written by ``write_sdc`` from a
session of each mode at SS on the final database. The sources are ``constraints/func.sdc``,
``constraints/shift.sdc`` and ``constraints/bist.sdc``, which measure the mean clock arrival at
the block's registers with a procedure of the sign-off command. The written files have those
results in place: each port budget names the register clock pin nearest the mean arrival as its
``-reference_pin``. They therefore apply to the block's own netlist only, and are meant for
timing the block alone or flat. They keep ``set_driving_cell`` and ``set_load``.

.. list-table::
   :header-rows: 1

   * - SDC
     - Case analysis
     - Clocks
   * - ``gfpm_func.sdc``
     - ``test_mode`` 0, ``scan_en`` 0, collars functional
     - 0.889 and 2.0 ns, asynchronous
   * - ``gfpm_shift.sdc``
     - ``test_mode`` 1, ``scan_en`` free
     - both 5.0 ns, in phase
   * - ``gfpm_bist.sdc``
     - ``test_mode`` 0, ``scan_en`` 0, BIST select free
     - 0.889 and 2.0 ns, asynchronous

Test files
----------

The pin description lists every test port with its edge, layer and place, and every scan chain
with its length, scan-in and scan-out pins and polarity. The chains are traced in the database from
each ``scan_in`` through scan flops, lockup latches, buffers and inverters to its ``scan_out``, and
the script stops if the order differs from the chain report of the scan stitch. The BIST register
offsets are read from ``rtl/gfpm_regs.sv``.

The memory test map lists every macro found in the database (cells whose master is a block) with
its controller ``g_client[c].u_mbist``, its BIST_FAIL bit and the lower left corner and orientation
of its placement. The script stops if a macro follows no rule of the BIST_FAIL map, has no
controller, is not placed, or if the fail bits are not each used once. ``make check-views-bad``
runs it on a chain report with two flops swapped, which it must refuse.

Views from an earlier stage
---------------------------

To try the views before the block is routed, ``VIEWS_SOURCE`` names another database of the build
folder, which is then read as it stands and not rebuilt. Without extracted parasitics the target
stops with the missing SPEF named. ``VIEWS_PARASITICS=placement`` times such a trial on placement
estimates and writes the SPEF from them. Every Liberty, SDC and SPEF view of such a trial then
begins with the line "Timed on placement estimates, not for sign-off", and no GDS is copied.
Before the clock tree is built the clocks are still propagated, so the clock arcs of such a trial
time the unbuffered clock nets and mean nothing. For example::

   make views BUILD_DIR=build/trial VIEWS_SOURCE=3_place VIEWS_PARASITICS=placement

Inside the block (release 1.4)
------------------------------

The Liberty models carry only the port paths. Inside the block, sign-off reads on route-15's final
database, as on route-14's, a worst hold slack of +7.1 ps at FF and +12.6 ps at SS in ``func``, ``shift`` and ``bist``,
and a worst setup slack of +11.1 ps at SS. A parent that times the block flat (``gfpm.v`` with
``gfpm.spef``) may take at least +6 ps of hold slack inside it as the block's own sign-off reads
it, which covers the 4 to 6 ps by which a flat timing of the mapper reads hold inside a block
worse than the block alone; a path inside the block that the parent reads under +0 ps is a
difference to be read flat, not a margin to be used.

The 840 spare cells (``spare_gNN_<kind>``, ``doc/spec.rst``) are in ``gfpm.v``, ``gfpm.spef``,
the GDS and the abstract's obstructions like any other cell. Their combinational cells and tie
nets are ``dont_touch`` in the database; a parent's netlist step must keep them, although they
drive nothing. The 120 spare flops are on ``core_clk`` and on the scan chains.

Reading the views back
----------------------

``make check-views`` reads the views as they stand in fresh sessions, as a parent reads them, and
compares the Liberty arcs of ten ports with the block's flat timing. One OpenROAD session reads the
kit's technology LEF and ``gfpm.lef``. For each corner an OpenSTA session reads ``gfpm_<corner>.lib``
under a parent netlist that wires every port of ``gfpm.v`` to a port of its own, with propagated
clocks of 0.889 and 2.0 ns, and an OpenROAD session times the final database with ``gfpm.spef`` and
the constraints of the Liberty views. The parent session reads ``gfpm_<corner>.lib`` as its late
and ``gfpm_<corner>_early.lib`` as its early library. Both give the setup and hold of an input and
the clock-to-output of an output against the edge at the clock pin, at the same output load, and
the flat figures are taken without derates and uncertainty, as the models are written. The target
fails if a view does not read, or if a view is optimistic against the flat timing by more than
2 ps (a later earliest output, an earlier latest output, or a smaller setup or hold time), a
quarter of the 8 ps of hold uncertainty that the constraints give each clock.
``make check-views-readback-bad`` shows it refusing an abstract without its ``VDD`` pin, and SS
views whose early view is the late model as ``write_timing_model`` writes it (refused at all five
compared outputs on route-9 and on route-14). Both run in ``make signoff``.

The views were read back on route-15's final database, the database of release 1.4, as
``make signoff`` wrote them (``runs/route-15.rst``), with every figure below equal to route-14's:

* The abstract reads over the technology LEF alone. It has the 190.08 by 118.8 um outline, 651
  input and 186 output pins, which match the port bits of ``gfpm.v``, 17 ``VDD`` and 18 ``VSS``
  shapes on M9, and M1 to M9 and the threshold-voltage layers obstructed, as in release 1.2. It was
  not compared byte for byte with release 1.2's abstract.
* Setup and hold of the inputs match the flat timing exactly at every corner.
* The latest clock-to-output is at most 0.7 ps shorter than flat, and the earliest, read from
  the early view, at most 0.7 ps shorter too, which is the safe side for hold.
* None of the compared paths passes a macro, so no figure rests on the typical SRAM views.
* Against release 1.2 (route-9), with the clock tree and the placement that the spares changed,
  the ``core_clk`` figures moved by at most 12.9 ps at SS (``client_ready[0]`` leaves at 471.0
  against 458.1 ps), ``ahb_readyout`` leaves 8.6 ps earlier, and ``ahb_addr[2]``'s setup and hold
  moved by +31.1 and -29.5 ps, since the ``hclk`` register that it reaches takes the clock at
  another point of the tree; its hold stays above 100 ps at every corner.

.. list-table::
   :header-rows: 1

   * - Port
     - Check
     - SS Liberty (ps)
     - SS flat (ps)
     - FF Liberty (ps)
     - FF flat (ps)
   * - ``client_data[0]``
     - setup / hold
     - -124.6 / 158.9
     - -124.6 / 158.9
     - -96.8 / 118.9
     - -96.8 / 118.9
   * - ``ahb_addr[2]``
     - setup / hold
     - 41.6 / 148.8
     - 41.6 / 148.8
     - -0.5 / 106.0
     - -0.5 / 106.0
   * - ``odu_data[0]``
     - clock to output, max / min
     - 411.6 / 386.8
     - 412.1 / 387.3
     - 229.2 / 220.2
     - 229.7 / 220.6
   * - ``client_ready[0]``
     - clock to output, max / min
     - 471.0 / 446.6
     - 471.3 / 446.9
     - 283.8 / 270.1
     - 284.0 / 270.3
   * - ``ahb_readyout``
     - clock to output, max / min
     - 494.0 / 436.2
     - 494.7 / 436.9
     - 268.8 / 244.1
     - 269.5 / 244.7

The tables of all ten ports at SS, TT and FF, with the flat figures under the block's own derates
and uncertainty as well, are written to ``build/gfpm/views_check/``.
