Credit loop run
===============

Release 1.2 counts a returned credit one cycle later than release 1.1, so a
receiver's credit loop is one cycle longer. The interface specification then
said that the engine sends at most about 0.18 beats a cycle at 2.85 input
bytes a cycle, and that eight credits cover a loop of over 40 cycles. That
held only for long messages of 8-bit or random literals. Every message's output ends with
end-of-block, a sync flush and a partly filled beat, so short messages need
more beats per input byte. No bench run showed it, because the testbench's
receiver returns every credit at once. This run measures the rate and the
longest loop by message size. The RTL is not changed.

The run
-------

``scripts/credit_loop.py`` writes the vectors of 18 workloads with the
reference model (``model/gen_vectors.py``): twelve flows (0x10 to 0x1B), each
with 8,192 bytes in messages of 16, 32, 64, 128, 1,024 or 4,096 bytes, sent
in rotation one beat at a time. The bytes are random, drawn from 0 to 143
(8-bit literal codes), 0 to 255, or 144 to 255 (9-bit literal codes). The
model finds two matches in all 18 workloads, one each in the 1,024-byte and
4,096-byte workloads of bytes 144 to 255, so the output is nearly all literals. ``tests/credit_loop_tb.sv`` drives the vectors into
``joaquinite``, with the SRAM and clock gate models of ``tb/models``, and
returns each beat's credit so that a beat that waits for it is taken a fixed
number of edges (the loop) after the beat that used it. It checks every
output byte and ``out_last`` against the model, and checks that no beat
leaves before the edge k+2 after the credit that it uses was returned at
edge k. The rates are taken over the middle half of the input, from the edge
at which a quarter of the bytes has been taken to the edge at which three
quarters have.

Each workload runs at a loop of 4 cycles (a credit returned on the edge after
its beat) and of 40 cycles. The script then searches for the longest loop at
which the engine still takes 2.85 bytes a cycle. It starts from the loop over
which 8 credits carry the beats of 2.85 bytes a cycle, at the beats per byte
of the 4-cycle run, and stops where one loop passes and the next one fails.

The command, on 2026-12-22, with the RTL of commit 14876bb (that of release
1.2, b587dff) in the folder ``SOURCE``::

    git archive 14876bb rtl | tar -x -C SOURCE
    python3 scripts/credit_loop.py --source-dir SOURCE --out OUT

It built the bench with Verilator 5.046, ran the 18 workloads on 14 jobs,
took 78 s in all, and ended with these lines::

    Bytes     Size Prompt B/c Prompt beats/c Loop 40 B/c Longest loop at 2.85
      0-143     16      2.909          0.364       1.603                   22
      0-143     32      2.909          0.273       2.134                   29
      0-143     64      2.908          0.227       2.562                   35
      0-143    128      2.909          0.204       2.840                   39
      0-143   1024      2.908          0.185       2.908                   44
      0-143   4096      2.907          0.183       2.907                   44
      0-255     16      2.909          0.364       1.602                   22
      0-255     32      2.909          0.273       2.129                   29
      0-255     64      2.909          0.227       2.562                   35
      0-255    128      2.909          0.204       2.846                   39
      0-255   1024      2.909          0.194       2.908                   42
      0-255   4096      2.908          0.192       2.908                   42
    144-255     16      2.909          0.364       1.600                   22
    144-255     32      2.909          0.273       2.133                   29
    144-255     64      2.909          0.227       2.559                   35
    144-255    128      2.908          0.227       2.560                   35
    144-255   1024      2.908          0.207       2.805                   39
    144-255   4096      2.907          0.205       2.834                   39
    PASS: every run passed its check against the model

The same command on the RTL of commit b540cc8 (the TAP and BIST repair,
which changes no data path), ``python3 scripts/credit_loop.py --out OUT
--jobs 6`` from its checkout, took 59 s and printed the same table and PASS
line.

The bench's check was seen to fail: with one expected output record of the
16-byte workload of bytes 144 to 255 changed (``0010007d`` to ``0010017d``,
record 10 of ``high_16_out.hex``), ``OUT/obj/credit_loop_tb +in=high_16_in.hex
+out=BAD +loop=4`` ended with ``BENCH FAIL: 1 errors``; with the file as
written it passed.

At the longest loop and one cycle more, the engine took these bytes a cycle
(from ``OUT/credit_loop.json``):

.. list-table::
   :header-rows: 1

   * - Message size (bytes)
     - Bytes 0 to 143
     - Bytes 0 to 255
     - Bytes 144 to 255
   * - 16
     - 2.909 at 22, 2.783 at 23
     - 2.909 at 22, 2.785 at 23
     - 2.909 at 22, 2.783 at 23
   * - 32
     - 2.909 at 29, 2.844 at 30
     - 2.909 at 29, 2.846 at 30
     - 2.909 at 29, 2.845 at 30
   * - 64
     - 2.908 at 35, 2.844 at 36
     - 2.908 at 35, 2.846 at 36
     - 2.909 at 35, 2.842 at 36
   * - 128
     - 2.909 at 39, 2.840 at 40
     - 2.909 at 39, 2.846 at 40
     - 2.908 at 35, 2.850 at 36
   * - 1,024
     - 2.865 at 44, 2.801 at 45
     - 2.858 at 42, 2.790 at 43
     - 2.877 at 39, 2.805 at 40
   * - 4,096
     - 2.907 at 44, 2.833 at 45
     - 2.879 at 42, 2.812 at 43
     - 2.908 at 39, 2.834 at 40

Bytes 144 to 255 with 128-byte messages give 2.8499 at a loop of 36, just
under 2.85, so 35 stands.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Stated before
     - Measured
   * - Beats a cycle at about 2.9 input bytes a cycle
     - at most about 0.18
     - 0.364 with 16-byte messages, 0.183 to 0.205 with 4,096-byte ones
   * - Longest loop that eight credits cover at 2.85 bytes a cycle
     - over 40 cycles
     - 22 cycles with 16-byte messages, 35 with 64-byte ones, 39 with
       long messages of 9-bit literals

The loop is counted as the interface specification counts it. The bench
built by the command was also run by hand on the 16-byte workload of bytes
144 to 255 (``OUT/obj/credit_loop_tb +in=OUT/high_16_in.hex
+out=OUT/high_16_out.hex +loop=N``): a loop of 40 cycles gave 0.2000 beats a
cycle and one of 80 cycles 0.1000, exactly 8 credits over the loop, so the
engine sends a waiting beat at the first edge that the credit allows.

Not checked
-----------

- The run is on the RTL only, not on a netlist.
- The receiver returns every credit after the same delay; a loop that varies
  from beat to beat is not run.
- Every workload has one message size and data with almost no matches.
  Compressible data such as the testbench's ``full_load`` makes fewer beats
  per input byte and so covers a longer loop, but it was not measured here.
