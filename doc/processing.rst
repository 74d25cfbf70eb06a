==========
Processing
==========

``brx_process`` turns a stored burst into its carrier frequency, its carrier
phase at the first symbol after the header, and its mode, and decides whether
the header passes the quality threshold. It runs on the processing clock from
``start`` to ``done`` and reads the processing buffer through port 1 of both
its banks. It makes exactly one pass over the UW and pilot and one over the
header. Both passes read behind the write pointer, so most of the work is done
while the burst is still arriving. The bit-exact model is
``model/processing.py``, which also holds a floating-point reference of the
same estimator and the burst builder used by the test generators. The RTL
and the model agree bit for bit on every run of the unit testbench at 4, 8
and 16 bins.

.. list-table::
   :header-rows: 1

   * - module
     - work
   * - brx_process
     - copies of the UW start and bin, read addresses and read guard, quad
       alignment, sequencing, results
   * - brx_freq
     - reference signs, modulation strip, block sums, block store, bin
       removal, lag sum, frequency
   * - brx_phase
     - phase step over the stored blocks, phase at offset 1216, header
       derotation
   * - brx_header
     - combining of the two copies, fast Hadamard transform (FHT), peak
       search, quality
   * - brx_cordic
     - pipelined CORDIC in rotation or vectoring mode, shared by the three
       units

Operation
=========

The ports are those of the specification (Unit boundaries). The rules below
complete them.

* ``start`` copies ``uw_start`` and the phase step of ``bin``. Processing uses
  only these copies. A ``start`` while a burst is processed restarts on the
  new burst.
* ``abort`` returns the unit to idle in the next cycle and no ``done``
  follows. It wins over a ``start`` in the same cycle. Reads in flight at a
  ``start`` or ``abort`` are dropped when their data returns.
* ``done`` is high for one cycle. ``freq``, ``phase``, ``mode`` and ``ack``
  are registers that change only with ``done`` and reset to 0. The processing
  clock must run through the edge that ends the cycle in which ``done`` is
  high, or ``done`` stays high.
* ``rd_data`` must return exactly three cycles after ``rd_en``.
* ``qthresh`` is read in the cycle after the last header symbol is combined,
  before ``done``.
* ``written`` must never fall while a burst is processed.

The sequence of one burst is:

#. The frequency pass reads the UW and pilot, up to one quad (four symbols) a
   cycle, as fast as the read guard allows. Every 16-symbol block goes into
   the block store and through the CORDIC, which removes the bin frequency,
   and then into the lag sum.
#. After the last block the lag sum is vectored, and the frequency follows
   from its angle.
#. The phase step turns the 68 stored blocks by the estimated step, sums them
   and vectors the sum.
#. The header pass reads the header at one symbol a cycle through the CORDIC,
   which derotates each symbol by its own phase. It catches up with the write
   pointer and then follows it.
#. The two copies are combined as the second copy arrives, and the combined
   values stream through the FHT. The peak search and the quality test give
   ``mode`` and ``ack``.

Reading the burst
=================

``rd_addr`` a returns ring symbols 4a to 4a+3 in lanes 0 to 3 of ``rd_data``
(lane k in bits [16k+15:16k]). With s0 the UW start and s = s0 mod 4, burst
quad q (offsets 4q to 4q+3) is lanes s to 3 of one read and lanes 0 to s-1 of
the next. When s > 0 each pass therefore reads one quad more than it uses,
and its first read only primes the alignment register.

.. list-table::
   :header-rows: 1

   * - pass
     - offsets
     - reads (s = 0, s > 0)
     - first address
     - guard limit E
   * - frequency
     - 0 to 1,087
     - 272, 273
     - floor(s0 / 4)
     - 1,088
   * - header
     - 1,088 to 1,215
     - 32, 33
     - floor(s0 / 4) + 272
     - 1,216

Addresses count modulo 512, so the ring wrap needs nothing special. Read j of
a pass (j from 0) is issued only when ``written`` is at least
min(4 (j0 + j) + 4 - s, E), where j0 is 0 for the frequency pass and 272 for
the header pass. That is one more than the offset of the last symbol of the
quad that the pass uses. An assertion in ``brx_process`` checks the same rule
from ``rd_addr``, the copied UW start and ``written``, and a second one checks
that data returns three cycles after each read. The header pass reads at most
one quad in four cycles, the rate at which its symbols pass the CORDIC.

Frequency
=========

Symbol k of the UW and pilot is multiplied by the conjugate of its known
symbol c_k = (±1 ± j), which takes only sign changes. The known signs come
from the UW constants for quads 0 to 15 and from the pilot LFSR, which steps
eight times a quad with every output bit taken straight from its state. The
stripped values are summed into 68 exact block sums D[n].

The bin's phase step over one block is

   theta_b = round(2^20 (2b - B + 1) / 5B)  (2^-20 turns, half away from zero),

which is f_b x 16 T. Block n is turned by -n theta_b in the CORDIC (the
angle accumulates in 20 bits and the CORDIC takes the top 16) and scaled to
D'[n] = floor(CORDIC(2 D[n]) / 16), about 0.206 D[n].

The sum of lags 1 to 4, sum over m and n of D'[n+m] conj(D'[n]), is formed
as

   P = sum over n = 1 .. 67 of D'[n] conj(W[n]),  W[n] = D'[n-1] + .. + D'[n-4],

with missing terms zero. This needs one complex product per block, which one
12 x 14 bit multiplier forms as four real products in four cycles. Each real
product is floored by 2^4 before it is added into 28-bit accumulators. P is
then shifted right until both parts fit 14 bits and vectored, which gives
its angle alpha in 2^-16 turns.

Lag m adds 68 - m products at angle m phi, phi being the residual step per
block, so alpha is phi times the weighted mean lag 650 / 262 = 2.481 (design
review, R2). The angle of sum (68 - m) exp(j m phi) deviates from 2.481 phi
by about -0.0055 phi^3. At half a bin spacing for B = 4 (phi = 0.31 rad)
that is 1.7 x 10^-4 rad, or 0.05 LSB of ``freq``. The step per block is

   step = theta_b + floor(alpha x 26416 / 2^12)  (2^-20 turns),

with 26416 = round(2^16 x 262 / 650). The bin step that was removed is added
back exactly. ``freq`` is round(step / 2^8), the step per symbol in 2^-16
turns (signed, 40 MHz / 2^16 per LSB).

Phase
=====

Each block sum is also kept as round(D[n] / 16) in 10 bits, in a 68-entry
shift register with the oldest block at its head. The phase step turns
stored block n by -n step in the CORDIC (32 times the stored value goes in),
sums the 68 results in 22 bits, normalizes the sum to 14 bits and vectors it.
Block n carries the phase of offset 16n + 7.5, so after its turn by -n step
every block, and their sum, carries the phase of offset 7.5. The sum's angle
gamma is carried to offset 1216 in 2^-25 turns,

   phase = round((2^9 gamma + 2417 step) / 2^9) mod 2^16,

where 2417 step is 1208.5 times the step per symbol.

Header
======

Header symbol k (offset 1088 + k) is turned by -(phase(1088 + k) + 1/8
turn), with the angle kept in 25 bits as 2^9 gamma + (2161 + 2k) step. The
extra eighth of a turn puts the diagonal on the real axis, so the real
output alone is the projection I' + Q' (scaled by the gain over the root of
two). The soft value is floor(CORDIC(64 x symbol) / 128) in 9 bits.

A 64-deep shift register holds the first copy, so the second copy meets its
partner at the head and c_j = soft_j + soft_(j+64) (10 bits) streams into the
FHT in order. The FHT has six single-path delay-feedback stages (spans 32 to
1) and gives F[k] = sum over j of c_j (-1)^popcount(j & k) in natural order,
one value a cycle, 16 bits wide. The peak search keeps the largest ``|F|``, and
ties go to the lower index. ``mode`` is the index with the sign in bit 6.
``ack`` is 1 when

   sum of ``|c_j|`` > 0  and  ``|F_peak|`` x 2^16 >= qthresh x sum of ``|c_j|``,

where the product is formed by a 16-cycle shift and add while the FHT
flushes. A clean codeword gives a quality of exactly 1, because every c_j
then has the sign of the codeword.

CORDIC
======

x and y are 16 bits and the angle z is 16 bits in 2^-16 turns, two's
complement, so it wraps at a full turn. A first stage turns the operand by
half a turn when ``|z|`` > 1/4 turn (rotation) or when x < 0 (vectoring, with
z = 1/2 turn). Fourteen micro-rotations follow, with atan(2^-i) rounded to
2^-16 turns and truncating shifts. The gain of 1.6468 is not removed,
because it scales every block and every soft value alike and cancels in
every angle and in the quality. One operation enters a cycle and leaves 15
cycles later with a 2-bit tag (bin, phase, header, vectoring). The uses
never overlap, so the requests of brx_freq and brx_phase are merged without
arbitration.

.. list-table::
   :header-rows: 1

   * - operation
     - count
     - input
     - largest input part
   * - bin removal
     - 68
     - 2 D[n]
     - 8,192
   * - lag angle
     - 1
     - P normalized
     - 8,192
   * - phase step
     - 68
     - 32 round(D[n] / 16)
     - 8,192
   * - phase angle
     - 1
     - sum normalized
     - 8,192
   * - header
     - 128
     - 64 x symbol
     - 8,192

The largest output part is 1.6468 x 8,192 x root 2 = 19,080, inside 16 bits.

Widths
======

All values are two's complement. Every width is checked against every value
that the model computes.

.. list-table::
   :header-rows: 1

   * - value
     - bits
     - scale or rule
   * - stripped symbol
     - 10
     - exact
   * - block sum D
     - 14
     - exact, at most 4,096
   * - bin and block steps
     - 20
     - 2^-20 turns a block
   * - D'
     - 12
     - floor(CORDIC(2 D) / 16)
   * - W
     - 14
     - sum of four D'
   * - lag sum P
     - 28
     - products floored by 2^4
   * - CORDIC x, y, z
     - 16
     - z in 2^-16 turns
   * - stored block
     - 10
     - round(D / 16)
   * - phase sum
     - 22
     - exact sum of CORDIC outputs
   * - phase and header angles
     - 25
     - 2^-25 turns
   * - soft value
     - 9
     - floor(CORDIC(64 x) / 128)
   * - combined value
     - 10
     - exact
   * - FHT output
     - 16
     - exact
   * - magnitude sum
     - 16
     - exact
   * - threshold product
     - 32
     - qthresh x magnitude sum

Turnaround
==========

The frequency and phase steps end while the header arrives, and the header
pass follows the write pointer. We count from the cycle in which ``written``
reaches 1,216. The figures are from case 0 of the unit testbench at B = 8
(``tests/unit/process/run.sh``, which prints them for every case).

.. list-table::
   :header-rows: 1

   * - step
     - ends at (cycles)
     - takes (cycles)
   * - last pilot symbol written
     - -256
     -
   * - end of the frequency pass, lag sum, normalizing, lag angle, step
     - -196
     - 60
   * - phase step over 68 blocks, phase angle
     - -85
     - 111
   * - header pass with derotation and combining
     - +66
     - 151
   * - FHT flush, peak search, quality
     - +138
     - 72
   * - sequencer and capture to ``lc_ack_req`` (estimate)
     - about +144
     - about 6

The header pass starts with about 85 header symbols already written and
derotates one a cycle, so it catches up with the write pointer near the end
of the header. Over the ten complete runs at B = 8 ``done`` came 138 to 144
cycles after ``written`` reached 1,216, against the 440 cycles allowed. When
the whole burst is stored before ``start``, processing takes 664 cycles from
``start`` to ``done``.

Accuracy
========

``python3 model/processing.py table 8`` gives the case of the design review
(R2) at B = 8, amplitude 60, no noise. Errors are in LSB of ``freq``
(610 Hz) and of ``phase`` (2^-16 turns). The column without the division
takes the lag angle as the step, in the floating-point reference.

.. list-table::
   :header-rows: 1

   * - point
     - kHz
     - bin
     - without division
     - decoded
     - reference
     - model
     - model phase
     - decoded
   * - centre
     - -437.5
     - 0
     - 0.00
     - yes
     - 0.001
     - -0.20
     - 21
     - yes
   * - centre
     - -62.5
     - 3
     - 0.00
     - yes
     - 0.001
     - 0.40
     - 22
     - yes
   * - centre
     - 437.5
     - 7
     - -0.02
     - yes
     - -0.010
     - 0.20
     - -21
     - yes
   * - half bin
     - -375.0
     - 0
     - 151.62
     - no
     - -0.012
     - 0.40
     - -10
     - yes
   * - half bin
     - 0.0
     - 3
     - 151.63
     - no
     - -0.006
     - 0.00
     - -29
     - yes
   * - half bin
     - 375.0
     - 6
     - 151.62
     - no
     - -0.012
     - -0.40
     - 20
     - yes
   * - edge
     - -500.0
     - 0
     - -151.63
     - no
     - 0.007
     - 0.20
     - -43
     - yes
   * - edge
     - 500.0
     - 7
     - 151.63
     - no
     - -0.005
     - -0.20
     - -14
     - yes

``python3 model/processing.py sweep 2000`` draws 2,000 clean bursts for each
B (amplitude 24 to 100, frequency within plus and minus 500 kHz, any phase,
mode and UW start, the nearest bin) and gives the worst errors. Mode and
``ack`` (at ``qthresh`` 0xFFFF) were right in every burst.

.. list-table::
   :header-rows: 1

   * - B
     - model freq
     - model freq before rounding
     - model phase
     - reference freq
     - reference phase
   * - 4
     - 0.63
     - 0.219
     - 162
     - 0.139
     - 99
   * - 8
     - 0.64
     - 0.262
     - 182
     - 0.303
     - 207
   * - 16
     - 0.62
     - 0.226
     - 151
     - 0.180
     - 125

The bounds of the specification (2 LSB and 1,024 LSB) therefore hold with a
margin of about three and five. Most of the phase error is the frequency
error carried over the 1,208 symbols from the middle of block 0 to offset
1216. Amplitudes above 89 clip at the corners of the 8-bit range, and those
bursts give the largest errors of the floating-point reference.

Cost
====

Synthesis of ``brx_process`` alone at B = 8, with the ss_100C_1v60 library,
the technology LEF, registers kept in their own polarity and a 12.5 ns clock,
gives 15,218 cells, 4,806 of them registers. With clock gating, as the flow
builds it, the enable multiplexers of the shift registers become gates and
the count drops to 11,563. B changes only the table of bin steps. The units
synthesized alone with clock gating give:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - brx_freq
     - 4,180
     - 1,900
   * - brx_header
     - 2,803
     - 1,597
   * - brx_cordic
     - 2,771
     - 778
   * - brx_phase
     - 1,161
     - 309

The block store (68 x 20 bits), the first-copy register (64 x 9 bits), the
FHT delays (63 values of 11 to 16 bits) and the CORDIC pipeline (15 stages of
52 bits) hold most of the registers. At 12.5 ns synthesis spends the spare
time on area and builds ripple adders, so the paths fill the period. At a
9 ns clock the same RTL meets timing with 13,135 cells. Its longest paths
are single adders: a CORDIC micro-rotation (a 16-bit add or subtract after
its sign select), the 20-bit angle accumulators, an FHT stage adder and the
multiply by 26416. These runs are not scripted in the repository.

Unit testbench
==============

``tests/unit/process/`` holds the testbench (``process_tb.sv``), the file
list for the simulator (``process.f``), the Verilator run
(``run.sh [BINS] [+vectors=FOLDER]``, whose exit status follows the last
line) and the vector generator (``generate_vectors.py``), which writes
``cases_bB.hex`` and ``rings_bB.hex`` from the model for B = 4, 8 and 16.

The testbench models the read port with its three-cycle latency and grows
``written`` by one symbol every two cycles. Symbols of the burst at offsets
not yet written read as poison (XOR 0xA5C3), so any read ahead of the guard
changes the results. Each run compares ``freq``, ``phase``, ``mode`` and
``ack`` bit for bit, counts ``done`` pulses, checks that the results hold
until the next ``start``, and prints the schedule above. The last line is
``BENCH PASS`` or ``BENCH FAIL``.

The twelve runs cover bin centres, half bins and plus and minus 500 kHz,
amplitudes 24 to 100, UW starts 3, 7, 300, 513, 600, 1001, 1024, 1500,
1999, 2040, 2046 and 2047 (every skew, and bursts across the ring wrap), an
abort in the frequency pass and one in the
header pass, a ``start`` in the cycle after an abort and two cycles after
one, starts in the cycle after ``done``, a noisy burst with ``ack`` 0, and a
burst that is wholly stored before ``start``.

Each check was seen to fail once:

* one expected phase changed by 1 LSB in a copy of the vectors gave
  ``BENCH FAIL``;
* issuing reads one quad early fired the read-guard assertion, and with the
  simulator continuing, 9 of the 10 complete runs differed from the model;
* the lag angle taken as the step (R2 undone) changed every half-bin and edge
  run, and at bin centres only the phase;
* keeping reads in flight across an abort changed the run that starts in the
  cycle after it.
