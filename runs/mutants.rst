=======
Mutants
=======

Sign-off draws 30 mutants of ``brx`` over all modules and 20 more in control
logic, and the bars are 26 and 14 caught. The testbench first caught 25 of
30, one short. Two of the five survivors broke rules that the documents
state but that no test checked, so we added those checks to the SRAM model,
and the check now passes with 27 of 30 and 15 of 20.

Port checks in the SRAM model
=============================

The meetings table of ``doc/interface.rst`` says that a word is never read
and written in one cycle, and ``doc/spec.rst`` (Clocks and power) now states
that every SRAM is deselected on both ports while the receiver is idle. The
kit's SRAM model only prints a warning on a read and a write of one address,
and the RTL's own assertion on it in ``rtl/brx.sv`` is not part of a mutant,
since sign-off simulates mutants without assertions.

Both rules are now checked by the project's SRAM model
(``tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv``), which
``signoff/brx.toml`` names under ``[[macro]]``, so that sign-off loads it for
all six banks in the RTL, in both netlists and in every mutant.

* The port check fails a run when port 0 writes an address at a rising edge
  at which port 1 reads the same address.
* The idle check fails a run when a bank is selected on either port inside
  an idle window. The testbench declares the window from what it wrote to
  CTRL, the results it has seen and its own accesses to the buffer window,
  with the margins given in the specification.
* The idle run now disarms the receiver three more times, with one, two and
  one bursts in the armed stretches, so that each of the three buffers is
  held in an idle window, and reads back an even and then an odd word in
  each. It fails unless every bank has been the last one read when an idle
  window opened.

We first bound a checker module to the SRAM module with ``bind``. Its
gate-level simulation passed (run ``tbgates``, 22 of 22), but in run
``tbcheck`` sign-off's design check refused it as a bench that reaches
inside the design::

  fail bench/inside: 1 places where the bench reaches inside the design:
  tb/brx_tb_sram_check.sv:108 bind sky130_sram_2kbyte_1rw1r_32x512_8

so the checks stand in the SRAM model instead, and the testbench and the
model share the idle window through a package. The model keeps the kit
model's pins and read timing (inputs registered at the rising edge, writes
and reads at the falling edge, read data 3 ns after it), and sign-off's
macros check passes on it.

The checks leave some cases unjudged:

* The level of csb0 is judged only once port 0 has had a clock edge since
  the first reset. In the two-state simulator the capture registers see no
  reset edge when their synchronized reset starts low, so csb0 keeps a
  random value until the capture gate first opens, with no clk0 edge to
  act on it.
* The idle window opens 80 cycles after the write that clears CTRL.ENABLE
  and closes at the start of every buffer-window access, so a bank that is
  selected within those margins is not seen by the idle check. Readback
  data is compared word by word in the runs.
* The port check compares the pins at the two ports' rising edges only.
  Port 0 writes only in this design, so a read on port 0 is not judged.

Each check was seen to fail on a copy of the RTL with one bit changed in the
port 1 steering of ``rtl/brx_readmux.sv`` (line 49). Without a change, all
eleven runs pass in Verilator and in the four-state simulator.

.. list-table::
   :header-rows: 1

   * - change in the copy
     - runs that fail
     - first failure
   * - bank 4 port 1 select stuck at 1
     - all eleven (Verilator, with the RTL assertion turned off at run
       time); ``workload`` and ``readback`` in the four-state simulator
     - ``BENCH FAIL sram: port 0 writes and port 1 reads address 000 at one
       edge (u_bank4.u_macro, 1094000 ps)``; ``readback`` fails on the idle
       check at 1,269 ns
   * - ``readback_enable`` stuck at 1 for bank 2
     - ``idle`` only, in both simulators
     - ``BENCH FAIL sram: selected while the receiver is idle (csb0 1, csb1
       0, addr1 04b) (u_bank2.u_macro, 226744000 ps)``

Runs
====

Run ``model1`` is ``signoff run signoff/brx.toml -j 4 --only
lock,design,bench,mutants,coverage`` on the tree of commit ``1defe27``, and
run ``model2`` is ``--only gatesim,macros`` on the same tree and the routed
database of ``6913619``. The earlier runs are those of commit ``5980646``,
before the port checks.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - all modules
     - control logic
     - mutants check
   * - ``mutants0``, ``mutants_p4``, ``mutants_p16``, ``final``
       (``5980646``)
     - mutants (``final`` also lock, design, bench, coverage)
     - 25 of 30 (83.3%)
     - 15 of 20 (75%)
     - 590 to 759 s
   * - ``model1``
     - lock, design, bench, mutants, coverage
     - 27 of 30 (90%)
     - 15 of 20 (75%)
     - 635 s

In ``model1`` every check passed. The bench passed eleven of eleven runs in
4.46 s of simulation, with ``bench_ack_cycles`` 154 and 0.500019 symbols per
cycle as before, and coverage stayed at 99.47% of lines and 99.36% of
branches. In ``model2`` gatesim passed 22 of 22 items on both netlists
(401 s) and macros 7 of 7.

Mutant 4 is caught by run ``idle`` on the idle check, and mutant 27 by run
``back_to_back`` on the port check (``BENCH FAIL sram: port 0 writes and
port 1 reads address 000 at one edge (u_bank4.u_macro, 64019000 ps)``).

Survivors
=========

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - change
     - why no port or register shows it
   * - 15
     - ``brx_clock_gate.sv:12``, capture gate
     - test pin stuck at 0
     - The testbench holds ``test_mode`` and ``scan_en`` at 0, as
       functional mode does, and the pin then has no effect. Raised, they
       only open the gate for scan, and the RTL has no chains, which are
       stitched in the layout.
   * - 25
     - ``brx_header.sv:201``, header result
     - ``reported`` never set
     - The header repeats ``done`` and reloads the same mode and
       acknowledgment in every cycle after the search. Processing takes
       ``done`` only in its last state, which it leaves at once, and the
       next start clears the header.
   * - 28
     - ``brx_freq.sv:201``, lag window
     - ``recent_re`` never reset
     - Every start clears the register, and it is read only after a start.

The set-aside analysis should replace mutant 15 as a change that shows only
when a clock gate's test pin rises. It holds an input at the level that
``[[inserted]]`` gives only where that input drives a clock gate's test pin
directly. ``brx_clock_gate`` drives the pin with ``test_mode | scan_en``, so
the analysis leaves both inputs free, and the mutant shows in the first
frame (``Output 0 of miter "spread" was asserted in frame 0``). The earlier
record said that the cause was not found. The clock gate, the layout and
``[[inserted]]`` stay as they are.

In control logic mutants 95, 98, 100, 109 and 110 still survive, and the
bar of 14 passes with 15. They are a last FHT stage that reloads while the
flush runs every cycle, an acknowledgment bit that is copied one cycle early
from a value that does not change, CORDIC results that still come out after
an abort into units that the next start clears again, and two registers
without reset whose old value is replaced before processing uses it.

Patience
========

The top-level ``patience`` key lengthens each tool's wall-clock time-out,
while the proof and set-aside analysis keep their own CPU limits of 20 s
and 15 s. The command lines beside each proof were the same at no patience,
4 and 16, and so were the verdicts (runs ``mutants0``, ``mutants_p4`` and
``mutants_p16``). The key stays out of ``signoff/brx.toml``. Sign-off's help
says that this analysis may not finish on a large design and that a survivor
then needs a better test, which is what the port checks gave.
