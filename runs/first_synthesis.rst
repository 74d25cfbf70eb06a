==========================
First synthesis and bins
==========================

The first synthesis of the complete RTL ran with 8 Doppler bins, registers
kept (so that the fan-out copies of the segment sums survive), leaf clock
gating on, and the slow-corner Liberty. It counted 41,135 cells in a second
build that keeps every module, against 39,000 planned.

.. list-table::
   :header-rows: 1

   * - unit
     - cells at 8 bins
     - cells at 7 bins
   * - UW detector (top, bins, energy, segments)
     - 22,427
     - 19,940
   * - processing (top, frequency, header, CORDIC, phase)
     - 15,714
     - 15,803
   * - capture, sequencer, APB, read steering
     - 2,165
     - 2,192
   * - wrappers and top
     - 829
     - 833
   * - total
     - 41,135
     - 38,768

A bin combiner costs about 1,630 to 1,720 cells, so 7 bins come nearest the
39,000 that the outline was planned on, and ``DOPPLER_BINS`` is 7. The flat
netlist at 7 bins has 38,406 cells, 9,422 of them registers. Synthesis
estimates the 12.5 ns clock met by 0.13 ns with its own wire estimate. The
netlist timed without wires and with ideal clocks has +1.10 ns at 8 bins.

At 7 bins the bins lie 142.9 kHz apart. The detector's loss of a clean UW at
half a bin spacing and at plus and minus 500 kHz is between the 4-bin and
8-bin figures of :doc:`../doc/detector`.
