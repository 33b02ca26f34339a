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
among its active flows one beat at a time. A context buffers three beats, and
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
