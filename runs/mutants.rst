Mutants and coverage
====================

Once the bench ran in 20 s, we ran the sign-off command's ``mutants`` and
``coverage`` checks on both levels (``signoff run signoff/NAME.toml --only
mutants -j 4``, and ``--only coverage``). The lane is tested where it stands in
the top's bench.

First mutant run
----------------

On commit 98ea36c the top caught 24 of 30 mutants in the draw over all
modules, against a bar of 26:

::

   OPEN  mutants      1 of 2 items passed, 1009 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The lane's draw passed (28 of 30 and 18 of 20). The top's survivors showed
what the bench did not check: the gain limit near -511, the reset reaching an
idle stream through its clock gate (finding L5), the zero that a disabled
section adds, the test-mode clock mux and the reset synchronizer's bypass, a
``SEC_CTRL`` field never read back, and a count saturating within a period.

Better tests
------------

We added checks written from the specification, not from the RTL (see the
verification plan): ``SEC_CTRL`` of every section of every lane written and
read back, the clk edge at which the lanes leave reset after ``rst_n`` rises,
a run whose counts saturate at both ends within one period of 2^10 blocks with
a disabled section that must add exactly zero, a test-mode run on
``scan_clk``, and a core reset with no block in flight followed by a delay
count that stale history would move. The bench has twelve runs and takes
about 25 s of simulation.

Results
-------

From the CI run of commit 3b7e5ac on a clean checkout:

.. list-table::
   :header-rows: 1

   * - Level
     - Draw over all modules
     - Control logic
     - Lines
     - Branches
   * - ``mactan``
     - 27 of 30 (bar 26)
     - 19 of 20 (bar 14)
     - 97.5%
     - 96.1%
   * - ``mactan_lane``
     - 28 of 30 (bar 26)
     - 17 of 20 (bar 14)
     - 98.3%
     - 96.6%

The coverage figures are from commit 98ea36c with the ten-run bench (build
folders ``r2_*_coverage``); coverage is not in CI yet.

Survivors left
--------------

- ``clock_gate`` test enable stuck at 0: it shows only with ``scan_en`` high,
  and the RTL has no chains, so no bench output depends on it. The scan shift
  simulation on the netlist is the test for it.
- ``section_adapt`` decay term bit and ``section_registers`` gain step mask
  bit: both touch step sizes or states that the runs do not reach. The
  saturation run freezes the decay and the delay, so their count saturation
  is not covered.
- ``section_registers`` ``decay_raise``: a decay step up into the upper bound
  is not run.
- Lane: the correlator stream's anchor flag (no output changes, since the
  feed is invalid for 10 blocks after a ``feed_delay`` change), the powers
  unit's fill gate at a restart (the extra shift leaves the register before
  any read), the alive flags of a section re-enabled in mid-traffic, the
  final decay sign while adaptation is off, and the delay hold register in the
  3 cycles after a ``SEC_DELAY`` write with traffic running, where the bench
  cannot place a write on a known block.
