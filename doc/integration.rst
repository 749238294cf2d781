Integration notes
=================

The slice is one flat ASAP7 block, ``gfpm``, and twelve copies of it serve the twelve ODU4 lines of
the mapper. These notes give what chip integration needs to place, connect, time and test it. The
function at its ports is specified in ``doc/interface.rst``.

Outline and pins
----------------

The outline is a 1.6:1 rectangle with west and east as the short edges. Its size is set in
``flow/gfpm/setup.tcl`` from the synthesized area at 53% utilization and is fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - West
     - Clients 0 to 3 on the upper half, in client order from the north, and 4 to 7 on the lower
       half, in client order from the south, so that clients 3 and 7 meet at the middle. Each
       client's valid, start, end, bad, byte count, data and ready pins form one group.
     - M4
   * - East
     - ``odu_enable`` and ``odu_data``, in the middle band between the macro rows
     - M4
   * - North
     - Test pins at the west end, then ``core_rst_n``, ``core_clk`` at the middle, ``hclk``,
       ``hresetn``, and the AHB-Lite pins towards the east end
     - M5

The client MAC adapters abut the west edge, so their pins should face the slice's pins in the same
order. The framer sits across a channel on the east side.

Supplies
--------

``VDD`` and ``VSS`` are block pins on M9 straps. M8 and M9 carry power only, and signals stay on M1
to M7. The abstract obstructs every layer over the block, M8 and M9 included, so the parent grid
meets the block at its M9 supply pins rather than crossing it on straps of its own. The static
drop inside the block counts against the 3% limit of the specification together with the drop of
the parent grid, so the parent's share is what remains after the block's own figure.

Clocks and resets
-----------------

``core_clk`` (0.889 ns) and ``hclk`` (2.0 ns) are asynchronous. Only single-bit request, acknowledge
and core-up signals cross between them, through two-flop synchronizers, with the bridge data held
stable. ``core_rst_n`` and ``hresetn`` are asynchronous at the pins and must be held low for at least
three edges of their own clock. A reset of one domain alone is defined in ``doc/interface.rst``.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``client_*``
     - ``core_clk``
     - 400 ps in and out
   * - ``odu_enable``, ``odu_data``
     - ``core_clk``
     - 450 ps in and out
   * - ``ahb_*``
     - ``hclk``
     - 1.0 ns in and out
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - both clocks at 5.0 ns in shift
     - set in ``constraints/shift.sdc``

Every data input is registered in the block before any logic, and every data output comes from a
register. Budgets count from the mean clock arrival at the block's port registers.

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - Functional
     - 0
     - 0
     - 0.889 and 2.0 ns, asynchronous
   * - Scan shift
     - 1
     - 1
     - both 5.0 ns from one tester clock, in phase
   * - Scan capture
     - 1
     - 0
     - both 5.0 ns, in phase
   * - Memory BIST
     - 0
     - 0
     - 0.889 and 2.0 ns; started by a register write

Scan uses 16 chains stitched by location, each from ``scan_in[i]`` to ``scan_out[i]``. The scan
flops (``SDFHx1``) have only an inverted output, so a chain's output may be the inverse of what was
shifted in. A ``DLLx1`` lockup latch sits where a chain passes from ``hclk`` to ``core_clk`` flops.
Synchronizer stages are not on the chains. The chain report of a build is
``build/gfpm/reports/4_scan_chains.txt``, with each chain's length, scan-in and scan-out pins.

Memory BIST runs March C- on all 24 macros at full core speed and reports each macro's result in
BIST_FAIL. The memory test map, with each macro's instance, controller and fail bit, is in
``doc/interface.rst``. Each macro's place in the floorplan follows from its client: clients 0 to 3
in the north row and 4 to 7 in the south row, west to east, with the two buffer macros of a client
facing one channel and the descriptor macros of clients 0 and 1, 2 and 3, 4 and 5, 6 and 7 facing
each other.
