Joaquinite-CMP releases
=======================

``joaquinite`` is the hard block that the chip places between the flow
classifier (west) and the crypto pipeline (east). Release 1.0.1 is
237.33 x 307.26 um on ASAP7; it runs at 909 ps (1.1 GHz) and compresses at
least 2.85 input bytes per cycle with twelve contexts active. A checkout
carries no tags, so each release is named by its commit as well.

.. list-table::
   :header-rows: 1

   * - Release
     - Tag
     - Commit
     - Layout
   * - 1.1 (not released)
     - none
     - 63886c1
     - ``6_final.def`` with sha256 beginning 7e1578853b4b,
       230.47 x 298.35 um
   * - 1.0.1 (current)
     - ``v1.0.1``
     - 26af591
     - the same as 1.0
   * - 1.0
     - ``v1.0``
     - 4c33108
     - ``6_final.def`` with sha256 beginning 6b013e284793

Release 1.1 (not released)
--------------------------

Release 1.1 recovers standard-cell area for the chip's eight engines. Its RTL
is frozen at commit 343f00a; its layout is that of commit 63886c1, a
core of 226.152 x 294.030 um (66,495 um2) and a die of 230.472 x 298.350 um
(68,761 um2), against 233.010 x 302.940 um and 237.330 x 307.260 um
(72,922 um2) in release 1.0. The sign-off's ``cell_area_um2`` is
14,477.3 um2, 22.7% below release 1.0's 18,721.4 um2.

It is not released. ``make signoff`` on a clean checkout of 63886c1 ended
in SIGNOFF OPEN (``make signoff`` itself ends with exit 0, since the miss is
a row of ``signoff/pending``): every check passed but ``mutants``, which
caught 24 of 30
mutants against the bar of 26. Two survivors miscount the lane queue's issue
bound where the locked testbench never fills a queue, and the bench cannot
change for this release (``doc/review.rst``). The interface is that of 1.0.1:
the same ports, pins in the same order, the same supply straps and bump pitch;
the outline, the pin spans and the bump origin change
(``doc/integration.rst``).

Release 1.0.1
-------------

Release 1.0.1 is commit 26af591, release 1.0 built clean. ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of it ended in SIGNOFF PASS
with 30 checks and exit 0. The design, the constraints and the
layout scripts are those of 1.0, and every stage writes the same DEF. It
differs from 1.0 in the project's own checks and in the integration notes:

- ``make signoff`` ends with exit 0. In 1.0 the idle-SRAM check of the final
  netlist stopped on its arguments.
- The timing abstract is compared with the flat block at SS, TT and FF, in the
  func and mbist modes, and the notes state which mode each view holds.
- ``make sram_budget`` gives the access time, setup and hold that compiled
  SRAM views may have for the block to close as laid out, and the notes give
  that budget.
- ``make hold_buffers`` counts the hold buffers by the class of the pins they
  serve.

Release 1.0
-----------

Release 1.0 is commit 4c33108. ``make signoff SIGNOFF_FLAGS=--release`` on a
clean checkout of it ended in SIGNOFF PASS, but one of the project's own
checks, the idle-SRAM check of the final netlist, stopped on its arguments,
so the command ended with exit 1. Release 1.0.1 replaces it.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of the release
commit, beside the locked limits, builds the block from its sources, runs the
whole sign-off with the release bars and then every own check of the final
layout. The run record of each release is ``runs/release.rst``.

Views
-----

``make signoff`` writes the views into ``build/views/`` of the checkout. The
integration notes list each file and how to use it.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - GDS
     - ``joaquinite.gds``
   * - LEF
     - ``joaquinite.lef``
   * - Liberty
     - ``joaquinite_slow.lib``, ``joaquinite_typical.lib``,
       ``joaquinite_fast.lib``
   * - Netlist
     - ``joaquinite.v``
   * - SPEF
     - ``joaquinite_slow.spef``, ``joaquinite_typical.spef``,
       ``joaquinite_fast.spef``
   * - SDC
     - ``joaquinite_func.sdc``, ``joaquinite_shift.sdc``,
       ``joaquinite_mbist.sdc``

The Liberty views and the LEF, timed between registers at the ports, give each
port group's slack within 2.9 ps of the flat block at SS, TT and FF. A trial route reaches all
318 signal pins of the LEF without a violation.

What you must arrange
---------------------

- Balance the clock against the block's mean latency: 308.5 ps at SS,
  238.0 ps at TT and 199.1 ps at FF, with at most 50.3 ps of spread.
- Land the bumps as the drop analysis assumed: 5 x 6 at 50 um pitch from
  (18.665, 28.63) um, 16 um pads over the M8 and M9 strap pairs. The block
  uses 1.24% of the 3% static drop at 1.25 times full load.
- Apply the 5% cell-delay derates to the block's Liberty instance, and give
  the outputs their outside load only.
- Reset the egress receiver's credit count with the same ``rst_n``.
- Keep your routing off M1 to M7 over the outline.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Throughput, full load
     - 2.886 bytes per cycle
   * - Setup at SS, hold at FF
     - +91.5 ps, +2.1 ps
   * - Clock insertion, skew (SS, TT, FF)
     - 323.3, 252.4, 214.5 ps; 50.3, 40.7, 38.0 ps
   * - Power, full load, one lane, idle
     - 117.06, 51.31, 18.75 mW (standard cells 65.25, 23.71, 3.26 mW)
   * - Static drop at full load, VDD and VSS
     - 0.99% and 0.92%
   * - Cells, synthesis and routed
     - 78,168 and 88,803

Known weaknesses
----------------

- The SRAM macros have a typical-only timing view, no layout and no power
  model beyond their Liberty. Every SRAM path at SS and FF, the thinnest hold
  check (+1.8 ps at a window macro's write data at FF), the power and the
  drop are estimates. The 256x64 macro's Liberty gives 3.1 mW, twice the
  specification's 1.5 mW.
- Hold at FF is +2.1 ps, with the 10 ps hold uncertainty inside.
- The drop analysis assumes a 16 um bump pad. With one feed point per bump
  the estimate is 1.46%.
- The power analysis counts no glitches, and the drop analysis is static.
  Current density is not judged.
- The Liberty views hold the func mode, which equals mbist at the ports. No
  view holds scan shift, which you time from the netlist, the SPEF and the
  shift constraints.
- The SRAM timing budget assumes the kit's pin positions, pin loads and flat
  arcs.
- DRC runs on 149 of the die's 744 windows a draw. Three draws passed.
  Sixteen rules that stock blocks break are not judged. ASAP7 has no LVS
  deck, so LVS traces metal to the cells' pins and extracts no device.
- Mutants that no check at the ports can reach stay as survivors, listed in
  the review record.
- The memory BIST's fault entries fail the RTL bench. On the final netlist
  a stuck cell in the context store or in a hash bank sets exactly that
  macro's fail bit; the window macros' model has no such switch.
