Release 1.4: the BIST select timed at speed, and route-15
=========================================================

Release 1.4 changes the constraints of the ``bist`` mode and adds the bench's ``+test=mixed_load``
run. The RTL is unchanged apart from one comment. This record gives the timing of the BIST select
and route-15, the run of the release. The mixed load is recorded in ``runs/mixed-load.rst``.

The BIST select in bist
-----------------------

Each client's ``bist_select`` register rises one edge after a BIST run starts, at the edge at
which the controller presents the first write, and falls after the last read. At the next edge
every collar register of the client's three macros, the write data gate's enable and the queue
resets take the new value, so these are one-cycle paths at 0.889 ns. Release 1.3's ``func.sdc``
and ``bist.sdc`` both held the register by case analysis, which left these paths timed only in
``shift`` at 5 ns. ``bist.sdc`` now leaves the select free, and ``func.sdc`` keeps it at 0, since a
run starts only with every client disabled and the egress idle, and ``bist_busy`` holds the
traffic until after the select has fallen. The ``bist`` mode thus differs from ``func`` only by
the free select, and times every path that ``func`` times as well.

No other register is held by a mode's case analysis while it switches in that mode. The other
exceptions are the test ports (``test_mode`` and ``scan_en``, tied in system use and held by the
tester in ``shift``), the crossings between the asynchronous clocks, which the sign-off crossing
entries cover, and the reset pins, which reach only their synchronizers' first stages. There is no
multicycle path and no disabled arc.

At the clock tree stage of a trial run the select paths kept +352.6 ps of setup at SS and +10.3 ps
of hold at FF over 1,809 endpoints, and the worst slack of the whole mode was the same with the
case analysis and without it. On route-15's final database
(``make select-timing``, the extraction, one corner a session):

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Endpoints
     - Worst slack
     - Worst endpoint
     - Below zero
   * - SS
     - setup
     - 1,809
     - +291.2 ps
     - ``g_client[4].u_desc_queue.u_sram.write_data_q[14]``
     - 0
   * - SS
     - hold
     - 1,809
     - +34.6 ps
     - ``g_client[3].u_mbist.running`` (scan input)
     - 0
   * - FF
     - setup
     - 1,809
     - +560.4 ps
     - ``g_client[6].u_buffer.u_sram_hi.write_data_q[8]``
     - 0
   * - FF
     - hold
     - 1,809
     - +11.6 ps
     - ``g_client[3].u_mbist.running`` (scan input)
     - 0

These are the flow's own timing on its extraction (``6_final.spef``). Sign-off times the same
paths in its ``bist`` mode, whose worst slack is given below for the whole mode.

Route-15: the run of release 1.4
--------------------------------

One ``make signoff`` on a clean clone of commit 2f363e0 with an empty build folder and a copy of
the locked limits beside the clone, started at 05:32 UTC. The flow reached the views at 08:33,
three hours against route-14's 67.5 minutes, because the bench builds of the scheduler trials and
a CI run shared the machine during its first two hours (detailed routing alone took 60 minutes).
The flow repeats at fixed thread counts, so the time changed nothing in the result. The sign-off
run ended at 09:14:

.. code-block:: text

   SIGNOFF OPEN gfpm (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Every open item is a row of ``tb/pending``: ``run/test=mixed_load`` in ``bench``,
``synth/test=mixed_load`` and ``final/test=mixed_load`` in ``gatesim`` (22 of 24 passed), and
``coverage`` and ``mutants``, which sign-off judges only when every bench run passes. Every other
check passed, among them ``slack`` 54 of 54, ``exceptions``, ``constrained`` and ``sdc`` with the
select free in ``bist``, ``drc``, ``lvs``, ``ir`` and ``lock`` 3 of 3. From its ``report.json``:

.. code-block:: text

   hold_slack_func_SS_ns 0.01262   hold_slack_func_FF_ns 0.007105
   hold_slack_shift_SS_ns 0.01262  hold_slack_shift_FF_ns 0.007105
   hold_slack_bist_SS_ns 0.01262   hold_slack_bist_FF_ns 0.007105
   setup_slack_func_SS_ns 0.011076 setup_slack_bist_SS_ns 0.011076
   clock_skew_ns 0.073739  clock_slew_ps 44.44  placed_cells 48907  cell_area_um2 7484.41
   power_mw 87.974  ir_drop_pct 0.803  utilisation_pct 60.8

The figures equal route-14's. The ``bist`` repair rounds found nothing more to do with the select
free, the ECO routes ended with 0 violations without a restart, and the last setup round swapped
the same 11 cells in ``func`` and none in ``bist``. ``runs/signoff.csv`` differs from route-14's
only in its timing exceptions (13 against 14, the case analysis taken out) and timed endpoints
(67,798 against 67,581, the select paths added).

Of the rest of the target, the own checks passed (SLVT 3.93%, macro paths 62 ps, port registers
within 26.8 ps at SS and 20.0 ps at FF, all 16 chains shifting exactly, the four-state and collision
checks, the 840 spares in place), each of their bad inputs failed as it must, the power split read
87.97 mW as in route-14, ``make hold-classes`` counted 1,704 hold buffers by route-14's classes,
the views read back with route-14's figures to the tenth of a picosecond, and the BIST done proof
passed with its bad case refuted. ``make coverage-standin`` passed sign-off's design, bench, coverage
and mutant checks, 4 of 4, on the copy without ``+test=mixed_load`` (mutant survivor 110 as
before).

``signoff run signoff/gfpm.toml -j 6 --release`` at the release commit on this database, with its
own output folder, ended with exit status 1:

.. code-block:: text

   SIGNOFF FAIL gfpm (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim;
   not applicable: frozen, antenna, rebuilt, levels, faults

with ``record`` 21 of 21 and ``lock`` 3 of 3. A release run takes no pending row, so the listed
miss and the two ``tool:`` rows fail it, and release 1.4 is not signed off.

``make signoff`` itself ended with exit status 2. Besides the sign-off verdict, the macro gate
proof of the 128x64 collar (``make prove-macro-gates``) was stopped at its 20-minute limit: its base
case passed after 14 min 53 s, and its induction had not ended. It ran from 08:30 to 08:50 beside
the ECO routes of the flow. The 32x46 collar's proof passed in 63 s and its bad case failed as it
must. The collars are unchanged since release 1.1 and both proofs passed in route-14; the proof was
not run again here, so it stands unproved for this run. Later, with the limit raised to 45 minutes
at commit 5933dd9 and the collars unchanged, ``make prove-macro-gates`` passed on its own: the
128x64 proof in 28.5 minutes, the 32x46 proof in about a minute, and its bad case refuted. ``make coverage-standin-bad`` failed on
coverage as it must.

Not run on this database: the metal-only ECO trial (``make metal-eco ECO_VARIANT=trial``), which
ran on route-14's database at commit d6e24e9.
