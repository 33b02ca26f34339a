Runs
====

One row for each layout run that decided something. Slacks are at SS in func
mode (ps), with ideal clocks before the tree; hold is the worst hold slack;
area is the standard-cell area that the stage reports. Records of the runs
are beside this file. From the clock tree on, slacks are on extracted wires,
hold is the worst of every mode at both corners, DRC counts the router's own
violations, and cells leave out taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Record
   * - First placement
     - (working tree)
     - 3_3_place
     - -117.1
     - -2,866
     - n/a
     - n/a
     - n/a
     - 79,917
     - first_placement.rst
   * - Issue logic reworked
     - (working tree)
     - 3_3_place
     - -79.0
     - -825
     - +11.1
     - n/a
     - n/a
     - 78,406
     - first_placement.rst
   * - Trial netlist
     - 6d2e8dd
     - 3_3_place
     - -18.7
     - -18.7
     - +11.2
     - n/a
     - n/a
     - 78,175
     - placed_timing.txt
   * - Clock tree to GDS, chains by place
     - 2916a14
     - 6_final
     - +70.3
     - 0
     - +3.0
     - 0
     - 0
     - 99,866
     - clock_tree.rst
   * - Chains along the clock tree
     - 2916a14
     - 6_final, views
     - +84.7
     - 0
     - +6.0
     - 0
     - 0
     - 89,414
     - route.rst
   * - Grid reworked for static drop
     - 2916a14 (flow a758e9e)
     - 6_final, views
     - +80.5
     - 0
     - +1.8
     - 0
     - 0
     - 88,803
     - grid.rst
   * - Clean checkout, make signoff
     - 2916a14 (flow bd7c8e8)
     - 6_final, views, sign-off
     - +80.5
     - 0
     - +1.8
     - 0
     - 0
     - 88,803
     - closure.rst
   * - Clock gates kept to single height (trial 1)
     - 2916a14 (flow 021f0c4)
     - 6_final
     - +92.0
     - 0
     - +1.1
     - 1
     - 0
     - 88,349
     - area_recovery.rst
   * - Clock gates ICGx4 and ICGx5 only (trial 2)
     - 2916a14 (flow trial)
     - 6_final
     - +82.5
     - 0
     - +0.8
     - 4
     - 0
     - 88,269
     - area_recovery.rst
   * - Two input-queue entries, ten-byte payloads
     - a10cd90
     - 6_final
     - +81.8
     - 0
     - +4.9
     - not kept
     - not kept
     - 81,236
     - area_recovery.rst
   * - Lane queue of 6 entries
     - 3b9ed3e
     - 6_final
     - +66.1
     - 0
     - +4.9
     - not kept
     - not kept
     - 74,691
     - area_recovery.rst
   * - Lane queue of 10 entries, RTL freeze of 1.1
     - d59c8af (flow a89622f)
     - 6_final, views
     - +57.4
     - 0
     - +5.5
     - 0
     - 0
     - 77,250
     - area_recovery.rst
   * - ECO counts limits with the case analysis lifted
     - d59c8af (flow 63886c1)
     - 6_final, views
     - +57.4
     - 0
     - +5.5
     - 0
     - 0
     - 77,250
     - release.rst
   * - Test and reset trees repaired with the case analysis lifted
     - 343f00a (flow 6a6dd20)
     - 6_final
     - +84.7
     - 0
     - +3.8
     - 0
     - 0
     - 77,964
     - test_trees.rst
   * - SRAM clock buffers chosen by size and source, lead 10 ps; ECO hold floor 1.5 ps
     - 343f00a (flow 2fbd396)
     - 6_final, views
     - +91.9
     - 0
     - +7.6
     - 0
     - 0
     - 78,844
     - clock_tree.rst
   * - Release 1.1, clean checkout, ``--release``
     - 343f00a (2714496)
     - 6_final, views, sign-off
     - +91.9
     - 0
     - +7.6
     - 0
     - 0
     - 78,844
     - release.rst
   * - Flow of 2fbd396 with an SRAM clock lead of 20 ps (not kept)
     - 343f00a (flow trial)
     - 6_final
     - +77.4
     - 0
     - +7.5
     - 0
     - 0
     - 78,281
     - clock_tree.rst
   * - Speed grade A: netlist at 769 ps, flow of release 1.1
     - 343f00a (working tree at ed70082)
     - 6_final
     - +29.8
     - 0
     - +1.9
     - 0
     - 0
     - 80,015
     - speed_grade.rst
   * - Speed grade B: A with the egress registers and the credit counter fenced at the east pins
     - 343f00a (flow trial)
     - 6_final
     - +2.5
     - 0
     - +3.6
     - 0
     - 0
     - 79,086
     - speed_grade.rst
   * - Speed grade C: A with setup repair before the tree
     - 343f00a (flow trial)
     - 6_final
     - +28.2
     - 0
     - +5.0
     - 0
     - 0
     - 78,931
     - speed_grade.rst
   * - Speed grade D: C with the egress registers fenced, counter left out; ECO hold floor 3 ps
     - 343f00a (flow trial)
     - 6_final
     - +12.5
     - 0
     - +3.0
     - 0
     - 0
     - 78,096
     - speed_grade.rst
   * - Speed grade F: D with the SDCs read again on the wires and a register on ``out_credit``
     - b587dff
     - 6_final
     - +41.0
     - 0
     - +3.3
     - 0
     - 0
     - 78,503
     - speed_grade.rst
   * - Release 1.2, clean checkout, ``--release``
     - b587dff (6d8335d)
     - 6_final, views, sign-off
     - +41.0
     - 0
     - +3.3
     - 0
     - 0
     - 78,503
     - release.rst
   * - TAP and BIST repair, core sized from the netlist (working tree)
     - b540cc8
     - 5_3_eco (fill stopped, DPL-0050)
     - +49.2
     - 0
     - +3.4
     - 0
     - 0
     - 77,722 (4.16% SLVT)
     - tap_bist.rst
   * - TAP and BIST repair, release 1.2's core
     - b540cc8 (62afc4f)
     - 6_final, views
     - +22.1
     - 0
     - +5.2
     - 0
     - 0
     - 78,035
     - tap_bist.rst
   * - Release 1.2.1 record run, clean checkout, ``--record``
     - b540cc8 (7118e2b)
     - 6_final, views, sign-off
     - +22.1
     - 0
     - +5.2
     - 0
     - 0
     - 78,035
     - release.rst
   * - Release 1.2.1, clean checkout, ``--release``
     - b540cc8 (1132660)
     - 6_final, views, sign-off
     - +22.1
     - 0
     - +5.2
     - 0
     - 0
     - 78,035
     - release.rst

Bench runs that decided something have records of their own beside the
table: ``lane_queue.rst`` sizes the lane queue from the issue bound, and
``queue_bound.rst`` adds the bench run that fills every lane queue with the
bound at its depth, which catches mutants 26 and 27 of release 1.1.
