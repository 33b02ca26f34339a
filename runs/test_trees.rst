Test and reset trees at every stage
===================================

The first clean sign-off of the 1.1 layout (d4b9777) failed ``electrical``
on 8 pins of the scan enable tree: ``rebuffer774`` (INVx1) drove 8 SE pins
at 0.3227 ns against the 0.32 ns limit. Every mode holds ``scan_en`` and
``test_mode`` by case analysis, so the timer gives the nets behind them no
slew, and ``repair_design`` in the placement, repair and global routing
stages passed over both trees. Only the ECO stage lifted the case analysis
(63886c1), so it was the first stage to see, and repair, the miss.

Cause
-----

The tree was built by the placement stage's repair (``-case_ports``), which
buffers a port's net by its fanout. With the case analysis lifted, the same
procedure on the saved databases of 63886c1 gives the worst slew below. The
placement estimate reads the SE nets about 40% faster than the routed wires,
so the repair at placement would have seen no miss even without the case
analysis. Global routing is the first stage whose wires show it.

.. list-table:: Worst slew (ps) and pins over a limit, 63886c1, slow corner
   :header-rows: 1

   * - Stage
     - ``scan_en``
     - ``test_mode``
     - ``rst_n``
     - ``trst_n``
     - core reset
   * - Placement (``3_3_place``)
     - 141.0
     - 15.6
     - 138.3
     - 96.8
     - 212.2
   * - Repair (``4_2_repair``)
     - 203.0
     - 21.0
     - 120.2
     - 95.4
     - 155.9
   * - Global routing (``5_1_global_route``, routed again)
     - 328.7, 8 pins
     - 173.0
     - 100.3
     - 103.9
     - 141.0
   * - Detailed routing (``5_2_route``, extracted)
     - 330.0, 8 pins
     - 180.5
     - 106.7
     - 84.3
     - 138.0
   * - ECO (``5_3_eco``)
     - 291.8
     - 180.5
     - 106.7
     - 84.3
     - 138.0

The worst net at global routing and after it is ``net774`` (8 SE pins,
``rebuffer774``), which the placement estimate put at 192.9 ps.

Fix
---

``flow/common.tcl`` now holds the case analysis procedure that the ECO stage
had, and ``repair_limits`` wraps every ``repair_design`` of the flow
(placement, repair after the tree, global routing, ECO) with the case
analysis lifted. Each stage from placement on reports the five trees with
``report_control_trees`` into ``reports/trees_STAGE.txt``: ``scan_en``,
``test_mode``, ``rst_n`` and ``trst_n`` from their ports through buffers and
inverters, and the core resets (``rst`` and ``rst_early`` of the reset
synchroniser, which ``test_mode`` selects) from the outputs of the logic that
``test_mode`` reaches. The report counts a tree's pins that the timer lists
as slew, load or fanout violators in any scene. ``make control_trees``
prints every stage's table and fails when the ECO stage's entry report
(``trees_route.txt``, extracted wires) counts a miss. It fails on the report
of 63886c1's routed layout (``tests/cases/trees_route_63886c1.txt``)::

   control_trees FAIL: pins over a limit at the ECO stage's entry: scan_en 8 (worst slew 330.0 ps)

Result
------

The flow of 6a6dd20 (this fix alone) repaired ``net774`` at global routing
(285.9 ps after the stage's repair), and its ECO stage found nothing to do:
``Ends missing setup: 0, hold: 0; slew and load limits broken: 0``. The final
flow of 2fbd396 (with the clock tree change of ``runs/clock_tree.rst``)
gives, from ``make control_trees``:

.. list-table:: Worst slew (ps) after each stage, 2fbd396, slow corner; no pin over a limit at any stage
   :header-rows: 1

   * - Stage
     - ``scan_en``
     - ``test_mode``
     - ``rst_n``
     - ``trst_n``
     - core reset
   * - Placement
     - 141.0
     - 15.6
     - 138.3
     - 96.8
     - 212.2
   * - Clock tree
     - 141.0
     - 15.6
     - 138.3
     - 96.8
     - 212.2
   * - Repair
     - 180.0
     - 21.0
     - 120.5
     - 95.4
     - 134.0
   * - Global routing
     - 281.7
     - 189.2
     - 94.1
     - 98.7
     - 118.7
   * - Detailed routing (ECO entry)
     - 296.2
     - 213.6
     - 104.3
     - 79.5
     - 118.2
   * - ECO
     - 296.2
     - 212.9
     - 104.3
     - 79.5
     - 118.2

::

   control_trees PASS: no test or reset tree pin over a limit at the ECO stage's entry (worst slew 296.2 ps)

The ECO stage of 2fbd396 found no slew or load limit broken anywhere on
entry; its one round was for hold (``runs/clock_tree.rst``).

Not covered
-----------

The placement estimate still reads these nets optimistically, so a tree
that placement builds may break a limit only once routed; global routing is
the stage that catches it. The slew figure is the first scene of the last
mode read (slow corner); misses are counted over every scene.
