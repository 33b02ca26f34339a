TAP and BIST repair
===================

Two faults of the TAP's side of the TCK/core crossing, found at the ports of
release 1.2 (RTL of b587dff, main at 14876bb):

- A core reset during BIST read MBIST_STATUS 0x0000 in place of 0x0004
  (aborted). The TAP set aborted only when its TCK domain had sampled the
  synchronised busy high and then low without done. With TCK stopped nothing
  is sampled, and a run that a reset ends within about one TCK period (26
  core cycles at 769 ps) may never be sampled high.
- MBIST_CTRL and the instruction register loaded on the rising edge of TCK
  that leaves Update-DR and Update-IR, 10 ns (13 core cycles) after the
  falling edge at which IEEE 1149.1 loads them. A request written just before
  a core reset then reached the core's synchroniser after the reset, and a
  whole BIST ran after it; with TCK stopped low in Update-DR the write took
  no effect.

The repair (commit b540cc8) is described in doc/plan.rst (Core reset alone,
BIST entry, SRAM wrappers and BIST) and doc/interface.rst (TAP).

Bench cases
-----------

The ``tap`` run (``+test=tap +stuck_cell=u_ctx_store.u_ram.u_macro``) gained
four cases after its drain BIST (``tap_check_bist_resets`` in
``tb/jq_tb.sv``). Each starts with ingress open and the request at 0, and
ends by writing 0 and reading 0x0000.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Checks
   * - A
     - Write 1, stop TCK low in Run-Test/Idle; 3,000 cycles later (BIST
       running) hold ``rst_n`` low for 6 cycles; run TCK once ``in_ready``
       is back
     - ``in_ready`` low during BIST; no BIST after the reset (``in_ready``
       high for 400 edges); MBIST_STATUS 0x0004
   * - B
     - TCK running: write 1; 10 cycles after ``in_ready`` falls, hold
       ``rst_n`` low for 6 cycles
     - No BIST after the reset; 0x0004
   * - C
     - Write 1 so that the reset acts on the 4th to 8th rising edge of
       ``clk`` after the falling edge of TCK in Update-DR, with ``rst_n``
       low for 4, 5 and 6 edges (15 cases)
     - The bench checks where the reset acted; no BIST after the reset;
       0x0004
   * - D
     - Enter Update-DR with a 1 and stop TCK low after its falling edge
     - ``in_ready`` falls within 200 cycles with TCK stopped (BIST starts);
       after TCK runs, 0x0001; after writing 0, 0x0000 (neither done nor
       aborted)

``+first_reset_case=N`` (0 to 3) starts the cases at case N, so that each can
be seen to fail on its own.

Before the repair
-----------------

RTL of 14876bb with the bench of b540cc8, on 2026-12-22: a checkout of
b540cc8 with ``git checkout 14876bb -- rtl``, then ``signoff run
signoff/joaquinite.toml --only bench --out build/signoff/bench_before``:

::

    FAIL  bench        15 of 16 items passed, 131 s
            fail run/test=tap,stuck_cell=u_ctx_store.u_ram.u_macro: BENCH FAIL case A, tck stopped: MBIST_STATUS reads 0x0000, expected 0x0004 (test tap, cycle 40551)

The same bench binary, from the run's ``.cmd`` line with
``+first_reset_case=N`` added:

::

    case 1: BENCH FAIL case B, tck running: MBIST_STATUS reads 0x0000, expected 0x0004 (test tap, cycle 37547)
    case 2: BENCH FAIL case C, update 4 edges before the reset acts, rst_n low for 4 edges: in_ready was low at 400 of the 400 edges after the reset, so a BIST followed it (test tap, cycle 36562)
    case 3: BENCH FAIL case D, tck stopped in Update-DR: in_ready still high 200 cycles after the request, so BIST did not start (test tap, cycle 36099)

The other eleven runs passed on that RTL.

After the repair
----------------

RTL and bench of b540cc8: ``signoff run signoff/joaquinite.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff/function_new``:

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 17 s
    PASS  bench        16 of 16 items passed, 241 s
    PASS  coverage     5 of 5 items passed, 247 s
    PASS  mutants      2 of 2 items passed, 815 s

The mutants check drew the same 30 and 20 mutants as on 14876bb, with the
same survivors (7, 11, 22 and 29): 26 of 30 and 20 of 20. The ``tap`` run
with ``+first_reset_case=0`` to ``3`` passes from each case. Its log:

::

    case A, tck stopped: a core reset during BIST reads aborted, cleared by writing 0, at cycle 41929
    case B, tck running: a core reset 10 cycles after BIST closed ingress reads aborted, at cycle 45362
    case C: every update 4 to 8 edges before a reset of 4 to 6 edges reads aborted, with no BIST after it, at cycle 96468
    case D, tck stopped in Update-DR: BIST started with tck stopped, stopped by writing 0 with neither done nor aborted, at cycle 99225

The crossing and structure checks on the new layout (``signoff run
signoff/joaquinite.toml --only crossings,structure``) pass with the crossing
list of b540cc8 (``u_mbist.busy_status``, ``done`` and ``aborted`` into the
TAP's synchroniser).

A fault of the bench found on the way
-------------------------------------

With the new cases the ``tap`` run first failed before them, in its made-up
traffic: ``mismatch: flow 64 type 0 byte 110 of phase 0 is 0x00, expected
0x7f``. The engine's output was the same as in passing runs; the bench's
expected stream differed. ``expect_sync_flush`` asked ``expect_code`` for a
16-bit code of a 9-bit value, so bits 15:9 of the stored block's length came
from Verilator's fill of reads out of range (``--x-assign unique``), which
depends on the seed and on the bench's other variables. With the bench of
14876bb and the new RTL, 17 of the seeds 1 to 40 failed the same way (6,
7, 8, 13, 14, 19, 20, 23, 25, 26, 28, 29, 31, 33, 34, 36 and 38); seed 1,
the sign-off's, passed. The sync flush now
adds two 8-bit zero codes, and ``expect_code`` fails on a code of more than
9 bits. The new bench passed the ``tap`` run with seeds 1, 2 and 6.

Layout
------

The repair was laid out by a new run of the flow (``make gds views``), not
by an ECO on the 1.2 database. First the flow was checked on this machine:
the RTL and flow of 14876bb rebuilt release 1.2's DEF at every stage
(``5_3_eco`` f072fd1ce516, ``6_final`` decf189e53fc) in 15 minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline
     - Repair stage, setup at SS (ps)
     - Routed, setup at SS / hold (ps)
     - SLVT
     - End
   * - 1, b540cc8 in the working tree
     - sized from the netlist: core 226.530 x 294.570 um, one site
       narrower than 1.2
     - -43.5 with LVT cells (lane 2's clock gate enable), +30.4 with
       SLVT cells
     - +49.2 / +3.4 (FF)
     - 3,230 of 77,722 cells (4.16%)
     - the fill stopped: ``[ERROR DPL-0050] No fillers found for SLVTN``
   * - 2, 62afc4f
     - release 1.2's core, 226.584 x 294.570 um (``core_size``)
     - +20.8 with LVT cells
     - +22.1 / +5.2 (FF)
     - none of 78,035 cells
     - 6_final, GDS and views

The netlist of b540cc8 synthesises to 68,978 cells and 23,400 registers
(release 1.2: 69,017 and 23,397), and its cell area sizes the core one site
(0.054 um) narrower. That would move the outline, the pin spans and the bump
feed points of release 1.2, which the chip has placed, so the floorplan keeps
1.2's core through ``core_size`` (``flow/config.tcl``), at 52.98%
utilisation. The fill now also names the SLVT fillers, which run 1 needed
and run 2 does not use. Run 2's stages wrote the same DEF as the record run
of 7118e2b on a clean checkout (``6_final`` 07b44efc824f), and the bump feed
points of its grid stage equal release 1.2's.

Not checked
-----------

- The instruction register's update edge is not seen at the ports: the next
  capture follows at least two rising edges later either way. It is covered
  only by reading the RTL and by the equivalence checks.
- Case C places the reset by edges of ``clk`` after the falling edge of TCK;
  a reset acting three edges or fewer after it can stop the request before
  BIST starts, and then nothing is aborted. That case is not run.
- The gate-level runs repeat the cases on the netlists (``gatesim``), but
  from the sign-off's starts only.
