==========================
Fernbird-BRX specification
==========================

Fernbird-BRX is the burst acquisition and handshake receiver of a Ka-band
crosslink terminal. It takes one timing-corrected complex symbol every other
cycle from the front end, finds a burst's unique word (UW) over a range of
Doppler offsets, stores the burst, estimates its carrier frequency and phase,
decodes the mode header and asks the link controller for an acknowledgment.
It is built in sky130 with the sky130hd cells at 80 MHz and holds six
512x32 SRAMs. The SoC places it twice, so it is delivered as one hard block,
``brx``, with its own views.

This document is the specification and the implementation plan. The register
map and every rule seen at the ports are in :doc:`interface`. The fixed-point
arithmetic of the detector and of the estimators is in :doc:`detector` and
:doc:`processing`. The review of the plan is in :doc:`design_review`.

Clocks and modes
================

One level is hardened, ``brx``, with no partition, so timing is flat by
construction and no timing across a hierarchy arises.

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
     - setup / hold uncertainty
   * - clk
     - clk
     - 12.5 ns
     - 50 ns
     - 0.35 / 0.05 ns
   * - pclk
     - pclk
     - 20 ns
     - 50 ns
     - 0.6 / 0.05 ns

The clocks are asynchronous. Every crossing sits behind ``brx_sync`` or
``brx_handshake`` and is bounded by ``set_max_delay -ignore_clock_latency`` of
at most 12.5 ns with the hold check cut. Clock groups are not used, because
they remove the bound.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 20 MHz
with ``scan_en`` and ``test_mode`` held at 1.

``rst_n`` resets the core (clk) domain and ``presetn`` the APB (pclk) domain.
Each is asserted asynchronously and released through a two-stage synchronizer
in its own domain. With ``test_mode`` at 1 the synchronizer passes the port
reset straight through, and the resets are held inactive in ``shift``.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - budget (func)
   * - clk, rst_n
     - in
     - 1
     -
     - west
     -
   * - sym_valid, sym_i, sym_q
     - in
     - 1, 8, 8
     - clk
     - west
     - 5.0 ns in
   * - sym_ready
     - out
     - 1
     - clk
     - west
     - 5.0 ns out
   * - lc_window
     - in
     - 1
     - clk
     - east
     - 5.6 ns in
   * - lc_ack_req
     - out
     - 1
     - clk
     - east
     - 6.25 ns out
   * - dm_valid, dm_freq, dm_phase, dm_mode
     - out
     - 1, 16, 16, 7
     - clk
     - east
     - 6.25 ns out
   * - pclk, presetn
     - in
     - 1
     -
     - south
     -
   * - apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata
     - in
     - 1, 1, 1, 13, 32
     - pclk
     - south
     - 9 ns in
   * - apb_prdata, apb_pready, apb_pslverr, apb_irq
     - out
     - 32, 1, 1, 1
     - pclk
     - south
     - 10 ns out
   * - scan_en, test_mode, scan_in
     - in
     - 1, 1, 8
     -
     - north
     - shift only
   * - scan_out
     - out
     - 8
     -
     - north
     - shift only

The requirements give ``sym_ready`` no budget, so it takes the symbol
interface's 5.0 ns. Every functional port is driven by
``sky130_fd_sc_hd__buf_4`` and loaded with 20 fF, minimum port delays are
0 ns, and budgets count from the mean clock arrival at the port registers.
Every input and output of a budgeted port has a register at its edge.

Burst format
============

A burst is 1,216 symbols: a 64-symbol UW, a 1,024-symbol pilot and a
128-symbol header. Symbol offsets below count from the first UW symbol.

.. list-table::
   :header-rows: 1

   * - part
     - offsets
     - modulation
   * - UW
     - 0 to 63
     - QPSK on the diagonals
   * - pilot
     - 64 to 1,087
     - QPSK on the diagonals
   * - header
     - 1,088 to 1,215
     - BPSK on the diagonal

A QPSK symbol is (sI A, sQ A) with signs sI and sQ of +1 or -1 and an
amplitude A set by the front end's gain. A sign bit of 1 means -1.

* UW: symbol k has the I sign bit k of ``64'h734421FD1E5CE257`` and the
  Q sign bit k of ``64'hD0DF22FECEE54524`` (bit 0 is symbol 0). Its
  aperiodic autocorrelation peaks at 128 with sidelobes of at most 15.7.
* Pilot: a Fibonacci LFSR for x^15 + x^14 + 1, seeded with ``15'h7FFF``
  at pilot symbol 0. Each step shifts left and takes
  ``state[14] ^ state[13]`` into bit 0; that bit is the output. Pilot
  symbol k takes outputs 2k (I sign) and 2k + 1 (Q sign).
* Header: the (64,7) first-order Reed-Muller codeword of the 7-bit mode
  m, sent twice. Bit j of the codeword is
  ``m[6] ^ parity(m[5:0] & j)``, and header symbol k carries bit
  ``k mod 64`` as (A, A) for 0 and (-A, -A) for 1.

Symbol port
===========

A symbol is taken at a rising edge of clk where ``sym_valid`` and
``sym_ready`` are both high. ``sym_i`` and ``sym_q`` are two's complement.
Outside reset ``sym_ready`` is high except in the cycle after a taken
symbol, so the port takes at most one symbol every two cycles, which is the
front end's rate. It does so whether the receiver is armed or not: symbols
taken while disarmed are discarded, so that the front end never backs up.
``sym_ready`` is low while ``rst_n`` is asserted and until its release has
passed the synchronizer.

Ring and buffers
================

There are three burst buffers. Buffer b is made of banks 2b (bottom row of
the floorplan) and 2b + 1 (top row). A buffer holds a ring of 2,048 symbols
as 1,024 words of two symbols.

* Ring index s (11 bits) lies in word ``s[10:1]``, in bank ``2b + s[1]``
  at address ``s[10:2]``.
* A word holds the even symbol in bits [15:0] and the odd one in [31:16],
  each as I in the upper byte and Q in the lower byte.
* Capture writes each symbol into its half word with ``wmask0`` as soon as
  it is taken, so a burst never waits for a later symbol to be stored.
* Port 0 of each bank only writes; port 1 serves processing and readback.

Each buffer is free, capture, processing or held. While the receiver is
armed exactly one buffer is capture. When a buffer becomes capture, or the
receiver is armed, the ring index restarts at 0 and the detector is flushed
(see `Detection`_).

* Detection latches the buffer number, the UW start (ring index of UW
  symbol 0) and the detected bin. The burst ends with its 1,216th symbol.
* Processing takes its own copy of the buffer number, UW start and bin when
  it starts, and uses only that copy until its results are issued. A
  detection of the next burst therefore never moves the buffer or offsets
  that processing reads.
* Processing starts at detection, or when the previous burst's processing
  ends if that is later. Its read of a word is allowed only when both
  symbols of the word lie behind the write pointer, counted from the UW
  start and so modulo the ring, so no word is read and written in one
  cycle and the ring wrap never stalls it.
* At the burst's end, capture becomes processing and a free buffer becomes
  capture.
* When the results are issued, processing becomes held and the old held
  buffer becomes free. If software holds the lock, processing becomes free
  instead and its burst is counted as not kept.
* The lock is requested over APB and granted by the sequencer, which
  reports the grant and the held burst's number. The held buffer never
  changes while a readback is in flight.
* A detection during a burst is ignored. The window closing after
  detection does not stop the burst. Clearing the enable bit during a burst
  drops it, counts it, and gives no outputs.

Processing of one burst ends well before the next burst can end (a burst
takes at least 2,432 cycles, processing at most 440 after its last symbol),
so a free buffer always exists at a burst's end.

Detection
=========

The detector correlates the 64-symbol window with the conjugated UW in eight
segments of eight symbols and combines the segments over ``DOPPLER_BINS``
bins (B, 4 to 16, set at the top). Bin b has the frequency

   f_b = (b - (B - 1)/2) x 1 MHz / B,    b = 0 .. B - 1,

so the bins span plus and minus 500 kHz. Bin b rotates segment m by
exp(-j 2 pi f_b 8 m T), with T = 25 ns the symbol period, and sums the
eight results into C_b. With E the window energy (the sum of I^2 + Q^2 over
the 64 symbols), a UW is declared when::

   max_b |C_b|^2 > (lambda / 2^16) x 128 x E,

which is the fraction lambda / 2^16 of the largest value that the
Cauchy-Schwarz bound allows. lambda is a 16-bit register (reset
``16'h6000``, 0.375). The rounding of this test is given in
:doc:`detector`.

A window counts only if all its 64 symbols were taken since the detector was
last flushed, that is, since the latest arming or the latest change of the
capture buffer. Symbols frozen in the gated detector, and windows that span
a buffer change, therefore never cause a detection.

Processing and results
======================

Processing reads the UW and pilot at four symbols a cycle, strips their
modulation, integrates 68 blocks of 16 symbols, removes the detected bin's
frequency, and correlates the blocks at lags 1 to 4. The angle of the summed
lags is the residual's phase step per block times the weighted mean lag,
650 / 262 = 2.481 blocks. The phase step then derotates the 68 stored block
sums, whose summed angle gives the phase. The header pass derotates each
header symbol by its own phase, adds the two copies into 64 soft values, and
a 64-point fast Hadamard transform (FHT) with a peak search gives the mode.
The arithmetic is in :doc:`processing`.

.. list-table::
   :header-rows: 1

   * - output
     - format
   * - dm_freq
     - signed, 40 MHz / 2^16 per bit (phase step per symbol in 2^-16 turns)
   * - dm_phase
     - 2 pi / 2^16 per bit, at the first symbol after the header
   * - dm_mode
     - bits [5:0] are the index of the largest FHT magnitude, bit 6 is 1
       when that value is negative
   * - lc_ack_req
     - high with dm_valid when the peak passes the quality threshold

The quality of a header is the largest FHT magnitude over the sum of the
magnitudes of the 64 soft values: 1 for a clean codeword. ``lc_ack_req``
is high when it is at least qthresh / 2^16 (register, reset
``16'h8000``). ``dm_valid`` is high for one cycle. The results are also
written to APB registers, with the burst number and a kept flag, and raise
``apb_irq``. From release 1.4 a result with ACK = 0 also sets a status bit
of its own, with its own enable (see `Release 1.4`_). The held buffer
contains the burst that the results describe only when the kept flag is 1.

Accuracy that the testbench holds on bursts without noise, amplitude 24 to
100, at any frequency within plus and minus 500 kHz:

* dm_mode equal to the mode sent, and lc_ack_req high;
* dm_freq within 2 LSB (1.2 kHz) of the true frequency;
* dm_phase within 1,024 LSB (5.6 degrees) of the true phase.

The model's worst errors over 2,000 such bursts at each bin count are
0.64 LSB and 182 LSB (:doc:`processing`), so these bounds leave a margin
of about three and five.

Turnaround
==========

The acknowledgment must come within 440 cycles of the cycle in which the last
header symbol is taken. Because processing starts at detection and reads
behind the write pointer, the frequency and phase steps end while the header
arrives, and the header pass follows the header's symbols as they are written.
The budget after the last header symbol is in :doc:`processing`.

Units
=====

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - clock
   * - capture
     - brx_capture
     - capture gate, port handshake on clk
   * - burst buffers
     - brx_sram (6)
     - port 0 on the capture gate, port 1 on clk
   * - UW detector
     - brx_uwd, brx_uwd_segment, brx_uwd_bin, brx_uwd_energy
     - detector gate
   * - processing
     - brx_process, brx_freq, brx_phase, brx_header, brx_cordic
     - processing gate
   * - control
     - brx_sequencer, brx_apb
     - clk, pclk
   * - wrappers
     - brx_clock_gate, brx_sync, brx_handshake, brx_reset_sync
     -

Unit boundaries
---------------

Every signal here is in the clk domain and comes from a register.

Detector (``brx_uwd``):

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - restart
     - in
     - flush: the window counts from the next symbol
   * - sym_valid, sym_i, sym_q, sym_index[10:0]
     - in
     - a taken symbol while armed, with its ring index
   * - lambda[15:0]
     - in
     - detection threshold
   * - detect
     - out
     - one-cycle pulse
   * - detect_bin[3:0], detect_start[10:0]
     - out
     - bin and ring index of UW symbol 0, with detect

Processing (``brx_process``):

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - start
     - in
     - one-cycle pulse; uw_start and bin are copied
   * - abort
     - in
     - return to idle without results
   * - uw_start[10:0], bin[3:0]
     - in
     - valid with start
   * - written[10:0]
     - in
     - burst symbols from the UW start that are stored (0 to 1,216)
   * - qthresh[15:0]
     - in
     - quality threshold
   * - rd_en, rd_addr[8:0]
     - out
     - read both banks of the processing buffer at rd_addr, that is ring
       symbols 4 rd_addr to 4 rd_addr + 3
   * - rd_valid, rd_data[63:0]
     - in
     - the words, three cycles after rd_en: bank 2b in [31:0], bank 2b + 1
       in [63:32]
   * - done
     - out
     - one-cycle pulse with the results
   * - freq[15:0], phase[15:0], mode[6:0], ack
     - out
     - results, held until the next start

Clocks and power
================

clk enters at the west edge. Three ``brx_clock_gate`` root gates feed the
capture, detector and processing domains; the sequencer, the crossings,
readback, the symbol port's handshake register and the port 1 clock pins
stay on the always-on branch. The sequencer opens the capture and detector
gates while armed and during a burst, and the processing gate from the start
of processing until its results are issued. ``test_mode`` and ``scan_en``
open every gate.

The clock trunk is the net from clk to the root gates, each root gate's
output, and the nets of the first buffers below each root gate. It is
routed on met3 and met4 at double width and spacing. From release 1.5
every trunk pin of a cell is reached by a stack of vias from met3, whose
met1 and met2 shapes are only the vias' landing pads, so the trunk's wiring
off met3 and met4 does not grow with the number of pins that the tree
builder puts on a trunk net. The rule report holds it to 2 um a net.

The SRAMs are deselected on both ports while the receiver is idle, that is,
while CTRL.ENABLE is 0, no burst is being processed and no readback word is
in flight. Port 0 is selected only for capture writes, and port 1 only for
the reads of the processing buffer and for one read for each readback word.
The testbench holds every bank to this from 80 clk cycles after the APB
write that clears CTRL.ENABLE completes or after either reset is released,
from 8 cycles after ``dm_valid`` of the last expected result and from 8
cycles after the last access to the buffer window ends. The idle window ends
when an access to the buffer window starts, when CTRL.ENABLE is written to 1
or when a reset is asserted. The 80 cycles cover a CTRL write that waits
behind a configuration copy in flight (three core-backed round trips of at
most 12 ``pclk`` cycles).

The skew limit of 0.7 ns applies to the spread of the rising edge of clk
over every clock pin that it reaches in the core domain: the registers behind
the three root gates and on the always-on branch, and the SRAMs' clk0 and
clk1 pins. It is taken at each corner alone, with propagated clocks on the
extracted wires, as the latest arrival less the earliest. The OCV derates of
the SDC are left out of it. They make every late arrival 5% slower and every
early one 5% faster at once, which is a margin that the setup and hold
checks apply to both ends of each path, and not a spread of the tree. The
derated spread is reported beside the limit for reference.

Scan
====

There are eight chains, seven of about equal length on clk and one on pclk.
Flops are replaced by scan flops after the floorplan and stitched by location
after the first global placement. No chain ends on a synchronizer's first
stage, reset synchronizers are bypassed in test mode, and ``scan_en`` gets
its own buffer tree. ``scan_out`` is tied low in the RTL until stitching.

The spare flops (see Spare cells under Floorplan) are scan flops outside the chains, with
their clock, data and scan pins tied low and their reset tied high. A
metal-only change connects a spare's clock to the nearest leaf of its
domain and its scan pins into the nearest chain, so a spare in a chain
today would only lengthen a chain that the change must cut anyway. The flow's
scan hooks and the scan checks recognize a spare by its tied clock pin and
count it apart. A tied flop in a chain, or an untied flop outside one, is a
miss.

Floorplan
=========

The core holds the six SRAMs in three rows of two, with all the standard
cells in a centre column between the two SRAM columns. Buffer b is row b,
with bank 2b in the west column and bank 2b + 1 in the east column, so the
processing reads two macros that face each other across the centre column.
The west column is placed R0 or MX and the east column MY or R180, so that
every bank turns its port 1 side pins (``addr1[6:2]``, ``csb1``) to the
centre column. Row 0 turns its dout1 edge up and rows 1 and 2 turn it down,
so the read data of all three buffers enters the centre column within
about 500 um of height, where the read registers and processing sit.

.. list-table::
   :header-rows: 1

   * - banks
     - row
     - west / east
     - dout1 faces
     - port 0 edge faces
   * - 0, 1
     - 0
     - R0 / MY
     - channel 0-1
     - south channel
   * - 2, 3
     - 1
     - MX / R180
     - channel 0-1
     - channel 1-2
   * - 4, 5
     - 2
     - MX / R180
     - channel 1-2
     - north channel

No net between units leaves the centre column. What runs in the channels
between and beside the rows are the SRAM pins and the ports:

* A port 1 edge has dout1 (32 nets), ``addr1[1:0]`` and ``clk1``, and all
  35 run along the channel into the centre column.
* A port 0 edge has ``din0`` (32 pins on 16 nets), ``wmask0`` (4 pins on 2
  nets), ``addr0[1:0]`` and ``addr1[8:7]``. The outer side of a column has
  ``addr0[8:2]``, ``csb0``, ``clk0`` and ``web0``. The write bus of a
  column (16 data, 9 address and 2 mask nets) is shared by its three banks.
* The symbol port with ``clk`` and ``rst_n`` enters at the west edge beside
  the south channel. The 42 result ports do not fit beside one channel at
  two met3 tracks apart, so ``lc_*`` and ``dm_freq`` are beside the south
  channel and ``dm_valid``, ``dm_phase`` and ``dm_mode`` beside the north
  channel, both at the east edge. The north group may use the die margin
  above the core, since 24 pins at two met3 tracks need 31.6 um. All 85 APB
  pins, ``pclk`` and ``presetn`` among them, lie on the south edge of the
  centre column, and the 18 test ports on its north edge, so neither uses a
  channel.

The SRAM view obstructs met1 to met3 over the whole macro and met4 over all
of it but its supply stripes and a few edge strips, so no signal crosses a
macro.

Sizes
-----

A channel's horizontal tracks are met1 (0.34 um pitch) and met3 (0.68 um).
At the global router's adjustments (45% on met1, 10% on met3) the router
gives a channel gcell of 6.9 um 12 to 15 of them beside the rails and taps
(its congestion report), so a channel's use at its busiest cut below is
between 75% and 100% of what the router offers. The channels were
first sized for 75% use from the count of their nets, and then resized from
the first global route, which found more nets in the channel where rows 0
and 1 read across than counted: the router feeds the port 0 edges of row 1
from the centre column through the channels, and part of the east column's
write bus takes that channel to the side pins
(``runs/floorplan_three_rows.rst``).

.. list-table::
   :header-rows: 1

   * - space
     - what runs along it
     - nets at the busiest cut, west / east
     - size
   * - south channel
     - row 0 port 0, symbol port (west), ``lc_*`` and ``dm_freq`` (east)
     - 38 / 32
     - 28.78 um
   * - channel 0-1
     - port 1 of rows 0 and 1, part of the write bus
     - 92 / 89
     - 52.66 um
   * - channel 1-2
     - port 1 of row 2, row 1 port 0
     - 58 / 58
     - 31.96 um
   * - north channel
     - row 2 port 0, ``dm_valid``, ``dm_phase``, ``dm_mode`` (east)
     - 20 / 40
     - 29.62 um
   * - west and east margins
     - side pins and write bus (vertical)
     - 16 / 12
     - 17.71 and 17.99 um
   * - centre column
     - every standard cell
     - 0.513 mm^2 at the floorplan
     - 625.78 um

Each channel's upper edge, the top edge of a row, sits 0.8 um above a
multiple of 6.9 um, where SRAM rows of this kind routed and others
overflowed, so the channels come in steps of one gcell. The margins differ
from the nominal 18 um because each column moves by under half a track group
to keep a free reserved track in every group. The west column stands at
x = 28.75 um and the east column at x = 1,337.63 um.

The outline follows from the die area goal of at most 2,902,000 um^2 and the
plan's utilization. The standard cells of the frozen RTL take 0.513 mm^2 at
the floorplan, taps and scan flops included, which at 46% needs 1.116 mm^2
of core outside the SRAMs. With the SRAMs' 1.707 mm^2, the two columns and
the centre column set the width at 2,027.68 um (551 met4 track groups), and
the core is 512 rows high.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 2,049.76 x 1,414.40 um (2,899,180 um^2)
   * - core
     - 2,027.68 x 1,392.64 um (11.04 um and 10.88 um inside the die)
   * - SRAM footprint
     - 6 x 683.1 x 416.54 um = 1.707 mm^2
   * - standard-cell area at the floorplan
     - 0.513 mm^2, taps and scan flops included
   * - utilization (cells over core less SRAMs)
     - 46.0%
   * - aspect ratio
     - 1.46:1

The centre column holds 98.5% of the cell area at a density of about 61%
after placement. Two rows of three with all the logic in one band between
the rows were tried first (``runs/floorplan_two_rows.rst``): the APB and the
port 0 buses of the bottom row must then pass the bottom row through gaps
that the width leaves at 10 to 31 um, and global routing overflowed there.

Reserved met4 tracks
--------------------

Met4 tracks are taken in groups of four from the core origin. One track of
each group is left for chip routing: index 3, or another index of the same
group where a met4 pin of a macro, its supply stripes included, would lie
within spacing of track 3. The floorplan
script derives the pattern from the macro LEF and the placed macros and
writes it to a file, and the power grid script obstructs those tracks on
met4 over the whole die height before it builds the grid, so that no strap
or via of the grid lands on them. Of 551 groups, 50 needed another index. The met4 power
straps lie between reserved tracks, every 29.44 um. The SRAMs' own met4
lies under the reserved tracks that cross them, so chip routes can use a
reserved track from the south edge to the north edge only outside the SRAM
columns, in the centre column and the margins, and the block's LEF
obstructs the reserved tracks across each SRAM.

Spare cells
-----------

The layout holds spare cells, so that a change after the SoC tapes out can
be made in metal alone. Every spare input is tied, ``RESET_B`` high and every
other input low, and every output is open, so the spares draw leakage alone
and load no clock. A ``conb_1`` ties at most 32 inputs. The spares are
inserted after global placement and LOCKED on legal sites with two empty
sites on each side. The gates are dont_touch and the flops are not, since a
dont_touch flop stops the tree builder. A spare is named
``spare_<group>_<kind><n>``, and the group's prefix tells its kind:

.. list-table::
   :header-rows: 1

   * - group
     - prefix
     - place
     - contents
   * - grid
     - ``spare_grid_<row>_<column>_``
     - 48, at the centres of a grid of 4 columns by 12 rows over the centre
       column (cells of 156.4 by 116.1 um), so that no point of the column
       is more than about 140 um from one
     - three ``inv_2``, two ``nand2_2``, three ``nor2_2``, one ``a21oi_2``,
       ``o21ai_2`` and ``mux2_2``, one ``xor2_1`` or ``xnor2_1`` in turn,
       two ``sdfrtp_1`` and a ``clkbuf_4`` for a new clock leaf
   * - near
     - ``spare_near_apb_<n>_``, ``spare_near_sequencer_<n>_``
     - six on a ring of 90 um round the mean place of the APB registers,
       two round the sequencer's
     - one ``nand2_2``, two ``nor2_2``, one ``a21oi_2``, ``o21ai_2`` and
       ``mux2_2``, two ``xor2_1``, one ``xnor2_1``, two ``sdfrtp_1`` and two
       ``clkbuf_4``
   * - reach
     - ``spare_reach_<n>_``
     - on a lattice over the registers of ``brx_apb``, its four
       ``brx_handshake`` instances and ``brx_sequencer``
     - one ``inv_2`` as a tap, and a ``nor2_2`` or ``nand2_2`` on every
       other lattice row, with more where the fields need them (below)

Grid groups serve changes in the datapath and flops anywhere. Release 1.4's
change used 26 ``inv_2``, 21 ``nor2_2``, 7 ``nand2_2``, 7 ``clkbuf_4``, 4
``o21ai_2``, 2 ``a21oi_2``, one ``mux2_2``, two flops and no XOR, so the
grid groups gained an inverter and a nor2 over release 1.3 and kept their
flops, clock leaf and single XOR function. Near groups carry what a
register change needs beside its taps: XOR functions, flops, clock leaves
and the wider gates.

Reach target
~~~~~~~~~~~~

A metal-only change of a register field reads each bit's old next state at
its D-pin driver through a tap, and feeds the flop from a new gate. The
target covers every register of ``brx_apb`` (its handshakes included) and
``brx_sequencer`` that has 2 to 16 bits. A register wider than 16 bits (the
handshakes' held words and the read data) is taken in slices of 16 bits
from bit 0, since no field of the register map is wider.

- Each bit's D-pin driver has its own ``inv_2`` within 20 um, Manhattan,
  from the driver's output pin to the tap's input pin.
- Each bit has its own ``nor2_2`` (for a clear of the field) and its own
  ``nand2_2`` (for a set) within 80 um of its flop, from the gate's output
  pin to the D pin.
- A spare serves one bit of a field. The check is a bipartite matching, one
  field at a time, for a clear and for a set.

The taps of release 1.4 held sign-off's slew at ss up to about 30 um of
wire. The 20 um reach leaves a third of that for detours round held
wiring. A spare x2 gate drives 80 um back to its flop with room to spare.

The lattice of reach groups is sized from the tap reach:

.. list-table::
   :header-rows: 1

   * - term
     - um
   * - tap reach, pin to pin
     - 20
   * - group width: the farthest input of a base group (a tie, a tap and a
       gate, two free sites apart) from the group's point
     - 3
   * - drivers moved by detailed placement and repair after the groups
       are locked
     - 3
   * - radius left for the lattice
     - 14

Groups stand on lattice rows every five cell rows (13.6 um), 27.2 um apart
along a row, with every other row shifted by 13.6 um, so every place lies
within 13.6 um of a lattice point. A point is used where a register of those
units, or the driver of a field bit, lies within one pitch of it (27.2 um in
x, 13.6 um in y), which takes the lattice one pitch past the outermost
register. The drivers count because the address and write-data registers of
``brx_apb`` take D straight from the input buffers at the APB pins, about
190 um south of the registers.

One tap a group covers a lone driver. Where the drivers of a field crowd,
as the eleven address and sixteen write-data buffers do within about 45 by
7 um, the nearest groups need more. The gates stand once in 1,480 um^2 for
each kind, which gives about eight of a kind within 77 um of a flop, and a
16-bit field spread over 40 um or more reaches twice that. The insertion
therefore matches every field at the reaches less 5 um (15 um for taps,
75 um for gates), adds one spare of the missing kind
to the reach group nearest each bit left unmatched, and matches again until
every field matches. The 5 um are the median move of the field bits'
drivers from global placement to the final layout, measured over 572 bits
on a work build of release 1.5 (90th percentile 9.8 um); with 3 um, one bit
of an eight-stage synchronizer had no tap within reach on the final layout
(``runs/release_1_5.rst``). A bit fed from a port (straight or through
the buffer at the pin) also gets a tap aimed 10 um from its flop's D pin:
the hold repair pads an input path that meets hold narrowly with a buffer
beside the flop, which then drives the D pin. On a work build of release
1.5.1 the clock tree's new latency put such buffers (and one antenna buffer) on 22 of the 27 address
and write-data bits, 2.8 to 16.3 um from the D pins, and left 7 bits
without a tap within 20 um of their new drivers (``runs/release_1_5_1.rst``).
It then matches every field at the full reaches before
it locks the groups, and stops the flow on any bit left without its own
spare, naming the field with most bits short. After detailed placement
the taps are matched again at 15 um from the drivers' new places, and a
bit left without one gets a new inv_2 in the nearest reach group, on the
free site nearest its driver (13 on the release 1.5.2 layout, where one
bit of ``u_sequencer.burst_number`` had lost its tap on an earlier
layout, ``runs/release_1_5_2.rst``). The spare report
(``make spare-report``) matches again on the final layout.

Capacity and cost
~~~~~~~~~~~~~~~~~

Within 200 um (Manhattan, cell centres) of the APB registers' mean place the
spares must hold 1.5 times what release 1.4's change used, and ECO 1's
flops and XOR functions:

.. list-table::
   :header-rows: 1

   * - kind
     - at least
   * - ``inv_2``
     - 39
   * - ``nor2_2``
     - 32
   * - ``nand2_2``
     - 11
   * - ``clkbuf_4``
     - 11
   * - ``o21ai_2``
     - 6
   * - ``a21oi_2``
     - 3
   * - ``mux2_2``
     - 2
   * - ``xor2_1`` or ``xnor2_1``
     - 16
   * - ``sdfrtp_1``
     - 16

All spares together take at most 2.5% of the standard-cell area (fill,
taps, decaps and SRAMs left out). The insertion and the spare report both
count the capacity and the cost, and report the placed utilization with and
without the spares.

Reach groups add density where the control registers sit, beside the
column's congestion peak (x 1,035 to 1,042 um, y 470 to 550 um). Before it
locks the groups, the insertion routes a copy of the placement globally
with the stage's layer settings and reports the congested gcell edges in
and near that peak and the control registers that lie there.

On the placement without a region 27 of the sequencer's registers lay
within 25 um of the peak, two of them in it, and none of the handshakes' or
the other APB registers. The sequencer's registers that drive no port are
therefore held to a box beside the APB registers (x 1,070 to 1,200 um,
y 280 to 470 um) through the timing-driven placement, and the floorplan
check holds them there, with 10 um allowed for legalization. A register
that the detailed placement leaves more than 5 um outside the box goes to
the nearest free site inside it, and no other cell moves. Its paths
allow it: every path of these registers had 2.1 ns of setup slack or more
before the move. The registers that drive a port stay at the east edge,
where the port budgets need them. The sequencer's nets to the processing
unit beside the peak now cross it, so the routed layout has more congested
gcell edges than without the box, all with free tracks
(``runs/release_1_5.rst``).

Power
-----

Met1 rails feed the cells, met4 straps cross them, and met5 straps run across
the block as its power pins. The SoC feeds the met5 straps at the west and
east edges, and sign-off's feed points are those strap ends (102 for VDD and
102 for VSS, at x = 1.00 and 2,048.76 um), which scripts/power_sources.py
copies from the grid into the sign-off configuration. The static drop limit
of 3% per rail is taken with 8 mW in each SRAM.

RTL freeze
==========

The RTL was frozen at commit ``a28735d``, after the second full pass from
RTL to GDS and sign-off (``runs/second_full_pass.rst``). The outline above
is derived from that RTL's cell area. From then on an RTL change needs a
reason from a report, a review or a failing test, and is recorded with it.

Release 1.2
===========

Release 1.2 added one register, NO_ACK at 0x024, made as ECO 1 on the
signed-off release 1.1. NO_ACK counts the results that reach the APB side
with ACK = 0, and in releases 1.2 and 1.3 only ``presetn`` clears it
(:doc:`interface`). The change was confined to ``brx_apb``. Ports, pins,
clocks, modes and constraints were unchanged. The ECO was made on the
routed 1.1 database, with the change kept as a patch on a copy of the
sources, and release 1.2 still builds at the commit that the README names
for it (``runs/eco1.rst``).

Release 1.3
===========

Release 1.3 carries ECO 1 in the RTL. The change to ``rtl/brx_apb.sv`` is
recorded under the freeze rule above, with the reason ECO 1 of release 1.2:
the NO_ACK count, bits [15:0] of its read data, and nothing else in
``rtl/``. The base synthesis script runs unchanged, so the count may take a
clock gate like any other register with an enable. The testbench carries
the run ``no_ack`` with its vectors, the readback run's check of 0x024, and
the unit testbench of ``brx_apb`` in ``tests/unit/apb``, which takes the
count through its 16-bit wrap.

Release 1.4
===========

Release 1.4 lets software react to a result without acknowledgment when it
arrives, and restart the NO_ACK count without a ``presetn`` that would also
reset the configuration. It is made as ECO 2, a metal-only change on the
1.3 layout that is built from the spare cells. The changes are all in
``brx_apb`` and the APB domain, and :doc:`interface` gives their rules.

.. list-table::
   :header-rows: 1

   * - register or port
     - release 1.3
     - release 1.4
   * - IRQ_STATUS (0x010)
     - [0] RESULT
     - [0] RESULT, [1] NO_ACK, set by a result with ACK = 0
   * - IRQ_ENABLE (0x014)
     - [0] RESULT
     - [0] RESULT, [1] NO_ACK, reset 0
   * - NO_ACK (0x024)
     - read-only, a write is ignored
     - read-only, a write of any data clears it
   * - ``apb_irq``
     - RESULT and its enable, registered
     - (RESULT and its enable) or (NO_ACK and its enable), registered

Like every register of the APB domain, the new bits are reset by
``presetn`` alone. The core domain does not change. Ports, pins, clocks,
modes, the constraints and the limits are those of release 1.3.

In release 1.4 the 1.3 RTL and scripts stayed as they were, so the flow
still rebuilt release 1.3, and the RTL and test changes were kept as
patches that the flow applied to a copy of the sources. The ``no_ack`` run gains the interrupt
and the clear, and the unit testbench of ``brx_apb`` gains the two meetings
of a result with a write that the top level cannot time.

ECO 2 runs on the routed 1.3 database and uses only spare cells of the
kinds ``inv_2``, ``nand2_2``, ``nor2_2``, ``a21oi_2``, ``o21ai_2``,
``mux2_2``, ``xor2_1``, ``xnor2_1``, ``sdfrtp_1`` and ``clkbuf_4``. No
cell is added, removed, moved or resized. The patch reads the old next
state of each changed register, so no base gate is replaced, and every
spare input that is not used stays tied. No spare kind can make a clock
gate, so every register keeps its 1.3 clocking. The 1.3 count is not
clock-gated, and the reference netlist keeps it so. The two new flops are
spare ``sdfrtp_1`` cells on a ``pclk`` leaf of the APB registers and on
the APB reset, and they join the ``pclk`` chain next to the APB registers.

Only new wiring is routed, on met1 to met3, with via3 closed near the
change. Every other net near the change is held as it is while the router
runs, a net that gains a pin keeps its 1.3 wiring and gains a branch, and
a net that loses a pin loses the stub to it. Via3, met4, via4 and met5 are
kept as they are, and with them the clock trunks and the reserved met4
tracks. A net that has met4 wiring meets the patch at one spare
``clkbuf_4`` beside its driver, so that each new pin reaches its driver
through met1 to met3. The run record of ECO 2 lists where the router moved
1.3 wiring of a net that it extended, and the tie nets of the spare groups
that it rewired.

Release 1.5
===========

Release 1.5 carries ECO 2 in the RTL. The change to ``rtl/brx_apb.sv`` is
recorded under the freeze rule above, with the reason ECO 2 of release 1.4:
IRQ_STATUS and IRQ_ENABLE bit 1 (NO_ACK), the clear of NO_ACK by a write,
and ``apb_irq`` from both pairs, and nothing else in ``rtl/``. The register
map and the rules of release 1.4 hold unchanged (:doc:`interface`). The base
synthesis script runs unchanged, so the NO_ACK count may take a clock gate
like any other register with an enable. The testbench carries the 1.4 runs
(the ``no_ack`` run with the interrupt and the clear, and the registers run
with bit 1), and the unit testbench of ``brx_apb`` runs three cases as extra
benches of sign-off: the 16-bit wrap, a write to NO_ACK at the edge of a
result with ACK = 0, and a write of 1 to IRQ_STATUS bit 1 at the edge of a
new NO_ACK result.

