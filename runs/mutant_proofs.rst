Surviving mutants 7, 11, 22 and 29
==================================

The default draw of the mutants check leaves six survivors on the release 1.1
RTL. This record answers four of them (7, 11, 22 and 29) with an equivalence
proof, a bench run that would catch the mutant, or the reason why neither is
possible. Mutants 26 and 27 are answered by a bench run of their own.

Mutants as applied
------------------

You can repeat the draw with::

    signoff run signoff/joaquinite.toml --only mutants --out build/so_mut -j 3

At commit acf3347 (RTL of 343f00a) it gave the same verdict as the release
run, in 756 s::

    OPEN  mutants      1 of 2 items passed, 756 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

Each survivor was read off the check's ``mutants/mutated.v``, which holds
every mutant behind a select bit, and written as a patch of the RTL in
``tests/cases/mutant_NUMBER.patch``. Three of them change more than the
check's one-line description suggests:

- Mutant 7 holds bit 22 of context 7's byte count at 0 in every cycle
  without a bind, since the changed multiplexer input is the path of CLOSE,
  the count update and the hold. No eviction is needed to show it.
- Mutant 11 inverts bit 3 at the output of the select between ``init_row``
  and ``flow``, so it moves every functional access of the context store to
  row ``flow ^ 8``, and not only the initialisation writes.
- Mutant 29 is in context 1 of lane 2 and makes all four fields of input
  queue entry 1 (kind, data, byte count, last flag) take the command bus on
  every pop.

Runs
----

Each proof is ``make mutant_proof_NAME`` (``tools/mutant_proofs.mk``). The
RTL and a patched copy are read by the same open synthesis reader, and the
equivalence checker compares the two from a reset, with registers free to
differ where no port shows them. A job passes only on exit 0. The whole block
runs with ``scan_en`` and ``test_mode`` at 0, both resets held four cycles,
and its 13 macros compared at their pins. ``make mutant_proofs`` reruns the
proofs that the release needs and fails when any of them fails. The RTL is
that of 343f00a, and the jobs ran with the recipe of commit aca1d07. The
times are wall times of the checker on this machine, with the thread count
given.

.. list-table::
   :header-rows: 1
   :widths: 10 22 48 20

   * - Mutant
     - Job
     - Result
     - Time
   * - 29
     - ``mutant_proof_29``, whole block, 4 threads, budget 900 s
     - No answer (exit 2). The search for a relation between the registers
       ran out of its share.
     - 741 s
   * - 29
     - Same job, both designs read alike, 4 threads, budget 1,500 s
     - No answer (exit 2). The search ran out at 729 s. Registers of entry 1
       of the mutated queue differ, and no port showed it in the runs made.
     - 729 s
   * - 29
     - ``mutant_proof_29 MP_THREADS=3``, search share 2,400 s
     - No answer (exit 2). The search ran out at 2,030 s, with the same
       registers of entry 1 different and no port showing a difference.
     - 2,030 s
   * - 29
     - ``mutant_proof_29_lane``, lane alone, 1 thread
     - Not equivalent (exit 1). The lane's hash bank A address differs in
       frame 32. The witness pushes into context 1 while its ``ctx_room``
       bit is low, which the dispatcher does not do.
     - 8 s
   * - 11
     - ``mutant_proof_11``, whole block, 1 thread
     - Not equivalent at the pins (exit 1). The address of the context store
       macro differs in frame 10, at the first initialisation write.
     - 18 s
   * - Check of the job
     - The job of mutant 29 with the unpatched RTL on both sides, by hand,
       1 thread
     - Equivalent (exit 0), every register paired by name.
     - 7 s
   * - Check of the job
     - ``mutant_proof_shift_stuck``, lane alone, 1 thread
     - Not equivalent (exit 1), as it must be. With entry 0 of context 1
       never shifted, ``ctx_room[1]`` differs in frame 14.
     - 5 s

The first two whole-block runs of mutant 29 differ from the final job in one
respect. The first took the unmutated RTL as the synthesis tool's reference
writer gives it, so no register of the two designs shared a name. The second read both alike,
which the final job does.

Mutant 29
---------

The mutant is not equivalent at the ports of its input queue or of its lane.
Entry 1 is read while it is empty. ``next_data`` feeds the lookahead bytes and
``entry_kind[1]`` and ``entry_bytes[1]`` feed the lookahead length of a head
that spans into the next entry. A lane whose command inputs are free can
also push into a full queue, and then the stale entry is counted. Only the
whole block holds the dispatcher's room rule, so only a proof of the whole
block can show the mutant equivalent.

The whole-block job gave no answer in three attempts, the last with a search
share of 2,400 s, which the checker ended at 2,030 s. It paired the
registers by name and found the four fields of entry 1 different, as they
are whenever the entry is empty, but it found neither a port that shows the
difference nor the relation that ties those registers to the count. The
unchanged RTL against itself passes the same job in 7 s, so the open point is
the mutant, not the set-up. Mutant 29 therefore stays undecided. A proof needs
a longer search or hints that give the checker that relation, and no bench
run can catch the mutant if it is equivalent.

Mutant 11
---------

With a fault-free macro the mutant changes no port. Every read and write of
a flow's word uses row ``flow ^ 8``, initialisation writes zero to all 256
rows in another order, and BIST addresses the macro through its own bus and
is always followed by initialisation. The checker compares the macros at
their pins, so it refutes the proof at the macro's address. No proof with
this checker is possible without a model of the macro's contents, and no bench
run can show the mutant with a fault-free macro. With the bench's stuck cell
in row 0 the fault would reach flow 8 instead of flow 0, but the interface
specifies no functional result for a faulty macro, so that run would check
nothing that the specification states.

Mutant 22
---------

The mutant changes port timing, so no equivalence proof exists. While lane
1 is idle its clock keeps running, and its slot parity then follows the core
clock. The first item of a flow that wakes the lane can issue one cycle
earlier or later, and the flow's beats leave one cycle earlier or later, with
the same content and order. Neither the interface nor the plan fixes the
latency of a flow on an idle engine. The plan gives contexts 0 and 1 the even
cycles of their lane but does not say from which edge they count, and the
lane clock stops while the lane is idle. The bench's ``short_message`` run
prints its latency (40 cycles) as a figure and checks only ``out_last``
within 200 cycles. A run that compared a flow's latency after idle gaps of odd
and even length would see the mutant, but it would check timing that the
interface leaves free. The mutant costs power alone, which the idle power
figure would show.

Mutant 7
--------

The mutant is not equivalent. A flow on context 7 that has counted 2^22
bytes shows bit 22 of its count as 0 in a STATUS reply, and the count wraps
at 2^22. No proof exists, and the bench's runs never reach 2^22 bytes on one
flow. This run would catch it:

1. After reset, bind seven flows (IDs 1 to 7), each with a one-byte message,
   so that they take contexts 0 to 6.
2. Send 262,144 full beats of flow 8 (4,194,304 bytes of random data, the last
   beat with ``in_last``). Flow 8 takes context 7, the fourth context of lane
   1, and no other flow is active.
3. Send STATUS for flow 8. Bytes 4 to 7 of the reply must read
   ``00 00 40 00`` and bytes 8 and 9 ``01 00``; the mutant gives
   ``00 00 00 00`` for the count.

The egress of flow 8 can be compared with the reference model as in every
run, but the reply alone catches the mutant. A context alone in its pair
issues one position every second cycle and loses one slot in 33 to window
writes, so the run takes at least 8,650,752 cycles (7.86 ms). The bench's runs
simulated 35 to 54 us a second on the RTL with one lane or none busy
(``one_lane`` and ``idle`` in the draw above), so the run needs about 2.5 to
4 minutes of RTL simulation. All twelve runs together simulate 169 us in
6.2 s, so this run alone is 46 times as long and cannot fit the bench's
40-second budget, and the sign-off would repeat it on two netlists from four
starts each. It stays outside the bench.

Release 1.2
-----------

The RTL of release 1.2 (commit b587dff) differs from 343f00a in
``rtl/jq_merge.sv`` alone: ``out_credit`` enters a register before the
credit counter. The default draw on it (``signoff run
signoff/joaquinite.toml --only lock,design,bench,coverage,mutants`` at the
working tree of b587dff) caught 26 of 30 and 20 of 20, with the same four
survivors and the same one-line descriptions: 7 (``rtl/jq_dispatch.sv``,
line 471), 11 (``rtl/jq_ctx_store.sv``, line 47), 22 (``rtl/jq_icg.sv``,
line 10) and 29 (``rtl/jq_lane_stage.sv``, line 64). The patches in
``tests/cases/`` apply to the new RTL unchanged, since none of those files
changed.

Every job was run again on the 1.2 RTL (``make mutant_proof_NAME
BUILD_DIR=...``, beside the sign-off run of b587dff, at nice 10):

.. list-table::
   :header-rows: 1
   :widths: 10 30 40 20

   * - Mutant
     - Job
     - Result
     - Time
   * - 11
     - ``mutant_proof_11``, whole block
     - Not equivalent at the pins (exit 1): the context store macro's
       ``addr_in[3]``, as before.
     - 11 s
   * - 29
     - ``mutant_proof_29_lane``, lane alone
     - Not equivalent (exit 1): lane hash bank A's ``addr_in[4]``.
     - 4 s
   * - Check of the job
     - ``mutant_proof_shift_stuck``, lane alone
     - Not equivalent (exit 1), as it must be: lane hash bank A's
       ``addr_in[6]``.
     - 3 s
   * - 29
     - ``mutant_proof_29 MP_THREADS=3``, whole block, search share 2,400 s
     - No answer (exit 2): the search ran out at 2,307 s; entry 1's
       ``entry_kind[3]`` of lane 2 context 1 differs under a pairing that
       the names do not give, and no port showed a difference.
     - 2,307 s

The answers of 7 and 22 stand as above, since the credit register changes
neither argument: mutant 7 needs a stream of 2^22 bytes, beyond the bench's
40 s, and mutant 22 changes only the cycle in which a beat leaves, which the
interface leaves free. ``make mutant_proofs`` still fails (exit 2) on mutant
29 and stays a listed miss.
