=================
Second full pass
=================

The second pass took the RTL to its freeze and the outline to its final
size, and closed the RTL check and the reserved-track rule. ``make signoff``
then ran from the committed flow (commit ``2d7d440``, RTL frozen at
``a28735d``) with the sign-off command and every project script. The layout
was ``brx_routed.png`` at that commit.

RTL changes for the RTL check
-----------------------------

The first pass left the ``rtl`` check with 618 registers that paired with
nothing. The check reads an unpacked array with its first element at the top
of the flattened vector and names the flops by their place in that vector,
while synthesis names them by element. Two rounds of packed arrays settled
it. Neither changed what the logic computes, and the detector and processing
unit tests and all eleven testbench runs passed after each.

.. list-table::
   :header-rows: 1

   * - commit
     - arrays made packed
     - ``rtl`` check
   * - ``be5f558`` (first pass)
     - none
     - 618 registers unpaired, 904 of 8,954 next states differ
   * - ``82d336e``
     - CORDIC valid pipe, header first copy, lag window, bin group sums
     - 1 register unpaired, 1,024 of 9,557 next states differ (header
       stage flags and delay lines, and the group sums through the bins'
       array ports)
   * - ``a28735d``
     - segment-sum copies and the bins' operand ports, header stage delay
       lines and valid flags
     - pass; 1,129 of 28,831 compare points rest on 20,000 random cycles

The check on ``a28735d`` ran on the trial layout with 49.2 um gaps, whose
netlist is the one signed off here.

Outline and channels
--------------------

The outline was derived again from the cell area of each RTL at the
floorplan, at 46% of the core less the SRAMs (see the specification,
Floorplan). The bands shrank from 242.7 and 218.3 um to about 215 and 204 um,
and the run with 469 rows failed in global routing.

.. list-table::
   :header-rows: 1

   * - run
     - inter-band nets (bottom row: gap 1, gap 2, east margin)
     - placed WNS (ns)
     - global route
     - after routing and the ECO
   * - 470 rows, 40 um gaps, RTL before packing
     - not counted
     - -0.263
     - 2,452 tracks over on 1,801 edges
     - setup +0.116, hold +0.136
   * - 470 rows, 40 um gaps, ``82d336e``
     - not counted
     - +0.261
     - routed, 0 DRC
     - setup +0.417, hold +0.138; whole sign-off: OPEN on mutants, rtl
       and record (setup +0.478, hold +0.128)
   * - 470 rows, 40 um gaps, ``a28735d``
     - 46, 60, 168
     - placed only
     - not run
     -
   * - 469 rows, 40 um gaps, ``a28735d``
     - 149, 118, 21
     - +0.115
     - failed (GRT-0232): 5,543 tracks over on 3,219 edges, up to 214% at
       the mouth of gap 1
     -
   * - trial: APB pins moved to 60 to 90% of the south edge
     - 14, 25, 213
     - +0.131
     - 3,806 tracks over on 2,112 edges, free tracks on all
     - 0 DRC; 352 slew and 13 capacitance misses before the ECO; setup
       +0.101, hold +0.125
   * - 465 rows, 49.2 um gaps (chosen)
     - 37, 22, 145
     - -0.019
     - 3,272 tracks over on 2,593 edges, free tracks on all
     - 0 DRC; 45 slew misses before the ECO; setup +0.058, hold +0.143

One row of core height moved the placement enough to send the APB's nets to
the core through the two gaps instead of the east margin. The gaps also
carry the side pins of two macros each, so 40 um could not take both. Wider
gaps make routing independent of that choice and keep the APB beside its
pins. Moving the APB east also routed, but its nets then ran the length of
the east margin.

The reserved met4 tracks are now obstructed over the macros too. The rule
report on the first pass's database had found 33 signal shapes on them
along the west edges of the SRAM columns, where the SRAM view leaves met4
open. On every routed database since, it finds none.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on the layout of ``2d7d440``. The
verdict, with every check listed::

  PASS  lock, design, size, structure, crossings, bench, equiv, antenna,
        placement, coverage, grid, macros, parasitics, electrical, slack,
        corners, routing, power, exceptions, constrained, clocks, sdc, ir,
        gatesim, rtl, lvs, drc, goals
  OPEN  mutants      1 of 2 items passed, 1168 s
          fail all: 83.333 % (at least 85), 25 of 30 caught
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row brx:record: remove the row
          note: 17 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL brx (not signed off): 28 passed; failed: record; open: mutants

``record`` failed only on its own pending row, which the run made obsolete by
writing ``runs/signoff.csv``. With the row removed the same results give
SIGNOFF OPEN, with mutants the one open check.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, ss_100C_1v60
     - +0.178 ns (tt +4.230, ff +4.675; shift at least +7.430)
   * - hold slack, ff_n40C_1v95
     - +0.137 ns (func and shift)
   * - clock skew over the registers, port skew, clock slew
     - 0.358 ns, 0.147 ns, 131 ps
   * - power on the workload, IR drop
     - 147.0 mW (74.6 mW in the SRAMs), 0.72% (12.9 mV)
   * - cells, cell area, utilisation with the SRAMs
     - 38,171 logic cells, 561,047 um^2, 81.0%
   * - wire length, vias, DRC
     - 2.34 m, 394,530, 0
   * - coverage
     - 99.47% of lines, 99.36% of branches
   * - mutants
     - 83.3% over all modules (bar 85%), 75.0% in control (bar 70%)

The slack is lower than the first pass's +0.373 ns: the routed repair of the
ECO stage took 45 slew misses to none and the flow's setup from +0.253 to
+0.058 ns, which sign-off reads as +0.178 ns. The mutant survivors are the
five of the first pass (4, 15, 27, 30 and 31), argued in ``signoff/pending``.

From a clean checkout
---------------------

``make signoff`` in a fresh clone of commit ``401dc3f``, with an empty home
folder, rebuilt everything from synthesis to GDS and ran the sign-off and the
own checks in 57 minutes (about 15 of them to GDS). The final netlist was
identical to the one above, byte for byte, and so were the figures::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF OPEN brx (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` has nothing to compare outside the work machine. The own checks gave
the same results as below, and the target ended with exit status 0.

Own checks
----------

``scripts/own_checks.sh``, run by ``make signoff`` after the sign-off
command on the same layout::

  scan_shift pass
  reset_x pass
  check_floorplan miss (exit 2)
  MISS: core aspect 1.77 is not about 1.5
  rule_report pass
  clock_skew pass
  idle_power pass
  check_floorplan/utilization: listed in signoff/pending

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift on the final netlist
     - eight chains (seven of 1,311 to 1,312 flops on clk, 241 on pclk),
       zeros and ones through each, 0 errors
   * - four-state reset
     - no unknown control output after reset
   * - utilization by the plan's rule
     - 45.9% at the floorplan; aspect 1.77 against about 1.5 (listed)
   * - rule report
     - 606 reserved tracks with no signal shape; 18 trunk nets on met3 and
       met4, at most 1.50 um elsewhere (pin access); 21,872 padded cells with
       no logic cell within one site
   * - clock skew, SRAM clock pins included
     - 0.336 ns at ss, 0.186 ns at tt, 0.142 ns at ff (limit 0.7 ns)
   * - idle power, standard cells
     - idle 5.78 mW over workload 74.51 mW: 7.76% (limit 15%)

The skew script takes the OCV derates off, as the tree's own spread. With the
SDC's 5% derates on both edges the spread at ss reads 0.714 ns, which is over
0.7 ns; we list it here as a weakness of the margin, not as a miss. The idle
figure comes from a zero-delay simulation, so glitch power is not counted,
and the SRAM model leaves port 1 data unknown after each read (0.8% of net
time).
