=====================
ECO 2 (release 1.4)
=====================

ECO 2 adds the NO_ACK interrupt (IRQ_STATUS and IRQ_ENABLE bit 1) and lets
a write clear the NO_ACK count, as a metal-only change of the taped-out
release 1.3 layout. Every cell and fill cell of 1.3 keeps its master and
place, the patch takes spare cells alone, and via3, met4, via4 and met5
keep their shapes. ``make eco`` checks that its start is the released 1.3
layout (final DEF ``824c661ce25a5920``) before it begins. The figures
below are those of the work build of ``912e672``, whose ECO layout has the
final DEF ``59c3cbe754ae58fb``; a clean clone of that commit rebuilt the
same DEF, and so did the work build of ``f537b9c``, after a tidy-up of the
ECO's route and wiring scripts.

Register comparison
-------------------

The patched RTL was synthesized with the base script, with the NO_ACK
count kept out of clock gating as in 1.3, and compared with the 1.3
netlist register by register (``build/eco2/compare/compare.txt``)::

  registers: base 9438, new 9440
  points compared by the paired check: 20297, differing: 18, from the
    paired check's diagnosis (unchecked)
  new registers (2): u_apb.irq_no_ack_enable u_apb.irq_no_ack_status
  changed registers (18): u_apb.apb_irq/D u_apb.apb_prdata[1]/D
    u_apb.no_ack_count[0..15]/D

These are the cones that the plan expects: the two new flops, the next
state of ``apb_irq``, bit 1 of the read data and the count's next state.
The 1.3 count is not clock-gated, so no gate enable changes. The check
stops at its first difference because the new netlist lacks two of 1.3's
clock gates, so the changed points come from its diagnosis, and sign-off's
``equiv`` of the ECO layout against the new netlist is the proof. The
missing gates are those of ``u_capture.in_i`` and ``in_q``: the same script
builds them ungated from the patched RTL (``no gate for 16 bits in small
sets``), and the comparison lists the 16 registers in ``clocks.txt``. None
of them is changed by the ECO, and the layout keeps their 1.3 gate. This is
open under the key ``register_clocks``. The new netlist has 38,281 cells
against 1.3's 37,842, because the synthesis draws logic far from the change
anew.

Patch
-----

The comparison's own cone copy would take 112 gates of the full library.
The patch is written instead on the 1.3 netlist's nets
(``eco/eco2_patch.v``, its ports placed by ``eco/eco2_patch_nets.txt``): it
reads the old next state of each changed register and gates or extends
it, so no base gate is replaced. Each small base net that it reads passes
one inverter first (a tap), which can sit beside the gate. Synthesis maps
it onto the spare kinds alone, for area and with a fanout of six at most
(``tools/eco_map.tcl``). Three routed nets with met4 wiring meet the patch
at one spare ``clkbuf_4`` each, placed by the binder beside their driver.

.. list-table::
   :header-rows: 1

   * - kind
     - spares used
     - within 200 um of the APB registers, before
     - left there
   * - ``inv_2``
     - 26
     - 36
     - 10
   * - ``nor2_2``
     - 21
     - 36
     - 15
   * - ``nand2_2``
     - 7
     - 36
     - 29
   * - ``clkbuf_4``
     - 7
     - 11
     - 4
   * - ``o21ai_2``
     - 4
     - 18
     - 14
   * - ``a21oi_2``
     - 2
     - 18
     - 16
   * - ``mux2_2``
     - 1
     - 18
     - 17
   * - ``sdfrtp_1``
     - 2
     - 22
     - 20
   * - ``xor2_1``, ``xnor2_1``
     - 0
     - 25
     - 25

The 70 spares lie 27.7 to 151.9 um from the APB registers' mean place
(1,234.5, 430.0 um), 106.7 um at the median (``build/eco2/layout/bind.txt``
lists each one). The two new flops are ``spare_3_3_flop0`` (IRQ_ENABLE.NO_ACK)
and ``spare_3_3_flop1`` (IRQ_STATUS.NO_ACK), on the leaf
``clknet_leaf_31_pclk``, the reset branches ``net150`` and ``net151`` and
the scan-enable branch ``net23227`` of the APB flops beside them. They are
spliced into the ``pclk`` chain between ``u_apb.phase[1]`` and
``u_apb.no_ack_count[4]``, 11.6 um more wire by the pins than the 1.3
link.

Routing
-------

Each round of ``flow/eco2.sh`` trims the stubs of the pins that leave
their nets, closes via3 over the change and 20 um round it (3,551
blockages, open at the 1,409 via3 cuts there), holds every other net near
the change as special wiring (7,492 nets) and routes the change's nets
alone, whose wiring is then spliced into the start. The router left no
violation and no open in any round.

123 nets have other wiring than in 1.3 (sign-off's ``nets_rerouted``):
70 new nets, 34 nets that gained pins (19 of them also lost one: the 16
old next-state nets of the count, those of ``apb_irq`` and ``apb_prdata[1]``,
and the chain link), and the tie nets of 19 spare groups, which the router
rewired where their wiring ran over the spare pins that the patch joins.

.. code-block:: text

  shapes added and taken out by layer: li1 +227 -158, mcon +227 -158,
    met1 +1176 -413, via +470 -83, met2 +1812 -132, via2 +511 -1, met3 +854 -2

The layers whose shapes changed, and so the masks that the SoC must re-cut,
are li1, mcon, met1, via, met2, via2 and met3. Li1 changes only in the
enclosures of the mcon vias on cell pins. Via3, met4, via4 and met5 are
unchanged: sign-off's frozen check passes 9 of 9 items, and met4 carries
245,442.43 um of wire as in 1.3. All 209 new pins reach their drivers
through met1 to met3 (``make eco-wiring``). Four nets that gained a pin
lost some of their 1.3 shapes where the router extended them
(``_00805_`` 10, ``clknet_leaf_31_pclk`` 4, ``net151`` 1,
``u_apb.write_data[1]`` 6), which is open under the key ``eco_wiring``.

Slew repair by rebinding
------------------------

The flow's own extraction reads the slew at ss after each round, and each
net over 0.65 ns gets 0.7 of its reach in the next (``limits.txt``). The
round with the fewest nets over sign-off's 0.75 ns is kept:

.. list-table::
   :header-rows: 1

   * - round
     - nets over 0.65 ns
     - over 0.75 ns
     - worst (ns)
   * - 1
     - 19
     - 16
     - 1.204
   * - 2 (kept)
     - 17
     - 10
     - 1.380
   * - 3
     - 18
     - 12
     - 1.270
   * - 4
     - 18
     - 15
     - 1.273

The misses are the taps of the count's next state. Small base gates (x1)
drive those nets beside the count flops, and on this layout such a gate
stays under 0.75 ns at ss only within about 30 um of its load. One grid
group of nine spare gates lies within 40 um of the 16 count gates, and the
next spares lie 50 to 110 um away. Sign-off reads 35 pins over 0.75 ns at
ss in each mode, worst 1.379 ns at ``spare_4_3_inv2/A`` on the net of
``_33549_`` (count bit 6), and 2 pins at tt (0.764 ns). This is open under
``brx-eco2:electrical:slew/*``.

Sign-off
--------

A fresh clone of ``912e672``, with the locked limits beside it and an empty
HOME, ran ``make signoff SIGNOFF_ARGS=--record`` (exit 0, 44 minutes). It
rebuilt the 1.3 final DEF ``824c661ce25a5920`` and the ECO's final DEF
``59c3cbe754ae58fb``, both as on the work build::

  SIGNOFF PASS brx: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF OPEN brx-eco2 (not signed off): 29 passed; open: electrical;
    not applicable: rebuilt, levels, faults, record

Both sets of own checks ran after each verdict: seven of seven on the 1.3
layout, and on the ECO layout the nine below, two of them listed misses.
``runs/signoff.csv`` holds the figures of this run, the rows of
``brx-eco2`` among them. An earlier whole run on the work build, before the
pending rows and the record, failed on electrical and on record alone.
Excerpt of the clean clone's ECO run:

.. code-block:: text

  PASS  frozen       9 of 9 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
        note: all: 90.0% by the design's own bench alone, which is what binds at a release
  PASS  slack        42 of 42 items passed
  PASS  antenna      1 of 1 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  PASS  goals        12 of 12 items passed
  OPEN  electrical   15 of 19 items passed
        fail slew/func/ss_100C_1v60: 35 pins over; worst spare_4_3_inv2/A 1.379 ns (at most 0.75)

--release on the same layouts
-----------------------------

``signoff run ... -j 7 --release`` on the work build of ``912e672``, with
``runs/signoff.csv`` of the clean clone::

  SIGNOFF PASS brx: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF FAIL brx-eco2 (not signed off): 30 passed; failed: electrical;
    not applicable: rebuilt, levels, faults

At a release nothing may be open, so the listed slew miss fails. In the
ECO's run ``record`` passed 20 of 20 figures, and ``mutants`` and
``coverage`` passed on the top-level runs alone (27 of 30 and 15 of 20;
99.5% of lines and 99.4% of branches).

Own checks on the ECO database
------------------------------

``OWN_LAYOUT=eco2 scripts/own_checks.sh`` on the same build (its summary)::

  scan_shift pass
  reset_x pass
  check_floorplan pass
  rule_report pass
  clock_skew pass
  idle_power pass
  footprint pass
  eco_wiring miss (exit 2)
  register_clocks miss (exit 0)

The scan shift runs through chain 7, now 259 flops with the two new ones,
and counts the 110 spare flops left outside the chains. The two misses are
those above, both listed in ``signoff/pending``.

Before and after
----------------

Sign-off's figures of the 1.3 layout and of the ECO layout:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup at ss, func / shift (ns)
     - +0.425 / +6.145
     - +0.425 / +4.371
   * - hold at ff, func / shift (ns)
     - +0.142 / +0.142
     - +0.142 / +0.142
   * - clock pin slew at typical (ps)
     - 131.3
     - 132.6
   * - ``pclk`` arrival at ss (ns)
     - 0.897
     - 0.912
   * - clock skew, sign-off (ns)
     - 0.185
     - 0.185
   * - standard-cell power (mW)
     - 63.55
     - 63.57
   * - clock power (mW)
     - 12.09
     - 12.10
   * - static IR drop
     - 0.316%
     - 0.316%
   * - wire (m)
     - 1.938
     - 1.948
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - ``clk`` skew at ss, tt, ff, own RC (ns)
     - 0.191, 0.103, 0.075
     - 0.191, 0.107, 0.075
   * - idle power, own check
     - 7.80%
     - 7.82%

The branches that the new flops joined, at typical on the skew check's
nominal RC of each layout (``make eco-readings``), and hold at ff in shift
at the chain splice on its min RC, without derates (``make
eco-splice-hold``):

.. list-table::
   :header-rows: 1

   * - reading
     - release 1.3
     - release 1.4
   * - ``pclk`` sinks, spread of arrivals (ns)
     - 257, 0.029
     - 259, 0.033
   * - worst ``pclk`` clock pin slew (ns)
     - 0.130
     - 0.137
   * - leaf ``clknet_leaf_31_pclk``: pins, worst slew (ns)
     - 7, 0.076
     - 9, 0.108
   * - reset branch ``net150``: pins, worst slew (ns)
     - 12, 0.185
     - 13, 0.204
   * - reset branch ``net151``: pins, worst slew (ns)
     - 12, 0.194
     - 13, 0.212
   * - scan-enable branch ``net23227``: pins (one buffer below)
     - 32
     - 34
   * - hold at the splice: ``spare_3_3_flop0/SCD``,
       ``spare_3_3_flop1/SCD``, ``u_apb.no_ack_count[4]/SCD`` (ns)
     - 
     - +0.325, +0.394, +0.420

Scan enable is held at 0 in the functional constraints, so its branch has
no slew to read there.

Hand-off views
--------------

``make views`` now writes the views from the ECO database, and ``make
check-views`` on them ended with ``VIEW CHECK PASSED``. ``make check-lef``
writes the LEF of the 1.3 database too and compares the two pin by pin and
in their obstructions (``scripts/compare_lef.py``): ``167 and 167 pins
compared``, ``LEF COMPARISON PASSED``. The two files differ only in the
order in which the pins are written. The comparison fails on a pin rectangle
moved by 10 nm and on the 1.2 LEF, whose pins carry other antenna figures.

What failed on the way
----------------------

- The router, left to extend nets with their 1.3 wiring in place, rerouted
  parts of them, took met4 and via3 for branches, and moved neighbouring
  nets: 138 nets changed and via3 and met4 gained shapes. Holding every
  other net near the change as special wiring stopped the neighbours
  moving, and closing via3 over the change kept new wiring off met4.
- The router taps a net where its wiring is nearest, which for a net with
  met4 wiring can be a piece that reaches the driver only through met4.
  The wiring check found two such taps on ``_00950_``. A net with met4
  wiring now meets the patch at one spare ``clkbuf_4`` beside its driver.
- A chain link with met4 wiring lost via3 and met4 shapes when the stub to
  its old scan input was taken out. The trim keeps statements on via3 and
  above, and the splice passes over links with met4 wiring.
- Binding by wire length alone left 80 pins over the slew limit at ss
  (worst 1.63 ns); a reach limit and a mapping held to a fanout of six, 56
  (worst 1.10 ns); the rounds above, 35 (worst 1.38 ns). One-inverter taps
  bound first, with a nand2, nor2 or a21oi taking a tap with joined inputs,
  left 15 to 18 nets over 0.75 ns on the flow's extraction in each round,
  and were dropped.
- To keep the wiring of extended nets whole, the nets that gain pins were
  routed one at a time after the new nets (their spare pins were walled
  in, 218 violations left), first with the new nets after (pins walled in
  again after five rounds of moving the nets of walled-in pins forward),
  and in two passes with the later pins kept clear by met1 blockages
  (shorts with 1.3 wiring over the spare pins). None closed.

Targets table
-------------

The release's targets against its figures, on the ECO layout (final DEF
``59c3cbe754ae58fb``), as the README gave them while 1.4 was the current
release:

.. list-table::
   :header-rows: 1

   * - target
     - requirement
     - release 1.4
   * - sign-off
     - SIGNOFF PASS for ``brx`` and ``brx-eco2``, every own check passing
     - ``brx``: SIGNOFF PASS. ``brx-eco2``: every check passes but
       electrical (35 pins over 0.75 ns of slew at ss, worst 1.379 ns; 2 at
       tt, 0.764 ns), listed. Own checks: scan shift (chain 7 with the two
       new flops), reset, floorplan, rule report, skew, idle power and
       footprint pass; ECO wiring and register clocking miss, listed
   * - frozen layout
     - base layers, ports, pins, pin order, outline; via3, met4, via4 and
       met5 unchanged
     - 9 of 9 items pass
   * - cells added, removed, moved, resized
     - 0 each
     - 0, 0, 0, 0 (70 spare cells used)
   * - setup at ss, func / shift
     - at least +0.30 ns
     - +0.425 / +4.371 ns (1.3: +0.425 / +6.145)
   * - hold at ff, func / shift
     - at least +0.10 ns
     - +0.142 / +0.142 ns
   * - clock pin slew at typical
     - at most 140 ps
     - 132.6 ps (1.3: 131.3)
   * - standard-cell power
     - at most 64.0 mW
     - 63.57 mW (1.3: 63.55)
   * - idle power
     - at most 15% of full load
     - 7.82% (1.3: 7.80%)
