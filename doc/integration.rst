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
     - 909 ps (1.1 GHz) in functional and BIST use, 10 ns in scan shift.
       The block's tree adds at most 350 ps of insertion delay, with at most
       80 ps of skew, so that you can balance it with the sibling engines and
       the classifier.
   * - ``tck``
     - 20 ns, asynchronous to ``clk``.
   * - ``rst_n``
     - Held low for at least 4 cycles of ``clk``. It may change at any time
       in the cycle: the block synchronises it. The reset acts on the third
       rising edge that sees it low.
   * - ``trst_n``
     - Asynchronous assertion; release it while ``tck`` is quiet or with TMS
       high.

The receiver on the east side must reset its credit return with the same
``rst_n``: after a core reset the block's counter restarts at
``OUT_CREDITS`` (8), and no other start value is right for a receiver that
kept its old state.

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

Every input is timed with a BUFx4_ASAP7_75t_L driver and every output with
a 10 fF load.

Traffic
-------

The rated 2.85 input bytes per cycle holds only when the sender rotates
among its active flows one beat at a time. A context buffers two beats, and
a beat for a context whose buffer is full holds the single ingress port.
Whole messages sent one flow after another reach about half a byte per cycle
(the ``whole_messages`` run).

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
     - Outline 237.33 x 307.26 um, the 318 signal pins with their shapes,
       VDD and VSS as pins on their M8 and M9 straps, and obstructions over
       M1 to M7 with a window of one track pitch around each pin.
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

``make abstract_timing`` instances the slow Liberty and the LEF between
registers whose outside delays use up the port budgets exactly, and compares
each port group's slack with the flat block's. The differences are listed in
the run record of the release. When you time the block from its Liberty,
apply the same 5% cell-delay derates to the instance as to your own cells.
The model's checks already hold the block's own derates, but its delays are
nominal. The output tables count each port's own capacitance, so give the
outside load only.

Clock latency
-------------

The clock tree reaches every register and SRAM clock pin. The latency below
is measured from the ``clk`` pin on the extracted final layout
(``make clock_report``). Balance the block with the sibling engines and the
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
     - 273.0
     - 308.5
     - 323.3
     - 50.3
     - 273.0 to 289.3
   * - TT
     - 211.7
     - 238.0
     - 252.4
     - 40.7
     - 211.7 to 224.5
   * - FF
     - 176.5
     - 199.1
     - 214.5
     - 38.0
     - 176.5 to 189.2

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
     - y = 125.9 to 181.6
   * - East
     - M4
     - The 146 ``out_*`` ports in the same order, ``out_bytes[0]`` first and
       ``out_valid`` last
     - y = 125.9 to 181.6
   * - South
     - M5
     - From west to east: ``scan_in[0]`` to ``scan_in[7]``, ``scan_en``,
       ``test_mode``, ``rst_n``, ``clk``, ``tck``, ``trst_n``, ``tms``,
       ``tdi``, ``tdo``, ``tdo_oe``, ``scan_out[0]`` to ``scan_out[7]``
     - x = 114.0 to 123.6

The north edge has no pins. Keep your routing off M1 to M7 over the outline;
the LEF obstructs them. M8 and M9 carry only the block's supply straps (2 um
wide, in VSS and VDD pairs at 6.25 um), and you may route between them.
Leave the block's signal pins room on their own layer outside the edge: the
pins are 0.024 um wide at 0.384 um pitch.

Supply and bumps
----------------

The block is fed from the bump array over it: 5 x 6 bumps at 50 um pitch,
the first centre at (18.665, 28.63) um in the block's coordinates, VDD where
i + j is even and VSS elsewhere. Each bump centre lies midway inside a VSS
and VDD pair of M8 and M9 straps. The drop analysis assumes a 16 um bump pad
that feeds its net at the nine crossings of that net's straps under it. A
smaller pad or another bump pitch changes the drop, and the analysis must be
run again (with one feed point per bump the estimate rises to 1.46%).

Static drops add between the levels. The specification allows 3% per rail at
1.25 times full-load power for the whole supply path. At full load the block
drops 0.99% on VDD and 0.92% on VSS (6.9 mV on VDD at 0.7 V), so 1.24% and
1.15% at 1.25 times full load. That leaves about 1.76% of the 3% for the
package, the bumps and the chip's grid above the block.

Power
-----

Power comes from the sign-off's power runs at the typical corner, with the
activity of the testbench's workload on the final netlist.

.. list-table::
   :header-rows: 1

   * - Workload
     - Total (mW)
     - Standard cells (mW)
     - SRAMs (mW)
     - Leakage (mW)
   * - Full load (three lanes)
     - 117.06
     - 65.25
     - 51.82
     - 1.84
   * - One lane
     - 51.31
     - 23.71
     - 27.60
     - 1.85
   * - Idle
     - 18.75
     - 3.26
     - 15.49
     - 1.86

Idle draws 5.0% and one lane 36.3% of the full-load standard-cell power
(``make power_ratios``).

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
   * - 0 and 4
     - 3,464
     - as shifted in
   * - 1, 2, 3, 5, 6 and 7
     - 3,465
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
  thinnest hold check of the block (+1.8 ps at an SRAM write-data pin at FF,
  with the 10 ps hold uncertainty inside);
- SRAM power, which is what the Liberty gives plus the specification's figure
  for the 256x256 macros, and with it the drop analysis;
- DRC and LVS inside the macros, which are black boxes taken as their LEF
  pins.
