============================
Floorplan: three rows of two
============================

This candidate puts the six SRAMs in three rows of two, with every standard
cell in a centre column between the two SRAM columns. Buffer b is row b,
with bank 2b in the west column and bank 2b + 1 in the east column, so the
processing reads two macros that face each other across the centre column.
The channels between and beside the rows carry only SRAM and port nets.

We took the synthesized netlist of the frozen RTL, reused from the build
cache with synthesis inputs equal to this tree's, through ``make place``,
``make cts`` and the global route of the route stage, and stopped before
detailed routing. There were two runs:
the first with channels sized from a count of their nets (commit
``0b17b7e``), the second with the channels resized from the first run's
congestion report (``b425c8b``).

.. image:: floorplan_three_rows.png

Orientation
-----------

The port 1 side pins (``addr1[2:6]``, ``csb1``) are on the right side of
the view in R0, so the west column is R0 or MX and the east column MY or
R180. Every bank then has its port 1 side pins on the edge of the centre
column. A flip in y leaves dout1 at the same distance from the centre column
(153 to 540 um), so for each row it only decides which channel dout1 faces.
We turn dout1 towards the middle of the core. The read data of all three
buffers then reaches the centre column within about 500 um of height, where
the read mux and processing sit, and not at the bottom and top of the
core. The cost is one channel that takes the port 1 edges of two rows.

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

Count
-----

Each half channel was sized from the nets that run along it at its busiest
cut, before any layout was made. For one macro:

* The port 1 edge has dout1 (32 nets), ``addr1[0:1]`` and ``clk1``. All
  35 nets run along the channel into the centre column.
* The port 0 edge has ``din0`` (32 pins on 16 nets), ``wmask0`` (4 pins on
  2 nets), ``addr0[0:1]`` and the port 1 bits ``addr1[7:8]``, which lie
  66 um from the centre column.
* The outer side has ``addr0[2:8]``, ``csb0``, ``clk0`` and ``web0`` (a tie
  cell). The centre side has ``addr1[2:6]`` and ``csb1``, which enter the
  centre column directly.
* The write bus of a column (16 data, 2 mask and 9 address nets) is shared
  by its three banks. We expected it to be fed once from capture through
  the south channel and to run along the margin beside the column.

The ports add the symbol port with ``clk`` and ``rst_n`` (20 pins, west
edge). The 42 result ports do not fit beside one channel at two met3 tracks
apart, so ``lc_*`` and ``dm_freq`` (18) go beside the south channel and
``dm_valid``, ``dm_phase`` and ``dm_mode`` (24) beside the north channel,
both at the east edge. The APB (85 pins) and the test ports (18) lie on the
south and north edges of the centre column and use no channel. We counted
the clock trunk from ``clk`` in the south channel, at double width and
spacing.

Horizontally, met1 (0.34 um pitch, adjustment 0.45) and met3 (0.68 um,
adjustment 0.1) give about 2.9 tracks per um, of which we counted 2.46 (17
in a gcell of 6.9 um) to allow for the rails and taps. Vertically, met2
(0.46 um, 0.35) and met4 (0.92 um, 0.1), less one reserved track in four
and a 1.6 um met4 strap every 29.44 um, give about 2.1 tracks per um. We
sized for 75% use. The centre column was sized for density: 0.513 mm^2 of
cells at the floorplan, about 8% more after repair and the tree, at no more
than 62%.

.. list-table::
   :header-rows: 1

   * - space
     - what runs along it
     - nets counted (west / east)
     - size for 75%
   * - south channel
     - row 0 port 0 with the bus from capture (31 a side), symbol port
       (west), ``lc_*`` and ``dm_freq`` (east)
     - 51 / 49
     - 28 um
   * - channel 0-1
     - port 1 of rows 0 and 1
     - 70 / 70
     - 38 um
   * - channel 1-2
     - port 1 of row 2, row 1 port 0 (3 at the mouth)
     - 38 / 38
     - 21 um
   * - north channel
     - row 2 port 0 from the margin (30), ``dm_valid``, ``dm_phase``,
       ``dm_mode`` (east)
     - 30 / 54
     - 29 um
   * - west and east margins
     - the column's write bus, ``csb0`` and ``clk0``, side pins (vertical)
     - 31 / 31
     - 20 um
   * - centre column
     - every standard cell
     - 0.56 mm^2 at 62%
     - 650 um

The top edge of every row sits 0.8 um above a multiple of 6.9 um (the
gcell), so the channels come in steps of 6.9 um. Three rows of 416.54 um
in 504 rows of 2.72 um leave 121.26 um of channels.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - run 1
     - run 2
   * - die
     - 2,079.20 x 1,392.64 um (2,895,576 um^2)
     - 2,049.76 x 1,414.40 um (2,899,180 um^2)
   * - core
     - 2,057.12 x 1,370.88 um, 504 rows, aspect 1.50
     - 2,027.68 x 1,392.64 um, 512 rows, aspect 1.46
   * - channels, south to north
     - 28.78, 38.86, 25.06, 28.56 um
     - 28.78, 52.66, 31.96, 29.62 um
   * - west and east margins
     - 21.39 and 21.59 um
     - 18.75 and 17.91 um
   * - centre column
     - 647.94 um
     - 625.86 um
   * - met4 track groups off index 3
     - 44 of 559
     - 44 of 551

The margins differ from the set 21 and 18 um because each column moves by
under half a track group to keep a free reserved track in every group. The
die stays under the goal of 2,902,000 um^2 in both runs.

Results
-------

Timing is at ss_100C_1v60. Placed figures have ideal clocks and placement
parasitics (``build/brx/place_timing.txt``). The figures after the tree and
at global route are the flow's own, with propagated clocks and both corners
loaded. The SRAM has a typical view only, so its paths are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - utilization at the floorplan (cells over core less SRAMs)
     - 46.1%
     - 46.0%
   * - utilization placed, taps and repair buffers included
     - 48.9%
     - 48.7%
   * - density in the centre column, placed
     - 60.3% (98.6% of the cell area)
     - 61.5% (98.5% of the cell area)
   * - placed WNS / TNS, worst hold
     - 0 / 0 (worst slack +0.699 ns), +0.265 ns
     - 0 / 0 (worst slack +0.651 ns), +0.599 ns
   * - after the tree: worst setup slack / TNS, worst hold
     - +0.551 ns / 0, +0.150 ns
     - +0.488 ns / 0, +0.151 ns
   * - clk tree latency and skew
     - 3.27 to 3.37 ns, 100 ps
     - 3.21 to 3.30 ns, 83 ps
   * - at global route: worst setup slack / TNS, worst hold
     - +0.748 ns / 0, +0.150 ns
     - +0.847 ns / 0, +0.150 ns
   * - global-route overflow, final
     - 63 tracks on 62 gcell edges, all with free tracks
     - 2 tracks on 2 gcell edges, all with free tracks
   * - overflow of the first routes, before rip-up
     - 8,228 tracks on 4,803 edges
     - 9,000 tracks on 5,046 edges

Overflow by region, from the congestion report after power recovery (the
last one written at global route), in tracks over and gcells:

.. list-table::
   :header-rows: 1

   * - region
     - run 1
     - run 2
   * - channel 0-1, east half
     - 45 on 33, up to 117%
     - 0
   * - channel 0-1, west half
     - 1 on 1
     - 0
   * - channel 1-2, west and east halves
     - 5 on 5, 4 on 4
     - 0
   * - south and north channels, margins
     - 0
     - 0
   * - centre column
     - 8 on 7, beside channel 0-1, channel 1-2 and row 2
     - 2 on 2, beside channel 0-1 and row 2

Nets along each half channel at its busiest cut, taken from the route
guides, against the count:

.. list-table::
   :header-rows: 1

   * - space
     - counted
     - run 1
     - run 2
   * - south channel
     - 51 / 49
     - 37 / 39
     - 38 / 32
   * - channel 0-1
     - 70 / 70
     - 85 / 93
     - 92 / 89
   * - channel 1-2
     - 38 / 38
     - 61 / 59
     - 58 / 58
   * - north channel
     - 30 / 54
     - 19 / 41
     - 20 / 40
   * - margins (vertical)
     - 31 / 31
     - 18 / 21
     - 16 / 12

The port 1 read paths into the read registers, which sit in the centre
column 150 to 540 um from the dout1 pins, kept at least 2.79 ns of slack at
global route in run 2 (an estimate, from the typical SRAM view).

First run and fix
-----------------

Run 1 routed with 63 tracks over on 62 gcell edges, almost all in the
channel where rows 0 and 1 read across, beside the east column and within
160 um of its mouth. The worst lines of the congestion report read::

  violation type: Horizontal congestion
          comment: capacity:14 usage:16 congestion:2
          bbox = (1421.4000, 455.4000) - (1428.3000, 462.3000) on Layer -

The channel was too thin for two reasons. Its gcells offer 12 to 15
horizontal tracks, not the 17 that we counted, and it carried 85 and 93
nets at its busiest cuts against the 70 counted. In run 2 we traced the 89
nets at the busiest cut of that channel to their drivers:

* 64 are the dout1 nets of banks 1 and 3, most of them split by repair
  buffers;
* 4 are port 1 address nets and 2 are clocks (``clk`` and the capture
  clock);
* 19 are the east column's write bus (``csb0`` of bank 1, the 9 address
  bits, 7 data bits and both mask bits) on their way to the side pins on
  the outer edge of the column.

The write bus did not run along the margins as counted. The router fed the
port 0 edges from the centre column through the channels, which is why
channel 1-2 carried about 60 nets against 38 counted, and part of the east
column's bus took channel 0-1 to the outer side pins. The margins carried 12
to 21 vertical nets, about half of their tracks.

For run 2 we widened channel 0-1 by two gcells to 52.66 um and channel 1-2
by one gcell to 31.96 um. The core became 21.76 um (eight rows) taller and
29.44 um narrower to stay under the die area goal, and the margins shrank
from 21 to 18 um to give the centre column some of the width back. Run 2
routed with 2 tracks over, both inside the centre column, and the centre
column density rose from 60.3% to 61.5%.

Verdict
-------

Three rows of two works at the same die area. With the channels of run 2 the
global route leaves every channel clear, and setup has at least 0.488 ns of
slack at each stage that was run. The present two rows of three routed the
frozen RTL with 3,272 tracks over on 2,593 edges and placed at -0.019 ns
(:doc:`second_full_pass`). The core aspect of 1.46 meets the requirements'
1.5:1 within the floorplan check's 1.4 to 1.6, which the present outline
(1.77) misses, and the utilization stays at 46%.

The cost is a long clock: the clk tree's latency is 3.2 to 3.3 ns, and
``clk`` enters at the south west corner, a whole SRAM width from the centre
column where its root gates stand. The skew is 83 ps, and port budgets count
from the arrival at the port registers, but no latency of the present layout
is recorded to set against it. The centre column runs at 61.5% density,
close to the bands of the present layout. The channel where rows 0 and 1
read across is the one that decides the height: at 52.66 um it holds 92 nets
at its busiest cut, so a netlist with more buffers on the dout1 nets would
need the next gcell.

Not run or not checked
----------------------

* Detailed routing, the ECO and sign-off did not run, so DRC, antennas,
  slew and capacitance after routing, static IR drop and hold at the fast
  corner with extracted parasitics are not known.
* The floorplan check (``make check-floorplan``) is written for two rows of
  three. On both runs its macro rows and columns check and its nets between
  bands fail, and its band densities mean nothing here. Utilization, aspect,
  keep-outs, pin sides, routing layers, reserved tracks (0 pin conflicts),
  scan chains and padding pass. The check must learn the new rows before
  this floorplan can be adopted.
* The power grid script is unchanged and every supply shape connects, but
  the grid warns of strap crossings that get no via to met5. In run 1 there
  are 18, 17 of them on a met5 strap that the SRAM grid's halo cuts to
  0.1 um under row 2. In run 2 there are 103. The 18 um east margin falls
  between two regular met4 straps, so the grid adds short straps there for
  the rails, and two of them are 0.8 um wide and take no via (99 of the
  103). Their effect on IR drop was not analysed.
* The specification (Floorplan, Sizes, Power) still describes two rows of
  three, and the equivalence, early sign-off and scan checks of ``make ci``
  were not run on these placements.
