===============================================
Recovery baseline: where 1.0.1 spends its power
===============================================

Release 1.0.1 was rebuilt from the committed flow (``make gds`` at
``991e433``, whose code and flow are those of ``b490ff1``). Its final DEF
and netlist hash to the release's (``d000bb72``, ``40a62bb0``), so every
figure below is of the signed-off layout. Sign-off was run on it for the
clocks, power, slack and electrical checks (``signoff run signoff/brx.toml
--only clocks,power,slack,electrical``), and gave the release's figures:
141.27 mW at the workload, of which macro 74.58 mW, setup +0.892 ns at ss,
hold +0.177 ns at ff and a clock pin slew of 129 ps at typical.

The breakdowns come from two scripts of our own. ``make cell-census``
(``scripts/cell_census.sh``) lists every stage's database, and gives each
final instance a kind and the stage that added or resized it, from the
names that each step gives its cells. ``make power-by-kind``
(``scripts/power_by_kind.sh``) sums the power engine's per-instance figures
by kind and by clock net level, on the parasitics and workload activity of
``make idle-power``. The census reproduces the sign-off cell area exactly
(545,343.0 um^2 in 45,748 cells).

Standard-cell power and area by kind
====================================

The power engine reads the flow's extraction here, which carries 10% more
net capacitance than sign-off's typical extraction. Our total is 68.11 mW
against sign-off's 66.69 mW; on sign-off's own typical SPEF the same script
gives 66.61 mW, with each group within 0.12 mW of sign-off's.

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - area (um^2)
     - power (mW)
     - of which switching
   * - logic (synthesized gates, with 241 rebuilt by repair)
     - 28,493
     - 243,970
     - 13.06
     - 7.81
   * - registers
     - 9,422
     - 253,840
     - 34.23
     - 2.83
   * - clock gates
     - 11
     - 244
     - 0.10
     - 0.05
   * - clock tree
     - 483
     - 8,706
     - 15.16
     - 10.06
   * - repair buffers
     - 3,577
     - 19,703
     - 3.50
     - 2.76
   * - repair inverters
     - 2,802
     - 15,098
     - 2.00
     - 1.82
   * - hold buffers
     - 705
     - 2,765
     - 0.04
     - 0.02
   * - port buffers, diodes and ties
     - 255
     - 1,017
     - 0.02
     - 0.02
   * - total
     - 45,748
     - 545,343
     - 68.11
     - 25.36

The registers' power is almost all internal power at their clock pins
(28.98 mW of 31.40 mW), so it follows the frozen RTL's register count and
not the layout. Sequential power can fall only where repair upsized a
flop: 901 of the 9,422 scan flops are drive 2 or 4, of which 281 came from
synthesis; the floorplan's and global route's repairs upsized 65 and 665.

Repair cells by stage and reason
================================

.. list-table::
   :header-rows: 1

   * - stage
     - what ran
     - cells added or changed
     - area (um^2)
   * - floorplan
     - setup repair on the synthesized netlist (unbuffer, size up)
     - 135 rebuffer cells, 1,409 up and 478 down
     - +817
   * - first placement
     - design repair inside the timing-driven global placement, kept at
       overflow 0.3 and 0.18
     - 2,943 buffers and 2,735 inverter pairs (``rebuffer``), 581 up,
       540 down
     - +27,878
   * - placement
     - design repair, slew and capacitance at a 27% slew margin
     - 456 buffers in 424 nets (390 slew, 237 capacitance misses)
     - +2,823
   * - clock tree
     - tree, then setup and hold repair at 0.05 / 0.15 ns
     - 483 clock buffers, 241 rebuilt gates, 33 hold buffers
     - +8,298
   * - global route
     - design repair (238 slew misses, 191 buffers), then setup repair with
       no setup miss: 3,156 cells resized, 3,081 of them up (RSZ-9969: all
       cells are sized together, on paths that met), and hold repair at
       0.15 ns (9 buffers)
     - 200 buffers, 3,022 up
     - +8,064
   * - ECO on the routed layout
     - slew repair to 0.55 ns (7 buffers), hold repair to 0.16 ns
     - 663 hold buffers
     - +2,639

The design repair inside the first placement is most of the repair area.
It buffers nets on the rough placement at an overflow of 0.3, and what it
adds stays. The repair at global route resized 3,156 cells with setup met
everywhere (+0.351 ns before it, +0.862 ns after, in its own table), so none
of that area answers a miss.

Hold
====

The 705 hold buffers are 33 from the clock tree stage, 9 from global route
and 663 from the ECO. Followed to the pins they reach, 548 end only at scan
data (SCD) pins, 136 only at functional pins and 21 at both.

Before the ECO, 28 pins were under its 0.16 ns target (worst 0.140 ns at
ff, on the flow's extraction). The hold repair padded those and 472 pins
that already met the target (0.16 to 0.253 ns): 500 pins took 663 buffers,
342 of them one buffer and 157 two. The ECO's repair pads ends that meet the
margin narrowly unless told otherwise, so the margin, not the misses, set
the count.

The scan pins show why the margin found so many. The chains were cut and
ordered by place after the first global placement, before the tree
existed. Of the 389 padded SCD pins, none is launched by a flop on the same
clock leaf: 131 are launched from another leaf under the same root gate and
256 from another root gate's tree or the ungated tree. Over all scan pins,
the pairs that cross root gates have 50 ps less hold slack than pairs on
one leaf, although their mean clock arrivals at ff differ by only 4 ps;
the 5% derates on the clock paths below the point where two trees part
take the rest. Along the chains 3,057 hops changed leaf.

Clock
=====

The clock network takes 15.16 mW, 22% of the standard-cell power (sign-off:
14.60 mW). Wire switching is 4.58 mW, pin switching 5.53 mW and the tree's
buffers 5.09 mW of internal power. By net level:

.. list-table::
   :header-rows: 1

   * - level
     - nets
     - wire capacitance at ss / max RC (pF)
     - power (mW, flop clock pins excluded)
   * - ``clk`` to the root gates
     - 5
     - 0.44
     - 0.18
   * - root gate outputs and the first buffers (the trunk)
     - 6
     - 0.26
     - 0.14
   * - leaves under the root gates
     - 404
     - 16.87
     - 10.80
   * - leaves of the ungated tree
     - 48
     - 2.05
     - 1.53
   * - ``pclk`` tree
     - 33
     - 0.62
     - 0.32

The nets from ``clk`` to the root gates carry 2.2% of the clock wire
capacitance, so moving the clock pin would gain little; the power is in
the leaves. The tree had 454 buffers on ``clk`` at 10 to 11 levels, 359 of
them leaf drivers, most of which drive 17 to 32 sinks, aimed at a 163 ps
slew at ss (CTS-0901: latency 3.17 to 3.29 ns, wire 104,920 um). Of the 483
clock buffers of both trees, 244 are ``buf_12``, 137 ``buf_8`` and 46
``buf_16``.

Insertion delay of the register sinks under the root gates, by segment:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` to root gate
     - root gate and trunk
     - leaves
     - total (spread)
   * - ss, max RC
     - 1.382 ns
     - 0.675 ns
     - 1.312 ns
     - 3.369 ns (0.132)
   * - ff, min RC
     - 0.517 ns
     - 0.218 ns
     - 0.482 ns
     - 1.217 ns (0.086)

The six SRAM port 0 clock pins sit behind ``u_gate_capture`` at 3.772 ns
(ss), and the six port 1 pins on the ungated tree at 3.346 ns. They are the
latest and the earliest sinks.

Skew check
==========

The project's skew check read the flow's single extraction at every corner
(0.500 / 0.243 / 0.156 ns at ss / tt / ff). It now extracts the final
database with the kit's max, nominal and min RC rules and times each corner
on its own, as sign-off does. On the 1.0.1 layout it gives 0.579 / 0.247 /
0.144 ns, with ``u_bank0.u_macro/clk1`` earliest and ``u_bank5.u_macro/clk0``
latest at ss, so 0.12 ns is left under the specification's 0.7 ns. It was
seen to fail on a 0.3 ns bound, on a missing min RC SPEF and on the min RC
SPEF given for ss.
