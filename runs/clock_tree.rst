Clock tree
==========

The clock tree stage (``flow/cts.tcl``) was built up over six trial runs on
the placed database, each measured with ``scripts/clock_tree.tcl`` at the
slow corner on placement estimates. The figures are the insertion delay from
the ``clk`` pin to every register and SRAM clock pin (mean and maximum) and
the skew over all of them. The targets are 350 ps and 80 ps.

Stock tree
----------

The tree builder alone, from the ``clk`` pin, gave 336 to 370 ps by its own
report and put the SRAMs on a tree of their own. It misses 350 ps and does not
follow the plan (no trunk, no lane gates at the branch point).

Designed tree
-------------

The stage builds a trunk from a buffer above the ``clk`` pin up the channel
line on M7 to the middle of lane 1's windows, moves the three lane gates and
a buffer for the shared units there, and builds a tree below each of them.
The first trials:

.. list-table::
   :header-rows: 1

   * - Trial
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
     - Cause of the worst sinks
   * - Trees on every inferred gate's output
     - 340.0
     - 470.6
     - 212.3
     - a buffer behind each of 4,317 gates with 4 to 7 registers (5,014 buffers)
   * - Trees on the lane and shared roots only
     - 333.2
     - 418.0
     - 146.5
     - 247 register clock pins over 60 ps of slew, all behind gates whose
       registers spread up to 160 um
   * - Larger buffers, no waiting for hold
     - 307.9
     - 374.2
     - 100.2
     - the lane and shared trees end up to 40 ps apart
   * - Copies of the spread gates, branches balanced
     - 320.4
     - 341.2
     - 57.3
     - lane 2's tree is the slowest
   * - Leaf clusters of 40 sinks within 60 um
     - 320.6
     - 339.5
     - 56.2
     - none over the targets

A synthesised gate drives the registers of one enable, and some enables
(``u_align.align_source``, ``u_match.continue_pos`` and others) hold bits
placed across a whole stripe. Such a net had up to 228 ps of slew at its
registers. The stage now copies each gate whose registers span more than
20 um (half perimeter) beside each group of them: 152 gates gave 215 copies,
every register stays behind its enable, and the share of gated flops does not
change. Inverters in place of buffers were tried and made lane 2 slower
(348.6 ps mean); a branch trunk from each lane gate to the middle of its
stripe shortened the lane trees by 30 ps but the gate's drive of the 100 um
branch cost more, and both were dropped.

Each lane tree and the shared tree are built by their own call of the tree
builder, which balances each but not one against another. The stage then
measures each branch's mean register arrival and puts buffers at the root of
the earlier branches (two on the shared branch in the final run). The SRAM
clock pins are taken off the net before the tree is built. Each then gets a
buffer beside its pin, fed from the tree buffer whose arrival comes nearest
10 ps before the lane's registers; they land 15 to 35 ps before them, which
eases their 50 ps hold.

Final tree
----------

On the routed block, with extracted wires (``make clock_report``, one session
a corner; SRAM clock pins included):

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
     - Verdict
   * - SS
     - 302.7
     - 317.5
     - 50.1
     - PASS
   * - TT
     - 233.6
     - 248.5
     - 41.3
     - PASS
   * - FF
     - 195.4
     - 211.2
     - 38.3
     - PASS

The earliest sinks are the SRAM clock pins (267.5 ps at SS), the latest a
register of lane 0's window accumulator. The report was seen to fail on the
placed database, whose clock nets have no tree (33.9 ns of insertion delay on
unbuffered wires).

Trunk rule
----------

A rule of twice the width and spacing was asked for on the trunk. The router
wrote such wires as taper at the least width and without the spacing::

    [WARNING DRT-9973] Wires of wide rules on M2 M3 M4 M5 M6 M7 keep the least
    width and are written as taper, without the rule's spacing, since the cuts
    under them have to be as wide as the metal, or the layer's table of widths
    lacks theirs.

The kit's width table on M4 to M7 has no width of twice the least, and its
rules M5.W.3 and M7.W.3 bar even multiples. The trunk rule is now double
spacing at the least width, which the router kept over all but 7 um near the
pins. The trunk runs 152 um on M7.

Scan order
----------

With the chains stitched by place before the tree, the post-tree repair needed
10,493 hold buffers at the fast corner (with 5 ps of margin), nearly all on
scan inputs whose chain neighbour hangs on another branch. The stage now
walks the tree from the ``clk`` pin and orders each chain's registers as the
walk meets them, keeping each chain's registers and its last register. The
same repair then inserted 1,979 hold buffers.

.. list-table::
   :header-rows: 1

   * - Chain order
     - Hold buffers after the tree
     - Cell area (um2)
   * - By place
     - 10,493
     - 41,179
   * - Along the clock tree
     - 1,979
     - 40,620
