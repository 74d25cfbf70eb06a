============================
Floorplan: two rows of three
============================

This candidate keeps the SRAMs in two rows of three, but puts the rows
against the south and north core edges and all the standard cells in one
band between them. Port 1 of every bank faces the band, port 0 faces a
channel of about 20 um along the core edge, and the gaps and margins beside
the rows carry only the side pins, the port 0 buses, the APB (south edge)
and the test ports (north edge). It was taken from the synthesized netlist
of the frozen RTL through placement, the clock tree and global routing, in
four runs, and stopped before detailed routing. The scripts of the last run
are at commit ``f7d17f8``; ``scripts/congestion_by_area.py`` sums the
router's congestion report by area of the floorplan and counts the nets
whose guides cross the middle of each row in each channel.

Outline
-------

Three columns of 683.1 um take 2,049.3 um of width, and the die area goal
(2,902,000 um^2) with an aspect of at most 1.6 leaves about 78 um for the
two margins and two gaps. We took the die margins down to two met4 track
groups and two rows (5.52 and 5.44 um) to gain that width.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 2,138.54 x 1,343.68 um (2,873,515 um^2)
   * - core
     - 2,127.50 x 1,332.80 um, 490 rows, aspect 1.596
   * - utilization at the floorplan
     - 45.5%
   * - south channel, band, north channel
     - 20.4, 459.8 and 19.5 um
   * - met4 track groups off index 3
     - 72 of 578

The SRAM view obstructs met4 over each macro except strips of about 7 um
inside its west and east edges, where its power ring lies, so nothing can
pass a row over a macro on met4. Every net from the band to port 0, to the
APB pins and to the test ports goes through a gap or a margin.

Runs
----

Timing is at ss_100C_1v60: placed with ideal clocks, then the flow's own
figures after the tree and at global route. Overflow is against the
adjusted capacity; in every run every overflowing edge still had free
tracks.

.. list-table::
   :header-rows: 1

   * - run
     - channels (west, gap 1, gap 2, east)
     - APB pins by channel
     - placed / tree / global route slack (ns)
     - overflow, first and final
   * - a1
     - 17.7, 27.1, 23.5, 9.9 um
     - inputs under gap 1, outputs under gap 2
     - +0.511 / +0.419 / +0.279
     - 886 / 745
   * - a2
     - as a1
     - as a1
     - as a1
     - 2,764 / 2,738
   * - a3
     - as a1
     - 5, 45, 32, 11
     - +0.620 / +0.464 / +0.251
     - 210 / 64
   * - a4
     - 10.4, 30.8, 27.1, 9.9 um
     - 13, 37, 24, 11
     - +0.515 / +0.380 / +0.715
     - 528 / 578

Hold was +0.150 ns after the tree and at global route in every run. Total
wire length at global route was 2.63 to 2.67 m, against 3.22 m for the three
bands of ``2d7d440``.

a1. The overflow sat where the count put it: 339 tracks in gap 1 and 369 in
gap 2 beside the bottom row, on met2 (705 of the 886), with 91 horizontal
in the band and under 30 anywhere else. The bottom-row gaps carried the 85
APB nets as well as the side pins.

a2. We tried to give the empty gaps their full met2 and met4 with a region
adjustment of 0 there. The overflow rose to 2,764 tracks and met4's
resource fell from 139,962 to 97,224: a region adjustment only lowers
capacity. A scratch route with the adjustment on gap 1 alone confirmed it
(0.0 left met2 at 201,560; 0.9 lowered it to 199,976). The adjustment was
taken out again.

a3. We spread the APB over all four channels and took met2's adjustment
from 0.35 to 0.2. The overflow fell to 64 tracks, still in the bottom-row
gaps (138 in gap 2 and 35 in gap 1 at the first route). The guides showed
44 nets through each bottom-row gap, 27 through the east margin and 5
through the west margin: the port 0 buses of the bottom row reach their
channel through the gaps nearest capture, not through the west margin as
counted.

a4. We moved 6 um from the west margin to gap 2 and eight APB inputs to the
west margin. Gap 2 then carried 62 nets at the bottom row and overflowed by
457 tracks.

Review
------

The floorplan section written for this arrangement was read by a reviewer
who had no part in it, with the requirements alone. Two of its findings
decided more than the figures above. The reserved index had been chosen
against the SRAMs' signal pins only, so reserved tracks ran on the east
supply stripe of every macro, where the grid's vias to met5 must land; the
rule now counts the supply stripes too, in either arrangement. And the
SRAM view obstructs met4 over the whole macro but its edge strips, so of
578 reserved tracks only 20, all in the gaps and margins, are clear from
the south edge to the north edge. The others (a row count nearer 46%, the
met4 pitch of 0.92 um, the side pin count) were not taken further, since
the arrangement was not kept.

Verdict
-------

The arrangement places well and keeps more setup margin than the three
bands, but the bottom row's gaps must take the APB and the port 0 buses
beside the side pins, and the outline leaves them about 78 um among four
channels. Every redistribution moved the overflow rather than removing it,
and the aspect (1.596) sits at the edge of its range. It also leaves chip
routing only the reserved tracks in the gaps and margins to cross the block
from south to north, since both rows span the width. Three rows of two
(``floorplan_three_rows.rst``) routed globally with 2 tracks over at an
aspect of 1.46 and with a centre column of reserved tracks open from edge to
edge, and was taken to routing and sign-off.
