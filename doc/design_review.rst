Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in it and worked
concrete cases through it. Two rounds found the faults below. Each row gives the failing case, its
severity, the fix, and the bench run (``+test=NAME``) or flow run that covers it. Runs of the
bench are listed in ``design.json``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back 65-byte frames at a prefetch depth of 4. The last buffer word of each frame holds
       one byte, so one output word needs the old frame's last word and the new frame's first word,
       and the reader cannot supply 1.039 words a cycle. Idle frames go out while frames wait.
     - high
     - A last word that would hold 1 to 3 bytes is not written to the buffer. Its bytes travel in
       the descriptor as the short tail and reach the packer with the headers, so every buffer
       word holds at least 4 bytes and one output word needs at most one queue word.
     - ``backlog`` (64, 65, 66, 67, 68, 1,522 and 1,600 bytes, enable on every cycle), ``workload``;
       ``make bench-depth`` runs ``backlog`` at depths 4, 8 and 12
   * - R2
     - A quantum write is in flight when the core is reset. The fabric side cannot see the reset,
       ``ahb_readyout`` stays low through it, and afterwards the write lands in the reset registers
       and is answered OKAY.
     - high
     - A core-up flag, cleared by the core reset, is synchronized into ``hclk``. While it is low
       mapped transfers end with ERROR, and a request in flight ends with ERROR. The core side takes a
       request only after it has seen the request low, and the slave raises a request only while
       the acknowledge is low.
     - ``core_reset``
   * - R3
     - BIST started while client 2 has three frames queued. March C- leaves the macros at zero while
       pointers and counts keep their values, so the queued frames leave with zero payload and
       bogus lengths, and the packer can wait for a frame end that never comes.
     - medium
     - The start is taken only with every client disabled and every buffer, queue, the reader and
       the prefetch queue empty, else the write ends with ERROR. Ready stays low during the run,
       and pointers, counts and deficits are cleared at its end.
     - ``mbist``
   * - R4
     - Client 1's quantum written as 64. A lone 1,600-byte frame then needs 25 rounds, starts about
       32 cycles after its end word, and idle frames go out meanwhile. A quantum of 0 never sends.
     - medium
     - A quantum resets to 1,600 and a write below 1,600 is held as 1,600.
     - ``registers``
   * - R5
     - Four clients of buffer, channel, buffer, descriptor and channel take 203.2 um, more than the
       core is wide.
     - high
     - Descriptor macros of clients 0 and 1, 2 and 3, 4 and 5, 6 and 7 face each other across one
       shared channel, each abutting its buffer macro on the pinless side. A row is 91.2 um of
       macros and six 14 um channels, 175.2 um.
     - Floorplan stage and ``scripts/check_floorplan.py`` in CI
   * - R6
     - The size plan left out tie cells for the 1,392 mask pins, hold buffers on 1,744 macro inputs
       and about 2,500 on scan paths, and the prefetch depth moves the total by only 1,600.
     - medium
     - The size table counts them. Mask pins share tie cells. The depth is set after the first
       synthesis, and if the count is still off, the planned size is corrected rather than the
       design padded or cut.
     - Cell counts at synthesis and placement in ``runs/``

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Software disables client 3 while it streams. Its queued frames are no longer eligible and
       its buffer keeps filling, so every BIST start ends with ERROR, and a core reset doesn't help
       because ready rises again after it.
     - high
     - A disabled client finishes its open frame and then holds ready low. Frames already queued
       stay eligible and are sent. Enables reset to 0.
     - ``mbist`` (disable with frames queued, drain, then start), ``controls``
   * - S2
     - The core is reset 400 bytes into a 1,000-byte frame. The MAC sends the other 600 bytes with a
       good end word, and they leave as a valid frame.
     - high
     - After reset each ingress discards words up to the next start word. A word without a start
       word and no open frame is always discarded. The reference model has the same rule.
     - ``core_reset``, ``drops``, model tests
   * - S3
     - An AHB write in the first ``hclk`` cycle after ``hresetn`` rises. The slave is still in its
       synchronized reset, doesn't capture the address phase, and later answers OKAY for a write it
       never made.
     - high
     - The address-phase capture register is kept out of the synchronized reset. An access taken
       during the reset is held with ``ahb_readyout`` low and served when the reset ends.
     - ``fabric_reset``
   * - S4
     - Capture runs with ``test_mode`` 1 and ``scan_en`` 0, a state that no mode timed. With both
       clocks pulsed in phase, an ``hclk`` flop can change before the ``core_clk`` flop it feeds
       has captured.
     - medium
     - ``shift.sdc`` sets ``test_mode`` 1 and leaves ``scan_en`` free, so shift and capture are
       timed at 5 ns with ``hclk`` and ``core_clk`` related, hold included.
     - Timing of ``shift`` at SS and FF in the flow's reports and in sign-off. The ECO stage repairs
       hold in ``shift`` on the routed database, and route-2 meets hold in ``shift`` at SS, TT and FF
       in the sign-off run, where the routed database before the ECO read -19.9 ps at FF on
       ``bridge_wdata`` to ``reg_wdata``.
   * - S5
     - A core reset of one core cycle with an AHB read in flight. The core-up flag is low for less
       than an ``hclk`` period, the slave never sees it, and each side waits for the other.
     - high
     - After a core reset the core-up flag stays low until the core side has seen the synchronized
       request low, so the slave always sees it and ends the access with ERROR. A reset is held
       for at least three edges of its clock.
     - ``core_reset`` (a reset of three core cycles with a read in flight)
