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
19.5 s of simulation on commit 399ec09.

Results
-------

From the CI runs on clean checkouts, of commit 3b7e5ac and of commit 4b37224
(the review fixes R1 to R3 of the design review are in the second):

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Draw over all modules
     - Control logic
   * - ``mactan``
     - 3b7e5ac
     - 27 of 30 (bar 26)
     - 19 of 20 (bar 14)
   * - ``mactan``
     - 4b37224
     - 26 of 30 (bar 26)
     - 20 of 20 (bar 14)
   * - ``mactan_lane``
     - 3b7e5ac
     - 28 of 30 (bar 26)
     - 17 of 20 (bar 14)
   * - ``mactan_lane``
     - 4b37224
     - 29 of 30 (bar 26)
     - 17 of 20 (bar 14)

Coverage on commit 98ea36c with the ten-run bench was 97.5% of lines and
96.1% of branches at the top, 98.3% and 96.6% in the lane (build folders
``r2_*_coverage``). CI now runs the coverage checks of both levels. Its run on
a clean checkout of commit 57f6488, with the twelve-run bench, gave 98.1% of
lines and 96.8% of branches at the top and 99.0% and 96.8% in the lane.

Survivors left
--------------

On commit 4b37224:

- Top: the stream clock gate's ``advance | ~rst_n`` with the reset term stuck
  at 0 survives again. The ``restart`` case relied on stale history moving
  the first delay count after a core reset, and since a block with unwritten
  taps no longer counts (R1), the stale fill counter of the mutant no longer
  shows there. The L5 case needs a new check.
- Top: ``clock_gate`` test enable stuck at 0 shows only with ``scan_en`` high,
  and the RTL has no chains, so no bench output depends on it. The scan shift
  simulation on the netlist is the test for it.
- Top: a bit of the adaptation's decay term and a bit of the gain step mask
  touch states that the runs do not reach. The saturation run freezes the
  decay and the delay, so their count saturation is not covered.
- Lane: the correlator stream's anchor flag (no output changes, since the
  feed is invalid for 10 blocks after a ``feed_delay`` change), the powers
  unit's fill gate at a restart (the extra shift leaves the register before
  any read), the final decay sign while adaptation is off, and the delay hold
  register in the 3 cycles after a ``SEC_DELAY`` write with traffic running,
  where the bench cannot place a write on a known block.

Checks for the survivors
------------------------

We answered two of the survivors above with checks written from the plan
and the interface note (verification plan, sections "History after a core
reset" and "Delay written again"). The RTL and the draw are unchanged.

The stream clock gate of finding L5 now fails the ``reset_core`` run. The
run ends with history at +3 decisions everywhere, a core reset with no block
in flight, and every section adapting its gain from the reset gain over 132
blocks whose errors balance in every group that may count. The gain must not
step at the end of the first period, and a block counted with stale taps
steps it. Our first version checked the correction of blocks 0 to 8 instead.
It caught the mutation in every stream but not the draw's, which holds one
stream of one lane, since a single section at gain 1 adds only 12/64 LSB. A
version with the reset in mid-traffic also passed on the mutant. There the
first reset edge is also an advance, so the gate opens for it whatever its
reset term.

The delay hold register now fails the ``correlator`` run. Lane 0 has all its
sections at 468 UI with adaptation off, and the bench writes the same delay
again while the blocks run. At 468 UI a new anchor changes nothing that the
correction reads, so any read in the three cycles after a write that takes
another delay or anchor shows in the outputs.

We applied each mutation by hand to a copy of the RTL in a scratch checkout
and built the bench with the sign-off command's Verilator options. The RTL
of the project stayed unchanged. Like the draw, each copy holds the mutation
in one stream, of one lane for the gate and of every lane for the delay
hold, whose draw is at the lane level:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - Bench before
     - Bench after
   * - Stream gate ``advance | ~rst_n`` with the reset term at 0, lane 1
       stream 0 (as drawn)
     - ``reset_core +seed=5``
     - ``BENCH PASS``
     - ``BENCH FAIL``, lane 1 section 0 ``SEC_GAIN`` reads 3
   * - The same in lane 0 stream 2
     - ``reset_core +seed=5``
     - 
     - ``BENCH FAIL``, lane 0 section 2 ``SEC_GAIN`` reads 3
   * - ``if (!lag)`` of stream 2 with ``lag`` stuck at 1
     - ``correlator``
     - ``BENCH PASS``
     - ``BENCH FAIL``, lane 0 from block 100

::

   BENCH FAIL reset_core t=17593.370 ns: NONSEQ  read 0x1130 size 2 (command 487): read 0x00000003, expected 0x00000001 (mask 0xffffffff)
   BENCH FAIL correlator t=5044.246 ns: lane 0 block 100 (segment 1): 52 symbols differ, first symbol 0 got -36 expected -46

The sign-off command's mutant checks, from the same scratch checkout:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Draw over all modules
     - Control logic
   * - ``mactan``
     - check on the correction of blocks 0 to 8
     - 26 of 30, the stream gate of lane 1 stream 0 survives
     - 20 of 20
   * - ``mactan``
     - final, gain count after the reset
     - 27 of 30, the stream gate caught by ``reset_core``
     - 20 of 20
   * - ``mactan_lane``
     - check on the correction of blocks 0 to 8
     - 29 of 30
     - 19 of 20, the delay hold caught by ``correlator``, one set aside
   * - ``mactan_lane``
     - final
     - 29 of 30
     - 19 of 20, the delay hold caught by ``correlator``, one set aside

The top's survivors left are the decay term bit and the gain step mask bit
of the adaptation, and the clock gate's test enable, as above. In the lane
the correlator stream's anchor flag survives, and the final decay sign while
adaptation is off. The powers unit's fill gate was set aside by rule.

The two other lane survivors get no check, since we find no output that
either can change. The powers unit's fill gate at a restart shifts the power
register once more, and the restarted computation then fills all 13 places
of that register before the swap reads any of them. The sign-off command now
sets it aside by rule. The final decay sign while adaptation is off is
loaded again at the advance that marks the next step pending, so a stale
sign never reaches a step. It still survives, as the proof does not finish
within its time limit. The correlator stream's anchor flag stays as
described above.

Feed hold after a delay change
------------------------------

A fault with the reset condition of the feed hold counter inverted
(``if (!(!rst_n))`` in ``lane_feed``, in every lane) passed all twelve runs
of the top's bench on commit b498717. The counter then reads zero in every
cycle out of reset, so a lane feeds the correlator in the 10 blocks after a
change of ``feed_delay``, which the interface note forbids. No run changed
Dc with history written. The one write of ``CORR_DELAY`` came in the setup,
before any block, where every feed word is invalid for unwritten history
anyway.

The ``correlator_change`` pause now also writes ``CORR_DELAY`` from 800 to
900 UI, and lane 6, which the correlator reads from then on, has its tails at
920 and 950 UI (verification plan, section "Feed delay changed"). The
generator's model with its hold set to 0 blocks gives other values in 61 of
the 64 counters. Only the vectors of this case changed, and the RTL and the
draw are unchanged.

We applied the fault by hand to a copy of the RTL in a scratch checkout and
ran ``signoff run signoff/mactan.toml --only design,bench`` on it with the
old and the new vectors:

.. list-table::
   :header-rows: 1

   * - Fault
     - Vectors
     - Bench
   * - none
     - new
     - 12 runs ``BENCH PASS``
   * - hold counter reset inverted, every lane
     - old (b498717)
     - 12 runs ``BENCH PASS``
   * - hold counter reset inverted, every lane
     - new
     - ``correlator_change`` fails, 61 counter reads differ

::

   BENCH FAIL correlator_change t=9597.370 ns: NONSEQ  read 0x0200 size 2 (command 254): read 0xfffffffc, expected 0xfffffff6 (mask 0xffffffff)

The read value, -4, is the model's counter 0 without the hold. The sign-off
command's checks on a clean checkout of the change (commit 20611c9, the CI
command) give:

.. list-table::
   :header-rows: 1

   * - Level
     - Draw over all modules
     - Control logic
     - Coverage, lines and branches
   * - ``mactan``
     - 27 of 30 (bar 26)
     - 20 of 20 (bar 14)
     - 98.7% and 97.8%
   * - ``mactan_lane``
     - 29 of 30 (bar 26)
     - 19 of 20, one set aside (bar 14)
     - 99.9% and 98.4%

The draws did not change, and neither holds this fault. The draw puts a
mutant in one instance, and the run shows the hold of lane 6 alone. A fault
in the hold of another single lane, lane 0 of the lane level included, still
shows in no output, as the verification plan lists under "Not covered".
