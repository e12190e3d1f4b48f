Bench on the RTL
================

We ran the sign-off command's function checks on both levels at commit
85e8c27 with three sections (``signoff run signoff/mactan.toml --only
lock,design,bench`` and the same for ``signoff/mactan_lane.toml``, 4 cores).
The lane is tested where it stands in the top's bench, in all eight copies.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 16 s
   PASS  bench        15 of 15 items passed, 185 s
           note: the runs took 144 s in all; over 40 s makes gatesim and mutants slow
           note: no run toggles the clock scan_clk
   figures: bench_symbols_per_cycle=416 bench_cycles=12127

All ten runs pass bit-exact against the model's vectors, and the workload
delivers 416 corrected symbols per core cycle over the eight lanes, the
specification's goal.

What failed or was not done
---------------------------

- The runs take 144 s together against the 40 s that the sign-off command aims
  at. A profile puts 86% of the simulation time in the realignment shifter of
  the streams, and three quarters of the simulated cycles in the bus reads of
  each case's final register checks. Both are the next fixes, and mutants wait
  for them.
- Shift mode is not simulated, and ``scan_clk`` is not toggled.
- Coverage was not measured.
