===============
First full pass
===============

``make gds`` from a clean build of commit ``be5f558`` (RTL as of
``d1062c1``, 7 bins) ran synthesis, floorplan, placement, clock tree,
routing, the ECO stage and GDS, and ``make signoff`` then ran the whole
sign-off once. Its layout picture has since been replaced by the second
pass's (``second_full_pass.rst``).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS
     - worst hold (ns)
     - overflow
     - DRC
   * - placement, ideal clocks
     - +0.270
     - 0
     - +0.398
     -
     -
   * - clock tree
     - +0.270
     - 0
     - +0.150
     -
     -
   * - global route
     - +0.308
     - 0
     - +0.150
     - 1,644 tracks on 835 edges
     -
   * - detailed route, before the ECO
     - +0.282
     - 0
     - +0.137
     -
     - 0
   * - after the ECO
     - +0.284
     - 0
     - +0.137
     -
     - 0
   * - sign-off (func, ss / ff)
     - +0.373
     - 0
     - +0.124
     -
     - 0

Overflow is counted against the adjusted track capacity; every edge still
had free tracks. Before the ECO the routed design had 127 slew violations
against the stage's working limit of 0.55 ns, from about 37 nets that the
detailed router led 2 to 3 mm round the crowded east margin for a span of
about 0.5 mm. The ECO repairs on extracted wires with rerouting and left none.
An earlier attempt on the previous placement showed why the working limit is
below the SDC's 0.75 ns: on such 2 mm nets sign-off read slews a third
higher than the flow's extraction (0.82 ns against 0.62 ns).

The trunk (17 nets: clk to the three root gates, their outputs and the first
buffers below them) carries the double-width, double-spacing rule and runs on
met3 and met4, with under 1 um of met1 or met2 at pin access. The tree has 610
buffers on clk. The flow's skew report, SRAM clock pins included and with the
5% derates, gives 0.637 ns at ss and 0.263 ns at ff, inside the 0.7 ns limit.

Sign-off, verdict and failing items::

  PASS  slack        42 of 42 items passed, 613 s
  PASS  clocks       16 of 16 items passed, 836 s
  PASS  routing      6 of 6 items passed, 761 s
  PASS  ir           2 of 2 items passed, 940 s
  PASS  lvs          10 of 10 items passed, 1372 s
  PASS  drc          3 of 3 items passed, 2326 s
  OPEN  mutants      1 of 2 items passed, 1307 s
  FAIL  rtl          5 of 6 items passed, 1334 s
          fail registers: 904 of 8954 registers' next states differ from the RTL: u_process.u_cordic.valid[0], ...
          note: 618 registers of the RTL have no partner: u_process.u_freq.recent_im[11], ...
          note: 618 registers of the final netlist have no partner: u_process.u_freq.recent_im[0][0], ...
  SIGNOFF FAIL brx (not signed off): 27 passed; failed: rtl, record; open: mutants

Twenty-seven checks pass, among them setup and hold in both modes at every
corner, electrical rules, clocks (skew 0.392 ns over the registers, port skew
0.052 ns, clock slew 125 ps), antennas, DRC, LVS, the power grid and IR drop
(0.60% at 144.6 mW with 8 mW in each SRAM). Cell area is 556,813 um^2
(utilisation 78.0% with the SRAMs), wire length 2.35 m.

The ``rtl`` check pairs registers by name. The 618 unpaired registers on
each side are bits of two-dimensional register arrays, named with one index
in the check's reading of the RTL and with two in the netlist, and the 904
differing next states lie in their fan-out. The ``equiv`` check (final
netlist against the synthesized one) passes, and the project's equivalence
step proves the placed netlist equal to the RTL, so we take this for a
naming mismatch; it stays open until the pairing is settled. ``record``
fails because ``runs/signoff.csv`` has no recorded figures yet.

Earlier attempt
---------------

The first attempt ran on the placement of commit ``a3d8408``, whose RTL was
then changed, so its layout was not signed off. It settled the order of the
trunk rule and the ECO's method.

.. list-table::
   :header-rows: 1

   * - try
     - result
   * - trunk rule assigned after the tree's repair, then global route
     - WNS -0.299 ns (``u_sequencer.process_written[9]``), TNS -0.548 ns;
       the rule was dropped on 5 trunk nets
   * - trunk rule assigned before the first global route
     - WNS +0.167 ns, hold +0.150 ns, overflow 2,882
   * - detailed route
     - 0 violations; setup +0.117 ns, hold +0.114 ns, but 97 slew and 5
       capacitance violations from nets led round the east margin
   * - ECO with incremental reroute
     - the detailed router stalled at 42 to 51 violations and was stopped
   * - ECO with a full reroute
     - the second round's global route failed on congestion (GRT-0116)
   * - ECO with the router's routed repair
     - 0 slew, capacitance and DRC in the flow; sign-off's electrical check
       still failed on 14 pins (worst 0.826 ns), and on 4 with a 0.65 ns
       working limit, which led to the 0.55 ns limit of the final ECO

Rule report
-----------

``make rule-report`` (``scripts/rule_report.py``) on the same DEF::

  == reserved met4 tracks
  MISS: net net2009 has met4 metal on the reserved track at x = 47.380 um
  601 reserved tracks, 33 signal shapes on them
  == clock trunks
  17 trunk nets; most wiring off met3 and met4 on one net: 1.58 um
  == padding
  21890 cells with five or more signal pins, 0 with a logic cell within one site
  RULE REPORT FAILED: 1 misses

Trunks and padding are clean. The 33 shapes on reserved tracks all lie along
the left edges of the three SRAM columns, inside the macro outlines: the
floorplan obstructs reserved tracks only outside the macros, on the
assumption that a macro obstructs met4 over its whole area. The SRAM's LEF
obstructs met4 only where the macro has met4 shapes, so free met4 is left
over the macro, and the router used it within about 1.4 um of the macros'
left edges. The reserved-track obstructions must run over the macros too. The
report's trunk and padding checks were seen to fail on copies of the DEF
with the rule taken off one root-gate net and with an inverter moved beside
a scan flop.

Not measured yet: the idle power ratio.
