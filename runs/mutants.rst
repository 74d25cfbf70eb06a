=============================
Mutant survivors and patience
=============================

The testbench of ``brx`` has eleven runs, which take 4.6 s of simulation
together (``rtl_simulation_s`` of run ``final``). Sign-off draws 30 mutants
over all modules and 20 more in control logic, and the bars are 26 and 14
caught. Five mutants over all modules survive, one short of the bar. Each of
them should be replaced by sign-off's own analysis, either as proved to
change no output or as set aside, but the analysis gives up on all five.

We ran ``signoff run signoff/brx.toml -j 4`` four times, every run at commit
``5980646``. Each run is named below by its output folder under
``build/signoff``.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - patience
     - all modules
     - control logic
     - mutants check
     - wall time
   * - ``mutants0``
     - mutants
     - none
     - 25 of 30 (83.3%)
     - 15 of 20 (75%)
     - 655 s
     - 658 s
   * - ``mutants_p4``
     - mutants
     - 4
     - 25 of 30 (83.3%)
     - 15 of 20 (75%)
     - 590 s
     - 593 s
   * - ``mutants_p16``
     - mutants
     - 16
     - 25 of 30 (83.3%)
     - 15 of 20 (75%)
     - 604 s
     - 606 s
   * - ``final``
     - lock, design, bench, mutants, coverage
     - none
     - 25 of 30 (83.3%)
     - 15 of 20 (75%)
     - 759 s
     - 761 s

Patience
========

The top-level ``patience`` key is meant to lengthen every time-out of the
command. On this check it changed nothing. The command lines that sign-off
writes beside each proof (``mutants/proofs/*.log.cmd``) give a CPU limit of
20 s to the equivalence proof and 15 s to the set-aside proof in all three
mutant runs, at no patience, 4 and 16 alike. Every verdict in
``mutants.csv`` was the same in the four runs, and the check took no longer.
We therefore left ``signoff/brx.toml`` without the key, because it would
only stretch the time-outs of the other checks.

The proof logs of the five survivors are empty in every run, so the solver
was stopped before it printed a line. The set-aside logs of ``mutants0``
read::

  spread4, spread25, spread28   empty
  spread15                      Output 0 of miter "spread" was asserted in frame 0.  Time =     0.11 sec
  spread27                      last frame 56 at 12.30 sec, then stopped

Note that mutant 15 is not a time-out. Its set-aside proof fails in the
first frame, although ``[[inserted]]`` holds ``test_mode`` and ``scan_en``
at 0. We have not found the cause.

Survivors
=========

The same mutants survived in all four runs, with no verdict other than
survived, and no draw was replaced.

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - change
     - verdict (all runs)
     - why no port shows it
   * - 4
     - ``brx_readmux.sv:49``, bank 2 port 1 select
     - ``readback_enable`` stuck at 1
     - survived, proof and set-aside stopped
     - Bank 2 is read again at the last readback address while buffer 1 is
       not the processing buffer. The readback word is taken two cycles
       after a request, from the bank of that request, and processing reads
       both banks of its own buffer, so no register that an output uses
       ever takes the extra word.
   * - 15
     - ``brx_clock_gate.sv:12``, capture gate
     - test pin stuck at 0
     - survived, set-aside proof fails in frame 0
     - ``test_mode`` and ``scan_en`` are 0 in functional mode. With them
       raised, the capture gate still closes only one cycle after capture
       stops, when every capture register is already idle.
   * - 25
     - ``brx_header.sv:201``, header result
     - ``reported`` never set
     - survived, proof and set-aside stopped
     - The header repeats ``done`` and reloads the same mode and
       acknowledgment in every cycle after the search. Processing takes
       ``done`` only in its last state, which it leaves at once, and the next
       start clears the header.
   * - 27
     - ``brx_readmux.sv:49``, bank 4 port 1 select
     - select stuck at 1
     - survived, set-aside stopped at frame 56
     - As mutant 4, for bank 4 of buffer 2.
   * - 28
     - ``brx_freq.sv:201``, lag window
     - ``recent_re`` never reset
     - survived, proof and set-aside stopped
     - Every start clears the register, and it is read only after a start.

A port 1 read that meets a port 0 write at the same address only prints a
warning in the SRAM model, so the extra reads of mutants 4 and 27 do not
disturb the capture either.

In control logic mutants 95, 98, 100, 109 and 110 survive, and the bar of 14
passes with 15. They are of the same kinds: a last FHT stage that reloads
while the flush runs every cycle, an acknowledgment bit that is copied one
cycle early from a value that does not change, CORDIC results that still
come out after an abort into units that the next start clears again, and
two registers without reset whose old value is replaced before processing
uses it.

Tests
=====

We added no test and no run. For each survivor we followed the changed
signal to the ports and the APB registers and found no path that a run
could show. The bench stays at eleven runs.

The ``final`` run shows the other figures unchanged:

.. list-table::
   :header-rows: 1

   * - check
     - result (run ``final``)
   * - lock, design
     - pass
   * - bench
     - pass, 11 of 11 runs, ``bench_ack_cycles`` 154
   * - coverage
     - pass, 99.47% of lines (1,119 of 1,125), 99.36% of branches (467 of 470)
   * - mutants
     - open, 25 of 30 over all modules, 15 of 20 in control logic

Open items
==========

* The mutants check over all modules stays at 25 of 30 against 26. It can
  pass only if sign-off's analysis finishes on the unused reads (4, 27) or
  the test pin (15), and patience does not reach it.
* The set-aside proof of mutant 15 fails at once, for a reason we have not
  found.
* The ``brx:mutants`` row in ``signoff/pending`` names the survivors 4, 30,
  15, 27 and 31. In this draw they are 4, 27, 15, 25 and 28, and the row
  should be brought up to date from run ``final``.
* Gate-level simulation and every check after it were not run here.
