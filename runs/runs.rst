====
Runs
====

One row per run that reached a stage. Timing is at ss_100C_1v60 in the
``func`` mode with 5% derates and the specification's uncertainties. Before
the clock tree, clocks are ideal and parasitics are the placement estimate.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage
     - WNS / TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - area
   * - :doc:`first_synthesis` (8 bins)
     - 41,135 cells
     - synthesis
     - +1.10 / 0, no wires
     - not run
     - not run
     - not run
     - not run
   * - :doc:`trial_placement` (8 bins)
     - 42,799 cells
     - global placement, before repair
     - -1.21 / -2.01
     - not run
     - not run
     - not run
     - core 2,214.44 x 1,321.92 um
   * - :doc:`trial_placement` (8 bins)
     - 42,799 cells
     - repair and legalization
     - +0.43 / 0
     - not run
     - not run
     - not run
     - 46.0% of core less SRAMs
   * - :doc:`trial_placement` (8 bins)
     - 42,799 cells
     - clock tree, repair, global route
     - +0.20 / 0, propagated clocks
     - not run
     - 1,903
     - not run
     - 46.0%
   * - :doc:`placement_7_bins`
     - 38,406 cells
     - detailed placement
     - +0.17 / 0
     - +0.357 (ideal clocks, slow corner)
     - not run
     - not run
     - 42.4%, 76.0% with SRAMs

   * - :doc:`first_full_pass`, earlier attempt
     - placement of ``a3d8408``
     - detailed route and ECO
     - +0.117 / 0 before the ECO
     - +0.114
     - 2,882 at global route
     - 0
     - not signed off: electrical failed on 14 pins
   * - :doc:`first_full_pass`
     - 38,164 cells
     - sign-off of the routed database and GDS
     - +0.373 / 0, extracted, propagated clocks
     - +0.124 (ff)
     - 1,644 at global route
     - 0
     - 556,813 um^2 of cells, 78.0% with SRAMs
   * - :doc:`second_full_pass`, 470 rows, RTL before packing
     - 38,164 cells
     - detailed route and ECO
     - +0.116 / 0 after the ECO
     - +0.136
     - 2,452 on 1,801 edges
     - 0
     - first layout with the reserved tracks obstructed over the SRAMs
   * - :doc:`second_full_pass`, 470 rows, RTL ``82d336e``
     - 38,009 cells
     - sign-off of the routed database and GDS
     - +0.478 / 0, extracted, propagated clocks
     - +0.128 (ff)
     - routed
     - 0
     - OPEN: mutants, rtl, record
   * - :doc:`second_full_pass`, 469 rows, RTL ``a28735d``
     - 38,187 cells
     - global route
     - +0.290 / 0 after the clock tree
     - +0.150
     - failed: 5,543 on 3,219 edges
     - not run
     - 40 um gaps
   * - :doc:`second_full_pass`, trial with the APB pins east
     - 38,187 cells
     - detailed route and ECO
     - +0.101 / 0 after the ECO
     - +0.125
     - 3,806 on 2,112 edges
     - 0
     - 352 slew misses before the ECO
   * - :doc:`second_full_pass`, ``2d7d440``
     - 38,181 cells
     - sign-off of the routed database and GDS
     - +0.178 / 0, extracted, propagated clocks
     - +0.137 (ff)
     - 3,272 on 2,593 edges at global route
     - 0
     - 561,047 um^2 of cells, 81.0% with SRAMs, 45.9% at the floorplan
   * - :doc:`second_full_pass`, clean clone of ``401dc3f``
     - 38,181 cells
     - ``make signoff`` from synthesis
     - +0.178 / 0, the same netlist byte for byte
     - +0.137 (ff)
     - 3,272 on 2,593 edges
     - 0
     - SIGNOFF OPEN, record passes
   * - :doc:`floorplan_two_rows`, a1
     - netlist of ``401dc3f``
     - global route
     - +0.419 / 0 after the clock tree, +0.279 / 0 at global route
     - +0.150
     - 745 on 530 edges
     - not run
     - two rows of three, APB under the gaps, 45.5%, aspect 1.60
   * - :doc:`floorplan_two_rows`, a2
     - netlist of ``401dc3f``
     - global route
     - as a1
     - +0.150
     - 2,738 on 1,013 edges
     - not run
     - a1 with a region adjustment of 0 in the gaps
   * - :doc:`floorplan_two_rows`, a3
     - netlist of ``401dc3f``
     - global route
     - +0.464 / 0 after the clock tree, +0.251 / 0 at global route
     - +0.150
     - 64 on 61 edges
     - not run
     - APB over four channels, met2 adjustment 0.2
   * - :doc:`floorplan_two_rows`, a4
     - netlist of ``401dc3f``
     - global route
     - +0.380 / 0 after the clock tree, +0.715 / 0 at global route
     - +0.150
     - 578 on 397 edges
     - not run
     - 6 um moved from the west margin to gap 2 (``f7d17f8``)
   * - :doc:`floorplan_three_rows`, run 1
     - netlist of ``401dc3f``
     - global route
     - +0.551 / 0 after the clock tree, +0.748 / 0 at global route
     - +0.150
     - 63 on 62 edges
     - not run
     - three rows of two, 46.1% at the floorplan, aspect 1.50
   * - :doc:`floorplan_three_rows`, run 2
     - netlist of ``401dc3f``
     - global route
     - +0.488 / 0 after the clock tree, +0.847 / 0 at global route
     - +0.150
     - 2 on 2 edges
     - not run
     - three rows of two, 46.0% at the floorplan, aspect 1.46
   * - :doc:`third_full_pass`, first routing of three rows of two (flow of ``fc245b2``)
     - 38,181 cells
     - sign-off of the routed database and GDS
     - +0.893 / 0, extracted, propagated clocks
     - +0.118 (ff)
     - 4 on 4 edges at global route
     - 0
     - 543,005 um^2 of cells, 46.0% at the floorplan, aspect 1.46; rule report missed a trunk net (2.84 um)
   * - :doc:`third_full_pass`, first try of three rows of two in this tree (``db9876c``)
     - 38,181 cells
     - detailed placement, then stopped
     - +0.679 / 0 (ideal clocks)
     - +0.549 (ideal clocks)
     - not run
     - not run
     - stopped when the review found reserved tracks beside the SRAM supply stripes
   * - :doc:`third_full_pass`, trunk cells padded by two sites
     - 38,181 cells
     - routed database, ECO and GDS (work build)
     - +0.840 / 0, flow's extraction after the ECO
     - +0.184, flow's extraction
     - 2 on 2 edges
     - 0
     - rule report missed two trunk nets (3.52 and 2.04 um)
   * - :doc:`third_full_pass`, trunk cells padded by six sites (``9193256``)
     - 38,181 cells
     - routed database, ECO and GDS (work build)
     - +0.841 / 0, flow's extraction after the ECO
     - +0.184, flow's extraction
     - 4 on 4 edges
     - 0
     - rule report clean (1.36 um at most)
   * - :doc:`third_full_pass`, clean clone of ``9193256``
     - 38,181 cells
     - ``make signoff`` from synthesis
     - +0.892 / 0
     - +0.177 (ff)
     - 4 on 4 edges
     - 0
     - antenna failed on 2 nets; every own check passed
   * - :doc:`release_1_0`, ``--release`` on the work build of ``6913619``
     - 38,181 cells
     - sign-off at the release bars
     - +0.892 / 0
     - +0.177 (ff)
     - 4 on 4 edges
     - 0
     - SIGNOFF FAIL: mutants, and record before it was renewed; 28 checks pass
   * - :doc:`release_1_0`, clean clone of ``6913619``
     - 38,181 cells
     - ``make signoff`` from synthesis
     - +0.892 / 0
     - +0.177 (ff)
     - 4 on 4 edges
     - 0
     - SIGNOFF OPEN, mutants open; every own check passes; 545,343 um^2 of cells
   * - :doc:`mutants`, ``tbcheck`` (port checks bound to the SRAM module)
     - RTL
     - sign-off design, bench, coverage
     - not run
     - not run
     - not run
     - not run
     - design FAIL: the bind counts as reaching inside the design; bench and coverage pass
   * - :doc:`mutants`, ``tbgates`` (same bench)
     - synthesis and final netlists of ``6913619``
     - sign-off gatesim
     - not run
     - not run
     - not run
     - not run
     - gatesim pass, 22 of 22
   * - :doc:`mutants`, ``model1`` (checks in the SRAM model, ``1defe27``)
     - RTL
     - sign-off lock, design, bench, mutants, coverage
     - not run
     - not run
     - not run
     - not run
     - all pass; mutants 27 of 30, control 15 of 20
   * - :doc:`mutants`, ``model2`` (``1defe27``)
     - synthesis and final netlists of ``6913619``
     - sign-off gatesim, macros
     - not run
     - not run
     - not run
     - not run
     - both pass, gatesim 22 of 22
   * - :doc:`release_1_0_1`, ``.ci/run`` on a clean clone of ``68a9624``
     - 38,181 cells
     - ``make ci``, to placement and the early sign-off
     - +0.640 / 0 (placed)
     - not run
     - not run
     - not run
     - pass in 21 minutes; mutants 27 of 30
   * - :doc:`release_1_0_1`, clean clone of ``68a9624``
     - 38,181 cells
     - ``make signoff`` from synthesis
     - +0.892 / 0
     - +0.177 (ff)
     - 7 on 7 edges after the last global route (4 after repair)
     - 0
     - SIGNOFF PASS; final DEF and netlist equal to release 1.0; every own check passes
   * - :doc:`release_1_0_1`, ``--release`` on the work build of ``68a9624``
     - 38,181 cells
     - sign-off at the release bars
     - +0.892 / 0
     - +0.177 (ff)
     - 7 on 7 edges after the last global route (4 after repair)
     - 0
     - SIGNOFF PASS, 30 checks, nothing open
   * - :doc:`recovery_baseline`, rebuild of the 1.0.1 layout at ``991e433``
     - 38,181 cells
     - sign-off's clocks, power, slack and electrical checks
     - +0.892 / 0
     - +0.177 (ff)
     - 7 on 7 edges after the last global route
     - 0
     - 545,343 um^2; 141.27 mW (standard cells 66.69, clock 14.60)
   * - :doc:`release_1_1`, tree trials on the 1.0.1 placement (23 settings)
     - 38,181 cells
     - clock tree only, placement estimate
     - not judged
     - not judged
     - not run
     - not run
     - clock power on the workload 15.16 mW with the 1.0.1 settings, 13.04
       with buf_4 leaves of 40 sinks and a 0.235 ns slew aim
   * - :doc:`release_1_1`, scan order trials on the 1.0.1 placement
     - 38,181 cells
     - clock tree and scan order, placement estimate
     - +0.485 as placed; -0.527 ordered by leaf position, +0.457 nearest
       first
     - +0.097 as placed, +0.123 nearest first
     - not run
     - not run
     - leaf changes along the chains 3,057 to 469; flop-to-flop wiring 164 to
       122 mm
   * - :doc:`release_1_1`, run E (placement repair kept)
     - 38,181 cells
     - routed, sign-off's clocks, power, slack and electrical checks
     - +0.502 / 0
     - +0.114 (ff)
     - 7 on 7 edges
     - 0
     - 533,922 um^2; standard cells 63.75 mW, clock 12.73
   * - :doc:`release_1_1`, run F (no placement repair kept, failing paths
       only)
     - 38,181 cells
     - routed, same checks
     - +0.433 / 0
     - +0.128 (ff)
     - 29 edges by 34 tracks
     - 0
     - 525,329 um^2; standard cells 63.89 mW, clock 12.80
   * - :doc:`release_1_1`, run G1 (placement repair to the SDC's slew)
     - 38,181 cells
     - routed
     - +0.465 / 0 (flow)
     - +0.142 (ff, flow)
     - 31 edges by 35 tracks
     - 0
     - 4,095 repair buffers against 3,980 in F; not signed off
   * - :doc:`release_1_1`, run G2 (placement priced for power)
     - 38,181 cells
     - routed, sign-off's clocks, power, slack and electrical checks
     - +0.477 / 0
     - +0.120 (ff)
     - 12 on 12 edges
     - 0
     - 524,596 um^2; standard cells 63.10 mW, clock 11.74; slew fails on 2
       pins (0.83 ns) after the antenna reroute
   * - :doc:`release_1_1`, run G3 (G2 with power recovery on global
       routes)
     - 38,181 cells
     - routed, sign-off's clocks, power, slack and electrical checks
     - +0.453 / 0
     - +0.116 (ff)
     - 12 on 12 edges
     - 0
     - standard cells 62.90 mW, clock 11.75; 4 SRAM input pins over the
       ECO's 0.55 ns on the flow's extraction (sign-off passes them)
   * - :doc:`release_1_1`, run G4 (G3 with guarded recovery and exact
       extraction in the ECO)
     - 38,181 cells
     - routed, same checks
     - +0.408 / 0
     - +0.120 (ff)
     - 11 edges by 12 tracks
     - 0
     - 523,700 um^2; standard cells 62.98 mW, clock 11.75; no pin over the
       ECO's slew target
   * - :doc:`release_1_1`, clean clone of ``b94df4a`` (G4 with the 0.09 ns
       hold margin)
     - 38,181 cells
     - ``make signoff`` from synthesis
     - +0.408 / 0
     - +0.149 (ff)
     - 11 edges by 12 tracks
     - 0
     - SIGNOFF PASS, 29 checks; 523,777 um^2, standard cells 62.98 mW, clock
       11.75; own checks: floorplan (one register 3 um into a channel) and
       rule report (4.76 um of pin access on a trunk net of four pins) missed
   * - :doc:`release_1_1`, ``.ci/run`` on a clean clone of ``6285643``
     - 38,181 cells
     - ``make ci``, to placement and the early sign-off
     - +0.352 / 0 (placed)
     - not run
     - not run
     - not run
     - pass in 16 minutes; mutants 27 of 30
   * - :doc:`release_1_1`, clean clone of ``6285643``
     - 38,181 cells
     - ``make signoff`` from synthesis
     - +0.507 / 0
     - +0.142 (ff)
     - 26 edges by 27 tracks after the last global route
     - 0
     - SIGNOFF PASS, 29 checks; every own check passes; 523,988 um^2,
       standard cells 63.02 mW, clock 11.80
   * - :doc:`release_1_1`, ``--release`` on the work build of ``3c6ec04``
     - 38,181 cells
     - sign-off at the release bars
     - +0.507 / 0
     - +0.142 (ff)
     - 26 edges by 27 tracks
     - 0
     - SIGNOFF PASS, 30 checks; pending holds two aims of our own

   * - :doc:`eco1`, first ECO on the 1.1 database
     - 37,836 cells (patched RTL)
     - ECO: placement estimate repair, one detailed route
     - +0.507 / 0 (sign-off)
     - +0.143 (ff)
     - incremental
     - 0
     - 230 cells added; slew 0.99 ns on new nets, 31 pins over 0.75 ns
   * - :doc:`eco1`, repair on routed wires at 0.55 ns
     - 37,836 cells
     - ECO with three routed repair rounds
     - +0.403 / 0 (flow)
     - +0.170 (flow)
     - incremental
     - 0
     - 291 cells added (over 250); 13 pins still over 0.55 ns
   * - :doc:`eco1`, 0.65 ns, only changed cells rerouted
     - 37,836 cells
     - ECO, four rounds
     - +0.507 / 0 (sign-off)
     - +0.144 (ff)
     - incremental
     - 0
     - 235 cells added; one ``buf_8`` leaf: 164 ps at tt, over 150
   * - :doc:`eco1`, flops first, two ``buf_4`` leaves
     - 37,836 cells
     - ECO, three rounds
     - +0.507 / 0 (sign-off)
     - +0.142 (ff)
     - incremental
     - 0
     - 214 cells added; leaves 139.3 ps at tt
   * - :doc:`eco1`, clean clone of ``828a320``
     - 37,836 cells
     - ``make signoff`` of 1.1 and the ECO
     - +0.507 / 0
     - +0.142 (ff)
     - incremental
     - 0
     - SIGNOFF PASS for both; 213 cells added; the target's last line
       failed on a ``tail`` option
   * - :doc:`eco1`, clean clone of ``85551f1``
     - 37,836 cells
     - ``make signoff`` of 1.1 and the ECO
     - +0.507 / 0
     - +0.142 (ff)
     - incremental
     - 0
     - SIGNOFF PASS for both, 525,057 um^2, standard cells 63.09 mW;
       two own rows open on the ECO database
   * - :doc:`eco1`, ``.ci/run`` on a clean clone of ``9f19628``
     - 38,181 cells (1.1)
     - ``make ci``, with the ECO's copy, testbench and unit bench
     - +0.352 / 0 (placed)
     - not run
     - not run
     - not run
     - pass in 13 minutes; mutants 27 of 30
   * - :doc:`eco1`, ``.ci/run`` on a clean clone of ``199cc76``
     - 38,181 cells (1.1)
     - ``make ci``, with the ECO's written design file
     - +0.352 / 0 (placed)
     - not run
     - not run
     - not run
     - pass in 12 minutes
   * - :doc:`eco1`, ``make eco-gds`` on a clean clone of ``52238f6``
     - 37,836 cells
     - 1.1 and the ECO to GDS, no sign-off
     - not read
     - not read
     - incremental
     - not run
     - same ECO netlist, patch and final DEF as the signed-off run;
       the same target on ``199cc76`` stopped with no rule for the SRAM
       Liberty copy
   * - :doc:`eco1`, ``--release`` of both on the work build
     - 37,836 cells
     - sign-off at the release bars
     - +0.507 / 0
     - +0.142 (ff)
     - incremental
     - 0
     - SIGNOFF PASS for both (30 and 31 checks, ``record`` 19 of 19
       figures each)
   * - :doc:`release_1_3`, first insertion of the spares (work build)
     - 37,836 cells, 880 spares
     - detailed placement
     - not read
     - not read
     - not run
     - not run
     - stopped: padding check failed on ten spare tie cells one site from a
       padded neighbour; spares now keep two empty sites each side
   * - :doc:`release_1_3`, first containment check (work build)
     - 37,836 cells, 880 spares
     - detailed placement
     - not read
     - not read
     - not run
     - not run
     - stopped by the containment check on the six SRAM tie cells beside
       the SRAMs; ties on SRAM and port nets are now allowed
   * - :doc:`release_1_3`, first build with spares (work build)
     - 37,836 cells, 880 spares
     - sign-off and own checks
     - +0.516 / 0
     - +0.141 (ff)
     - 0 (33 edges over adjusted capacity, all with free tracks)
     - 0
     - SIGNOFF FAIL: ``clocks`` at 140 ps (153.2 ps), ``record``; rule
       report: a trunk net 3.39 um off met3 and met4
   * - :doc:`release_1_3`, clock leaf trial, stock tree, slew aim 0.235 ns (no spares)
     - 37,836 cells
     - routed, sign-off's clocks, slack and power
     - +0.487 / 0
     - +0.117 (ff)
     - not read
     - 0
     - clock pins 144.6 ps, clock power 11.60 mW
   * - :doc:`release_1_3`, clock leaf trial, aim 0.235 ns, leaves over 0.205 ns upsized (no spares)
     - 37,836 cells
     - routed, sign-off's clocks, slack and power
     - +0.439 / 0
     - +0.126 (ff)
     - not read
     - 0
     - 135.7 ps, 12.20 mW
   * - :doc:`release_1_3`, clock leaf trial, aim 0.22 ns, leaves held to 0.200 ns (D1) (no spares)
     - 37,836 cells
     - routed, sign-off's clocks, slack and power
     - +0.352 / 0
     - +0.121 (ff)
     - not read
     - 0
     - 147.6 ps (one leaf routed 1.63 times its span), 11.88 mW
   * - :doc:`release_1_3`, clock leaf trial, D1 with wire-heavy leaves held to 0.150 ns (F) (no spares)
     - 37,836 cells
     - routed, sign-off's clocks, slack and power
     - +0.426 / 0
     - +0.116 (ff)
     - not read
     - 0
     - 130.9 ps, 11.93 mW; chosen
   * - :doc:`release_1_3`, build with the leaf stage (work build)
     - 37,836 cells, 880 spares
     - clock tree
     - not read
     - not read
     - not run
     - not run
     - stopped by the containment check: a repair buffer moved into east
       channel 1 by the setup repair's cell moves
   * - :doc:`release_1_3`, clean clone of ``3480a2b``
     - 37,836 cells, 880 spares
     - ``make signoff``
     - +0.425 / 0
     - +0.142 (ff)
     - 0 (33 edges over adjusted capacity, all with free tracks)
     - 0
     - SIGNOFF PASS, 534,692 um^2, standard cells 63.55 mW, clock pins
       131.3 ps; seven own checks pass
   * - :doc:`release_1_3`, ``.ci/run`` on a clean clone of ``3480a2b``
     - 37,836 cells, 880 spares
     - ``make ci``
     - +0.429 / 0 (placed)
     - not run
     - not run
     - not run
     - pass in 13 minutes; mutants 27 of 30
   * - :doc:`release_1_3`, ``.ci/run`` on a clean clone of ``527a244``
     - 37,836 cells, 880 spares
     - ``make ci``
     - +0.429 / 0 (placed)
     - not run
     - not run
     - not run
     - pass in 12 minutes
   * - :doc:`release_1_3`, ``.ci/run`` on a clean clone of ``8332113``
     - 37,836 cells, 880 spares
     - ``make ci``
     - +0.429 / 0 (placed)
     - not run
     - not run
     - not run
     - pass in 13 minutes
   * - :doc:`release_1_3`, ``.ci/run`` on a clean clone of ``e5d49d9``
     - 37,836 cells, 880 spares
     - ``make ci``
     - +0.429 / 0 (placed)
     - not run
     - not run
     - not run
     - pass in 15 minutes, after the flow tidy-up
   * - :doc:`eco2`, first route: spares bound by wire length alone
     - 1.3 layout and 58 spares
     - ECO routed, sign-off without bench
     - +0.425 / 0
     - +0.141
     - not run (no global route)
     - 0 (sign-off DRC); 80 pins over the slew limit at ss
     - cell area 534,692 um2, no cell added
   * - :doc:`eco2`, reach limit and fanout of six
     - 1.3 layout and 64 spares
     - ECO routed, sign-off timing and layout checks
     - +0.425 / 0
     - +0.143
     - not run
     - not run; 56 pins over the slew limit at ss
     - cell area 534,692 um2
   * - :doc:`eco2`, four rounds of rebinding (round 2 kept), work build of
       ``912e672``
     - 1.3 layout and 70 spares
     - ECO final, full sign-off
     - +0.425 / 0
     - +0.142
     - not run
     - 0 (sign-off DRC); 35 pins over the slew limit at ss
     - cell area 534,692 um2, no cell added
   * - :doc:`eco2`, ``make signoff SIGNOFF_ARGS=--record`` on a clean
       clone of ``912e672``
     - 37,836 cells and 880 spares; ECO: 70 spares used
     - 1.3 and ECO final, full sign-off of both
     - +0.425 / 0 (both)
     - +0.142 (both)
     - not run
     - 0 (sign-off DRC of both); ECO: 35 pins over the slew limit at ss,
       listed
     - cell area 534,692 um2 (both), 44 minutes
   * - :doc:`eco2`, routing trials in scratch sessions of the 1.3 layout
       (router left free; held wiring; two and three passes; one net a
       pass; pins kept clear)
     - 1.3 layout and one to 68 spares
     - ECO route only, wiring compared with 1.3
     - not timed
     - not timed
     - not run
     - 0 to 1,188 violations left; via3 and met4 changed in the first
       trials (see the record's failures)
     - no cell added
   * - :doc:`eco2`, ``.ci/run`` on clean clones of ``bf1dd5e``,
       ``ea634d4`` and ``194abd3``
     - 37,836 cells, 880 spares
     - ``make ci``, with ``make eco-bench``
     - +0.429 / 0 (placed)
     - not run
     - not run
     - not run
     - pass in 13, 13 and 14 minutes
   * - :doc:`trunk_stacks`, work builds of release 1.5 before and after
       the via stacks at the trunk pins
     - 38,281 cells from synthesis, 880 spares
     - final and GDS; after: sign-off routing, antenna, clocks, LVS and DRC
     - +0.351 before, +0.354 after (flow's extraction, both corners)
     - +0.137 (both)
     - 0 (12 edges over adjusted capacity, all with free tracks)
     - 0 (router); after: 0 (sign-off DRC)
     - rule report: 2.71 um on the worst trunk net before (failed), 0.00 um
       after; clock pins 133.97 ps at sign-off
   * - :doc:`release_1_5`, ``make signoff SIGNOFF_ARGS=--record`` on a
       clean clone of ``3984869``
     - 38,281 cells from synthesis, 1,798 spares
     - final and GDS, full sign-off and own checks
     - +0.403 (sign-off, ss, func)
     - +0.114
     - 651 congested edges at the spares' insertion, none near the
       registers of the control units
     - 0 (sign-off DRC)
     - SIGNOFF FAIL on the standard-cell power goal (64.383 mW against
       64.0), all else passing; 49 minutes
   * - :doc:`release_1_5_1` (attempt D), ``make signoff`` on a clean clone
       of ``4739947``
     - 38,281 cells from synthesis, 1,798 spares
     - final and GDS, full sign-off and own checks
     - not kept
     - not kept
     - not read
     - 0 (sign-off DRC)
     - SIGNOFF PASS (30 passed), but the spare report missed on the final
       layout (``u_apb.address`` 6 of 11, ``u_apb.write_data`` 14 of 16
       taps), which led to the port-fed taps; its folder was replaced by
       the next clean clone before its figures were copied
   * - :doc:`release_1_5_1`, ``make signoff SIGNOFF_ARGS=--record`` on a
       clean clone of ``466bb9e``
     - 38,281 cells from synthesis, 1,830 spares
     - final and GDS, full sign-off and own checks
     - +0.357 (sign-off, ss, func)
     - +0.104
     - 674 congested edges at the spares' insertion, none near the
       registers of the control units
     - 0 (sign-off DRC)
     - SIGNOFF PASS, every own check passing; standard-cell power 63.860
       mW; 28 of 29 trunk pins by via stack; 22 minutes
   * - :doc:`release_1_5_2`, first layout, work build (flow of ``466bb9e``)
     - 38,314 cells from synthesis, 1,829 spares
     - final and GDS, full sign-off and own checks
     - +0.258 (sign-off, ss, func)
     - +0.127
     - not kept
     - 0 (sign-off DRC)
     - SIGNOFF FAIL on the setup goal and on clock pin slew at typical
       (140.95 ps), own checks missed the sequencer region (2 registers)
       and one tap of ``u_sequencer.burst_number``; 63.892 mW
   * - :doc:`release_1_5_2`, second layout, work build (box held through
       detailed placement, routed ECO)
     - 38,314 cells from synthesis
     - final and GDS, full sign-off
     - +0.461 (sign-off, ss, func)
     - +0.113
     - not kept
     - 0 (sign-off DRC)
     - SIGNOFF FAIL on standard-cell power (64.530 mW, clock network 12.98
       mW) and on the crossing check (chain 7 ended on a synchronizer's
       middle stage); dropped
   * - :doc:`release_1_5_2`, ``make signoff SIGNOFF_ARGS=--record`` on a
       clean clone of ``e28b657``
     - 38,314 cells from synthesis, 1,842 spares
     - final and GDS, full sign-off and own checks
     - +0.476 (sign-off, ss, func)
     - +0.126
     - 666 congested edges at the spares' insertion, none in the plan's
       peak
     - 0 (sign-off DRC)
     - SIGNOFF PASS, every own check passing; standard-cell power 63.916
       mW; 23 of 24 trunk pins by via stack; 20 minutes
   * - :doc:`apb_wait_states`, ``make signoff`` on a clean clone of
       ``64975a3`` (reads bench with the bound of 13 wait states)
     - 38,314 cells from synthesis, 1,842 spares
     - final and GDS, full sign-off and own checks
     - +0.476 (sign-off, ss, func)
     - +0.126
     - the layout of ``e28b657`` (final DEF ``685dbed2dda051d7``)
     - 0 (sign-off DRC)
     - SIGNOFF PASS (31 passed, record 20 of 20), every own check
       passing; 14 minutes
   * - :doc:`release_1_5_2`, work build of ``ceb727a`` (shared row list of
       the placement hooks), ``make signoff`` there and again at
       ``90fcb1e`` (the bench's exact bound)
     - 38,314 cells from synthesis, 1,842 spares
     - final and GDS, full sign-off and own checks
     - +0.476 (sign-off, ss, func)
     - +0.126
     - the layout of ``e28b657`` (final DEF ``685dbed2dda051d7``)
     - 0 (sign-off DRC)
     - SIGNOFF PASS (31 passed, record 20 of 20) both times, every own
       check passing; 11 minutes each

The placed layout of :doc:`placement_7_bins` is ``brx_placed.png``, the
routed layout of :doc:`release_1_5_2`, with its spare cells framed, is
``brx_routed.png`` (``make picture``), that of :doc:`release_1_5_1`
``brx_routed_1_5_1.png`` (``make picture`` at ``466bb9e``), its leaf clusters
``brx_clock_leaves.png`` and those of :doc:`release_1_5`
``brx_clock_leaves_1_5.png`` (``make leaf-picture``), and that of :doc:`eco1`, with its new
cells framed, is ``eco1_routed.png`` (made by ``make picture-eco1`` at
``85551f1``). That of :doc:`eco2`, with the spare cells that the patch uses
framed, is ``eco2_routed.png`` (``make picture-eco2``).
