=================
Integration notes
=================

``brx`` is a hard block with six SRAMs, and the terminal SoC places two
instances of it, one for each crosslink head. The chip sees it through the
views that ``make views`` writes into ``build/views`` and that ``make
check-views`` holds to each other, to the final database and to the
specification. What each port does is in :doc:`interface`, and the
floorplan and clocking are in :doc:`spec`.

The layout figures here come from the database of release 1.3 and from the
views made from it. Each names its file, where ``results/`` stands for
``build/flow/results/sky130hd/brx/base/`` and ``views/`` for
``build/views/``. Release 1.3 is a new layout with the footprint of
releases 1.1 and 1.2: the die, every pin's layer, shape and place, the pin
order, the met5 supply pins, the reserved met4 tracks and the SRAM places
are unchanged. Sign-off's frozen check holds the final layout to the 1.2
footprint (``signoff/brx_1_2_footprint.def``), and ``make check-footprint``
compares the supply pins and reserved tracks. What changed for the chip is
the timing at the ports (Port timing of release 1.3) and the spare cells
inside the block. Release 1.4 is a metal-only change of the 1.3 layout
(`Release 1.4`_), and release 1.5 a new layout with the same footprint
(`Release 1.5`_).

Outline and pins
================

The block is a rectangle of 2,049.76 x 1,414.40 um, and its LEF
(``views/brx.lef``) has the same size with its origin at the lower left
corner of the die (``results/6_final.def``). The core lies 11.04 um inside
the west and east edges and 10.88 um inside the south and north edges. The
SRAMs stand in two columns of three, from x = 28.75 to 711.85 um and from
x = 1,337.63 to 2,020.73 um, and every standard cell is in the centre column
between them. The LEF gives no symmetry, so both instances are placed R0,
which also keeps each interface on the edge that faces its unit.

Signal pins are on met3 at the west and east edges (0.80 x 0.30 um) and on
met2 at the south and north edges (0.14 x 0.485 um), each at the edge of the
die (``views/brx.lef``).

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
     - along the edge (um)
   * - west
     - met3
     - 20
     - ``clk``, ``rst_n``, ``sym_valid``, ``sym_ready``, ``sym_i``, ``sym_q``
     - y = 11.22 to 37.06
   * - east
     - met3
     - 18
     - ``lc_window``, ``lc_ack_req``, ``dm_freq``
     - y = 13.94 to 37.06
   * - east
     - met3
     - 24
     - ``dm_valid``, ``dm_phase``, ``dm_mode``
     - y = 1,376.66 to 1,407.94
   * - south
     - met2
     - 85
     - ``pclk``, ``presetn``, ``apb_*``
     - x = 722.43 to 1,326.87
   * - north
     - met2
     - 18
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - x = 748.19 to 1,231.19

Power
=====

The supply pins are the met5 straps that cross the block from the west edge
to the east edge, 51 for VDD and 51 for VSS, each 1.6 um wide, every
27.2 um, with VSS 13.6 um above VDD (``views/brx.lef``). The chip feeds them
at both ends. Sign-off takes its feed points there, 1 um inside the die at
x = 1.00 and x = 2,048.76 um, 102 for each net
(``build/flow/results/sky130hd/brx/base/power_sources.toml``, the same as
in ``signoff/brx_common.toml``).

The block's static drop, with 8 mW in each SRAM and the supplies ideal at
those feed points, is 0.307% (5.52 mV) on VDD and 0.316% (5.69 mV) on VSS
(``build/signoff/brx/report.json``, sign-off of the same database; 1.2
read 0.302% and 0.313%). The SRAM
power is the specification's assumption and not a figure of the SRAM view,
so the drop is an estimate. The drops of the chip and of the block add, and
their sum must stay within 3% of 1.8 V on each rail. The chip's own drop
from its supply to the feed points of each instance must therefore stay
within 2.68% (48.3 mV) on either rail.

Routing over the block and placement around it
==============================================

One met4 track in each group of four, counted from the core origin, is left
empty for chip routing. The pattern is in ``results/reserved_met4_tracks.txt``
(one line a group, with the x of its track), and the LEF leaves a strip of
0.90 um open on each reserved track, which is a 0.30 um wire and its spacing
on both sides. Within an SRAM's outline the SRAM's own met4 lies on or
beside many of these tracks, so the LEF closes every reserved track across
each SRAM that it crosses. A chip route can therefore cross the block from
the south edge to the north edge only on the tracks outside the SRAM
columns (``views/check/report.txt``).

.. list-table::
   :header-rows: 1

   * - part of the block
     - reserved tracks open from bottom to top
     - x of the first and last (um)
   * - west margin
     - 4
     - 14.26 to 25.30
   * - centre column
     - 171
     - 713.46 to 1,336.30
   * - east margin
     - 5
     - 2,023.54 to 2,038.26

The other 371 of the 551 reserved tracks cross the SRAM columns and are open
only in the channels below, between and above the SRAM rows, which serves
no route across the block. The strips lie on the platform's met4 grid
(offset 0.46 um, pitch 0.92 um), so chip tracks on the same grid meet them
when the block's origin is at a whole multiple of 0.92 um in x.
Met5 carries the supply straps alone, and the LEF leaves it free between
them.

We keep a placement halo of 12 um around each instance, free of chip cells.
The chip's router then has room to fan out the pins that stand close
together (20 pins in 26 um of the west edge, and the two groups of
results on the east edge) and to reach the strap ends on the west and east
edges. The block keeps the same 12 um along the pin edges of its own SRAMs.
The halo has not been tried at chip level.

Clocks
======

``clk`` (core, 80 MHz) enters at the west edge at y = 37.06 um and ``pclk``
(APB, 50 MHz) at the south edge at x = 1,129.99 um (``views/brx.lef``). The
two are asynchronous, and every crossing between them lies inside the block.
A reset flushes every handshake line before either side leaves its clear
only while the two periods are within a factor of two of each other
(:doc:`interface`, Crossings), so the chip must keep them within it. In
shift both clocks run at 20 MHz.

The insertion delay is the latency from the clock pin to the register and
SRAM clock pins that the clock reaches, without the OCV derates, and its
spread is the latest arrival less the earliest
(``views/brx_<corner>_clocks.txt``). The ``clk`` figures take in its 12 SRAM
clock pins, whose load comes from the typical SRAM view, so they are
estimates.

.. list-table::
   :header-rows: 1

   * - corner
     - RC
     - clk mean (ns)
     - clk spread (ns)
     - pclk mean (ns)
     - pclk spread (ns)
   * - ss_100C_1v60
     - max
     - 2.358
     - 0.191
     - 0.764
     - 0.087
   * - tt_025C_1v80
     - nom
     - 1.278
     - 0.103
     - 0.418
     - 0.029
   * - ff_n40C_1v95
     - min
     - 0.853
     - 0.075
     - 0.282
     - 0.015

The timing models carry the same latency as clock tree arcs, so the chip can
balance its own tree against them. Without that, an input that changes at
the edge at the block's clock pin misses hold by up to 1.85 ns at ss
(``scan_in[6]``, and 1.64 ns on the symbol port, from
``views/check/flat_ss_100C_1v60.txt``). Release 1.3 builds the tree anew, with larger leaves for a clock pin slew
of at most 140 ps at typical. At ss the ``clk`` latency rose from 2.219 ns
(1.2) to 2.358 ns and its spread from 0.158 to 0.191 ns, and the ``pclk``
latency fell from 0.899 to 0.764 ns, so a chip balanced to the 1.2 models
must be balanced again.

Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each can be
asserted at any time and is released through a two-stage synchronizer in its
own domain, so the chip may drive it without regard to either clock. With
``test_mode`` at 1 the synchronizers pass the port resets straight through,
and both must then be held inactive. No port takes a transfer while the
logic behind it is in reset. Each reset alone does the following
(:doc:`interface`, Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - core domain
     - APB domain
   * - ``rst_n``
     - Returns to idle. The receiver is disarmed, every buffer is free, the
       counters, burst numbers and results port are 0 and ``sym_ready`` is
       low. A result or reply in flight is dropped. ``sym_ready`` rises at
       the third ``clk`` edge after the release (the fourth if the release
       meets the first edge).
     - Registers keep their values and STATUS.CORE_RESET is 1. Core-backed
       accesses end with ``pslverr`` and ``prdata`` 0. The configuration is
       sent to the core again once it leaves reset.
   * - ``presetn``
     - Sees the enable and the lock request cleared. It disarms, drops a
       burst in progress (counted in DROPPED) and releases the lock. Buffers
       and counters are kept, and a burst in processing is completed and
       issued. A readback in flight is dropped.
     - Registers return to their reset values, and ``apb_irq`` and
       ``apb_pready`` go low. The configuration, now the reset values, is
       sent to the core again.

After either release a core-backed access waits until the crossing is up,
10 to 11 ``pclk`` edges after the release.

Port budgets
============

Budgets are the external delays of functional mode: for an input the latest
arrival after the launching edge, for an output the time that the receiver
needs before the capturing edge. Minimum delays are 0 ns. Every port below
has a register at the edge of the block (``constraints/brx_func.sdc``,
``signoff/brx_common.toml``).

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - ports
     - budget (ns)
   * - front end
     - west
     - clk
     - ``sym_valid``, ``sym_i[7:0]``, ``sym_q[7:0]`` in, ``sym_ready`` out
     - 5.0 in, 5.0 out
   * - link controller
     - east
     - clk
     - ``lc_window`` in, ``lc_ack_req`` out
     - 5.6 in, 6.25 out
   * - data demodulator
     - east
     - clk
     - ``dm_valid``, ``dm_freq[15:0]``, ``dm_phase[15:0]``, ``dm_mode[6:0]``
       out
     - 6.25 out
   * - APB
     - south
     - pclk
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[12:0]``,
       ``apb_pwdata[31:0]`` in, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``, ``apb_irq`` out
     - 9 in, 10 out
   * - scan data, chains 0 to 6
     - north
     - clk
     - ``scan_in[6:0]`` in, ``scan_out[6:0]`` out
     - 2.5 in, 2.5 out
   * - scan data, chain 7
     - north
     - pclk
     - ``scan_in[7]`` in, ``scan_out[7]`` out
     - 4 in, 4 out

Sign-off counts the budgets from the mean clock arrival at the port
registers, with a ``sky130_fd_sc_hd__buf_4`` driving each input and 20 fF on
each output. The hand-off SDC and the timing models count them from the edge
at the block's clock pin instead, so the models' arcs include the block's
own insertion delay. In shift every data port takes a fifth of the 50 ns
period at each end.

Port timing of release 1.3
==========================

The budgets are those of release 1.2, but the ports' paths are new, so
each port's slack moved (``scripts/compare_port_timing.py`` on
``views/check/flat_<corner>.txt`` of the 1.2 and 1.3 views, slacks at the
block's clock pin as above). At ss the worst setup slack of a port went
from -0.787 to -0.306 ns and the worst hold slack from -1.664 to -1.847 ns
(``scan_in[6]``). Single ports moved by up to 1.5 ns: ``dm_freq[3]`` setup
+1.479 ns, ``dm_mode[5]`` setup -1.052 ns (to -0.055 ns at the clock pin),
``apb_psel`` setup -0.998 ns and hold +0.943 ns. The chip must take the
1.3 timing models, not those of 1.2.

Spare cells
===========

The block holds 1,798 spare cells in 269 groups (release 1.5) (``doc/spec.rst``, Spare
cells), for a change after the chip's tape-out that leaves the base layers
alone. They are in the netlists (``views/brx.v``), named
``spare_grid_<row>_<column>_``, ``spare_near_<unit>_<n>_`` or
``spare_reach_<n>_`` and then ``<kind><n>``, with every input tied to a
constant and every output open, so they draw leakage only and load no clock. The chip's
timing and power views need nothing for them. A metal-only change of the
block changes its GDS, netlists, SPEF and timing models, and not its LEF
outline, pins or supply pins.

Scan
====

There are eight chains, each from ``scan_in[i]`` to ``scan_out[i]``. Chains
0 to 6 shift on ``clk`` and hold 1,311 or 1,312 flops each, and chain 7
shifts on ``pclk`` with 257 flops, the 16 NO_ACK count flops among them
(``build/flow/logs/sky130hd/brx/base/3_1_place_gp_skip_io.log``). The 112
spare flops are in no chain (Spare cells). After the
clock tree each chain is ordered again by clock leaf with the same flops, so
the order of the flops along a chain differs from release 1.0.1
(``4_1_cts.log``, FLW-0954). In shift,
``scan_en`` and ``test_mode`` are held at 1 and both resets at 1.
Either of them opens every clock gate, ``test_mode`` passes the port resets
through the reset synchronizers, and ``scan_en`` has its own buffer tree.
In functional mode both are held at 0, as ``brx_func.sdc`` states by case
analysis. There is no timing model of shift, and its port budgets are in
``views/brx_shift.sdc``.

SRAM view and derate
====================

The SRAM (``sky130_sram_2kbyte_1rw1r_32x512_8``) has a typical view only
(TT, 1.8 V, 25 C), and every corner of the block's timing and of the timing
models uses it. ``constraints/brx_common.sdc`` covers this by derating the
SRAM's own delays by 1.10 late and 0.90 early, where every other cell takes
1.05 and 0.95. ``signoff/brx_common.toml`` names the run-time copy of the SRAM LEF
that the flow reads, and holds the address and mask pins to the SDC's
0.75 ns slew limit in place of the view's 0.04 ns. Figures that rest on the
SRAM view are estimates. They are the SRAM read paths, the
``minimum_period`` of ``clk`` in the models (12.409, 6.374 and 4.094 ns at
ss, tt and ff, from ``views/check/report.txt``) and the ``clk`` insertion
delay above. The setup, hold and output arcs of the ports do not pass
through an SRAM.

Views
=====

``make check-views`` passed on these views (``views/check/report.txt``).

.. list-table::
   :header-rows: 1

   * - view
     - made from
     - leaves out
   * - ``brx.gds``
     - The flow's merged GDS, with the top cell's pin shapes copied onto the
       drawing datatype, so that a chip wire that ends on a pin joins the
       block's metal.
     -
   * - ``brx.lef``
     - The router's abstract for the outline, the pins with their antenna
       areas and the met5 supply pins. Its obstructions are rewritten. Li1
       to met4 are closed but for the pin notches and the 0.90 um met4
       strips on the reserved tracks, which are closed across every SRAM.
       Each obstruction has the minimum design-rule width, so that the
       wide-metal spacing does not close the strips.
     - The block's shapes under the obstructions.
   * - ``brx.v``, ``brx_power.v``
     - The final netlist, without and with the supplies, fill and tap cells
       included.
     -
   * - ``brx_func.sdc``, ``brx_shift.sdc``
     - The project's constraints written out flat, with propagated clocks and
       the budgets as numbers from the clock pin.
     - Port drivers. The crossing exceptions name internal pins, so the
       files serve the models and the chip's budgets. Flat timing of the
       block stays with ``constraints/``.
   * - ``brx_max.spef``, ``brx_nom.spef``, ``brx_min.spef``
     - Extraction with the PDK's max, nominal and min rules and the
       platform's via resistances.
     -
   * - ``brx_ss_100C_1v60.lib``, ``brx_tt_025C_1v80.lib``,
       ``brx_ff_n40C_1v95.lib``
     - One session a corner, functional mode, with the max, nominal and min
       SPEF. Setup and hold include the block's derates.
     - Shift mode. The output and clock tree arcs carry no OCV derate, so the
       chip applies its own cell derate to them. The reset releases are
       setup checks against ``clk`` and ``pclk``, with no removal arc and
       without the block's 12.5 ns bound on the reset ports.

Release 1.4
===========

Release 1.4 is ECO 2, made on the 1.3 database with spare cells and new
wiring on met1 to met3 alone. It adds the NO_ACK interrupt and lets a write
clear the NO_ACK count (:doc:`interface`, Register map). The base layers,
via3, met4, via4 and met5 are those of release 1.3, and so are the outline,
the pins, the supply pins and the reserved met4 tracks. The run record of
ECO 2 lists the layers whose shapes changed, which are the masks that the
SoC must re-cut (``runs/eco2.rst``).

The hand-off views of 1.4 are made from the ECO database, and the LEF is
the same as that of 1.3. The chip takes the 1.4 views in place of those of
1.3. The figures in the sections above are those of release 1.3, and the
run record of ECO 2 gives the figures of 1.4. The two new flops join
chain 7 (``pclk``) next to the APB registers, and the spare flops outside
the chains are two fewer.

Two changes can affect software written for release 1.3:

* IRQ_ENABLE.NO_ACK resets to 0, so software that writes 0 to the fields
  that 1.3 does not list keeps the 1.3 interrupt. Software that writes ones
  there (the 1.3 testbench writes 0xFFFF to IRQ_ENABLE) now enables the
  NO_ACK interrupt. A service routine that then clears only bit 0 of
  IRQ_STATUS sees ``apb_irq`` stay high after a result with ACK = 0,
  because IRQ_STATUS.NO_ACK stays set. Such software must write 0x1 to
  IRQ_ENABLE, or clear bit 1 of IRQ_STATUS as well.
* A write to NO_ACK, which 1.3 ignores, now clears the count.

Release 1.5
===========

Release 1.5 is a new layout with the footprint of releases 1.1 to 1.4 and
the function of release 1.4 in the RTL (:doc:`interface`, Register map);
software written for 1.4 runs unchanged. Sign-off's frozen check holds it
to the 1.2 footprint, and ``make check-lef`` compares its LEF with that of
release 1.3 pin by pin, free in the obstructions and in the pins' antenna
figures (``runs/release_1_5.rst``): the pins' shapes are those of 1.3, but
the antenna figures of 147 pins are new, so the chip's antenna check takes
the 1.5 LEF. The
spare cells are new in place and number, and every clock trunk pin is
reached by a via stack from met3. The chip takes the 1.5 views, timing
models included, in place of those of 1.4: the port timing is that of a new
layout. The figures in the sections above are those of release 1.3 where
this section does not give them; ``runs/release_1_5.rst`` gives those of
1.5.

Release 1.5.1
=============

Release 1.5.1 has the function, footprint and pins of release 1.5; only
the clock tree and what follows it, and 32 spare taps, differ
(``runs/release_1_5_1.rst``). ``make check-lef`` compares its LEF with that
of release 1.5 pin by pin, free in the obstructions and in the pins'
antenna figures. The antenna figures follow the wiring inside the block,
so the chip's antenna check takes the LEF of release 1.5.1 (``make views``
at the release commit, ``build/views/brx.lef``), not that of an earlier
release. The clock latency to the ports is new, so the chip takes the
1.5.1 timing models too.

Release 1.5.2
=============

Release 1.5.2 mends a hang of core-backed APB reads issued back to back
(:doc:`interface`, Crossings). It has the footprint and pins of release
1.5 and is a new layout of the mended RTL (``runs/release_1_5_2.rst``).
The chip takes its LEF for the antenna check and its timing models, as
for release 1.5.1, from ``make views`` at the release commit. Software
needs no change: reads complete at every clock ratio within the factor of
two, with 9 to 13 wait states at 80 and 50 MHz (:doc:`interface`, APB).
