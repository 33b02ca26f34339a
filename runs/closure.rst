Sign-off from a clean checkout
==============================

Commit bd7c8e8 was cloned into a new folder whose ``build/`` pointed at an
empty folder, and ``make signoff`` ran there from 20:14 to 22:34: synthesis
and every layout stage to GDS by 20:26, the views by 20:27, then the whole
sign-off run with ``--record`` (``-j 8``, 7,031 s, its longest check
``routing``) with the ``one_lane`` and ``idle`` power runs beside it, and
then the project's own checks of the final layout.

The locked limits now carry the outline goal (``die_area_um2`` at most
72,925); ``signoff/joaquinite.limits.toml`` equals them byte for byte
(commit c41c366).

Verdict
-------

::

   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 152 s
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS joaquinite: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

``lock`` did not apply because the clone did not lie beside the folder that
holds the locked limits. The release run, from a clone that does, compares
them (``runs/release.rst``). The new ``runs/signoff.csv`` equals the committed
one line for line, so the file is unchanged.

Own checks of the same ``make signoff``::

   PASS clock tree at slow: max insertion delay 323.3 ps (limit 350), skew 50.3 ps (limit 80)
   PASS clock tree at typical: max insertion delay 252.4 ps (limit 350), skew 40.7 ps (limit 80)
   PASS clock tree at fast: max insertion delay 214.5 ps (limit 350), skew 38.0 ps (limit 80)
   equivalence PASS: 6_final equals the RTL (71 s)
   scan_chains PASS: 8 chains of 3464 to 3465 flops shift the pattern through, 27718 scan flops in all
   four_state PASS: all 8 control outputs known at every edge after reset, through traffic and a TAP walk
   gated_flops PASS: 98.6% of 27785 flops are behind clock gates (target at least 90%)
   vt_mix PASS: SLVT on 0.0% of 88803 standard cells (target at most 35%)
   idle_srams PASS: no macro of an idle lane was enabled after initialisation (lanes 1 and 2 in one_lane, all in idle)
   power_ratios PASS: standard-cell power idle 5.0% (at most 15%), one lane 36.3% (at most 45%) of full load
   bump_sources PASS: VDD 135 points agree; VSS 135 points agree

Two targets of the list did not exist yet at bd7c8e8, so ``make signoff``
ended with exit 1 on "No rule to make target": ``idle_srams_netlist`` and
``abstract_timing``. Both ran on the working build of the same sources
(below and in ``runs/release.rst``), and the release run's ``make signoff``
runs them with the rest.

Repeatability
-------------

Every layout stage wrote the same DEF as the working build of this session
and as the build of a758e9e, by the SHA-256 that the stage prints:

.. list-table::
   :header-rows: 1

   * - Stage
     - DEF SHA-256 (first 12 digits), all three builds
   * - 2_1_floorplan
     - 3f2a02b34990
   * - 2_2_grid
     - a3365661d39b
   * - 3_3_place
     - a81050ec1700
   * - 4_1_cts
     - 80294f6ef295
   * - 4_2_repair
     - eb5ee0a8d80b (working build and clean checkout)
   * - 5_1_global_route
     - 710e24638c39
   * - 5_2_route and 5_3_eco
     - 4484fc5488a2
   * - 6_final
     - 6b013e284793

The synthesised netlist has the same SHA-256 before and after the comment
change in ``rtl/joaquinite.sv`` (a33595fed17f). The GDS files differ only in
their time stamps: a layout comparison of the two files finds them equal. The netlist,
Liberty, SPEF and SDC views are byte-identical. The flow repeats at its
pinned thread counts, so no figure moved.

Against the build of a758e9e
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - a758e9e build (whole run 2)
     - Clean checkout of bd7c8e8
   * - Cells, synthesis (sign-off count)
     - 78,155
     - 78,155
   * - Cells, routed
     - 88,803
     - 88,803
   * - Die area
     - 72,922 um2
     - 72,922 um2 (goal at most 72,925)
   * - Setup at SS, hold at FF
     - +91.5 ps, +2.1 ps
     - +91.5 ps, +2.1 ps
   * - Clock insertion SS / TT / FF
     - 323.3 / 252.4 / 214.5 ps
     - 323.3 / 252.4 / 214.5 ps
   * - Clock skew SS / TT / FF
     - 50.3 / 40.7 / 38.0 ps
     - 50.3 / 40.7 / 38.0 ps
   * - Power full load / one lane / idle
     - 117.06 / 51.31 / 18.75 mW
     - 117.06 / 51.31 / 18.75 mW
   * - Static drop VDD / VSS
     - 0.99% / 0.92%
     - 0.99% / 0.92% (6.9 mV on VDD)
   * - Throughput, full load
     - 2.886 bytes/cycle
     - 2.886 bytes/cycle

Sampled checks, two more draws
------------------------------

``signoff run signoff/joaquinite.toml --only drc,mutants --seed N -j 4`` ran
for seeds 1 and 2, each with its own ``--out``, on the working build (the
same GDS). The mutants check of each seed had first been run alone on the
bench of bd7c8e8, where both failed the bar over all modules:

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutants, bench of bd7c8e8
     - Mutants, bench of 3d3b841
     - DRC
   * - Default
     - 26 of 30, 20 of 20 (pass)
     - 27 of 30, 20 of 20 (pass)
     - pass, 149 of 744 windows, 169,426 markers in 16 stock rules
   * - Seed 1
     - 23 of 30 (fail), 16 of 20
     - 27 of 30, 18 of 20 (pass)
     - pass, 149 of 744 windows
   * - Seed 2
     - 25 of 30 (fail), 19 of 20
     - 29 of 30, 19 of 20 (pass)
     - pass, 149 of 744 windows, 171,863 markers in 16 stock rules

The survivors got better tests (commit 3d3b841): the ``tap`` run now holds
one context-store cell at one, sends traffic whose expected bytes the bench
encodes itself and runs a whole BIST that must report exactly that macro;
``short_message`` ends with a core reset in test mode. Those that no check
at the ports can reach are listed with their reasons in the review record
(``doc/review.rst``, Surviving mutants): a 2^22-byte counter bit, equivalent
orderings and RAM write cycles, a lane clock that runs while idle, and one
lane's shorter input queue, which only lowers throughput to 2.876.

Findings of the review of the first full pass
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Fix
     - Shown by
   * - Program names outside ``tools/``
     - Command lines moved to ``tools/tools.mk``; the GDS script is
       ``tools/stream_gds.py``; the equivalence target, once named after
       its program, became ``make equivalence`` (``tools/equivalence.mk``);
       comments and records name the step (77d0917)
     - A search of the repository for the program names outside ``tools/``
       finds only quoted report lines of the sign-off, the README's list of
       needed programs and the platform's folder name ``openRoad``
   * - Wrong comment on the lane clock-gate enable
     - Comment corrected (5094b65)
     - Same synthesised netlist (SHA-256 a33595fed17f); ``make equivalence
       EQ_STAGE=6_final`` PASS; the lane gates' enable slack after routing
       at SS is +153.2 ps in func, +5,591.4 ps in shift and +153.2 ps in
       mbist (``make timing_classes``)
   * - Idle SRAMs checked on the RTL only
     - ``make idle_srams_netlist`` simulates the final netlist with scan at 0
     - On the final netlist no idle-lane macro was enabled or unknown in
       ``one_lane`` or ``idle``; lane 0 enabled its macros in 6,764 to 8,000
       cycles of ``one_lane``
   * - Hold at FF is +2.1 ps
     - None needed (table below)
     - ``make timing_classes``
   * - Planned size
     - ``doc/plan.rst`` gives cells by unit and lane and compares 2 and 3
       lanes with the first estimate (bd7c8e8)
     - ``make size_report``: 78,033 cells with the hierarchy kept against
       78,168 flat

Hold by endpoint class at FF, on the flow's extraction of the final layout
(``make timing_classes``; the sign-off's own extraction gives +2.1 ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Worst hold (ps), func and mbist
     - Worst hold (ps), shift
     - Worst endpoint
   * - Register data (D)
     - +9.9
     - +9.9
     - ``g_lane[2].u_lane.u_align.align_data[11]``
   * - Register scan inputs (SI, SE)
     - +6.4
     - +6.4
     - ``g_lane[1].u_lane.u_pack.u_queue.entry_data[1119]`` SI
   * - SRAM inputs
     - +1.8
     - +1.8
     - ``g_lane[2].u_lane.u_window.u_odd.u_macro/wd_in[212]``
   * - Lane clock-gate enables
     - +233.1
     - +233.1
     - ``g_lane[1].u_icg.u_cell/ENA``
   * - Outputs
     - +13.7
     - +13.7
     - ``out_data[124]``

Each figure has the 10 ps hold uncertainty inside. The thinnest class is the
SRAM write data, timed against the macros' typical-only model, so its figure
is an estimate. No class shows a fault. The ECO stage found no end below zero
and changed nothing (``5_3_eco`` equals ``5_2_route``). A later ECO repairs
hold to 3 ps (``eco_hold_margin``) only where an end misses.
