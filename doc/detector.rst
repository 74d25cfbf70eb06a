===================
Unique-word detector
===================

``brx_uwd`` keeps the last 64 taken symbols, correlates them with the
conjugated UW in eight segments of eight symbols, rotates and adds the
segment sums for each of the B Doppler bins (``DOPPLER_BINS``, 4 to 16), and
compares the largest bin against the programmed fraction of the window
energy. The bit-exact model is ``model/detector.py``. The RTL and the model
agree on every detection of the unit testbench at 4, 7, 8, 12 and 16 bins.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - clk, rst_n
     - in
     - 1
     - detector clock, asynchronous reset (active low)
   * - restart
     - in
     - 1
     - flush, one-cycle pulse
   * - sym_valid, sym_i, sym_q, sym_index
     - in
     - 1, 8, 8, 11
     - a taken symbol (two's complement) with its ring index
   * - lambda
     - in
     - 16
     - threshold, sampled with each symbol
   * - detect
     - out
     - 1
     - one-cycle pulse
   * - detect_bin, detect_start
     - out
     - 4, 11
     - bin and ring index of UW symbol 0, loaded with detect and held until
       the next detection (reset 0)

``sym_valid`` is never high in two consecutive cycles. An assertion in
``brx_uwd`` (``symbol_spacing``) checks this.

Arithmetic
==========

We store each symbol as P = I + Q and M = I - Q (9 bits each). With a and b
the I and Q signs of the UW symbol, x conj(u) is (aP, -aM) when a = b and
(aM, aP) otherwise, so a segment sum is eight signed P or M terms per
component. This halves the segment adders against a tree over I and Q, at the
cost of 128 window bits.

Bin b multiplies segment m by w(b, m) = cos - j sin of 2 pi f_b 8 m T, which
is (2b - B + 1) m / (10 B) turns. The coefficients are constants:
``round(128 cos)`` and ``round(128 sin)``, integers from -128 to 128 (9 bits
signed, 7 fraction bits). Their magnitude lies within 0.997 to 1.006 of one.
Segment 0 has the weight 128 in every bin. The tables for every B from 4 to 16
are in ``rtl/brx_uwd_coeff_pkg.sv``, which the model writes
(``python3 model/detector.py package``).

.. list-table::
   :header-rows: 1

   * - value
     - bits
     - definition
   * - P, M
     - 9 signed
     - I + Q, I - Q
   * - S_m (real, imag)
     - 13 signed
     - sum of eight signed P or M terms
   * - pair sum
     - 21 signed
     - rotated segments 2g and 2g + 1, plus 64 for g = 0
   * - bin sum
     - 23 signed
     - sum of the four pair sums
   * - component
     - 16 signed
     - bin sum shifted right by 7 (floor), so C_b is rounded half up
   * - metric
     - 30 unsigned
     - component (real)^2 + component (imag)^2
   * - 2E
     - 23 unsigned
     - sum of P^2 + M^2 over the window, which is exactly 2 (I^2 + Q^2)
   * - threshold
     - 28 unsigned
     - floor(lambda x 2E / 2^10)

The widths hold for every input; the model checks each value against them.
The largest segment sum is 2,048 and the largest bin sum 2,108,811.

Threshold test
--------------

The specification's test max |C_b|^2 > (lambda / 2^16) x 128 x E becomes,
with 2E in place of E, metric x 2^10 > lambda x 2E. Both sides are integers,
and for an integer metric the test equals metric > floor(lambda x 2E / 2^10),
so the threshold test itself adds no rounding. The only rounding is in the
coefficients and in the component, which is C_b rounded half up to one unit
of symbol correlation. A window of zeros has E = 0 and metric 0 and is never
declared. The largest metric wins, and of equal metrics the lowest bin.

Window and flush
================

A fill counter counts the symbols since the flush up to 64. A window counts
when the counter stood at 63 or 64 before its last symbol. ``restart`` and
``rst_n`` flush the detector:

* A symbol in the cycle of ``restart`` is the first symbol of the new
  window.
* ``restart`` clears every window in flight. A detection whose last symbol
  came in cycle t is removed by a restart in cycles t + 1 to t + 10, and
  shows in cycle t + 11 even if restart is high in that cycle.
* ``rst_n`` clears the fill counter, the valid stages and the outputs.
  Symbols are not taken during reset.

The window registers, the segment sums and the bin pipeline carry no reset.
The energy is a running sum, P^2 + M^2 of the new symbol less that of the
leaving one. The first symbol after a flush loads the sum instead of adding
to it, and the leaving symbol is subtracted only while the window was full,
so no flushed value reaches a counted window.

Pipeline
========

The symbol that completes a window is taken in cycle t and ``detect`` is high
in cycle t + 11.

.. list-table::
   :header-rows: 1

   * - cycle
     - bins
     - energy and control
   * - t
     - P and M into the window
     - fill counter, start = sym_index - 63, lambda
   * - t + 1
     - segment sums
     - P^2 + M^2 of the new and leaving symbols
   * - t + 2
     - copies take (S_real, S_imag)
     - running sum 2E
   * - t + 3
     - pair sums, real part; copies take (S_imag, -S_real)
     - lambda x 2E, two partial products
   * - t + 4
     - component, real; pair sums, imaginary
     - threshold
   * - t + 5
     - square, real; component, imaginary
     -
   * - t + 6
     - metric = real^2; square, imaginary
     -
   * - t + 7
     - metric = real^2 + imag^2
     -
   * - t + 8
     - peak search, levels 1 and 2
     -
   * - t + 9
     - peak search, levels 3 and 4
     -
   * - t + 10
     - threshold test
     - threshold delayed to here
   * - t + 11
     - detect, detect_bin, detect_start
     -

Each bin is used for two cycles per window. The segment sums stay for two
cycles because no symbol follows in the next cycle. The copies take
(S_real, S_imag) in the first and (S_imag, -S_real) in the second, and the
same constant rotation, X cos + Y sin, then gives the real part and the
imaginary part of C_b in turn. The squares are added in the metric register.
A symbol every other cycle therefore keeps each bin busy in every cycle, and
one rotation and one squarer serve each bin.

Fan-out copies
--------------

The segment sum registers (``u_segment``) drive one copy register set per
group of up to four bins (``copy_cos``, ``copy_sin``), and each copy drives
four bins at most. A set holds 8 x 13 + 7 x 13 bits, since segment 0 needs
no sine operand. The half flag that switches the copies is also registered
once per group (``copy_swap``), and each bin registers its own copy of the
flag that adds the squares. Synthesis merges equal registers unless it is
told to keep them, so the top-level synthesis must keep registers for the
copies to survive.

Measured figures
================

Loss of a clean UW against the Cauchy-Schwarz bound, from
``python3 model/detector.py scalloping``. The floating-point columns use
unquantized coefficients and the fixed-point ones the model with amplitude 64.
The bin centres show the loss inside one segment, which reaches 0.14 dB at
500 kHz.

.. list-table::
   :header-rows: 1

   * - bins
     - bin centres (worst)
     - half-bin offsets (worst)
     - at +-500 kHz
     - fixed, centres
     - fixed, half-bin
   * - 4
     - 0.079 dB
     - 0.605 dB
     - 0.711 dB
     - 0.073 dB
     - 0.597 dB
   * - 8
     - 0.108 dB
     - 0.220 dB
     - 0.282 dB
     - 0.112 dB
     - 0.216 dB
   * - 12
     - 0.119 dB
     - 0.160 dB
     - 0.204 dB
     - 0.117 dB
     - 0.156 dB
   * - 16
     - 0.124 dB
     - 0.143 dB
     - 0.176 dB
     - 0.122 dB
     - 0.140 dB

The band edges lie half a bin beyond the outer bin centres, so the worst case
is at plus or minus 500 kHz. At 8 bins it is 0.28 dB, and the worst half-bin
offset inside the band is 0.22 dB.

Synthesis of ``brx_uwd`` alone, at ss_100C_1v60 with a 12.5 ns clock and
every register kept:

.. list-table::
   :header-rows: 1

   * - bins
     - cells
     - registers
     - area (um^2)
   * - 4
     - 13,324
     - 2,862
     - 161,148
   * - 8
     - 20,108
     - 3,702
     - 232,019
   * - 12
     - 27,969
     - 4,542
     - 302,877
   * - 16
     - 35,382
     - 5,382
     - 378,907

A bin costs about 1,840 cells (210 registers, copies included), and the
shared part about 6,000 cells, of which 1,152 are window registers.

Timing figures, from these runs and from runs at shorter clocks:

* At a 12.5 ns clock, synthesis spends the slack on area. Its layout estimate
  meets the clock with no spare, and its path report shows the worst paths
  at 13.4 to 14.0 ns (the metric sum, the pair sums and the squarer, each with
  ripple adders).
* At a 9.0 ns clock its estimate meets with 0.01 ns (8 bins) and 0.16 ns
  (16 bins) to spare. The path report shows 9.9 ns at 8 bins (24,808 cells)
  and 10.1 ns at 16 bins (46,905 cells).
* At a 7.0 ns clock (8 bins) the path report shows 7.6 ns at 32,262 cells.

The deepest stages (pair sums, squarer, metric sum, the lambda products) are
thus about 8 ns when synthesis is pressed, and the margin at 12.5 ns depends
on the period that the synthesis is given.

Unit testbench
==============

``tests/unit/uwd/uwd_tb.sv`` plays ``stimulus.hex`` into five detectors (4,
7, 8, 12 and 16 bins) and compares every ``detect`` cycle, bin and start with
``expected_<bins>.hex``. ``tests/unit/uwd/gen_vectors.py`` writes the vectors
from the model, and with ``--check`` compares the committed vectors and the
coefficient package with the model. The stimulus covers:

* noise only, at the full rate and with gaps, with the ring index wrapping;
* UWs at bin centres, half-bin offsets and plus and minus 500 kHz, amplitudes
  24 to 100;
* full-scale symbols;
* a restart in the middle of a UW, restarts 1, 5, 10, 11 and 12 cycles after
  a UW's last symbol, and a symbol in the cycle of restart;
* a low lambda on noise (many detections) and a high one on a weak UW;
* a reset while a detection is in flight, with a symbol in the first cycle
  after it, and a window of zeros.

It runs from the project root::

   verilator --binary --timing --timescale 1ns/1ps --top-module uwd_tb \
     -f tests/unit/uwd/uwd.f -Mdir build/uwd/obj && build/uwd/obj/Vuwd_tb

The same file list runs in the simulator. ``+vectors=DIR`` reads the vectors
from another folder. The last line is ``BENCH PASS`` or ``BENCH FAIL``.
