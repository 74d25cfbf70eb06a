===============
Trial placement
===============

The trial placement ran on the 8-bin netlist (42,799 cells after scan
replacement) to size the channels and bands and to judge timing before the
RTL was settled.

Channels
--------

Global routing judged the channel widths. The gaps and margins of the plan
overflowed in the margins, and narrower gaps overflowed in the gaps.

.. list-table::
   :header-rows: 1

   * - channels
     - global-route overflow
   * - margins 25 um, gaps 38 to 42 um
     - 9,584, mostly in the margins
   * - margins 35 um, gaps 27 to 31 um
     - 20,572
   * - margins 35 and 49 um, gaps 38 to 42 um, channels blocked
     - 1,903

Nets crossing between bands, per channel:

.. list-table::
   :header-rows: 1

   * - row
     - west margin
     - gap 1
     - gap 2
     - east margin
   * - bottom
     - 59
     - 18
     - 104
     - 81
   * - top
     - 36
     - 12
     - 42
     - 32

The remaining overflow is at the bottom mouth of gap 2 (106%), which carries
the detector's and capture's nets into the middle band. 0.1% of the die is
above 100%. Detailed routing has not been tried yet.

Bands
-----

Left to itself, the placer put 3,062 processing registers into the south
band, and the worst path was -2.85 ns through the detector's bins. Holding
every cell to its band for the first placement (south 58.8%, middle 58.1%,
north 5.5% density) removed that.

Timing
------

Before repair the worst paths were in the CORDIC (``u_process.u_cordic.z``
and ``x`` registers): carry chains of six or seven full adders behind a
select with a fan-out of 19 to 22.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS / TNS (ns)
   * - global placement, before repair
     - -1.21 / -2.01
   * - repair and legalization
     - +0.43 / 0
   * - clock tree, repair and global route
     - +0.20 / 0

Not run: hold at the fast corner, the shift mode, detailed routing and IR
drop.
