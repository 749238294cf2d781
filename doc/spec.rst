GFPM block specification
========================

The slice ``gfpm`` maps eight Ethernet clients into one ODU4 payload as GFP-F frames (ITU-T G.7041).
Each client has its own ingress, 2 KiB buffer and descriptor queue. A deficit round-robin
scheduler picks complete frames, a reader moves their words into a prefetch queue, the header unit
builds their GFP-F headers, and the packer lays tails, headers and idle frames into 128-bit words
for the framer on the east edge. The block is built flat in ASAP7 at 1.125 GHz with 24 SRAM
macros, memory BIST and 16 scan chains. The ports and registers are specified in
``doc/interface.rst``.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Core clock
     - 0.889 ns at SS, 0.63 V, 100 C; setup uncertainty 25 ps, hold 8 ps
   * - Fabric clock
     - 2.0 ns, asynchronous to the core
   * - Timing
     - Setup at SS, hold at SS and FF, 5% OCV (10% on the typical-only macros), in ``func``, ``shift`` and ``bist``
   * - Macro paths
     - 50 ps of setup slack at SS on functional paths into and out of every macro
   * - Threshold voltage
     - SLVT at most 28% of cells, LVT unrestricted
   * - BIST
     - March C- on all 24 macros at full speed within 10,000 cycles, per-macro pass and fail
   * - Scan
     - 16 chains within 5% of one another; every flop but synchronizer stages on a chain
   * - Throughput
     - Every enabled word filled at 100 Gb/s of client load
   * - Start latency
     - At most 12 cycles from end word to the first byte on the east edge
   * - IR drop
     - At most 3% per rail, with 3.0 mW per 128x64 macro and 1.0 mW per 32x46 macro
   * - Size
     - About 50,000 cells as placed

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``core_clk``
     - ``core_clk``
     - 0.889 ns
     - Everything except the AHB-Lite slave and its side of the bridge
   * - ``hclk``
     - ``hclk``
     - 2.0 ns
     - ``gfpm_ahb`` and the fabric half of ``gfpm_cdc_bridge``

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - Case analysis
     - Clocks
   * - ``func``
     - ``constraints/func.sdc``
     - ``test_mode`` 0, ``scan_en`` 0, collars functional
     - 0.889 and 2.0 ns, asynchronous
   * - ``shift``
     - ``constraints/shift.sdc``
     - ``test_mode`` 1, ``scan_en`` left free
     - both 5.0 ns, in phase
   * - ``bist``
     - ``constraints/bist.sdc``
     - ``test_mode`` 0, ``scan_en`` 0, BIST select free
     - 0.889 and 2.0 ns, asynchronous

The ``shift`` mode leaves ``scan_en`` free, so the same SDC times both the shift and the capture
cycle at 5 ns. In this mode the two clocks come from one tester clock in phase, so paths between
``hclk`` and ``core_clk`` flops are timed for setup and hold, and so are the macro bypass paths
that are constant in ``func``.

The ``bist`` mode leaves each client's BIST select register free, because it rises and falls with
every run. Its one-cycle paths into the collar registers, write data gates and queue resets of the
client's three macros are therefore timed at 0.889 ns, as are both inputs of every collar mux.

Each reset is synchronized by a ``gfpm_sync`` and used as a synchronous reset, because ASAP7 scan
flops have no reset pin. In ``test_mode`` the synchronized reset is replaced by its pin, so the
tester controls it.

Clock gates
^^^^^^^^^^^

Every clock gate is a ``gfpm_clock_gate``, one ICG cell, whose latch holds the enable while the
clock is high, so an enable launched by a register at one edge acts at the next. Gates in front of
registers take ``scan_en`` as their test enable, so that every scan flop shifts.

Each macro has a gate in front of ``rclk`` and one in front of ``wclk`` (48 gates). The macro
views charge 1.345 pJ for every edge on each clock pin, enabled or not, about 6 mW a macro at
1.125 GHz, while at the workload a buffer macro reads and writes in about one cycle in thirteen
and a descriptor macro not at all (see Power). The read gate is enabled from the collar's
registered read enable and the write gate from its registered write enable. The macro samples
the same registers at the same edge, so the gated clock has an edge exactly in the cycles in which
the macro acts on it, and the collar reads and writes as the ungated collar of release 1.0 did.
BIST drives those registers through the BIST select ahead of them, so it runs through the gates at
full speed.

The test enable of the macro gates is tied low. In ``func`` and ``bist`` the macro needs its clock
only where its enable is set, which the functional enable gives. The macro is in no scan chain, and
in ``test_mode`` the collar feeds its write data register back in place of the macro's read data,
so in ``shift`` no flop sees the macro and the macro needs no clock at all: its gates then follow
their scan-loaded enables, which changes nothing that is observed. A test enable on ``scan_en``
would only run the macros at every shift edge.

``make prove-macro-gates`` proves each collar with its gates and the macro's model equal to
release 1.0's ungated collar (``tests/formal/macro_gates``): read data, BIST fail flag, every
collar register and every word of the macro, under free inputs and a free clock, from one common
state, by k-induction (SymbiYosys with Yices). A read and a write of one word at one edge, which
the macro leaves undefined and its model answers with unknowns, is left out of the proof and
rests on a simulation check instead: the macro models stop the simulation on such an edge once
the core reset has held both enables low together for 5 ns, and every bench run on RTL and on the
netlists goes through them. Before the reset reaches a collar its registers hold power-up values,
and the gate-level runs do show such edges there, which the models report without failing
(``runs/route-8.rst``). The scan shift check loads the collar registers with scan data in
``test_mode``, where nothing reads the macro, and runs with the check off
(``+macro_collision_off``). ``make check-collision`` and its bad case check the check. The bad case of
the proof enables the read gate of the descriptor collar from the write enable, and the prover
refutes it.

Clock tree
^^^^^^^^^^

The tree is built by the flow (``flow/lib/cts.tcl``, settings in ``flow/gfpm/clock.tcl``), in
``func`` at SS after placement, and is then only resized and extended; it stands as follows.

* ``core_clk``: the tree builder makes two trees from the port, each behind a BUFx12 root: one for
  the 49 clock gates in front of registers (the collars' data gates, the descriptor queues' next and
  head gates and the prefetch head gate), which it brings to the registers' arrival with delay
  buffers, and one for the registers, with leaf buffers of BUFx4 to BUFx12 over clusters of at most
  16 registers within 25 um. A gate whose registers lie more than 40 um apart is cloned by region
  first. Paths between a gated register and one on the registers' tree part at the port and get
  no common-path credit.
* Macro clocks: the 48 macro gates (ICGx5) stand beside their macros' clock pins, off the tree
  builder's trees. Each macro's pair is driven by a BUFx8 of its own that hangs on the input net
  of the tree buffer above the leaf buffer of its collar's write data gate, so the macro pins take
  the clock ahead of the collar registers that drive them, since the macro's Liberty asks for 50 ps
  of hold on each input.
* ``hclk``: a chain of BUFx4 stages between the port and the tree's root brings the mean arrival at
  hclk's registers to core_clk's at SS, so that in ``shift``, where the two clocks come from one
  tester edge, hclk registers launch into core_clk registers with the clock at the same time.
* Port registers: a port register more than 20 ps early after the tree gets a leaf buffer of its
  own; after global routing, the clock cells above a port register more than 20 ps from its
  clock's mean at SS are resized, which leaves 10 ps of the 30 ps window to the routed wires.
* After detailed routing, a leaf net whose registers spread over more than 40 um is split by
  location, with a BUFx8 beside each group, and a leaf whose slowest register clock pin reads over
  55 ps at SS on the routed extraction is mended (the limit is 60 ps at TT): its BUF is moved to
  its registers' centroid where it drives nothing else, and otherwise a BUFx8 is added there
  (release 1.3; route-9's added stage made its ten latest registers, ``runs/route-12.rst``).
* The scan chains are reordered along the tree: each chain visits its leaf nets in the tree's
  order, so that a shift path from one leaf to the next parts as low in the tree as the chain
  allows, and keeps its stitched first and last flops.

Data path
---------

Ingress
^^^^^^^

The input register of each client sits at the west edge and takes the lane with no logic in front of
it. Frame boundaries are followed from that register, so the end word of a disabled client is seen
one cycle after its transfer, when ready must already be low. Such a client is therefore offered
``client_ready`` only every other cycle while its frame is open. The 64-to-128 gearbox pairs words
into buffer words, and the write pointer advances once for every full buffer word. A frame is
written from the word after the previous frame's last word. At the end word the ingress decides from
the rules in the interface note: a dropped frame rewinds the write pointer to the frame's start, an
accepted frame pushes a descriptor. When the frame length modulo 16 is 1, 2 or 3 the last buffer
word would hold only that many bytes. That word is not written, and its bytes go into the descriptor
as the short tail. Every buffer word therefore holds at least four bytes of its frame.

Descriptors
^^^^^^^^^^^

A descriptor holds the start word (7 bits), the length (11 bits) and the short tail (24 bits, first
byte in bits 23:16); its upper 4 bits are written zero. Each client's queue holds 32 descriptors in
its ``fakeregfile_32x46``, with the head and the next entry kept in flops so that the scheduler
sees the next frame in the cycle after a pop.

Scheduler and reader
^^^^^^^^^^^^^^^^^^^^

The scheduler runs the deficit round-robin of the interface note and registers one pick ahead of
the reader. Its pop is registered, so a popped head stays in place for one cycle, and the
scheduler takes the frame's fields from it in that cycle. No visit decides in the two cycles after
a pop, which leaves the queues one pop every third cycle at most. A frame that begins a visit is
offered to the reader in its decision cycle with only its client and start word, and the rest
follows in the next cycle.

The reader issues one buffer read a cycle for the frame in hand and moves to the next pick without
an idle cycle. It reserves a prefetch slot for every read it issues. A slot freed at edge E lets the
reader load an address at E+1, the macro samples it at E+2, the word reaches the prefetch queue at
E+3 and can be popped at E+4. With a loop of four cycles a queue of four words supplies one word a
cycle, so every depth from 4 to 12 holds full rate. ``PREFETCH_DEPTH`` is 12.

The word from the macros lands in a single register of the prefetch queue, and also in the head
register when the queue is empty, so the select after the macros drives two flops a bit. Its entry
is written from the landing register one cycle later. The packer reads the head register, which a
pop reloads through a clock gate.

Header, packer and scrambler
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The header unit builds the 12 header bytes of the picked frame with their three HECs, XORs the
core header with B6AB31E0 and hands the header and the short tail to the packer with the frame.
The packer keeps a carry of the previous queue word and a byte offset. Each enabled cycle it fills
one 16-byte word from the carry, the next queue word, headers and idle frames, and it decides the
next offset and whether to pop in the same cycle. At a frame end the next frame's payload is
needed in the same output word only when fewer than four bytes of the old frame remain, and those
bytes are then in the carry or the short tail, never in a queue word. So one output word never needs
two queue words. The scrambler x^43+1 then runs over the payload-area bytes with its state held
across core headers and idle frames.

Pipeline
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Edge after the end word
     - Event
   * - 1
     - Input register
   * - 2
     - Write register holds the last buffer word, the descriptor enters its queue's head
   * - 3
     - The macro writes the last word, the scheduler registers its pick
   * - 4
     - Read address register of the first word
   * - 5
     - The macro samples that address
   * - 6
     - Prefetch landing and head registers
   * - 7
     - Packer word register
   * - 8 and 9
     - Scrambler registers; edge 9 drives ``odu_data``

With the start latency counted as in the interface note (both edges included) a frame starts after
9 cycles, against the 12 allowed.

Sizes and margins
-----------------

Outline
^^^^^^^

The synthesis of the frozen RTL at ``PREFETCH_DEPTH`` 12 gives 43,464 standard cells of 5,896 um2,
and the 24 macros take 5,312 um2 of layout (16 of 8.36 by 33.6 um and 8 of 6.08 by 16.8 um). At 53%
utilization the core needs 21,146 um2. ``scripts/outline.py`` keeps the core edges on 2.16 um
steps, a common multiple of the row height, the site and the M4 and M5 pitches, so that macros flush
with the north edge keep their pins on track, and adds a 2.16 um margin for the pins:

* core 185.76 by 114.48 um (21,266 um2, 52.7% at the synthesized area),
* die 190.08 by 118.8 um, 1.600:1.

RTL freeze
^^^^^^^^^^

The RTL is frozen from the commit that records this outline. The floorplan stage and the CI
floorplan check hold the block to die 190.08 by 118.8 um and core 185.76 by 114.48 um, and an RTL
change from here on needs a reason from a report, a review or a failing test, named in its commit.

The block is one flat level with no hardened partition below it, so sign-off's timing of the
block is already the flat timing of the whole slice, and no separate flat analysis is run.

Macro rows
^^^^^^^^^^

A row of four clients is 91.2 um of macros (four times two 8.36 um buffers and one 6.08 um
descriptor macro) and six channels of 14 um, 175.2 um in all. The core is 185.76 um wide, so
10.56 um are spare. Half widens the six channels to 14.88 um and half goes to the west end
(5.28 um), where the ingress registers sit. Channels of 14 um or more get their own tap rows. The
two rows are 33.6 um high each, which leaves a middle band of 47.3 um for the scheduler, reader,
header unit, packer, registers and BIST control.

Power grid
^^^^^^^^^^

The block is fed from its M9 straps, which are its supply pins. At 0.7 V the 16 buffer macros draw
4.3 mA each at the specification's 3.0 mW and the 8 descriptor macros 1.4 mA at 1.0 mW, 80 mA in
all. The cells draw about 30 mA at the workload (21 mW, the sign-off power of route-2 less its
macros), so each rail carries about 110 mA.

The macros' supply pins are M4 stripes across their full width, 12 for VDD on a descriptor macro
(every 1.536 um) and 45 on a buffer macro (every 0.768 um). In route-2 they met only the core's
0.12 um M5 straps, one or two a macro, and the drop reached 5.6% at the descriptor macros, which
carry the narrowest stripes. With one layer at a time made ideal, the probe of that database put
2.6 points of its 5.7% on M5, 1.6 on M6, 1.0 on M7, 0.9 on the V4 cuts, 0.7 on the M4 stripes and
0.7 on M8 and M9. The grid is therefore built in two parts.

.. list-table::
   :header-rows: 1

   * - Layer
     - Core grid
     - Over each macro
   * - M1, M2
     - 0.018 um rails on every row
     -
   * - M5
     - 0.12 um every 4.32 um
     - 0.312 um every 2 um, from 0.8 um
   * - M6
     - 0.288 um every 5.4 um
     - 0.576 um every 5.4 um, from 0.5 um
   * - M7
     - 0.544 um every 10.8 um
     - 0.544 um every 3 um, from 1 um
   * - M8
     - 2 um every 10.8 um
     -
   * - M9 (pins)
     - 2 um every 10.8 um
     -

Pitches are from one VDD strap to the next, and the VSS strap follows at the given spacing. Over a
descriptor macro three M5 straps of each rail cross its 12 stripes, so its 1.4 mA enters through 36
via arrays of about 40 uA each, and over a buffer macro four straps cross 45 stripes at about
24 uA each. Each macro has at least two M7 straps of each rail, and at least one M8 strap of each rail
crosses it, so the current rises within the macro's own outline. M8 and M9 carry no signals and
take the widest straps that the rules allow, which puts a VDD M9 strap within 5.4 um of every
point; 17 of them carry about 6.5 mA each. The macro straps stay clear of the pin edge on either
side, and over the macros they take about two fifths of the M5 and M7 tracks and a quarter of the
M6 tracks, while the macros cover a quarter of the core. The trial global route of that placement
had no overflow.

On the placement of the trial run, the probe (``make ir-probe``) reads 1.64% on VDD and 1.79% on
VSS with the specification's macro power, and 2.82% on VDD when every macro draws the 6.2 mW that
its Liberty view gives at the workload. On the final database of route-5 sign-off
reads 1.638% on VDD and 1.788% on VSS (``runs/route-5.rst``); the probe read 1.64% and 1.79% on
route-3's. With the macro clocks gated, route-7's final database reads 0.653% on VDD
and 0.695% on VSS (``runs/route-7.rst``), and route-9's, the database of release 1.2, 0.921% and
0.725% (``runs/route-9.rst``).

Power
^^^^^

Sign-off's power check times the final netlist at TT with its parasitics and the activity of the
bench's workload run. ``scripts/power_groups.py`` (``make power-groups``) reads that run's report
and tables and splits its macro figure by pin: the clock pins at the energy per edge of the macro
views times their edges, the other pins, the macros' leakage, and the fixed allowance per macro of
the limits file (3.0 mW for a buffer macro and 1.0 mW for a descriptor macro, the specification's
figures at full activity), which the check adds to what the views give.

.. list-table:: Power at the workload, TT, in mW
   :header-rows: 1

   * - Group
     - Release 1.0 (route-6)
     - Release 1.1 (route-7)
   * - Clock network (buffers and gates)
     - 7.14
     - 6.52
   * - Registers
     - 10.40
     - 10.45
   * - Combinational logic
     - 3.75
     - 3.87
   * - Macros: clock pins ``rclk`` and ``wclk``
     - 145.24
     - 7.65
   * - Macros: other pins
     - 0.08
     - 0.09
   * - Macros: leakage
     - 3.09
     - 3.09
   * - Macros: fixed allowance
     - 56.00
     - 56.00
   * - Total
     - 225.71
     - 87.67

.. list-table:: Macro activity at the workload (per macro, the same in both runs)
   :header-rows: 1

   * - Class
     - Count
     - Reads per cycle
     - Writes per cycle
     - Rising edges per cycle at ``rclk`` / ``wclk``, release 1.0
     - The same, release 1.1
   * - ``fakeregfile_128x64`` (buffer)
     - 16
     - 0.079
     - 0.079
     - 1 / 1
     - 0.079 / 0.079
   * - ``fakeregfile_32x46`` (descriptor)
     - 8
     - 0
     - 0
     - 1 / 1
     - 0 / 0

In release 1.0 both clock pins of every macro took the free-running clock, and the macro views
charge 1.345 pJ for each of their edges, so 145.2 mW of the 225.7 mW went to clock edges at which
the macro did nothing. At the workload the descriptor queues hold every descriptor in their head
registers and never reach their macros in the measured window. Release 1.1 gates each macro clock
pin (see Clock gates), and the clock pins then take 7.65 mW.

Release 1.1 aimed at 60 mW and reads 87.7 mW. The fixed allowance of 56.0 mW and the macros'
leakage of 3.09 mW come to 59.1 mW before any clock edge or standard cell, so no change of the
design brings sign-off's figure to 60 mW while the allowance is counted: the cells alone take
20.8 mW. The allowance is the specification's macro power at full activity, given for the static
drop, while the views already charge the macros' own energy at the workload's activity; without
it the block draws 31.7 mW at the workload. A second attempt gated each prefetch entry, whose
1,536 flops held the largest share of register power (2.08 mW in route-6) while an entry is
written in about one cycle of nineteen; in three trials it took the worst macro read path under
50 ps at the clock tree (``runs/route-7.rst``), so it is not in the release. The statistics
counters (1,353 flops, 1.9 mW, almost never counting at the workload) are the next branch of the
kind, not tried.

Macro read path
^^^^^^^^^^^^^^^

The read path starts at the macro clock and ends in the prefetch landing register: 218 ps access
plus the 10% derate of the typical-only view (240 ps), the collar's test-mode mux, the reader's
8-to-1 select, and wire from the farthest macro across the die. The macro clock pins hang early on
the register tree, which shortens this path by the difference of the arrivals. The specification
asks for 50 ps of setup slack on every functional macro path. ``make check-macro-paths`` measures
it. At placement of the first RTL the worst path out of a macro kept 71 ps and the worst path in
kept 566 ps, because every macro input is driven from a collar register beside the macro. These
figures rest on the typical-only macro view and are estimates.

Credit loop and start latency
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The reader's credit loop is four cycles (pop, address, macro, landing register), so any depth of
four or more supplies one word a cycle. Depth 12 was chosen for the size plan, not for rate. The
start latency as the interface note counts it is 9 cycles in the bench (``+test=start_latency``),
against the 12 allowed.

Buffers at full load
^^^^^^^^^^^^^^^^^^^^

A client's buffer stages about 125 words of 16 bytes, one 1,600-byte frame and a quarter of the
next, and its lane brings at most half a buffer word a cycle. At the spread enable rate of 72.5%
the stream takes 11.6 bytes a cycle, so a 1,600-byte frame leaves in 139 cycles. A client is held
back whenever the frames that the other clients send between two of its visits outlast the room in
its buffer, and it must then win the time back at its lane's 72 Gb/s before the next such wait.

With eight clients of 12.5 Gb/s this never binds, and the workload run carries 100 Gb/s. It binds
when one large client shares the payload with several 10 Gb/s clients whose frames complete in the
same cycle. One round then sends those frames back to back right after the large client's own
frame, and while its frame left the large client wrote about 70 words of its next one, so only
about 55 words of room remain:

.. list-table::
   :header-rows: 1

   * - Mix (1,600-byte frames, in phase)
     - Back-to-back small frames
     - Large client's words a period, needed / at most
     - Total, bound / measured
   * - 40 Gb/s and six 10 Gb/s
     - 834 cycles of 1,458
     - 400 / 367
     - 96.7 / 96.6 Gb/s
   * - 60 Gb/s and four 10 Gb/s
     - 556 cycles of 1,458
     - 600 / 506
     - 90.6 / 90.0 Gb/s

The bound follows from the buffer size, the lane width and the visit order, not from when a frame
is scheduled, so these mixes miss the throughput target (``runs/mixed-load.rst``,
``make mix-measure``).

BIST
^^^^

March C- is ten operations a word, one operation a cycle. The 128-word buffer macros set the
length at 1,280 operations, and a run takes 1,284 cycles from start to done, against the 10,000
allowed. The descriptor macros finish within the same run. Each controller registers its operation
once more before the collars, so that its address counter stays local while the collar nets reach
three macros. That stage costs one cycle of the run.

Scan
^^^^

Synthesis maps 8,746 flops, of which 10 are synchronizer stages that stay off the chains. The other
8,736 and, since release 1.3, the 120 spare flops form 16 chains of 553 or 554 flops (546 each
before), within the 5% that the specification allows.

Size
^^^^

.. list-table::
   :header-rows: 1

   * - Stage
     - Standard cells
   * - Synthesis
     - 43,464
   * - Placement, with port and repair buffers and ties
     - 45,058
   * - Routed, with clock tree, hold and ECO buffers (route-2)
     - 50,080
   * - Routed, with clock tree, hold and ECO buffers (route-3)
     - 48,918
   * - Routed, with clock tree, hold and ECO buffers (route-5)
     - 48,920
   * - Routed, with clock tree, hold and ECO buffers (route-9, release 1.2)
     - 47,631
   * - Routed, with clock tree, hold and ECO buffers and 840 spare cells (route-14, release 1.3, and route-15, release 1.4)
     - 48,907
   * - Plan as placed, with clock tree and hold buffers
     - about 50,000

The plan's estimate of 8,000 um2 of cells was high: synthesis gives 5,896 um2, so the outline is
smaller than the plan's 200 by 125 um. After the clock tree, hold repair and the ECO passes the
routed block holds 50,080 standard cells, so the planned size of 50,000 stands.

Spare cells
^^^^^^^^^^^

Release 1.3 lays spare cells so that a later change of function can be made in metal only, on the
released database (``flow/lib/spares.tcl``, settings under ``SPARES`` in ``flow/gfpm/setup.tcl``).

* Mix. A group holds a ``TIELOx1`` and 13 spares: two ``INVx2``, a ``BUFx2``, ``NAND2x1``,
  ``NOR2x1``, ``NAND3x1``, ``AOI22x1``, ``OAI21x1``, ``AO22x1``, ``XOR2x1``, ``XNOR2x1`` and two
  ``SDFHx1``, all LVT, the block's flavor for logic. The kit has no 2:1 multiplexer; an ``AO22``
  with one of the inverters makes one, and the ``NAND2``, ``NOR2`` and inverters give any small
  gate. The inverters and flops come twice, since a fix most often inverts or retimes a signal.
* Count. 60 groups, 840 cells, 720 of them spares: 1.7% of the 48,000 or so standard cells of the
  routed block, 122.5 um2 at placement.
* Spacing. The stage cuts the core, less the macros and their halos, into free regions (19 of
  them) and gives each region one group for every 270 um2 of its area (a region narrower than 3 um
  gets none), on a grid of the region's own shape. The groups are laid on the global placement
  and legalized with the logic by detailed placement.
* Ties. Every input of a combinational spare sits on its group's tie net ``spare_gNN_low``; the
  cells and the tie net are ``dont_touch``, so that no repair or tree step takes them.
* Flops. The spare flops are free of ``dont_touch`` (the tree builder stops on a ``dont_touch``
  flop). Their clock pin takes the ungated root of the clock of the register nearest the group, so
  that the tree builder gives them a leaf like any other register and a change can use them
  without a new clock connection; all 120 are on ``core_clk``. They are laid ahead of the scan
  stitch, so that they join the chains as the specification asks of every flop but the
  synchronizer stages: SE on ``scan_en``, SI and QN on a chain, and only D tied low.
* Names. ``spare_gNN_<kind>`` (``inv0``, ``inv1``, ``buf0``, ``nand2_0``, ``nor2_0``, ``nand3_0``,
  ``aoi22_0``, ``oai21_0``, ``ao22_0``, ``xor2_0``, ``xnor2_0``, ``flop0``, ``flop1``), listed with
  their masters and sites in ``reports/3_2_spares.txt`` of the build.
* Check. ``make check-spares`` counts every spare of that list in a database with its master,
  placement, ties and ``dont_touch``, and measures the distances below; ``make signoff`` runs it on
  the final database, and ``make check-spares-bad`` removes one spare and sees it fail. CI runs both
  on the placed design.
* Use. ``make metal-eco ECO_VARIANT=NAME`` rewires spares on the final database from a patch
  (``flow/gfpm/patches/NAME.eco``), routes only the nets it touched, and refuses any instance added,
  removed, resized or moved; ``signoff/gfpm_eco.toml`` judges the variant with ``[frozen]``
  against the base.

Distances to the nearest spare of each kind, Manhattan, from every fourth row at every 2.16 um
(6,430 row positions), and from the cells of each unit, in the final database of route-14, the
database of release 1.3 (``make check-spares`` in its ``make signoff``):

.. code-block:: text

   kind     spares   mean    max        unit            cells   mean    max  kind at max
   ao22         60    8.0   18.5        AHB registers    1576    7.6   17.1  nor2
   aoi22        60    8.2   19.7        AHB interface      22    8.9   14.8  oai21
   buf          60    8.0   19.8        scheduler         466    7.9   17.3  oai21
   flop        120    7.3   18.8        header unit        56    6.7   14.6  buf
   inv         120    7.5   20.1        packer            164    8.2   16.5  nor2
   nand2        60    8.1   19.9        prefetch         1720    8.4   19.8  aoi22
   nand3        60    8.1   20.5        client 0          428    7.7   20.1  ao22
   nor2         60    8.1   20.5        client 1          427    7.3   20.2  ao22
   oai21        60    8.3   19.8        client 2          427    7.9   23.1  oai21
   xnor2        60    8.1   20.1        client 3          427    7.2   20.4  xor2
   xor2         60    8.0   19.3        client 4          430    8.1   19.7  ao22
                                        client 5          428    7.2   20.0  xor2
                                        client 6          428    7.7   23.2  oai21
                                        client 7          428    6.7   21.3  buf

A unit's mean is over the kinds, and its max the worst kind's. The floorplan fences no unit, so a
unit's region is where its own cells were placed. No row position is more than 20.5 um from a spare
of any kind, and no cell of a unit more than 23.2 um.

Hold margin for the parent
^^^^^^^^^^^^^^^^^^^^^^^^^^

A parent's flat timing reads hold inside a block 4 to 6 ps worse than the block alone, so release
1.3 aims at +6 ps of sign-off hold slack in every mode at SS and FF. The ECO repairs hold to 7 ps
(``eco_hold_margin_ps``), since its last detailed route moved endpoints by up to 0.73 ps in
route-9, and its two-corner sessions hang the port budgets on the register that sign-off's FF run
can pick with the earliest early arrival (``runs/route-12.rst``). No constraint, uncertainty,
derate or budget was eased for it.

Setup after the last route
^^^^^^^^^^^^^^^^^^^^^^^^^^

Each ECO pass times its repairs on the extraction of the route before it, and its own route then
moves the delay of long nets with many loads by several picoseconds: route-13 missed setup by
2.4 ps on the prefetch's ``landing_valid`` fanout, which the second pass had timed at +13.6 ps. A
last round in ``func`` and then ``bist`` repairs setup on the extraction of the last route by
threshold flavor swaps only (``flow/gfpm/eco_swap.tcl``, ``scripts/apply_swaps.py``). A flavor
keeps the cell's outline, pins and obstructions, which the step checks for every swap, so no wire
changes and the timing that the round repaired is the final timing. In route-14 and route-15 it swapped 11
cells to SLVT in ``func`` and none in ``bist``, and the SLVT share is 3.93% against the 28% limit
(``runs/route-14.rst``).

Unit interfaces
---------------

The top ``gfpm`` holds a generate block ``g_client[c]`` for each client with ``u_ingress``,
``u_buffer``, ``u_desc_queue`` and ``u_mbist``, and single instances ``u_scheduler``, ``u_reader``,
``u_prefetch``, ``u_header``, ``u_packer``, ``u_scrambler``, ``u_ahb``, ``u_cdc_bridge`` and
``u_regs``. Every signal below is on ``core_clk``; ``core_reset`` is the synchronized core reset,
active high. A strobe is high for one cycle for each event.

Client side to egress
^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From, to
     - Meaning
   * - ``desc_valid``
     - 8
     - desc queue, scheduler
     - Client ``c`` holds an accepted frame in its head (registered). It stays high while the head is popped and is correct in the cycle after.
   * - ``desc_start``
     - 8 x 7
     - desc queue, scheduler
     - Buffer word of the head frame's first word (registered)
   * - ``desc_length``
     - 8 x 11
     - desc queue, scheduler
     - Head frame length in bytes (registered)
   * - ``desc_tail``
     - 8 x 24
     - desc queue, scheduler
     - Head frame's short tail, first byte in bits 23:16, zero when there is none (registered)
   * - ``desc_pop``
     - 8
     - scheduler, desc queue
     - The head is picked, registered one cycle after the scheduler's decision. Only while ``desc_valid``, at most one cycle in three. The head is replaced at the next edge, and the next head is valid in the next cycle if queued.
   * - ``buf_read``
     - 8
     - reader, buffer
     - Read one word of client ``c``, at most one bit high (registered in the reader)
   * - ``buf_read_addr``
     - 7
     - reader, buffer
     - Word address of that read (registered in the reader)
   * - ``buf_rdata``
     - 8 x 128
     - buffer, reader
     - Read data after the collar's test-mode mux

A read presented on ``buf_read`` between edges t and t+1 is registered by the buffer at t+1, the
macros sample it at t+2, and ``buf_rdata`` holds the word from t+2 to t+3. The reader's 8-to-1
select writes it into the prefetch queue at t+3. Space in a buffer is freed by its reads, and the
ingress must not write a word before the macro has read its old contents.

Control to data path
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From, to
     - Meaning
   * - ``client_enable``
     - 8
     - regs, ingress
     - CLIENT_ENABLE
   * - ``quantum``
     - 8 x 16
     - regs, scheduler
     - QUANTUM, never below 1,600
   * - ``channel_id``
     - 8 x 8
     - regs, header
     - CHANNEL_ID
   * - ``count_accepted``, ``count_dropped_bad``, ``count_dropped_length``
     - 8 each
     - ingress, regs
     - Strobes for the ingress counters
   * - ``frame_started``
     - 8
     - packer, regs
     - Strobe: the first byte of a frame of client ``c`` entered the stream (at most one a cycle)
   * - ``frame_started_length``
     - 11
     - packer, regs
     - Its length
   * - ``idle_started``
     - 3
     - packer, regs
     - Idle frames started in this cycle, 0 to 4
   * - ``client_idle``
     - 8
     - client side, regs
     - No frame open, buffer and descriptor queue empty (registered)
   * - ``egress_idle``
     - 1
     - egress, regs
     - No frame picked, reader idle and prefetch queue empty (registered)
   * - ``bist_start``
     - 1
     - regs, every mbist
     - Strobe: the start is taken
   * - ``bist_busy``
     - 1
     - regs, ingress and scheduler
     - From the cycle after ``bist_start`` until every controller is done. Ready is low and deficits are held at zero.
   * - ``bist_done``
     - 8
     - mbist, regs
     - Level, from the end of its run until the next start or reset
   * - ``bist_fail``
     - 8 x 3
     - mbist, regs
     - Sticky fail flags of client ``c``'s macros (hi, lo, descriptor), cleared at start

Wrappers
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Contents
   * - ``gfpm_sync``
     - ``clk``, ``d``, ``q`` (parameter ``WIDTH``)
     - Two flops a bit, off the scan chains. Stage names end in ``sync_stage1`` and ``sync_stage2``.
   * - ``gfpm_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - One ``ICGx1_ASAP7_75t_L``, resized by the flow; ``test_enable`` is ``scan_en``, and tied
       low on the macro clock gates (see Clock gates)
   * - ``gfpm_sram_128x64``
     - functional and BIST ports, ``test_mode``
     - One ``fakeregfile_128x64`` with its collar
   * - ``gfpm_sram_32x46``
     - functional and BIST ports, ``test_mode``
     - One ``fakeregfile_32x46`` with its collar

Both macros have separate read and write ports, a 218 ps access, 50 ps setup and hold, and a
typical view only, so their timing figures are estimates. Their read data holds while the read
enable is low. The write mask is tied high, because words are always written whole.
