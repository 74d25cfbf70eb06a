==========================
Via stacks at trunk pins
==========================

Release 1.5 bounds the clock trunk's wiring off met3 and met4 by
construction: every trunk pin, at the root gates and at the first-level
buffers, is reached by a via stack from met3 whose met1 and met2 shapes are
the vias' pads. The rule report's bound stays 2 um per trunk net. Both
builds below are full work builds of the 1.5 flow (``make gds`` after
``make build/brx/final.done``), before and after the change, on the same
synthesized netlist (38,281 cells). The build after the change ran from an
empty stage record, so every stage from the floorplan on was run again.

Cause
-----

The router reaches a pin from an access point on a met1 track. The met3
tracks lie halfway between the met1 tracks, so every trunk pin was reached
by a met2 jog of 0.17 um or more, and a few through met1 as well. The 1.5
tree put six pins on one trunk net (``clknet_2_0__f_clk``), and the rule
report failed before the change::

  trunk net clknet_0__00386_: 4 pins, 2.54 um off met3 and met4
  MISS: trunk net clknet_0__00386_ has 2.54 um off met3 and met4
  trunk net clknet_2_0__f_clk: 6 pins, 2.71 um off met3 and met4
  MISS: trunk net clknet_2_0__f_clk has 2.71 um off met3 and met4
  RULE REPORT FAILED: 2 misses

Fix
---

``flow/trunk_stacks.tcl`` runs after detailed routing and again after the
repair on routed wires in the ECO stage. At each trunk pin it replaces the
met1 and met2 wiring by a stack of vias from li1 to met3 and a met3 jog to
the via where the router came up to met3. The stack stands at the access
point, or where the router climbed from met1 to met2 if the pin holds a via
there, so that its met2 pad sits on a met2 track. A met3 patch as wide as
the via's pad covers the jog. The router then checks the whole layout. Where
a stack meets another shape, the router mends the layout, the pin takes its
next place across the pin, and the other net is routed again. On this
layout the route stage needed two rounds::

  round 1: 31 jogs at trunk pins replaced by stacks, 5 routing violations after
  round 1: next places at 4 pins (...), 3 other nets routed again (clknet_2_0__f__00386_ net22460 ...)
  round 2: 4 jogs at trunk pins replaced by stacks, 0 routing violations after
  31 of 31 trunk pins reached by a via stack

The repair in the ECO stage routed four trunk pins again, and the script
replaced those jogs in one round with no violation. The clk port is a met3
pin, so its side needs no stack.

Results
-------

.. list-table::
   :header-rows: 1

   * - trunk net
     - pins
     - off met3 and met4, before (um)
     - after (um)
   * - ``_00385_``
     - 2
     - 0.34
     - 0.00
   * - ``_00386_``
     - 2
     - 0.34
     - 0.00
   * - ``_00387_``
     - 2
     - 0.34
     - 0.00
   * - ``clk``
     - 2 (port and buffer)
     - 0.17
     - 0.00
   * - ``clknet_0__00385_``
     - 2
     - 0.34
     - 0.00
   * - ``clknet_0__00386_``
     - 4
     - 2.54
     - 0.00
   * - ``clknet_0__00387_``
     - 2
     - 0.42
     - 0.00
   * - ``clknet_0_clk``
     - 2
     - 0.34
     - 0.00
   * - ``clknet_1_0_0_clk``
     - 2
     - 0.50
     - 0.00
   * - ``clknet_2_0__f_clk``
     - 6
     - 2.71
     - 0.00
   * - ``clknet_leaf_0_clk``
     - 2
     - 0.34
     - 0.00
   * - ``clknet_leaf_1_clk``
     - 2
     - 0.40
     - 0.00
   * - ``clknet_leaf_2_clk``
     - 2
     - 0.34
     - 0.00

The shapes at each pin were read in the final DEF. Every trunk pin has its
L1M1, M1M2 and M2M3 vias at one point, or M1M2 and M2M3 where the pin is on
met1, and no met1 or met2 wire. A typical pin after the change::

  NEW li1 TAPER ( 1033850 401370 ) L1M1_PR
  NEW met1 TAPER ( 1033850 401370 ) M1M2_PR
  NEW met2 TAPER ( 1033850 401370 ) M2M3_PR
  NEW met3 TAPER ( 1033850 401370 ) RECT ( -165 0 165 170 )
  NEW met3 TAPER ( 1033850 401370 ) ( * 401540 )

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - rule report, worst trunk net
     - 2.71 um, failed
     - 0.00 um, passed
   * - clock skew at ss, tt, ff (``make clock-skew``)
     - 0.148, 0.074, 0.060 ns
     - 0.147, 0.074, 0.059 ns
   * - clock pin slew at typical, worst (``scripts/clock_leaf_slew.tcl``
       on the nominal RC extraction)
     - 139.45 ps, 34 pins over 135 ps, none over 140 ps
     - 139.45 ps, the same pins
   * - slew at the trunk's input pins at typical, worst
     - 165.1 ps (``clkbuf_2_0__f__00386_/A``)
     - 163.9 ps (same pin)
   * - setup and hold slack on the flow's extraction, after the ECO
     - +0.351, +0.137 ns
     - +0.354, +0.137 ns
   * - final DEF (SHA-256)
     - ``fb438a811a47dc09``
     - ``b0bcccfe9c0d4c8a``

The stacks changed the trunk's timing little: the slew at every trunk
input pin fell by 0.1 to 1.2 ps and the arrival by under 1.5 ps. The worst
clock pin is on a leaf net, which the change does not touch.

The rule report now prints each trunk net's figure and pin count. It was
seen to fail on two copies of the final DEF: with a 2.10 um met2 wire added
to ``clknet_0__00386_`` (``MISS: trunk net clknet_0__00386_ has 2.10 um off
met3 and met4``, exit 1), and with the pin ``clkbuf_2_0_0__00385_ A`` taken
off ``clknet_0__00385_`` (``cannot read the layout: trunk net
clknet_0__00385_ has 1 pins``, exit 1).

Failures on the way
-------------------

- Stacks written into the trunk nets' wiring ahead of detailed routing, on
  a met2 track inside each pin and as near a met3 track as the pin allowed,
  did not hold. On the 1.3 global route the router kept 11 of 32, all on
  met3 tracks, and reached the others by its own jogs.
- The first rewrite after routing, without rounds, left five pins with
  jogs after the router mended the layout (worst net 1.51 um). The
  violations were a met2 pad off the met2 tracks beside another net's wire,
  a notch between the 0.30 um jog and the 0.33 um via pad, and other nets'
  met2 wires crossing the pin on its only tracks. The place rule, the patch
  and the rounds with rerouting came from these.
- The flow stopped after detailed placement twice before the change
  (``FLW-1030``: ``_35588_``, an AND gate of ``sym_valid`` and
  ``sym_ready``, 260 um out in the south channel). The timing-driven
  placement, which runs after the column's region is released, drew it
  there. The first placement hook now sets a logic cell outside the column
  back to the nearer edge in its row (two cells on this netlist), and both
  builds above carry that fix.
- A copy of the script that wrote no met3 jogs left 31 pins unconnected on
  purpose. The rounds mended the layout each time and ended with
  ``0 of 31 trunk pins reached by a via stack`` and the warning that the
  pins keep the router's jog.

Sign-off
--------

``signoff run signoff/brx.toml -j 4 --only routing,antenna,drc,lvs,clocks``
on the layout after the change (about 10 minutes)::

  PASS  antenna      1 of 1 items passed, 48 s
  PASS  routing      6 of 6 items passed, 168 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  clocks       16 of 16 items passed, 225 s
  PASS  lvs          10 of 10 items passed, 359 s
  PASS  drc          3 of 3 items passed, 586 s
  SIGNOFF PARTIAL brx (not signed off): 5 passed; ...

Its figures: 0 DRC and 0 router violations, clock pin slew at typical
133.97 ps and skew 0.192 ns on sign-off's extraction. The other checks, and
any sign-off check of the layout before the change, were not run.
