Lane queue sized by a bound in bits
===================================

In release 1.0 every item in flight reserved a whole beat of its lane queue
for about 13 cycles, two beats for a segment end, EVICT, CLOSE or STATUS. The
16-beat queue held at most 3 beats in the full-load run, but the reservation
used all 16 (the bound plus the beats used peaked at 16 in every lane). The
issue now bounds each context in bits (commits 021bc65 and 3e8665a). The
runs below chose 6 beats (8b30515); the design takes 10 (d59c8af), the peak
of 9 beats rounded up to an even depth, so that the queue never withholds a
slot in ``full_load``. The specification gives the bound and the depth table
(plan.rst, lane queue and issue bound).

Sizing runs
-----------

The depth was chosen from bench runs of a copy of the tree with the depth
changed in ``jq_lane_queue.sv``, built by the simulator as the sign-off builds
the bench, with a monitor of the issue's bound bound into each lane. The copy
and the monitor are not part of the repository. At 16 entries the peak of the
bound plus the beats held or claimed was::

    full_load   lanes 0, 1, 2:  9, 7, 7 beats   (queue held at most 3, 2, 2)
    starved     lanes 0, 1, 2:  6, 8, 6 beats   (queue held at most 2)
    one_lane    lane 0:         11 beats

Every bench run passed with no assertion at 2, 3, 4, 5, 6, 8 and 16 entries.
With credits withheld, ``swaps`` and ``mbist`` filled the queues to each
depth. Two runs of the copy showed faults that the final RTL avoids:

- With the bit bound and the packer's release 1.0 claim (one entry for every
  position), the overflow assertion fired in ``swaps`` and ``mbist`` at 8
  entries::

      %Error: jq_lane_queue.sv:178: Assertion failed in jq_tb.dut.g_lane[1].u_lane.u_pack.u_queue: jq_lane_queue: output queue overflow

  A position now claims an entry only when its code fills its beat.
- With the issue's flight line one stage short, the issue's new assertion
  fired in ``full_load``::

      %Error: jq_issue.sv:492: Assertion failed in jq_tb.dut.g_lane[0].u_lane.u_issue: jq_issue: queue bound above the free entries

A first version took the free count through one register only. It counted
an item in both the bound and the free count for one cycle, needed a third
fit check, and gave 2.883 bytes per cycle at 6 entries. Two registers remove
that overlap.

Sign-off runs at 3e8665a
------------------------

::

    signoff run signoff/joaquinite.toml --only lock,design --out build/so_design -j 4
    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed

    signoff run signoff/joaquinite.toml --only bench,coverage --out build/so_bench -j 4
    PASS  bench        16 of 16 items passed, 80 s
    PASS  coverage     5 of 5 items passed, 85 s
          lines 100 % (1485 of 1485), branches 99.853 % (678 of 679; not rtl/jq_dispatch.sv:627, else)
    figures: full_load 2.886, lanes 0.963, 0.964, 0.965; one_lane 0.963; whole_messages 0.487;
             short_message latency 40 cycles; starved ends at cycle 15339

    signoff run signoff/joaquinite.toml --only mutants --out build/so_mut -j 4
    PASS  mutants      2 of 2 items passed, 507 s
          all 27 of 30 (at least 26), control 20 of 20 (4 others proved equivalent)
          survivors 7, 11 and 22, as in release 1.0 (review.rst)

The mutants run at 8b30515, where the fit checks were compares, failed: 25 of
30 in the draw over all modules. The two new survivors (27 and 28) changed
the issue's position count (``jq_issue.sv:358``, the test for a position and
bit 2 of the increment). A count that runs high only stalled issue, which
the bench does not see. The issue's assertion that the bound never exceeds
the free entries fired for both in every run, but the mutants check leaves
assertions out. At 3e8665a the fit checks are equality tests that rest on
that invariant, so a count that breaks it issues too much, and ``swaps``
catches both mutants at the ports.

``make four_state`` passes at 3e8665a: all 8 control outputs are known at
every edge after reset.

Size and timing
---------------

``make synth`` and ``make size_report``, before (7f10fec) and after
(3e8665a). Unit rows are lane 0, with every flop at its scan twin's size.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - 3e8665a
   * - Cells, flat synthesis
     - 78,168
     - 72,890
   * - Registers
     - 27,785
     - 23,981
   * - Area of the flat synthesis, macros included (um2)
     - 35,045.9
     - 33,605.8
   * - Standard-cell area by unit, whole block (um2)
     - 15,778.0
     - 14,021.6
   * - Lane queue: cells, flops, um2
     - 3,362, 2,214, 978.5
     - 1,756, 852, 424.2
   * - Issue: cells, flops, um2
     - 2,280, 306, 336.4
     - 2,621, 392, 397.5
   * - Packer: cells, flops, um2
     - 2,353, 777, 455.8
     - 2,461, 785, 466.0
   * - Lane total: cells, flops, um2
     - 22,752, 8,459, 4,665.5
     - 21,614, 7,191, 4,165.1

The standard cells fall by 1,756 um2 (11.1%) by unit and by 1,440 um2
(10.8%) in the flat synthesis, whose area counts flops without scan. The
merger's row moves from one netlist to the next (3,942 cells in release 1.0,
1,239 in a size run of 021bc65, 2,187 here) because it is built together with
the lane queues' read multiplexers. The block total is the figure to compare.

Timing comes from synthesis only. The estimate of the layout misses the clock
by 23 ps on the port path from ``u_merge.out_bytes`` (release 1.0: 25 ps from
``u_merge.out_data``). Its latest register paths are the slot registers to
``issue_repeat`` (-6.2 and +3.4 ps, release 1.0 -3.0 and -1.2 ps), logic
that this change leaves alone, then the dispatcher to the issue's
``beat_items`` (+18.8 ps). The issue was also synthesised alone, with the
same cells, ideal wires and 60 ps input delay, to compare the decision:

.. list-table::
   :header-rows: 1

   * - Issue alone, worst slack (ps)
     - Release 1.0
     - 3e8665a
   * - Slot registers (the decision)
     - 161.7
     - 181.5
   * - Bound (``committed``, now ``reserved``)
     - 108.6
     - 23.7
   * - ``issue_repeat``
     - 82.2
     - 80.3

In the whole netlist with ideal wires the bound's worst endpoint is
``reserved_more`` at -50.9 ps, and the slot registers read -4.7 ps (release
1.0: +50.4 ps). The round-robin's choice starts at 492 ps (release 1.0:
502 ps), but this netlist then drives about 20 loads from single-size cells
with no buffer. Counted in two-input gates after a generic mapping, the
decision is 13 levels deep against 12, and the unchanged ``issue_repeat``
path 18 against 17 in the same runs, so that count cannot tell the two apart.
No placement was run for this change. Placed and routed timing, hold, the
clock-gating share of the final netlist and the routed cell area are not
measured.
