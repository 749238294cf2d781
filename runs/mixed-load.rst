Mixed provisionings: one large client with 10 Gb/s clients
==========================================================

The bench's ``+test=mixed_load`` run provisions one client of 40 Gb/s with six of 10 Gb/s, then one
of 60 Gb/s with four of 10 Gb/s, all sending 1,600-byte frames at their line rate (100 ppm fast)
and starting in the same cycle, with QUANTUM at 160 bytes per Gb/s and ``odu_enable`` on 29 of every
40 cycles. The 10 Gb/s clients' frames then complete in the same cycle once every 1,458 cycles. The
run fails on the RTL of release 1.3: client 0 falls behind in both mixes and never takes a word on
pace after the window. This record measures the miss, gives its cause, and records three changes
to the scheduler that did not mend it. The RTL is unchanged, and the miss is listed in
``tb/pending``.

Measurement
-----------

The bench prints a load only for clients that keep pace, so ``make mix-measure`` builds the bench
with one more test appended (``tests/mix/measure.svh``) that takes every client's accepted rate
over 80,000 cycles, at one ``PREFETCH_DEPTH`` (``MIX_DEPTH``). The same two mixes run in phase, and
the 60 Gb/s mix then runs at six random phases. Rates are Ethernet line rates, 20 bytes of
preamble and gap counted with each frame, as the bench counts them. On the RTL of this release:

.. list-table::
   :header-rows: 1

   * - Mix
     - Client 0, depth 12
     - Total, depth 12
     - Total, depth 4
   * - 40G and six 10G in phase
     - 36.60 Gb/s, backlog 3,859 words of 8 bytes
     - 96.61 Gb/s
     - 96.60 Gb/s
   * - 60G and four 10G in phase
     - 49.96 Gb/s, backlog 11,396 words
     - 89.96 Gb/s
     - 89.96 Gb/s
   * - 60G and four 10G, random phases
     - 56.1 to 60.1 Gb/s
     - 3 of 6 draws at 100 Gb/s, the others 96.1 to 96.7 Gb/s
     - 1 of 6 draws at 100 Gb/s, the others 95.7 to 99.4 Gb/s

In the random-phase draws that fall behind, client 0's backlog grows for as long as the mix runs:
at the end of the 80,000 cycles 3,768 to 4,420 words of 8 bytes waited at its MAC at depth 12, and
774 to 4,959 at depth 4. The draws that keep up left at most 121 words.

Every frame that is accepted is correct, and no idle frame goes out while a frame has waited
longer than 12 cycles.

Cause
-----

A 1,600-byte frame is 100 buffer words, and a client's buffer stages about 125, so a client holds
one complete frame and a quarter of the next. Its lane moves at most one 8-byte word a cycle, half a
buffer word. The stream takes 11.6 bytes a cycle at this enable rate, so each frame of 1,612 bytes
of GFP leaves in 139 cycles.

The small clients' frames complete in the same cycle, and one round of the deficit round-robin
visits each of them once, in client order after client 0. They leave back to back: 834 cycles for
six frames, 556 for four. Client 0 is visited before them, so its own last frame has just left
when they start, and it wrote about 70 words of its next frame while that frame was read. It can
write only into the 55 words or so left until the small frames are gone, and at most half a word a
cycle in the rest of the 1,458-cycle period:

.. list-table::
   :header-rows: 1

   * - Mix
     - Client 0 must write, words a period
     - Client 0 can write at most
     - Bound on the total
     - Measured total
   * - 40G and six 10G
     - 400
     - 0.5 x (1,458 - 834) + 55 = 367
     - 96.7 Gb/s
     - 96.61 Gb/s
   * - 60G and four 10G
     - 600
     - 0.5 x (1,458 - 556) + 55 = 506
     - 90.6 Gb/s
     - 89.96 Gb/s

The moment at which the scheduler decides client 0's next frame does not enter the bound. Even with
client 0's buffer empty when the small frames start, the 60 Gb/s mix could write at most 576 of its
600 words, so no order of one round that visits each eligible client once carries it, and the
40 Gb/s mix would need client 0's buffer nearly empty at the moment its own frame has just left.
The buffer size, the client lane and the round-robin order are fixed by the specification.

Attempts
--------

Each was built into the bench and run on ``+test=mixed_load`` at ``PREFETCH_DEPTH`` 12, and
measured as above. The random phases come from the bench's generator, which the client data also
draw on, so each build draws phases of its own.

1. Decide the visited client's next frame only when the reader has one read left of the frame in
   hand, instead of as soon as the pick register empties. The reader gives the scheduler
   ``wants_next = !loading && remaining <= 1``, and ``deciding`` waits for it. The run printed
   exactly what release 1.3 prints (578 frames checked, 39,886 idle frames), because client 0's
   next frame was never complete at either moment: 27 words staged plus 70 written while its frame
   is read is 97 of its 100 words.
2. Decide later still, while the prefetch queue covers the frame in hand: ``deciding`` waits until
   the reads left and the words queued or in flight are at most six, which at depth 12 is about
   eight cycles after the frame's last read. ``mixed_load`` again printed exactly release 1.3's
   lines; the ``backlog`` and ``drr`` runs changed and passed. Measured: 96.61 Gb/s and 89.96 Gb/s
   in phase, and 3 of 6 random draws at 100 Gb/s (94.9 to 95.0 Gb/s in the others).
3. Decide at the last moment that could still feed the packer, when the reads left and the words
   queued are at most two. The packer then ran dry at frame boundaries: ``mixed_load`` counted 954
   idle frames that went out while a frame had waited more than 12 cycles, and measured 94.95 Gb/s
   and 89.96 Gb/s in phase, with 2 of 6 random draws at 100 Gb/s (94.3 to 97.6 Gb/s in the others).

None of the three reached 100 Gb/s in either mix, as the bound above predicts, so the RTL stays as
it was and ``+test=mixed_load`` fails as a listed miss (``tb/pending``, on the RTL and on both
netlists).

What is carried
---------------

Full rate is carried when no client is held back longer than its lane can win back before its next
visit. Eight clients of 12.5 Gb/s with frames of 64 to 1,600 bytes (``+test=workload``) accept
100,010 Mb/s with every enabled word filled. A client of 40 Gb/s or more beside several 10 Gb/s
clients whose frames complete together falls behind as above.
