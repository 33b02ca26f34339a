Integration notes
=================

Joaquinite-CMP is one flat hard block, ``joaquinite``, placed between the
flow classifier (west) and the crypto pipeline (east). This page lists what
you must arrange around it. The port behaviour is specified in the interface
specification; the timing numbers below are the specification's budgets.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``clk``
     - 769 ps (1.30 GHz) in functional and BIST use from release 1.2
       (909 ps, 1.1 GHz, in releases 1.0 to 1.1), 10 ns in scan shift. Seven
       engines at 2.85 bytes per cycle carry 200 Gb/s at a period of at most
       798 ps (1.253 GHz); at 769 ps they carry 207.5 Gb/s, and eight carry
       237.1 Gb/s.
       The block's tree adds at most 350 ps of insertion delay, with at most
       80 ps of skew, so that you can balance it with the sibling engines and
       the classifier.
   * - ``tck``
     - 20 ns, asynchronous to ``clk``.
   * - ``rst_n``
     - Held low for at least 4 cycles of ``clk``. It may change at any time
       in the cycle: the block synchronises it. If ``rst_n`` is low at
       rising edge k, the reset acts at edge k+3.
   * - ``trst_n``
     - Asynchronous assertion; release it while ``tck`` is quiet or with TMS
       high.

The receiver on the east side must reset its credit return with the same
``rst_n``: after a core reset the block's counter restarts at
``OUT_CREDITS`` (8), and no other start value is right for a receiver that
kept its old state. From release 1.2 ``out_credit`` enters a register at the
east pins, so the block counts a returned credit one cycle after it arrives,
and your credit loop is one cycle longer than with release 1.1. Eight
credits carry the rated 2.85 input bytes per cycle only over a loop whose
longest length depends on the message size and data; the interface
specification (Credits) gives it for each message size. Over a longer loop
the block takes fewer bytes per cycle.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``in_*``
     - 320 ps, in both directions of the handshake, from the mean clock
       arrival at the block's registers.
   * - ``out_*`` and ``out_credit``
     - 455 ps, from the mean clock arrival.
   * - ``tms``, ``tdi``, ``tdo``, ``tdo_oe``
     - 8 ns, against the ``tck`` pin.
   * - ``scan_*``
     - 4 ns in scan shift at 100 MHz; unconstrained in functional use.

At 769 ps and with the 27 ps of setup uncertainty, the ingress leaves 422 ps
inside the block and the egress and ``out_credit`` 287 ps. The egress output
registers and the register of ``out_credit`` sit in a fence along the east
edge over the egress pins.

Every input is timed with a BUFx4_ASAP7_75t_L driver and every output with
a 10 fF load.

Traffic
-------

The rated 2.85 input bytes per cycle holds only when the sender rotates
among its active flows one beat at a time. A context buffers two beats, and
a beat for a context whose buffer is full holds the single ingress port.
Whole messages sent one flow after another, 20 messages of 1,500 bytes of
English-word text to twelve flows in turn, reach about half a byte per cycle
(0.485 bytes per cycle in the testbench's ``whole_messages`` run).

Each ``out_valid`` beat is final: there is no ready signal, so the receiver
must hold ``OUT_CREDITS`` beats.

Test
----

Scan is full-scan with eight chains, stitched by location in the layout
(``scan_in[i]`` to ``scan_out[i]``). Hold ``scan_en`` and ``test_mode`` low in
functional use. In shift, set both high and clock ``clk`` at up to 100 MHz.
The chains invert (the kit's scan flop has only an inverted output). TAP
flops are not on the chains.

The IDCODE's manufacturer field reads 0; the chip's TAP or boundary-scan
logic supplies the chip's own code.

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/views/``. ``make signoff`` builds them from a clean checkout together
with the sign-off run.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``joaquinite.gds``
     - The routed block with fill, streamed with the platform's layer map.
       The SRAMs are references to the kit's macros.
   * - LEF
     - ``joaquinite.lef``
     - Outline 230.90 x 298.89 um, the 318 signal pins with their shapes,
       VDD and VSS as pins on their M8 and M9 straps, and obstructions over
       M1 to M7 with a window of two track pitches around each pin.
   * - Liberty
     - ``joaquinite_slow.lib``, ``joaquinite_typical.lib``,
       ``joaquinite_fast.lib``
     - One cell ``joaquinite`` per corner, written in the functional mode
       from ``constraints/func.sdc`` without its driving cells, with the
       extracted wires of that corner.
   * - Netlist
     - ``joaquinite.v``
     - The final netlist with the scan chains, without fillers and taps.
   * - SPEF
     - ``joaquinite_slow.spef``, ``joaquinite_typical.spef``,
       ``joaquinite_fast.spef``
     - One file per corner. The kit has one set of extraction rules, so the
       three files hold the same wires.
   * - SDC
     - ``joaquinite_func.sdc``, ``joaquinite_shift.sdc``,
       ``joaquinite_mbist.sdc``
     - The constraints of each mode as the final database reads them.

When you time the block from its Liberty, apply the same 5% cell-delay
derates to the instance as to your own cells. The model's checks already hold
the block's own derates, but its delays are nominal. The output tables count
each port's own capacitance, so give the outside load only.

Timing abstract
---------------

The Liberty views are written from the functional constraints only. The
table below gives the mode that each view holds.

.. list-table::
   :header-rows: 1

   * - Views
     - Modes
     - Reason
   * - ``joaquinite_slow.lib``, ``joaquinite_typical.lib``,
       ``joaquinite_fast.lib``
     - func and mbist
     - ``constraints/mbist.sdc`` gives every port the same clocks (769 ps
       and 20 ns), budgets, case values and derates as
       ``constraints/func.sdc``. The two files differ only in their title
       line, and the mbist rows below compare the flat block in mbist mode
       with the same view.
   * - ``joaquinite.v`` with the SPEF of the corner and
       ``joaquinite_shift.sdc``
     - shift, and every other mode
     - In shift, ``clk`` runs at 10 ns, ``scan_en`` and ``test_mode`` are
       held at 1, and ``scan_in`` and ``scan_out`` are timed at 4 ns from the
       mean clock arrival. The Liberty views have no check at ``scan_in`` and
       hold ``scan_en`` and ``test_mode`` at 0, so you must time shift from
       the netlist. The functional and TAP ports keep their budgets in
       shift, against the longer clock.

``make abstract_timing`` compares each Liberty view with the flat block at
its own corner, in the func and mbist modes. The flat timing reads that
corner's cells and SPEF and the mode's constraints. The model instances the
corner's Liberty and the LEF in a generated top, built from the kit's LVT
cells of the same corner, with a register at each functional port whose
outside delay uses up the port budget exactly. A BUFx4 drives every input
and 10 fF loads every output, as the budgets state, and the uncertainty and
derates are those of the constraints. The check compares the worst setup
and hold slack of each port group and fails when any row differs by more
than its margin.

The margin is the interpolation error of the group's tables, estimated from
the view itself, plus 5 ps for what one cell cannot hold (one arc per pin,
one lumped pin capacitance, pins that switch together). On the release 1.2.1
layout the margins are 5.61 to 6.55 ps and no row differs by more than
0.41 ps; on release 1.2's no row differed by more than 0.32 ps, on release
1.1's by more than 0.76 ps, and on release 1.0's by more than 2.88 ps. Each corner's view is written in a
layout session of its own, so the fast view holds the fast delays.

The table was made by ``make abstract_timing`` in the record run of the
release 1.2.1 layout (commit 7118e2b, ``6_final.def`` with sha256 beginning
07b44efc824f). The mbist rows equal the func rows, since
the constraints at these ports are the same.

======   =====   ==============   =====   =========   ==========   ===============   ===========   ======
Corner   Mode    Port group       Check   Flat (ps)   Model (ps)   Difference (ps)   Margin (ps)   Result
======   =====   ==============   =====   =========   ==========   ===============   ===========   ======
SS       func    ingress inputs   setup       17.85        18.16              0.31          6.33   PASS
SS       func    ingress inputs   hold        55.38        55.36             -0.02          6.33   PASS
SS       func    in_ready         setup      213.88       213.79             -0.08          6.26   PASS
SS       func    in_ready         hold        72.03        72.27              0.24          6.26   PASS
SS       func    egress outputs   setup       55.39        55.20             -0.19          6.50   PASS
SS       func    egress outputs   hold        44.08        44.34              0.26          6.50   PASS
SS       func    out_credit       setup       62.44        62.45              0.01          6.19   PASS
SS       func    out_credit       hold        69.50        69.71              0.20          6.19   PASS
SS       func    TAP inputs       setup    11475.34     11475.76              0.41          6.17   PASS
SS       func    TAP inputs       hold       214.85       214.81             -0.04          6.17   PASS
SS       func    TAP outputs      setup     1621.27      1621.10             -0.17          6.55   PASS
SS       func    TAP outputs      hold     10254.18     10254.42              0.24          6.55   PASS
SS       mbist   ingress inputs   setup       17.85        18.16              0.31          6.33   PASS
SS       mbist   ingress inputs   hold        55.38        55.36             -0.02          6.33   PASS
SS       mbist   in_ready         setup      213.88       213.79             -0.08          6.26   PASS
SS       mbist   in_ready         hold        72.03        72.27              0.24          6.26   PASS
SS       mbist   egress outputs   setup       55.39        55.20             -0.19          6.50   PASS
SS       mbist   egress outputs   hold        44.08        44.34              0.26          6.50   PASS
SS       mbist   out_credit       setup       62.44        62.45              0.01          6.19   PASS
SS       mbist   out_credit       hold        69.50        69.71              0.20          6.19   PASS
SS       mbist   TAP inputs       setup    11475.34     11475.76              0.41          6.17   PASS
SS       mbist   TAP inputs       hold       214.85       214.81             -0.04          6.17   PASS
SS       mbist   TAP outputs      setup     1621.27      1621.10             -0.17          6.55   PASS
SS       mbist   TAP outputs      hold     10254.18     10254.42              0.24          6.55   PASS
TT       func    ingress inputs   setup      143.23       143.46              0.23          6.40   PASS
TT       func    ingress inputs   hold        28.19        28.17             -0.02          6.40   PASS
TT       func    in_ready         setup      298.48       298.21             -0.27          6.08   PASS
TT       func    in_ready         hold        77.56        77.77              0.21          6.08   PASS
TT       func    egress outputs   setup      135.16       135.08             -0.09          6.35   PASS
TT       func    egress outputs   hold        46.71        46.95              0.23          6.35   PASS
TT       func    out_credit       setup      136.82       136.80             -0.02          5.94   PASS
TT       func    out_credit       hold        36.90        37.09              0.19          5.94   PASS
TT       func    TAP inputs       setup    11641.21     11641.51              0.30          6.08   PASS
TT       func    TAP inputs       hold       129.79       129.74             -0.06          6.08   PASS
TT       func    TAP outputs      setup     1719.44      1719.16             -0.28          6.34   PASS
TT       func    TAP outputs      hold     10186.20     10186.49              0.29          6.34   PASS
TT       mbist   ingress inputs   setup      143.23       143.46              0.23          6.40   PASS
TT       mbist   ingress inputs   hold        28.19        28.17             -0.02          6.40   PASS
TT       mbist   in_ready         setup      298.48       298.21             -0.27          6.08   PASS
TT       mbist   in_ready         hold        77.56        77.77              0.21          6.08   PASS
TT       mbist   egress outputs   setup      135.16       135.08             -0.09          6.35   PASS
TT       mbist   egress outputs   hold        46.71        46.95              0.23          6.35   PASS
TT       mbist   out_credit       setup      136.82       136.80             -0.02          5.94   PASS
TT       mbist   out_credit       hold        36.90        37.09              0.19          5.94   PASS
TT       mbist   TAP inputs       setup    11641.21     11641.51              0.30          6.08   PASS
TT       mbist   TAP inputs       hold       129.79       129.74             -0.06          6.08   PASS
TT       mbist   TAP outputs      setup     1719.44      1719.16             -0.28          6.34   PASS
TT       mbist   TAP outputs      hold     10186.20     10186.49              0.29          6.34   PASS
FF       func    ingress inputs   setup      215.87       216.05              0.18          6.48   PASS
FF       func    ingress inputs   hold         7.90         7.88             -0.02          6.48   PASS
FF       func    in_ready         setup      301.39       301.14             -0.25          5.93   PASS
FF       func    in_ready         hold        39.58        39.51             -0.08          5.93   PASS
FF       func    egress outputs   setup      154.86       154.78             -0.07          6.13   PASS
FF       func    egress outputs   hold        25.84        26.02              0.18          6.13   PASS
FF       func    out_credit       setup      177.86       177.86             -0.01          5.61   PASS
FF       func    out_credit       hold        11.66        11.80              0.14          5.61   PASS
FF       func    TAP inputs       setup    11730.86     11731.09              0.23          6.10   PASS
FF       func    TAP inputs       hold        83.43        83.37             -0.06          6.10   PASS
FF       func    TAP outputs      setup     1773.34      1773.03             -0.30          6.31   PASS
FF       func    TAP outputs      hold     10148.49     10148.62              0.14          6.31   PASS
FF       mbist   ingress inputs   setup      215.87       216.05              0.18          6.48   PASS
FF       mbist   ingress inputs   hold         7.90         7.88             -0.02          6.48   PASS
FF       mbist   in_ready         setup      301.39       301.14             -0.25          5.93   PASS
FF       mbist   in_ready         hold        39.58        39.51             -0.08          5.93   PASS
FF       mbist   egress outputs   setup      154.86       154.78             -0.07          6.13   PASS
FF       mbist   egress outputs   hold        25.84        26.02              0.18          6.13   PASS
FF       mbist   out_credit       setup      177.86       177.86             -0.01          5.61   PASS
FF       mbist   out_credit       hold        11.66        11.80              0.14          5.61   PASS
FF       mbist   TAP inputs       setup    11730.86     11731.09              0.23          6.10   PASS
FF       mbist   TAP inputs       hold        83.43        83.37             -0.06          6.10   PASS
FF       mbist   TAP outputs      setup     1773.34      1773.03             -0.30          6.31   PASS
FF       mbist   TAP outputs      hold     10148.49     10148.62              0.14          6.31   PASS
======   =====   ==============   =====   =========   ==========   ===============   ===========   ======

``make abstract_timing ABSTRACT_CORNERS=fast`` runs one corner, and
``ABSTRACT_LIBERTY_fast`` (or ``_slow``, ``_typical``) tries another view at
that corner. With the slow Liberty given as the fast one, on the release 1.1
layout, all 24 rows of the fast corner failed (egress outputs setup by -244.52 ps against a margin of
7.15 ps), and make exited 2.

Clock latency
-------------

The clock tree reaches every register and SRAM clock pin. The latency below
is measured from the ``clk`` pin on the extracted final layout
(``make clock_report``), here in the record run of commit 7118e2b (release
1.2.1). Balance the block with the sibling engines and the
classifier against the mean, and budget the spread.

.. list-table::
   :header-rows: 1

   * - Corner
     - Minimum (ps)
     - Mean (ps)
     - Maximum (ps)
     - Skew (ps)
     - SRAM clock pins, minimum to maximum (ps)
   * - SS
     - 296.8
     - 315.0
     - 337.3
     - 40.5
     - 296.8 to 312.3
   * - TT
     - 227.6
     - 243.3
     - 259.0
     - 31.4
     - 227.6 to 239.5
   * - FF
     - 189.4
     - 203.5
     - 215.4
     - 26.0
     - 189.4 to 199.7

The port budgets count from the mean arrival at the block's registers, so
the chip's registers on the other side of ``in_*`` and ``out_*`` should be
clocked at about the same latency.

Pins and keep-outs
------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
     - Span (um)
   * - West
     - M4
     - The 146 ``in_*`` ports in dictionary order from south to north,
       ``in_bytes[0]`` first and ``in_valid`` last, at 0.384 um pitch
     - y = 121.7 to 177.4
   * - East
     - M4
     - The 146 ``out_*`` ports in the same order, ``out_bytes[0]`` first and
       ``out_valid`` last
     - y = 121.7 to 177.4
   * - South
     - M5
     - From west to east: ``scan_in[0]`` to ``scan_in[7]``, ``scan_en``,
       ``test_mode``, ``rst_n``, ``clk``, ``tck``, ``trst_n``, ``tms``,
       ``tdi``, ``tdo``, ``tdo_oe``, ``scan_out[0]`` to ``scan_out[7]``
     - x = 110.6 to 120.2

The north edge has no pins. Keep your routing off M1 to M7 over the outline;
the LEF obstructs them. M8 and M9 carry only the block's supply straps (2 um
wide, in VSS and VDD pairs at 6.25 um), and you may route between them.
Leave the block's signal pins room on their own layer outside the edge: the
pins are 0.024 um wide at 0.384 um pitch.

Supply and bumps
----------------

The block is fed from the bump array over it: 5 x 6 bumps at 50 um pitch,
the first centre at (15.452, 24.445) um in the block's coordinates, VDD where
i + j is even and VSS elsewhere. Each bump centre lies midway inside a VSS
and VDD pair of M8 and M9 straps. The drop analysis assumes a 16 um bump pad
that feeds its net at the nine crossings of that net's straps under it. A
smaller pad or another bump pitch changes the drop, and the analysis must be
run again (on the release 1.0 layout, one feed point per bump raised the
estimate from 0.99% to 1.46%).

Static drops add between the levels. The specification allows 3% per rail at
1.25 times full-load power for the whole supply path. In the record run of
commit 7118e2b (release 1.2.1, 769 ps) the block drops 0.86% on VDD and
0.76% on VSS at full load (6.0 mV on VDD at 0.7 V), so 1.07% and 0.95% at
1.25 times full load. That leaves about 1.93% of the 3% for the
package, the bumps and the chip's grid above the block.

Power
-----

Power comes from the sign-off's power runs at the typical corner, with the
activity of the testbench's workload on the final netlist at 769 ps, in the
record run of commit 7118e2b (release 1.2.1). The SRAMs carry their Liberty
power plus 2.16 mW on each 256x256, which brings a window macro to 5.87 to
5.90 mW at full load against the specification's 5.9 mW.

.. list-table::
   :header-rows: 1

   * - Workload
     - Total (mW)
     - Standard cells (mW)
     - SRAMs (mW)
     - Leakage (mW)
   * - Full load (three lanes)
     - 117.18
     - 56.26
     - 60.92
     - 1.80
   * - One lane
     - 52.82
     - 20.39
     - 32.44
     - 1.81
   * - Idle
     - 20.70
     - 2.56
     - 18.13
     - 1.82

Idle draws 4.6% and one lane 36.2% of the full-load standard-cell power
(``make power_ratios``); release 1.2 drew 116.29, 52.44 and 20.66 mW (4.6%
and 36.1%), and release 1.1 at 909 ps 98.90, 44.71 and 17.81 mW (4.9% and
36.2%).

Scan and TAP
------------

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, with every core
flop on a chain. The kit's scan flop has only an inverted output, so a chain
passes the pattern inverted or not by the parity of its inversions:

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Pattern at ``scan_out``
   * - 0 to 6
     - 2,916
     - as shifted in
   * - 7
     - 2,917
     - inverted

``make scan_chains CHECK_STAGE=6_final`` traces every chain in the final
netlist and shifts a pattern through it. In shift, set ``scan_en`` and ``test_mode``
high and clock ``clk`` at up to 100 MHz. TAP flops are not on the chains.
The TAP has a 4-bit instruction register that captures ``0001``, and the
instructions EXTEST and SAMPLE/PRELOAD (both act as BYPASS), IDCODE
(``0x14A51001``, the default after reset), MBIST_CTRL (1000) and MBIST_STATUS
(1001), as the interface specification gives them.

Estimates
---------

The kit's SRAM macros have a typical-only timing view and no layout. So the
following are estimates rather than sign-off figures:

- every path to or from an SRAM at the slow and fast corners, including the
  thinnest hold check of the block (+4.8 ps at a window macro's
  write-data pin at FF in the sign-off's ``slack`` of the release 1.2.1
  record run, with the 10 ps hold uncertainty inside);
- SRAM power, which is what the Liberty gives plus the specification's figure
  for the 256x256 macros, and with it the drop analysis;
- DRC and LVS inside the macros, which are black boxes taken as their LEF
  pins.

SRAM timing budget
------------------

The block closes with the kit's typical-only SRAM views under a 10% cell
derate (0.90 early, 1.10 late), while the kit's cells are about 1.45 times
slower at SS than at TT. When you replace the two macro types with compiled
views, each view must meet the figures below at its corner for the block to
close as laid out. They are estimates from the typical-only views, not
sign-off figures.

``make sram_budget`` made them in the record run of the release 1.2.1 layout
(commit 7118e2b, ``6_final.def``, sha256 prefix ``07b44efc824f``), at 769 ps, with the slow and fast SPEF files of ``build/views/``, in the
functional and memory BIST modes, which give the same figures. It writes
``build/sram_budget/budget.txt``, with each instance's slack and the worst
pin of each group.

.. list-table::
   :header-rows: 1

   * - Macro type
     - Corner
     - Clock to output, most (ps)
     - Clock to output, least (ps)
     - Setup at the inputs, most (ps)
     - Hold at the inputs, most (ps)
     - Clock pin arrival (ps)
   * - ``fakeram7_256x256`` (6 window macros)
     - SS
     - 311.2 (282.9)
     - 37.8 (42.0)
     - 102.2
     - 107.2
     - 274.3 to 335.5
   * - ``fakeram7_256x256``
     - FF
     - 518.9 (471.7)
     - 35.3 (39.3)
     - 381.2
     - 55.2
     - 174.8 to 215.2
   * - ``fakeram_256x64`` (6 hash banks, context store)
     - SS
     - 367.9 (334.4)
     - 46.3 (51.4)
     - 98.9
     - 116.0
     - 278.1 to 335.4
   * - ``fakeram_256x64``
     - FF
     - 549.6 (499.6)
     - 31.5 (35.0)
     - 391.2
     - 63.5
     - 177.3 to 213.8

How to read the table:

- The timer now uses a clock to output of 239.8 ps on read setup paths (the
  view's 218 ps times 1.10) and 196.2 ps on read hold paths (218 ps times
  0.90), and 50 ps setup and hold checks at every input, which the derate
  does not touch.
- The most clock to output is the value used now plus the worst read-path
  setup slack; the least is the value used now less the worst read-path hold
  slack. The first figure is what the timer may use, that is, the view's own
  value if you drop the macro derate for a real corner view. The figure in
  brackets is the view's own value if the sign-off keeps the derate on it.
- The most setup and hold are the 50 ps used now plus the worst setup slack
  and hold slack at the inputs (address, chip enable, write enable and write
  data; the macros have no mask pins).
- The clock pin arrival is the early to late arrival at the SRAM clock pins,
  with the block's 5% derates on the clock cells. The budget assumes it.

The binding figures are the SS clock to output and setup, and the FF hold.
Hold at the inputs has 5.2 ps to spare at FF at a window macro (write data
of lane 0's even macro) and 13.5 ps at a hash bank (write data of lane 0's
bank A), so a compiled FF view whose hold check is above 55.2 ps (256x256)
or 63.5 ps (256x64) needs hold repair. At 769 ps the SS access time has
71.4 ps to spare over the 239.8 ps used (1.1 at 909 ps: 157 ps), and the
write data of a window macro 52.2 ps of setup. The worst read paths at SS end at the
memory BIST compare registers (``fail``), so BIST at speed sets the access
time budget.

The figures hold only for the same macro outlines and pin positions, the same
input pin capacitance (5 fF) and clock pin capacitance (25 fF), and the same
output slew and load behaviour as the kit's views. A view with other pin
loads changes the slews and delays of the cells around it, and a view whose
arcs depend on slew changes the figures too: rerun ``make sram_budget`` with
the new views.
