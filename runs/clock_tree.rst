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

Release 1.1: lane branch and SRAM clock lead
--------------------------------------------

At the 1.1 candidate (63886c1) the SS skew was 69.1 ps against 1.0's 50.3.
Lane 0's branch ended 20 ps early (``Branch lane0: mean arrival 313.8 ps
after 1 delay buffers``; a second BUFx12 overshot the latest branch by more
than 5 ps), and its window macros were clocked 35 ps ahead of their
registers (278.9 ps against a mean of 313.9 ps), because the one SRAM clock
buffer size could reach no source nearer the target within 60 um.

The tree stage now tries a whole delay buffer that overshoots in six smaller
sizes and keeps the one that ends nearest the latest branch within the
5 ps, and chooses each SRAM clock buffer among seven sizes (BUFx24 to BUFx3)
and every buffer of the macro's own tree within 80 um, keeping the pair that
clocks the macro nearest to 10 ps ahead of its registers' mean (178906c).

The fix of ``runs/test_trees.rst`` moved one buffer and two sizes at
placement, and the tree builder's lane trees then came out about 337 ps
late at the estimate, with no early branch: lane 0 took two whole delay
buffers and no trim was needed. The comparison below is therefore made on
that placement (6a6dd20) with and without the change. The tree stage is
read with ``scripts/clock_tree.tcl`` on ``4_1_cts`` (placement estimates),
the final layout on ``6_final`` (extracted).

.. list-table:: Insertion and skew (ps), SRAM clock pins included
   :header-rows: 1

   * - Layout
     - SS
     - TT
     - FF
     - Hold buffers
   * - Tree stage, without the change (6a6dd20)
     - 357.9 / 54.3
     - 278.7 / 44.3
     - 235.0 / 38.9
     -
   * - Tree stage, with the change (178906c)
     - 356.4 / 37.2
     - 276.4 / 29.1
     - 233.6 / 29.4
     -
   * - Final, 63886c1 (release 1.1 candidate)
     - 336.9 / 69.1
     - 258.8 / 52.7
     - 218.0 / 45.7
     - 3,249 (215.3 um2)
   * - Final, without the change (6a6dd20)
     - 344.5 / 57.7
     - 268.0 / 47.8
     - 225.6 / 42.1
     - 3,954 (260.3 um2)
   * - Final, with the change and the ECO hold floor (2fbd396)
     - 342.5 / 42.3
     - 267.7 / 36.6
     - 227.0 / 35.1
     - 4,816 (318.2 um2)

At the tree stage the SS skew fell by 17.1 ps and the insertion fell at
every corner, so the change is kept. On the final layout the FF insertion
is 1.4 ps above the run without it, and the SS insertion (342.5 ps) is
5.6 ps above the candidate's, because of the later lane trees, not of this
change.

The SRAMs now lead their registers by about 10 ps, as ``macro_clock_lead``
asks, where before most led by 20 to 35 ps. That costs hold buffers at the
macro inputs (1,184 against 694 without the change, ``make hold_buffers``).
The ECO stage of the same run also gave 476 hold buffers: sign-off read
hold at +0.29 ps in shift mode at FF on the layout of 178906c (flow 0.2 ps),
so ends under 1.5 ps now get an ECO round with the 3 ps margin (2fbd396).

A lead of 20 ps (same flow, ``macro_clock_lead 20``) was also run. It gave
4,273 hold buffers (277.0 um2) and a final 340.6 / 42.7, 263.8 / 33.2 and
223.8 / 35.7 ps, but at the tree stage an SS insertion of 358.5 ps, 0.6 ps
above the run without the change, so it was not kept.
