Verification review
===================

This table follows each fault that the design review found (design_review.rst)
to the test or run that covers it, and gives the state of that test on the
current design. A bench run named here is a ``+test=`` run of ``tb/jq_tb.sv``,
judged by ``signoff run signoff/joaquinite.toml --only bench``; every run also
compares each flow's egress bytes and ``out_last`` marks with the reference
model's vectors.

.. list-table::
   :header-rows: 1
   :widths: 6 34 40 20

   * - Id
     - Fault
     - Test or run
     - State
   * - R1
     - A re-bound flow's output overtakes its own older output in another
       lane.
     - ``swaps`` (at least 16 flows, evictions in mid-message, credits
       withheld in bursts, a flow re-bound into another lane); the merger's
       assertion that no flow has beats in two lane queues.
     - Passes
   * - R2
     - Free issue order puts a bucket read on its own pending write.
     - Bank wrapper assertion (no read of a row read one or two cycles
       earlier, whose write is pending) in every run; ``starved`` (one or two
       ready contexts a lane, with window writes).
     - Passes
   * - R3
     - Hash ways from power-up or from an earlier flow steer matches.
     - Gate-level runs of every bench run from three random starts and from
       all ones (sign-off's gatesim); ``swaps`` with one context bound 31
       times (epoch wrap; 58 old-epoch ways chosen as candidates).
     - Passes on the synthesised and placed netlists (24 of 24)
   * - R4
     - The lane clock enable misses reset, BIST or work in flight.
     - ``short_message`` (``out_last`` within 200 cycles); ``mbist`` (BIST
       passes with every lane clocked; the BIST fault entries show it failing
       on a stuck bit in one macro); lane assertion that no SRAM is enabled
       unless the lane is busy or initialising; ``scripts/idle_srams.py``.
     - Passes
   * - R5
     - Credits or open streams are lost across BIST or a core reset.
     - ``reset_core`` (second reset with all credits out) and ``mbist``
       (credits held after BIST), with the receiver model of depth
       ``OUT_CREDITS`` flagging overflow.
     - Passes
   * - R6
     - A handshake completes on an edge at which reset acts.
     - ``reset_core`` (resets at 0.1 and 0.9 of the period; no handshake on
       any edge in reset; the waiting beat taken on the first edge after
       initialisation).
     - Passes
   * - R7
     - Head-of-line blocking at the single port keeps throughput under
       2.85 bytes per cycle.
     - ``full_load`` (figure ``full_load_bytes_per_cycle``, locked goal 2.85
       or more); ``whole_messages`` records its own figure.
     - Passes (2.886); whole messages 0.487
   * - S1
     - Data after CLOSE matches bytes of the closed stream.
     - ``config`` (CLOSE, then the same content on the same flow); the
       model's test that the new stream has no match into the old one.
     - Passes
   * - S2
     - A swap into a stopped lane loses its epoch and history update.
     - ``swaps`` (pauses until ``out_valid`` has been low 200 cycles, so
       every lane's clock has stopped, before new flows arrive).
     - Passes
   * - S3
     - New data of a flow overtakes the reply to its CLOSE made while it was
       unbound.
     - ``config`` (CLOSE of an unbound flow followed by its data, credits
       withheld for the first 300 cycles).
     - Passes
   * - S4
     - A core reset during BIST leaves the outcome undefined.
     - ``mbist`` (core reset while busy; aborted reads 1 and done 0 through
       the TAP, and clears when the request is written 0).
     - Passes
