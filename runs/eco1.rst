===============================
Release 1.2: ECO 1, NO_ACK count
===============================

Release 1.2 adds NO_ACK at 0x024, the count of results that arrive with
ACK = 0 (:doc:`../doc/interface`), as a functional ECO on the signed-off
1.1 database. The 1.1 RTL, testbench and flow stay as they were, and ``make
signoff`` still rebuilds 1.1 first. The change is ``eco/eco1_rtl.patch``
(``rtl/brx_apb.sv`` alone) and ``eco/eco1_test.patch``, applied to a copy in
``build/eco1/src``, and ``flow/eco1.tcl`` on a copy of the 1.1 final
database. ``signoff/brx_eco1.toml`` (``brx-eco1``) signs it off.

Flow
====

- ``make eco-synth`` runs the base synthesis script on the patched copy,
  with the count named under the clock gating's exceptions
  (``tools/eco_synth.tcl``).
- ``make eco-compare`` cuts the 16 new registers out of the new netlist,
  makes their outputs inputs of both netlists, fails if a new register is
  clocked by anything but a clock port, and runs the equivalence checker
  with registers paired by name. Every point that differs is a changed
  register. ``scripts/eco_cones.py`` then plans the patch: each changed cone
  is rebuilt from the new netlist, and a net of the routed database is taken
  wherever the base has a net of the same structure that the routed
  database still drives from the same gate.
- ``make eco`` runs ``flow/eco1.tcl`` as the flow variant ``eco1``. Every
  start cell is locked and held from resizing. The 16 scan flops are
  legalized first, as a cluster, and two ``buf_4`` leaves of eight are hung
  on the branch above the nearest ``pclk`` leaf, found by tracing the tree
  from the clock's source port. The flops join the ``pclk`` chain between
  the two registers of the nearest link, nearest first. The new gates go to
  the mean of the pins that they connect to and are legalized beside them,
  with fill cells taken out near them. Logic that fed only the old cones is
  removed. Repair adds buffers on the touched nets only, first on the
  placement's estimate, then on extracted routed wires until no slew,
  capacitance or hold miss is left (at most five rounds). Incremental
  global routing and detailed routing of the touched nets, the router's
  antenna check and sign-off's, and fill follow. The flow's final report
  and GDS steps write ``6_final.*`` of the variant.

Cone comparison
===============

The new netlist has 9,438 registers against 9,422. With the 16 count flops
cut out, the paired check compared 20,249 points and found 16 that differ,
all data pins: ``u_apb.apb_prdata[0]`` to ``[15]``. Synthesis renumbered
almost every gate of the new netlist (13,376 of its 42,335 driven nets match
a base net by structure), and every other point was proved equal. No
register's clock pin changed, and the count flops are clocked by ``pclk``
itself.

.. code-block:: text

  patch: 156 new gates, 16 new registers, 32 register pins connected
  routed nets taken as cone inputs: 119

Without the exception, the base script also leaves the count ungated on
this RTL: it writes the same netlist byte for byte (11 clock gates in
both). The exception stays as a guard. The comparison's clock test was seen
to fail on a copy whose ``no_ack_count[0]`` takes its clock from
``u_gate_capture``.

Cells added and removed
=======================

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - kinds
   * - gates of the new cones
     - 156
     - 20 nand2_1, 15 a22oi_1, 14 a22o_1, 14 a21oi_1, 13 a221oi_1, 9 inv_1,
       9 nor2_1, 8 nand3_1 and 24 more kinds
   * - count flops
     - 16
     - sdfrtp_1
   * - clock leaves
     - 2
     - buf_4 (``clkbuf_eco1_pclk_0``, ``_1``)
   * - repair buffers
     - 39
     - on the new nets, the two branches (two each) and one start net that
       the router led round the new wiring (``u_apb.write_data[9]``)
   * - removed start cells
     - 100
     - the old read-data cones: 14 a22o_1, 14 a21oi_1, 11 buf_1, 11
       a22oi_1, 10 nand2_1, 9 nand3_1 and 18 more kinds

No hold buffer was needed.

Clock leaf, ``pclk`` skew and branches
======================================

``make eco-readings`` reads both databases at typical on the kit's nominal
RC (the skew check's extraction), without derates:

.. list-table::
   :header-rows: 1

   * - reading
     - 1.1
     - 1.2
   * - ``pclk`` sinks
     - 241
     - 257
   * - ``pclk`` spread
     - 0.022 ns
     - 0.054 ns
   * - latest ``pclk`` arrival
     - 0.527 ns
     - 0.565 ns (``no_ack_count[12]``)
   * - worst ``pclk`` clock pin slew
     - 0.151 ns
     - 0.154 ns
   * - new leaves' clock pins (worst of each leaf)
     -
     - 0.138 and 0.142 ns; sign-off's extraction 130.7 to 139.6 ps
   * - branch of the parent net ``clknet_2_0__f_pclk``, to its sinks
     - 13 leaves, 168 sinks, worst 0.131 ns
     - 15 leaves, 184 sinks, worst 0.142 ns
   * - ``presetn`` branch ``net144`` (synchronized reset)
     - 12 pins, no buffer, worst 0.322 ns
     - 28 pins behind 2 new buffers, worst 0.300 ns
   * - ``scan_en`` branch ``net24583``
     - 16 pins, no buffer, worst 0.004 ns
     - 32 pins behind 2 new buffers, worst 0.012 ns

The timing models give the ``pclk`` latency and spread at each corner
(``doc/integration.rst``, Clocks): at ss 0.851 ns and 0.053 ns before, 0.899
and 0.097 ns after. Sign-off's worst clock pin is on a 1.1 leaf of the APB
logic that the ECO did not touch: 148.66 ps (``u_apb.freq[8]``) against
148.03 ps before, so the change comes from wiring beside it that the router
moved (not traced further). The new leaves miss the 135 ps aim
(``leaf_slew`` in ``signoff/pending``): the padded scan flops find free
sites only over 110 by 79 um of the APB logic, and each ``buf_4`` drives
about 150 um of wire. The ``clk`` tree's cells are unchanged; its spread
moved from 0.080 to 0.077 ns at tt and from 0.064 to 0.062 ns at ff (skew
check), again through wiring that the router moved (not traced further).

Sign-off
========

A fresh clone of ``85551f1``, with the whole lock beside it and an empty
HOME, ran ``make signoff SIGNOFF_ARGS=--record`` in 52 minutes (exit
0). It rebuilt 1.1 from synthesis to GDS, signed it off, ran the own checks
on it, then built ECO 1 on that database and signed it off::

  SIGNOFF PASS brx: 29 passed; not applicable: frozen, rebuilt, levels,
  faults, record
  SIGNOFF PASS brx-eco1: 30 passed; not applicable: rebuilt, levels, faults,
  record

Both final DEFs and the ECO's synthesized netlist were the same as the work
build's (SHA-256 ``43075090a3664b19``, ``4863f681aec9a585`` and
``262c44bfbf3ece1d``). Own checks on the 1.1 database: all six pass. On the
ECO database: scan shift (chain 7 on ``pclk`` 257 flops, 0 errors), the
reset check with the patched RTL, the rule report, clock skew and idle
power pass; the floorplan check misses ``_36714_`` and ``leaf_slew`` misses
the 135 ps aim, both listed in ``signoff/pending`` (below).

``signoff run ... --release`` on the work build, with ``runs/signoff.csv``
of the clean clone:

.. code-block:: text

  SIGNOFF PASS brx: 30 passed; not applicable: frozen, rebuilt, levels,
  faults
  SIGNOFF PASS brx-eco1: 31 passed; not applicable: rebuilt, levels,
  faults

Check lines of ``brx-eco1`` (clean clone):

.. code-block:: text

  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   19 of 19 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        6 of 6 items passed

Mutants on the patched RTL: 27 of 30 and 15 of 20 caught (bars 26 and 14),
90% by the top-level bench alone. The survivors are the same eight as in the
1.1 draw, none in ``brx_apb`` (``runs/mutants.rst``); five mutants fell in
``brx_apb``, none in the count, and all were caught or proved equivalent.
Coverage 99.47% of lines and 99.37% of branches. The unit bench was seen to
fail on a read that shows the updated value (on the bench as committed),
and, before its read moved out of a ``fork``, on a count that stops at
0xFFFF, a count on ACK = 1 and a writable count; the top-level ``no_ack``
run fails on the 1.1 RTL, on a count on ACK = 1, on a count cleared by
``rst_n`` and on a writable count.

Frozen figures
==============

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - ECO 1
   * - cells_moved
     - 0
     - 0
   * - cells_resized
     - 0
     - 0
   * - cells_added
     - at most 250
     - 213
   * - cells_removed
     - listed under ``except``
     - 100
   * - nets_rerouted
     - recorded
     - 665

``frozen`` kept ports, pins, pin order, outline, placement and the clock
tree, with ``except`` naming the 100 removed start cells, the 16 new sinks
and the two new leaf buffers. ``make eco`` fails where that list and the
ECO's own list of removed cells differ (``scripts/check_eco_except.py``,
seen to fail on a list without ``_33829_``). The ECO destroyed and rerouted
the wires of 359 nets: those of the new cells, the inputs of the removed
ones, the two branches, the parent clock net, the scan link and one start
net that the router had led round the new wiring (``u_apb.write_data[9]``).
Sign-off counts 665 nets whose wiring differs, so the detailed router moved
about 300 more start nets beside them, as the sign-off command's notes on
ECOs warn. The trunk rule and the
reserved tracks still hold (rule report: 13 trunk nets, 1.70 um at most off
met3 and met4; 0 signal shapes on the 551 reserved tracks).

Before and after
================

Sign-off figures of the clean-clone run, 1.1 against ECO 1 (release 1.2):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - setup at ss, func / shift
     - +0.507 / +7.229 ns
     - +0.507 / +4.337 ns
   * - hold at ff, func / shift
     - +0.142 / +0.142 ns
     - +0.142 / +0.142 ns
   * - standard-cell power at the workload
     - 63.02 mW (clock 11.80, sequential 34.37, combinational 16.85)
     - 63.09 mW (11.83, 34.41, 16.85)
   * - total power with the SRAMs
     - 137.60 mW
     - 137.67 mW
   * - cell area, fill and macros out
     - 523,988 um^2
     - 525,057 um^2
   * - logic cells (sign-off's size check)
     - 38,171
     - 37,826
   * - IR drop
     - 0.313%
     - 0.313%
   * - clock pin slew at tt (worst)
     - 148.03 ps
     - 148.66 ps
   * - ``clk`` skew, own RC, ss / tt / ff
     - 0.158 / 0.080 / 0.064 ns
     - 0.158 / 0.077 / 0.062 ns
   * - idle share (own check)
     - 7.62%
     - 7.73%
   * - own checks
     - six of six pass
     - five of seven pass; the floorplan check and ``leaf_slew`` (the
       seventh, for the ECO alone) are listed

The worst shift setup path is new: ``u_apb.u_result.hold[39]`` to
``no_ack_count[15]``, the ACK bit of the result word into the count, which
in shift is timed across the two clocks at 50 ns. The ECO's synthesized
netlist has fewer logic cells than the base's because synthesis rebuilt
logic outside the change; the routed database keeps the base's cells there.

After the run, the patched copy's design file is written by make from
``design.json`` (the test patch adds the ``no_ack`` run to it), in place of
a committed second copy, and repeated lines of ``flow/eco1.tcl`` (nearest
instance, mean point) and unused parts of ``scripts/eco_cones.py`` were
folded or removed. ``make eco-gds`` alone from a fresh clone stopped with
no rule for the run-time SRAM Liberty (``make signoff`` builds the base,
and with it the SRAM views, first), so the ECO's synthesis now makes the
views first, as the base's does. ``make eco-gds`` from a clean clone of
``52238f6`` with an empty HOME then rebuilt 1.1 and the ECO (exit 0), with
the same synthesized netlist (``262c44bfbf3ece1d``), patch
(``240631ab1f04aa54``), final DEF (``4863f681aec9a585``) and final netlist
(``1ac1f3267f81a21c``) as the signed-off run. ``signoff run
signoff/brx_eco1.toml --only lock,design,bench`` passed on the written
design file, and ``.ci/run`` passed on a clean clone of ``199cc76`` (the
commit before the views fix, which ``make ci`` does not reach).

Views
=====

``make views`` now writes the hand-off views from the ECO database
(``VIEWS_VARIANT=base`` gives those of 1.1), and ``make check-views`` on the
work build ended with ``VIEW CHECK PASSED``: the timing models agree with
flat timing within 8.2 ps at ss, 5.1 ps at tt and 2.6 ps at ff. The models'
``pclk`` latency and spread moved (above), and ``doc/integration.rst``
gives them with the 257 flops of the ``pclk`` chain.

A weakness of the base flow
===========================

``flow/power_recovery.tcl`` (release 1.1) keeps the clock cells out of its
sizing by their names (``clkbuf_*``, ``clkload*``), because the timer's clock
test that it also asks returned 0 on the clock buffer that it was tried on.
A clock cell of another name would be resized there. The ECO does not repeat
this: ``flow/eco1.tcl`` finds the ``pclk`` tree by tracing it from the
clock's source port, and holds every start cell, clock cells included, from
resizing.

What failed on the way
======================

- Signatures by structure alone: synthesis of the patched RTL renumbered
  and rebuilt logic far from the change, and 18,029 register pins differed
  in structure. Proving them one by one with a solver had not ended after
  30 minutes. The paired check on the cut netlists takes 2 s.
- Strict pairing of the uncut netlists answered nothing, since the new
  registers have no partner.
- Building the new netlist like the base (synthesis's ``-like`` with the
  base's choices, which reproduced the base netlist byte for byte) gave 167
  new gates against 156, so it was left out.
- Legalizing all new cells at once from one point spread the flops over
  82 um; with fill taken out within 20 um of each cell, four flops found no
  site. The flops are now legalized first, alone.
- After the first detailed route, slews reached 0.99 ns (``eco1_cell_121``)
  against the SDC's 0.75 ns, and a start net that the router led round the
  new wiring read 0.780 ns at sign-off. Repair now runs again on extracted
  wires, and a start net over a limit after routing gets buffers too.
- At the base ECO's 0.55 ns target the repair rounds did not settle and
  took the patch to 291 cells. The ECO's nets are short, and sign-off read
  6% above this extraction on them (0.780 ns for 0.733 ns), so the ECO
  works to 0.65 ns; rerouting only the cells that a round changed then
  settled in two to four rounds.
- One ``buf_8`` leaf for all 16 flops read 164 ps at typical (sign-off
  150 ps). Two ``buf_4`` leaves split along the cluster's long side read
  139.3 ps, a split by least wire to each leaf 139.6 ps, and a cluster
  placed at the read-data registers 173 ps.
- The coverage build of the unit bench failed in the simulator's compiler on
  a ``fork`` in a task; the read now runs in a process of its own.
- The floorplan check reads a placed design, so on the ECO database it
  reads a placed view (the final placement without fill, with the
  placement-stage obstructions of 1.1). It finds one logic cell of 1.1
  (``_36714_``) 3.7 um into the east channel, where the 1.1 flow's
  legalization after placement moved it; a placed view of the 1.1 final
  database shows the same miss, and the ECO moves no start cell.
