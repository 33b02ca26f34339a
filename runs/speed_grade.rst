Speed grade of release 1.2: 769 ps
===================================

Release 1.2 closes the block at 769 ps (1.30 GHz) in ``func`` and ``mbist``,
setup and hold at SS and hold also at FF. Every figure below names the layout
that it comes from; the runs are listed at the end of this record with what
each decided. Slack is in ps.

How the classes are timed
-------------------------

``scripts/speed_classes.tcl`` times one layout in one mode at one corner, in
a session of its own, with the flow's extraction (the SPEF of the ECO stage,
or of the views, from the kit's ``rcx_patterns.rules``). The SDC is read
again once the wires are in, so that the port budgets count from the mean
clock arrival of the extracted tree (read before the wires, the flow had
placed that mean 13 ps early; see "Flow fix: port budgets" below). Each
timed endpoint counts once, in the class of its worst path: by its start
where that is an SRAM, a port or the TAP clock, otherwise by the unit of its
end. For the worst setup path of each class the report gives its start and
end, the launch (clock and clock-to-output included), the cells after the
start with their delay, and the delay in wires.

Measure first: the layout of release 1.1 at 769 ps
---------------------------------------------------

The final layout of release 1.1 (commit 2714496, ``6_final`` sha256
bb9af8b3ab68, with the SPEF of its views) timed with the constraints at
769 ps. ``func`` and ``mbist`` give the same table at SS; ``shift`` (10 ns)
meets setup by more than 1.6 ns in every class. Hold at SS is at least
+28.6 ps and at FF at least +7.6 ps in every class and mode, as at 909 ps,
since hold does not depend on the period.

.. list-table:: Release 1.1's layout at 769 ps, SS, func and mbist
   :header-rows: 1

   * - Class
     - Ends
     - Failing setup
     - Worst setup
     - Worst hold, FF
     - One worst setup path: cells after the start (delay), wires
   * - SRAM outputs into the lanes
     - 113
     - 0
     - +55.8
     - +159.1
     - odd window ``rd_out[0]`` to its BIST fail bit: 9 cells (399.5), 11.7
   * - Issue slot choice
     - 2,352
     - 34
     - -26.1
     - +8.6
     - ``slot_offset[3]`` to ``issue_repeat``: 16 cells (638.8), 15.0
   * - Hash bucket read-modify-write
     - 5,273
     - 11
     - -39.8
     - +8.2
     - ``stage4_pos[1]`` to ``lookup_source[0]``: 17 cells (634.8), 9.9
   * - Alignment, compare and match
     - 4,644
     - 0
     - +6.0
     - +8.3
     - ``align_length[1]`` to ``result_count[0]``: 10 cells (551.3), 35.0
   * - Huffman code and packer
     - 13,563
     - 61
     - -48.1
     - +7.6
     - ``bit_count[1]`` to ``merge_first_last``: 18 cells (657.1), 7.2
   * - Lane input stage and window
     - 18,118
     - 0
     - +7.4
     - +8.0
     - ``bist_active`` to an even window ``wd_in``: 9 cells (545.3), 24.8
   * - Context store and dispatcher
     - 3,478
     - 2
     - -10.0
     - +8.6
     - ``evict_index[2]`` to ``held_target[4]``: 17 cells (613.7), 5.6
   * - Merger
     - 746
     - 29
     - -18.6
     - +11.1
     - lane 2 queue ``held_count[3]`` to ``out_data[48]``: 15 cells (583.7), 17.8
   * - Ingress inputs (``in_*`` to registers)
     - 238
     - 0
     - +6.6
     - +16.5
     - ``in_type[1]`` to ``skid_bytes[4]``: 8 cells (330.9, two hold buffers), 3.5
   * - ``in_ready`` output
     - 1
     - 0
     - +184.3
     - +42.2
     - register to port: 2 cells
   * - Egress outputs (registers to ``out_*``)
     - 145
     - 0
     - +19.6
     - +16.3
     - ``out_data[27]``: 4 cells (164.3, a hold buffer among them), 1.4
   * - ``out_credit`` input
     - 4
     - 4
     - -17.0
     - +19.3
     - ``out_credit`` to ``credits[2]``: 6 cells (216.5, a hold buffer among them), 2.4
   * - Clock-gate enables
     - 3,839
     - 0
     - +12.3
     - +30.3
     - ``cmd_valid[2]`` to an inferred gate's ``ENA``: 14 cells (515.4), 17.5
   * - BIST and TAP crossings
     - 176
     - 0
     - +138.7
     - +13.6
     - ``element[0]`` to ``bist_invert``: 12 cells (463.4), 3.2
   * - Reset and scan
     - 9
     - 0
     - +578.9
     - +13.7
     - reset synchroniser stages
   * - Other (BIST clear)
     - 16
     - 0
     - +268.8
     - +14.0
     - ``rst`` to ``bist_clear``: 9 cells (303.0), 17.5

141 ends miss setup, all in the lanes' logic, the dispatcher, the merger and
the ``out_credit`` input. The internal misses are depth of logic (15 to 18
cells, under 18 ps of wire): the netlist was mapped for 909 ps, and gatesyn
maps only as fast as its target asks. The ``out_credit`` input has 287 ps
inside the block (455 ps outside, 27 ps uncertainty), in which five to six
gates of the credit counter and a hold buffer lie.

Synthesis at 769 ps
-------------------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Cell area (synthesis)
     - Estimate's worst internal path
   * - Release 1.1 RTL at 909 ps (release 1.1)
     - 68,724
     - 23,396
     - 33,188.0 um2
     - ``slot_offset[3]`` to ``issue_repeat``, -13.1 ps against 909
   * - Release 1.1 RTL at 769 ps
     - 68,794
     - 23,396
     - 33,283.9 um2
     - ``slot_offset[3]`` to ``issue_repeat``, -4.4 ps against 769
   * - Release 1.2 RTL (credit register) at 769 ps
     - 69,017
     - 23,397
     - 33,320.8 um2
     - ``slot_select[0]`` to ``issue_repeat``, -10.3 ps against 769

The estimate's overall worst path is a port path in all three (``in_ready``
at 769 ps, ``out_data[105]`` at 909 ps, 23 to 26 ps short), which the layout
meets by some 200 ps: the estimate places a 180 ps tree at the port
register's clock. Cell area counts macros.
