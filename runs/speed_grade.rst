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

Runs
----

Each run is the whole flow from the netlist at 769 ps to the routed and
extracted block, in a build folder of its own, with the settings of the
commit named. Setup is the worst of ``func`` and ``mbist`` at SS and hold the
worst of every mode at FF, by ``speed_classes.tcl`` on the run's final
layout (SDC read again on the wires; the flow's own figure in brackets).
Cells are the logic cells of the final stage (``reports/vt_share.txt``);
no run used an SLVT cell, as the LVT repair met every stage's target first.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed (lever)
     - Placed setup
     - Setup at SS
     - Hold at FF
     - Cells
     - Decision
   * - A
     - Netlist synthesised at 769 ps, flow of release 1.1 with repair
       aimed at the SDC's period (repair at the new period)
     - -93.0
     - +21.3 (+29.8)
     - +1.9 (+1.9)
     - 80,015
     - Every class closes; ``out_credit`` is the thinnest (+21.3). Sign-off
       of this layout (``--only slack,electrical,clocks``) read setup
       +24.3 ps and hold -0.7 ps at an SRAM write-data pin at FF, where the
       flow read +1.9 ps: the ECO's hold floor was raised to 3 ps.
   * - B
     - A with the egress output registers, the credit counter (the first
       registers that ``out_credit`` reached) and the egress port buffers in
       a fence at the east pins (floorplan)
     - -98.5
     - +3.4 (+2.5)
     - +3.5 (+3.6)
     - 79,086
     - Egress outputs gain (+45.5 to +59.2) but ``out_credit`` loses 18 ps
       (+21.3 to +3.4): the counter's next state also takes the merger's
       send, and hold repair on the input takes the setup back. The counter
       leaves the fence.
   * - C
     - A with setup repair before the clock tree (repair at every stage)
     - +9.5
     - +24.8 (+28.2)
     - +2.3 (+5.0)
     - 78,931
     - Kept: the placed bar is met, the tree starts from -364 ps in place
       of -221 ps with a total of -6,904 ps in place of -90,197 ps, and
       the layout has 1,084 cells fewer.
   * - D
     - C with the egress output registers and port buffers in the fence,
       the counter left out (floorplan)
     - +25.1
     - +6.0 (+12.5)
     - +4.9 (+3.0)
     - 77,858
     - Before its ECO round D met setup by about +20 ps and egress outputs
       by +64.9 ps, the most of any run. With the hold floor at 3 ps the ECO
       put a hold buffer on the ``out_credit`` path, which the flow read at
       +12.5 ps and a session of its own at -0.8 ps: the flow's SDC took
       the mean clock arrival before the wires were in (13 ps early).
   * - E
     - D with every stage reading its SDCs again on its wires (flow fix)
     - as D (D's placement)
     - +2.8 at the repair stage
     - +5.0 at the repair stage
     - stopped
     - With the mean right, hold repair at FF and setup at SS squeeze the
       ``out_credit`` input to +2.8 ps at the repair stage: the credit
       counter's five gates and a hold buffer share 287 ps. Stopped after
       the repair stage; the RTL lever follows.
   * - F
     - E with ``out_credit`` entering a register of its own at the east
       pins, inside the fence (RTL, ``rtl/jq_merge.sv``); netlist of the
       new RTL at 769 ps
     - +23.1
     - +41.0 (+41.0)
     - +3.3 (+3.3)
     - 78,503
     - Kept (commit b587dff): every class closes, ``out_credit`` at +84.5 ps.

Attempts by class
-----------------

Every class that missed 769 ps on release 1.1's layout closed in run A, the
first lever (synthesis and repair at the new period), and stayed closed:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.1 at 769 ps
     - A
     - C
     - F
   * - Issue slot choice
     - -26.1 (34 ends)
     - +31.3
     - +52.7
     - +41.0
   * - Hash bucket read-modify-write
     - -39.8 (11)
     - +53.3
     - +50.6
     - +56.9
   * - Huffman code and packer
     - -48.1 (61)
     - +52.0
     - +43.8
     - +55.8
   * - Context store and dispatcher
     - -10.0 (2)
     - +99.5
     - +114.2
     - +103.0
   * - Merger
     - -18.6 (29)
     - +43.3
     - +51.5
     - +63.1
   * - Egress outputs
     - +19.6
     - +45.5
     - +37.8
     - +68.0
   * - ``out_credit`` input
     - -17.0 (4)
     - +21.3
     - +24.8
     - +84.5
   * - Ingress inputs
     - +6.6
     - +32.7
     - +28.1
     - +60.6

The ``out_credit`` input took three physical attempts (A: repair at the new
period; B: the counter at the east pins; D and E: the counter left to the
placer with the egress registers fenced, and the port budgets timed from the
right mean) and stayed between +2.8 and +24.8 ps, moved by each round of hold
repair. The RTL lever, decided from this class's path before the freeze of
1.2, gives it a register at the pins: the path from the pin is a port buffer,
the register's reset gate and the hold buffers that FF needs, and the counter
takes the credit one cycle later. The bucket read-modify-write closes without
RTL: its read stays in the cycle after issue and its write in the fifth cycle
(G5), and ``full_load`` and ``starved`` run with the bank wrapper's access
assertion silent.

Flow fix: port budgets
----------------------

Each SDC takes the mean clock arrival at the registers as a reference pin
when it is read (``at_mean_arrival``). The flow read its SDCs before the
stage's wires were in, so at the ECO stage of run D the reference was 13 ps
earlier than the mean of the extracted tree: input paths looked 13 ps
better and output paths 13 ps worse than a session of their own showed.
Every stage now reads its SDCs again once its wires are in (placement
estimate, global routes or extraction) and times the wires again, and so do
``scripts/speed_classes.tcl`` and ``scripts/timing_classes.tcl``. On run D's
layout the ``out_credit`` path then reads +6.0 ps in the flow and in a session
of its own, against +12.5 ps before.

Outline
-------

The floorplan stage derives the core from the netlist that it reads, at 53%
utilisation with every flop at its scan twin's size and the 13 macros. The
netlist of the 1.2 RTL at 769 ps has 13,697 um2 of standard cells with scan
flops (release 1.1: 13,565 um2), 0.97% more: synthesis at the shorter period
maps faster, larger cells on the long paths, and the credit register adds
one flop. The core is 226.584 x 294.570 um (66,745 um2) and the die
230.904 x 298.890 um (69,015 um2), 254 um2 (0.37%) above release 1.1's
68,761 um2 and 3,909 um2 below the ceiling of 72,925 um2. The bump array
keeps its 50 um pitch, centred on the die, from (15.452, 24.445) um.

Exceptions at 769 ps
--------------------

The constraints of ``func`` and ``mbist`` hold no multicycle path. Their
exceptions at 769 ps:

.. list-table::
   :header-rows: 1

   * - Exception
     - At 769 ps
     - Its proof or assertion
   * - ``set_max_delay`` one core period from ``rst_n`` (to the reset
       synchroniser's first stage), ``set_false_path -hold`` from it
     - Bound moves from 909 to 769 ps, read from the period setting
     - The reset crossing of the sign-off's ``crossings`` check (two-flop
       synchroniser and one more flop) and the ``reset_core`` run
   * - ``set_max_delay`` one core period from ``tck`` to ``clk`` and from
       ``clk`` to ``tck``, ``set_false_path -hold`` both ways
     - Bounds move from 909 to 769 ps, read from the period setting
     - The synchroniser and qualified schemes of the ``crossings`` check;
       the ``tap`` and ``mbist`` runs read BIST status through the TAP
   * - ``set_max_delay`` 10 ns from ``trst_n``, ``set_false_path -hold``
       from it
     - Unchanged (half a TCK period)
     - The TAP reset scheme listed in ``signoff/joaquinite.toml``; the
       ``reset_tap`` run
   * - ``set_false_path`` from ``scan_in`` and to ``scan_out``
     - Unchanged
     - ``scan_en`` is 0 by case analysis in both modes, so the scan inputs
       of the flops are unused; ``make scan_chains`` shifts every chain in
       shift mode
   * - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - Unchanged
     - The definition of the modes
