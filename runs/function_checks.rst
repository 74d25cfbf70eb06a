==================================
Testbench, coverage and mutants
==================================

``signoff run signoff/brx.toml --only lock,design,bench,mutants,coverage``
on the eleven-run testbench (commit with the register, quality-limit and
paced-header runs)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 6 s
  PASS  bench        15 of 15 items passed, 78 s
  PASS  coverage     3 of 3 items passed, 85 s
  FAIL  mutants      1 of 2 items passed, 351 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
  figures: bench_symbols_per_cycle=0.50002 bench_ack_cycles=154

Coverage is 99.5% of lines (1,116 of 1,122) and 99.4% of branches (467 of
470). The lines not reached are a core reset while an APB request waits to
launch, the reset synchronizer's test-mode path, and a comparison of bins 8 to
15 that is tied off at 7 bins.

The mutant draw over control logic passes (15 of 20). The first run of the
nine-run testbench caught 23 of 30 over all modules. Register patterns and
exact quality limits then caught a stuck bit of the QTHRESH write and a stuck
bit of the last FHT stage, which made 25. The five survivors are listed in
``signoff/pending`` with the reason each changes no port.

The stale-symbol test in the window run was written after a scratch run had
shown the fault it checks: a symbol taken at the last edge before the capture
gate closed was stored at ring index 0 at the next arming, one index ahead of
the burst. The port registers moved to the always-on clock, and the test
passes at all four phases.
