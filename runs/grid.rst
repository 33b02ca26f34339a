Power grid
==========

The sign-off IR check on the routed layout of the first full run (RTL
2916a14, synthesis script of a397ce1) read 2.73% on VDD and 2.51% on VSS at
the full_load workload's 117.0 mW, against the specification's limit of 2.4%
per rail. The grid stage (``flow/grid.tcl``) was redesigned from where that
drop arises. The new grid's estimate is 0.98% and 0.91% at the same power,
and 1.44% and 1.34% at 172 mW. It routes with no global routing overflow and
no router violations.

How the drop was estimated
--------------------------

The figures in the tables below are design estimates, not sign-off figures.
They come from the layout tool's static drop analysis in scratch sessions on routed
DEFs, with the kit's layer and via resistances (0.4 ohm a square on M8 and
M9), the power of each instance from the sign-off power run of full_load on
the first full run's layout (117.0 mW, with the specification's 5 mW for each
256x256 SRAM), and each feed point made a square as wide as the M9 strap under
it. On the old grid the sign-off IR check read:

.. code-block:: text

   fail drop/VDD: 2.7316 % (at most 2.4), 19.1 mV at clkbuf_leaf_16__029772_ (59.454, 217.89)
   fail drop/VSS: 2.5116 % (at most 2.4), 17.6 mV at clkbuf_4_1__f__029771_ (58.698, 172.8)

and the estimate gave 19.12 mV and 17.58 mV at the same two buffers, so the
estimates served to compare grids. The figures at 172 mW scale every
instance by 1.47; 172 mW was the full-load estimate from the placed netlist
before any routed power run, and it serves here as margin. All figures rest on the SRAMs' abstract power model, so they
are estimates.

An earlier estimate on the placed netlist (old grid, 172 mW) read 4.4% and
5.0%, and 4.7% and 4.5% on a later placement. Its hottest cells were flops
such as ``u_issue.phase`` at 0.155 mW each, which drive nets that are not yet
buffered at that stage. The routed netlist spreads that power over buffer
trees, so the routed power run was used instead.

Cause
-----

Making a group of layers ideal (no resistance) shows where the drop lies. On
the old grid at 117.0 mW:

.. list-table::
   :header-rows: 1

   * - Ideal layers
     - VDD (mV)
     - VSS (mV)
   * - none
     - 19.1
     - 17.6
   * - M9
     - 8.2
     - 7.9
   * - M7 to M9 and their vias
     - 6.7
     - 6.7
   * - M1 to M6 and their vias
     - 4.8
     - 5.0

Most of the drop was above M6, and more than half of it in M9 alone. Each bump
fed one point of one 1.6 um M9 strap, M9 has 0.4 ohm a square, and the M8 and
M9 straps of a net covered only 13% of the area (1.6 um every 12.5 um). The
current of a bump (about 11 mA) therefore ran along a single thin strap until
enough M8 crossings had taken it up. Below M6, the largest share is in the 18
nm M1 and M2 rails under large clock buffers (BUFx24 leaves), which draw up to
0.05 mW each from one row.

Fix
---

M8 and M9 now carry 2 um straps, the widest that the kit allows on M8, in
VSS and VDD pairs at 6.25 um, the two straps of a pair 3.125 um apart (1.125
um of space, over the 1 um that the wide-metal rule asks). 6.25 um divides
the 50 um bump pitch, and the stage centres the bump array on the die and
offsets the straps so that every bump centre lies midway inside a pair, on
both layers. Each net now covers 32% of the area on M8 and on M9.

A bump is no longer one point. Its pad (taken as 16 um square) feeds the M9
straps of its net that run under it, so the feed points are the nine
crossings of that net's M8 and M9 straps under the pad. The stage checks
that each of these points lies on both straps of the right net, and writes
them in ``reports/bump_sources.toml`` in the form of the sign-off
configuration's ``[power.sources]``.

M5 straps now tap the rails every 3.6 um of each net instead of 5.4 um. M6
(0.288 um at 5.4 um) and M7 (0.544 um at 10.8 um) are unchanged, since
making M7 to M9 ideal on the new grid takes only 2.4 mV more off VDD.

Variants
--------

Drop per rail on the first full run's layout with the grid swapped, at
117.0 mW:

.. list-table::
   :header-rows: 1

   * - Grid
     - Feed of a bump
     - VDD (%)
     - VSS (%)
   * - Old (M8, M9 1.6 um at 12.5 um)
     - one point
     - 2.73
     - 2.51
   * - M8, M9 2 um pairs at 6.25 um
     - one point
     - 1.85
     - 1.64
   * - M8, M9 2 um pairs at 6.25 um
     - 16 um pad
     - 1.35
     - 1.18
   * - and M5 at 3.6 um
     - one point
     - 1.37
     - 1.46
   * - and M5 at 3.6 um
     - 16 um pad
     - 0.87
     - 0.94
   * - and M5 at 2.7 um
     - 16 um pad
     - 0.85
     - 0.79

The final grid on its own routed run:

.. list-table::
   :header-rows: 1

   * - Feed of a bump
     - Power (mW)
     - VDD (%)
     - VSS (%)
   * - 16 um pad (9 points)
     - 117.0
     - 0.98
     - 0.91
   * - the 4 crossings nearest the centre
     - 117.0
     - 1.11
     - 1.08
   * - one point
     - 117.0
     - 1.46
     - 1.44
   * - 16 um pad (9 points)
     - 172
     - 1.44
     - 1.34

The worst cells are again clock leaf buffers (``clkbuf_leaf_36__029772_`` at
(59, 252) on VDD, 6.85 mV).

Routing
-------

The M8 and M9 straps take no signal tracks, as signals end on M7. The M5
straps do, and each strap also stacks vias down to every rail it crosses,
which takes M3 and M4 tracks. The global router's capacities and the flow's
figures after each full run:

.. list-table::
   :header-rows: 1

   * - Grid
     - M3 / M4 / M5 capacity
     - Overflow
     - Router violations
     - Setup at SS (ps)
     - Hold (ps)
   * - Old
     - 1,783,564 / 1,330,729 / 1,807,892
     - 0
     - 0
     - +84.7
     - +6.0
   * - New M8 and M9, M5 at 5.4 um
     - 1,783,564 / 1,330,729 / 1,807,892
     - 0
     - 0
     - +84.5
     - +3.6
   * - New M8 and M9, M5 at 2.7 um
     - 1,720,127 / 1,279,863 / 1,621,472
     - 3
     - 0
     - +76.0
     - +2.4
   * - New M8 and M9, M5 at 3.6 um (final)
     - 1,755,747 / 1,304,372 / 1,736,536
     - 0
     - 0
     - +80.5
     - +1.8

The old grid's row is the first full run, whose hold figure is after one ECO
round; the others needed none. With M5 at 2.7 um, three gcell edges on M2 and
M4 ended one track over:

.. code-block:: text

   M2             1142356        127748           11.18%             1 /  0 /  2
   M4             1279863        311827           24.36%             1 /  0 /  1
   Total          8072974       1467500           18.18%             2 /  0 /  3

Overflow at this level comes and goes with small changes. The same grids put
on the 5.4 um run's repaired database gave 0 edges at 2.7 um and 1 at 3.6 um.
The final grid was kept at 3.6 um, which takes about half the tracks that 2.7
um takes and gives most of its gain. Its final report shows no edge over and a
total use of 17.77% (M3 21.73%, M4 24.11%, M5 13.18%, M7 14.94%). Detailed
routing ended with 0 violations, and the ECO stage found no setup, hold, slew
or load misses.

Sign-off checks
---------------

The whole sign-off run on the build of commit a758e9e (``runs/signoff.txt``)
judged the new grid with the gate-level power of the final netlist at
full_load (117.06 mW) and the 135 feed points a net of
``reports/bump_sources.toml``:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 5174 s
         fail pending/*: nothing fails under the pending row joaquinite:ir: remove the row
         note: static, with ideal supplies: VDD at the 135 points of power.sources; VSS at the 135 points of power.sources
   ir/VDD.log  Worstcase IR drop: 6.91e-03 V   Percentage drop  : 0.99 %
   ir/VSS.log  Worstcase IR drop: 6.44e-03 V   Percentage drop  : 0.92 %
   PASS  grid         7 of 7 items passed, 3250 s
   PASS  drc          3 of 3 items passed, 4478 s
         note: 169426 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  macros       11 of 11 items passed, 4647 s
   PASS  routing      6 of 6 items passed, 6662 s

The drop is within 0.01 point of the estimate. The pending row was then
removed. At 1.25 times full-load power the drop scales to about 1.24% and
1.15%, against the specification's 3%.

The old grid's layout gave 110,425 unjudged markers in the same 16 rules. Most
of the increase is V7.M8.AUX.2 (94,074 against 39,798), from the via arrays
between M7 and the denser M8 straps.

Assumption
----------

The 16 um pad is an assumption about the package. With one feed point a bump
the final grid's estimate is 1.46% at 117.0 mW, still within the limit.
