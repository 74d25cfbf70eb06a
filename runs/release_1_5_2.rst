=============
Release 1.5.2
=============

Release 1.5.2 mends a hang of core-backed APB reads and is a new layout of
the mended RTL on the footprint and spare plan of release 1.5.1.

The hang
--------

The sequencer answers a core read with a reply that is valid for one
cycle: in the cycle of the read for a core register, or for a buffer word
while no buffer is held, and a few cycles later from the SRAM. The APB side
ended a read when the reply arrived and launched the next request as soon
as the request handshake was idle. The core half of the reply handshake
was then not yet idle, since its acknowledge still had to rise and fall
through three stages each way. A request that reached the core before then
met ``src_ready`` low, the reply was dropped, the assertion on
``reply_valid`` in ``brx_apb`` fired, and ``apb_pready`` never rose.

The reads bench (``tests/reads/brx_reads_tb.sv``, a sign-off extra bench
and ``make reads-bench`` in CI) makes 2,560 core-backed reads back to back,
each setup phase in the pclk cycle after the previous ``pready``: 512 with
no buffer held, then 2,048 with a captured burst held under the lock and
the counters set, register and buffer words mixed. On the RTL of release
1.5.1 every run hangs at its third read, in both simulators::

  pclk 7.011 ns: BENCH FAIL reads: read of 0040: no pready in 64 pclk cycles (read 3, 1198.476 ns)
  ERROR: rtl/brx_apb.sv:193: [ProcAssertFail] concurrent assertion failed  Time: 818750
  pclk 15 ns: BENCH FAIL reads: read of 0040: no pready in 64 pclk cycles (read 3, 2020.600 ns)
  pclk 20 ns: BENCH FAIL reads: read of 0040: no pready in 64 pclk cycles (read 3, 2533.100 ns)

The hang also occurs at the rated 80 and 50 MHz (pclk 20 ns), at every
pclk offset from 0 to 19 ns in 1 ns steps. The main bench leaves an idle
pclk cycle between transfers and never met it.

The mend (``rtl/brx_apb.sv``, CORE READS): a read goes on to the sequencer
only while the reply handshake is idle. A read that arrives earlier waits
in one flag, ``read_pending``, and its address stays in the request
handshake, which the APB side uses again only after the reply. Nothing
else launches on the reply handshake between a read and its reply, so the
reply assertion holds as written, and a new assertion states that no read
arrives while one waits. This holds the read (one flop) rather than the
32-bit reply word, with the same effect. Results keep their one-cycle
valid, because they leave the core at least 1,800 clk cycles apart while
a handshake is idle again within 8 destination and 7 source cycles of a
launch. The result assertion checks this in every run.

.. list-table:: Reads bench, wait states of 2,560 reads back to back (clk 12.5 ns)
   :header-rows: 1

   * - pclk
     - release 1.5.1
     - release 1.5.2
   * - 7.011 ns
     - hangs at read 3
     - 15 to 26 (held buffer 23 to 26)
   * - 15 ns
     - hangs at read 3
     - 10 to 15 (held buffer 13 to 15)
   * - 20 ns
     - hangs at read 3
     - 9 to 12 (held buffer 12), within the interface's 9 to 12

Each data check of the bench was seen to fail on a scratch copy with a
wrong expected value (``BENCH FAIL ... expected``), and ``make
reads-bench`` fails a run with an error line in its log even when the
bench prints ``BENCH PASS`` (an always-false assertion in a scratch copy of
the RTL).

Layout
------

Synthesis of the mended RTL gives 38,314 cells (1.5.1: 38,281), 9,441 of
them registers. Three layouts were built from the same netlist.

.. list-table::
   :header-rows: 1

   * - layout
     - flow
     - sign-off
   * - first
     - the flow of release 1.5.1
     - FAIL: setup at ss +0.258 ns (goal +0.30), clock pin slew at typical
       140.95 ps on the 7 pins of ``clkbuf_leaf_95_clk`` (limit 140 ps);
       own checks: two sequencer registers 16 and 10.1 um out of their
       box (10 um allowed), one bit of ``u_sequencer.burst_number`` without
       its own tap; standard-cell power 63.892 mW
   * - second
     - the box held as a region through the whole detailed placement, and
       the routed ECO below
     - FAIL: standard-cell power 64.530 mW (clock network 12.978 mW against
       12.287), and chain 7 ended on stage 1 of a three-stage synchronizer
       (crossing check); dropped
   * - release
     - the routed ECO and the placement fixes below, and the scan-order rule
     - SIGNOFF PASS, every own check passing; 63.916 mW

Causes and fixes, each read on the first layout:

- Setup. The worst path (``u_uwd.copy_cos[17]`` to a detector adder, a
  buf_1 at 0.57 ns of slew on it) lay in logic far from the change; the
  placement moved with the new netlist. The ECO on the routed database
  repaired only negative setup, and 1.5.1 had met the goal with +0.357 ns
  by its placement. The ECO now aims at the flow's setup margin of 0.30
  ns (``flow/eco.tcl``).
- Clock pin slew. A buf_2 leaf drove 7 flops over 60 um of wire; it read
  under the leaf step's limit on the placement estimate and 0.228 ns at
  ss on routed wires. On the routed extraction the pins at typical read at
  up to 0.66 times their slew at ss, so the ECO gives a leaf whose pins
  read over 0.210 ns at ss the next stronger cell of its family and routes
  it with the router's step for small edits (``tools/routed_repair.tcl``).
- Sequencer registers and taps. The detailed placement moved the two
  registers out of the box, and bits 11 to 13 of
  ``u_sequencer.burst_number`` ended with their drivers where only two
  taps lay within 20 um. Holding the box through the whole detailed
  placement (second layout) moved the placement so far that the clock
  network rose by 0.69 mW. ``flow/placed_fixes.tcl`` instead mends the two
  rules after detailed placement on free sites alone: a sequencer register
  more than 5 um outside the box goes to the nearest free site inside it,
  and a field bit without its own tap at the insertion's 15 um aim gets a
  new inv_2 in the nearest reach group, beside its driver. On the release
  layout 16 registers moved and 13 taps were added.
- Scan order. The second layout ended chain 7 on a synchronizer's middle
  stage, which then drove ``scan_out[7]``. The chain's last flop may no
  longer feed another flop's D pin (``flow/scan_restitch.tcl``). The
  release layout never met the case, so the rule has not been seen acting.

The release flow's logs::

  [INFO FLW-1052] sequencer registers moved back into their box: 16 registers
  [INFO FLW-1055] taps added after detailed placement: 13 (u_sequencer.burst_number 3, ...)
  [INFO FLW-0971] routed timing: setup_ns 0.389 hold_ns 0.107 slew 263 capacitance 0 fanout 0 slow_leaves 3
  [INFO FLW-1043] clock leaves over 0.210 ns on routed wires (worst 0.213 ns): clkbuf_leaf_68_clk sky130_fd_sc_hd__buf_6 ...
  [INFO FLW-0973] timing after the ECO: setup_ns 0.386 hold_ns 0.141 slew 0 capacitance 0 fanout 0

Verdict
-------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of ``e28b657``
with the lock beside it and an empty HOME (20 minutes; final DEF
``685dbed2dda051d7``, the same as the work build's)::

  SIGNOFF PASS brx: 30 passed; not applicable: rebuilt, levels, faults, record
  own checks: scan_shift, reset_x, check_floorplan, rule_report,
  clock_skew, idle_power, footprint, spare_report: all pass

``signoff run signoff/brx.toml --release`` on the same layout in the same
clone::

  PASS  record       20 of 20 items passed
  SIGNOFF PASS brx: 31 passed; not applicable: rebuilt, levels, faults

``make views``, ``make check-views`` (VIEW CHECK PASSED) and ``make
check-lef`` against release 1.5 (167 and 167 pins compared, LEF
COMPARISON PASSED, obstructions and antenna figures free) ran on the work
build of ``e28b657``, whose final DEF is the clean clone's. CI
(``.ci/run`` with an empty HOME) passed on a clean clone of ``675aeab``
in 13 minutes.

Release 1.5.2 against 1.5.1
---------------------------

Sign-off figures from the clean clones (1.5.1: ``466bb9e``, 1.5.2:
``e28b657``); skew from the own check, each corner on its own RC
extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5.1
     - 1.5.2
   * - cells from synthesis
     - 38,281
     - 38,314
   * - standard-cell power
     - 63.860 mW
     - 63.916 mW
   * - clock network power
     - 12.27 mW
     - 12.31 mW
   * - setup at ss, func / shift
     - +0.357 / +6.838 ns
     - +0.476 / +5.562 ns
   * - hold at ff, func / shift
     - +0.104 / +0.104 ns
     - +0.126 / +0.126 ns
   * - clock pin slew at typical
     - 127.6 ps
     - 127.4 ps
   * - skew at ss, tt, ff (own check)
     - 0.377, 0.189, 0.120 ns
     - 0.384, 0.179, 0.106 ns
   * - idle power
     - 7.57%
     - 7.55%
   * - static IR drop
     - 0.319%
     - 0.315%
   * - cell area, fill and macros out
     - 539,402 um^2
     - 539,890 um^2
   * - wire length
     - 1.975 m
     - 1.976 m
   * - spare cells, cost (final)
     - 1,830, 2.33%
     - 1,842, 2.34%
   * - trunk pins by via stack; worst trunk net off met3 and met4
     - 28 of 29; 0.57 um
     - 23 of 24; 1.19 um
   * - mutants; coverage of lines and branches
     - 27 of 30, 15 of 20; 99.47%, 99.37%
     - 27 of 30, 15 of 20; 99.48%, 99.38%

Spare plan on the final layout (``make spare-report``): grid 48, near 8
and reach 220 groups; every bit of the 58 fields matched, for a clear and
for a set; within 200 um of the APB registers 411 inverters, 70 nor2, 79
nand2, 20 clkbuf_4, 12 o21ai, 12 a21oi, 12 mux2, 28 XOR or XNOR and 24
flops; cost 2.34% of the cell area.

The layout (``make picture``):

.. image:: brx_routed.png
   :alt: Routed layout of release 1.5.2

What failed or went unchecked
-----------------------------

- The first and second layouts, as above; their folders were replaced by
  the next build, and the figures given are those read before.
- A second build of the work tree was started while the sign-off of the
  second layout still ran its own checks, which rebuilt stages under it;
  that build was discarded and the release layout was built anew from an
  empty build folder.
- 23 of 24 clock trunk pins are reached by a via stack; the input pin of
  ``clkbuf_leaf_1_clk`` keeps the router's jog (1.19 um off met3 and met4,
  within the rule report's 2 um), as one pin did in release 1.5.1.
- The count of endpoints under the crossing exceptions fell from 836 to
  834 with the new netlist (``runs/signoff.csv`` now records 834); the two
  endpoints were not traced.
- The "11th edge" cases of the reset rules in the interface (a release
  that meets an edge) belong to the synchronizers and were not simulated.
- The ECO scripts and patches of releases 1.2 and 1.4 are not used by this
  layout; they run at ``85551f1`` and ``912e672`` (README, Releases).
- ``flow/placed_fixes.tcl`` builds its row list and free-site search as
  ``flow/spare_cells.tcl`` does (``duplicates --change``); sharing them
  would change a placement-stage input, so they stayed apart for this
  release. The row list is built by one procedure from ``ceb727a`` on
  (``column_rows`` in ``flow/layout_queries.tcl``), and a work build from
  an empty folder gave the same final DEF, ``685dbed2dda051d7``, and
  ``make signoff`` on it SIGNOFF PASS (31 passed) with every own check
  passing. The
  reads bench's port list and instance repeat those of the other
  top-level benches.
- With random start values, RTL runs of the reads bench (not a mode that
  sign-off runs on RTL) fired assertions in ``brx_sequencer`` and
  ``brx_phase`` on two of three seeds; they were not investigated. Runs
  of the reads bench of ``64975a3`` with random start values in ``brx``
  (seeds 1 to 9 at pclk 20 ns, 1 to 3 at 7.011 and 15 ns) and in the
  whole bench (seeds 1 to 3) passed with no assertion, so the earlier
  firings were not seen again; the settings of the earlier runs were not
  kept.
