===========
Release 1.3
===========

Release 1.3 is a full build of ``brx`` from synthesis to GDS with ECO 1
(the NO_ACK count) in the RTL, 880 spare cells for metal-only changes, and
four faults of the 1.1 flow mended where they arise. The footprint is that
of releases 1.1 and 1.2: die, pins, pin order, supply pins, reserved met4
tracks and SRAM places. Only ``rtl/brx_apb.sv`` changed in ``rtl/``, by the
ECO 1 patch of release 1.2, and the base synthesis script runs unchanged.

make signoff from a clean clone
-------------------------------

A fresh clone of ``3480a2b``, with the locked limits beside it and an empty
HOME, ran ``make signoff SIGNOFF_ARGS=--record`` (exit 0, about
21 minutes)::

  SIGNOFF PASS brx: 30 passed; not applicable: rebuilt, levels, faults, record

All seven own checks passed after it: scan shift through the eight chains,
the four-state reset check, the floorplan check (on the placed and the
final layout), the rule report, clock skew on each corner's own RC, idle
power and the footprint check. ``runs/signoff.csv`` holds the figures of
this run. The work build of the same commit gave the same final DEF
(SHA-256 ``824c661ce25a5920``), and so did the work build of ``019f994``,
which moved the column-edge and tied-clock queries of the flow into one
file.

--release on the same layout
----------------------------

``signoff run signoff/brx.toml -j 8 --release`` on the work build of
``3480a2b`` (the same final DEF), with ``runs/signoff.csv`` of the clean
clone and the two rows of our own in ``signoff/pending``, ended in about 12
minutes (exit 0)::

  SIGNOFF PASS brx: 31 passed; not applicable: rebuilt, levels, faults

``record`` passed 20 of 20 figures against ``runs/signoff.csv``. Excerpt of
the check lines:

.. code-block:: text

  PASS  frozen       5 of 5 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          10 of 10 items passed
  PASS  rtl          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        8 of 8 items passed
  PASS  record       20 of 20 items passed

``make views`` and ``make check-views`` on the same build ended with ``VIEW
CHECK PASSED``.

Targets
-------

The release's own targets stand in ``signoff/brx.toml``: ``clock_slew_ps =
140`` under ``[limits]``, and goals on setup at ss and hold at ff in both
modes and on standard-cell power (``power_mw - macro_power_mw``). Sign-off
figures of the clean clone:

.. list-table::
   :header-rows: 1

   * - item
     - target
     - 1.3
   * - sign-off
     - SIGNOFF PASS, every own check passing
     - SIGNOFF PASS; seven of seven own checks pass
   * - setup at ss, func / shift
     - at least +0.30 ns
     - +0.425 / +6.145 ns
   * - hold at ff, func / shift
     - at least +0.10 ns
     - +0.142 / +0.142 ns
   * - standard-cell power at the workload
     - at most 64.0 mW
     - 63.55 mW
   * - idle power (own check)
     - at most 15%
     - 7.80%
   * - clock pin slew at typical
     - at most 140 ps
     - 131.3 ps
   * - clk skew, own RC at ss / tt / ff
     - at most 0.7 ns (as in 1.1)
     - 0.191 / 0.103 / 0.075 ns
   * - static IR drop
     - 3% (as in 1.1)
     - 0.316%
   * - rule report
     - clean (as in 1.1)
     - clean: no signal shape on the 551 reserved tracks, 13 trunk nets with
       at most 1.70 um off met3 and met4, no logic cell within one site of
       22,120 padded cells
   * - footprint
     - unchanged
     - sign-off ``frozen`` 5 of 5 against the 1.2 footprint (pins, pin
       order, outline, SRAM places), and the footprint check (supply pins
       with their 308 shapes, 551 reserved tracks)

Before and after
----------------

Sign-off figures unless the row says otherwise. 1.1 is the clean clone of
``6285643``, 1.2 the ECO database of the clean clone of ``85551f1``, and
1.3 the clean clone of ``3480a2b``. Cell counts, repair cells and hold
buffers are from ``make cell-census``; repair cells are timing repair
buffers and inverters with the hold and port buffers, as counted in 1.1.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
     - 1.3
   * - setup at ss, func / shift
     - +0.507 / +7.229 ns
     - +0.507 / +4.337 ns
     - +0.425 / +6.145 ns
   * - hold at ff, func / shift
     - +0.142 / +0.142 ns
     - +0.142 / +0.142 ns
     - +0.142 / +0.142 ns
   * - standard-cell power
     - 63.02 mW
     - 63.09 mW
     - 63.55 mW
   * - clock network power
     - 11.80 mW
     - 11.83 mW
     - 12.09 mW
   * - cell area, fill, taps and macros out
     - 523,988 um^2
     - 525,057 um^2
     - 534,692 um^2, of it 8,718 um^2 of spares
   * - placed cells (sign-off)
     - 43,144
     - 43,259
     - 43,942
   * - cells after synthesis
     - 38,181
     - 37,836 (patched copy)
     - 37,836
   * - repair cells
     - 4,188
     - 4,227
     - 4,494 (4,224 repair and 153 port buffers, 13 hold buffers, 104
       inverters)
   * - hold buffers
     - 30
     - 30
     - 13
   * - clock tree cells
     - 752
     - 754
     - 734 (79 leaves upsized after the tree)
   * - clock pin slew at typical
     - 148.03 ps
     - 148.66 ps
     - 131.3 ps
   * - clk skew, own RC at ss / tt / ff
     - 0.158 / 0.080 / 0.064 ns
     - 0.158 / 0.077 / 0.062 ns
     - 0.191 / 0.103 / 0.075 ns
   * - static IR drop
     - 0.313%
     - 0.313%
     - 0.316%
   * - wire length, met1 to met4
     - 1.895 m
     - 1.906 m
     - 1.938 m
   * - utilization (sign-off: cells over core less SRAMs)
     - 79.67%
     - 79.71%
     - 80.05%

Spare cells
-----------

``flow/spare_cells.tcl`` inserts the spares after the flow's global
placement, so that the first placement's clock and scan tracing never meets
them. There are 48 groups on a 4 by 12 grid over the centre column (156.4
by 116.1 um), each of two ``inv_2``, two ``nand2_2``, two ``nor2_2``, one
``a21oi_2``, ``o21ai_2``, ``mux2_2`` and ``xor2_1``, two ``sdfrtp_1``, one
``clkbuf_4`` and one ``conb_1``. Eight extra groups, six round the mean
place of the APB registers and two round the sequencer's, carry twice that
logic, three XOR functions (two ``xor2_1``, one ``xnor2_1``), two flops, a
``clkbuf_4`` and two ``conb_1``. A ``conb_1`` takes at most 32 inputs on its
LO output, about 0.1 pF against its 1.79 pF limit at ss, and the first of a
group ties ``RESET_B`` high from its HI output. Each cell sits on the free
site nearest its group's point with two empty sites on each side, and is
LOCKED. From ``make spare-report`` on the final layout:

.. code-block:: text

  sky130_fd_sc_hd__sdfrtp_1       112     3503.4
  sky130_fd_sc_hd__xor2_1          64      560.5
  sky130_fd_sc_hd__xnor2_1          8       70.1
  sky130_fd_sc_hd__clkbuf_4        56      420.4
  sky130_fd_sc_hd__conb_1          64      240.2
  (inv_2 128, nand2_2 128, nor2_2 128, a21oi_2 64, o21ai_2 64, mux2_2 64)
  total                           880     8718.4
  Standard-cell area (fill, taps, decaps and SRAMs left out): 534691.6 um^2, of which spares 1.63%
  Worst distance to the nearest group, groups by tie nets: 137.7 um at (711.85, 1403.52)
  APB registers: 372, mean place (1234.71, 429.96)
    kind     needed  from the mean meets   from the nearest meets
    flop         16             22   yes                 32   yes
    xor          16             25   yes                 32   yes
    gate        100            162   yes                216   yes
    clkbuf        2             11   yes                 16   yes
  Spares with an input not tied: 0

The extra groups take the name prefix of the grid cell that they fall in,
so five prefixes hold more than one group (the layout picture frames each
prefix); grouped by their name prefix alone, the worst distance reads
157.1 um. The insertion stops the flow where the spares within 200 um of
the APB registers' mean place fall short of ECO 1's size.

The structure, equivalence and rtl checks of sign-off passed with the
spares in and with no entry for them. The CI layout check
(``tools/check_layout.tcl``) reported the 112 spare flops' clock pins as
unclocked; it now excuses the pins of flops whose clock is tied to a
constant, counts them, and still fails on a real one (seen on a flop with
its clock disconnected). The floorplan check and the scan shift check count
the spares apart; each was seen to fail on a tied flop put into a chain and
on a spare whose clock was joined to a real leaf outside the chains.

Congestion at global route with the spares in, from ``make spare-report``
(each area of the spare grid: congested gcell edges over the router's
adjusted capacity, their overflow, and the spare cells other than ties):

.. code-block:: text

   row              y um      column 0      column 1      column 2      column 3
    11  1287.47- 1403.52        0/0/13        0/0/13        0/0/13        0/0/13
    10  1171.41- 1287.47        0/0/13        0/0/13        0/0/13        0/0/13
     9  1055.36- 1171.41        0/0/13        0/0/13        0/0/13        0/0/13
     8   939.31- 1055.36        0/0/13        0/0/13        0/0/13        0/0/13
     7   823.25-  939.31        4/4/13        0/0/13        0/0/13        0/0/13
     6   707.20-  823.25        0/0/13        0/0/13        0/0/13        0/0/13
     5   591.15-  707.20        0/0/13        0/0/13        0/0/13        0/0/13
     4   475.09-  591.15        0/0/13        0/0/13      24/28/47        0/0/46
     3   359.04-  475.09        0/0/13        0/0/13        0/0/75        0/0/52
     2   242.99-  359.04        0/0/13        0/0/13        0/0/13        0/0/37
     1   126.93-  242.99        0/0/13        0/0/13        0/0/13        0/0/13
     0    10.88-  126.93        0/0/13        0/0/13        0/0/13        0/0/13
  west SRAMs, x 11.04-711.85           0         0       0
  east SRAMs, x 1337.63-2038.72        2         2       0
  total                               30        34     816

There are 30 edges with 34 tracks over, all with free tracks in the end
(GRT-9010: 33 edges by 34), 24 of them in one strip
at x = 1,035 to 1,042 um, y = 470 to 550 um, in row 4 of grid column 2.
The nearest spare lies
67 to 108 um from those edges. A trial layout of the same RTL without spares
had its tightest area 28 um east of this one, at 109% of what detailed
routing can fill, against 111% here (GRT-9011 of each).

The 1.1 flow's faults
---------------------

*Containment.* On the 1.1 final database one logic cell (``_36714_``) lay
3.7 um into east channel 2; the floorplan check read the placed database
only. The 10 um blockages along the column's edges now stay to the end of
the flow, and ``flow/containment.tcl`` stops the flow after every
legalization if a cell outside the column is not a repeater or tie on a net
to an SRAM pin or a port. It stopped a build once: the setup repair after
the tree moved 35 cells off the supply rails that sag most (RSZ-9496) and
took ``load_slew20763`` 6 um past the east edge, over the blockage. That
repair, and the hold repair, now move no cell (``-skip_cell_moves``). The
floorplan check reads the final layout too, and found no cell outside the
column but channel repeaters and SRAM ties.

*Clock pin slew.* The 1.1 worst pins (148.0 ps) sat on ``pclk`` leaves of
``buf_4`` driving 15 reset scan flops, about 52 fF each, and on an SRAM leaf
routed 1.55 times its span. ``flow/clock_leaves.tcl`` gives a leaf whose pins
read over 0.200 ns at ss on the placement estimate the next stronger buffer,
and holds a leaf whose wire outweighs its pins to 0.150 ns; the tree aims at
0.22 ns (was 0.235). 79 of 663 leaves took ``buf_6`` or ``buf_8``. The clock
network took 0.67 mW more than the first 1.3 build without
the stage (11.42 mW, 153.2 ps).

*Clock cells in the power recovery.* ``flow/power_recovery.tcl`` keeps the
cells that ``flow/clock_tree.tcl`` traces from the clock ports. On the 1.1
database the trace holds all 752 tree builder cells at CTS, global route
and final, and the 11 clock gates; with no guard the recovery would have
resized 540 of them, with the trace it resizes none (the same 50 cells as
the name guard). On 1.3 the trace holds all 734 tree cells at each stage
(``make clock-tree-census``).

*Wire length.* ``scripts/wire_by_class.tcl`` sums routed wire by net class.
From 1.0.1 (1.822 m) to 1.1 (1.895 m) the clock tree lost 18.8 mm and scan
enable and test mode 21.1 mm, while the logic nets and their repair buffers
gained 94.6 mm. Most of it came in one step of the 1.1 work, the placement
priced for power with the 0.235 ns slew aim (run G2: +51.4 mm, nearly all
on met3), which pulls each register towards the other sinks of its clock.
The scan restitch added none. In mm:

.. list-table::
   :header-rows: 1

   * - class
     - 1.0.1
     - 1.1
     - 1.3
   * - clock leaf nets
     - 77.2
     - 54.1
     - 52.7
   * - clock tree above the leaves
     - 33.6
     - 37.9
     - 39.8
   * - scan chain links
     - 21.3
     - 21.0
     - 21.3
   * - scan enable and test mode
     - 102.3
     - 81.2
     - 78.3
   * - resets
     - 10.5
     - 19.7
     - 22.4
   * - SRAM pins
     - 209.4
     - 205.3
     - 206.5
   * - ports and port buffers
     - 36.5
     - 50.4
     - 42.2
   * - repair buffers (slew, load, wire)
     - 92.3
     - 447.8
     - 486.0
   * - repair buffers (rebuffer, split, remap)
     - 446.5
     - 4.8
     - 9.9
   * - hold, antenna and tie cells
     - 1.9
     - 1.0
     - 4.8
   * - logic with a scan data load
     - 352.1
     - 449.4
     - 459.8
   * - logic
     - 438.7
     - 523.0
     - 514.3
   * - total
     - 1,822.3
     - 1,895.5
     - 1,937.9

In 1.3 the slew and load repair buffers gained 38 mm and the spares' tie
nets 3.7 mm.

What failed on the way
----------------------

- The footprint as a DEF of die, rows and pins alone: sign-off's frozen
  check took no such start ("start.v holds no cell in brx"). The six SRAMs
  stand in it, which the footprint holds anyway.
- The first build of the 1.3 RTL moved 85 pins, which pin placement puts
  where the logic pulls them. Pins now come from the footprint.
- First insertion of the spares: detailed placement failed its padding check
  on ten tie cells one site from a padded neighbour. Spares now keep two
  empty sites each side.
- First containment check: it stopped on the six SRAM tie cells beside the
  SRAMs. Ties on SRAM or port nets are allowed like repeaters.
- The first full sign-off of 1.3 (spares in, 1.1 clock settings) failed
  ``clocks`` at the new 140 ps (153.2 ps, 135 of 9,438 pins over), and the
  rule report found a trunk net with 3.39 um off met3 and met4, where the
  tree builder had made a root net of seven pins. Every other check passed.
- Clock slew attempts, on trial layouts without spares (sign-off's worst at
  typical, clock power): stock 144.59 ps, 11.60 mW; upsizing leaves over
  0.205 ns on the 0.235 ns aim 135.74 ps, 12.20 mW; 0.22 ns aim with leaves
  held to 0.200 ns 147.55 ps, 11.88 mW (one leaf routed 1.63 times its span);
  the same with leaves whose wire outweighs their pins held to 0.150 ns
  130.87 ps, 11.93 mW (chosen). A lower aim alone (0.21 or 0.20 ns) placed
  the SRAM leaves 200 um from their pins, and a cluster size of 16 read
  157 ps on the estimate.
- The containment check stopped the build after the tree, on the repair's
  cell moves (above).

Not checked, and weaknesses
---------------------------

- A DEF writes LOCKED and FIRM alike, so the spare report reads the spares
  as fixed, not as LOCKED; the flow sets LOCKED and the spares did not move
  from global placement to the final layout (their places in 3_place.def
  and 6_final.def agree).
- The trunk nets' wiring off met3 and met4 depends on how many pins the tree
  builder puts on a root net: 1.70 um at most on this layout, 3.39 um on one
  with a seven-pin root net. No step of the flow bounds it.
- The repair cells rose from 4,188 to 4,494 and stay over the 1.1 aim
  (``signoff/pending``).
- The clock skew at ss rose from 0.158 to 0.191 ns with the larger leaves,
  far inside the 0.7 ns limit.

Targets table
-------------

The release's targets against its figures (final DEF
``824c661ce25a5920``), as the README gave them while 1.3 was the current
release; release 1.4 keeps them but where ``runs/eco2.rst`` says
otherwise:

.. list-table::
   :header-rows: 1

   * - target
     - requirement
     - measured
   * - core clock
     - 80 MHz at ss, 1.60 V, 100 C; hold also at ff
     - setup +0.425 ns (ss, func; release target +0.30), hold
       +0.142 ns (ff; target +0.10), both modes, extracted
   * - size
     - about 39,000 cells
     - 37,836 cells after synthesis, 37,826 by sign-off's size check; 880
       spare cells besides; 43,942 placed at sign-off, taps and fill out
   * - throughput
     - one symbol per two cycles
     - 0.500019 symbols per cycle (testbench workload run)
   * - turnaround
     - acknowledgment within 440 cycles
     - 154 cycles at most over the testbench runs
   * - frequency and phase accuracy
     - the specification's bounds (2 LSB, 1,024 LSB)
     - model: 0.64 LSB and 182 LSB worst over 2,000 clean bursts
       (``doc/processing.rst``)
   * - skew in the clk domain
     - 0.7 ns at every corner, SRAM clock pins included
     - 0.191, 0.103 and 0.075 ns at ss, tt and ff, each on its own RC
       extraction (project script, without OCV derates)
   * - clock pin slew at typical
     - sign-off's 150 ps; release target 140 ps
     - 131.3 ps
   * - clock trunks
     - met3 and met4, double width and spacing
     - 13 trunk nets on the rule, met3 and met4 but for at most 1.70 um of
       pin access
   * - static IR drop
     - 3% per rail, 8 mW per SRAM
     - 0.316% at 138.1 mW
   * - utilization
     - 46% at the start
     - 46.0% at the floorplan, by the plan's rule; placed 48.7% with the
       spares and 47.9% without them (floorplan check); 80.05% of the core
       with the SRAMs at sign-off
   * - outline
     - rectangle, about 1.5:1
     - 2,049.76 x 1,414.40 um die, core 2,027.68 x 1,392.64 um, 1.46:1
   * - footprint
     - that of release 1.2
     - sign-off's frozen check against the 1.2 footprint (pins, pin order,
       outline, SRAM places) and the footprint check (supply pins, reserved
       tracks) pass
   * - reserved met4 tracks
     - one in four left empty for chip routing
     - 551 reserved tracks, no signal shape on them; 180 open from edge to
       edge outside the SRAM columns
   * - padding
     - one site each side of cells with five or more signal pins
     - 22,120 such cells, none with a logic cell within one site
   * - idle power
     - at most 15% of full load
     - 7.80% (standard-cell power disarmed over the workload run)
   * - standard-cell power
     - release target at most 64.0 mW
     - 63.55 mW
   * - testbench coverage
     - 90% of lines and branches
     - 99.47% of lines, 99.37% of branches
   * - mutants
     - 26 of 30 over all modules, 14 of 20 in control
     - 27 of 30, 15 of 20
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (clean clone of ``3480a2b``); ``--release`` on the
       same layout: SIGNOFF PASS (31 passed)

Release 1.3 against 1.1 and 1.2
-------------------------------

Sign-off figures of releases 1.1, 1.2 and 1.3:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
     - 1.3
   * - setup at ss, func / shift
     - +0.507 / +7.229 ns
     - +0.507 / +4.337 ns
     - +0.425 / +6.145 ns
   * - hold at ff, both modes
     - +0.142 ns
     - +0.142 ns
     - +0.142 ns
   * - standard-cell / clock network power
     - 63.02 / 11.80 mW
     - 63.09 / 11.83 mW
     - 63.55 / 12.09 mW
   * - clock pin slew at typical
     - 148.03 ps
     - 148.66 ps
     - 131.3 ps
   * - cell area, fill and macros out
     - 523,988 um^2
     - 525,057 um^2
     - 534,692 um^2 (8,718 of spares)
   * - wire length
     - 1.895 m
     - 1.906 m
     - 1.938 m
   * - spare cells
     - none
     - none
     - 880 in 56 groups; within 200 um of the APB registers 22 flops, 25
       XOR, 162 gates, 11 clock buffers
