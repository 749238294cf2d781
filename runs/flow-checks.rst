Flow checks in CI
=================

``make ci-flow`` synthesizes the slice, builds the floorplan and grid, places it globally and stitches
the chains (``build/gfpm/3_2_scan.odb``), then runs ``flow/lib/checks.tcl`` once for each of ``func``
and ``bist``. Every finding is a ``CHECK-FAIL`` line in the log, and ``scripts/check_log.py`` fails the
target on any of them, on an object that the constraints name and the netlist lacks, on an error line,
or when a session did not reach its end. The checks are:

* no endpoint without a constraint and no register without a clock, from ``check_setup``;
* no constraint that matches nothing (the tool's "not found" warnings while the SDC is read);
* 24 macros, each fixed, in N or FN, inside the core and clear of the others;
* every supply pin of every instance on a supply net, and both grids connected by ``check_power_grid``
  (before legalization only the grid itself is traced, since the cells stand off their rails).

Seen to fail
------------

Each check was run on a damaged copy under ``build/gfpm/faults`` and failed it, and passed the clean
copy:

.. list-table::
   :header-rows: 1

   * - Damage
     - Result
   * - ``set_false_path -to [get_ports odu_payload*]`` added to ``func.sdc``
     - ``CHECK-FAIL constraint: [WARNING STA-0366] port 'odu_payload*' not found.``, 1 failure
   * - the output delays of ``odu_data`` removed
     - ``CHECK-FAIL func: odu_data[98] is unconstrained`` and the other 127 bits, 128 failures
   * - one buffer macro moved onto its neighbour, a descriptor macro turned to R180, the VDD pin of
       one scan flop disconnected
     - ``is PLACED, not fixed``, ``overlaps``, ``is in orientation R180``,
       ``supply pin ahb_rdata[0]$_SDFFCE_PN0P_/VDD is not on a supply net``, 5 failures
   * - none
     - ``flow checks: 0 failures``

Clock gates held open
---------------------

The first run of the checks in ``bist`` found 2,760 unconstrained endpoints. The buffer collars clock
their write data registers through an ``ICGx1`` enabled by ``bist_select | write_data_load``, and
``bist.sdc`` holds ``bist_select`` at 1, so the enable is constant. OpenSTA then passes no clock edge
through the gate: the 1,368 registers behind such gates get no clock, and every pin that only they
drive (the macros' write data, the comparators, and the scan inputs that follow them on a chain) has
no arrival. Sign-off times these registers, so the flow's own sessions are the ones that miss them.

A generated clock on each such gate's output would let the flow time them, but ``check_setup`` did
not finish within four minutes with them defined, so we did not keep it. The check now traces each
unconstrained endpoint back through logic, lists the ones fed only by registers behind a gate held
open in ``build/gfpm/reports/ci_held_open_bist.rpt``, and fails on every other one::

    CHECK-NOTE func: 0 registers behind clock gates held open, 0 endpoints fed only by them
    CHECK-NOTE bist: 1368 registers behind clock gates held open, 2760 endpoints fed only by them

The consequence for timing is that ``bist`` figures from the flow leave these registers out. They
are listed in the placement record as not checked.

Other tool behaviour met on the way
-----------------------------------

* Yosys's ``check`` reported every ABC output as undriven until all the kit's Liberty files were read
  as black boxes ahead of synthesis. The netlist was correct throughout, and ``check -assert`` now
  passes on the mapped design.
* ``read_sdc -mode`` with ``set_mode`` left the design unconstrained in this OpenROAD, so each mode is
  read in a session of its own.
* ``sta::max_fanout_violation_count`` crashes the tool, so the timing reports leave fanout out
  (the SDC sets no fanout limit).
* ``save_image`` cannot write without a display here, so the layout picture is drawn by KLayout from
  a DEF.
* Repair passes over nets that case analysis holds constant, so ``scan_en``, with a load on each of
  the 7,582 scan flops, stayed unbuffered until the test ports were released for ``repair_design``.
