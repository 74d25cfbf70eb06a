=============
Design review
=============

The plan was reviewed before design work by readers who had no part in it
and were given only the requirements and the plan. They worked concrete
cases through it and reported faults that they could show. A second reading
of the plan added six more cases (S1 to S6). Every case below held for the
plan as first written. The floorplan was later redrawn as three rows of two
around a centre column, and the revised section was read in the same way by
a reader who had no part in it (F1 to F7). The plan for release 1.1, which
recovers power and area on the frozen RTL, was read against the flow, the
constraints, the run records and a clean-clone sign-off of release 1.0.1
(P1 to P4). The plan of release 1.2, which adds the NO_ACK count as ECO 1
on the signed-off 1.1 database, was read against the requirements and the
1.1 design (E1 to E4). The plan of release 1.3, a respin with ECO 1 in the
RTL and spare cells for metal-only changes, was read against the
requirements, the flow's hooks, the scan checks and the run records; its
four cases have a table of their own below (S1 to S4 of that table). Each
row names the fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The UW detector and all processing in a 330 um middle band came to
       81% density (87% after the pin-edge blockages) while the south band
       sat near 10%.
     - high
     - The detector moves to the south band beside the symbol pins. The
       middle band keeps the port 1 registers and processing, the north
       band is a pin channel, and the bands are sized from their contents.
     - density per band at the trial placement (runs/)
   * - R2
     - The angle of the sum of lags 1 to 4 is 2.481 times the phase step,
       so a 62.5 kHz residual read as 155 kHz and the header decode failed.
     - high
     - The lag angle is divided by the weighted mean lag, 650 / 262.
     - processing model's table, testbench run ``doppler`` at bin
       centres, half-bin offsets and plus and minus 500 kHz
   * - R3
     - A shifted 0 reaching the second stage of a reset synchronizer
       reset the whole domain and cleared the chains.
     - high
     - The reset synchronizers pass the port reset through in test mode,
       and the resets are held inactive in shift.
     - scan shift simulation through every chain
   * - R4
     - A core reset alone left an APB readback waiting, or returned zero
       data as if valid. An APB reset alone could raise the interrupt
       twice or not at all.
     - high
     - Core-backed accesses complete at once with an error while the core
       is in reset. Both halves of each handshake reset together from
       either side's reset. The lock lives with the buffer roles.
     - testbench runs ``core_reset`` and ``apb_reset``, each reset alone
       in mid-traffic with an access in the first cycle after it
   * - R5
     - The held buffer lagged the results by one burst, so the last burst
       of a window was never readable, and a lock kept the wrong burst.
     - high
     - Processing becomes held when its results are issued, or free if
       the lock is held. The sequencer grants the lock and reports the held
       burst's number.
     - testbench run ``readback`` (every burst read back, lock and unlock
       across burst ends), ownership assertions in the sequencer
   * - R6
     - The frequency pass read past the role change, and its read guard
       stalled for every UW that started at ring index 961 or later.
     - high
     - Every step uses the buffer number and UW start copied at its start.
       The guard counts from the UW start modulo the ring.
     - testbench run ``ring`` (UW at and near the ring wrap), read-guard
       assertion in processing, the SRAM model's port check in every run
   * - R7
     - A burst ending on the first symbol of a word waited for the next
       symbol, so a closing window or a pause dropped it or broke the
       turnaround.
     - medium
     - Every symbol is written into its half word as it is taken.
     - testbench runs ``ring`` and ``window`` (odd and even starts, window
       closing and sym_valid pausing after the last header symbol)
   * - R8
     - A fixed reserved met4 index crossed 6 to 12 pins of every macro at
       any offset.
     - high
     - One track in each group of four is reserved, index 3 unless a pin
       conflicts. The floorplan script derives the pattern from the macro
       LEF and the macro positions.
     - reserved-track check in the floorplan check (CI) and the rule
       report on the routed database
   * - R9
     - About 165 nets between bands against about 180 tracks in 15 um
       gaps, before straps and clocks.
     - medium
     - Gaps and margins sized from a count of crossing nets and the global
       route: margins of 35 and 49 um, gaps of 49.2 um after 40 um gaps
       failed on one placement of the frozen RTL. Readback uses port 1, so
       dout0 is unrouted.
     - crossing-net count and global-route overflow
       (runs/second_full_pass.rst)
   * - R10
     - The unit table summed above the 39,000 cells the outline was sized
       on, and the plan's own rule picked 7 bins, not 8.
     - medium
     - DOPPLER_BINS is set from the measured count of the first synthesis,
       and the outline from the measured area.
     - cell count per unit of the first synthesis (runs/)
   * - R11
     - The 46% utilization figure was ambiguous between two formulas.
     - medium
     - The specification names the formula. The floorplan check prints it
       beside the sign-off figure.
     - floorplan check (CI)
   * - S1
     - Burst B follows burst A with no gap. B is detected while A's
       header pass runs, and the latched buffer and UW start move to B, so
       A is decoded from B's buffer.
     - high
     - Processing copies the buffer number, UW start and bin when it
       starts and uses only that copy. The next start waits for the end of
       the current processing.
     - testbench run ``back_to_back``
   * - S2
     - The window closes with 60 UW symbols in the detector. Its gated
       clock freezes them, and at the next arming four arbitrary symbols
       complete a false detection that hides the real burst.
     - high
     - Arming and every change of capture buffer flush the detector, and
       a window counts only when its 64 symbols were all taken since.
     - testbench run ``window`` (window closed after 60 UW symbols),
       detector unit test
   * - S3
     - After a core reset alone the core rearms with reset thresholds,
       while software reads back the programmed ones.
     - high
     - After either reset the whole configuration is sent to the core
       again, and the core stays disarmed until it has arrived.
     - testbench run ``core_reset``
   * - S4
     - One domain's reset cleared handshake flops asynchronously while
       the other domain was sampling them.
     - medium
     - A foreign reset is caught, synchronized and applied as a
       synchronous clear, and incoming requests pass more synchronizer
       stages than that clear.
     - testbench run ``apb_reset`` (APB resets during readbacks at several
       phases), crossing check at sign-off
   * - S5
     - sym_ready was undefined while disarmed, so the front end could
       back up and never drain.
     - medium
     - Outside reset the port keeps taking symbols at the full rate and
       discards them while disarmed. Its handshake register is on the
       always-on clock.
     - testbench run ``idle``
   * - S6
     - With the lock held, the results of a later burst describe a burst
       that is not in the held buffer.
     - medium
     - Results always update and always raise the interrupt, and carry
       the burst number and a kept flag. The held buffer matches only
       kept results.
     - testbench run ``readback`` (lock held over a burst)
   * - F1
     - The reserved index was chosen against the SRAMs' met4 signal pins
       only, so reserved tracks came within spacing of the macros' met4
       supply stripes, the grid's only way into an SRAM.
     - high
     - The macro placement counts every met4 pin of the macro, supply
       stripes included, when it chooses the reserved index (50 groups off
       index 3).
     - floorplan of the signed-off layout, rule report, LVS and IR drop at
       sign-off
   * - F2
     - The feed points were given at x = 2,137.54 um, outside a die of
       2,049.76 um, left over from an earlier outline.
     - medium
     - The feed points are copied from the grid by a script, and the flow
       stops where the sign-off configuration differs from the grid.
     - ``make check-power-sources`` ahead of ``early`` and ``signoff``, IR
       drop at sign-off
   * - F3
     - The plan said the SRAM view obstructs met4 only under its own
       shapes. It obstructs nearly the whole macro, and the SRAMs' met4 lies
       under the reserved tracks that cross them, so chip routes there would
       short.
     - medium
     - The plan states that reserved tracks cross the block from edge to
       edge only outside the SRAM columns, and the block's LEF obstructs
       them across each SRAM.
     - ``make check-views`` (met4 openings against the reserved-track
       pattern and the macro outlines), integration notes
   * - F4
     - The widths in the table added up to 1.04 um more than the core.
     - low
     - The sizes are taken from the placed columns (margins 17.71 and
       17.99 um, centre column 625.78 um).
     - floorplan log of the signed-off layout
   * - F5
     - The tracks per gcell given for the channels did not match their
       stated 75% use.
     - low
     - The plan gives the router's own capacity and each channel's use at
       its busiest cut.
     - global route of the signed-off layout
   * - F6
     - The text allowed APB pins on the north edge.
     - low
     - All 85 APB pins are stated to lie on the south edge.
     - pin sides in the floorplan check, ``make check-views``
   * - F7
     - 24 result pins at two met3 tracks need 31.6 um, more than the
       29.62 um north channel.
     - low
     - Their pin range reaches into the die margin above the core.
     - pin placement of the signed-off layout, floorplan check
   * - P1
     - The plan let every net but the SRAM pins and clocks go to the
       library's slew limits. Sign-off holds every pin to the SDC's 0.75 ns
       and reads long nets about a third slower than the flow.
     - high
     - The slew targets stay (0.75 ns in the SDC, 0.55 ns in the ECO, the
       27% margin of the design repairs). The savings come from when and on
       what the repairs run.
     - ``runs/recovery_baseline.rst`` (repair cells by stage and reason),
       sign-off's slew check on the 1.1 layout (``runs/release_1_1.rst``)
   * - P2
     - The skew baseline at ss was read on the flow's single extraction
       (0.500 ns); on max RC it is 0.579 ns, with SRAM clock pins earliest
       and latest, so 0.12 ns is left.
     - high
     - The skew check extracts the final database with the kit's max,
       nominal and min RC rules and times each corner on its own.
     - ``make clock-skew``, seen to fail on a 0.3 ns bound and on a missing
       or wrong-corner SPEF, on the 1.0.1 and 1.1 layouts
   * - P3
     - The hold-buffer baseline was 705, not 663, and the flow's margin
       over sign-off came from one worst path on an older tree.
     - high
     - The 705 are split by stage and by scan and functional paths. Scan
       chains are ordered by clock leaf after the tree. The margin is 90 ps:
       the largest gap between the flow's extraction and sign-off's min RC,
       measured endpoint by endpoint in both modes on the first routed
       layout of the new flow (74 ps), and an allowance of 16 ps.
     - ``runs/recovery_baseline.rst``, ``make hold-margin``, sign-off hold at
       ff in both modes
   * - P4
     - Moving ``clk`` to another edge fails the floorplan check and gains
       little: the nets from ``clk`` to the root gates carry about 2% of the
       clock wire capacitance.
     - medium
     - ``clk`` stays on the west edge, and clock power is sought at the
       leaves.
     - floorplan check on the 1.1 layout
   * - E1
     - The base synthesis gates enables shared by four or more bits, and the
       16 count bits share one. A copied D cone on an ungated leaf would
       then count on every ``pclk`` edge, and a copied gate has no test
       enable, so the ``pclk`` chain would stop in shift.
     - high
     - The ECO's synthesis runs the base script with the count named under
       ``set_clock_gating -except``. Before the cones are copied, every new
       register must be clocked straight from a clock port, and the paired
       comparison of the two netlists covers clock pins as well as D cones.
       On this RTL the base script without the exception also left the count
       ungated (the same netlist), so the exception stands as a guard.
     - the ECO's register comparison (fails on a count clocked through a
       gate), sign-off ``equiv`` and ``frozen`` on the ECO database, scan
       shift through the 257 flops of the ``pclk`` chain, all at release 1.2
       (``runs/eco1.rst``)
   * - E2
     - No 1.1 ``pclk`` leaf can take 16 more sinks: its ``buf_4`` leaves read
       137 to 148 ps at typical against sign-off's 150 ps.
     - high
     - The 16 flops are legalized first, as one cluster, and get two new
       ``buf_4`` leaves of eight from the branch above the nearest leaf,
       listed under ``except``. One ``buf_8`` for all 16 read 164 ps. The
       two leaves read 139.6 ps at typical, under sign-off's 150 ps but over
       the 135 ps aim, which stays open (``leaf_slew``).
     - sign-off ``clocks`` and ``frozen`` on the ECO database, ``make
       eco-readings`` (new leaves, parent net and ``pclk`` spread before and
       after), the skew check
   * - E3
     - Upsizing a locked start cell on the ``presetn`` reset branch or the
       ``scan_en`` branch, which gain 16 pins each, overlaps its neighbours
       or its padding, and an unlocked one moves in legalization.
     - medium
     - Every start cell is locked and held from resizing during the ECO;
       repair works on the touched nets alone and adds buffers (two on each
       branch).
     - sign-off ``frozen`` (0 cells moved, 0 resized), placement check and
       rule report on the ECO database
   * - E4
     - No planned test reaches the count's wrap or a read at the update
       edge: 65,536 results take about 2 s of simulated time.
     - medium
     - A unit testbench of ``brx_apb`` drives the result handshake 65,537
       times with ACK = 0 and checks the step from 0xFFFF to 0 and a read
       at the update edge. It runs as an extra bench of the ECO's sign-off
       and in CI.
     - ``tests/unit/apb/brx_apb_tb.sv`` (fails on a read that shows the
       updated value, on a count that stops at 0xFFFF), sign-off ``mutants``
       and ``coverage`` of ``brx`` since release 1.3 (of ``brx-eco1`` at 1.2),
       ``make unit-bench`` in CI

Release 1.3 plan
================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Spare flops inserted before global placement stop the first
       placement, whose hook traces every flop with a scan pin to a clock
       port, and would otherwise be stitched into chains. The scan shift
       and floorplan checks count every scan flop, so 96 spares in no chain
       miss in both. A dont_touch spare flop stops the tree builder, and the
       flow sets FIRM cells back to PLACED after global placement.
     - high
     - The spares are inserted after global placement
       (``flow/spare_cells.tcl``) and LOCKED. The gates are dont_touch, the
       flops are not. The first placement's hook, the scan restitch, the
       floorplan check, the scan shift check and the CI layout check find a
       spare by query, as a flop whose clock pin is tied to a constant, and
       count it apart. A tied flop in a chain, or an untied one outside, is
       a miss.
     - CI flow through global placement with the spares, the scan shift and
       floorplan checks on the 1.3 database, a tied flop put into a chain
       as the failing input of both checks
   * - S2
     - Folding the ECO 1 test patch whole keeps its hunk in
       ``tb/brx_tb.sv``, which points the vectors at ``build/eco1/src``;
       that folder goes with the ECO targets, so every run would read empty
       vectors.
     - medium
     - The testbench is folded without that hunk, and the unit testbench
       runs from ``tests/unit/apb``.
     - ``signoff run --only lock,design,bench`` on the folded tree with the
       ECO 1 RTL (all twelve runs pass), and every CI run since
   * - S3
     - The timer's clock test cannot replace the name guard of the power
       recovery: it returned 0 on a clock buffer, and the tree's ``buf_4``
       leaves pass the master filter, so a lightly loaded leaf steps down
       to ``buf_2`` and reads about 220 to 245 ps at typical.
     - medium
     - Clock cells are found by tracing the tree from the clock source
       ports (``flow/clock_tree.tcl``). On the 1.1 database the traced set
       holds all 752 tree builder cells, at CTS, global route and final,
       and the 11 clock gates besides. With no guard at all the recovery
       would have resized 540 tree cells there; with the trace it resizes
       none, the same 50 cells as the name guard.
     - ``scripts/clock_tree_census.tcl`` on the 1.1 database (fails on a
       tree cell cut off the trace), sign-off's clock slew check at the
       tightened 140 ps
   * - S4
     - A uniform grid cannot carry a change of ECO 1's size where such
       changes land: about four grid groups lie within 150 um of the APB
       registers, with 8 spare flops and 4 XOR gates.
     - medium
     - Eight extra groups, each with twice a grid group's logic and three
       XOR functions, sit round the APB and sequencer registers. The
       insertion stops if the spares within 200 um of the APB registers'
       mean place hold fewer than 16 flops, 16 XOR or XNOR gates, 100 other
       gates or two clock buffers.
     - count of spare kinds within 200 um of the APB registers on the 1.3
       database (``runs/release_1_3.rst``)

Release 1.4 plan
================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The bench already has the twelve runs that sign-off allows, so a
       thirteenth run fails the design check. The ``no_ack`` run and the
       unit testbench write to NO_ACK and expect the count to stay, so both
       fail once a write clears it, and the mutant check with them.
     - high
     - No run is added. The interrupt and the clear go into the ``no_ack``
       run, whose writes to NO_ACK now expect the clear, as does the end of
       the unit testbench's wrap case (``eco/eco2_test.patch``).
     - ``signoff run --only design,bench`` on the patched copy (twelve
       runs pass; on the 1.3 RTL ``registers`` and ``no_ack`` fail),
       ``make eco-bench`` in CI, the ECO's whole sign-off
   * - M2
     - A reference netlist with the count behind a new clock gate cannot be
       built from spares: mapping only the D cone onto the 1.3 flops makes
       the count advance on every ``pclk`` edge.
     - high
     - The reference keeps the count out of clock gating
       (``set_clock_gating -except``, the one difference from the base
       script), and the register comparison stops the ECO where a changed
       or new register has other clocking. The 1.3 count is ungated.
     - the register comparison (``clocks.txt``), sign-off ``equiv`` of the
       ECO layout against the reference, the ``no_ack`` run
   * - M3
     - Rerouting whole rejoined nets on met1 to met3 removes their met4 and
       via3 shapes. A branch tapped on a piece that reaches the driver only
       through met4 leaves the new gate on a floating piece at met3 etch.
     - high
     - Every net near the change that it does not touch is held as special
       wiring in the router's session, via3 is closed near the change, and
       the router's wiring of the changed nets alone is spliced into the
       start (``flow/eco2_route.tcl``, ``scripts/eco_wiring.py``). A net
       with met4 wiring meets the patch at one spare ``clkbuf_4`` beside its
       driver, and the binder rejects a spare whose nearest wiring of a net
       is not on the piece that reaches the driver through met1 to met3.
     - sign-off ``frozen`` (layers via3, met4, via4, met5) and
       ``antenna``, ``make eco-wiring`` (every new pin reaches its driver
       through met1 to met3), hold at ff in both modes
   * - M4
     - Software that writes ones to unlisted IRQ_ENABLE bits (the 1.3
       testbench writes 0xFFFF) now enables the NO_ACK interrupt.
     - low
     - The integration notes state the case and what such software must
       write.
     - ``doc/integration.rst`` (Release 1.4), the ``registers`` and
       ``no_ack`` runs with each enable setting
   * - M5
     - Extra benches count for coverage and mutants but not at a release,
       and the 1.3 draws stand one above their bars.
     - low
     - Both draws must meet their bars with the top-level runs alone. The
       unit testbench adds the two meetings at one ``pclk`` edge on top.
     - ``--release`` on ``signoff/brx_eco2.toml``, and the draws repeated
       with the extra benches left out (same figures)

Release 1.5 plan
================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Reach groups that hold only inverters and 2-input gates, in place of
       the 1.3 groups by the APB registers and the sequencer, leave about 5
       XOR gates, 10 flops and 5 ``clkbuf_4`` within 200 um of the APB
       registers, against 16, 16 and 11.
     - high
     - The 1.3 groups stay as near groups for XOR and XNOR, flops,
       ``clkbuf_4``, the AOI and OAI gates and the multiplexers, and only
       their inverters move into the reach groups. The capacity is counted
       at insertion and on the final layout.
     - the spare cell stage's count at insertion, the spare report on the
       final database (``runs/release_1_5.rst``)
   * - T2
     - A 30 um lattice meets a 30 um tap reach with no margin: at a 32.64 um
       row pitch a register at a lattice cell's centre is 31.3 um from
       every group, and detailed placement moves drivers into the slivers
       round the locked groups.
     - high
     - The tap reach is 20 um, and the reach groups' pitch and contents are
       derived from it with allowances for detour, group width and
       placement moves (``doc/spec.rst``). The lattice extends one pitch
       past the outermost register, and the reach is checked before the
       groups are locked and on the final layout.
     - the reach matching at insertion and on the final database, and its
       failing run on a bad input
   * - T3
     - A count of spares per register lets the bits of a 16-bit field share
       the same few taps, so two bits of a region can have none within
       reach while the count passes.
     - high
     - The spare report matches each multi-bit field of the control units,
       each bit with its own tap within 20 um and its own 2-input gate
       within 80 um of its flop, every spare used once in the field, for a
       clear and for a set.
     - the matching on the 1.5 final database, and its failing run on a bad
       input
   * - T4
     - A fixed root fanout does not bound the trunk wiring off met3 and
       met4: each pin's access costs about 0.85 um, against 0.30 um of
       margin under the 2 um bound in 1.3.
     - medium
     - Every trunk pin, at the root gates and at the first-level buffers,
       is reached by a via stack from met3 whose met1 and met2 shapes are
       landing pads only. The 2 um bound stays.
     - the rule report on the 1.5 final database, with each trunk net's
       figure and pin count in the run record
   * - T5
     - Locked reach groups over the sequencer's registers would add about
       2.6 points of cell density in the column's congestion peak, and a
       later ECO could not route there with met4 held.
     - low
     - The insertion reads the congestion estimate with the groups in,
       before locking them. A unit whose registers sit in the peak gets a
       placement region beside ``u_apb`` that the floorplan check holds,
       unless its paths forbid it.
     - the congestion reading at insertion, the congestion map at global
       route with the spares in, the floorplan check

SRAM port rules
===============

The meetings of ``doc/interface.rst`` that fall on the SRAM ports, and the
idle rule of ``doc/spec.rst`` (Clocks and power), are checked by the
project's SRAM model (``tests/models/``), which sign-off loads for every
bank in the RTL, in both netlists and in each mutant. It fails a run when
port 0 writes an address at the same rising edge at which port 1 reads it,
and when a bank is selected on either port inside an idle window that the
testbench declares from its own APB traffic and the results it has seen.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - meeting or rule
     - outcome
     - covered by
   * - capture write against processing read
     - processing reads a word only after both its symbols are stored
     - SRAM model's port check in every run, runs ``ring`` and
       ``back_to_back``, read-guard assertion in processing
   * - capture write against readback
     - never the same buffer
     - SRAM model's port check in every run, run ``readback`` (readbacks
       while a burst is stored and ends)
   * - processing read against readback
     - never the same buffer
     - run ``readback`` (every word read back is compared while processing
       runs), ownership assertion in the sequencer
   * - SRAMs while the receiver is idle
     - both ports deselected
     - SRAM model's idle check in every run, run ``idle`` (each buffer held
       in an idle window, after a readback of an even and of an odd word)

