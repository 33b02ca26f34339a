First synthesis and placement
=============================

The first full-size netlist went through synthesis, floorplan, grid, scan
swap, placement and stitching, then through the early sign-off run. Two
faults came up and were fixed in the constraints and the synthesis script.

Synthesis
---------

The first synthesis of the complete RTL gave 79,740 cells, 28,489 of them
registers, and 35,343 um2 with the 13 macros (21,327 um2). The plan's estimate
was 50,000 cells; the sign-off ceiling is 150,000. Synthesis put 4,399 clock
gates in front of 27,527 of the register bits.

Scan ports outside shift mode
-----------------------------

The first early run failed two checks::

    FAIL  exceptions   2 of 3 items passed
            fail paths: 4 of 34 exceptions match no path in any mode:
            set_false_path at constraints/func.sdc:60, ... func.sdc:63, ...
    FAIL  constrained  22 of 26 items passed
            fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], ...

The false paths on ``scan_in`` and ``scan_out`` in func and mbist cut nothing,
because a port without a delay starts or ends no timed path. The scan ports
now carry their 4 ns shift budget in every mode, and the false paths cut
those paths in func and mbist. The next early run passed lock, placement,
sdc, constrained and exceptions.

Reset bypass
------------

``signoff run --only crossings`` failed the reset scheme::

    fail reset/rst_n: rst_n reaches g_lane[0].u_icg.u_cell.ENA, which is no
    flip-flop, ... and 575 more

Synthesis treats ``rst_n`` as asynchronous (it has only a delay bound), and
so built the test-mode bypass of the reset synchroniser as
``OA222(!test_mode | a, test_mode | b, a | b)``. The term ``a | b`` keeps
``rst_n`` in the cone with ``test_mode`` at 0, so the sign-off's trace cannot
cut it. The synthesis script now times ``rst_n`` to ``clk`` for synthesis
alone, and the bypass becomes a plain AND-OR that case analysis holds. After
that the trace stopped at the first synchroniser stage. The remaining
failure, a first stage that also fed ``rst_early``, went with the third stage
that the RTL's reset synchroniser then got; crossings passed 10 of 10 items.
Placement, size, grid and macros passed on the same placed DEF.

Placed timing
-------------

Setup at SS after detailed placement, ideal clocks, with scan flops, clock
gates, 5% derates (10% on the macros) and 27 ps uncertainty:

.. list-table::
   :header-rows: 1

   * - Netlist
     - func WNS (ps)
     - func TNS (ps)
     - shift WNS (ps)
     - mbist WNS (ps)
   * - 79,917 cells
     - -117.1
     - -2,866
     - 1,797
     - -117.1
   * - 78,406 cells
     - -79.0
     - -825
     - 1,831
     - -79.0
   * - 78,076 cells
     - -15.0
     - -19.5
     - 1,832
     - -15.0

In the first two netlists every one of the ten worst paths in func ran from
a context's input buffer (``jq_lane_stage``) into the slot registers of
``jq_issue``. A trial of LVT-only setup repair on the second placement, which
the placement stage does not run, reached +29.2 ps. After the issue logic was
reworked, the worst path runs from lane 0's output queue
(``u_pack.u_queue.held_count``) to ``u_dispatch.mode``, across the die from
the north stripe to the west column.
