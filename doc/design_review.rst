Design review
=============

The plan was reviewed before any RTL by reading only, in two rounds. Each
entry gives the failing case that the review showed, its severity, the fix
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
     - BIST entry drains and closes every context and leaves the credit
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
