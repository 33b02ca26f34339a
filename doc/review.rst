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
   * - A1a
     - Whole-beat reservations for every item in flight make the lane queue
       too deep, or too slow when it is cut.
     - ``full_load`` and ``starved`` at 10 entries; the issue's assertion
       that the bound never exceeds the free entries, in every run.
     - Passes (2.870; lanes 0.961, 0.961, 0.959, with the two-entry input
       queues)
   * - A1b
     - A segment end makes a second beat that a bound of one beat misses.
     - ``swaps`` and ``mbist`` (queues full at 10 entries with credits
       withheld) and ``config``, with the lane queue's overflow assertion.
     - Passes
   * - A1c
     - A position claims a queue entry that the bound did not count.
     - ``swaps`` and ``mbist`` with the overflow assertion; the packer's
       assertions that a position claims exactly its beats and that items of
       one context are never in adjacent cycles, in every run.
     - Passes
   * - A2
     - Two input-queue entries lower ``full_load`` below the bars.
     - ``full_load`` with every change of release 1.1 in place (``signoff
       run --only bench,coverage`` at d59c8af); ``starved`` and
       ``whole_messages`` recorded.
     - Passes (2.870; lanes 0.961, 0.961, 0.959)
   * - A3
     - A further SRAM clock lead spends the skew budget for little area.
     - ``make hold_buffers`` and ``make clock_report`` on the release 1.0
       and 1.1 layouts; no further lead is taken.
     - Passes (see runs/area_recovery.rst)
   * - G1
     - A fixed outline misses 53% at the 1.2 freeze.
     - The floorplan stage sizes the core from the 769 ps netlist of the
       1.2 RTL; ``make check`` in ``make ci``.
     - Passes (54.0% placed; die 69,015 um2 against 1.1's 68,761 um2,
       runs/speed_grade.rst)
   * - G2
     - The three attempts are spent before the RTL lever.
     - The class table on release 1.1's layout at 769 ps and after each run
       (runs/speed_grade.rst), attempts counted by class.
     - Passes: every class closes in run F; the ``out_credit`` input took
       the RTL lever after three physical attempts
   * - G3
     - A missed grade loses the seven-engine limit of 798 ps.
     - The signed-off period in the README and ``doc/integration.rst``
       against 798 ps.
     - Passes (769 ps signed off in the release runs of 6d8335d and
       1132660, within 798 ps)
   * - G4
     - The port budgets leave out the uncertainty.
     - The port classes at 769 ps at SS before and after
       (runs/speed_grade.rst).
     - Passes: egress outputs +19.6 ps on 1.1's layout, +68.0 ps in run F;
       ``out_credit`` -17.0 ps and +84.5 ps
   * - G5
     - Moving the bucket read or write collides on the single-port bank.
     - ``full_load`` and ``starved`` with the bank wrapper's access
       assertion silent; the read and write cycles are those of release 1.1.
     - Passes (bench 16 of 16 at b587dff)
   * - G6
     - Stale figures of the plan for the new period.
     - The IR run's macro loads (``power.macro_mw`` 2.16 mW on each
       256x256 for 5.9 mW); hold at SS and FF in every mode in the
       sign-off's ``slack``.
     - Passes in the record run of b587dff and the release run of 6d8335d
       (``slack`` 63 of 63 with hold +27.3 ps at SS and +3.6 ps at FF;
       ``ir`` with the 769 ps loads)
   * - H1
     - A core reset during BIST is not reported as aborted.
     - ``tap`` run, case A (TCK stopped from the write until after the
       reset) and case B (a reset 10 cycles after BIST closes ingress, TCK
       running).
     - Passes at b540cc8 and in the release run of 1132660; both failed
       on the RTL of 14876bb (``runs/tap_bist.rst``)
   * - H2
     - MBIST_CTRL loads half a TCK late, so a request written just before a
       core reset starts BIST after it.
     - ``tap`` run, case C (the reset acting 4 to 8 edges after the falling
       edge of TCK in Update-DR, ``rst_n`` low for 4 to 6 edges) and case D
       (TCK stopped low in Update-DR).
     - Passes at b540cc8 and in the release run of 1132660; both failed
       on the RTL of 14876bb (``runs/tap_bist.rst``)

Surviving mutants
-----------------

The sign-off's mutants check draws 30 mutants over all modules and 20 more in
control logic, and you get another draw with ``--seed N``. The table below
lists every mutant that survived the default draw and the draws of seeds 1
and 2 before the bench had the checks of this section, with the check that
now catches it or the reason why no check at the ports can. A mutant's number
is its row in its draw's ``mutants/mutants.csv``, and
``mutants/runs/NUMBER.log.cmd`` repeats its last run.

Two runs carry the new checks:

- ``tap`` runs with ``+stuck_cell=u_ctx_store.u_ram.u_macro``, which makes
  the macro model (``tb/models/fakeram_256x64.sv``) hold bit 0 of row 0 of
  the context store at one. After the TAP checks the run sends traffic that
  the bench builds itself (described above ``offer_made_traffic`` in the
  bench), leaves a message open on every context and runs a whole BIST. The
  BIST must evict every open message and report exactly the context store's
  fail bit. The expected bytes follow from the compression rule and match the
  reference model's output for the same beats byte for byte.
- ``short_message`` ends with a core reset in test mode, where ``rst_n``
  drives the reset directly. ``in_ready`` and ``out_valid`` must be low from
  the edge after the first edge with ``rst_n`` low until initialisation ends.

.. list-table::
   :header-rows: 1
   :widths: 8 8 40 44

   * - Draw
     - Mutant
     - Change
     - Answer
   * - Default
     - 7
     - ``jq_dispatch.sv:471``: bit 22 of a context's byte count held at 0
       on every update.
     - Only a long run reaches it. A STATUS shows the bit once one stream
       has counted 2^22 (4,194,304) bytes. A flow is served by one context at
       most every other cycle, so this needs 262,144 beats of one flow and at
       least 8,388,608 cycles (7.6 ms). That is about two minutes on the RTL
       and about three and a half hours for each start of a netlist run,
       against 40 seconds for all runs together.
   * - Default
     - 11
     - ``jq_ctx_store.sv:47``: bit 3 of the row address inverted during
       initialisation.
     - Equivalent. Initialisation always writes zero to all 256 rows, and the
       mutant only swaps the order of the rows within each group of 16. A core
       reset restarts it at row 0, ingress opens only after the last row, and
       the BIST bus is released before the first write of initialisation
       reaches the macro, so no access can see the order.
   * - Default
     - 20
     - ``joaquinite.sv:352``: ``bist_invert`` held at 1.
     - Caught by ``tap``: every element then writes the same value into each
       cell, so the BIST misses the stuck cell and reports no fail bit.
   * - Default
     - 22
     - ``jq_icg.sv:10``: test enable of lane 1's clock gate held at 1.
     - Not visible in the output. The lane clock runs while the lane is idle,
       which changes no state but the slot parity in ``jq_issue``, so lane
       1's beats can leave one cycle earlier or later. In the twelve runs
       3,742 of 8,313 egress beats leave in another cycle, and none changes
       in content or in order within its flow. The interface leaves the
       timing between flows free, so only a probe on the gated clock can see
       the mutant, which costs power alone.
   * - Seed 1
     - 4
     - ``jq_tap.sv:130``: the Test-Logic-Reset condition of the held fail
       bits taken as always true.
     - Caught by ``tap``: the fail bits always read 0.
   * - Seed 1
     - 5
     - ``jq_dispatch.sv:245``: context 4 selected for eviction at step 5.
     - Caught by ``tap``: context 4 keeps its open message and the BIST never
       finishes.
   * - Seed 1
     - 6
     - ``jq_lane.sv:79``: lane 1 reports no room at two beats.
     - Not visible in the output. Each context of lane 1 then buffers two
       beats, not three, which only slows the lane: ``full_load`` gives 2.876
       bytes per cycle (lane 1 0.961), still above 2.85 and 0.95. No flow's
       output changes, except where a core reset cuts it at another byte.
   * - Seed 1
     - 10
     - ``jq_huff.sv:86``: lengths 99 to 130 coded with the wrong width in
       lane 0.
     - Caught by ``tap``: the match of length 100 in slot 0.
   * - Seed 1
     - 17
     - ``jq_sram_256x64.sv:42``: lane 1 bank A written on every BIST access.
     - Equivalent for a good macro and for a stuck cell. Each BIST read then
       also writes the background that the read expects, which the row
       already holds, and a write cycle returns the old row, as the kit's
       model does.
   * - Seed 1
     - 19
     - ``jq_reset_sync.sv:32``: no early reset in test mode.
     - Caught by ``short_message``: ``in_ready`` stays high on the edge after
       the first edge with ``rst_n`` low.
   * - Seed 1
     - 22
     - ``joaquinite.sv:230``: reset term of the lane enables inverted, so the
       lane clocks run whenever the core is out of reset.
     - Not visible in the output, like mutant 22 of the default draw: 3,534
       of 8,313 egress beats leave in another cycle, and none changes in
       content.
   * - Seed 1
     - 98
     - ``jq_issue.sv:104``: lane 2 may choose a slot during initialisation.
     - Equivalent. No context can be ready then. Initialisation clears the
       bound and write flags, and the input queues are empty: a core reset
       clears them, a BIST starts only after the drain, and the dispatcher
       sends no command during initialisation.
   * - Seed 1
     - 100
     - ``jq_issue.sv:337``: no hold within four bytes of a segment end in
       lane 2.
     - Caught by ``tap``: the match of 3 at distance 47 in slot 0 needs the
       insertions of the four zeros at the end of the message before.
   * - Seed 1
     - 104
     - ``jq_sram_256x64.sv:42``: lane 1 bank B written on every access.
     - Equivalent. A bucket read then also writes a stale row, but the read
       returns the old row, the position's own write replaces the row three
       cycles later, and the bank schedule allows no read of that row in
       between (the bank wrapper asserts it in every run). A core reset that
       drops the write is followed by initialisation.
   * - Seed 1
     - 106
     - ``jq_merge.sv:108``: a reply entry's type written in every cycle but
       the one of its push.
     - Caught by ``tap``: two STATUS replies held back by credits leave with
       the type of the data beat held behind them.
   * - Seed 2
     - 0
     - ``jq_hash.sv:121``: every context of lane 2 taken as saturated.
     - Caught by ``tap``: after 15 CLOSEs the run of slot 1 takes a stale way
       of the first run.
   * - Seed 2
     - 18
     - ``joaquinite.sv:338``: ``bist_check`` held at 0.
     - Caught by ``tap``: no fail bit is set.
   * - Seed 2
     - 21
     - ``jq_ctx_store.sv:36``: the context store enabled in reset.
     - Equivalent. The macro reads one row during reset, and the word that
       reaches the dispatcher after reset is replaced by the read that every
       use of the store word starts with.
   * - Seed 2
     - 28
     - ``jq_hash.sv:206``: way 3 in range at any distance after the position
       counter's wrap in lane 1.
     - Caught by ``tap``: slot 2's bytes, which repeat every 4, take way 3 at
       distance 16 just after the wrap.
   * - Seed 2
     - 29
     - ``jq_pack.sv:244``: the final block's byte 03 changed at byte 13 in
       lane 2.
     - Caught by ``tap``: the CLOSE of slot 3.
   * - Seed 2
     - 111
     - ``jq_match.sv:235``: lane 0 makes a coder item for every command.
     - Equivalent at the ports. The extra items (MODE) carry no code, flush or
       payload, and only hold one queue entry for a cycle. No egress line of
       any run changes.

The three draws, run with ``signoff run signoff/joaquinite.toml --only
mutants [--seed N]``, gave the counts below of mutants caught, out of 30 over
all modules and 20 in control logic. The bars are 26 and 14. With the new
checks the twelve runs take 2.8 s of RTL simulation together, and every run
passes on the synthesised and the final netlist from all four starts.

.. list-table::
   :header-rows: 1

   * - Draw
     - All, before
     - All, now
     - Control, before
     - Control, now
   * - Default
     - 26
     - 27
     - 20
     - 20
   * - Seed 1
     - 23
     - 27
     - 16
     - 18
   * - Seed 2
     - 25
     - 29
     - 19
     - 19

Release 1.1
~~~~~~~~~~~

The default draw on the release 1.1 RTL (``signoff run
signoff/joaquinite.toml --only mutants`` at commit 343f00a) caught 24 of 30
mutants over all modules, below the bar of 26. Mutants 7, 11 and 22 are
those of release 1.0 above, and three are new. The table gives the answer of
this release for each survivor. Mutants 7, 11 and 29 change more than the
check's one-line description says, as its mutated netlist shows, and
``runs/mutant_proofs.rst`` records the proofs and runs behind each answer.

.. list-table::
   :header-rows: 1
   :widths: 8 8 40 44

   * - Draw
     - Mutant
     - Change
     - Answer
   * - Default
     - 7
     - ``jq_dispatch.sv:471``: bit 22 of context 7's byte count held at 0
       in every cycle without a bind.
     - Not equivalent, so no proof exists. A flow on context 7 that has
       counted 2^22 bytes reads bit 22 of its count as 0 in a STATUS reply.
       The run that shows it (bind seven flows, send 262,144 full beats of
       an eighth flow, then its STATUS, whose count must read 4,194,304)
       needs at least 8,650,752 cycles, about 2.5 to 4 minutes of RTL
       simulation, and cannot fit the bench's 40 seconds. It stays outside
       the bench.
   * - Default
     - 11
     - ``jq_ctx_store.sv:47``: bit 3 of the context store's address
       inverted at every functional access and initialisation write.
     - Equivalent with a fault-free macro, but neither provable nor
       testable. Each flow's word moves to row ``flow ^ 8`` for reads and
       writes alike, initialisation clears every row, and BIST uses its own
       address bus and is followed by initialisation. The equivalence
       checker compares the macro at its pins and refutes the proof at its
       address (``make mutant_proof_11``). Only a faulty macro could show the
       mutant, and the interface specifies no result for one.
   * - Default
     - 22
     - ``jq_icg.sv:10``: test enable of lane 1's clock gate held at 1.
     - Not equivalent in timing, so no proof exists, and no run can catch it
       within the interface. Lane 1's beats can leave one cycle earlier or
       later, with the same content and order. Neither the interface nor the
       plan fixes a flow's latency. The plan gives each pair of contexts the
       even or odd cycles of its lane without saying from which edge they
       count, and the lane clock stops while the lane is idle. Only the idle
       power would show the mutant.
   * - Default
     - 26
     - ``jq_issue.sv:361``: a context's position count increments for items
       that use no queue entry instead of positions.
     - Caught by ``queue_bound``, which withholds credits while every
       lane carries long matches and message ends, so that the bound meets
       the queue's ten entries. The wrong count lets lane 1 issue into a full
       queue, and the first beats after credits return mismatch
       (runs/queue_bound.rst). No earlier run fills a queue that far, and
       the mutants check leaves out the assertion on the count, which fails
       in 9 of those 12 runs with the change made in lane 1 alone.
   * - Default
     - 27
     - ``jq_issue.sv:361``: bit 2 of a context's incremented position count
       inverted.
     - Caught by ``queue_bound``, as mutant 26, in lane 2. The assertion on
       the count fails in 6 of the 12 earlier runs with the change made in
       lane 2 alone.
   * - Default
     - 29
     - ``jq_lane_stage.sv:64``: entry 1 of context 1's input queue in lane 2
       takes the command bus on every pop, also when it stays empty.
     - Not proved, and no run can catch it if it is equivalent. The
       equivalence checker gave no answer for the whole block in three
       attempts, the last with a search of 2,030 s (``make
       mutant_proof_29``, exit 2). It found the empty entry's registers
       different, as they are, and no difference at a port. The lane alone
       is not equivalent (``make mutant_proof_29_lane``, exit 1, with a
       witness that pushes into context 1 while its room bit is low). The
       empty entry is also read for the lookahead bytes and length, so only
       the later use of those values keeps it from the ports, not the count.
       The mutant stays undecided.

The bench's ``queue_bound`` run catches mutants 26 and 27. The sign-off
takes at most twelve runs in ``design.json``, and an extra run of the bench
does not count at a release, so ``queue_bound`` runs after ``starved`` in one
run (``+test=starved +then=queue_bound``). With it, ``signoff run
signoff/joaquinite.toml --only mutants`` at commit 679c172 catches 26 of 30
over all modules (survivors 7, 11, 22 and 29) and 20 of 20 in control
logic. With it, ``signoff run
signoff/joaquinite.toml --only mutants`` at commit 0bdf761 catches 26 of 30
over all modules (survivors 7, 11, 22 and 29) and 20 of 20 in control logic.
The design's own bench alone still catches 24 of 30, the figure that binds at
a release.
