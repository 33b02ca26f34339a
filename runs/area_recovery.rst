Area recovery for release 1.1
=============================

Release 1.0 signed off with 18,721 um2 of standard cells (``cell_area_um2``).
Release 1.1 must take at least 8% off, to 17,220 um2 or less, with every
requirement still met. The levers were judged at synthesis and on the bench
first and then in a whole layout run each, since the flow reaches a routed
and extracted database in 8 to 10 minutes.

Where the area was
------------------

The release 1.0 layout (``6_final.def`` sha256 6b013e284793), counted by
cell from the final netlist:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
   * - Scan flops (SDFHx1)
     - 27,662
     - 10,082.8
   * - Clock gates
     - 4,535
     - 3,172.6
   * - Logic from synthesis
     - 45,528
     - 4,441.9
   * - Setup repair buffers and inverters (``rebuffer*``)
     - 5,288
     - 427.2
   * - Hold buffers (``hold*``)
     - 4,030
     - 257.2

Synthesis puts in 4,320 ICGx1 gates (0.262 um2), each for at most seven
registers. The clock tree then sized 4,532 of them to ICGx8DC,
ICGx6p67DC and ICGx5p33DC, all 0.700 um2 and double height, with the
same 92 fF load limit as ICGx4 and ICGx5 (0.306 and 0.321 um2) and a clock
pin of 5.75 fF against 2.13 fF. Their area above that of the ICGx1 that
synthesis chose is 1,982 um2, 10.6% of the cell area. ``make hold_buffers`` counts the hold buffers by the class of
the pins they serve: register data 2,631 (168.3 um2), macro inputs 600
(40.4 um2), scan inputs 540 (31.7 um2), logic inputs 211, output ports 22,
chains to mixed ends 26. A further SRAM clock lead could save at most the
40 um2 at macro inputs, so it was not taken (review row A3).

Runs
----

Each row is a whole flow run from synthesis to the ECO stage; figures are the
flow's own on extracted wires (``reports/eco.txt``), ``make clock_report`` and
``make hold_buffers``. Cell area counts every cell but taps and fill, as the
sign-off's ``cell_area_um2`` does (the release 1.0 build gives 18,721.4 um2
both ways).

.. list-table::
   :header-rows: 1

   * - Run
     - Cells (um2)
     - Setup SS (ps)
     - Hold FF (ps)
     - Insertion SS (ps)
     - Skew SS (ps)
     - Hold buffers
   * - Release 1.0 (2916a14, flow bd7c8e8)
     - 18,721.4
     - +80.5
     - +1.8
     - 323.3
     - 50.3
     - 4,030
   * - 1.0 RTL, double-height gates kept out (trial 1)
     - 16,819.9
     - +92.0
     - +1.1
     - 336.9
     - 60.2
     - 3,673
   * - 1.0 RTL, gates ICGx4 and ICGx5 only (trial 2)
     - 16,878.4
     - +82.5
     - +0.8
     - 342.8
     - 46.3
     - 3,482
   * - Two input-queue entries, ten-byte payloads, gates of trial 1 (a10cd90)
     - 15,510.6
     - +81.8
     - +4.9
     - 336.8
     - 50.7
     - not counted
   * - And lane queue of 6 entries (3b9ed3e)
     - 13,686.8
     - +66.1
     - +4.9
     - 320.1
     - 48.6
     - 3,365
   * - And lane queue of 10 entries, RTL freeze 343f00a (flow a89622f)
     - 14,477.3
     - +57.4
     - +5.5
     - 336.9
     - 69.1
     - 3,249

Trial 1 left the synthesised netlist byte for byte as it was (sha256
a33595fed17f) and only kept the double-height gates out of the layout. The
tree then chose ICGx3 for most gates. Trial 2 also kept ICGx1 to ICGx3 out,
for the faster ICGx4 and ICGx5, and came out worse in setup, insertion and
area, so the flow keeps the double-height gates out and nothing else. In
trial 1 the SRAM clock pins lost most of their lead (the macro taps found no
tree buffer early enough within 60 um), and hold buffers at macro inputs
rose from 600 to 1,383; the later runs gave 830 and 548.

The lane queue was first cut to 6 entries, the smallest depth at which the
bench gives the figures of 16 (``runs/lane_queue.rst``). The peak demand is
9 beats, so the design takes 10. That costs 791 um2 against 6 entries, and
the RTL freeze still lies 22.7% below release 1.0.

At the freeze the SS skew is 69.1 ps against the 80 ps limit. Lane 0's tree
ends 20 ps before lane 1's: its branch got one delay buffer, and a second one
would have taken it more than 5 ps past the latest branch, which the flow
refuses because it would add to the insertion delay. The window macros of
lane 0 hang 35 ps ahead of their registers and give the earliest arrival,
267.8 ps. Insertion is 336.9 ps against 350.

Outline
-------

The floorplan stage sizes the core at 53% of the netlist's area with every
flop at its scan twin's size. At the RTL freeze that is 13,565 um2 of cells
and 21,674 um2 of macros, so the core is 226.152 x 294.030 um and the die
230.472 x 298.350 um (68,761 um2), against 233.010 x 302.940 um and
237.330 x 307.260 um (72,922 um2) in release 1.0. The bump array stays 5 x 6
at 50 um, now from (15.236, 24.175) um.

Sign-off of the layout
----------------------

``make signoff`` on a clean checkout of commit 63886c1 (``runs/release.rst``)
gave ``cell_area_um2`` 14,477.3 um2, 22.7% below release 1.0, with every
check passed but ``mutants`` (24 of 30 caught, bar 26). The first clean run,
of commit d4b9777, had also failed ``electrical`` on the scan enable tree;
the ECO stage of 63886c1 resized one inverter for it, which left the cell
area, the clock figures, the hold buffers, the timing abstract and the SRAM
budget as they were.
