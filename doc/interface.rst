Joaquinite-CMP interface
========================

You feed the engine 128-bit beats of flows on the west port and take raw
Deflate back on the east port under credits. Configuration travels in-band on
the same port. A JTAG TAP starts and reads the memory BIST. This document
gives everything seen at the ports; the compression rule itself is in the
design plan (plan.rst), section "Compression rule".

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 769 ps from release 1.2 (909 ps up to release 1.1).
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, held for at least 4 cycles.
   * - ``in_valid``
     - in
     - 1
     - A beat is offered.
   * - ``in_ready``
     - out
     - 1
     - The beat is taken on an edge with both high. From a register.
   * - ``in_data``
     - in
     - 128
     - Payload; byte 0 in bits 7:0.
   * - ``in_bytes``
     - in
     - 5
     - Valid bytes (1 to 16, from byte 0) of the last beat of a message.
   * - ``in_flow``
     - in
     - 8
     - Flow ID.
   * - ``in_type``
     - in
     - 2
     - 0 data, 1 configuration, 2 and 3 reserved.
   * - ``in_last``
     - in
     - 1
     - Last beat of a message.
   * - ``out_valid``
     - out
     - 1
     - One beat, from registers. Each cycle with ``out_valid`` high is one
       beat; there is no ready.
   * - ``out_data``
     - out
     - 128
     - Payload; byte 0 in bits 7:0.
   * - ``out_bytes``
     - out
     - 5
     - Valid bytes, 1 to 16.
   * - ``out_flow``
     - out
     - 8
     - Flow ID.
   * - ``out_type``
     - out
     - 2
     - 0 compressed data, 1 status reply.
   * - ``out_last``
     - out
     - 1
     - Last beat of a message's output, of a CLOSE, or of a reply.
   * - ``out_credit``
     - in
     - 1
     - Each cycle high returns one beat of credit, counted one cycle
       later (from release 1.2).
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``
     - in
     - 1
     - IEEE 1149.1 TAP; ``trst_n`` is asynchronous, active low.
   * - ``tdo``, ``tdo_oe``
     - out
     - 1
     - TAP data out (changes on the falling edge of ``tck``) and its enable
       (high in Shift-IR and Shift-DR).
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan shift enable; test mode (raw reset, clock gates open with
       ``scan_en``). Both 0 in functional use.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - Eight scan chains, stitched by the layout flow.

Ingress beats
-------------

A message is a run of data beats of one flow ending with ``in_last``. Every
beat but the last carries 16 bytes, and ``in_bytes`` is read only on the last
(0 and values above 16 read as 16). Beats of different flows may interleave
freely. A beat that has not been taken may change or be withdrawn. A
configuration beat (``in_type`` = 1) carries an opcode in byte 0:

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Effect
   * - 1
     - CLOSE
     - Ends the stream: an open block is closed with a sync flush, then a
       final empty block ``03 00`` follows with ``out_last``. The flow's
       counts are cleared and its history is retired, so its next data
       starts a new Deflate stream. A CLOSE in an open message gives one
       ``out_last``, on the last beat of its final block.
   * - 2
     - STATUS
     - Asks for one reply beat (below).
   * - 3
     - MODE
     - Byte 1 bit 0 sets ``literal_only``: the flow's later positions are
       sent as literals. The mode stays across swaps and CLOSE.
   * - other
     - none
     - Dropped without effect. Beats of ``in_type`` 2 and 3 are dropped too.

``in_last``, ``in_bytes`` and bytes 2 to 15 of a configuration beat are
ignored. A configuration beat that arrives while a message of its flow is open
ends the message's current segment: no match spans it. CLOSE in an open
message also ends the message's output; the message's later beats start a new
stream.

Egress
------

Each flow's ``out_type`` 0 bytes, in order, are one raw Deflate stream (no
zlib or gzip header) per CLOSE. Every message's output opens a fixed-Huffman
block and ends with end-of-block and a sync flush, so the bytes up to each
``out_last`` decompress on their own arrival. A flow that was evicted in the
middle of a message has that block closed with a sync flush too (no
``out_last``), and continues with a new block when it is bound again.

Status reply (``out_type`` = 1, 16 bytes, ``out_last`` = 1):

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - 0x02
   * - 1
     - Flow ID
   * - 2
     - Bit 0 bound, bit 1 ``literal_only``
   * - 3
     - Context (0 to 11), or 0xFF when not bound
   * - 4 to 7
     - Input bytes since the stream's start (little-endian)
   * - 8 and 9
     - Messages finished since the stream's start (little-endian). Both
       counts wrap, at 2\ :sup:`32` bytes and 2\ :sup:`16` messages.
   * - 10 to 15
     - 0

The counts include every data beat accepted before the STATUS beat.

Credits. The engine holds a credit counter that starts at ``OUT_CREDITS``
(8) after every core reset. A beat is sent only when the counter is above
zero and takes one credit; each cycle with ``out_credit`` high returns one.
From release 1.2 ``out_credit`` enters a register at the east pins first, so
a credit returned at rising edge k is counted at edge k+1, one cycle later
than in releases 1.0 to 1.1. A beat that waits for that credit leaves at
edge k+2. A credit counted and a beat sent in the same cycle leave the count
unchanged. The counter never exceeds ``OUT_CREDITS``; a credit that would
raise it further is lost. A credit returned on an edge at which the core
reset acts is dropped; the receiver's credit return must be reset by the
same ``rst_n``.

The credit loop is the number of cycles from a beat to the beat that its
returned credit lets leave. A receiver that returns each credit on the edge
after it takes the beat has a loop of 4 cycles. Over a loop of L cycles,
eight credits let at most 8/L beats leave per cycle. Every message's output
ends with end-of-block, a sync flush and a partly filled beat, so short
messages need more beats per input byte, and a long loop then limits the
input rate. With a prompt receiver (a loop of 4 cycles) and twelve contexts
rotating one beat at a time, the engine takes about 2.91 bytes a cycle at
every message size. The table gives the beats it sends then, the bytes it
takes over a loop of 40 cycles, and the longest loop over which it still
takes 2.85 bytes a cycle.

.. list-table:: Egress rate and credit loop by message size
   :header-rows: 1

   * - Message size (bytes)
     - Beats a cycle, loop of 4 cycles
     - Input bytes a cycle, loop of 40 cycles
     - Longest loop at 2.85 input bytes a cycle (cycles)
   * - 16
     - 0.364
     - 1.600 to 1.603
     - 22
   * - 32
     - 0.273
     - 2.129 to 2.134
     - 29
   * - 64
     - 0.227
     - 2.559 to 2.562
     - 35
   * - 128
     - 0.204 (0.227)
     - 2.840 to 2.846 (2.560)
     - 39 (35)
   * - 1,024
     - 0.185 to 0.194 (0.207)
     - 2.908 (2.805)
     - 42 to 44 (39)
   * - 4,096
     - 0.183 to 0.192 (0.205)
     - 2.907 to 2.908 (2.834)
     - 42 to 44 (39)

Figures in brackets are for bytes 144 to 255, which all take 9-bit literal
codes. The others hold for bytes 0 to 143 (8-bit codes) and for random bytes
0 to 255 alike, and a range gives both. Eight credits therefore carry the
rated 2.85 input bytes a cycle over a loop of at most 22 cycles with 16-byte
messages, 35 with 64-byte messages and 39 with long messages of 9-bit
literals. Over a longer loop the engine takes fewer bytes a cycle.
``python3 scripts/credit_loop.py`` made these figures (runs/credit_loop.rst).
It runs its own bench (``tests/credit_loop_tb.sv``) on the RTL with 8,192
bytes in each of twelve flows, returns each credit a fixed number of cycles
after its beat, checks every output byte against the reference model, and
measures the middle half of the input.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two beats of one flow
     - Taken and compressed in arrival order.
   * - Beats of different flows
     - Independent; their outputs may leave in any order.
   * - Configuration and data of one flow
     - In arrival order: a reply or final block follows every complete beat
       of output from the data before it. For STATUS of a bound flow, up
       to 15 bytes of that output still held in the packer may leave after
       the reply.
   * - A beat arriving during a swap
     - Held at the port (``in_ready`` low) until the swap ends.
   * - CLOSE or STATUS of an unbound flow
     - Answered from the reply queue, ahead of any later beat of the flow:
       the flow is not bound again until the reply has left.
   * - A beat when the credit count is 0
     - Waits in the engine; ``out_valid`` stays low.
   * - ``rst_n`` asserted on the edge of a handshake
     - If ``rst_n`` is low at rising edge k, the reset acts at edge k+3;
       ``in_ready`` and ``out_valid`` are low on that edge and every later
       one until initialisation ends, so no handshake completes in reset.
       Beats taken at edges k, k+1 and k+2 are dropped.

Arrival contract
----------------

The rated 2.85 input bytes per cycle assumes that the sender rotates among the
active flows one beat at a time. Each context buffers two beats; a beat for
a context whose buffer is full holds the single port, and all flows behind it
wait. Messages sent whole, one flow after another, give less: 20 messages of
1,500 bytes of English-word text, sent whole to twelve flows in turn, reach
about half a byte per cycle (0.485 bytes per cycle in the testbench's
``whole_messages`` run).

Reset and initialisation
------------------------

After ``rst_n`` rises the engine takes three cycles to release its reset and
then 256 cycles to clear its tables; ``in_ready`` rises after that. A beat
can first be taken on the 260th rising edge after the first edge that
samples ``rst_n`` high. A core reset alone restarts all bindings, counts and
the credit counter, and aborts a BIST in progress. A TAP reset alone returns
the TAP to Test-Logic-Reset and does not disturb traffic.

TAP
---

The instruction register is 4 bits and captures ``0001``.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0000
     - EXTEST (acts as BYPASS)
     - 1-bit bypass
   * - 0001
     - IDCODE (after reset)
     - 32 bits, ``0x14A51001`` (version 1, part 0x4A51, manufacturer field
       0 for the integrator to set)
   * - 0010
     - SAMPLE/PRELOAD (acts as BYPASS)
     - 1-bit bypass
   * - 1000
     - MBIST_CTRL
     - 1 bit: the BIST request, held until written again. Reads back the
       request.
   * - 1001
     - MBIST_STATUS
     - 16 bits, read only: bit 0 busy, bit 1 done, bit 2 aborted, bits 15:3
       the fail bits of the 13 macros. done stays 1 until the next start or
       a core reset.
   * - 1111 and the rest
     - BYPASS
     - 1-bit bypass

BIST. Write 1 to MBIST_CTRL to start. The core evicts every bound context
(an open block is closed with a sync flush, without ``out_last``). It then
runs March C- with a solid and a checkerboard background on all 13 macros at
speed, initialises its tables and reopens ingress. After BIST each flow
continues its stream with a new block, and its counts restart at zero. Poll
MBIST_STATUS until done is 1; any fail bit set names a faulty macro (0 the
context store, 1 + 2l and 2 + 2l the hash banks of lane l, 7 + 2l and 8 + 2l
its window macros). Write 0 before the next start: a start counts only on a
rising request. A core reset during BIST aborts it; aborted then reads 1
until the request is written 0, whether or not TCK ran at the time. For
MBIST_STATUS, BIST starts when busy rises and ends when done rises; a later
core reset clears done and the fail bits and is not an abort. The core holds
busy, done and aborted as levels, so TCK may stop between accesses: a read
once TCK runs again gives the core's state. As IEEE 1149.1 has it, the
instruction register takes its new value on the falling edge of TCK in
Update-IR, and MBIST_CTRL on the falling edge of TCK in Update-DR; a write
of 1 takes effect there even if TCK then stops.
Test-Logic-Reset, entered by ``trst_n`` or by five TCK edges with TMS high,
clears the BIST request. A BIST stopped by the request falling (written 0 or
a TAP reset) sets neither done nor aborted; the core still initialises its
tables and reopens ingress.
