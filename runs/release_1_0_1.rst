=============
Release 1.0.1
=============

Release 1.0.1 of ``brx`` is signed off. Its layout is that of release 1.0,
which the flow of commit ``6913619`` builds from the RTL frozen at
``a28735d``. This record was added at commit ``b490ff1``.
The runs below were made on commit ``68a9624``, and the commits after it
change documents and records only.

Since release 1.0 (commit ``48676e4``) the testbench and the
documents have changed, and nothing that the flow reads:

* The project's SRAM model, which ``signoff/brx.toml`` now names under
  ``[[macro]]``, fails a run on a word read and written at one edge and on a
  bank selected while the receiver is idle. The idle run holds each buffer
  in an idle window (``mutants.rst``).
* The specification states the idle rule of the SRAM ports, and the design
  review lists the SRAM meetings with the tests that cover them.
* The mutants check passes with 27 of 30, and its row has left
  ``signoff/pending``, which is now empty.

make signoff from a clean clone
-------------------------------

A fresh clone of ``68a9624``, with the locked limits beside it and an empty
HOME, ran ``make signoff SIGNOFF_ARGS=--record`` in 43 minutes (exit 0):
synthesis, the flow to GDS with the ECO stage, the whole sign-off in both
modes at every corner, and the own checks::

  SIGNOFF PASS brx: 29 passed; not applicable: frozen, rebuilt, levels,
  faults, record

``record`` is not applicable in a recording run. The figures that it wrote
to ``runs/signoff.csv`` equal those already committed from release 1.0, so
the file is unchanged.

The synthesized netlist, the final DEF, netlist and database are byte for
byte those of the release 1.0 clean clone (SHA-256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - file
     - release 1.0 and 1.0.1
   * - ``build/brx/synth/brx.v``
     - ``f4fb55ceea900c7d``
   * - ``6_final.def``
     - ``d000bb725f4f6bff``
   * - ``6_final.v``
     - ``40a62bb066ab17b7``
   * - ``6_final.odb``
     - ``4e56f019c65fa682``

The GDS files differ in their bytes only, and KLayout's layout comparison
reads their geometry as identical.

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
   * - static IR drop
     - 0.319% (5.75 mV) at 141.3 mW
   * - DRC, LVS, antennas
     - 0 violations, clean, pass
   * - cells
     - 38,181 after synthesis, 38,171 logic cells and 45,748 placed cells in
       the final netlist, 545,343 um^2
   * - mutants
     - 27 of 30 over all modules, 15 of 20 in control logic
   * - testbench
     - 11 runs pass on the RTL and on both netlists; coverage 99.47% of
       lines and 99.36% of branches

Release bars
------------

``signoff run signoff/brx.toml -j 8 --release`` in the work tree on the
same layout, with the locked limits beside it (``build/signoff/release101``)::

  SIGNOFF PASS brx: 30 passed; not applicable: frozen, rebuilt, levels,
  faults

It took 26 minutes. Every check passed, lock, mutants (27 of 30 and 15 of
20) and record (19 of 19 figures within 2% of ``runs/signoff.csv``)
included, and nothing was open.

``.ci/run`` on a clean clone of ``68a9624`` with an empty HOME passed in 21
minutes (exit 0). Its sign-off steps, the early run on the placed DEF and
``--only lock,design,bench,mutants,coverage``, ended SIGNOFF PARTIAL with
every check that they ran passing and mutants at 27 of 30.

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
     - 46.0% at the floorplan, core 2,027.68 x 1,392.64 um, aspect 1.46
   * - rule report
     - 551 reserved tracks with no signal shape on them; 11 trunk nets,
       1.36 um at most off met3 and met4; 21,874 padded cells, none with a
       logic cell within one site
   * - clock skew
     - 0.500, 0.243 and 0.156 ns at ss, tt and ff against 0.7 ns (0.840,
       0.434 and 0.284 ns with the OCV derates)
   * - idle power
     - 7.57% of full load (at most 15%)

Views
-----

``make views`` (97 s) and ``make check-views`` (34 s) ran in the clean
clone on its final database, and the check passed::

  met4: 551 reserved tracks, each 0.90 um wide; 371 cross SRAMs (1113
  crossings), where they must be closed
  met4: 180 reserved tracks open from bottom to top: x = 14.260 to 25.300 um
  (4), x = 713.460 to 1336.300 um (171), x = 2023.540 to 2038.260 um (5)
  VIEW CHECK PASSED

The LEF, both netlists, both SDC files, the SPEF files and the three timing
models are byte for byte those of release 1.0, and the merged GDS has the
same geometry. The views stay in ``build/views``, as ``doc/integration.rst``
describes.
