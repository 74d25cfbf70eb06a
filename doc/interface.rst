=========
Interface
=========

``brx`` has two clock domains at its ports. The core domain (``clk``,
``rst_n``) takes symbols from the front end and gives results to the link
controller and the data demodulator. The APB domain (``pclk``, ``presetn``)
holds the registers, the interrupt and the readback window into the held
burst buffer. Every output is driven by a register, and every input goes
into a register at the edge. Burst format, ring layout and accuracy are in
:doc:`spec`.

Ports
=====

Budgets are the external delays in functional mode: for an input the
latest arrival after the launching edge, for an output the time that the
receiver needs before the capturing edge. Minimum delays are 0 ns.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget
     - function
   * - clk
     - in
     - 1
     -
     -
     - core clock, 80 MHz
   * - rst_n
     - in
     - 1
     - async
     -
     - core reset, active low
   * - sym_valid, sym_i, sym_q
     - in
     - 1, 8, 8
     - clk
     - 5.0 ns in
     - symbol from the front end, I and Q in two's complement
   * - sym_ready
     - out
     - 1
     - clk
     - 5.0 ns out
     - the port can take a symbol at the next edge
   * - lc_window
     - in
     - 1
     - clk
     - 5.6 ns in
     - acquisition window from the link controller
   * - lc_ack_req
     - out
     - 1
     - clk
     - 6.25 ns out
     - acknowledgment request, one cycle with ``dm_valid``
   * - dm_valid
     - out
     - 1
     - clk
     - 6.25 ns out
     - results valid, one cycle
   * - dm_freq, dm_phase, dm_mode
     - out
     - 16, 16, 7
     - clk
     - 6.25 ns out
     - results, held until the next ``dm_valid``
   * - pclk
     - in
     - 1
     -
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - presetn
     - in
     - 1
     - async
     -
     - APB reset, active low
   * - apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata
     - in
     - 1, 1, 1, 13, 32
     - pclk
     - 9 ns in
     - APB requester
   * - apb_prdata, apb_pready, apb_pslverr
     - out
     - 32, 1, 1
     - pclk
     - 10 ns out
     - APB completer
   * - apb_irq
     - out
     - 1
     - pclk
     - 10 ns out
     - interrupt, active high level
   * - scan_en, test_mode, scan_in
     - in
     - 1, 1, 8
     - shift
     -
     - scan; held at 0 in functional mode
   * - scan_out
     - out
     - 8
     - shift
     -
     - scan; 0 until the chains are stitched

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain. With ``test_mode`` at 1 the synchronizers
pass the port resets straight through, and the resets must then be held
inactive.

Symbol port
===========

A symbol is taken at a rising edge of ``clk`` where ``sym_valid`` and
``sym_ready`` are both high. ``sym_ready`` is low in the cycle after a
taken symbol and high in every other cycle outside reset, so the port takes
at most one symbol every two cycles and never applies back-pressure at the
front end's rate. ``sym_ready`` is low while ``rst_n`` is low and rises at
the third rising edge of ``clk`` after ``rst_n`` rises (the fourth if the
release meets the first edge).

The port takes symbols whether the receiver is armed or not. Symbols taken
while it is disarmed are discarded.

* The receiver is armed while the enable bit (CTRL.ENABLE) is set, the
  configuration has reached the core since the last reset (STATUS.PENDING
  is 0), and ``lc_window`` is high.
* Arming restarts the ring at index 0. With the enable bit set and the
  configuration received, the first symbol stored is the first one taken at
  or after the first rising edge following the edge that samples
  ``lc_window`` high.
* When ``lc_window`` falls outside a burst, the last symbol stored is the
  one taken at the edge that samples ``lc_window`` low.
* After a burst, capture moves to a free buffer whose ring restarts at 0.
  The next symbol taken is stored at ring index 0 of that buffer, even at
  the full rate, so a burst can follow the last one with no gap.

Results port
============

``dm_valid`` is high for one cycle when the results of a burst are issued,
and ``dm_freq``, ``dm_phase`` and ``dm_mode`` hold those results until the
next issue. ``lc_ack_req`` is high in the same cycle when the header quality
passes QTHRESH, and is never high without ``dm_valid``. The formats are in
:doc:`spec`. The results are issued two cycles after processing ends, or up
to five cycles later if a readback word is being read from the held buffer
at that moment. The results outputs and ``lc_ack_req`` are 0 after
``rst_n``.

A burst whose processing is aborted (see `Buffers`_) gives no ``dm_valid``.

Buffers
=======

The three burst buffers are each free, capture, processing or held. From
software only the held buffer is visible, through the readback window.

* While the receiver is armed exactly one buffer is capture.
* At the end of a burst (its 1,216th symbol) the capture buffer becomes
  processing and a free buffer becomes capture.
* When the results are issued, the processing buffer becomes held and the
  old held buffer becomes free. If the lock is granted at that moment, the
  processing buffer becomes free instead, the held buffer stays, the result
  registers show KEPT = 0 and NOT_KEPT counts the burst.
* The held buffer matches the result registers only when RESULT_MODE.KEPT
  is 1. CORE_STATUS.HELD_BURST gives the number of the burst in the held
  buffer at any time.
* A detection during a burst is ignored, and ``lc_window`` falling after
  the detection does not stop the burst. A fall of ``lc_window`` sampled at
  the edge that takes the UW's last symbol, or at one of the next 11 edges,
  disarms the receiver before the detection, and the burst is not detected.
  A rise of ``lc_window`` during a burst neither restarts the ring nor
  changes the capture buffer. Clearing CTRL.ENABLE during a burst drops the
  burst, counts it in DROPPED and gives no results.
* A disarm outside a burst frees the capture buffer. Which free buffer
  becomes capture at the next arming is free.

Bursts are numbered from 1 after ``rst_n``, in the order of their
detection, dropped bursts included. The number is 16 bits and wraps.

APB
===

The completer follows APB4 without strobes. paddr[1:0] are ignored and
every register is 32 bits wide. Writes use only pwdata[15:0].

Every access to a register of the APB domain completes with one wait state
(pready is high in the second cycle of the access phase). A write to such a
register takes effect at the rising edge of ``pclk`` that ends the first
cycle of the access phase, and a read returns the value that the register
holds before that edge. A read of a core-backed address (the core
registers and the readback window) crosses to the core and back, and takes
9 to 13 wait states at 80 and 50 MHz, 13 only for a readback word read
directly after another core-backed read. A write to a core-backed address has
no effect, does not cross and completes with one wait state. While the core
is in reset a core-backed access of either kind ends with one wait state,
pslverr high and prdata 0. A write to a read-only register of the APB
domain is ignored and gives no error, except that from release 1.4 a write
to NO_ACK clears it. Unmapped addresses read 0, ignore writes and give no
error, with one wait state.

Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - RW
     - 0x0000_0000
     - [0] ENABLE, [1] LOCK (request)
   * - 0x004
     - STATUS
     - RO
     - 0x0000_0002
     - [0] CORE_RESET, [1] PENDING
   * - 0x008
     - LAMBDA
     - RW
     - 0x0000_6000
     - [15:0] detection threshold
   * - 0x00C
     - QTHRESH
     - RW
     - 0x0000_8000
     - [15:0] header quality threshold
   * - 0x010
     - IRQ_STATUS
     - W1C
     - 0x0000_0000
     - [0] RESULT, [1] NO_ACK (1.4)
   * - 0x014
     - IRQ_ENABLE
     - RW
     - 0x0000_0001
     - [0] RESULT, [1] NO_ACK (1.4, reset 0)
   * - 0x018
     - RESULT_FREQ
     - RO
     - 0x0000_0000
     - [15:0] ``dm_freq`` of the last result
   * - 0x01C
     - RESULT_PHASE
     - RO
     - 0x0000_0000
     - [15:0] ``dm_phase`` of the last result
   * - 0x020
     - RESULT_MODE
     - RO
     - 0x0000_0000
     - [6:0] MODE, [8] ACK, [9] KEPT, [31:16] BURST
   * - 0x024
     - NO_ACK
     - RO (1.4: a write clears)
     - 0x0000_0000
     - [15:0] results that arrived with ACK = 0 since ``presetn`` (1.4: or
       the last write)
   * - 0x040
     - CORE_STATUS
     - RO, core
     - 0x0000_0000
     - [0] ARMED, [1] LOCKED, [2] HELD, [3] BURST, [31:16] HELD_BURST
   * - 0x044
     - DETECTED
     - RO, core
     - 0x0000_0000
     - [15:0] bursts detected (the number of the latest burst)
   * - 0x048
     - DROPPED
     - RO, core
     - 0x0000_0000
     - [15:0] bursts dropped by clearing the enable
   * - 0x04C
     - NOT_KEPT
     - RO, core
     - 0x0000_0000
     - [15:0] bursts issued while the lock was granted
   * - 0x1000 to 0x1FFC
     - BUFFER
     - RO, core
     -
     - word (paddr - 0x1000) / 4 of the held buffer

Fields not listed read 0. The registers of the APB domain are reset by
``presetn`` only. The core registers are reset by ``rst_n`` only, and their
reset values are those read once the core has left reset.

NO_ACK is new in release 1.2, where ECO 1 added it to ``brx_apb``. From
release 1.3 on it is part of the RTL in ``rtl/``. Release 1.4, made as
ECO 2 on the 1.3 layout, adds the NO_ACK interrupt and lets a write clear
the count, and from release 1.5 on these are part of the RTL too. These
are the entries marked 1.4 above. In releases 1.2 and 1.3
bit 1 of IRQ_STATUS and of IRQ_ENABLE is not a field, so it reads 0 and
ignores writes, and a write to NO_ACK is ignored.

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - CTRL.ENABLE
     - arms the receiver while ``lc_window`` is high
   * - CTRL.LOCK
     - asks the core to keep the held buffer; see CORE_STATUS.LOCKED
   * - STATUS.CORE_RESET
     - the APB side sees the core in reset; core-backed accesses fail
   * - STATUS.PENDING
     - the configuration (CTRL, LAMBDA, QTHRESH) has not yet reached the
       core, after a write or after either reset
   * - IRQ_STATUS.RESULT
     - set when a result arrives; a write of 1 to bit 0 clears it
   * - IRQ_STATUS.NO_ACK (1.4)
     - set when a result with ACK = 0 arrives, at the ``pclk`` edge at
       which NO_ACK counts it; a write of 1 to bit 1 clears it. Each bit
       clears alone, so a write of 0x1 leaves NO_ACK set and a write of
       0x2 leaves RESULT set.
   * - IRQ_ENABLE.RESULT
     - lets IRQ_STATUS.RESULT raise ``apb_irq``
   * - IRQ_ENABLE.NO_ACK (1.4)
     - lets IRQ_STATUS.NO_ACK raise ``apb_irq``
   * - RESULT_MODE.ACK
     - ``lc_ack_req`` of that result
   * - RESULT_MODE.KEPT
     - 1 if the burst went into the held buffer
   * - RESULT_MODE.BURST
     - number of the burst that the result describes
   * - NO_ACK
     - counts every result whose ACK is 0, kept or not, in the ``pclk``
       cycle in which it arrives, and wraps from 0xFFFF to 0. A burst
       whose processing is aborted gives no result and is not counted. From
       release 1.4 a write of any data sets the count to 0, with one wait
       state and no error.
   * - CORE_STATUS.ARMED
     - the receiver is armed
   * - CORE_STATUS.LOCKED
     - the lock is granted; the held buffer does not change
   * - CORE_STATUS.HELD
     - a buffer is held
   * - CORE_STATUS.BURST
     - a burst is being captured
   * - CORE_STATUS.HELD_BURST
     - number of the burst in the held buffer (0 if none since ``rst_n``)

Configuration
-------------

CTRL, LAMBDA and QTHRESH live in the APB domain and are copied to the core
as one set. A copy is sent after every write to one of them, after
``presetn``, and after the core leaves reset, so the core always ends with
the latest values, including those written while it was in reset.
STATUS.PENDING is 1 from the write or reset until the core holds the set.
The core stays disarmed from either reset until it has received a set.

Readback
--------

Word w (0 to 1,023) of the held buffer is read at 0x1000 + 4w. It holds ring
symbols 2w (bits [15:0]) and 2w + 1 (bits [31:16]), each with I in the upper
byte and Q in the lower byte. Ring index 0 is the first symbol stored after
the buffer became capture (see `Symbol port`_). A read while no buffer is
held returns 0 without an error. A half word that was never written in the
buffer reads as whatever the SRAM holds.

To read a burst that is known to match the result registers, software sets
CTRL.LOCK, waits for CORE_STATUS.LOCKED, checks that HELD_BURST is the
burst it wants, reads the words, and clears CTRL.LOCK.

Interrupt
---------

Every result sets IRQ_STATUS.RESULT and updates the three result registers
in the same ``pclk`` cycle, kept or not, and NO_ACK counts it in that cycle
when its ACK is 0. From release 1.4 a result with ACK = 0 also sets
IRQ_STATUS.NO_ACK in that cycle. This happens 5 to 7 ``pclk`` cycles after
``dm_valid``.

``apb_irq`` is a register and follows the status and enable bits one
``pclk`` cycle later. It rises one cycle after a status bit and its enable
are both set, and falls one cycle after no such pair is left.

.. list-table::
   :header-rows: 1

   * - release
     - registered into ``apb_irq``
   * - 1.2, 1.3
     - IRQ_STATUS.RESULT and IRQ_ENABLE.RESULT
   * - 1.4
     - (IRQ_STATUS.RESULT and IRQ_ENABLE.RESULT) or (IRQ_STATUS.NO_ACK and
       IRQ_ENABLE.NO_ACK)

A service routine clears the interrupt by writing 1 to every status bit
that it has served.

Resets
======

.. list-table::
   :header-rows: 1

   * - event
     - core domain
     - APB domain
   * - ``rst_n`` alone
     - Returns to idle: disarmed, every buffer free, no burst, counters and
       burst numbers 0, results port 0, ``sym_ready`` low. A result or reply
       in flight is dropped.
     - Registers keep their values, NO_ACK included. STATUS.CORE_RESET
       is 1. Core-backed accesses, also one already waiting, end with
       pslverr and prdata 0. A result in flight is not counted in NO_ACK.
       The configuration is sent again once the core is out of reset. A
       lock request that is still set is then granted again with no buffer
       held, so no result is kept until CTRL.LOCK is cleared.
   * - ``presetn`` alone
     - Sees the enable and the lock request cleared: disarms, drops a burst
       in progress (counted in DROPPED), releases the lock. Buffers and
       counters are kept, and a burst already in processing is completed and
       issued. A readback in flight is dropped.
     - Registers return to their reset values (NO_ACK to 0), ``apb_irq``
       and ``apb_pready`` go low. A result or reply in flight is dropped and
       not counted. The configuration (now the reset values) is sent again.
   * - first cycle after ``rst_n`` rises
     - ``sym_ready`` rises at the third edge.
     - STATUS.CORE_RESET falls at the fourth or fifth ``pclk`` edge after
       the rise. A core-backed access whose setup phase starts before the
       third edge ends with an error, one that starts at the fourth edge or
       later completes, and at the third either can happen. A completing
       read waits until the crossing is up, 10 to 11 ``pclk`` edges after
       the rise. An access to a register of the APB domain, such as NO_ACK,
       completes with one wait state at any time.
   * - first cycle after ``presetn`` rises
     - A result issued before the 10th ``clk`` edge after the rise (the
       11th if the release meets an edge) reaches the results port but is
       dropped on its way to the APB domain and not counted.
     - The APB logic leaves reset at the second ``pclk`` edge. An access
       that started before that is taken at its access phase and completes
       with extra wait states, and a read returns the reset value (NO_ACK
       reads 0). A core-backed read waits until the
       crossing is up, 10 to 11 ``pclk`` edges after the rise, and completes
       without an error. If ``rst_n`` is still low, STATUS.CORE_RESET rises
       at the fourth ``pclk`` edge, and reads whose setup phase is sampled
       at the first to third edge return it as 0. A core-backed read that
       starts at those edges ends with pslverr at the sixth edge, after two
       to four wait states, and a core-backed write that starts at them
       completes at the fifth edge without an error and has no effect.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - readback against the issue of results
     - The core holds the issue while a readback word is being read (at
       most five cycles), so the word comes from the buffer that was held
       when the core took the request. Without the lock, successive words
       may come from different bursts.
   * - readback against a burst end
     - No effect on each other: a burst end changes the capture and
       processing buffers, never the held one.
   * - lock request against the issue of results
     - Decided in the core clock. The lock is granted one cycle after the
       request reaches the core. An issue in an earlier cycle rotates the
       buffers, a later one does not. Software reads LOCKED and HELD_BURST
       after setting LOCK.
   * - capture write against processing read
     - Port 0 writes the capture buffer and port 1 reads the processing
       buffer. When they are the same buffer, processing reads a word only
       once both its symbols are stored, so a word is never read and
       written in one cycle.
   * - capture write against readback
     - Never the same buffer.
   * - processing read against readback
     - Never the same buffer; each has port 1 of its own buffer.
   * - detection against a burst or a ring restart
     - Ignored.
   * - CTRL.ENABLE cleared in the cycle of a burst end
     - The burst is dropped.
   * - result arriving against a write of 1 to IRQ_STATUS
     - Of the bits written with 1, those that the result sets stay set
       (RESULT, and from release 1.4 NO_ACK when the result has ACK = 0),
       and the others are cleared.
   * - result arriving against a read of the result registers
     - Order free. All three registers change in one ``pclk`` cycle. Reading
       RESULT_MODE before and after the other two shows whether a new result
       came in between.
   * - result arriving against a read of IRQ_STATUS or NO_ACK
     - A result that arrives at the edge at which the read samples the
       register (see `APB`_) is not in the value read and is seen by the
       next read.
   * - result with ACK = 0 arriving against a write to NO_ACK (1.4)
     - The write clears the count and the result is counted at the same
       edge, so NO_ACK then reads 1.
   * - register write against ``presetn``
     - The reset wins. A write to CTRL, LAMBDA or QTHRESH while the core is
       in reset takes effect in the core once it leaves reset.
   * - configuration write against a copy in flight
     - The set in flight arrives, then a second set with the new value.

Crossings
=========

Single bits cross through two-stage synchronizers. The configuration, the
readback request, its reply and the result cross through four-phase
handshakes with held data: the source holds the word and raises the
request, and the destination samples the word once the synchronized request
rises. Requests and acknowledges pass three synchronizer stages.

A handshake takes a new word only once its source has seen the previous
acknowledge rise and fall, at most 8 cycles of the destination and 7 of the
source after a launch. The core therefore passes a readback request on to
the sequencer only while the reply handshake is idle. A request that
arrives while the previous reply's handshake is still returning to idle
waits in the core, and its address stays in the request handshake, which
the APB side uses again only after the reply. Every reply is then taken,
at any clock ratio within the factor of two. A result is offered for a
single cycle and is not held, because results leave the core at least
1,800 ``clk`` cycles apart (a burst takes 2,432 cycles, and its results
follow its end by at most 440).

The APB side launches a read's request only once the request handshake is
idle again, so a read whose setup phase directly follows the end of another
core-backed read can wait up to one more ``pclk`` cycle while the previous
acknowledge falls.

Both halves of every handshake are cleared whenever either reset is
asserted. Each domain catches the combined reset asynchronously, releases it
through eight stages and then synchronizes it again through two, and uses it
only as a synchronous clear. A reset of one domain therefore never clears a
flip-flop of the other domain asynchronously.

A clear forces the lines that its side drives low within three of its own
cycles after the reset is asserted, and the low level then passes the
other side's synchronizer within four of that side's cycles. The other
side leaves its clear no earlier than ten of its own cycles after the reset
is released. With periods T1 and T2 every line is therefore low and flushed
before either side leaves its clear when 3 T1 + 4 T2 <= 10 T2, that is
while the two periods are within a factor of two (12.5 and 20 ns here). No
level left over from before a reset is then read as a request. A request
that a side raises after its clear and that reaches the other side while it
is still clearing is taken when that clear ends.
