Release runs
============

Each release is built from a clean checkout with ``make signoff
SIGNOFF_FLAGS=--release``. The newest run comes first.

Release 1.2 run
---------------

Commit b3bed88 was cloned beside the folder of locked limits, with
``build/`` pointing at an empty folder, and ``make signoff
SIGNOFF_FLAGS=--release`` ran there from 04:01 on 2026-12-22. Every layout
stage wrote the same DEF as the record run of b587dff (``6_final``
decf189e53fc). Two DRC draws (seeds 3 and 4) and a CI run shared the
machine.

First attempt: the disk filled
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Near the end of the sign-off the machine's disk filled (old build folders
of earlier releases held about 70 GB). The ``faults`` check then could not
write the report of its planted copy and stopped with an error, and both
DRC draws stopped while writing their reports. The verdict, check lines
only::

   signoff 1.6d: joaquinite (block, asap7); logs in /var/cache/joaquinite/rel12_build/signoff/joaquinite
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  structure    6 of 6 items passed, 88 s
   PASS  bench        16 of 16 items passed, 148 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     5 of 5 items passed, 225 s
   PASS  placement    4 of 4 items passed, 294 s
   PASS  crossings    10 of 10 items passed, 357 s
   PASS  equiv        6 of 6 items passed, 376 s
   PASS  rtl          6 of 6 items passed, 619 s
   PASS  lvs          7 of 7 items passed, 1126 s
   PASS  grid         7 of 7 items passed, 1858 s
   PASS  parasitics   3 of 3 items passed, 2375 s
   PASS  electrical   19 of 19 items passed, 2375 s
   PASS  corners      14 of 14 items passed, 2385 s
   PASS  slack        63 of 63 items passed, 2389 s
   PASS  power        4 of 4 items passed, 2733 s
   PASS  gatesim      24 of 24 items passed, 3333 s
   PASS  macros       11 of 11 items passed, 3750 s
   PASS  exceptions   3 of 3 items passed, 3783 s
   PASS  constrained  26 of 26 items passed, 3787 s
   PASS  clocks       24 of 24 items passed, 3787 s
   PASS  sdc          30 of 30 items passed, 3788 s
   PASS  drc          3 of 3 items passed, 3946 s
   PASS  mutants      2 of 2 items passed, 4009 s
   PASS  ir           2 of 2 items passed, 4201 s
   PASS  routing      6 of 6 items passed, 4930 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   ERROR faults       0 of 1 items passed, 93 s
           error run: signoff itself failed (FileNotFoundError(2, 'No such file or directory')); see /var/cache/joaquinite/rel12_build/signoff/joaquinite/faults.traceback
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF FAIL joaquinite (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

The traceback of ``faults`` ends in ``FileNotFoundError: ... faults/
mbist_window_odd_lane2/run/report.json``, and both draws in ``OSError:
[Errno 28] No space left on device``. Every other check passed, and
``record`` found all 30 figures within 2% of ``runs/signoff.csv``. This run
is not a sign-off. The old build folders were removed (75 GB free), and the
whole sign-off with the release bars, the power runs and the own checks were
started again on the same checkout and build at 05:48, with the two DRC
draws.

Repeat, stopped at the end of the session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/joaquinite.toml --only faults -j 2 --out
build/faults_only`` on the same checkout and build, from 05:48, passed::

   PASS  faults       3 of 3 items passed, 457 s

The repeat of ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10``
(from 05:48; the flow's outputs were up to date, so it ran the sign-off, the
power runs and the own checks) had reached these checks, all passed, when it
was stopped at 06:50 with the session; ``exceptions``, ``clocks``,
``constrained``, ``sdc``, ``ir``, ``routing``, ``goals``, ``faults`` and
``record`` and the own checks had not ended::

   signoff 1.6d: joaquinite (block, asap7); logs in /var/cache/joaquinite/rel12_build/signoff/joaquinite
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 67 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  structure    6 of 6 items passed, 98 s
   PASS  bench        16 of 16 items passed, 100 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     5 of 5 items passed, 178 s
   PASS  crossings    10 of 10 items passed, 342 s
   PASS  equiv        6 of 6 items passed, 397 s
   PASS  placement    4 of 4 items passed, 442 s
   PASS  rtl          6 of 6 items passed, 526 s
   PASS  lvs          7 of 7 items passed, 920 s
   PASS  grid         7 of 7 items passed, 1951 s
   PASS  electrical   19 of 19 items passed, 2261 s
   PASS  parasitics   3 of 3 items passed, 2267 s
   PASS  corners      14 of 14 items passed, 2272 s
   PASS  slack        63 of 63 items passed, 2276 s
   PASS  power        4 of 4 items passed, 2901 s
   PASS  gatesim      24 of 24 items passed, 2956 s
   PASS  mutants      2 of 2 items passed, 3293 s
   PASS  drc          3 of 3 items passed, 3332 s
   PASS  macros       11 of 11 items passed, 3467 s

So no release run of 1.2 has ended in SIGNOFF PASS, and ``v1.2`` is not
tagged. The first attempt's own checks reached ``idle_srams`` on the RTL,
every one passed (clock report, control trees, equivalence of the final
netlist, scan chains, four-state, gated flops, SLVT share), before they were
stopped for the repeat. DRC draws with seeds 3 and 4 (``--out
build/drc_seed3`` and ``build/drc_seed4``, ``-j 2``) were started again at
05:48 and had judged about half of their 144 windows when stopped; seeds 1
and 2 passed on the record run's identical layout (below).

Record run of b587dff
---------------------

Commit b587dff (the RTL freeze of release 1.2) was cloned beside the folder
of locked limits, with ``build/`` pointing at an empty folder, and ``make
signoff`` (``SIGNOFF_FLAGS`` at its default, ``--record``) ran there from
02:08 to 04:08 on 2026-12-22 and ended with exit 0. A CI run, the mutant
proofs of the 1.2 RTL and two DRC draws shared the machine. Every layout
stage wrote the same DEF as the development build of the same commit
(``5_3_eco`` f072fd1ce516, ``6_final`` decf189e53fc).

Verdict
~~~~~~~

signoff run signoff/joaquinite.toml --record -j 8, signoff 1.6d, the check
lines only::

   signoff 1.6d: joaquinite (block, asap7); logs in /var/cache/joaquinite/rec12_build/signoff/joaquinite
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 77 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  structure    6 of 6 items passed, 90 s
   PASS  bench        16 of 16 items passed, 120 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     5 of 5 items passed, 212 s
   PASS  crossings    10 of 10 items passed, 392 s
   PASS  equiv        6 of 6 items passed, 399 s
   PASS  rtl          6 of 6 items passed, 634 s
   PASS  lvs          7 of 7 items passed, 861 s
   PASS  placement    4 of 4 items passed, 1865 s
   PASS  grid         7 of 7 items passed, 2054 s
   PASS  electrical   19 of 19 items passed, 2954 s
   PASS  parasitics   3 of 3 items passed, 2958 s
   PASS  corners      14 of 14 items passed, 2971 s
   PASS  slack        63 of 63 items passed, 2974 s
   PASS  power        4 of 4 items passed, 3340 s
   PASS  macros       11 of 11 items passed, 3413 s
   PASS  gatesim      24 of 24 items passed, 3611 s
   PASS  drc          3 of 3 items passed, 4112 s
   PASS  mutants      2 of 2 items passed, 4126 s
   PASS  ir           2 of 2 items passed, 4519 s
   PASS  exceptions   3 of 3 items passed, 4650 s
   PASS  clocks       24 of 24 items passed, 4652 s
   PASS  constrained  26 of 26 items passed, 4652 s
   PASS  sdc          30 of 30 items passed, 4653 s
   PASS  routing      6 of 6 items passed, 5497 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 134 s
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS joaquinite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

It wrote the 28 figures of ``runs/signoff.csv`` (commit b3bed88), which the
release run compares.

Figures of the run
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Period of ``clk`` in func and mbist
     - 769 ps
   * - ``cell_area_um2``; placed cells
     - 14,673.6 um2; 78,503
   * - Setup at SS / TT / FF (func and mbist)
     - +48.2 / +147.7 / +178.7 ps
   * - Hold at SS / TT / FF (every mode)
     - +27.3 / +13.8 / +3.6 ps
   * - Static drop at full load, VDD / VSS
     - 0.837% (5.86 mV) / 0.815% (5.71 mV)
   * - Power, full load (SRAMs, leakage)
     - 116.29 mW (60.92, 1.80)
   * - Die, core
     - 69,014.9 um2, 66,744.8 um2
   * - Window macro power at full load
     - 3.714 to 3.744 mW by Liberty, 5.87 to 5.90 mW with 2.16 mW added

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

Every target of ``signoff_scripts`` passed::

   PASS clock tree at slow: max insertion delay 322.9 ps (limit 350), skew 32.4 ps (limit 80)
   PASS clock tree at typical: max insertion delay 252.8 ps (limit 350), skew 32.4 ps (limit 80)
   PASS clock tree at fast: max insertion delay 214.1 ps (limit 350), skew 34.2 ps (limit 80)
   control_trees PASS: no test or reset tree pin over a limit at the ECO stage's entry (worst slew 284.3 ps)
   equivalence PASS: 6_final equals the RTL (60 s)
   scan_chains PASS: 8 chains of 2916 to 2917 flops shift the pattern through, 23330 scan flops in all
   four_state PASS: all 8 control outputs known at every edge after reset, through traffic and a TAP walk
   gated_flops PASS: 98.4% of 23397 flops are behind clock gates (target at least 90%)
   vt_mix PASS: SLVT on 0.0% of 78503 standard cells (target at most 35%)
   idle_srams PASS: no macro of an idle lane was enabled after initialisation in the RTL (lanes 1 and 2 in one_lane, all in idle)
   idle_srams PASS: no macro of an idle lane was enabled after initialisation in build/checks/6_final.v (lanes 1 and 2 in one_lane, all in idle)
   power_ratios PASS: standard-cell power idle 4.6% (at most 15%), one lane 36.1% (at most 45%) of full load
   bump_sources PASS: VDD 135 points agree; VSS 135 points agree
   PASS: all 72 rows have the abstract slack within the margin of the flat slack
   PASS: all 318 signal pins of build/views/joaquinite.lef reached, no violation

DRC draws on this layout, each ``signoff run signoff/joaquinite.toml --only
drc --seed N --out build/drc_seedN -j 2``, from 03:00 beside the record run:
seed 1 PASS, 3 of 3 items, 0 violations, 163,048 markers in the 16 rules not
judged (4,902 s); seed 2 PASS, 3 of 3 items, 0 violations, 159,332 markers
(4,652 s); each on 144 of the die's 720 windows.

``make speed_classes`` gave the class table of ``runs/speed_grade.rst``,
run F (every class closed; worst setup +41.0 ps in the issue slot choice at
SS, worst hold +3.3 ps at a window macro's write data at FF, by the flow's
extraction). ``make hold_buffers`` counted 3,606 buffers (245.0 um2), against
release 1.1's 4,816 (318.2 um2):

.. list-table::
   :header-rows: 1

   * - Class of the pins served
     - Release 1.1
     - Release 1.2
   * - Register data
     - 2,549
     - 1,703
   * - Macro inputs
     - 1,184
     - 945
   * - Logic inputs
     - 639
     - 583
   * - Scan inputs
     - 299
     - 350
   * - Mixed
     - 100
     - 25
   * - Output ports
     - 45
     - 0
   * - Total (um2)
     - 4,816 (318.2)
     - 3,606 (245.0)

The layout differs from 1.1's in its placement (setup repair before the
tree) and its tree (19.6 ps less insertion at SS); which of them saved the
buffers was not measured apart. ``make abstract_timing`` and ``make sram_budget``
gave the tables of ``doc/integration.rst`` (abstract rows within 0.32 ps,
margins 5.61 to 6.56 ps; FF hold at the SRAM inputs 3.3 ps to spare at a
window macro, 8.7 ps at a hash bank).

Release 1.1 run
---------------

Commit 2714496 was cloned beside the folder of locked limits, with
``build/`` pointing at an empty folder, and ``make signoff
SIGNOFF_FLAGS=--release`` ran there from 21:43 to 23:14 on 2026-12-21 and
ended with exit 0. Four DRC draws and a CI run shared the machine. Every
layout stage wrote the same DEF as the build of the same flow on which the
figures of ``runs/signoff.csv`` were recorded (``6_final`` bb9af8b3ab68).

Verdict
~~~~~~~

signoff run signoff/joaquinite.toml --release -j 8, signoff 1.6d, the check
lines only::

   signoff 1.6d: joaquinite (block, asap7); logs in build/signoff/joaquinite
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    6 of 6 items passed, 81 s
   PASS  bench        16 of 16 items passed, 86 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     5 of 5 items passed, 158 s
   PASS  crossings    10 of 10 items passed, 307 s
   PASS  equiv        6 of 6 items passed, 356 s
   PASS  rtl          6 of 6 items passed, 490 s
   PASS  placement    4 of 4 items passed, 1428 s
   PASS  lvs          7 of 7 items passed, 1509 s
   PASS  electrical   19 of 19 items passed, 1985 s
   PASS  parasitics   3 of 3 items passed, 1987 s
   PASS  corners      14 of 14 items passed, 1992 s
   PASS  slack        63 of 63 items passed, 1994 s
   PASS  grid         7 of 7 items passed, 2137 s
   PASS  gatesim      24 of 24 items passed, 2566 s
   PASS  power        4 of 4 items passed, 2718 s
   PASS  macros       11 of 11 items passed, 2966 s
   PASS  drc          3 of 3 items passed, 3213 s
   PASS  mutants      2 of 2 items passed, 3247 s
   PASS  exceptions   3 of 3 items passed, 3562 s
   PASS  clocks       24 of 24 items passed, 3564 s
   PASS  constrained  26 of 26 items passed, 3564 s
   PASS  sdc          30 of 30 items passed, 3564 s
   PASS  ir           2 of 2 items passed, 3652 s
   PASS  routing      6 of 6 items passed, 4328 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 140 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS joaquinite: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``record`` compared the run's figures with ``runs/signoff.csv`` of the same
commit. Its setup, hold, area and power rows were written by ``signoff run
... --only slack,placement,size,power,constrained,exceptions --record`` on
the same layout before the release run; that run's ``constrained`` and
``exceptions`` checks were stopped before their end, so their rows stayed
those of 63886c1's run, and the release run found every row within 2%.

Figures of the run
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``cell_area_um2``; placed cells
     - 14,589.4 um2; 78,844
   * - Setup at SS; hold at FF (every mode)
     - +101.2 ps; +4.6 ps
   * - Static drop at full load, VDD / VSS
     - 0.759% (5.32 mV) / 0.707% (4.95 mV)
   * - Power, full load / one lane / idle
     - 98.90 / 44.71 / 17.81 mW; standard cells 47.19 / 17.10 / 2.31 mW
   * - Mutants
     - 26 of 30 over all modules, 20 of 20 in control logic
   * - Coverage
     - 100% of lines, 99.85% of branches
   * - DRC, the run's own draw
     - 0 violations, 163,176 markers in the 16 rules not judged

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

Every target of ``signoff_scripts`` passed::

   PASS clock tree at slow: max insertion delay 342.5 ps (limit 350), skew 42.3 ps (limit 80)
   PASS clock tree at typical: max insertion delay 267.7 ps (limit 350), skew 36.6 ps (limit 80)
   PASS clock tree at fast: max insertion delay 227.0 ps (limit 350), skew 35.1 ps (limit 80)
   control_trees PASS: no test or reset tree pin over a limit at the ECO stage's entry (worst slew 296.2 ps)
   equivalence PASS: 6_final equals the RTL (63 s)
   scan_chains PASS: 8 chains of 2916 to 2917 flops shift the pattern through, 23329 scan flops in all
   four_state PASS: all 8 control outputs known at every edge after reset, through traffic and a TAP walk
   gated_flops PASS: 98.4% of 23396 flops are behind clock gates (target at least 90%)
   vt_mix PASS: SLVT on 0.0% of 78844 standard cells (target at most 35%)
   idle_srams PASS: no macro of an idle lane was enabled after initialisation in the RTL (lanes 1 and 2 in one_lane, all in idle)
   idle_srams PASS: no macro of an idle lane was enabled after initialisation in build/checks/6_final.v (lanes 1 and 2 in one_lane, all in idle)
   power_ratios PASS: standard-cell power idle 4.9% (at most 15%), one lane 36.2% (at most 45%) of full load
   bump_sources PASS: VDD 135 points agree; VSS 135 points agree
   PASS: all 72 rows have the abstract slack within the margin of the flat slack
   PASS: all 318 signal pins of build/views/joaquinite.lef reached, no violation

``make hold_buffers`` counted 4,816 buffers (318.2 um2): register data
2,549, macro inputs 1,184, logic inputs 639, scan inputs 299, mixed 100,
output ports 45. ``make abstract_timing`` and ``make sram_budget`` gave the
tables of ``doc/integration.rst`` (abstract rows within 0.76 ps, margins
5.69 to 7.15 ps; FF hold at the SRAM inputs 8.9 ps to spare at a window
macro). The report files equal those made on the development build of the
same layout.

DRC draws
~~~~~~~~~

Each draw ran ``signoff run signoff/joaquinite.toml --only drc --seed N
--out build/drc_seedN -j 2`` on the final layout (``6_final``
bb9af8b3ab68), two from 20:45 and two from 21:12, beside the other runs.
Each deck ran on 144 of the die's 720 windows; the run says how many windows
it drew, not which.

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
     - Markers in the 16 rules not judged
     - Run time (s)
   * - Default (the release run)
     - PASS, 3 of 3 items, 0 violations
     - 163,176
     - (in the whole run)
   * - Seed 1
     - PASS, 3 of 3 items, 0 violations
     - 162,025
     - 3,952
   * - Seed 2
     - PASS, 3 of 3 items, 0 violations
     - 156,504
     - 3,801
   * - Seed 3
     - PASS, 3 of 3 items, 0 violations
     - 164,159
     - 4,199
   * - Seed 4
     - PASS, 3 of 3 items, 0 violations
     - 160,586
     - 4,069

CI
~~

``.ci/run`` with an empty ``HOME`` on a clean clone of 2714496 beside the
folder of locked limits ended with exit 0 (model tests 61 passed; ``lock``,
``design``, ``bench``, ``coverage`` and ``mutants`` passed; placed WNS
-14.5 ps; the floorplan and scan checks, the early sign-off and the
equivalence of the placed netlist passed).

Release 1.1 candidate runs
--------------------------

These runs came before the release. In both, every check passed but
``mutants`` (and, in the first, ``electrical``), so the verdict was not
SIGNOFF PASS and no ``--release`` run was made. ``make signoff`` ended with
exit 1 at d4b9777 (the ``electrical`` failure) and with exit 0 at 63886c1,
where the sign-off takes the open ``mutants`` item as a row of
``signoff/pending``. Each run is ``make signoff`` (the whole sign-off with ``--record``,
``-j 8``, beside the ``one_lane`` and ``idle`` power runs, then the project's
own checks) on a clean checkout beside the folder of locked limits, with
``build/`` pointing at an empty folder.

Run of 63886c1
~~~~~~~~~~~~~~

``make signoff`` ran from 15:39 to 18:07, with four ``--only drc --seed N``
runs on the same build beside it (below). The layout stages up to
``5_2_route`` wrote the same DEF as the run of d4b9777; the ECO stage
resized one inverter of the scan enable tree and routed two nets again
(``6_final`` 7e1578853b4b). The verdict, check lines only, with the
mutants' failing item::

   signoff 1.6d: joaquinite (block, asap7); logs in build/signoff/joaquinite
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 77 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  structure    6 of 6 items passed, 102 s
   PASS  bench        16 of 16 items passed, 113 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     5 of 5 items passed, 196 s
   PASS  crossings    10 of 10 items passed, 424 s
   PASS  equiv        6 of 6 items passed, 458 s
   PASS  rtl          6 of 6 items passed, 718 s
   PASS  placement    4 of 4 items passed, 1122 s
   PASS  lvs          7 of 7 items passed, 2880 s
   PASS  grid         7 of 7 items passed, 3551 s
   PASS  electrical   19 of 19 items passed, 3648 s
   PASS  parasitics   3 of 3 items passed, 3651 s
   PASS  corners      14 of 14 items passed, 3665 s
   PASS  slack        63 of 63 items passed, 3671 s
   PASS  power        4 of 4 items passed, 4164 s
   PASS  gatesim      24 of 24 items passed, 4682 s
   PASS  macros       11 of 11 items passed, 5688 s
   PASS  drc          3 of 3 items passed, 6023 s
   OPEN  mutants      1 of 2 items passed, 6045 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent); see build/signoff/joaquinite/mutants/mutants.csv [open: the row of signoff/pending]
           note: survivor 7 (all): rtl/jq_dispatch.sv:471: bit 22 of the value after 'end else if (close_issue & held_target[i]) begin' stuck at 0 in 'if (bind_issue & ...
           note: survivor 11 (all): rtl/jq_ctx_store.sv:47: bit 3 of the value after 'if (init_active) begin' inverted, in the logic of u_ctx_store.ram_addr (Yosys's $m...
           note: survivor 22 (all): rtl/jq_icg.sv:10: g_lane[0].u_icg.test_enable stuck at 1 at pin SE of g_lane[1].u_icg.u_cell
           note: survivor 26 (all): rtl/jq_issue.sv:361: bit 0 of a constant inverted in 'item_use[ctx] == USE_BITS', in the logic of g_lane[1].u_lane.u_issue.bit_items
           note: survivor 27 (all): rtl/jq_issue.sv:361: bit 2 of 'bit_items_kept[ctx] + 3'd1' inverted in '(chosen[ctx] && item_use[ctx] == USE_BITS) ? bit_items_kept[...
           note: survivor 29 (all): rtl/jq_lane_stage.sv:64: 'COUNT_BITS'(index + 1) < count' stuck at 1 in 'pop && COUNT_BITS'(index + 1) < count', in the logic of g_l...
   PASS  exceptions   3 of 3 items passed, 6087 s
   PASS  clocks       24 of 24 items passed, 6093 s
   PASS  constrained  26 of 26 items passed, 6094 s
   PASS  sdc          30 of 30 items passed, 6095 s
   PASS  ir           2 of 2 items passed, 6690 s
   PASS  routing      6 of 6 items passed, 7501 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 208 s
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN joaquinite (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

``make signoff`` ended with exit 0: the sign-off's own exit status takes the
open item as a listed pending row. ``record`` wrote ``runs/signoff.csv``,
which is committed. The figures: ``cell_area_um2`` 14,477.3 um2, die
68,761.3 um2 (core 66,495.5 um2), setup +59.4 ps at SS and hold +4.3 ps at
FF (every mode), 2.870 bytes per cycle in ``full_load`` (lanes 0.961, 0.961,
0.959), power 98.80 mW at full load, static drop 0.745% VDD and 0.709% VSS.
The power runs gave 44.64 mW (``one_lane``) and 17.81 mW (``idle``).

The project's own checks, from the same ``make signoff``::

   PASS clock tree at slow: max insertion delay 336.9 ps (limit 350), skew 69.1 ps (limit 80)
   PASS clock tree at typical: max insertion delay 258.8 ps (limit 350), skew 52.7 ps (limit 80)
   PASS clock tree at fast: max insertion delay 218.0 ps (limit 350), skew 45.7 ps (limit 80)
   equivalence PASS: 6_final equals the RTL (51 s)
   scan_chains PASS: 8 chains of 2916 to 2917 flops shift the pattern through, 23329 scan flops in all
   four_state PASS: all 8 control outputs known at every edge after reset, through traffic and a TAP walk
   gated_flops PASS: 98.4% of 23396 flops are behind clock gates (target at least 90%)
   vt_mix PASS: SLVT on 0.0% of 77250 standard cells (target at most 35%)
   idle_srams PASS: no macro of an idle lane was enabled after initialisation in the RTL (lanes 1 and 2 in one_lane, all in idle)
   idle_srams PASS: no macro of an idle lane was enabled after initialisation in build/checks/6_final.v (lanes 1 and 2 in one_lane, all in idle)
   power_ratios PASS: standard-cell power idle 4.9% (at most 15%), one lane 36.2% (at most 45%) of full load
   bump_sources PASS: VDD 135 points agree; VSS 135 points agree
   PASS: all 72 rows have the abstract slack within the margin of the flat slack
   PASS: all 318 signal pins of build/views/joaquinite.lef reached, no violation

``make hold_buffers`` counted 3,249 hold buffers (215.3 um2): register data
1,604, logic inputs 765, macro inputs 548, scan inputs 277, mixed 55.
``make abstract_timing`` and ``make sram_budget`` gave the tables of
``doc/integration.rst``.

DRC draws
^^^^^^^^^

Each draw ran ``signoff run signoff/joaquinite.toml --only drc --seed N
--out build/drc_seedN -j 2`` on the final layout of this run (``6_final``
7e1578853b4b), from 15:50, beside the whole run. Each deck ran on 144 of the
die's 720 windows; the run says how many windows it drew, not which.

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
     - Markers in the 16 rules not judged
     - Run time (s)
   * - Default (the whole run)
     - PASS, 3 of 3 items, 0 violations
     - 162,776
     - (in the whole run)
   * - Seed 1
     - PASS, 3 of 3 items, 0 violations
     - 161,696
     - 7,513
   * - Seed 2
     - PASS, 3 of 3 items, 0 violations
     - 156,746
     - 7,345
   * - Seed 3
     - PASS, 3 of 3 items, 0 violations
     - 163,867
     - 7,626
   * - Seed 4
     - PASS, 3 of 3 items, 0 violations
     - 160,014
     - 7,355

The three items of each are the GDS against the database (no wire, via, pin
or cell missing or different) and the deck (258 rules).

Run of d4b9777
~~~~~~~~~~~~~~

``make signoff`` ran from 13:25 to 15:47. Every layout stage wrote the DEF of
the release 1.1 layout in ``runs/area_recovery.rst`` (``6_final``
0929fc0b2c09). The verdict, check lines only::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  size         2 of 2 items passed, 100 s
   PASS  structure    6 of 6 items passed, 136 s
   PASS  bench        16 of 16 items passed, 152 s
   PASS  coverage     5 of 5 items passed, 220 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    10 of 10 items passed, 472 s
   PASS  equiv        6 of 6 items passed, 494 s
   PASS  rtl          6 of 6 items passed, 920 s
   PASS  placement    4 of 4 items passed, 1782 s
   PASS  grid         7 of 7 items passed, 2177 s
   PASS  lvs          7 of 7 items passed, 2428 s
   PASS  macros       11 of 11 items passed, 3614 s
   FAIL  electrical   16 of 19 items passed, 3741 s
           fail slew/func/SS: 8 pins over; worst rebuffer7130/A 0.3227 ns (at most 0.32), rebuffer770/A 0.3226 ns (at most 0.32)
           fail slew/shift/SS: 8 pins over; worst rebuffer7130/A 0.3227 ns (at most 0.32), rebuffer770/A 0.3226 ns (at most 0.32)
           fail slew/mbist/SS: 8 pins over; worst rebuffer7130/A 0.3227 ns (at most 0.32), rebuffer770/A 0.3226 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 3744 s
   PASS  corners      14 of 14 items passed, 3753 s
   PASS  slack        63 of 63 items passed, 3760 s
   PASS  power        4 of 4 items passed, 4440 s
   PASS  gatesim      24 of 24 items passed, 5342 s
   OPEN  mutants      1 of 2 items passed, 5853 s
   PASS  drc          3 of 3 items passed, 5914 s
   PASS  exceptions   3 of 3 items passed, 5962 s
   PASS  clocks       24 of 24 items passed, 5963 s
   PASS  constrained  26 of 26 items passed, 5963 s
   PASS  sdc          30 of 30 items passed, 5964 s
   PASS  ir           2 of 2 items passed, 6434 s
   PASS  routing      6 of 6 items passed, 7130 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 150 s
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL joaquinite (not signed off): 27 passed; failed: electrical; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

All 8 pins lie on one net of the scan enable tree, driven by an INVx1
(``rebuffer774``) with 21 to 26 fF of load. Every mode holds ``scan_en`` by
case analysis, so the flow's timing gave that net no slew, and neither the
repair stages nor the ECO stage saw it: with the case analysis lifted, the
flow's extraction gives 0.330 ns at the same pin. Commit 63886c1 has the ECO
stage count and repair slew and load limits with the case analysis lifted; it
resizes that inverter and routes two nets again. ``signoff run --only
electrical,slack`` on that ECO's layout (``6_final`` 7e1578853b4b) passed both
(19 of 19 and 63 of 63 items). Every own check of the run passed with the
figures of ``runs/area_recovery.rst``.

Release 1.0.1 run
-----------------

Commit 26af591 was cloned beside the folder of locked limits, with
``build/`` pointing at an empty folder, and
``make signoff SIGNOFF_FLAGS=--release`` ran there from 03:17 to 05:41 and
ended with exit 0. Other runs shared the machine, so it took longer than the
release 1.0 run. Every layout stage wrote the same DEF as release 1.0
(``6_final`` 6b013e284793, and 2_1 to 5_3 as in the closure run).

Verdict
~~~~~~~

signoff run signoff/joaquinite.toml --release -j 8, signoff 1.6d, the check
lines only::

   signoff 1.6d: joaquinite (block, asap7); logs in build/signoff/joaquinite
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  bench        16 of 16 items passed, 134 s
   PASS  structure    6 of 6 items passed, 136 s
   PASS  coverage     5 of 5 items passed, 152 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    10 of 10 items passed, 599 s
   PASS  equiv        6 of 6 items passed, 719 s
   PASS  rtl          6 of 6 items passed, 1046 s
   PASS  placement    4 of 4 items passed, 1192 s
   PASS  lvs          7 of 7 items passed, 2527 s
   PASS  parasitics   3 of 3 items passed, 3035 s
   PASS  grid         7 of 7 items passed, 3035 s
   PASS  electrical   19 of 19 items passed, 3036 s
   PASS  corners      14 of 14 items passed, 3054 s
   PASS  slack        63 of 63 items passed, 3061 s
   PASS  gatesim      24 of 24 items passed, 3329 s
   PASS  power        4 of 4 items passed, 3835 s
   PASS  macros       11 of 11 items passed, 3889 s
   PASS  mutants      2 of 2 items passed, 4357 s
   PASS  drc          3 of 3 items passed, 4382 s
   PASS  exceptions   3 of 3 items passed, 5243 s
   PASS  constrained  26 of 26 items passed, 5250 s
   PASS  clocks       24 of 24 items passed, 5251 s
   PASS  sdc          30 of 30 items passed, 5252 s
   PASS  ir           2 of 2 items passed, 5350 s
   PASS  routing      6 of 6 items passed, 7127 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 195 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS joaquinite: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

Every target of ``signoff_scripts`` passed, with the figures of release 1.0:
``make clock_report`` 323.3, 252.4 and 214.5 ps of insertion and 50.3, 40.7
and 38.0 ps of skew at SS, TT and FF; ``make equivalence`` PASS in 81 s;
``scan_chains``, ``four_state``, ``gated_flops`` (98.6%), ``vt_mix`` (0.0%
SLVT), ``idle_srams`` on the RTL and on the final netlist, ``power_ratios``
(idle 5.0%, one lane 36.3%), ``bump_sources``; ``make hold_buffers`` 4,030
buffers, 257.2 um2; ``make abstract_timing`` all 72 rows within the margin;
``make abstract_route`` all 318 pins reached with no violation; ``make
sram_budget`` the table of the integration notes (hold at the window macros'
inputs 1.8 ps at FF).

Release 1.0 run
---------------

Commit 4c33108 was cloned beside the folder of locked limits, with
``build/`` pointing at an empty folder, and
``make signoff SIGNOFF_FLAGS=--release`` ran there from 22:34 to 00:23: the
flow to GDS and views by 22:45, the whole sign-off run with ``--release``
(``-j 8``) with the ``one_lane`` and ``idle`` power runs beside it, then the
project's own checks. Every layout stage wrote the same DEF as the closure
run (``6_final`` 6b013e284793).

Verdict
~~~~~~~

signoff run signoff/joaquinite.toml --release -j 8, signoff 1.6d, blank lines and the
figures line removed::

   signoff 1.6d: joaquinite (block, asap7); logs in build/signoff/joaquinite
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 74 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  bench        16 of 16 items passed, 100 s
   PASS  structure    6 of 6 items passed, 101 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     5 of 5 items passed, 213 s
           note: 4 points in constant functions, or in code that constants switch off, are not counted
           note: 2 of 897 points left out, in jq_sram_256x256: Only a macro that returns a wrong bit sets the fail bit. The fault entries with a stuck bit in a window macro show it set.
           note: 2 of 897 points left out, in jq_sram_256x64: Only a macro that returns a wrong bit sets the fail bit. The fault entries with a stuck bit in a hash bank and in the context store show it set.
   PASS  crossings    10 of 10 items passed, 363 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n, other/trst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 534 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  rtl          6 of 6 items passed, 578 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  grid         7 of 7 items passed, 662 s
   PASS  lvs          7 of 7 items passed, 1196 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  placement    4 of 4 items passed, 1807 s
   PASS  macros       11 of 11 items passed, 1848 s
   PASS  gatesim      24 of 24 items passed, 2427 s
   PASS  parasitics   3 of 3 items passed, 2532 s
   PASS  electrical   19 of 19 items passed, 2532 s
           note: neither Liberty nor the SDC limits fanout
   PASS  corners      14 of 14 items passed, 2538 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        63 of 63 items passed, 2542 s
           note: paths that touch fakeram7_256x256, fakeram_256x64 are estimates: the timing views are typical only
   PASS  power        4 of 4 items passed, 2575 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 242.476 to 14606.3 ns of the run's 14788.3
           note: the power of fakeram_256x64, fakeram7_256x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  drc          3 of 3 items passed, 3588 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x64
           note: the deck ran on 149 of the die's 744 windows; --seed draws others
           note: 169426 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3626 s
           note: survivor 7 (all): rtl/jq_dispatch.sv:471: bit 22 of the value after 'end else if (close_issue & held_target[i]) begin' stuck at 0 in 'if (bind_issue & held_target[i]) begin', in the logic of u_dispatch.ctx_bytes (Yosys's $mux, pin A, bit 22 of 32)
           note: survivor 11 (all): rtl/jq_ctx_store.sv:47: bit 3 of the value after 'if (init_active) begin' inverted, in the logic of u_ctx_store.ram_addr (Yosys's $mux, pin Y, bit 3 of 8)
           note: survivor 22 (all): rtl/jq_icg.sv:10: g_lane[0].u_icg.test_enable stuck at 1 at pin SE of g_lane[1].u_icg.u_cell
   PASS  exceptions   3 of 3 items passed, 3930 s
   PASS  constrained  26 of 26 items passed, 3931 s
           note: timed by set_max_delay alone, with no port budget: rst_n, trst_n
   PASS  clocks       24 of 24 items passed, 3931 s
   PASS  sdc          30 of 30 items passed, 3932 s
   PASS  ir           2 of 2 items passed, 4360 s
           note: static, with ideal supplies: VDD at the 135 points of power.sources; VSS at the 135 points of power.sources
   PASS  routing      6 of 6 items passed, 5496 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
           note: the design's goal.claimed (2.85) is not judged; this run gives 2.886
   PASS  faults       3 of 3 items passed, 98 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS joaquinite: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bars passed with nothing open: ``signoff/pending`` is empty,
``lock`` compared the locked limits, and ``record`` found all 30 figures
within 2% of ``runs/signoff.csv``.

Own checks
~~~~~~~~~~

From the same ``make signoff``::

   PASS clock tree at slow: max insertion delay 323.3 ps (limit 350), skew 50.3 ps (limit 80)
   PASS clock tree at typical: max insertion delay 252.4 ps (limit 350), skew 40.7 ps (limit 80)
   PASS clock tree at fast: max insertion delay 214.5 ps (limit 350), skew 38.0 ps (limit 80)
   equivalence PASS: 6_final equals the RTL (47 s)
   scan_chains PASS: 8 chains of 3464 to 3465 flops shift the pattern through, 27718 scan flops in all
   four_state PASS: all 8 control outputs known at every edge after reset, through traffic and a TAP walk
   gated_flops PASS: 98.6% of 27785 flops are behind clock gates (target at least 90%)
   vt_mix PASS: SLVT on 0.0% of 88803 standard cells (target at most 35%)
   idle_srams PASS: no macro of an idle lane was enabled after initialisation in the RTL (lanes 1 and 2 in one_lane, all in idle)
   idle_srams.py: error: the following arguments are required: --bench-builder
   idle_srams FAIL: cannot run: wrong arguments
   power_ratios PASS: standard-cell power idle 5.0% (at most 15%), one lane 36.3% (at most 45%) of full load
   bump_sources PASS: VDD 135 points agree; VSS 135 points agree
   PASS: every group's abstract slack is within its margin of the flat slack
   PASS: all 318 signal pins of build/views/joaquinite.lef reached, no violation

``make signoff`` therefore ended with exit 1. The netlist check of the idle
SRAMs did not run: at 4c33108 ``scripts/idle_srams.py`` required the RTL
bench's build command even when it checks a netlist, which does not use it.
Commit 6cfe5d2 asks for it only for the RTL, and
``make idle_srams_netlist CHECK_STAGE=6_final`` at 6cfe5d2 on the same build
then passed::

   one_lane: BENCH PASS in 4.5 s
     scan_en and scan_in held at 0 in all 8765 cycles
     lane 0 hash bank A     enabled in   8000 cycles after and  256 during initialisation, unknown in     0  busy lane
     lane 0 even window     enabled in   6764 cycles after and    0 during initialisation, unknown in     0  busy lane
   idle: BENCH PASS in 2.5 s
   idle_srams PASS: no macro of an idle lane was enabled after initialisation in build/checks/6_final.v (lanes 1 and 2 in one_lane, all in idle)

Slack by endpoint class (``make timing_classes``) equals the closure run's
table in ``runs/closure.rst``.

Timing abstract against the flat block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make abstract_timing`` times the final layout flat at SS with the slow SPEF
and ``constraints/func.sdc``, then instances the slow Liberty and the LEF in
a generated top with a register at each functional port. Each launch
register's clock-to-output delay and each capture register's setup and hold
are set so that the outside of every path ends exactly where the port budget
puts it, and a BUFx4 drives every input and 10 fF loads every output, as the
budgets state. The margin of each group is the Liberty tables' interpolation
error plus 5 ps for what one cell cannot hold (one arc per pin, one lumped
pin capacitance, pins that switch together).

::

   group           check  ports    flat ps  abstract ps  difference ps  margin ps
   ingress inputs  setup    145     104.79       105.04           0.26       6.27 ok
   ingress inputs  hold     145      39.56        39.58           0.02       6.27 ok
   in_ready        setup      1     357.20       357.12          -0.08       6.23 ok
   in_ready        hold       1      67.83        68.07           0.25       6.23 ok
   egress outputs  setup    145     123.35       123.20          -0.15       7.15 ok
   egress outputs  hold     145      58.63        58.92           0.29       7.15 ok
   out_credit      setup      1     103.79       103.03          -0.75       6.17 ok
   out_credit      hold       1      46.33        47.54           1.20       6.17 ok
   TAP inputs      setup      2   11598.71     11601.35           2.63       6.29 ok
   TAP inputs      hold       2     127.27       125.93          -1.34       6.29 ok
   TAP outputs     setup      2    1662.47      1660.74          -1.74       5.72 ok
   TAP outputs     hold       2   10230.42     10233.15           2.73       5.72 ok
   PASS: every group's abstract slack is within its margin of the flat slack

Only the slow corner in the functional mode was compared.

With the fast Liberty given as the slow one, all 12 rows fail (for example
egress outputs, setup, 244.20 ps against a margin of 6.69 ps).

``make abstract_route`` places the block from its LEF in a die 25 um larger
on every side and routes a join to each signal pin. All 318 signal pins were reached with no violation. With windows
of one track pitch around the pins the router left 636 metal spacing
violations, and with the layout tool's default abstract 2, so the windows are
two pitches wide.

Memory BIST on the final netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``mbist`` run passes on the final netlist from three random starts and
from all ones (sign-off ``gatesim``). From the first random start::

   BIST 0 at cycle 2230: request written
   BIST 0 passed at cycle 9102 after 6872 cycles, 9 reads saw it busy
   phase 0 complete at cycle 9102: 178 beats and 2749 bytes checked
   BIST 1 at cycle 11089: request written, a core reset will follow
   core reset 0 at cycle 12028, 0.1 period after the edge: 191 beats taken, receiver holds 4
   BIST abort read and cleared at cycle 13788
   phase 2 complete at cycle 14630: 170 beats and 2645 bytes checked
   BENCH PASS

The sign-off's ``faults`` check plants the three fault entries in the RTL
bench's macro models, and each fails the ``mbist`` run with the fail bit of
its macro::

   mbist_window_odd_lane2: BENCH FAIL MBIST_STATUS 0x8002: fail bits 1000000000000
   mbist_context_store: BENCH FAIL MBIST_STATUS 0x000a: fail bits 0000000000001
   mbist_hash_bank_b_lane2: BENCH FAIL MBIST_STATUS 0x0202: fail bits 0000001000000

On the final netlist, the sign-off's bench binary of the ``tap`` run was run
again with the stuck cell in three macros in turn. The BIST named exactly the
faulty macro each time (bit 1 is done, bits 15:3 the fail bits)::

   +stuck_cell=u_ctx_store.u_ram.u_macro                  MBIST_STATUS 0x000a
   +stuck_cell=g_lane[0].u_lane.u_hash.u_bank_a.u_macro   MBIST_STATUS 0x0012
   +stuck_cell=g_lane[2].u_lane.u_hash.u_bank_b.u_macro   MBIST_STATUS 0x0202

The window macros' model has no stuck-cell switch, so their fault entry was
run on the RTL only.

Delivered figures
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Power, full load
     - 117.06 mW: 65.25 mW standard cells (56%), 51.82 mW SRAMs
     - whole run, ``power``
   * - Power, one lane
     - 51.31 mW: 23.71 mW standard cells, 27.60 mW SRAMs
     - ``--only power -D workload=one_lane``
   * - Power, idle
     - 18.75 mW: 3.26 mW standard cells, 15.49 mW SRAMs
     - ``--only power -D workload=idle``
   * - Standard-cell ratios
     - idle 5.0%, one lane 36.3% of full load
     - ``make power_ratios``
   * - Static drop at full load
     - VDD 0.99% (6.9 mV), VSS 0.92%
     - whole run, ``ir``
   * - Static drop at 1.25 times full load
     - VDD 1.24%, VSS 1.15% (limit 3%)
     - the full-load drop times 1.25, since a static drop with ideal
       supplies is linear in the current
   * - Clock insertion delay, max (SS, TT, FF)
     - 323.3, 252.4, 214.5 ps
     - ``make clock_report``
   * - Clock skew, SRAM pins included (SS, TT, FF)
     - 50.3, 40.7, 38.0 ps
     - ``make clock_report``
   * - SRAM clock pins (SS, TT, FF)
     - 273.0 to 289.3, 211.7 to 224.5, 176.5 to 189.2 ps
     - ``make clock_report``
   * - Setup at SS, hold at FF
     - +91.5 ps, +2.1 ps
     - whole run, ``slack``

Every power figure comes from the bench's activity on the final netlist at
the typical corner. The SRAMs' part is what their Liberty gives, plus
1.81 mW for each 256x256 macro to reach the specification's 5 mW, so power
and drop are estimates.
