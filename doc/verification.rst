Mactan-IIR verification plan
============================

We verify the top level ``mactan`` with one self-checking SystemVerilog bench,
``mactan_tb``, written from the plan and the interface note alone. It drives
the block only through its ports, uses no DPI, writes no files and overrides
no parameter. Verilator builds it with ``--binary --timing``, and every run
starts from the project root with a ``+test=NAME`` plusarg.

Bench
-----

The bench instantiates the design once, as ``dut``, with every port of the
interface note.

- ``clk`` takes its period from ``+period_ns`` (978.8 ps when absent). Edges
  are placed on absolute times, so the mean period stays exact at 1 ps
  resolution.
- ``hclk`` runs at 4.0 ns from a first edge at 1.37 ns. The ratio to ``clk``
  is not an integer, so the phase between the two clocks drifts through all
  values within a few hclk cycles.
- ``scan_clk`` is not toggled and ``test_mode`` is held at zero, except in the
  test-mode run ``scan``. ``scan_en`` and ``scan_in`` are always held at zero.
- In the ``scan`` run ``test_mode`` is 1 from the start, ``scan_clk`` runs at
  10 ns and the ``clk`` and ``hclk`` pins are held low. The bench's own core
  and bus processes run on the same edges as ``scan_clk``, so every other part
  of the bench works unchanged. A clean core reset in this run lasts 100 ns,
  ten ``scan_clk`` cycles. The 20 ns minimum covers three hclk periods and the
  reset tree at the functional clocks, and in test mode the same margin takes
  ten cycles of the one clock.

An AHB-Lite master issues queued transfers back to back: single transfers,
pipelined sequences, INCR and INCR4 bursts with SEQ and BUSY beats, and IDLE
transfers with ``hsel`` set. It honours wait states, keeps the address and
write data stable while ``hready`` is low, and checks every response. A second
slave inside the bench answers transfers with ``hsel`` low after a set number
of wait states, so the design also sees its next address phase while
``hready`` is low. ``hready`` is the ``hreadyout`` of the slave in the data
phase. ``hburst``, ``hprot`` and ``hmastlock`` carry random values, which the
slave must ignore.

A driver per lane sends the blocks of a case, read with ``$readmemh`` from
``tests/cases/<case>/`` (the case comes from ``+case`` or from the test name).
It can insert random gaps in ``in_valid`` per lane from ``+seed``, and idle
cycles carry random samples. A checker per lane holds the last four sampled
``in_valid`` values and the expected block of each, so it checks that
``out_valid`` follows ``in_valid`` by exactly 4 cycles and compares
``out_data`` with the case file, bit for bit, whenever ``out_valid`` is set.
Where a run sends blocks of its own (``registers``), every section is disabled
and the expected output equals the input.

Case files are checked before use. A missing file, a wrong number of words or
a block line that is not 104 hex digits stops the run with ``BENCH FAIL``.

Checks in every run
~~~~~~~~~~~~~~~~~~~

- ``out_valid`` timing and ``out_data`` of every block of every lane.
- The AHB response protocol. ERROR takes two cycles, with ``hreadyout`` low
  in the first and high in the second. IDLE and BUSY get a zero-wait OKAY, top
  registers answer without wait states, and a core-side access has at least
  one wait state. ``hreadyout`` is never low without a transfer in its data
  phase, and a transfer that waits 1,000 hclk cycles fails the run.
- After the last block and 40 idle clk cycles, every read of ``final.hex``,
  the 64 counters of ``corr.hex`` once ``CORR_STATUS.done`` is set, and
  ``LANE_STATUS`` of every lane against the number of blocks sent since the
  last core reset.
- A watchdog ends a run that has not finished after 400 us of simulated time.

A run passes when its last line is ``BENCH PASS``. Every failed check prints a
line beginning with ``BENCH FAIL``, and the run stops after 20 of them.

Core reset window
~~~~~~~~~~~~~~~~~

The interface note puts a lane in reset from the fifth clk edge after
``rst_n`` falls, or from the sixth where its branch resolves the fall one edge
late, so lanes can enter reset one cycle apart. Let e be the first clk edge
after the fall. The checker judges the outputs sampled up
to e + 2 strictly. From e + 3 to e + 5 a lane may show its block or drop it,
but a block shown after a dropped one fails. From e + 6 until 10 edges after
``rst_n`` rises, ``out_valid`` must stay low. The bench sends no block in that
last stretch.

Release check. The ``registers`` and ``scan`` runs also check the exact edge at
which the lanes leave reset. Let r1 be the first clk edge after ``rst_n``
rises in the middle of a cycle. The lanes leave reset on r6, so the first
block that a lane takes is the one it samples at r7, in the cycle after the
release. The bench sends a block to every lane in every cycle from r1 on,
requires ``out_valid`` low for the blocks sampled up to r6 and every later
block bit-exact, and then reads ``LANE_STATUS`` of every lane. In test mode
the reset synchronizer is bypassed, so the release moves two edges earlier,
to r4. The first core-side access after ``STATUS[0]`` rises is checked while
these blocks run.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Run
     - Plusargs
     - What it covers
   * - workload
     - ``+test=workload``
     - All eight lanes with adaptation, 1,200 blocks without gaps, bit-exact.
       Prints ``FIGURE symbols_per_cycle``, the corrected symbols of all lanes
       per clk cycle from the first output block to the last (goal 416).
   * - gaps
     - ``+test=gaps +seed=2``
     - The workload files with 30% random gaps per lane, occasional idle runs
       of up to 40 cycles, and random samples in idle cycles, bit-exact.
   * - registers
     - ``+test=registers +seed=3``
     - Reset values of the top, correlator and lane registers. Pipelined
       transfers mixing top and core-side targets, bursts with BUSY, IDLE with
       any address and size, a waited transfer of the other slave before a
       write and a read of the design. ERROR for unmapped top and lane
       offsets, unaligned addresses and sizes other than a word, with no
       effect on the target. Read-only registers, reserved bits and field
       clipping. Distinct values written and read back on all eight lanes over
       the chains. Limiter results: delay clipped to 468 to 3,200 in both
       ``SEC_DELAY`` and ``SEC_DELAY_WRITTEN``, gain saturated to +-511 with
       bit 0 set, decay projected to [a_lo, a_hi], ``DECAY_MAX`` clipped to
       4,064. ``SEC_CTRL`` of every section of every lane written twice with
       distinct enable, freeze and step fields and read back. Decay projection
       at the next valid block for frozen and unfrozen sections after a bound
       is lowered. The release check above. A 200 ns core reset: ``STATUS[0]``
       falls, lane and correlator accesses end with ERROR and no effect, top
       registers keep working, and the first core-side access after
       ``STATUS[0]`` rises returns the reset value. Then the case's setup,
       blocks and final reads.
   * - reset_core
     - ``+test=reset_core +seed=4``
     - A lane 7 read is waiting in the bridge when ``rst_n`` falls for its
       minimum 20 ns in mid-traffic: it ends with ERROR or its true data.
       ``STATUS[0]`` reads 0 from 4 hclk edges after the fall, top registers
       keep working, blocks sent during the reset are dropped. The first
       core-side access after ``STATUS[0]`` rises, fill counters and parameters
       at their reset values, then setup again and the 64 blocks from the
       resume block bit-exact against the model started fresh. Then the
       history check below.
   * - reset_ahb
     - ``+test=reset_ahb +seed=5``
     - ``hresetn`` alone for its minimum 2 cycles, started in every hclk cycle
       of a lane 7 read and of a lane 7 write, while sparse traffic runs. In
       some pulses the master drives a ``SCRATCH`` write during the reset. The
       transfer in the first hclk cycle after each release is a ``SCRATCH``
       write, a ``SCRATCH`` read of its reset value, or a lane 0 read. The lane
       0 read must return its own register, never the lane 7 value or the zero
       of a write response, and must wait at least 7 hclk cycles while the
       core half discards responses. All outputs, counters and final reads
       match the model unchanged.
   * - reset_both
     - ``+test=reset_both +seed=6``
     - Both resets together for 20 ns from a random point of a lane 7 read in
       mid-traffic, with a ``SCRATCH`` write and read in the first hclk cycle
       after ``hresetn`` rises. Then ``rst_n`` alone for 20 ns started in every
       clk cycle of a lane 0 read and of a lane 0 write. A read ends with ERROR
       or its true value, and the register reads its reset value after each
       release, so a held write is never replayed. Then setup again and the
       resumed blocks bit-exact.
   * - adapt
     - ``+test=adapt``
     - The adaptation vectors, bit-exact: a negative reflection from the reset
       gain, delays at 468 and 3,200, a reflection at 505 UI with 520 written,
       tracking to both ends of the +-25 UI range, decay against
       ``DECAY_MAX``. During the traffic the bench reads every section in turn
       and checks the tracked delay within max(468, D_w - 25) to
       min(3,200, D_w + 25), the gain odd and within +-511, and the decay
       within [a_lo, a_hi].
   * - correlator
     - ``+test=correlator``
     - Reflections at Dc and Dc + 63 on the selected lane, all 64 counters
       against the model. Adaptation is off on every lane, and lane 0 has all
       its sections at 468 UI. The bench writes their ``SEC_DELAY`` again with
       468 while the blocks run without gaps, at least twice per section, and
       the outputs must stay those of the model without the writes.
   * - correlator_change
     - ``+test=correlator_change``
     - Traffic paused before block 256, the correlator's lane, phase and
       Dc (800 to 900 UI) changed mid-window, and four section writes with
       adaptation on at N = 7, then traffic resumed 40 cycles after the last
       response. Counters of the new window against the model, which counts
       blocks 268 to 395 of lane 6 after the feed hold (section "Feed delay
       changed"). Lane 0 has no tail and
       a +3 LSB error bias, and its section 0 is enabled at the pause, so
       blocks 256 to 260 are in flight with the cleared pipeline. Its errors
       are balanced from block 261, and gain and decay must not step at
       block 387. Lanes 2 and 3 rewrite the gain and the delay of section 0
       after block 255 ended a period, and the step at 259 must be lost. Lane
       4 writes its gain from -11 to +11, and only blocks 295 to 300, formed
       with the old table and copied after the swap, carry error bias, so
       the gain must step to +13 at 387, not to +9. The final reads check
       all of these.
   * - history
     - ``+test=history``
     - Unwritten history right after reset with D = 469 and delays whose groups
       straddle the first written block, bit-exact. Traffic pauses after 10
       blocks to check the fill counter, a clean core reset clears it, and
       the second segment pauses after 20 blocks to check it again.
   * - saturation
     - ``+test=saturation``
     - Lanes 0 to 5 are clean lanes with two sections each at one delay and
       zero decay, so their correction is pure error and every gain count
       moves one way: +32,767 for the negative gains of the even lanes and
       -32,768 for the positive gains of the odd lanes, both reached within
       the 2^10-block period. The step at block 1,027 and the new tables,
       bit-exact. The third section of each of these lanes is disabled and
       must add exactly zero. Lanes 6 and 7 take the case of finding R4
       with adaptation off, at g = 511 and -511 and a = 4,064 (two sections
       on lane 7). After 15 blocks of +3 or -3 decisions the group sums are
       zero. The state rises to about 196,000 with the correction at its
       limit, and the decay that follows shows in about 19 blocks of
       outputs, bit-exact. A state saturated at 16 bits changes them.
   * - scan
     - ``+test=scan +case=restart``
     - Test mode with ``scan_en`` low, the design on ``scan_clk`` alone. AHB
       transfers to every kind of target, then the ``restart`` vectors: 128
       blocks, a clean core reset with no block in flight, and 144 blocks on
       one section per lane at D = 3,150 with its reset gain and decay. After
       the reset every window word is unwritten until block 61, and the
       vectors set the error signs of the last symbol of each group so that
       the first delay count is exactly zero. An early/late product taken from
       history before the reset makes it nonzero and moves ``SEC_DELAY``,
       which the final reads check. Then the release check without the
       synchronizer.

History after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``reset_core`` run ends with a check of the history's written flags. A
core reset clears them, and no tail starts earlier than 468 UI, 9 blocks after
its decision, so blocks 0 to 8 after a reset reach no written decision and
never count in the adaptation (regressor-valid flag).

- A clean core reset disables every section. All lanes then take 68 to 83
  blocks of samples at +96, so every word of the history and of each window
  holds +3 decisions, and every output equals its input.
- A second core reset follows with no block in flight. With traffic running
  the first reset edge is also an advance, which opens every clock gate of
  the correction path anyway, so only this case depends on the reset term of
  the gate enables (finding L5).
- The bench sets ``LANE_CTRL`` to 0x107 and every ``SEC_CTRL`` to 0x10D, so
  every section adapts its gain alone from its reset gain of 1 and decay of
  0, with a period of 128 blocks.
- It sends 132 blocks of decisions at +-1 with errors of +-3. Up to block 8
  every error is +3, and from block 9 on each group holds two errors of each
  sign. Then it reads ``SEC_GAIN`` of every section and ``LANE_STATUS``.

Every block that counts adds a gain count of zero, so the first period ends
with a zero count and the gain must read 1 after the step at block 131. A
block from 0 to 8 counted with stale taps would see a positive value in
every group, since a +3 group sums to 6, and would add 52, which steps the
gain to 3. This holds for a single stale stream. At gain 1 and decay 0 the
three sections add at most 12/64 LSB to a group, so the correction stays
zero and every output must equal its input. The model's self-test holds the
same case, and a model lane that keeps its fill through the reset fails it.

Delay written again
~~~~~~~~~~~~~~~~~~~

Every write of ``SEC_DELAY`` anchors the stream again, even with the same
value, and the reads in the three clk cycles after the register changes
still use the previous delay and anchor. The bench cannot place a write on a
known block, so the ``correlator`` run writes a value whose every outcome is
known. At 468 UI the anchor is 9 and the 52 centre symbols of block B all lie
in the newest window word, block B - 9. A new anchor only marks the two
previous words unwritten, which the correction does not use, and with
adaptation off the early and late taps and the restart of the counts change
nothing. So each write must leave every output as it was, and a read in the
three cycles after a write that took another delay or anchor changes the
block's group sums. The model's self-test confirms that such writes change
no output at 468 UI and do change some at 520 UI.

Feed delay changed
~~~~~~~~~~~~~~~~~~

After a change of ``feed_delay`` a lane sends no valid feed word for 10
blocks (interface note, "Correlator feed"). The lane registers stream 4's
taps six blocks ahead of the slice, so the first six blocks after the change
carry decisions read at the old delay with every written flag set, and only
the hold keeps them out of the counters.

A write of ``CORR_DELAY`` in the setup, before any block, cannot show the
hold, since the first blocks reach no written history and their feed words are
invalid anyway. The ``correlator_change`` pause therefore writes Dc from 800
to 900 UI after 256 blocks, with lane 6's history written. Lane 6's tails sit
at 920 and 950 UI, candidates 20 and 50 of the new window. Blocks 256 to 265
of lane 6 are not fed and the window counts blocks 268 to 395. With the
model's hold set to 0 blocks, 61 of the 64 counters differ.

Design review findings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Finding
     - Runs
     - How
   * - O1
     - gaps
     - Random gaps per lane, outputs bit-exact against the gap-free model.
   * - O2
     - adapt
     - Reflection at 505 UI with 520 written, bit-exact.
   * - O3
     - correlator
     - Reflections at Dc and Dc + 63, counters 0 to 63 against the model.
   * - O4
     - adapt
     - Negative reflection from the reset gain, bit-exact.
   * - O5
     - workload
     - ``FIGURE symbols_per_cycle`` at 416 without gaps.
   * - L1
     - reset_core, reset_ahb, reset_both
     - Each reset alone and both together in mid-traffic and in every cycle of
       a bridge transfer, the first access after each, no replayed write.
   * - L2
     - reset_ahb, reset_both
     - A write in the first hclk cycle after ``hresetn`` rises, read back.
   * - L3
     - registers, adapt
     - Out-of-range writes read back limited, decay projection at the next
       block, and the model's limiter results of ``final.hex``.
   * - L4
     - correlator_change
     - Lane, phase and Dc changed mid-window, counters of the new window.
   * - R1
     - correlator_change, workload, reset_core, reset_ahb, reset_both, adapt,
       history, scan
     - A section enabled in mid-traffic on a lane with an error sign bias and
       no tail, no step from the cleared pipeline. In the other runs the
       blocks after each reset with a cleared pipeline or unwritten history
       are left out of the counts, bit-exact.
   * - R2
     - correlator_change
     - Gain and delay written between a period end and its step, the step
       lost, final reads and outputs bit-exact.
   * - R3
     - correlator_change, reset_core, reset_ahb, reset_both
     - A gain written from -11 to +11 whose step only the blocks copied
       after the swap decide. The setup gains written through zero from the
       reset gain, bit-exact.
   * - R4
     - saturation
     - Lanes 6 and 7 at g = +-511 and a = 4,064 after a burst of +-3
       decisions, the state near its bound and its decay bit-exact.
   * - L5
     - reset_core, history, scan
     - 64 blocks after a mid-traffic core reset bit-exact, fill counter zero
       after the reset. A reset with no block in flight must still clear the
       window flags of every stream. The ``reset_core`` history check shows
       it in the gain counts after a reset over history at +3, and the
       ``restart`` vectors show it in the delay count.
   * - B1, B2, B3
     - none
     - Budget findings. The synthesis, timing and utilization records cover
       them.

Second review cases
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Case
     - Runs
     - How
   * - S1, delay tracking held to +-25 UI so every anchor covers it
     - adapt
     - Tracking to both ends bit-exact, tracked delay polled against D_w.
   * - S2, a stale lane response after ``hresetn`` alone is never the next
       read's data
     - reset_ahb
     - ``hresetn`` in every cycle of a lane 7 read and write, the next read
       returns its own value.
   * - S3, a core reset while the acknowledge crosses gives the true data or
       ERROR
     - reset_both
     - ``rst_n`` in every clk cycle of a lane 0 read, OKAY only with the
       written value.
   * - S4, unwritten history contributes zero
     - history, adapt
     - Delays of 468 and 469 and groups that straddle the first written
       block, bit-exact.

Not covered
-----------

- Shift mode. The bench keeps ``scan_en`` low. The RTL has no scan chains, and
  the plan gives no result for registers clocked in shift mode, so the test
  input of every clock gate and the chains are left to the scan insertion
  checks. The ``scan`` run covers the clock muxes and the synchronizer bypass
  with ``scan_en`` low.
- The feed hold of one lane alone. Only the ``correlator_change`` pause
  changes Dc with history written, and the correlator then reads lane 6, so
  a fault in the hold of any other single lane shows in no output. This
  includes the lane level, whose mutants are drawn in lane 0. A fault in the
  module, and so in every lane, fails ``correlator_change``.
- ``STATUS[1]`` set. One master cannot read ``STATUS`` while its own core-side
  access holds the bus, so we only check that the bit is clear with the
  bridge idle.
- A mid-traffic ``rst_n`` followed by a block in the cycle after the release.
  The release check starts from a reset with no traffic, and the other reset
  runs send no block until 10 cycles after ``rst_n`` rises.
- A section disabled again in mid-traffic and enabled once more. The
  ``correlator_change`` pause enables a section that was disabled from
  reset, with its delay frozen, so no run shows the delay count of the first
  blocks after such an enable.
- Requests that meet on a given clk cycle: a write and an adaptation step of
  the same parameter, a read in the cycle of a step, a ``SEC_DELAY`` write of
  a new value between the read and the slice of a block, a counter read in
  the cycle of a correlator restart. The bench cannot see the internal cycle,
  and the vectors write only with the traffic paused. The one exception is
  the rewrite of 468 UI in the ``correlator`` run, whose outputs do not
  depend on the cycle.
- ``SEC_STATUS[0]`` while the powers unit works. We only check that it is
  clear 70 blocks after the last change of the table's parameters.
- Arithmetic corners beyond the vectors. These rest on the model's
  self-test and its agreement with the RTL on the vectors. Saturated
  adaptation counts and a state near its bound are covered by
  ``saturation``.

Simulation time
---------------

We measured each run on this machine with Verilator 5.046, the RTL at three
sections and the plusargs of the sign-off configuration, in the sign-off
command's bench check on commit 20611c9. Every run uses one
thread, and the time is its CPU time, since the wall time varies with the
other load of the machine.

.. list-table::
   :header-rows: 1

   * - Run
     - clk cycles
     - Simulated
     - CPU time
   * - workload
     - 12,127
     - 11.9 us
     - 0.9 s
   * - gaps
     - 12,830
     - 12.6 us
     - 0.7 s
   * - registers
     - 27,432
     - 26.9 us
     - 0.8 s
   * - reset_core
     - 19,046
     - 18.6 us
     - 0.6 s
   * - reset_ahb
     - 15,850
     - 15.5 us
     - 0.5 s
   * - reset_both
     - 24,780
     - 24.3 us
     - 1.0 s
   * - adapt
     - 16,345
     - 16.0 us
     - 1.4 s
   * - correlator
     - 14,232
     - 13.9 us
     - 0.4 s
   * - correlator_change
     - 11,997
     - 11.7 us
     - 0.4 s
   * - history
     - 16,055
     - 15.7 us
     - 0.5 s
   * - saturation
     - 10,893
     - 10.7 us
     - 0.6 s
   * - scan
     - 7,120
     - 71.2 us
     - 0.3 s
   * - total
     - 188,707
     - 249.0 us
     - 8.0 s

All runs together stay well within the specification's 40 s. The CPU times
above were measured in one run. An earlier session read up to three times
as much for the same runs, so they vary with the other load of the machine.
The ``scan`` run simulates ten times as long per cycle, since ``scan_clk``
runs at 10 ns. The model runs at about 8,300 clk cycles per second.

The seven levels of the realignment shifter are written as whole-vector
shifts, one per level, with the largest step first. Verilator evaluates each
level in a few word operations. The same function written as loops over the
entries of a packed array in one process took 86% of the simulation time,
and all runs then took 143 s. A formal equivalence check in Yosys shows the
two forms equal at every port.

Bus traffic is now the larger share. A core-side access costs about 37 clk
cycles through the four-phase bridge, so the 185 reads of each case's
``final.hex`` take about 6,600 cycles and the workload's 104 setup writes
about 3,900, more than half of every run. The bench keeps all of them, since
the runs are within the limit. Gate-level simulation does not gain from the
shifter's form, so its time follows these cycle counts.
