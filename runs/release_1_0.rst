===========
Release 1.0
===========

Release 1.0 of ``brx`` is the layout that the flow of commit ``6913619``
builds from the RTL frozen at ``a28735d``. This record was added at commit
``48676e4``; the commits between change documents and records only, so
``make signoff`` and ``make views`` on a clean checkout of ``48676e4``
rebuild the same layout and views.

The block is not signed off. Every check of the sign-off command passes
but ``mutants``, which stays at 25 of 30 against a bar of 26, and which
``signoff/pending`` lists as a fault of the command: its analysis, which
should replace the five survivors, stops on each at a fixed CPU limit that
the patience setting does not lengthen (``mutants.rst``). The release
therefore comes from this routed database as the best one, under the
project's rule for such a row.

make signoff from a clean clone
-------------------------------

A fresh clone of ``6913619`` with an empty HOME ran ``make signoff
SIGNOFF_ARGS=--record`` in 60 minutes (exit 0): synthesis, the flow to GDS
with the ECO stage, the whole sign-off in both modes at every corner, and
the own checks. Its final DEF and netlist are byte for byte those of the
work build, and it wrote ``runs/signoff.csv``. The clone has no lock
folder beside it, so ``lock`` is not applicable there; it passed in the
work build's run below::

  SIGNOFF OPEN brx (not signed off): 27 passed; open: mutants; not
  applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, worst over both modes (ss_100C_1v60)
     - +0.892 ns
   * - hold, worst over both modes (ff_n40C_1v95)
     - +0.177 ns
   * - clock skew over the registers, port skew
     - 0.166 ns, 0.069 ns
   * - static IR drop, VDD and VSS
     - 0.312% (5.61 mV) and 0.319% (5.75 mV) at 141.3 mW
   * - DRC, LVS, antennas
     - 0 violations, clean, 0 nets
   * - cells
     - 38,181 after synthesis, 38,171 logic cells and 45,748 placed cells in
       the final netlist, 545,343 um^2
   * - mutants
     - 25 of 30 over all modules (open), 15 of 20 in control logic
   * - testbench
     - 11 runs pass on the RTL and on both netlists; coverage 99.47% of
       lines and 99.36% of branches

Release bars
------------

``signoff run signoff/brx.toml --release`` on the same layout (work build,
``build/signoff/release``):

::

  SIGNOFF FAIL brx (not signed off): 28 passed; failed: mutants, record;
  not applicable: frozen, rebuilt, levels, faults

At the release bars the open mutants row fails. ``record`` failed in that
run only because ``runs/signoff.csv`` still held the figures of
``2d7d440``; the clean clone's run then renewed it. Every other check
passed, lock included.

Own checks
----------

All six own checks passed in the clean clone after sign-off
(``scripts/own_checks.sh``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - eight chains (1,311 or 1,312 flops on clk, 241 on pclk), ones and
       zeros through each on the final netlist, 0 errors
   * - reset
     - no control output unknown after reset in the four-state simulation
   * - floorplan
     - 46.0% at the floorplan, core 2,027.68 x 1,392.64 um, aspect 1.46,
       pin sides, orientations, keep-outs, chains and layers
   * - rule report
     - see below
   * - clock skew
     - 0.500, 0.243 and 0.156 ns at ss, tt and ff against 0.7 ns (0.840,
       0.434 and 0.284 ns with the OCV derates)
   * - idle power
     - 7.57% of full load (at most 15%)

Rule report
-----------

``make rule-report`` on the signed-off database (``scripts/rule_report.py``)::

  == reserved met4 tracks
  551 reserved tracks, 0 signal shapes on them
  == clock trunks
  11 trunk nets; most wiring off met3 and met4 on one net: 1.36 um
  == padding
  21874 cells with five or more signal pins, 0 with a logic cell within one site
  RULE REPORT PASSED

Views
-----

``make views`` and ``make check-views`` ran in the clean clone on its final
database:

``make views`` took 38 s at four jobs and ``make check-views`` 41 s, and
the check passed::

  met4: 551 reserved tracks, each 0.90 um wide; 371 cross SRAMs (1113
  crossings), where they must be closed
  met4: 180 reserved tracks open from bottom to top: x = 14.260 to 25.300 um
  (4), x = 713.460 to 1336.300 um (171), x = 2023.540 to 2038.260 um (5)
  VIEW CHECK PASSED

The views are the merged GDS (six SRAM instances), the LEF abstract, the
netlist with and without supplies, the standalone SDC of both modes, SPEF
at the max, nominal and min RC corners, and timing models at ss, tt and ff
with their insertion delays. They stay in ``build/views``; how each is made
and what it leaves out is in ``doc/integration.rst``.
