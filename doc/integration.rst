Integration notes
=================

The slice is one flat ASAP7 block, ``gfpm``, and twelve copies of it serve the twelve ODU4 lines of
the mapper. These notes give what chip integration needs to place, supply, clock, time and test
it. The function at its ports is specified in ``doc/interface.rst``, and the views are described
in ``doc/handoff.rst``. Figures of the layout come from the run named in the README.

Placement
---------

The block is 190.08 by 118.8 um, with west and east as the short edges, and its abstract
obstructs M1 to M9 over the whole outline. It may be placed in any of the four orientations that
keep its rows horizontal (N, FN, S, FS). A copy's origin must lie on the parent's site grid
(0.054 by 0.27 um), and its M9 supply pins, whose places are given under Supply, must meet the
parent's straps.

The core is inset 2.16 um from each edge, and the pins lie on that margin. Parent cells may abut
the outline, but the parent should keep a 2 um channel free of its own routing blockages along the
pin edges, so that each pin can be reached on its own layer.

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

Supply
------

``VDD`` and ``VSS`` are pins on the block's M9 straps. M8 and M9 over the block carry power only,
and every signal of the block stays on M2 to M7.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Centre of the first VSS strap
     - Centre of the first VDD strap
   * - M9 (pins)
     - vertical
     - 2.0 um
     - 10.8 um
     - x = 4.16 um
     - x = 7.16 um
   * - M8
     - horizontal
     - 2.0 um
     - 10.8 um
     - y = 4.16 um
     - y = 7.16 um

Places count from the block's origin in its N orientation. There are 18 VSS and 17 VDD pins on M9,
each running the height of the core.

The parent lands its own M9 straps on the block's pins, or crosses them with its M8 or higher
straps, at the same pitch and offset. The parent may route nothing over the block, since the
abstract obstructs every layer. The block's own static drop from its M9 pins is
0.803% on ``VDD`` and 0.760% on ``VSS`` (5.62 and 5.32 mV at 0.7 V), as sign-off measures it in
route-15 at the workload's power with the specification's macro power added and ideal supplies at
those pins, and the parent's drop to those pins adds to it. Release 1.0, whose macros took a clock
edge every cycle, read 1.638% and 1.788%; a parent that plans for that release's figure keeps its
margin. With the 3% limit of the specification shared out between the levels, the parent's grid
may drop the rest, 2.197% on ``VDD`` and 2.240% on ``VSS`` (15.4 and 15.7 mV), to the block's
pins.

Power at the workload is 87.97 mW at TT in sign-off's figure (225.7 mW in release 1.0). Of it,
56.0 mW is the specification's full-activity macro power, which sign-off adds to what the macro
views give; without it the block draws 32.0 mW. The split by group is in ``doc/spec.rst`` (Power).

Clocks and resets
-----------------

``core_clk`` (0.889 ns) and ``hclk`` (2.0 ns) are asynchronous. Only single-bit request,
acknowledge and core-up signals cross between them, through two-flop synchronizers, with the
bridge data held stable as long as the core clock period is at most 2.5 ``hclk`` periods.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean insertion delay, SS / TT / FF
     - Registers
   * - ``core_clk``
     - 288.0 / 213.5 / 171.5 ps at the registers, 205.8 / 153.6 / 124.4 ps at the macros' clock
       pins, behind their clock gates
     - 8,658 registers and 24 macros
   * - ``hclk``
     - 272.0 / 201.7 / 160.6 ps
     - 94 clock pins of registers and lockup latches

The Liberty views carry these delays as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
on the clock pins, and the parent's tree balances its own registers against them. Since release
1.2 ``hclk`` has a chain of buffers at its root that brings its registers to ``core_clk``'s arrival,
so that in scan shift, where one tester clock drives both, the crossings between them need no hold
buffers; a parent's ``hclk`` tree balances against the larger figure.

Port budgets count from the mean clock arrival at the block's port registers, and the block keeps
those registers within 30 ps of that mean. On the client and framer ports every data input is
registered in the block before any logic, and every data output comes from a register. The
AHB-Lite port decodes ``ahb_addr`` and ``ahb_size`` ahead of its address-phase register, and
``ahb_readyout`` and ``ahb_resp`` are a few gates over registers. That logic is timed in the
1.0 ns of the ``hclk`` cycle that the port's budget leaves inside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block, in and out
   * - ``client_*``
     - ``core_clk``
     - 400 ps
   * - ``odu_enable``, ``odu_data``
     - ``core_clk``
     - 450 ps
   * - ``ahb_*``
     - ``hclk``
     - 1.0 ns
   * - ``scan_in``, ``scan_out``
     - both clocks at 5.0 ns in shift
     - 400 ps

``core_rst_n`` and ``hresetn`` are asynchronous at the pins and must be held low for at least
three edges of their own clock. Each is synchronized inside the block, and each resets its own
domain alone:

* A core reset ends every frame in flight, empties the buffers, queues and the prefetch queue,
  clears the registers to their reset values and drops ``client_ready``. An AHB transfer that meets
  it ends with ERROR. After the reset each ingress discards words up to the next start word.
* A fabric reset ends the AHB slave and the bridge. Traffic on the core side goes on with the
  enables that it held. A transfer whose address phase is in the first ``hclk`` cycle after
  ``hresetn`` rises is held with ``ahb_readyout`` low and served once the slave's reset has ended.

The rules for transfers in flight are in ``doc/interface.rst``.

Memory BIST over AHB-Lite
-------------------------

Memory BIST runs March C- on all 24 macros at full core speed, ten operations a word.

1. Write 0 to CLIENT_ENABLE (0x004) and wait until every open frame has left the block.
2. Write 1 to BIST_CONTROL (0x008). OKAY means that BUSY is set and the run has started. ERROR
   means that a client was enabled or a frame was still in the block, and nothing was started.
3. Poll BIST_STATUS (0x00C) until DONE (bit 0) is set. A run takes 1,284 core cycles, 1.14 us.
4. Read BIST_FAIL (0x010), one fail flag a macro as the memory test map gives, and BIST_CYCLES
   (0x014), which reads 1,284.
5. Write the client enables again. The block carries traffic from the edge after DONE is set and
   needs no reset.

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
     - 0.889 and 2.0 ns, started by a register write

Scan uses 16 chains of 553 or 554 flops, the 120 spare flops among them, each from ``scan_in[i]`` to ``scan_out[i]``. The scan flops
(``SDFHx1``) drive the chain from their inverted output. Chains that hold ``hclk`` flops begin
with them, and a ``DLLx1`` lockup latch sits where the chain passes to ``core_clk`` flops.
Synchronizer stages are not on the chains. After the clock tree each chain visits its
``core_clk`` flops leaf by leaf, so the order within a chain follows the tree and not the floorplan.

The test pins, chains with their ends, lockups and polarity, and the BIST registers are listed in
``doc/gfpm_test_pins.txt``, and every macro with its master, controller, fail bit, place and
orientation in ``doc/gfpm_memory_map.txt``. Both are generated from the final database by
``scripts/test_description.py``.

Caveats
-------

* At 100 Gb/s of client load, a client of 40 Gb/s or more beside several 10 Gb/s clients whose
  frames complete in the same cycle is not carried at full rate: with 1,600-byte frames, one
  40 Gb/s client with six 10 Gb/s clients carries 96.6 Gb/s and one 60 Gb/s client with four
  10 Gb/s clients 90.0 Gb/s (``doc/spec.rst``, Buffers at full load). The same 60 Gb/s mix with
  each client at a random phase of its frame period also falls behind in some phase draws, and the
  large client's backlog then grows without bound: three of six draws at ``PREFETCH_DEPTH`` 12
  (96.1 to 96.7 Gb/s accepted over 80,000 cycles, 3,768 to 4,420 words of 8 bytes left waiting at
  its MAC) and five of six at depth 4 (95.7 to 99.4 Gb/s, 774 to 4,959 words). This misses the
  specification's throughput target, and the mapper's provisioning must allow for it.
* The SRAM macros have a typical Liberty view only, which is read at every corner with a 10%
  derate. Every figure on a path through a macro is an estimate.
* The kit's extraction rules hold one process model, so the SPEF has a single corner and serves
  SS, TT and FF alike.
* Each corner has two Liberty views: ``gfpm_<corner>.lib`` for late paths and
  ``gfpm_<corner>_early.lib``, with the earliest clock-to-output of each output, for early paths
  (``read_liberty -max`` and ``-min``). Read with the late view alone, a parent's hold check on the
  block's outputs is optimistic by up to 75.8 ps at SS. Read together, they were within 0.7 ps of
  the block's flat timing on the compared ports (``doc/handoff.rst``).
* The specification's macro power (3.0 and 1.0 mW) sets the grid, and sign-off adds it to the
  power figure at the workload too. The macros' Liberty views give 1.345 pJ for each edge at each
  clock pin; since release 1.1 the macro clocks are gated, and at the workload a buffer macro's
  pins see an edge in 7.9% of the cycles and a descriptor macro's none.

What changed for the parent in release 1.1
------------------------------------------

* Nothing in the abstract: ``gfpm.lef`` is byte for byte release 1.0's, and the netlist view has
  the same ports.
* Power at the workload fell from 225.7 to 87.7 mW, and the static drop from 1.638% and 1.788%
  to 0.653% and 0.695%.
* The clock insertion delays moved by 5 ps at the registers and 12 ps at the macros (above), and
  ``hclk``'s fell by 16 ps at SS. The Liberty views carry the new figures.
* Port timing moved within the budgets: ``client_ready[0]`` leaves the block 146.5 ps later at SS
  than in release 1.0, and ``client_data[0]`` needs 42.7 ps more setup (``doc/handoff.rst``).
* The test description changed with the scan chains: ``hclk`` flops now sit in six chains, with
  a lockup latch each (``doc/gfpm_test_pins.txt``). The chains keep 546 flops each.
* The macros are clocked only in cycles in which they read or write, in ``bist`` as in ``func``;
  in ``shift`` they follow their scan-loaded enables, which nothing observes. The BIST procedure
  and its 1,284 cycles are unchanged.

What changed for the parent in release 1.2
------------------------------------------

* Nothing in the abstract: ``gfpm.lef`` is byte for byte release 1.1's, and the netlist view has
  the same ports.
* ``hclk``'s insertion delay rose from 89.4 to 272.0 ps at SS (55.6 to 160.6 ps at FF), to
  ``core_clk``'s. The AHB port budgets count from that mean as before, so the Liberty view's
  figures against the ``hclk`` pin moved with it: ``ahb_addr[2]`` now asks 10.5 ps of setup and
  178.3 ps of hold at SS (181.9 and 0.7 in release 1.1), and ``ahb_readyout`` leaves 502.6 ps after
  the edge at the pin (322.9). A parent whose ``hclk`` tree balances against the views' clock
  tree paths sees the same budgets as before.
* ``core_clk``'s macro clock pins take the clock 49 ps earlier at SS (205.8 against 254.9 ps);
  the register mean moved by 2.2 ps.
* ``client_ready[0]`` leaves the block 139.7 ps earlier at SS than in release 1.1 (458.1 against
  597.8 ps), with the other ``client_ready`` outputs, since each now has a driver of its own.
* The static drop reads 0.921% on ``VDD`` and 0.725% on ``VSS`` (0.653% and 0.695%), and power
  at the workload 87.7 mW as before.
* The test description changed with the scan chains, which now follow the clock tree with their
  first and last flops as stitched (``doc/gfpm_test_pins.txt``); the chains keep 546 flops each.
* The macro models stop a simulation on a read and a write of one word at one edge after reset;
  a parent's gate-level run with the models sees the check too, and a shift simulation turns it
  off with ``+macro_collision_off``.

What changed for the parent in release 1.3
------------------------------------------

Release 1.3 is commit d6e24e9, built by route-14 (``runs/route-14.rst``): one ``make signoff`` from a
clean clone with an empty build folder, ``SIGNOFF PASS gfpm: 28 passed``, and the release run on its
database ``SIGNOFF PASS gfpm: 29 passed``.

* Hold: sign-off's worst hold slack is +7.1 ps at FF and +12.6 ps at SS in ``func``, ``shift`` and
  ``bist`` (release 1.2: +3.8 ps at FF). A parent may take at least +6 ps of hold slack on every
  path inside the block in those modes at SS and FF as the block's own sign-off reads it, which
  covers the 4 to 6 ps by which a flat timing of the mapper reads hold inside a block worse than the
  block alone. It does not cover more than that: a parent that reads a path inside the block under
  +0 ps should read it flat. No constraint, uncertainty, derate or port budget was eased for it.
* Setup: +11.1 ps at SS in ``func`` and ``bist`` (release 1.2: +10.0 ps). The flow's last ECO round
  swaps threshold flavors only, on the final wires (``doc/spec.rst``, Setup after the last route).
* Spare cells: 60 groups of 14 cells (a tie, two inverters, a buffer, NAND2, NOR2, NAND3, AOI22,
  OAI21, AO22, XOR2, XNOR2 and two scan flops) stand over the whole core for changes in metal only,
  no row position farther than 20.5 um from a spare of any kind (``doc/spec.rst``, Spare cells).
  They are in the abstract's obstructions, the netlist view and the SPEF like any cell. Their
  inputs are tied low, so they switch nothing; the 120 spare flops are on ``core_clk`` and on the
  scan chains, and the spares take 0.17 mW at the workload (sign-off's power reads 87.97 mW,
  87.70 mW in release 1.2). ``make metal-eco`` rewires them on this release's database; a trial that
  changes no function passed sign-off's ``frozen`` check against it.
* Scan: the chains hold the spare flops too, 553 or 554 flops each (546 before), and the test
  description is written again from the final database (``doc/gfpm_test_pins.txt``). A pattern
  set for release 1.2 does not fit release 1.3.
* Clock: sign-off's register skew is 73.7 ps (release 1.2: 98.6 ps), registers from 261.9 to
  335.6 ps at SS with a mean of 289.3 ps. The port registers stay within 26.8 ps of their mean at
  SS and 20.0 ps at FF.
* The static drop reads 0.803% on ``VDD`` and 0.760% on ``VSS`` (release 1.2: 0.921% and 0.725%).
* Abstract: ``gfpm.lef`` has release 1.2's 190.08 by 118.8 um outline and 651 input and 186 output
  pins (read back by ``make check-views``); the RTL, the constraints and the floorplan step that
  places the pins are unchanged since release 1.2, but the two abstracts were not compared shape
  by shape. The Liberty figures moved with the new tree and
  placement, by at most 12.9 ps at SS on ``core_clk`` ports and about 30 ps on ``ahb_addr``'s
  setup and hold (``doc/handoff.rst``), so a parent's timing is read again with the new views.

What changed for the parent in release 1.4
------------------------------------------

Release 1.4 is commit 96833fc, built by route-15 (``runs/route-15.rst``): one ``make signoff`` from a
clean clone with an empty build folder. Sign-off reads ``SIGNOFF OPEN gfpm: 24 passed``, open only
on the throughput miss below and on coverage and mutants, which it judges only when every bench run
passes. The release run on that database reads ``SIGNOFF FAIL gfpm: 25 passed``, failed on the same
items, so the release is not signed off.

* Constraints: ``gfpm_bist.sdc`` leaves each client's BIST select register free, so the select's
  paths into the collars of its three macros are timed at 0.889 ns in ``bist``, and a parent that
  times the block flat in that mode times them too. ``gfpm_func.sdc`` keeps the select at 0 as
  before. The block's own timing of these paths on route-15 leaves +291.2 ps of setup at SS and
  +11.6 ps of hold at FF.
* Throughput: in-phase mixes of a large client with several 10 Gb/s clients are not carried at
  100 Gb/s, and one 60 Gb/s client with four 10 Gb/s clients falls behind in some draws of random
  phases too (see Caveats). The RTL is unchanged apart from one comment.
* Layout: the layout, the timing and every figure of release 1.3 stand unchanged, hold +7.1 ps at
  FF and +12.6 ps at SS, setup +11.1 ps, power 87.97 mW and a static drop of 0.803% and 0.760%.
  The views were written again from the same database.
* The interface notes give the bounds of the AHB-Lite port after and during a core reset, the data
  phase, the lowest core clock (2.5 ``hclk`` periods), the moment at which a frame is scheduled,
  and the idle frame rule in cycles.
