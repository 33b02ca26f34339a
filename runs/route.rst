Clock tree to GDS
=================

The first complete run took the netlist of RTL commit 2916a14 from synthesis
to the GDS and the hand-off views (``make gds views clock_report``) in 15
minutes on a shared machine. The timing tables below come from the stages'
own sessions: every mode at the slow and fast corners, on estimated wires up
to detailed routing and on extracted wires after it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - func setup at SS (ps)
     - Hold, worst scene (ps)
     - Cell area (um2)
     - Time
   * - Clock tree (``4_1_cts``)
     - -107.7
     - -38.7
     - n/a
     - 21 s
   * - Repair after the tree (``4_2_repair``)
     - +62.8
     - +5.1
     - 40,569
     - 2 min 37 s
   * - Global routing (``5_1_global_route``)
     - +63.3, then +80.6 after repair
     - -3.4, then +5.4
     - 40,695
     - 2 min 54 s
   * - Detailed routing (``5_2_route``)
     - n/a
     - n/a
     - 40,695
     - 2 min 7 s
   * - ECO on extracted wires (``5_3_eco``)
     - +84.7, then +84.7
     - -1.1, then +6.0
     - 40,722
     - 1 min 44 s

Setup is met in every mode with LVT cells alone; the SLVT pass did not run,
and the final netlist has no SLVT cell (``make vt_mix``). The worst setup
path after the tree ran into lane 0's clock gate enable, which the gate at
the branch point must see before its early clock::

    Endpoint: g_lane[0].u_icg.u_cell (rising clock gating-check end-point)
    -226.2   slack (VIOLATED)      (first trial, before repair)

Repair buffered the enable across the 100 um from the north stripe; it has no
bearing on the final worst paths, which lie inside the lanes
(``u_huff.h_ctx`` to ``u_pack.merge_first_valid``, +84.7 ps).

Hold was repaired with 1,979 buffers after the tree, 2,089 more on the global
routes and 466 in the ECO round, in which one end missed hold on extracted
wires. The ECO round placed the new cells around the others, took the wires
off the 871 nets whose pins had changed, and routed them again with no
violation left.

Routing
-------

Signals use M2 to M7. Global routing used 17.5% of the resources, and its
rounds of rerouting ended with no edge over capacity::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Total          8373683       1464043           17.48%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (145.9, 205.2) (148.2, 207.5) um: 97% of what
    detailed routing can fill; 0.0% of the die is above 100%.

Detailed routing converged in 5 iterations to 0 violations, with 833,545 um of
wire. The trunk runs 152 um on M7.

Final figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells
     - 89,414 (78,168 after synthesis)
   * - Cell area
     - 40,722 um2, 58% of the core with the macros
   * - SLVT share
     - 0%
   * - Flops behind clock gates
     - 98.6% of 27,785
   * - Insertion delay, SS / TT / FF (max)
     - 317.5 / 248.5 / 211.2 ps
   * - Skew, SS / TT / FF
     - 50.1 / 41.3 / 38.3 ps
