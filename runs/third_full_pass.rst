================
Third full pass
================

The third pass redrew the floorplan to reach the specification's aspect
ratio, and then worked through the sign-off and the project's own checks
class by class on the kept outline. The frozen RTL (``a28735d``) and its
netlist were not changed. The layout was ``brx_routed.png`` at that commit.

Outline
-------

Two arrangements were judged at placement and global route, both at the
die area goal of 2,902,000 um^2 and the plan's 46%:

.. list-table::
   :header-rows: 1

   * - arrangement
     - aspect
     - best global route
     - placed / global route slack (ns)
     - record
   * - three bands, rows of three (``2d7d440``)
     - 1.77
     - 3,272 tracks over on 2,593 edges
     - -0.019 / not recorded
     - :doc:`second_full_pass`
   * - two rows of three, one band between
     - 1.60
     - 64 tracks over on 61 edges
     - +0.620 / +0.251
     - :doc:`floorplan_two_rows`
   * - three rows of two, centre column
     - 1.46
     - 2 tracks over on 2 edges
     - +0.651 / +0.847
     - :doc:`floorplan_three_rows`

Three rows of two was kept. Its centre column holds every standard cell,
its channels carry only SRAM and port nets, and 180 of its 551 reserved
tracks cross the block from edge to edge, against 20 for two rows of three.
The revised floorplan section was read by a reviewer with no part in it,
and its seven findings are F1 to F7 in the design review.

Flow changes
------------

* Each stage's stamp holds the stamp before it and the hooks that the stage
  runs, so a changed routing hook reruns only global routing and what
  follows. ``make global-route`` stops before detailed routing.
* The reserved tracks are obstructed in one step, over the whole die height
  and ahead of the grid, and the reserved index is chosen against every met4
  pin of the SRAM, its supply stripes included (finding F1).
* ``scripts/power_sources.py`` copies the grid's feed points into
  ``signoff/brx.toml``, and ``make early`` and ``make signoff`` stop where the
  two differ.
* ``MIN_CLK_ROUTING_LAYER`` is met1, the range that the router uses for the
  tree below the trunk.
* Design repair works to 0.55 ns of slew (``SLEW_MARGIN`` of 27), the target
  of the routed ECO.

Routed repair
-------------

On ``2d7d440`` the ECO found 45 nets over its 0.55 ns slew target on the
routed database (19 in its first round at sign-off's tighter extraction).
It inserted 13 buffers on 11 nets and resized 14 cells, and the new wires
took setup at the detector's segment sums
(``u_uwd.segment[0].u_segment.sum_real[11]``) to -0.273 ns. Two more
resizes mended that path to +0.038 ns, and the stage ended at +0.058 ns
against +0.253 ns before it. The slews were long nets that the design repair
ahead of routing had left at the SDC's 0.75 ns.

With design repair at 0.55 ns through placement, the tree and global route,
and shorter nets in the centre column, the routed database now has 8 to 23
pins over the target, and the ECO mends them with setup unchanged:

.. list-table::
   :header-rows: 1

   * - layout
     - setup before / after the ECO (ns, flow's extraction)
     - hold before / after
     - what the ECO inserted
   * - ``2d7d440``
     - +0.253 / +0.058
     - +0.143 / +0.143
     - 13 buffers on 11 nets, 14 resized, 14 buffers at set and reset pins
   * - first routing of three rows of two
     - +0.842 / +0.842
     - +0.132 / +0.132
     - slew repair of 8 pins
   * - final (``9193256``)
     - +0.841 / +0.841
     - +0.141 / +0.184
     - 8 buffers and 4 resizes for slew, 663 hold buffers on paths under
       0.16 ns

Global route
------------

The 3,272 tracks of ``2d7d440`` were over the adjusted capacity only, and
every such edge still had free tracks. They lay in the gcells along the
south band's APB pins (1,894 horizontal, on met1 and met3) and in the east
margin beside the bottom row (980 vertical), where the layer adjustments of
45% on met1 and 35% on met2 take tracks that the detailed router then used
(0 violations). On the kept outline the same adjustments leave 2 to 4 tracks
over, inside the centre column at the mouth of the channel where rows 0 and
1 read across, again with free tracks, and detailed routing ended with 0
violations.

First sign-off of three rows of two
-----------------------------------

``make signoff`` on the first routed database (flow of ``fc245b2``) gave
SIGNOFF FAIL with 28 checks passed, mutants open, and ``record`` failed only
because the recorded figures were those of ``2d7d440``. Two items missed the
closure's own bars:

* Hold at ff was +0.118 ns, on a scan path from capture into the detector
  (``u_capture.out_index[5]`` to ``u_uwd.start[1][6]``, SCD), 14 ps below
  the flow's extraction and under the +0.137 ns of ``2d7d440``. The ECO
  now repairs hold below 0.16 ns.
* The rule report found 2.84 um of the trunk net ``clknet_leaf_1_clk`` off
  met3 and met4: a met2 jog of 1.87 um to the input of a buffer beside the
  capture gate, whose straight access on met3 another trunk's wide wire
  took. Two sites of padding at trunk cells made it worse (3.52 um, and
  2.04 um on ``clknet_1_0__f_clk``). Six sites brought the worst trunk net
  to 1.36 um.

The own checks on that database passed otherwise: scan shift through all
eight chains, the reset check, the floorplan check (46.0%, aspect 1.46),
clock skew 0.470, 0.225 and 0.144 ns at ss, tt and ff (0.809 ns at ss with
the OCV derates), and idle power at 7.56% of full load.

Clean clone of ``9193256``
--------------------------

``make signoff`` from a clean clone of ``9193256`` with an empty HOME took
51 minutes and rebuilt the work build's layout byte for byte (the same
``6_final.def`` and ``6_final.v``). Hold at ff was +0.177 ns and setup at ss
+0.892 ns, every own check passed (the rule report with 1.36 um of pin
access at most on a trunk net), but sign-off failed ``antenna`` on two
nets::

  FAIL  antenna      0 of 1 items passed, 246 s
          fail nets: 2 nets break an antenna rule: net1387 on met3 at
          u_bank3.u_macro/addr0[2] (ratio 481.07, at most 400.00), net1392
          on met3 at u_bank3.u_macro/addr0[3] (ratio 738.40, at most 400.00)

Both nets run from a repair inverter in the east margin to the ``addr0``
side pins of banks 3 and 5. The router's own check passes them, with the
inverter's diffusion protecting both pins (a required side-area ratio of
3,134.6); sign-off's check, which is OpenROAD's on a DEF copy, finds that
diffusion for bank 5's pin and not for bank 3's. The difference is the via
to met2 that reaches bank 3's pin: it stands 0.18 um inside the SRAM's
outline, where the SRAM view leaves met2 open. Routing both nets again
gave the same route and the same failure, and a diode beside each pin
moved only the via2 ratio. With met2 closed over the SRAMs the router put
the via 2.3 um outside the outline, and OpenROAD's check then passed every
net.

The ECO stage now checks the routed layout with OpenROAD
(``flow/antenna_reroute.tcl``) and routes every net that it fails again
with met2 closed over the SRAMs. On this layout it rerouted the two nets,
and timing after the ECO stayed at +0.841 ns of setup and +0.184 ns of hold
in the flow's extraction. ``signoff run --only antenna`` on the result
passed.

Final layout
------------

``make signoff`` from a clean clone of ``6913619`` ended SIGNOFF OPEN with
every check but mutants passing and every own check passing
(:doc:`release_1_0`). Against ``2d7d440``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``2d7d440``
     - ``6913619``
   * - core, aspect
     - 2,232.84 x 1,264.80 um, 1.77
     - 2,027.68 x 1,392.64 um, 1.46
   * - setup at ss / hold at ff (sign-off)
     - +0.178 / +0.137 ns
     - +0.892 / +0.177 ns
   * - global route, tracks over the adjusted capacity
     - 3,272
     - 4
   * - wire length (sign-off)
     - 2.34 m
     - 1.82 m
   * - cell area
     - 561,047 um^2
     - 545,343 um^2
   * - power, IR drop
     - 147.0 mW, 0.72%
     - 141.3 mW, 0.32%
   * - clock skew at ss (project script, without and with derates)
     - 0.336 / 0.714 ns
     - 0.500 / 0.840 ns
   * - idle power
     - 7.76%
     - 7.57%

The clock skew at ss grew with the outline, because the SRAMs' clock pins
now lie up to 540 um from the centre column. It stays within the 0.7 ns
limit as the specification states it, and the derated spread, reported
beside it, is over it.

Open and not run
----------------

* Mutants stay at 25 of 30 (``runs/mutants.rst``), listed in
  ``signoff/pending`` as a fault of the command.
* The antenna step of the ECO trusts OpenROAD's check as sign-off runs it;
  the cause inside that check (a via to met2 within the SRAM's outline read
  as a cut) is inferred from the one change that cleared it, not read in
  its code.
* The ECO's hold repair added 663 hold buffers for paths under 0.16 ns in
  the flow's extraction, more than the 28 endpoints under that margin
  would suggest; their area is within the figures above, and their
  placement was not studied further.
* The trunk padding of six sites was chosen from one failing layout and one
  passing one.
