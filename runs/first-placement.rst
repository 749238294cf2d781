First full-size placement
=========================

The first synthesis of the full RTL fixed the outline, and two passes of the flow placed it. place-1
was the first pass. place-2 repeated it with the flow's scripts as they now stand, from a netlist
synthesized again from the RTL of that hour, and added a trial global route. The scripts changed in
between only in their checks and reports, and in removing the tie cells and buffers that drove
``scan_out`` before the chains took the ports.

Synthesis
---------

Yosys maps every flop to ``DFFHQNx1`` (the scan twin of ``SDFHx1``) and keeps the 40 ``ICGx1`` gates of
the RTL. ABC maps for 889 ps with LVT, RVT and SLVT offered, and chose 8.0% SLVT.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Placed (place-2)
   * - Standard cells
     - 39,513
     - 41,451
   * - Cell area (um2)
     - 5,225
     - 6,259
   * - Flops
     - 7,592 ``DFFHQNx1``
     - 7,582 ``SDFHx1``, 10 synchronizer stages left plain
   * - SLVT share
     - 8.0%
     - 3.5% (LVT 27.5%, RVT 69.0%)

The placed count adds 759 port buffers, 1,107 repair buffers and the tie cells. The tree and the hold
buffers on macro inputs and scan paths are still to come, about 4,750 cells by the plan's figures,
which would give about 46,200 cells against the plan's 50,000.

Outline
-------

``scripts/outline.py`` takes the synthesized area (5,229 um2 of cells at the time, 5,312 um2 of macro
layout) at 53% and rounds the core to 2.16 um steps, so that the macros flush with the north edge keep
their M4 pins on track. We wrote the result into ``flow/gfpm/setup.tcl``:

* die 183.168 by 114.48 um (1.600:1), core 178.848 by 110.16 um, 53.5% of the core;
* each macro row spans 175.2 um (91.2 um of macros and six channels), which leaves 3.65 um;
* half of it widens the channels to 14.30 um and half goes to the west end (1.82 um).

The west end is thin, so the ingress registers cannot sit beside the westmost macros and must find
room in the middle band and the first channels. A much smaller design would not fit the rows at all,
which the floorplan script reports as an error.

Timing
------

Global placement is timing driven on ``func``. Repair buffers the ports, repairs slew and capacitance
with the test ports released from case analysis (so that ``scan_en`` and ``test_mode`` get buffer
trees), and repairs setup at SS.

.. list-table::
   :header-rows: 1

   * - func at SS
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - place-1, before repair
     - -147.6
     - -38,400
     - 231
   * - place-1, after repair
     - -12.6
     - -20.4
     - 4
   * - place-2, after repair
     - -6.6
     - -10.9
     - 2
   * - place-2, global-route parasitics
     - -124.5
     - -21,475
     - 667

``bist`` gives the same figures. Hold at FF misses by up to 12.4 ps on 1,024 endpoints in ``func``
and 105 in ``bist``, which the hold repair after the clock tree is meant to take. Every macro keeps
its 50 ps: the worst path out of a macro (buffer read data to a prefetch entry) has 71.2 ps and the
worst path in 565.6 ps.

The placement estimate meets the -45 ps target, but the trial global route shows what routed wires
will cost. Its worst paths all start at a client's ``desc_valid`` and run through the scheduler's pick
and the queue pop into the next descriptor head, in one cycle::

    count  worst depth  from -> to
       79 -124.5    11  g_client[*].u_desc_queue.desc_valid -> desc_tail[*]
       19  -83.9    15  g_client[*].u_desc_queue.desc_valid -> desc_start[*]
        6  -83.8    15  g_client[*].u_desc_queue.desc_valid -> u_reader.address[*]
      117  -83.2    14  g_client[*].u_desc_queue.desc_valid -> g_client[*].u_desc_queue.next[*]
       12  -81.1    12  g_client[*].u_desc_queue.desc_valid -> u_header.pending_tail[*]
       32  -80.9    15  g_client[*].u_desc_queue.desc_valid -> desc_length[*]
       12  -67.2    12  g_client[*].u_desc_queue.desc_valid -> u_scheduler.pick_tail[*]

The worst of them leaves the queue flag at (81.6, 29.6) um, turns in the middle band at about
(57, 40) um and ends at the head register at (76.5, 18.2) um, 11 cells deep, and one gate on it
(the select of the head registers) takes 122 ps with its load. An earlier trial route of the same
placement, before the dead ``scan_out`` drivers were removed, read -116.0 ps on the same path, so
these figures move by several picoseconds with small changes. It is the RTL change with most
effect: register the pop or the head selection so that this loop closes in two cycles.
``build/gfpm/reports/3_place_timing.txt`` lists these groups for every run.

Routing outlook
---------------

The trial global route on M2 to M7 (adjustment 0.25) finished without overflow, at 49% usage on M2
and M3, 42% on M4, 28% on M5, 45% on M6 and 5% on M7, 37% in all. The placer's minimum density is
0.59 against a target of 0.62, so the tree and hold buffers will crowd the middle band.

Scan
----

The chains are stitched by location after global placement: 16 chains of 473 and 474 flops (0.2%
apart), seven of them starting with their stripe's 82 ``hclk`` flops and a ``DLLx1`` lockup latch
before the first ``core_clk`` flop. The chain report is ``build/gfpm/reports/3_scan_chains.txt``.

Stage times
-----------

From a clean build with 6 threads: synthesis 42 s, floorplan and grid 38 s, scan swap 3 s, global
placement 228 s, stitching 1 s, repair and legalization 48 s, timing reports in four sessions 62 s,
trial global route 213 s, ``signoff run --early`` 125 s.

Not checked
-----------

* The clocks are ideal. The tree, hold repair and the ``shift`` mode come with the next stage.
* In ``bist`` the 1,368 registers behind clock gates whose enable is held at 1 are untimed in the
  flow's own sessions, because OpenSTA passes no edge through such a gate. Sign-off times them.
* The macro figures rest on the kit's typical-only macro views and are estimates.
