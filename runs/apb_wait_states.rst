======================================
Wait states of core-backed reads
======================================

The interface gave 9 to 12 wait states for a core-backed read at 80 and
50 MHz, from the reads bench at pclk 20.000 ns (``release_1_5_2``). At
exactly 20.000 and 12.500 ns the clocks keep an 8:5 relation, so only a
few phases between them come round. With pclk a few picoseconds longer
the phase drifts through every value, and a readback word of the held
buffer read directly after a core register read then takes 13 wait
states. Nothing hangs and every word read is right.

Cause
-----

The APB side launches a read's request only once the request handshake is
idle again (state ``LAUNCH`` of ``rtl/brx_apb.sv`` waits for
``request_ready``, which stays low while the synchronized acknowledge is
high). Right after a read has ended, the previous acknowledge may still
be falling, which costs up to one more pclk cycle. A readback word of the
held buffer takes more core cycles than a register, since the SRAM is
read, and where both crossings meet their slow phase the read takes 13.
A read with an idle cycle before it finds the handshake idle. No read was
traced cycle by cycle here; the cause rests on the RTL as read and on the
counts below.

Runs
----

The reads bench of commit ``64975a3`` (the RTL of release 1.5.2) with
clk at 12.5 ns, 2,560 reads each run, as ``make reads-bench
READS_RUNS="20 20.001 20.007 20.011 20.017 20.023"``, and again with
``READS_ARGS=+idle_cycle``. The bench lists wait states by the kind of
read and of the read before it. Core register reads took 9 or 10 wait
states in every run, and readback words with nothing held 9 or 10.

.. list-table:: Wait states of held-buffer readback words (count of reads)
   :header-rows: 1

   * - pclk
     - back to back, after a register read
     - back to back, after a buffer read
     - idle cycle before each read
   * - 20.000 ns
     - 12 (387)
     - 12 (1,166)
     - 12 (1,553)
   * - 20.001 ns
     - 11 (2), 12 (385)
     - 12 (1,166)
     - 11 (1), 12 (1,552)
   * - 20.007 ns
     - 11 (2), 12 (382), **13 (3)**
     - 11 (1), 12 (1,165)
     - 11 (11), 12 (1,542)
   * - 20.011 ns
     - 11 (5), 12 (380), **13 (2)**
     - 11 (6), 12 (1,160)
     - 11 (11), 12 (1,542)
   * - 20.017 ns
     - 11 (1), 12 (382), **13 (4)**
     - 11 (9), 12 (1,157)
     - 11 (20), 12 (1,533)
   * - 20.023 ns
     - 11 (9), 12 (375), **13 (3)**
     - 11 (10), 12 (1,156)
     - 11 (33), 12 (1,520)

A 13th wait state came in 2 to 4 of 387 readback words read directly
after a register read (about one in a hundred here), and never after a
buffer read or after an idle cycle. The interface now gives 9 to 13 wait
states, 13 only for a readback word read directly after another
core-backed read, which also covers a buffer read before it, where the
runs saw none.

Check
-----

The bench's bound on wait states now applies to a pclk within 20 ps of
20 ns, not only to exactly 20 ns, where the case never came round. It
allows 13 only for a readback word read directly after another
core-backed read, and 12 for every other read, including every read of
an idle-cycle run. A copy of the bench with 12 for every read, and one
that allows 13 for register reads instead of readback words, each fail
at 20.007 ns::

  BENCH FAIL reads: read of 1ea0: 13 wait states at 80 and 50 MHz, not 9 to 12 (read 634, 223971.462 ns)

The bound was first committed at ``64975a3`` as 13 for every read and
made exact at ``945bd56``. The runs in the table pass under both, with
the same counts.

``make signoff`` on a clean clone of ``64975a3`` rebuilt the layout of
release 1.5.2 (final DEF ``685dbed2dda051d7``) and ran the reads bench
with the new bound at 7.011, 15 and 20 ns among its extra benches::

  PASS  bench        16 of 16 items passed, 102 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS brx: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed on that build. ``make signoff`` on the work build
of ``90fcb1e``, with the exact bound, gave the same verdict, with bench 16
of 16.

Not run
-------

- The runs near 20 ns were made in the four-state simulator only; sign-off
  runs the reads bench at 7.011, 15 and 20.000 ns, as before.
- No gate-level simulation was made of these cases.
- The top-level testbench (``tb/brx_tb.sv``, under the lock) still takes
  9 to 12 wait states for a core-backed read, which holds since each
  core-backed read that it times has an idle cycle before it. Its comment that the interface
  leaves open whether core-backed writes cross, and its check that takes
  either count for such a write, predate the interface's rule of one wait
  state and stay as they are.
