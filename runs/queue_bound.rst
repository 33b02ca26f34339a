Lane queue bound run
====================

The bench's ``queue_bound`` run fills every lane queue while the issue bound
stands at the queue's ten entries, so that a wrong count in the bound reaches
the ports. It answers mutants 26 and 27 of the sign-off's default draw on the
release 1.1 RTL (commit 343f00a), which change a context's position count in
the bound (``rtl/jq_issue.sv``, line 361). No earlier run drove a queue far
enough for either change to show at the ports (review.rst, Release 1.1). The
RTL is not changed.

The run
-------

Twelve flows (0xC0 to 0xCB) are bound in order, four to each lane, and their
beats are sent in rotation, one beat of each flow in turn. Each flow gets four
rounds of messages, and every flow gets the same message sizes in a round, so
that the message ends of a lane's four contexts arrive together. A round
holds these messages:

- a phrase of 50 to 100 bytes repeated to 260 to 420 bytes, which gives
  matches of up to 258 bytes at the phrase's distance;
- six messages of 1 to 4 bytes, each of whose ends counts two beats in the
  bound;
- 60 to 140 random bytes, which leave as literals, about half of them with
  9-bit codes, and fill beats fastest.

``model/gen_vectors.py`` writes the vectors from the reference model, as for
the other runs: 1,728 beats, 23,124 input bytes and 12,317 expected output
bytes (``tb/vectors/queue_bound_in.hex`` and ``_out.hex``). The bench
withholds every credit for the first 700 cycles of each 1,000 from the first
taken beat, then returns them, and checks every output byte and ``out_last``
against the model. Regenerated, the twelve earlier runs' vector files come
out byte for byte as they were, and ``make model_tests`` passes (60 tests).

The bound reached
-----------------

A monitor bound into each lane's issue and lane queue, kept outside the
repository, counted these figures in the run on the RTL of 343f00a with the
bench of c017d6c. The bound is ``reserved`` in ``jq_issue``. When it equals
the free count, every free entry is reserved and no item that adds a beat can
issue. It can reach 10 only while the queue is empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane 0
     - Lane 1
     - Lane 2
   * - Peak of the bound (beats)
     - 10
     - 10
     - 10
   * - Cycles with the bound at 10
     - 48
     - 39
     - 30
   * - Cycles with the bound equal to the free count
     - 2,737
     - 2,755
     - 3,287
   * - Cycles with a ready context stopped by the bound
     - 3,775
     - 4,130
     - 4,624
   * - Peak of the beats held in the queue
     - 10
     - 10
     - 10
   * - Cycles with the queue full
     - 1,799
     - 1,849
     - 1,994

The run passes in 12,541 cycles (940 beats and 12,317 bytes checked). It was
built with the RTL's assertions in, and none fired. That the overflow
assertion of the lane queue and the bound assertion of the issue are in the
build is shown by the mutants below, which fire both.

Mutants 26 and 27
-----------------

Each change was made by hand in a copy of the RTL outside the repository, in
the lane that the sign-off's mutant names (lane 1 for 26, lane 2 for 27), and
the bench was built with the RTL's assertions left out, as the mutants check
builds it. Both fail at the ports, in the first cycles after credits come
back:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - Last line of ``queue_bound``
   * - 26
     - ``item_use[ctx] == USE_BITS`` compares with ``USE_NONE``, in lane 1
     - ``BENCH FAIL mismatch: flow 199 type 0 byte 0 of phase 0 is 0x70,
       expected 0x52 (test queue_bound, cycle 971)``
   * - 27
     - bit 2 of ``bit_items_kept[ctx] + 3'd1`` inverted, in lane 2
     - ``BENCH FAIL mismatch: flow 203 type 0 byte 0 of phase 0 is 0x48,
       expected 0x4a (test queue_bound, cycle 972)``

The twelve earlier runs pass with either change in the same build, as the
sign-off found. Built with the assertions in, the count assertion fails in
9 of them with mutant 26 and in 6 with mutant 27, since several runs leave
lane 1 or lane 2 idle. In ``queue_bound`` the same builds report the count
assertion first, then the bound above the free entries, then the overflow,
for mutant 26 (times in ps)::

    [278000] %Error: jq_issue.sv:508: Assertion failed in jq_tb.dut.g_lane[1].u_lane.u_issue.unnamedblk17: jq_issue: position count of context 0 differs from the flight line
    [495000] %Error: jq_issue.sv:512: Assertion failed in jq_tb.dut.g_lane[1].u_lane.u_issue: jq_issue: queue bound above the free entries
    [569000] %Error: jq_lane_queue.sv:178: Assertion failed in jq_tb.dut.g_lane[1].u_lane.u_pack.u_queue: jq_lane_queue: output queue overflow

Mutant 27 gives the same three in lane 2 at 305, 466 and 518 ns.

The twelve earlier runs
-----------------------

The bench of 343f00a (``git show 343f00a:tb/jq_tb.sv``) and the new bench
were built on the RTL of 343f00a and run with the locked vectors and the
sign-off's plusargs. Each log was written without the simulator's closing
report, whose ``$finish`` line gives the line number in the bench and whose
last two lines give run times, and the two folders were compared::

    bench +verilator+seed+1 PLUSARGS +period_ns=0.909 2>&1 | grep -v -e '^- ' > logs/NAME.log
    diff -r old/logs new/logs

The diff is empty (exit 0) for all twelve runs: the same cycles, ``FIGURE``
lines, beats and bytes checked in each phase. The run logs of the bench check
of ``signoff run signoff/joaquinite.toml --only lock,design,bench`` at
acf3347 and at 0bdf761 compare the same way, with an empty result::

    for f in base/bench/run.*.log; do diff <(grep -v '^- ' $f) <(grep -v '^- ' new/bench/$(basename $f)); done

The bench's changes against 343f00a (``git diff 343f00a -- tb/jq_tb.sv``,
100 insertions and 1 deletion, with the second part of the next section)
only add code. The one deleted line comes back with a comma:

.. list-table::
   :header-rows: 1

   * - Hunk
     - Change
   * - ``@@ -40,6 +40,8 @@``
     - Constants ``SCHEDULE_CYCLES`` (1000) and ``SCHEDULE_HOLD_CYCLES`` (700).
   * - ``@@ -107,7 +109,8 @@``
     - Enumerator ``CREDIT_SCHEDULE`` after the last credit policy, so the
       values of the others stay.
   * - ``@@ -527,6 +530,7 @@``
     - Case item ``CREDIT_SCHEDULE`` in ``credit_allowed``.
   * - ``@@ -107,10 +109,12 @@``, second part
     - String ``then_name`` beside ``test_name``.
   * - ``@@ -1668,6 +1673,65 @@``
     - Task ``clear_bench_state``, the same statements as the clearing at
       the start of the bench, and the phase queues emptied.
   * - ``@@ -1760,18 +1824,50 @@``
     - Case item ``queue_bound`` in ``configure_run``; task
       ``run_second_part``; the ``+then`` plusarg read.
   * - ``@@ -1911,6 +2007,9 @@``
     - The call of ``run_second_part`` when ``+then`` names a test, after
       the first test's checks and before ``BENCH PASS``.

Sign-off
--------

The sign-off allows at most twelve runs in ``design.json``. With
``+test=queue_bound`` as a thirteenth entry, the design check fails::

    FAIL  design       13 of 14 items passed, 82 s
            fail bench/runs: 13 runs (at most 12)

As an extra run of the same bench in ``signoff/joaquinite.toml``
(0bdf761), ``queue_bound`` counted for coverage and mutants (26 of 30), but
the bench and gatesim checks did not run it, and a ``--release`` run does
not count it: the check noted that the design's own bench alone caught 24
of 30, which is what binds at a release.

The run therefore follows ``starved`` in one run of ``design.json``
(``+test=starved +then=queue_bound``, 679c172). When ``+then`` names a
test, the bench runs it as a second part after the first test's checks and
lines: it holds the core reset for 6 cycles, as at the start, clears its own state,
loads the second test's vectors and settings, and checks every byte of them
as in a run of its own. ``design.json`` keeps twelve runs.

The twelve runs
~~~~~~~~~~~~~~~

The sign-off's bench check was run on the bench of 343f00a (``--only bench``
at 2979980, whose bench and ``design.json`` are those of 343f00a) and on the
bench of 679c172 (``--only lock,design,bench``), and each run's log was
compared without the simulator's closing report::

    for f in base/bench/run.*.log; do diff <(grep -v '^- ' $f) <(grep -v '^- ' new/bench/...); done

Eleven logs are equal. The log of ``starved`` is equal up to its last check
(``phase 0 complete at cycle 15804: 881 beats and 13847 bytes checked``) and
then gains the second part, before ``BENCH PASS``::

    test starved: done at cycle 15804, core reset before test queue_bound
    test queue_bound: 1728 beats in 1 phases, 12317 bytes expected in phase 0
    test queue_bound: from cycle 15805, watchdog at 166397 cycles
    core reset over at cycle 16072: in_ready rose 260 cycles after rst_n
    first beat after the reset taken at cycle 16072, the first edge with in_ready high
    all 1728 beats offered at cycle 28060
    all expected output received at cycle 28146
    phase 0 complete at cycle 28346: 940 beats and 12317 bytes checked

The sign-off's probe lines after ``BENCH PASS`` count the whole run (clk
15,803 cycles before, 28,345 now). No ``FIGURE`` line changes.

Checks at 679c172
~~~~~~~~~~~~~~~~~

Each ``signoff run signoff/joaquinite.toml --only ...`` had its own
``--out`` folder.

.. list-table::
   :header-rows: 1

   * - ``--only``
     - Verdict
     - Items
   * - ``lock,design,bench``
     - PASS, PASS, PASS
     - 3 of 3, 14 of 14, 16 of 16; ``full_load`` 2.870 bytes per cycle as
       before
   * - ``mutants``
     - 26 of 30 over all modules (bar 26), 20 of 20 in control logic (4
       others proved equivalent)
     - the item ``pending/all`` fails until ``signoff/pending`` loses the
       ``mutants`` row, which the next commit removes
   * - ``coverage``
     - PASS
     - 5 of 5

The mutants check catches 26 and 27 with ``test=starved,then=queue_bound``,
in the second part::

    26  BENCH FAIL mismatch: flow 197 type 0 byte 16 of phase 0 is 0x54, expected 0xcf (test queue_bound, cycle 16776)
    27  BENCH FAIL mismatch: flow 202 type 0 byte 0 of phase 0 is 0x2d, expected 0xca (test queue_bound, cycle 16777)

These are the lines of the extra run at cycles 971 and 972, 15,805 cycles
later. In the release run of 2714496 (``runs/release.rst``) ``gatesim``
passed 24 of 24, with ``starved`` and its ``queue_bound`` part on the
synthesised and the final netlist from three random starts and from all
ones, and ``mutants`` passed with 26 of 30. Mutants 7, 11, 22 and 29 survive (review.rst, mutant_proofs.rst).
The run with both parts takes 1.4 s of simulation in the bench check's
build, against the 40 s that all runs may take together.
