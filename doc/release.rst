Joaquinite-CMP releases
=======================

``joaquinite`` is the hard block that the chip places between the flow
classifier (west) and the crypto pipeline (east). Release 1.2.1, the TAP and
BIST repair of release 1.2, is 230.90 x 298.89 um on ASAP7 and runs at
769 ps (1.30 GHz), within the seven-engine limit of 798 ps, as release 1.2
does. Release 1.1 is 230.47 x 298.35 um and runs at 909 ps (1.1 GHz). All
three compress at least 2.85 input bytes per cycle with twelve contexts
active. A checkout
carries no tags, so each release is named by its commit as well.

.. list-table::
   :header-rows: 1

   * - Release
     - Tag
     - Commit
     - Layout
   * - 1.2.1 (current)
     - ``v1.2.1``
     - 1132660
     - ``6_final.def`` with sha256 beginning 07b44efc824f,
       230.90 x 298.89 um
   * - 1.2
     - ``v1.2``
     - 6d8335d
     - ``6_final.def`` with sha256 beginning decf189e53fc,
       230.90 x 298.89 um
   * - 1.1
     - ``v1.1``
     - 2714496
     - ``6_final.def`` with sha256 beginning bb9af8b3ab68,
       230.47 x 298.35 um
   * - 1.0.1
     - ``v1.0.1``
     - 26af591
     - the same as 1.0
   * - 1.0
     - ``v1.0``
     - 4c33108
     - ``6_final.def`` with sha256 beginning 6b013e284793,
       237.33 x 307.26 um

Release 1.2.1
-------------

Release 1.2.1 is the TAP and BIST repair of release 1.2, commit 1132660
(tag ``v1.2.1``, RTL change b540cc8). ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of 1132660 beside the locked
limits, with an empty build folder, ended in SIGNOFF PASS with 30 checks and
exit 0, and rebuilt the record run's layout (``runs/release.rst``, "Release
1.2.1 run"). Two faults of the TAP's side of the TCK/core crossing
are mended:

- A core reset during BIST reads aborted in MBIST_STATUS until the request
  is written 0, whether TCK ran at the time or not. In 1.2 it read 0x0000
  when TCK was stopped, or when the reset came within about one TCK period
  of the start.
- MBIST_CTRL and the instruction register take a new value on the falling
  edge of TCK in Update-DR and Update-IR, as IEEE 1149.1 has it. In 1.2 they
  did so half a TCK later, so a request written just before a core reset
  started a whole BIST after it, and a write with TCK stopped low in
  Update-DR took no effect.

``done`` now rises on the edge at which the last compare sets the fail bits,
one core cycle later than in 1.2; nothing else at the ports changes. The
interface specification (TAP) and the plan (Core reset alone, BIST entry)
state the behaviour. The ``tap`` bench run has four new cases that fail on
1.2's RTL and pass on this one (``runs/tap_bist.rst``).

The block was laid out again by the flow, in release 1.2's outline: the
ports, the pins, the supply straps and the bump feed points are those of
1.2. The cells, the clock tree and the wires are new, so the clock latency,
the timing abstract, the drop, the power and the SRAM budget of the
integration notes are those of this layout. The record run (``make
signoff`` with ``--record`` on a clean checkout of 7118e2b) ended in SIGNOFF
PASS with 29 checks and exit 0: setup +25.1 ps at SS, hold +4.8 ps at FF,
no SLVT cell, 78,035 cells (``runs/release.rst``, "Record run of 7118e2b").

Release 1.2
-----------

Release 1.2 is the 1.3 GHz speed grade, commit 6d8335d (tag ``v1.2``); its
TAP has the two faults that 1.2.1 mends.
``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of 6d8335d
beside the locked limits, with an empty build folder, ended in SIGNOFF PASS
with 30 checks and exit 0, and rebuilt the record run's layout
(``runs/release.rst``, "Release 1.2 run"). In it the core clock of ``func`` and
``mbist`` is 769 ps, with the same 27 ps setup and 10 ps hold uncertainty and
the same port budgets in ps. Its RTL is frozen at commit b587dff, whose one
change is a register that ``out_credit`` enters at the east pins, so the
block counts a returned credit one cycle later (interface specification,
Credits). Its design, constraints and flow are those of commit b3bed88;
the commits after it change text and records only. The core is
226.584 x 294.570 um (66,745 um2) and the die 230.904 x 298.890 um
(69,015 um2), 0.37% above
release 1.1's die, since synthesis at 769 ps maps larger cells on the long
paths. The pins keep their edges and order, the bumps their pitch; the pin
spans and the bump origin move with the outline (``doc/integration.rst``).

The egress output registers and the register of ``out_credit`` sit in a
fence at the east pins. Every stage repairs toward 769 ps, from placement
on, in LVT cells; no SLVT cell is used. The class table before and after and
every run that decided something are in ``runs/speed_grade.rst``.

Release 1.1
-----------

Release 1.1 recovers standard-cell area for the chip's eight engines. Its RTL
is frozen at commit 343f00a, and its release commit is 2714496, with a core
of 226.152 x 294.030 um (66,495 um2) and a die of 230.472 x 298.350 um
(68,761 um2), against 233.010 x 302.940 um and 237.330 x 307.260 um
(72,922 um2) in release 1.0. The sign-off's ``cell_area_um2`` is
14,589.4 um2, 22.1% below release 1.0's 18,721.4 um2.

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of 2714496
ended in SIGNOFF PASS with 30 checks and exit 0. The interface is that
of 1.0.1: the same ports, pins in the same order, the same supply straps and
bump pitch. The outline, the pin spans, the bump origin and the clock
latency change (``doc/integration.rst``).

Against the 1.1 candidate (63886c1), which missed only the mutants bar, the
release adds a bench run that fills every lane queue to the issue bound, the
repair of the scan enable and test mode trees in every layout stage, and a
clock tree whose SRAM clock buffers are chosen by size and source (SS skew
42.3 ps, was 69.1 ps).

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

The Liberty views and the LEF of release 1.2.1, timed between registers at
the ports, give each port group's slack within 0.41 ps of the flat block at
SS, TT and FF (0.32 ps in release 1.2, 0.8 ps in release 1.1, 2.9 ps in
release 1.0). A trial route reaches all 318 signal pins of the LEF without a
violation.

What you must arrange
---------------------

- Clock the block at 769 ps, and balance the clock against its mean
  latency: 315.0 ps at SS, 243.3 ps at TT and 203.5 ps at FF, with a spread
  of 40.5 ps at SS, 31.4 ps at TT and 26.0 ps at FF.
- Land the bumps as the drop analysis assumed: 5 x 6 at 50 um pitch from
  (15.452, 24.445) um, 16 um pads over the M8 and M9 strap pairs. The block
  uses 1.07% (VDD) and 0.95% (VSS) of the 3% static drop at 1.25 times full
  load.
- Apply the 5% cell-delay derates to the block's Liberty instance, and give
  the outputs their outside load only.
- Reset the egress receiver's credit count with the same ``rst_n``; a
  credit is counted one cycle after ``out_credit`` carries it.
- Keep your routing off M1 to M7 over the outline.

Figures
-------

Each column comes from one run (``runs/release.rst``). Release 1.2.1's
figures, here and in the other sections of these notes, are those of the
record run of 7118e2b, whose layout the release run of 1132660 rebuilt with the same
figures. Release 1.2's are those of the record run of b587dff, whose layout
the release run of 6d8335d rebuilt with the same figures. Release 1.1's are
those of the release run of 2714496 and release 1.0's those of the release
run of 4c33108. The synthesis cell counts are those of ``make synth`` on the
same commits.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1
     - Release 1.2
     - Release 1.1
     - Release 1.0
   * - Core clock
     - 769 ps
     - 769 ps
     - 909 ps
     - 909 ps
   * - Throughput, full load
     - 2.870 bytes per cycle
     - 2.870 bytes per cycle
     - 2.870 bytes per cycle
     - 2.886 bytes per cycle
   * - Setup at SS, hold at FF
     - +25.1 ps, +4.8 ps
     - +48.2 ps, +3.6 ps
     - +101.2 ps, +4.6 ps
     - +91.5 ps, +2.1 ps
   * - Clock insertion, skew (SS, TT, FF)
     - 337.3, 259.0, 215.4 ps; 40.5, 31.4, 26.0 ps
     - 322.9, 252.8, 214.1 ps; 32.4, 32.4, 34.2 ps
     - 342.5, 267.7, 227.0 ps; 42.3, 36.6, 35.1 ps
     - 323.3, 252.4, 214.5 ps; 50.3, 40.7, 38.0 ps
   * - Power, full load, one lane, idle
     - 117.18, 52.82, 20.70 mW (standard cells 56.26, 20.39, 2.56 mW)
     - 116.29, 52.44, 20.66 mW (standard cells 55.37, 20.00, 2.53 mW)
     - 98.90, 44.71, 17.81 mW (standard cells 47.19, 17.10, 2.31 mW)
     - 117.06, 51.31, 18.75 mW (standard cells 65.25, 23.71, 3.26 mW)
   * - Static drop at full load, VDD and VSS
     - 0.86% and 0.76%
     - 0.84% and 0.82%
     - 0.76% and 0.71%
     - 0.99% and 0.92%
   * - Cells, synthesis and routed
     - 68,978 and 78,035
     - 69,017 and 78,503
     - 68,724 and 78,844
     - 78,168 and 88,803
   * - ``cell_area_um2``
     - 14,620.0 um2
     - 14,673.6 um2
     - 14,589.4 um2
     - 18,721.4 um2

Known weaknesses
----------------

- The SRAM macros have a typical-only timing view, no layout and no power
  model beyond their Liberty. Every SRAM path at SS and FF, the thinnest hold
  check (a window macro's write data at FF: 4.8 ps to spare in the sign-off,
  5.2 ps in the SRAM timing budget), the power and the drop are estimates.
  At 769 ps the 256x64 macro's Liberty gives about 3.65 mW, twice the
  specification's 1.8 mW.
- Hold at FF is +4.8 ps at a window macro's write data, with the 10 ps hold
  uncertainty inside; the flow's extraction has read such hold up to 2.6 ps
  better than the sign-off's, so its last stage repairs any end under 3 ps.
- The drop analysis assumes a 16 um bump pad. The power analysis counts no
  glitches, and the drop analysis is static. Current density is not judged.
- The Liberty views hold the func mode, which equals mbist at the ports. No
  view holds scan shift, which you time from the netlist, the SPEF and the
  shift constraints.
- The SRAM timing budget assumes the kit's pin positions, pin loads and flat
  arcs.
- DRC runs on 144 of the die's 720 windows a draw. The release run's draw and four more (seeds 1 to 4) passed. Sixteen rules
  that stock blocks break are not judged. ASAP7 has no LVS deck, so LVS
  traces metal to the cells' pins and extracts no device.
- The mutants check catches 26 of 30, the bar. Mutants 7, 11, 22 and 29
  survive, with the reason for each in the review record.
- The memory BIST's fault entries fail the RTL bench. On the final netlist
  a stuck cell in the context store or in a hash bank sets exactly that
  macro's fail bit; the window macros' model has no such switch.
