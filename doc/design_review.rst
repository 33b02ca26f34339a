Design review
=============

The plan was reviewed before any RTL by reading only, in two rounds, its
area recovery for release 1.1 once more before that RTL changed, and its
speed grade for release 1.2 twice before the 1.2 work began. The two faults
of the TAP and BIST repair (last section) were found at the ports of release
1.2, not by reading. Each entry gives the failing case that the review showed, its severity, the fix
now in the specification (plan.rst and interface.rst), and the test or run
that covers it. The state of each test is in the verification review
(review.rst).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With credits withheld, a flow evicted from lane 0 leaves its closing
       beat queued there, is bound again in lane 1, and its next output can
       leave first, so the stream no longer decodes.
     - High
     - A swap waits until the victim's beats have left the lane queue
       (per-context count zero). CLOSE and STATUS of a bound flow go
       through its context.
     - ``swaps`` run (credits withheld in bursts, every flow compared with
       the model); merger assertion that no flow has beats in two lane
       queues.
   * - R2
     - Free round-robin issue lets a context read its bucket in the cycle of
       its own or its partner's write, so one access is lost.
     - High
     - Issue slots locked to cycle parity per bank; empty slots stay empty;
       a lone context is held when its next bucket equals the one still
       being written.
     - Bank wrapper assertions (never read and write in one cycle, never
       read a row with a write pending); ``starved`` run.
   * - R3
     - Hash ways left from power-up steer matches after reset, so the
       output depends on the start state.
     - High
     - The initialisation clears all six hash banks; epoch 0 marks an empty
       way; the distance rule ``d <= hist`` keeps stale ways from choosing
       bytes.
     - Gate-level runs from random and all-ones starts; ``swaps`` run with
       one context swapped at least 17 times (epoch wrap).
   * - R4
     - The lane clock enable misses reset, BIST and work in flight, so a
       lane never resets, BIST passes blind, or a message's end never
       leaves.
     - High
     - The enable covers queued entries, stage items, packer and queue
       contents, every dispatcher command (one cycle ahead), reset,
       initialisation and BIST.
     - ``short_message`` (watchdog on ``out_last``); ``mbist``; the lane
       assertion that no SRAM is enabled while the lane's enable is low.
   * - R5
     - Credits or open streams are lost across BIST or a core reset, so the
       receiver overflows or waits forever.
     - High
     - BIST entry drains and evicts every bound context and leaves the credit
       counter alone; a core reset restarts it at ``OUT_CREDITS`` and the
       receiver's return is reset by the same ``rst_n``.
     - ``reset_core`` and ``mbist`` runs with credits outstanding, a
       receiver model of depth ``OUT_CREDITS`` that flags overflow.
   * - R6
     - ``rst_n`` falls just before an edge with a handshake; the sender
       counts the beat while the skid register is reset.
     - Medium
     - Reset acts three edges after ``rst_n`` is sampled low, and
       ``in_ready`` and ``out_valid`` are already low on that edge; the
       beats taken before it are dropped, as the interface states.
     - ``reset_core`` run (reset at several offsets in the cycle, no
       handshake on an edge in reset, a beat taken on the first edge
       after initialisation).
   * - R7
     - Whole messages sent one flow after another block the single port, so
       the rated 2.85 bytes per cycle is not reached.
     - Medium
     - The arrival contract (rotation beat by beat) is stated in the
       interface; the rating holds under it.
     - ``full_load`` (figure ``full_load_bytes_per_cycle``);
       ``whole_messages`` records its own figure.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A flow stays bound after CLOSE; its new stream starts with the same
       bytes, finds the old entries with the current epoch and a distance
       within the history length, and emits a match into bytes that the new
       decoder never saw.
     - High
     - CLOSE retires the history as a binding does: position and history
       length return to 0 and the epoch advances.
     - ``config`` run (CLOSE, then the same content on the same flow; each
       stream decompressed apart by the model's tests).
   * - S2
     - A lane whose clock is stopped receives a swap: the epoch and history
       update is lost, and the new flow can match the victim's bytes.
     - High
     - Every dispatcher command to a lane (BIND, EVICT, CLOSE, STATUS,
       MODE, DATA) is a queued entry, and the lane's enable includes the
       dispatcher's command register, so the lane is clocked for it.
     - ``swaps`` run with pauses long enough for every lane to stop before
       a new flow arrives.
   * - S3
     - The reply to CLOSE of an unbound flow waits at the merger without
       credits; the flow's next data binds in a lane and can leave first.
     - High
     - A flow is not bound while the reply queue holds a beat.
     - ``config`` run (CLOSE of an unbound flow followed by its data, with
       credits withheld).
   * - S4
     - A core reset in the middle of BIST leaves the TAP's request set; the
       core either restarts BIST or waits forever, and the tester cannot
       tell.
     - Medium
     - A core reset aborts BIST; BIST starts only on a rising request, and a
       request still high after a core reset must first be seen low; the
       TAP's status reports the abort.
     - ``mbist`` run (core reset during BIST, aborted read through the TAP).

Area recovery, release 1.1
--------------------------

The plan's area recovery was reviewed the same way before its RTL. Row A1a
is that review's finding on the lane queue. Rows A1b and A1c were shown while
the fix was worked out, A1b by working a message end through the packer and
A1c in bench runs of the bound with the packer's earlier claim. Row A4
comes from the mutants check on the RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1a
     - The lane queue is cut to 8 entries while every item in flight still
       reserves a whole beat for about 13 cycles. A lane then issues about 7
       items in 13 cycles, about 1.6 bytes per cycle for the engine against
       the required 2.85.
     - High
     - The issue bounds each context in bits: its held bits plus 31 bits a
       position in flight, and two beats for every other item that uses the
       queue. The bound is registered, and the depth (10) is the peak of the
       bound plus the beats held or claimed, 9 beats, rounded up to an even
       depth (plan.rst, lane queue and issue bound).
     - ``full_load`` at 10 entries (2.870 bytes per cycle, lanes 0.961,
       0.961, 0.959, with the two-entry input queues) and ``starved``; issue
       assertion that the bound never exceeds the free entries, in every
       run.
   * - A1b
     - A bound of held bits plus 31 bits an item and one more beat for a
       segment end misses the flush. With 96 bits held, a position with a
       31-bit code that ends a message adds end-of-block, the stored block
       header, padding and ``00 00 FF FF``: 176 bits, two beats, where that
       bound counts one. With credits withheld the second beat overflows a
       full queue.
     - High
     - Every segment end, EVICT, CLOSE and STATUS counts two whole beats,
       the most that such an item makes and the packer's claim for it.
     - ``swaps`` and ``mbist`` (credits withheld, queues full at 10
       entries) and ``config``, with the queue's overflow assertion.
   * - A1c
     - The packer claims one entry for every position at its coder
       register, while the bound counts a position as 31 bits. With credits
       withheld and the queue full, positions of contexts with few held bits
       add no beat to the bound and keep issuing, and each takes an entry
       that is not free: the overflow assertion fires in ``swaps`` and
       ``mbist`` with the bound at 8 entries.
     - High
     - A position claims an entry only when its code fills the room left in
       its beat, which the packer registers one cycle ahead. Packer
       assertions check that the claim equals the position's beats and that
       items of one context are never in adjacent cycles.
     - ``swaps`` and ``mbist`` with the overflow assertion; the packer
       assertions in every run.
   * - A2
     - Every context's input queue is cut to two entries. The second entry
       serves the lookahead, so a context whose head beat is past its first
       byte waits for its next beat, and the single ingress port blocks
       while the dispatcher holds a beat for a full context elsewhere.
       ``full_load`` falls from 2.886 to 2.869 bytes per cycle with the
       other changes left out.
     - Medium
     - Two entries are taken only because ``full_load`` with every change of
       release 1.1 in place still gives at least 2.85 and 0.95 a lane:
       2.870, lanes 0.961, 0.961 and 0.959, a margin of 0.020 and 0.009.
     - ``full_load`` (``signoff run --only bench,coverage`` at d59c8af),
       where ``whole_messages`` gives 0.485 bytes per cycle and ``starved``
       passes; plan.rst gives both with two entries alone.
   * - A3
     - A further lead of the SRAM clock pins to save hold buffers adds skew
       one for one. Release 1.0 already led the SRAM pins by 15 to 35 ps
       and had 29.7 ps left to the 80 ps skew limit.
     - Medium
     - No further lead. ``make hold_buffers`` counts the hold buffers by the
       class of the pins they serve: 4,030 buffers and 257.2 um2 in release
       1.0, of which 600 buffers and 40.4 um2 at macro inputs, so the lever
       is worth at most 0.2% of the area. The area comes from the clock
       gates' size instead (plan.rst, clock tree).
     - ``make hold_buffers`` and ``make clock_report`` on the final layouts
       of release 1.0 and 1.1 (runs/area_recovery.rst).
   * - A4
     - A lane queue sized at the measured peak of the bound hides a wrong
       count in it. Mutants 26 and 27 of the sign-off's default draw change
       a context's position count in the bound (``rtl/jq_issue.sv``, line
       361). With ten entries, the peak of the bound in ``full_load``, no
       run fills a queue far enough for the error to reach the ports, so
       both survive (24 of 30 against the bar of 26). The assertion on the
       count fires in 9 and 6 of the 12 runs with the two changes, but the
       mutants check leaves assertions out.
     - Medium
     - The bench gains a run that withholds credits while the four contexts
       of every lane carry long matches and message ends, so that the bound
       reaches the queue's depth. The design is not changed.
     - ``queue_bound``, run after ``starved`` in one run since the sign-off
       takes twelve runs: it passes on the design with the bound at 10 in
       every lane, and fails at the ports with either mutant, made by hand
       and in the mutants check, assertions left out (runs/queue_bound.rst).

Speed grade, release 1.2
------------------------

Two readings of the speed grade (plan.rst, Timing targets) against the whole
plan and the requirements raised six faults; the first reading stopped after
its first. Each row gives the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A fixed outline misses 53% utilisation at the new freeze: synthesis
       reads the functional constraints, so at 769 ps the netlist grows
       with the RTL unchanged (one register at each lane's window outputs
       alone would add 1,536 flops, about one point of utilisation).
     - Medium
     - The outline is derived at 53% of the 1.2 freeze netlist, with the
       same 1.3:1 shape, pin edges, pin order and bump pitch; the die
       ceiling stays at release 1.0's outline.
     - The floorplan stage sizes the core from the netlist it reads, and
       ``make check`` in ``make ci`` checks the 53%; the README gives the
       die against 1.1's with the cause of the growth (runs/speed_grade.rst,
       "Outline").
   * - G2
     - The lever order spends the three attempts before the RTL is tried:
       SLVT, sizing and floorplan are three attempts, and a class that only
       moving logic can close would be recorded at a longer period.
     - High
     - RTL changes are decided from the measured class table before the
       freeze, and attempts are counted for each class of path, the RTL
       among them where the class allows.
     - The class table on release 1.1's layout at 769 ps, then after each
       run (runs/speed_grade.rst): the ``out_credit`` input, left at +3 to
       +25 ps by three physical runs, took the RTL lever before the freeze.
   * - G3
     - The fallback loses the chip's reason for the grade: seven engines
       need at most 798 ps (1.253 GHz), and 1.1's layout already meets
       about 808 ps.
     - Medium
     - 798 ps is stated as the seven-engine limit, and a missed grade
       records whether its best period is within it.
     - The signed-off period in the README and ``doc/integration.rst``
       against 798 ps.
   * - G4
     - The port budgets left out the uncertainty: at 769 ps, 320 ps outside
       on the ingress leaves 422 ps, not 449, and 455 ps outside on the
       egress leaves 287 ps, not 314, less up to about 17 ps of derate on
       the clock path to the port register; ``out_credit`` has the same
       287 ps.
     - High
     - The budgets are restated (plan.rst, Timing targets); the egress
       output registers and the first register of ``out_credit`` sit at
       the east pins, in a fence (plan.rst, Floorplan), and ``out_credit``
       enters a register of its own (interface.rst, Credits).
     - The port classes at 769 ps at SS before and after
       (runs/speed_grade.rst): on 1.1's layout egress outputs +19.6 ps and
       ``out_credit`` -17.0 ps.
   * - G5
     - Balancing the bucket read-modify-write by moving its macro accesses
       collides on the bank: the two contexts of a bank issue on alternate
       cycles, so a read moved to the third cycle meets the other context's
       read in one cycle, and a moved write collides a cycle earlier.
     - High
     - The read stays in the cycle after issue and the write in the fifth
       cycle; only the logic between them may move. Release 1.2 moves none:
       the class closes by synthesis at 769 ps and repair.
     - ``full_load`` and ``starved`` with the bank wrapper's access
       assertion silent, in the release run's bench check.
   * - G6
     - Figures of the plan were stale for the new period: the clock of
       func and mbist and the placed-slack budget were given at 909 ps,
       hold was named only at FF where the requirements time it at SS too,
       and the SRAM loads for IR were powers at one access per cycle at
       1.1 GHz.
     - Medium
     - The specification names the period of each release, hold at SS and
       FF, the placed bar as -5% of the period, and the SRAM loads at
       5.9 mW and 1.8 mW at 769 ps (plan.rst, Timing targets and Clock tree
       and power grid).
     - The IR run's macro loads (``power.macro_mw`` in
       ``signoff/joaquinite.toml``), and hold at SS and FF in every mode in
       the release run's ``slack`` check.

TAP and BIST repair, after release 1.2
--------------------------------------

Two faults of the TCK/core crossing, found at the ports of release 1.2 with
``NUM_LANES`` 3 and 2 (``runs/tap_bist.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A core reset during BIST reads MBIST_STATUS 0x0000 in place of
       aborted, with TCK stopped from the write until after the reset, or
       with TCK running when the reset comes within about one TCK period
       of the start. The TAP took the abort from sampling busy high and
       then low, which a stopped or slow TCK misses.
     - Medium
     - ``jq_mbist`` keeps an ``aborted`` flag that a reset edge sets while
       ``busy`` is high; the core reset does not clear it, the request
       falling does. The TAP reads it as a level through its synchroniser
       while the request is 1 (plan.rst, Core reset alone).
     - ``tap`` run, cases A and B.
   * - H2
     - MBIST_CTRL and the instruction register load on the rising edge of
       TCK after Update-DR and Update-IR, half a TCK late: a request written
       just before a core reset starts a whole BIST after it, and a write
       with TCK stopped low in Update-DR takes no effect.
     - Medium
     - Both load on the falling edge of TCK in the Update state, as IEEE
       1149.1 has it (interface.rst, TAP; plan.rst, BIST entry).
     - ``tap`` run, cases C (15 resets acting 4 to 8 edges after the
       update) and D.
