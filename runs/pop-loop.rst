Descriptor pop loop and place-3
===============================

Cause
-----

The trial global route of place-2 read WNS -124.5 ps and TNS -21,475 ps over 667 endpoints at SS in
``func``, against -6.6 ps with placement estimates. Nearly all failing endpoints were on one loop:
each client's ``desc_valid`` ran through the scheduler's pick, the combinational ``desc_pop`` and the
descriptor queue's head select into the next head register, 11 to 17 cells deep. One gate on the
worst path, the select of the head registers, took 122 ps once its routed load was seen. The second
group started at ``client_valid`` and reached ``u_ingress.word_count`` through 9 cells, with 400 ps of
the period spent outside the block.

Fix
---

The RTL now registers ``desc_pop`` at the scheduler. The popped head stays in place for one cycle,
the scheduler takes the frame's fields from it then, and no visit decides in the two cycles after a
pop, so a queue sees at most one pop every third cycle. Every client input enters the input register
with no logic in front of it. ``PREFETCH_DEPTH`` went from 8 to 12, the depth nearest the planned
50,000 cells, and the word from the macros now lands in one register of the prefetch queue. The bench
passed all twelve runs on the new RTL, with the same figures as before.

The synthesized area grew from 5,229 to 5,856 um2, so the outline was computed again at 53% by
``scripts/outline.py``: die 190.08 by 118.8 um, core 185.76 by 114.48 um.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2
     - place-3
   * - Standard cells after synthesis
     - 39,513
     - 43,335
   * - Standard cells placed
     - 41,451
     - 44,929
   * - Scan chains
     - 16 of 473 to 474
     - 16 of 539
   * - Setup WNS at SS, func and bist (placement estimate)
     - -6.6 ps
     - +3.7 ps
   * - Hold WNS at FF, before hold repair
     - -12.4 ps
     - -12.0 ps
   * - Utilization of the core as placed
     - 59%
     - 58%
   * - SLVT share
     - 3.5%
     - 3.45%

The trial global route of place-3 did not converge as place-2's had: the router was still in its
extra iterations to remove overflow (iteration 20 of 50 after 20 minutes). The RTL change moved
wiring into the middle band (a deeper prefetch queue and its landing register). The congestion
map of that route is the next thing to read, and the depth and the prefetch layout are the first
suspects. No routed timing exists yet for this RTL.

Timing in bist
--------------

The bist figure of place-3 above left out the BIST collar registers: they sit behind clock gates
whose enable bist holds at 1, and the timer passed no clock edge through those gates. Once the flow's
library copies dropped the gates' arc condition (as sign-off does), a placement of the same RTL with
one further scheduler edit read +0.6 ps in func and -157.1 ps in bist (TNS -298.6 ps, 4 endpoints),
all on ``g_client[4].u_mbist.element`` to ``g_client[4].bist_address``, 11 cells and 951 ps of
arrival. Placement is timing driven in func only, so this controller was placed without regard to
that path. It is the next bist fix.
