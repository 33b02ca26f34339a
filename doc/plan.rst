Joaquinite-CMP design plan
==========================

Joaquinite-CMP is an inline Deflate compression engine for ASAP7 at 1.3 GHz
(769 ps) from release 1.2; releases 1.0 to 1.1 run at 1.1 GHz (909 ps). Flows arrive as 128-bit beats tagged with an 8-bit flow ID. The
engine binds each flow to one of twelve resident contexts, finds matches in a
4 KB history per context, and sends raw Deflate (fixed-Huffman blocks) back out
under credits. Three match lanes of four contexts each issue one input position
per cycle, so that with all twelve contexts active the engine takes about 2.9
input bytes per cycle. This document is the specification: it fixes the units,
the pipeline, the compression rule down to the bit, the floorplan and the
clocking. What is seen at the ports is in the interface specification
(interface.rst).

Sizes and names
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Top module, sign-off level
     - ``joaquinite``
   * - ``NUM_LANES``
     - 3 (the architects accept 2 or 3); contexts = 4 x ``NUM_LANES``
   * - ``OUT_CREDITS``
     - 8 (depth of the egress receiver)
   * - Clocks
     - ``clk`` in func and mbist 769 ps from release 1.2 (909 ps in
       releases 1.0 to 1.1), 10 ns in shift; ``tck`` 20 ns
   * - Resets
     - ``rst_n`` (core), ``trst_n`` (TAP), both active low
   * - SRAMs
     - 6 x fakeram7_256x256 (windows), 7 x fakeram_256x64 (six hash banks,
       one context store)
   * - Cells
     - 69,017 after synthesis at 769 ps (RTL freeze of release 1.2), 13 of
       them macros (first estimate about 50,000, see below); 68,724 at
       909 ps in release 1.1

Planned size
~~~~~~~~~~~~

The first estimate put the block at about 50,000 cells (about 14,000 for each
of three lanes and 8,000 shared) and 13 SRAMs. The RTL of release 1.1
synthesises to 68,724 cells with 23,396 registers (``make synth`` at the RTL
freeze, commit 343f00a), and that is the planned size. The tables below break
it down by unit. They come from a synthesis that keeps the hierarchy and
otherwise uses the cells and settings of the flow's synthesis. You rebuild
them with ``make size_report``, which writes ``runs/size_by_unit.txt``. That
run gives 68,767 cells, 0.06% more than the flat netlist, with the same
registers. Logic is still optimised across unit borders, so some glue is
counted in the top level, in each lane's top module and in the merger. The
merger's share moves most: it builds the lane queues' read multiplexers
together with its own choice of lane, and its cell count changes from one
netlist to the next although its RTL does not.

Release 1.0 synthesised to 78,168 cells with 27,785 registers (78,033 cells by
hierarchy). Each lane had 8,459 flops, and lane 0 had 22,752 cells and
4,665.5 um2. Its tables are in git history, in the specification and size
report of release 1.0 (``git show 7f10fec:doc/plan.rst`` and ``git show
7f10fec:runs/size_by_unit.txt``). The next section compares the units that
release 1.1 changes.

Cells include the macros. Clock gates are counted apart from the flops and
from the other logic. The area is the outline of the standard cells, with
every flop at the size of its scan flop, as the floorplan counts it. The last
column gives the cells of the same unit with ``NUM_LANES`` = 2.

.. list-table:: Units shared by the lanes, three lanes
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Clock gates
     - Logic
     - Area (um2)
     - Cells, two lanes
   * - Ingress
     - 640
     - 291
     - 42
     - 307
     - 142.0
     - 643
   * - Dispatcher
     - 3,433
     - 1,436
     - 203
     - 1,794
     - 755.8
     - 2,522
   * - Context store
     - 267
     - 125
     - 18
     - 124
     - 65.4
     - 259
   * - Context store SRAM wrapper, with its macro
     - 253
     - 3
     - 0
     - 249
     - 22.8
     - 254
   * - Merge
     - 2,906
     - 443
     - 42
     - 2,421
     - 508.9
     - 2,293
   * - MBIST
     - 116
     - 23
     - 4
     - 89
     - 17.8
     - 115
   * - TAP
     - 242
     - 67
     - 0
     - 175
     - 40.3
     - 244
   * - Reset and BIST request synchronisers
     - 8
     - 5
     - 0
     - 3
     - 2.0
     - 9
   * - Top level
     - 932
     - 15
     - 0
     - 917
     - 95.6
     - 769
   * - Shared total
     - 8,797
     - 2,408
     - 309
     - 6,079
     - 1,650.6
     - 7,108

.. list-table:: Units of lane 0, three lanes
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Clock gates
     - Logic
     - Area (um2)
     - Cells, two lanes
   * - Input queues (four)
     - 2,501
     - 1,120
     - 164
     - 1,217
     - 553.6
     - 2,488
   * - Issue
     - 2,617
     - 392
     - 34
     - 2,191
     - 396.6
     - 2,645
   * - Hash
     - 2,101
     - 809
     - 119
     - 1,173
     - 405.6
     - 2,098
   * - Window
     - 3,693
     - 1,628
     - 344
     - 1,721
     - 873.9
     - 3,697
   * - Align
     - 1,191
     - 306
     - 45
     - 840
     - 206.2
     - 1,183
   * - Compare
     - 511
     - 135
     - 20
     - 356
     - 89.3
     - 504
   * - Match
     - 802
     - 333
     - 50
     - 419
     - 170.3
     - 798
   * - Huffman coder
     - 512
     - 127
     - 19
     - 366
     - 82.9
     - 516
   * - Packer
     - 2,359
     - 736
     - 109
     - 1,514
     - 444.9
     - 2,355
   * - Lane queue
     - 2,265
     - 1,398
     - 200
     - 667
     - 628.1
     - 2,262
   * - SRAM wrappers (four), with their macros
     - 1,127
     - 12
     - 0
     - 1,111
     - 99.9
     - 1,116
   * - Lane top module
     - 285
     - 0
     - 0
     - 285
     - 17.4
     - 305
   * - Lane clock gate
     - 3
     - 0
     - 1
     - 2
     - 0.4
     - 3
   * - Lane total
     - 19,967
     - 6,996
     - 1,105
     - 11,862
     - 3,969.2
     - 19,970

Every lane has the same 6,996 flops. Lanes 1 and 2 come to 19,991 and
20,012 cells with three lanes, and lane 1 to 19,996 with two, because each
lane's logic is optimised in its own place.

The table below compares the first estimate with two and three lanes of
release 1.1. The three-lane column gives the outline of the floorplan. The
macro area is the outline that the kit's LEF gives, 33.25 x 84.0 um
(2,793.0 um2) for a fakeram7_256x256 and 16.72 x 42.0 um (702.24 um2) for a
fakeram_256x64. The core holds the cells and macros at 53% utilisation with a
height of 1.3 times the width. For the estimate, the standard-cell area takes
the mean cell of release 1.0's three-lane netlist (0.2022 um2; release 1.1's
is 0.1972 um2).

.. list-table:: Size against the first estimate
   :header-rows: 1

   * - Figure
     - First estimate
     - Two lanes
     - Three lanes
   * - Contexts
     - 12
     - 8
     - 12
   * - Cells of each lane, macros included
     - about 14,000
     - 19,970 and 19,996
     - 19,967 to 20,012
   * - Shared cells, macro included
     - about 8,000
     - 7,108
     - 8,797
   * - Standard cells
     - about 50,000
     - 47,065
     - 68,754
   * - SRAM macros
     - 13
     - 9
     - 13
   * - Cells in the flat synthesis, macros included
     - none
     - not run
     - 68,724
   * - Standard-cell area (um2)
     - 10,112
     - 9,210.8
     - 13,558.9
   * - Macro area (um2)
     - 21,673.7
     - 14,683.2
     - 21,673.7
   * - Core at 53% (um2)
     - 59,956
     - 45,107
     - 66,496
   * - Core width x height (um)
     - 214.8 x 279.2
     - 186.2 x 242.2
     - 226.2 x 294.0
   * - Throughput with every context busy (bytes/cycle)
     - at least 2.85 (required)
     - about 1.92
     - 2.870 (full-load bench)

Three lanes need 38% more standard cells than the estimate, but the macros
take 21,674 um2 of the 35,233 um2 that is placed, so the core is only 11%
larger than the estimate's. The flat netlist gives the same core of
226.2 x 294.0 um (see Floorplan). A lane exceeds its estimate mainly by the
storage that this specification fixes. Of its 6,996 flops, the four two-beat
input queues hold 1,120, the window stage with its four 32-byte word
accumulators 1,628 and the ten-beat lane queue 1,398. Two lanes would need a
core 25% smaller than the estimate's, but they hold eight contexts, not
twelve, and at about 0.961 bytes per cycle a lane they carry about 1.92 bytes
per cycle. Three lanes carry 2.870 bytes per cycle in the full-load bench
against the required 2.85 (see Lane queue and issue bound), so
``NUM_LANES`` stays 3. No logic is added or left out to approach the
estimate.

Storage removed for release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 recovers area by four changes to the RTL:

- Each context's input queue holds two beats, not three (``INPUT_DEPTH`` in
  ``jq_lane``; see Pipeline).
- The registers that carry a status reply or a bind from the compare stage
  to the packer keep bytes 0 to 9. Bytes 10 to 15 of a status reply are zero
  (interface.rst) and a bind uses bits 8 to 0, so the packer sends zeros
  above byte 9. ``jq_compare`` asserts that a status item has zero bytes
  10 to 15.
- A status item carries no code and the packer holds fewer than 128 bits
  of a context, so the item never fills a beat and its reply is always its
  only beat. The packer has no path for a status reply as an item's second
  beat, and ``jq_pack`` asserts that a status item never fills a beat.
- The issue bounds the lane queue's use in bits for each context, and the
  lane queue holds ten beats, not 16 (see Lane queue and issue bound).

The layout also keeps the double-height clock gates out (see Clock tree and
power grid). That changes the layout, not the synthesis, so the figures
below do not show it.

The table compares the changed units of lane 0 and the block with release
1.0. Both columns come from ``make synth`` and ``make size_report``, at
commit 7f10fec (release 1.0) and at the RTL freeze of release 1.1 (commit
343f00a, whose RTL differs from commit d59c8af's only by assertions in the
issue). Areas are cell outlines in um2, every flop at its scan twin's size.

.. list-table:: Size of the changed units, release 1.0 and release 1.1
   :header-rows: 1

   * - Unit
     - Flops, 1.0
     - Flops, 1.1
     - Area, 1.0
     - Area, 1.1
   * - Input queues (four)
     - 1,668
     - 1,120
     - 863.5
     - 553.6
   * - Issue
     - 306
     - 392
     - 336.4
     - 396.6
   * - Compare
     - 183
     - 135
     - 110.4
     - 89.3
   * - Match
     - 381
     - 333
     - 192.0
     - 170.3
   * - Huffman coder
     - 175
     - 127
     - 105.2
     - 82.9
   * - Packer
     - 777
     - 736
     - 455.8
     - 444.9
   * - Lane queue
     - 2,214
     - 1,398
     - 978.5
     - 628.1
   * - Lane 0 total
     - 8,459
     - 6,996
     - 4,665.5
     - 3,969.2
   * - Block, standard cells
     - 27,785
     - 23,396
     - 15,778.0
     - 13,558.9

In each lane the input queues lose 548 flops and the lane queue 816. The
shorter payload takes 48 flops from each of the compare, match and Huffman
stages, and together with the dropped status path 49 from the packer. The
bound in bits adds 86 flops to the issue and 8 to the packer. Lanes 1 and 2
come to 3,968.8 and 3,970.4 um2 (4,649.0 and 4,648.3 in release 1.0). The
merger's RTL is unchanged, but its area falls from 668.3 to 508.9 um2, because
it builds the lane queues' read multiplexers. The glue of the lane's SRAM
wrappers moves by 6 to 21 um2. No other unit moves by more than 5 um2 in any
lane or in the shared units.

The block's registers fall by 4,389 (15.8%), its standard-cell area by
2,219.1 um2 (14.1%), and the flat synthesis gives 68,724 cells against 78,168.
The cell area of a layout also holds hold and repair buffers and the clock
tree, which these figures leave out, so only a layout shows the share of
release 1.0's routed 18,721 um2 that is recovered. The payload and packer
changes leave the figures and completion cycles of every bench run as they
were with two entries (``--only bench,coverage`` at commits a39dd49 and
94bbc0b).

Two input-queue entries were measured before they were taken. The table
gives the bench's figures with ``signoff run signoff/joaquinite.toml --only
bench`` at commit 7f10fec (three entries, ``--out build/so_bench3``) and
with ``--only bench,coverage`` at commit d33a6f7 (two entries,
``--out build/so_a2``). The ``starved`` run prints no rate; its last output
beat shows how long it takes.

.. list-table:: Bench figures with three and two input-queue entries
   :header-rows: 1

   * - Figure
     - Three entries
     - Two entries
   * - ``full_load``, bytes per cycle (at least 2.85)
     - 2.886
     - 2.869
   * - ``full_load``, lanes 0, 1 and 2 (at least 0.95 each)
     - 0.963, 0.964, 0.965
     - 0.961, 0.961, 0.959
   * - ``one_lane``, bytes per cycle
     - 0.964
     - 0.961
   * - ``whole_messages``, bytes per cycle
     - 0.487
     - 0.485
   * - ``starved``, cycle of the last output
     - 15,343
     - 15,603

With two entries ``full_load`` stays 0.019 above 2.85 and the slowest lane
0.009 above 0.95. The slots lost are those of a pair whose two contexts have
both passed the first byte of their head beats and wait for their next
beats, while the dispatcher holds a beat for a full context of another lane:
the single ingress port is blocked at its head. The refill is then due
within about one turn of the context, not within the use of a beat. The
dispatcher holds one beat and takes beats in arrival order, so no other
refill order is possible without more storage. Giving the pair's slots to
the context that the dispatcher waits for would shorten the block, but it
needs a signal from the dispatcher into every lane's slot choice, the worst
placed path of release 1.0; it is not needed while the bars hold. The
two-entry column has none of the other changes of release 1.1. With all four
in place, ``full_load`` gives 2.870 bytes per cycle, lanes 0.961, 0.961 and
0.959 (see Lane queue and issue bound), so two entries stay.

The other large stores stay. The window macros have no write mask, so a
window write replaces all 32 bytes of a word, and each context needs its
whole word until the write: the four contexts of a lane fill their words in
turn, so one accumulator cannot serve two of them, and the beats of a word
have left the input queue by then. A packer that held fewer than 128 bits
would have to send beats of fewer than 16 bytes before a segment ends. The
bytes would not change, but each lane would queue and send up to twice as
many beats, and a reservation of the output queue that counts held bits in
beats of 16 bytes would no longer bound them.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``jq_ingress``
     - Skid register on the west port, beat-count normalisation, type decode.
   * - ``jq_dispatch``
     - Binding table, victim choice, swap sequence, configuration packets,
       flow counters, initialisation and BIST entry, routing of beats and
       commands to contexts.
   * - ``jq_ctx_store``
     - Context store (one 64-bit word per flow ID) behind ``jq_sram_256x64``.
   * - ``jq_lane``
     - One match lane: ``jq_lane_stage``, ``jq_issue``, ``jq_hash``,
       ``jq_window``, ``jq_align``, ``jq_compare``, ``jq_match``,
       ``jq_huff``, ``jq_pack``, ``jq_lane_queue``.
   * - ``jq_merge``
     - Round-robin over the lane queues and the reply queue, per-context beat
       counts, the register of ``out_credit`` (from release 1.2) and the
       egress credit counter behind it, ``out_*`` registers.
   * - ``jq_tap``
     - IEEE 1149.1 TAP controller, IR, BYPASS, IDCODE, BIST registers.
   * - ``jq_mbist``
     - March C- controller at speed on ``clk``.
   * - Wrappers
     - ``jq_sram_256x256``, ``jq_sram_256x64`` (macro, BIST multiplexers,
       comparator, sticky fail bit), ``jq_icg`` (ICGx1 cell), ``jq_sync``
       (two flops), ``jq_reset_sync``.

Compression rule
----------------

This section is the reference for the RTL and for the Python model. Every
output byte follows from it and from the order of the beats at the ingress
port; no cycle timing enters.

Positions and history
~~~~~~~~~~~~~~~~~~~~~

Each bound context keeps a position counter ``pos`` (12 bits, modulo 4096), a
history length ``hist`` (12 bits, saturating at 4095), an epoch ``epoch``
(4 bits) and a mode bit ``literal_only``. Binding a flow (BIND) and closing its
stream (CLOSE) both *retire the history*: ``pos`` and ``hist`` become 0 and the
epoch advances (1, 2, ..., 15, then 1 again; 0 is never used by a bound
context). Each input byte of the flow, in arrival order, is one position;
after the position is processed ``pos`` and ``hist`` count up by one.

Segments
~~~~~~~~

The bytes of a context are cut into *segments*. A segment ends after the last
byte of a message (a data beat with ``in_last``), and in front of every command
that reaches the context (CLOSE, STATUS, MODE, EVICT) while a message is open.
No match and no lookahead crosses a segment end. For a position ``p`` the
lookahead is the bytes ``p .. p+15`` cut at the segment end; its length is
``L`` (1 to 16).

Hash and buckets
~~~~~~~~~~~~~~~~

The hash of position ``p`` is taken over four bytes ``b0 .. b3`` (``b0`` at
``p``), where bytes beyond the segment end read as 0. With
``t = {b3, b2, b1, b0}`` (32 bits)::

    bucket = t[6:0] ^ t[13:7] ^ t[20:14] ^ t[27:21] ^ {3'b000, t[31:28]}

Each context owns 128 buckets. A bucket is a 64-bit row of four ways; way ``k``
is bits ``16k+15 .. 16k``, holding ``{position[11:0], epoch[3:0]}`` with the
epoch in the low four bits. Way 0 is the most recent. Every position, in
literal-only mode too, is inserted: the new row is
``{way2, way1, way0, {p, epoch}}`` (the position enters way 0 and way 3 is
dropped). The initialisation writes every row with zeros, so epoch 0 marks an
empty way.

Candidate
~~~~~~~~~

For position ``p`` the row read before its own insertion gives, for each way,
``d = (p - position) mod 4096``. A way is *valid* when its epoch equals the
context's epoch, ``47 <= d`` and ``d <= hist``. The candidate is the valid way
with the lowest index; its distance is ``d`` and its source is ``s = p - d``.
In literal-only mode no way is valid.

The lower bound of 47 is the window write lag. A window word is written in the
context's slot that follows its last byte, so when ``p`` reads the window
every byte at or below ``p - 32`` is there; the compared bytes ``s .. s+15``
end at ``s + 15 <= p - 32`` only when ``d >= 47``. Shorter distances are not
searched; they are not served from the input buffer. No upper bound beyond
``d <= 4095`` is needed: the window word that would overwrite byte ``s`` ends
at least 32 positions after ``p``. After 15 retirements of one context, ways
left by an earlier flow can carry the current epoch again. They can then steer
which candidate is compared (and so the output), but never which bytes are
compared, because ``d <= hist`` keeps ``s`` inside the current history.

Compare and match length
~~~~~~~~~~~~~~~~~~~~~~~~

The compare of ``p`` counts the leading equal bytes of the window at ``s`` and
the lookahead at ``p``, at most ``L``. A result of 3 or more starts a match. A
result of 16 makes the match *run*: 16 positions later, at ``p + 16`` (if that
position is in the same segment) the compare of that position is spent on the
continuation, bytes ``s+16 ..`` against the lookahead at ``p+16``, and so on
every 16 positions. The length is the sum, capped at 258. In short, the match
length equals the common prefix of the history at ``s`` and the input at
``p``, at most 258 and never past the segment end.

Match decision
~~~~~~~~~~~~~~

Positions are decided in order (greedy, no lazy evaluation):

1. A position covered by a match (``p < start + length``) emits nothing.
2. Otherwise, with a candidate whose compare gave 3 or more, a match
   ``(length, d)`` is emitted, once its length is final.
3. Otherwise the byte at ``p`` is emitted as a literal.

A running match whose next continuation position lies beyond the segment end is
final at the segment end. A continuation position whose compare gives 0 is not
covered, but its compare was spent on the continuation, so it is emitted as a
literal.

Note that a run of one repeated byte finds no match: its bucket's four ways
hold the last four positions, all closer than 47. Such input leaves as
literals.

Deflate output
~~~~~~~~~~~~~~

Each context's output is a raw Deflate stream (RFC 1951) of fixed-Huffman
blocks. The first literal or match after a block was closed opens a new block
with the three bits BFINAL = 0, BTYPE = 01. Codes follow RFC 1951, section
3.2.6 (literal/length codes 0 to 287, five-bit distance codes, extra bits).

- At a message end the block is closed with end-of-block (code 256) and a
  sync flush: a stored block header (three zero bits), zero bits up to the
  byte boundary, then the bytes ``00 00 FF FF``. The message's output ends
  there, byte-aligned, with ``out_last`` on its last beat.
- EVICT closes an open block the same way, without ``out_last``.
- CLOSE closes an open block the same way, then writes a final empty block
  (BFINAL = 1, BTYPE = 01, code 256) and zero bits to the byte boundary,
  which after a byte-aligned stream is exactly ``03 00``, with ``out_last``.
  The history is then retired.

Output beats carry 1 to 16 bytes of one context. The bytes of one message,
eviction or CLOSE output may be cut into beats in any way; only the last beat
of a message's output or of a CLOSE carries ``out_last``.

Binding and eviction
--------------------

The dispatcher handles the beats in arrival order.

.. list-table::
   :header-rows: 1

   * - Beat
     - Flow bound
     - Flow not bound
   * - Data
     - Routed to its context.
     - Bound first: the lowest-numbered context that was never bound since
       the last initialisation, else the least recently used context.
   * - CLOSE
     - Command to the context.
     - ``03 00`` from the reply queue; the flow's counters are cleared.
   * - STATUS
     - Command to the context, which sends the reply.
     - Reply from the reply queue.
   * - MODE
     - Command to the context.
     - Written to the flow's word in the context store.
   * - Type 2 or 3, unknown opcode
     - Dropped.
     - Dropped.

*Least recently used* counts data beats and the CLOSE, STATUS and MODE
commands routed to a bound context; the context that was used longest ago is
the victim. Dropped beats and beats of unbound flows answered from the reply
queue do not count, and do not end a segment. A context is never freed
except by the initialisation after a core reset or after BIST.

A swap takes these steps. EVICT is queued behind the victim's input. The lane
processes that input, finishes any running match, closes an open block and
reports the eviction. The dispatcher then waits until the merger holds no beat
of the victim context (its per-context count is zero), so a flow never has
beats in two lanes' queues. It writes the victim flow's 64-bit word to the
context store, reads the new flow's word, queues BIND (flow ID, mode) and then
the beat. A flow is not bound while the reply queue is not empty, so that no
beat of a new binding can leave ahead of a reply that the dispatcher made for
that flow while it was unbound.

The 64-bit flow word holds the input byte count since the stream's start
(bits 31:0), the count of finished messages (bits 47:32) and ``literal_only``
(bit 48). Byte counts use the normalised beat size, and a data beat with
``in_last`` counts one message. CLOSE clears both counts and keeps the mode.

Pipeline
--------

A lane has one issue slot per cycle. Contexts 0 and 1 (hash bank A) own the
even cycles and contexts 2 and 3 (bank B) the odd ones; within a pair the slot
goes round-robin among the contexts that are ready. A slot with no ready
context stays empty and never moves later slots. An item in a slot is a
position, a window write or a command. Cycle 1 is the issue register.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - Slot choice, lookahead from the input buffer, hazard check.
   * - 1
     - Issue register: kind, context, position, ``L``, segment-end flag,
       16 lookahead bytes.
   * - 2
     - Hash and bucket address; bank read launched.
   * - 3
     - Bucket read data registered.
   * - 4
     - Per way epoch and distance check, candidate, new row, window read
       address; registered.
   * - 5
     - Bank write; window read launched (or window write, for a write item).
   * - 6
     - Both window words registered.
   * - 7
     - Alignment: 16 bytes at ``s`` from the 64 bytes of the two words.
   * - 8
     - Compare and match length.
   * - 9
     - Match decision.
   * - 10
     - Huffman codes and bit count.
   * - 11
     - Bit packing into the context's accumulator.
   * - 12
     - Beat assembly into the lane queue.

Bank schedule. Bank A reads in odd cycles (cycle 2 of an even-slot item) and
writes in even cycles (cycle 5), so it never reads and writes in one cycle, and
bank B the other way round. With both contexts of a pair active, a context's
next position issues four cycles later and reads after its own last write,
with no forwarding. A context alone in its pair may issue every second cycle;
the hazard check then holds its next position when its bucket equals the
bucket of the position issued two cycles earlier, whose write is still in
flight. The next position's bucket is computed from bytes 1 to 4 of the
current lookahead; when the current position is the last of its segment the
next bucket is unknown and the hold is taken.

Window. A context's 4 KB window is a ring of 128 words of 32 bytes, word
``w = pos[11:5]``. Even words lie in the even macro and odd words in the odd
macro, at row ``{context, w[6:1]}``. Each position's byte enters the context's
32-byte accumulator in cycle 5. When a position ends a word (``pos[4:0] = 31``)
the context's next slot carries a write item, which writes the whole
accumulator in its cycle 5. One slot in 33 is lost this way. A position with a
candidate reads both macros (the words holding ``s`` and ``s + 32``); a
position without one reads neither.

Continuation. The lane runs a running match's continuation compares every 15
positions, one byte overlapping the bytes already matched, so that the final
length is known while the match still covers the position. The result is the
rule's: the length is the same, and a position ``p + 16k`` of a match that
ends at exactly ``16k`` bytes is still sent as a literal.

Input queue. Each context's input queue holds two beats. A position at
offset 1 to 15 of its beat takes part of its lookahead from the next beat,
so it is not ready until that beat is queued, unless its own beat is the
last of a message; the next entry also tells whether a command ends the
segment there. A position at offset 0 needs only its own beat.

Lane queue and issue bound
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane queue holds 10 beats. Nothing after the slot choice can stall, so a
lane issues an item only while its queue is sure to take every beat that the
items in flight and the bits held in the packer can still make. The issue
keeps that bound in whole beats for the lane, as the sum over its four
contexts of::

    floor((held + 31 p) / 128) + 2 e

where ``held`` is the context's bit count in the packer (0 to 127), ``p`` the
positions in flight that do not end a segment, and ``e`` the other items in
flight that use the queue: positions that end a segment, EVICT, CLOSE and
STATUS.

31 bits is the longest code of one position: the block header (3 bits), a
length code of 8 bits with 5 extra bits and a distance code of 5 bits with 10
extra bits. An item that ends a segment writes more than that. After its code
come end-of-block, the stored block header, the padding and ``00 00 FF FF``
(up to 49 bits), and for CLOSE the final block (16 bits), and then the partly
filled beat is sent. With 96 bits held, a position with a 31-bit code that
ends a message makes 176 bits, which is two beats. Such an item makes at most
two beats, leaves nothing held, and the packer claims two entries for it, so
it counts two whole beats. A status reply is one beat, but the packer also
claims two entries for it. BIND, MODE and window writes use no entry. A
position covered by a match makes no code, but it is counted like any other.

An item is counted from its slot choice until the issue's copies of the
packer's claims and held bits include it, 14 cycles in all (the packer takes
an item 11 cycles after its slot register). The packer claims an entry for a
position only when the position's code fills the room left in its context's
beat, which the packer registers one cycle ahead, so a claim never exceeds the
position's share of the bound. Items of one context are at least two cycles
apart, which makes that early count exact, and an assertion in the packer
checks both facts. The issue takes the free count through two registers, so
that the free count and the bound show the packer of the same cycle. The
bound then never exceeds the free count, which an assertion in the issue
checks.

A slot can take an item when the bound plus the beats that the item adds fits
in the free count. The item adds nothing when it uses no entry, two beats for
a segment end, EVICT, CLOSE or STATUS, and for a position one beat where the
context's bits can cross into the next beat, that is, where
``(held + 31 p) mod 128 >= 97``, else nothing. The crossing flags, the bound
and the bound plus one are registers. Because the bound never exceeds the
free count, one beat fits when the bound differs from the free count, and two
beats fit when the bound plus one differs from it too. These equality tests
and each context's fit for a position are formed from registers ahead of the
round-robin, so the item kind, which arrives late, passes one selection, as
in release 1.0. There, every item in flight reserved a whole beat (two for a
segment end, EVICT, CLOSE or STATUS), and 16 entries were needed for the
reservation, not for what the queue held.

Depth. The table gives the bench at each depth, with the three-entry input
queues of release 1.0. The figures at 6 entries come from ``signoff run
signoff/joaquinite.toml --only bench,coverage`` at commit 3e8665a. The other depths come from the same bench built with the depth
changed in ``jq_lane_queue.sv`` and with a monitor of the bound attached to
each lane. That monitor is not part of the repository. The depth must be even
(see the parity steering in ``jq_lane_queue.sv``), so 5 entries were measured
with one more multiplexer in front of entry 0. Withheld slots count the slots
in which a context was ready but the queue bound stopped it.

.. list-table:: Bench figures by lane queue depth
   :header-rows: 1

   * - Entries
     - ``full_load`` (bytes/cycle)
     - Lanes 0, 1, 2
     - ``starved``, last output (cycle)
     - ``one_lane`` (bytes/cycle)
     - Withheld slots, ``full_load`` lanes
   * - 16, release 1.0
     - 2.886
     - 0.963, 0.964, 0.965
     - 15,343
     - 0.964
     - not counted
   * - 16
     - 2.886
     - 0.963, 0.964, 0.965
     - 15,339
     - 0.965
     - 0, 0, 0
   * - 8
     - 2.886
     - 0.963, 0.964, 0.965
     - 15,339
     - 0.964
     - 2, 0, 0
   * - 6
     - 2.886
     - 0.963, 0.964, 0.965
     - 15,339
     - 0.963
     - 19, 12, 14
   * - 5
     - 2.885
     - 0.962, 0.963, 0.964
     - 15,337
     - 0.962
     - 71, 110, 83
   * - 4
     - 2.860
     - 0.957, 0.958, 0.956
     - 15,396
     - 0.954
     - 1,737, 1,871, 1,575

With 16 entries the bound stops no slot in ``full_load`` or ``starved``. The
peak of the bound plus the beats held or claimed is then 9, 7 and 7 beats in
the three lanes of ``full_load`` and 6, 8 and 6 in ``starved``, while the
queue itself holds at most 3 beats (2 in ``starved``). Counted over the
slots in which a context was ready, a demand above 6 beats comes in 16, 18
and 15 of about 30,000 in the lanes of ``full_load`` (0.06% at most) and in
2, 11 and 1 of 5,153, 10,130 and 10,000 in ``starved`` (0.11% at most). The
context's partner or a later slot then takes the withheld slot.

The depth is sized from the peak: 9 beats, so ten entries, the next even
depth, and the bound withholds no slot in ``full_load``. Six entries would
give the same bench figures, since a demand above 6 beats is rare, but the
queue would then limit issue in those slots. With ten entries and the
two-entry input queues of release 1.1, ``signoff run
signoff/joaquinite.toml --only bench,coverage`` at commit d59c8af gives
2.870 bytes per cycle in ``full_load`` (lanes 0.961, 0.961 and 0.959), so
the margin is 0.020 above 2.85 and 0.009 above 0.95 a lane; the input queues
take the rest of release 1.0's margin (see Storage removed for release 1.1).

With credits withheld (``swaps`` and ``mbist``) the lane queues fill to every
entry. The queue's overflow assertion stays silent in every run, at 10 and 6
entries and in the measurements down to 2.

Resets, initialisation and BIST
-------------------------------

``rst_n`` is sampled by ``jq_reset_sync`` (a two-flop synchroniser and one
more stage), which asserts and releases the core reset on clock edges; every
core flop has a synchronous reset. The synchroniser's output, one edge ahead
of the reset, clears the ``in_ready`` and ``out_valid`` registers, so both are
low on the first edge at which the reset acts. In scan (``test_mode`` = 1)
the raw pin drives the reset.

Core reset alone. From the first edge at which reset is in effect,
``in_ready`` and ``out_valid`` are low, and they stay low until the
initialisation ends. A beat accepted before that edge and not yet sent is
dropped. Bindings, contexts, counts and the credit counter (back to
``OUT_CREDITS``) start anew. A BIST in progress is stopped, and the TAP
reports it as aborted: ``jq_mbist`` sets its ``aborted`` flag on a reset edge
while ``busy`` is high, and the flag, which the core reset does not clear,
stays set until the core sees the request low. The TAP reads it through its
synchroniser while the request is 1. The receiver's credit return must be
reset by the same ``rst_n``.

Initialisation. After every core reset and after BIST, 256 cycles with
``in_ready`` low write every row of the context store and of the six hash
banks with zeros. Every context is then unbound, with epoch 0, and the flow
words (counts and mode) are zero.

TAP reset alone. ``trst_n`` (asynchronous) returns the TAP to Test-Logic-Reset
with IDCODE in the IR. Test-Logic-Reset, entered by ``trst_n`` or by five
TCK edges with TMS high, clears the BIST request. A BIST in progress stops
when the core sees the request fall, and the core then runs the
initialisation and reopens ingress; functional traffic is otherwise
undisturbed.

BIST entry. The TAP loads the request on the falling edge of TCK in
Update-DR. The core starts BIST on a rising edge of the synchronised request
(the request must be seen low after a core reset before it counts). A
request written while ``rst_n`` is low may or may not start BIST after the
reset. Ingress closes, every bound context gets EVICT, the lane queues
empty, and only then does the controller take the 13 macros. The lane
clocks run throughout. BIST exit runs the initialisation and frees every
context; each flow's next data starts a new block with empty history, which
continues its stream correctly, and its counts restart at zero. The credit counter is not touched by BIST.

Clock gating plan
-----------------

Each lane has one ``jq_icg`` near the branch point of the clock tree. Its
enable is high while any context of the lane has input or a command queued,
any pipeline stage holds an item, the packer or the queue holds bits, the
dispatcher routes a beat or a command to the lane in the next cycle, reset or
initialisation is in progress, or BIST is active. The enable is not
registered: it is the OR of the lane's ``busy`` output, which the lane forms
from the busy flags of its stages and the count of its lane queue through a
few logic levels, the dispatcher's command register (``cmd_valid``), and the
reset, initialisation and BIST flags (``lane_enable`` in ``joaquinite``). In
a stopped lane every macro's ``ce_in`` is low. Register banks (input buffers,
accumulators, binding table, flow counters) use enables that synthesis turns
into clock gates; every such gate is forced open by reset. Every gate's test
enable is ``scan_en``. The target is 90% of flops behind a gate, counted on
the final netlist.

Vt plan
-------

Synthesis maps to LVT cells; SLVT cells are allowed only where timing repair
needs them, up to 35% of cells. Flops and clock buffers are LVT.

Floorplan
---------

The outline is 1.3:1 (height 1.3 times width), sized from 53% utilisation of
the synthesised netlist. Three lane stripes are stacked north to south. Each
runs west to east with the data: hash banks (pins east), issue and hash logic,
even window macro (mirrored, pins east), a channel holding ``jq_align`` and
``jq_compare``, odd window macro (pins west), then ``jq_huff`` and
``jq_pack``. The three channels lie on one vertical line. The west column holds
``jq_ingress``, ``jq_dispatch`` and the context store; the east column holds
``jq_merge``. Ingress pins sit centred on the west edge and egress pins on the
east edge. The TAP, BIST controller, reset synchroniser, clock and scan pins sit
at the centre of the south edge.

The sizes follow from the netlist at the RTL freeze of release 1.2,
synthesised at 769 ps (69,017 cells and 35,371 um2, of which 21,674 um2 are
macros and 13,697 um2 standard cells with every flop counted at its scan
twin's size). At 53% the core is 226.6 um wide and 294.6 um high, so each
stripe is 98.2 um high around the 84 um window macros. Release 1.1's netlist
(68,724 cells at 909 ps, 13,565 um2 of standard cells) gave a core of
226.2 x 294.0 um, and release 1.0's (78,168 cells, 15,742 um2) one of
233.0 x 302.9 um. Every macro has a 2 um
halo; the channel between the two windows is 20 um wide, which leaves room
for the alignment and compare logic and for hold buffers at the macro pins,
and the hash logic between the banks and the even window gets 20 um. The
east column, at least 40 um wide, holds the coders and the merger. Rows
between macros stay at least 14 um long, so that each row piece gets a tap.
At 769 ps the egress has 287 ps inside the block, so the registers that
drive the ``out_*`` pins, the register of ``out_credit`` and the egress port
buffers are placed in a fence 4.32 um wide along the east edge, over the
egress pins; no other cell enters it. The flow's settings are in
``flow/config.tcl``.

Timing targets
--------------

Every mode meets setup at SS and hold at SS and at FF, at the period of the
release (``clk`` 769 ps in func and mbist from release 1.2, 909 ps before),
with 27 ps of setup and 10 ps of hold uncertainty. The port budgets are the
neighbours' delays and stay in ps at any period: 320 ps outside on the
ingress leaves 422 ps inside at 769 ps, and 455 ps outside on the egress and
on ``out_credit`` leaves 287 ps, both with the uncertainty counted and less
up to about 17 ps of derate on the clock path to the port register. The
placed design, timed with estimated wires and ideal clocks, is held to -5%
of the period in ``make ci`` (-38.5 ps at 769 ps). The period is set once,
in ``constraints/core_clock.tcl``.

Clock tree and power grid
-------------------------

``clk`` enters at the south centre; a trunk on M7 runs north along the channel
line to the middle stripe, where the lane gates and the shared gates sit; each
lane's tree branches from there. Insertion delay is at most 350 ps and skew at
most 80 ps, SRAM clock pins included, at SS, TT and FF.

The inferred clock gates drive their registers directly, at most seven each,
and the tree sizes them by load. The double-height gates (ICGx2p67DC to
ICGx8DC) are kept out of the layout. They have the 92 fF load limit of ICGx4
and ICGx5 at 2.3 times the area and 2.7 times the clock pin load. In release
1.0 the tree sized 4,532 gates up to them, which took 3,173 um2, 17% of the
standard-cell area.

The grid has M1 rails, M5 and M6 straps (which cross the macros' M4 supply
pins), and M7, M8 and M9 straps. Bumps at 50 um pitch over the block,
alternating VDD and VSS, feed M9. Signals use M1 to M7. The static drop
budget is 2.4% of the supply per rail at full-load power.

The bump centres lie on a 50 um grid whose origin is at (15.452, 24.445) um
from the lower left corner of the die in release 1.2 ((15.236, 24.175) um in
release 1.1), in five columns and six rows; the grid
stage centres the array on the die. A bump carries VDD where its column and
row numbers, counted from 0 at the origin, add up to an even number, and VSS
elsewhere. The M8 and M9 straps are 2 um wide and come in VSS and VDD pairs
at a pitch of 6.25 um, which divides the bump pitch, with the two straps of a
pair 3.125 um apart; every bump centre lies midway inside a pair on both
layers. A bump's pad is taken as 16 um square: it feeds its net at the nine
crossings of that net's M8 and M9 straps under it, at +1.5625, -4.6875 and
+7.8125 um from the centre in x and in y for a VDD bump and at the negatives
of these for a VSS bump. The grid stage checks that each point lies on both
straps of its own net and writes the points in the form of the sign-off
configuration's ``[power.sources]``. M5 straps tap the rails every 3.6 um of
each net, M6 straps (0.288 um) stand at 5.4 um and M7 straps (0.544 um) at
10.8 um.

For power and IR drop the specification estimates an SRAM at one access per
cycle: at 1.1 GHz 5 mW for a 256x256 and 1.5 mW for a 256x64, and at 769 ps
(release 1.2) 5.9 mW and 1.8 mW, 5% of that when disabled. The sign-off adds
a fixed figure for each macro type to the power that the macro's Liberty
gives at the workload's activity. That Liberty charges 1.345 pJ for every
clock edge of either macro, which is 2.96 mW at 1.1 GHz and 3.50 mW at
769 ps, and 0.129 mW of leakage. In release 1.1's full-load run a 256x256
drew 3.174 to 3.202 mW by its Liberty, 3.187 mW on average, so 1.81 mW was
added to each; at 769 ps its Liberty gives about 3.74 mW, so 2.16 mW is added
(the release run's power record gives the measured figure). A 256x64 already
draws more than its estimate by its Liberty (3.1 mW at 1.1 GHz, about 3.7 mW
at 769 ps), and nothing is added to it, so the drop is computed with more
than the estimate over the seven 256x64 macros. The added figures apply in every run, and a stopped macro
draws only its leakage by Liberty, so the macro power of the one-lane and idle
runs is not a measurement. Those runs are judged by their standard-cell power
alone.

Unit interfaces
---------------

All core signals are on ``clk``; ``rst`` is the synchronous core reset from
``jq_reset_sync`` (active high). Buses are little-endian: byte 0 of a beat is
bits 7:0.

Ingress to dispatcher
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``beat_valid``, ``beat_ready``
     - out, in
     - Handshake from the skid register.
   * - ``beat_data[127:0]``, ``beat_flow[7:0]``, ``beat_type[1:0]``, ``beat_last``
     - out
     - As on the port.
   * - ``beat_bytes[4:0]``
     - out
     - 1 to 16: ``in_bytes`` on a last data beat (0 and values above 16 read
       as 16), else 16.
   * - ``ingress_open``
     - in
     - Low during reset, initialisation and BIST; ``in_ready`` is
       ``ingress_open`` and a free skid entry, from a register.

Dispatcher to lane (one set per lane)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``cmd_valid``
     - in
     - An entry for a context, from a register of the dispatcher.
   * - ``cmd_ctx[1:0]``
     - in
     - Context within the lane.
   * - ``cmd_kind[2:0]``
     - in
     - 0 DATA, 1 BIND, 2 EVICT, 3 CLOSE, 4 STATUS, 5 MODE.
   * - ``cmd_data[127:0]``
     - in
     - DATA: the bytes. BIND: flow ID in 7:0, ``literal_only`` in bit 8.
       STATUS: the 16-byte reply. MODE: ``literal_only`` in bit 0.
   * - ``cmd_bytes[4:0]``, ``cmd_last``
     - in
     - DATA only: byte count (1 to 16), last beat of a message.
   * - ``ctx_room[3:0]``
     - out
     - The context's input queue (two entries) has a free entry beyond
       the one that ``cmd_valid`` may be writing in this cycle.
   * - ``evict_done[3:0]``
     - out
     - One-cycle pulse: the context's EVICT has left the packer, and all its
       beats are in the lane queue.
   * - ``ctx_queued[3:0]``
     - out
     - The lane queue holds a beat of the context.
   * - ``ctx_flow[31:0]``
     - out
     - Flow ID of each context (8 bits each), for the merger's check.
   * - ``busy``
     - out
     - An entry is queued, a stage holds an item, or the lane queue holds a
       beat. With ``cmd_valid``, reset, initialisation and BIST it forms the
       lane's clock enable.
   * - ``init_active``, ``init_row[7:0]``
     - in
     - Initialisation: both hash banks write zeros at ``init_row``.

Lane queue to merger
~~~~~~~~~~~~~~~~~~~~

``q_valid``, ``q_flow[7:0]``, ``q_type`` (0 data, 1 status),
``q_data[127:0]``, ``q_bytes[4:0]`` and ``q_last`` show the head beat of the
lane queue; ``q_pop`` from the merger takes it. The dispatcher's reply queue
(two entries, inside ``jq_merge``) has the same fields with ``rep_valid`` and
``rep_ready`` on the dispatcher side, and ``rep_empty`` back to it.

Match decision to Huffman coder (inside the lane)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One item per cycle, in the order of the actions listed.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``m_valid``, ``m_ctx[1:0]``
     - An item for a context.
   * - ``m_open``
     - Write a block header (BFINAL 0, BTYPE 01) first.
   * - ``m_code``, ``m_match``
     - A code follows: a match when ``m_match``, else a literal.
   * - ``m_lit[7:0]``, ``m_len[8:0]``, ``m_dist[11:0]``
     - Literal byte; match length 3 to 258 and distance 47 to 4095.
   * - ``m_flush``
     - Then end-of-block and a sync flush.
   * - ``m_final``
     - Then a final empty fixed block and zero bits to the byte boundary.
   * - ``m_emit``, ``m_last``
     - Then send every byte held for the context as the end of a segment,
       with ``out_last`` = ``m_last`` on the last beat.
   * - ``m_evicted``
     - Then pulse ``evict_done`` for the context.
   * - ``m_status``, ``m_bind``, ``m_payload[79:0]``
     - Send ``m_payload`` as bytes 0 to 9 of a status beat, whose bytes 10
       to 15 are zero; or take flow ID ``m_payload[7:0]`` and clear the
       context's packer state.

SRAM wrappers and BIST
~~~~~~~~~~~~~~~~~~~~~~

``jq_sram_256x256`` and ``jq_sram_256x64`` have a functional port (``ce``,
``we``, ``addr[7:0]``, ``wdata``, ``rdata``; read data is valid in the cycle
after a read) and a BIST port shared by all 13 wrappers: ``bist_active``,
``bist_ce``, ``bist_we``, ``bist_addr[7:0]``, ``bist_invert`` (write or expect
the complement of the background), ``bist_checker`` (checkerboard background,
bit ``i`` of a row is ``i[0] ^ addr[0]``, else solid zeros), ``bist_check``
(compare the data of the read issued in the previous cycle) and ``bist_clear``.
Each wrapper keeps a sticky ``fail`` bit. The BIST bus reaches every wrapper
through the same number of registers. The last compare sets the fail bits on
the edge at which ``done`` rises, one edge before ``busy_status`` falls, so
the TAP, which takes the fail bits when its synchronised ``done`` rises, reads
them steady. ``jq_mbist`` gives the TAP ``busy_status`` (``busy`` one edge
later), ``done`` and ``aborted``, each a register, and the TAP synchronises
the three in one two-flop synchroniser on TCK. The fail bits are numbered: 0 context
store, 1 + 2l and 2 + 2l the hash banks A and B of lane l, 7 + 2l and 8 + 2l
the even and odd window macros of lane l.
