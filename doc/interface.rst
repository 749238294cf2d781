GFPM interface
==============

The slice ``gfpm`` takes Ethernet frames from eight clients on its west edge and sends them as one
GFP-F stream (ITU-T G.7041, frame-mapped Ethernet with the linear extension header) to the ODU
framer on its east edge. This note gives what is seen at the ports and in the registers, fully
enough to verify the block from. Bytes travel most significant first on every bus.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.125 GHz (0.889 ns). Every port except the AHB-Lite port is timed on its rising edge.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous at the pin.
   * - ``hclk``
     - in
     - Fabric clock, 500 MHz (2.0 ns), asynchronous to ``core_clk``. Times the AHB-Lite port.
   * - ``hresetn``
     - in
     - Fabric reset, active low, asynchronous at the pin.

Each reset is synchronized into its own domain, so the logic behind it leaves reset on the third
rising edge of its clock after the pin rises. A reset must be held low for at least three rising
edges of its own clock.

A core reset alone returns every core-domain register, buffer, queue, the scheduler and the east
stream to their reset state. The AHB-Lite slave keeps answering (see `Resets seen from the AHB-Lite port`_).
A fabric reset alone leaves traffic running, and every register in the core domain keeps its value.

The core clock may run slower than nominal, for example at bring-up, down to a period of 2.5
``hclk`` periods (5.0 ns at the nominal ``hclk``). With a slower core clock, a fabric reset during
a transfer can give the next transfer the old transfer's answer or lose its write. The testbench
checks fabric resets in mid-access with the core clock at 2.0 ns as well as at 0.889 ns.

Client interface (west)
-----------------------

Each client ``c`` (0 to 7) has its own lane of every bus below. Bit ``c`` of a one-bit-per-client bus
belongs to client ``c``, and ``client_data[64c+63:64c]`` and ``client_bytes[4c+3:4c]`` are its data
and byte count.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``client_valid``
     - 8
     - in
     - The lane holds a word.
   * - ``client_ready``
     - 8
     - out
     - The slice accepts a word in this cycle. Driven from a register.
   * - ``client_sop``
     - 8
     - in
     - The word is the first of a frame.
   * - ``client_eop``
     - 8
     - in
     - The word is the last of a frame.
   * - ``client_bytes``
     - 32
     - in
     - Valid bytes of an end word. Bits 2:0 are used, 0 means 8. Read only with ``client_eop``.
   * - ``client_bad``
     - 8
     - in
     - The MAC flags the frame as bad. Read only with ``client_eop``.
   * - ``client_data``
     - 512
     - in
     - Eight bytes. Byte 0 of the word is in bits 63:56 of the lane.

A word is transferred at a rising edge of ``core_clk`` at which ``client_valid`` and ``client_ready``
of its lane are both high. The client may raise ``client_valid`` at any time and must hold the word
until it is transferred. Every word carries 8 bytes except an end word, which carries
``client_bytes`` bytes in bytes 0 upwards. A word with both ``client_sop`` and ``client_eop`` is a
frame of one word. The length of a frame is the sum of its bytes, without a frame check sequence
of its own (the client's FCS, if any, is part of the frame).

Frame acceptance
^^^^^^^^^^^^^^^^

The ingress of each client follows the transferred words with the rules below, applied in order to
each word. A frame is *open* from its start word until its end word or until it is dropped.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Word with ``client_sop`` while a frame is open
     - The open frame is dropped and counted in FRAMES_DROPPED_LENGTH. The word starts a new frame.
   * - Word with ``client_sop``
     - Starts a new frame.
   * - Word without ``client_sop`` and no frame open
     - Discarded without a count. This covers the rest of a frame cut by a core reset, by an enable,
       or by an earlier drop.
   * - The open frame's length passes 1,600 bytes
     - The frame is dropped and counted in FRAMES_DROPPED_LENGTH. The following words are discarded
       up to its end word.
   * - End word, ``client_bad`` high
     - The frame is dropped and counted in FRAMES_DROPPED_BAD.
   * - End word, length under 64 bytes
     - The frame is dropped and counted in FRAMES_DROPPED_LENGTH.
   * - End word otherwise
     - The frame is accepted, counted in FRAMES_ACCEPTED, and becomes eligible.

Frames of 64 and 1,600 bytes are accepted, and frames of 63 and 1,601 bytes are dropped. A frame
that is both bad and short is counted as bad. A frame that passes 1,600 bytes is counted as a
length drop when it passes, whatever its end word says.

Ready
^^^^^

``client_ready`` of a client is low while

* the core is in reset,
* the client is disabled (CLIENT_ENABLE) and no frame is open,
* memory BIST runs, from the edge after BUSY is set until the edge after DONE is set,
* the client's 2 KiB buffer or its 32-entry descriptor queue cannot take another word.

Otherwise ``client_ready`` is high, except that a disabled client with a frame open is offered it
only every other cycle. An edge named in this section is the edge at which ``client_ready``
changes, so a word can still be transferred at that edge.

``client_ready`` falls on the third rising edge of ``core_clk`` after ``core_rst_n`` falls. Words
transferred up to that edge belong to frames that the reset ends. CLIENT_ENABLE is clear after the
reset, so ``client_ready`` stays low until the client is enabled.

Ready may fall and rise at any word, also inside a frame. With the output enabled no frame is ever
lost to a full buffer or queue: the client is held back instead. A client's buffer holds 128
words of 16 bytes, of which up to 127 are in use, and ready falls once 126 are held. Every queued
frame holds at least four words, so its 32-entry descriptor queue never limits it.

A write to CLIENT_ENABLE reaches ``client_ready`` at an edge before the write's OKAY. Clearing a
client's enable bit takes effect at the end of the frame open at that edge. The frame is completed,
queued and sent, and ``client_ready`` is low from the edge at which its end word is transferred.
With no frame open, ``client_ready`` falls at that edge. Frames already queued stay eligible and
are sent. Setting the enable raises ``client_ready`` at that edge when space allows. Words that
arrive then without a start word are discarded.

Framer interface (east)
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``odu_enable``
     - 1
     - in
     - Payload enable. The framer takes one word for each rising edge at which it is high.
   * - ``odu_data``
     - 128
     - out
     - GFP-F stream. Byte 0 of the word is in bits 127:120. Driven from a register.

The word for an enable sampled high at rising edge ``n`` is driven on ``odu_data`` by rising edge
``n+3`` and held until edge ``n+4``. Words follow each other without a gap in the byte stream, so
every enabled word carries 16 bytes of the stream and a frame may start at any byte. Between
enabled words ``odu_data`` holds no defined value.

GFP-F frames
^^^^^^^^^^^^

A client frame of ``L`` bytes leaves as ``L + 12`` bytes:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0, 1
     - PLI
     - ``L + 8``
   * - 2, 3
     - cHEC
     - CRC-16 over bytes 0 and 1
   * - 4, 5
     - Type
     - PTI 000, PFI 0, EXI 0001, UPI 0x01, that is 0x01 0x01
   * - 6, 7
     - tHEC
     - CRC-16 over bytes 4 and 5
   * - 8
     - CID
     - The client's CHANNEL_ID at the time the frame is scheduled
   * - 9
     - Spare
     - 0x00
   * - 10, 11
     - eHEC
     - CRC-16 over bytes 8 and 9
   * - 12 up
     - Payload
     - The client frame, byte 0 first

An idle frame is a core header with PLI 0 and cHEC 0, four bytes. The CRC-16 has the generator
x^16 + x^12 + x^5 + 1, starts from zero, has no final inversion, and is sent high byte first.

The four core-header bytes of every frame, idle frames included, are XORed with 0xB6, 0xAB, 0x31
and 0xE0, so an idle frame is sent as B6 AB 31 E0. Every other byte (the payload area) passes the
self-synchronous scrambler x^43 + 1: taken in order of transmission, most significant bit of each
byte first, each output bit is the input bit XORed with the output bit 43 payload-area bits
earlier. Core headers neither pass the scrambler nor advance it. The scrambler's 43 bits of
history are zero after a core reset.

The stream after a core reset starts with idle frames at byte 0 of the first enabled word, which
is the word for the first enable sampled high from the third rising edge of ``core_clk`` after
``core_rst_n`` rises. ``odu_data`` holds scrambled idle frames (B6AB31E0 four times) during the
reset.

Frame order and idle frames
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Frames of one client leave in the order in which they were accepted. The scheduler chooses among
clients by deficit round-robin:

* Each client has a deficit in bytes, zero after reset. A client is *eligible* while it holds an
  accepted frame that has not been scheduled, whether it is enabled or not.
* The scheduler visits clients in the order 0, 1, ..., 7, 0, ... After a core reset the first
  visit goes to the lowest-numbered eligible client. A BIST run leaves the visit order where it
  was. A visit to client ``c`` begins by adding its QUANTUM to its deficit. While the deficit is at
  least the length of its next frame, that frame is scheduled and its length is taken from the
  deficit.
* The visit ends when the next frame is longer than the deficit, or when the client has no
  eligible frame at the moment its next frame would be scheduled. In the second case its deficit
  returns to zero. The next visit goes to the next eligible client in order after ``c``.
* A quantum is at least 1,600, so every visit schedules at least one frame.

Frames are scheduled one ahead of the frame being read from the buffers, whether ``odu_enable``
is high or not. A frame is scheduled at the edge at which its CID is sampled. For a frame whose end
word is transferred at edge ``a``, this is never before edge ``a + 3``, and it is edge ``a + 3``
when the output is idle. A frame that follows another directly is scheduled:

* no later than edge ``a + 3`` or the edge from which the first byte of the frame ahead is on
  ``odu_data``, whichever is later, and
* late enough that at most ``PREFETCH_DEPTH`` + 2 of the edges from the one at which it is
  scheduled to the one at which the frame ahead enters the stream (`Register map`_), both
  included, sample ``odu_enable`` high: 14 at the default depth of 12. With ``odu_enable`` high
  throughout, it is therefore at most ``PREFETCH_DEPTH`` + 4 cycles before the first byte of the
  frame ahead is on ``odu_data``.

These bounds hold at every ``PREFETCH_DEPTH`` from 4 to 12 and for any pattern of ``odu_enable``.
A frame is scheduled only after the reader has taken the frame ahead, and the reader takes a frame
only while the prefetch queue has room for its first word, so at most ``PREFETCH_DEPTH`` - 1 words
wait ahead of that word. Of the enabled cycles until the frame ahead starts, at most three move
none of those words.

A frame starts in the stream at the first byte after the previous frame or idle frame ends, as soon
as it is scheduled and its first words are ready. When no frame is ready at that byte, an idle frame
is sent. An idle frame whose first byte is on ``odu_data`` from edge ``b`` goes out only when no
frame whose end word was transferred at or before edge ``b - 12`` is waiting, at any enable rate.

At the full client load of 100 Gb/s every enabled word is filled with frames as long as each client
can make up, at its lane's 72 Gb/s, the time for which a full buffer holds it back while the other
clients' frames of a round leave. Eight clients of 12.5 Gb/s with frames of 64 to 1,600 bytes are
carried so. A client of 40 Gb/s or more beside several 10 Gb/s clients whose frames complete in the
same cycle is not: with 1,600-byte frames, one 40 Gb/s client with six 10 Gb/s clients carries
96.6 Gb/s, and one 60 Gb/s client with four 10 Gb/s clients 90.0 Gb/s. The same 60 Gb/s mix with
each client starting at a random phase of its frame period also falls behind in some phase draws:
the large client's backlog then grows without bound. Of six draws, three fell behind at the default
``PREFETCH_DEPTH`` of 12, with 96.1 to 96.7 Gb/s accepted over 80,000 cycles and 3,768 to 4,420
words of 8 bytes waiting at the large client's MAC at the end, and five at depth 4, with 95.7 to
99.4 Gb/s and 774 to 4,959 words. Such mixes miss the throughput target (``doc/spec.rst``, Buffers
at full load).

Start latency
^^^^^^^^^^^^^

With the output idle (only idle frames in the stream) and ``odu_enable`` high on every cycle, a
frame whose end word is transferred at rising edge ``a`` has the first byte of its core header on
``odu_data`` from rising edge ``b``. Its start latency is ``b - a + 1`` cycles, and it is at most 12.

AHB-Lite port (north)
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``ahb_sel``
     - 1
     - in
     - HSEL
   * - ``ahb_addr``
     - 12
     - in
     - HADDR, byte address
   * - ``ahb_trans``
     - 2
     - in
     - HTRANS
   * - ``ahb_write``
     - 1
     - in
     - HWRITE
   * - ``ahb_size``
     - 3
     - in
     - HSIZE
   * - ``ahb_wdata``
     - 32
     - in
     - HWDATA
   * - ``ahb_ready``
     - 1
     - in
     - HREADY from the interconnect
   * - ``ahb_readyout``
     - 1
     - out
     - HREADYOUT
   * - ``ahb_rdata``
     - 32
     - out
     - HRDATA, valid in the last cycle of a read data phase with OKAY
   * - ``ahb_resp``
     - 1
     - out
     - HRESP, 0 OKAY, 1 ERROR

The slave follows AHB-Lite. An address phase is taken at a rising edge of ``hclk`` with
``ahb_sel``, ``ahb_ready`` and ``ahb_trans[1]`` high. IDLE and BUSY transfers get a zero-wait OKAY.
Every register is 32 bits wide and is reached with word transfers (``ahb_size`` 2, address bits
1:0 zero) at the offsets below. Any other size, an unaligned address or an offset not in the
map ends with an ERROR response and changes nothing. An ERROR response takes two cycles, the first
with ``ahb_readyout`` low, as AHB-Lite requires.

All registers live in the core domain, so a transfer to a mapped offset waits for the core through
the clock-domain bridge. ``ahb_readyout`` is low for several ``hclk`` cycles during such a
transfer. A write has taken effect in the core when its OKAY is given.

The slave takes an address phase on the first rising edge of ``hclk`` after ``hresetn`` rises,
and serves it once its own reset has ended, with ``ahb_readyout`` low until then.

Register map
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4746504D
     - Block identifier
   * - 0x004
     - CLIENT_ENABLE
     - RW
     - 0x00000000
     - Bit ``c`` enables client ``c``. Bits 31:8 read 0.
   * - 0x008
     - BIST_CONTROL
     - WO
     - 0x00000000
     - Bit 0 START: writing 1 starts memory BIST. Reads 0.
   * - 0x00C
     - BIST_STATUS
     - RO
     - 0x00000000
     - Bit 0 DONE, bit 1 BUSY, bit 2 FAIL (some bit of BIST_FAIL set)
   * - 0x010
     - BIST_FAIL
     - RO
     - 0x00000000
     - Bits 23:0, one per macro, see `Memory test map`_. During a run, FAIL and BIST_FAIL show the
       faults found so far.
   * - 0x014
     - BIST_CYCLES
     - RO
     - 0x00000000
     - Bits 15:0, core cycles. Counts while BUSY is set, and then holds the run's length.
   * - 0x018
     - IDLE_FRAMES
     - RO
     - 0x00000000
     - Idle frames started in the stream, counted at their first byte
   * - 0x100 + 0x20c
     - QUANTUM
     - RW
     - 1600
     - Bits 15:0, client ``c``'s quantum in bytes. A write whose bits 15:0 are below 1,600 is held as 1,600.
   * - 0x104 + 0x20c
     - CHANNEL_ID
     - RW
     - ``c``
     - Bits 7:0, client ``c``'s channel ID
   * - 0x108 + 0x20c
     - FRAMES_ACCEPTED
     - RO
     - 0
     - Frames accepted from client ``c``
   * - 0x10C + 0x20c
     - FRAMES_DROPPED_BAD
     - RO
     - 0
     - Frames dropped with ``client_bad``
   * - 0x110 + 0x20c
     - FRAMES_DROPPED_LENGTH
     - RO
     - 0
     - Frames dropped as short, long or cut by a new start word
   * - 0x114 + 0x20c
     - FRAMES_SENT
     - RO
     - 0
     - Frames of client ``c`` started in the stream
   * - 0x118 + 0x20c
     - BYTES_SENT
     - RO
     - 0
     - Sum of the lengths of those frames

Bits not listed read 0 and ignore writes. A write to a read-only register is ignored and answered
OKAY. The counters are 32 bits, wrap, and are cleared only by a core reset. A frame is counted as
sent, and its length added, when its first byte enters the stream. A frame or idle frame enters the
stream at the edge at which ``odu_enable`` is sampled high for the word that holds its first byte.
Offsets 0x11C + 0x20c and every offset not listed are unmapped.

Requests that meet
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A counter is read in the cycle in which it changes
     - Order free: the read returns the value before or after the change, never a mix.
   * - A quantum is written while its client is visited
     - The visit in progress keeps the deficit it was given. A later visit uses the new value when
       the register takes it at least two edges before the visit's first frame is scheduled, and the
       old value otherwise, because the quantum is read one edge ahead of the channel ID.
   * - A channel ID is written while its client has frames queued
     - A frame scheduled at least one edge after the register takes the new ID carries it. Every
       frame scheduled earlier carries the old one.
   * - A client is disabled in the middle of a frame
     - The frame is completed and sent. See `Ready`_.
   * - A client is disabled with frames queued
     - They stay eligible and are sent.
   * - A client is enabled while its MAC is in the middle of a frame
     - Words are discarded up to the next start word.
   * - BIST start written while a client is enabled, a frame is open or queued, or words are in the
       egress pipeline
     - ERROR response, no BIST run, traffic unaffected.
   * - BIST start written while BIST runs
     - ERROR response, the run continues.
   * - CLIENT_ENABLE written while BIST runs
     - The value is taken. ``client_ready`` stays low until BIST is done.
   * - A core reset while BIST runs
     - The run ends, and BIST_STATUS and BIST_FAIL return to zero.

Resets seen from the AHB-Lite port
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* While the core is in reset, and until the bridge has seen the core leave reset, every transfer
  to a mapped offset ends with ERROR and changes nothing. A mapped transfer whose address phase
  comes less than 6 ``core_clk`` cycles plus 4 ``hclk`` cycles after ``core_rst_n`` rises may
  still end with ERROR (up to the sixth rising edge of ``hclk`` at the nominal clocks). From then
  on transfers are served.
* A transfer in flight when the core enters reset ends with ERROR, however short the reset. It ends
  at most 3 ``core_clk`` cycles plus 5 ``hclk`` cycles after the later of the fall of
  ``core_rst_n`` and its address phase, not at the end of the reset. The one exception is a reset
  whose pin falls less than 3 ``core_clk`` cycles plus 3 ``hclk`` cycles before the transfer ends,
  when the core may have completed the access. Such a transfer ends with OKAY, and the reset then
  clears what it wrote.
* A transfer in flight when the fabric enters reset gets no response, since the slave is reset. A
  write that the core had already taken completes in the core. No transfer completes twice or late.
  ``ahb_ready`` must be high while ``hresetn`` is low, as AHB-Lite requires of the interconnect.
* A transfer whose address phase is in the first ``hclk`` cycle after ``hresetn`` rises is held
  with ``ahb_readyout`` low and served once the slave's reset has ended.
* Apart from the first transfer served after a reset of either domain, a mapped transfer takes 8 to
  11 ``hclk`` cycles of data phase at the nominal clocks (7 to 10 wait states). It takes 8 when its
  address phase comes three or more cycles after the previous mapped transfer ends, and 11 when it
  follows that transfer directly. At any core clock it takes at most 6 ``core_clk`` cycles plus 9
  ``hclk`` cycles, or 9 ``core_clk`` cycles plus 6 ``hclk`` cycles if that is longer. The first
  transfer served after a core reset takes at most 15 ``core_clk`` cycles plus 4 ``hclk`` cycles. A
  transfer that ends with ERROR takes one ``hclk`` cycle more than each of these figures: its
  two-cycle ERROR response begins in the cycle in which an OKAY would end the transfer. Counters
  change two to three core cycles after their event.

Memory BIST
-----------

Writing 1 to START runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) on all 24
macros at full core speed. The start is taken only when every bit of CLIENT_ENABLE is clear, no
frame is open in any ingress, and every buffer, descriptor queue, the reader and the prefetch queue
are empty. The write then ends with OKAY once BUSY is set. Otherwise it ends with ERROR.

While BUSY is set ``client_ready`` is low. At the end DONE is set, BUSY cleared, each macro's fail
flag is in BIST_FAIL, and BIST_CYCLES holds the run's length, which is under 10,000 cycles. Every
buffer and descriptor queue is empty and every deficit is zero after a run, and the macros hold
zeros. DONE stays set until the next start or a core reset. The slice carries traffic again from
the edge after DONE is set, with the enables that CLIENT_ENABLE holds, and needs no reset first.

Memory test map
^^^^^^^^^^^^^^^

Client ``c`` has three macros, tested by its own controller ``g_client[c].u_mbist``.

.. list-table::
   :header-rows: 1

   * - BIST_FAIL bit
     - Instance
     - Macro
     - Contents
   * - ``3c``
     - ``g_client[c].u_buffer.u_sram_hi.u_macro``
     - ``fakeregfile_128x64``
     - Bits 127:64 of client ``c``'s buffer words
   * - ``3c+1``
     - ``g_client[c].u_buffer.u_sram_lo.u_macro``
     - ``fakeregfile_128x64``
     - Bits 63:0 of client ``c``'s buffer words
   * - ``3c+2``
     - ``g_client[c].u_desc_queue.u_sram.u_macro``
     - ``fakeregfile_32x46``
     - Client ``c``'s descriptor queue

For tests, the behavioural macro models take the plusarg ``+mbist_fault=PATH``. The model whose
instance path ends in ``PATH`` (for example ``g_client[5].u_buffer.u_sram_lo.u_macro``) holds bit 5
of word 3 at 1 whatever is written.

Test pins
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``test_mode``
     - 1
     - in
     - Scan test. Tied low in functional use.
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable. Tied low in functional use.
   * - ``scan_in``
     - 16
     - in
     - Chain inputs
   * - ``scan_out``
     - 16
     - out
     - Chain outputs. Low in the RTL, where the chains are not yet stitched.

In ``test_mode`` the synchronized resets follow their pins, every macro's read data is replaced by
its collar's write data register, and the clock gates are opened by ``scan_en``.
