Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. Each worked concrete cases through
it and reported only faults with a failing case. A second reading of the plan
and the requirements later added four cases (S1 to S4). Every finding of those
two readings was accepted, and the plan carries its fix. The pipelined
revision (adaptation over four advances, one floor in the loop, the powers
unit's capture advance) was reviewed in the same way and gave R1 to R5, and
the plan carries the fixes of all five. The last column names the bench run
(see the verification plan) or the flow run (runs/) that covers it.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - high
     - Blocks 0 to 5, one idle cycle, then block 6. With the correction
       stages moving on every cycle, the correction of block 10 overwrote that
       of block 9 before block 9 was sliced, and blocks 9 to 13 used the
       next block's correction.
     - The correction path runs in block time and moves only at an advance.
       The read for block B + 9 is issued at the advance after block B is
       written.
     - bench ``gaps`` (random ``in_valid`` gaps, bit-exact against the model)
   * - O2
     - high
     - At D = 520 the tracker stepped to 519. Block 101 then needed symbol 0 of
       block 92 while the previous-word register held block 90, so 51 of 52
       tail inputs came from the wrong block.
     - 156-symbol window of three words, stream anchored at each delay write,
       tracking held within the window (see S1). At 468 UI the one early
       product outside the window is left out.
     - bench ``adapt`` (reflection at 505 UI with 520 written, bit-exact)
   * - O3
     - high
     - D4 = 1,000, group 12, candidate 937 UI needed symbol 47 of block B - 18,
       which stream 4 did not hold, so counters 53 to 63 got no product.
     - Stream 4 runs at the shortest candidate Dc, and the correlator keeps two
       previous feed words.
     - bench ``correlator`` (reflections at Dc and Dc + 63, counters against
       the model)
   * - O4
     - high
     - A negative reflection (g0 = -0.05) with the gain reset to zero. The
       regressor sign(tail) contains sign(g), so the gain dithered around zero
       and never cancelled the reflection.
     - Gain regressor sign(tail) x sign(g), and bit 0 of the gain held at one.
     - model self-test, bench ``adapt`` (negative reflection from the reset
       gain, bit-exact)
   * - O5
     - medium
     - 52 symbols every 979 ps is 53.115 GBd, 180 ppm short of 53.125 GBd, so
       without backpressure a lane would drop a block about every 5,500
       cycles.
     - ``clk`` is specified as the recovered clock divided by 52, locked to the
       line. The constraints use 978.8 ps, which is tighter.
     - sign-off at 978.8 ps, bench ``workload`` (symbols per cycle)

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - high
     - After an odd number of accesses a core reset alone cleared the
       acknowledge toggle, and the held write to lane 3 was replayed after
       release. With the other parity an access ended OKAY with stale data.
     - Four-phase handshake whose halves are reset by both resets, the other
       one synchronized. An access waiting when the core reset asserts ends
       with ERROR. Minimum ``rst_n`` of 20 ns.
     - bench ``reset_core``, ``reset_ahb``, ``reset_both`` (each reset alone
       and both in every cycle of a bridge transfer, first access after each)
   * - L2
     - high
     - AHB-Lite releases HRESETn synchronously. A NONSEQ in the first cycle met
       a slave still held by a two-flop synchronizer, so the write was lost
       with an OKAY response.
     - ``hresetn`` is the hclk domain's synchronous reset, timed as an AHB
       input. Only its copy into clk is synchronized.
     - bench ``reset_ahb`` (access in the first hclk cycle after ``hresetn``)
   * - L3
     - medium
     - A bus write of D = 416 read the block being written, D = 4,000 aliased
       to 13 blocks in the 64-block ring, and a decay written above a_max on a
       frozen section was never projected.
     - One limiter per parameter for writes and adaptation steps. A write wins
       over a step in the same cycle and restarts the powers unit. The decay is
       projected at every block boundary.
     - bench ``registers`` (out-of-range writes read back limited), ``adapt``
   * - L4
     - medium
     - The correlator lane changed from 1 to 6 mid-window. The gap between the
       two feeds was counted as filler, and one window mixed two delays.
     - The feed carries a valid bit. A write of lane, phase or Dc clears the
       counters and restarts 24 cycles later, after the chain latency.
     - bench ``correlator_change``
   * - L5
     - medium
     - Reset cleared the input valid, so registers behind a clock gate enabled
       by the stage valid saw no edge in reset. The fill counter kept its old
       value, and the first 64 blocks after a core reset read stale history.
     - Every clock gate enable in the correction path is the advance OR the
       reset.
     - bench ``reset_core`` (64 blocks after the reset against the model),
       four-state reset simulation

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - high
     - At 12-bit widths the look-ahead section needs 13 state products and 91
       selected terms, about 8,400 cells against 5,000, so the lane nears
       42,000 cells.
     - The first synthesis counts each unit, and ``NUM_SECTIONS`` is set to the
       count whose lane figure comes nearest 26,000. The planned sizes,
       outline and limits follow. Nothing is padded or cut.
     - first synthesis record in runs/
   * - B2
     - high
     - With about 900 ps of logic the path after a 5% derate, flop timing and
       scan came to about 974 ps, meeting 979 ps by 5 ps and missing 941 ps by
       33 ps. The single-stage loop missed 941 ps by about 20 ps, and the ECO
       cannot change function.
     - RTL pipelined to about 750 ps of logic at SS after placement, with the
       two-block look-ahead loop from the start. Base SLVT at most 15%.
     - placed lane timing at 978.8 ps (-6.2 ps) and at a 941 ps trial clock
       (-44.0 ps), runs/
   * - B3
     - medium
     - 5,900 scan flops take 2,150 um2 and leave the other 20,000 cells an
       average of 0.087 um2, while cell area grows 8 to 24% to routing, so a
       core sized at 12,200 um2 routes at 55 to 60%.
     - The outline is sized from the scan netlist plus that growth. It joins
       the limits at RTL freeze, after the first routed run.
     - utilization script on the routed lane (not yet routed)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - The window is three 52-symbol words and the anchor moves in whole
       words. With D_w = 1,014 the nearest anchors leave 25 spare symbols on
       one side and 77 on the other, so tracking by the planned 48 UI leaves
       the window and the tail reads wrong decisions.
     - Anchor Q = max(9, floor((D_w - 26) / 52)), which leaves at least 25
       symbols either side, and tracking held to 25 UI of D_w.
     - model self-test over all 52 residues at both limits, bench ``adapt``
       (tracking to both ends)
   * - S2
     - high
     - ``hresetn`` alone resets both bridge halves but not the lane chains, and
       responses carry no tag. A read of lane 7 in flight when ``hresetn``
       pulses returns later as the data of the next read, with OKAY.
     - After the synchronized ``hresetn`` copy releases, the core half
       discards responses and issues no request for 32 clk cycles, longer than
       the 18-cycle round trip. The AHB half holds a new access with wait
       states.
     - bench ``reset_ahb`` (``hresetn`` in every cycle of a lane 7 read)
   * - S3
     - high
     - A core reset while the acknowledge is crossing to hclk cleared the
       response data, and the AHB side then completed the read with OKAY and
       the cleared data.
     - The response data registers have no reset and are loaded only with a
       new response, so a read whose acknowledge has crossed returns its true
       value. Otherwise the access ends with ERROR.
     - bench ``reset_both`` (core reset in every cycle of a bridge read)
   * - S4
     - medium
     - Unwritten history was to read as "zero decisions", which two-bit PAM4
       cannot represent. Masking to code 00 gives level -3, and reading zero
       amplitude per symbol gives group sums that are not even multiples of
       the gain.
     - Every window word carries a written flag. A group with any unwritten
       symbol contributes zero, and unwritten symbols are left out of the
       early/late products and the correlator feed.
     - model self-test, bench ``history``

Review of the pipelined revision
--------------------------------

These findings are accepted. Their fixes change the specification, the
model and the RTL together, and the plan and the interface note carry them.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - medium
     - N = 7, adaptation on, section 0 enabled after block 127 with gain 41.
       Blocks 127 to 132 are copied with the cleared regressors of the
       disabled pipeline (t = 0, s = 0, no taps), so sign(0) = +1 makes both
       counts follow only the error's sign bias. The first, one-block period
       then steps the gain to 43 (or 39 with a -3 LSB offset) with no tail
       in the input. The first blocks after reset have the same bias.
     - Carry a regressor-valid bit with each block, set only when its first
       stage was registered with the section enabled and all groups written.
       A copy without it is invalid.
     - model self-test (section enabled in mid-traffic, and unwritten blocks
       in the adaptation timing against the plain form), bench
       ``correlator_change``
   * - R2
     - medium
     - A step is pending (advance 130, N = 7) and ``SEC_GAIN`` is written to
       101 before advance 131. It reads back 101 and becomes 99 at advance
       131. A write of ``SEC_DELAY`` to 1,000 becomes 1,001 the same way, from
       counts taken at the old delay.
     - A bus write of a section's gain, decay, delay or ``SEC_CTRL`` clears
       its pending step and restarts its counts at the next advance, and the
       interface note's table says so.
     - model self-test (parameter write restarts adaptation), bench
       ``correlator_change``
   * - R3
     - low
     - The gain is written from -41 to +41. The new table is used from the
       40th advance after the capture, but blocks copied from then on take
       sign(g) of the new table while their t_B was formed with the old one,
       so six blocks count with the gain regressor inverted. Adaptation that
       drives the gain through zero does the same.
     - Carry sign(T_0) of the table of the block's first stage to the copy.
     - model self-test (gain written through zero), bench
       ``correlator_change``
   * - R4
     - low
     - g = 511, a = 4,064 and 15 blocks of +3 decisions saturate the state.
       The even and odd two-block chains then decay separately, so the state
       runs 32,767, 32,767, 14,367, 14,367 and the tail jumps about 173 LSB
       at each block boundary. The plan's claim that no channel needs such a
       gain does not stop the registers or adaptation from reaching it.
     - Widen s to 19 bits with no saturation in the loop (the bound is about
       237,000) and saturate only the correction. The plan derives the bound
       as 236,065 for s and 236,190 for t, both below 2^18.
     - model self-test of the state range (15 blocks of +3 or -3
       decisions at g = +-511 and a = 4,064, the state past 32,767 and
       within the bound, the correction at its limit, no step at a block
       boundary), bench ``saturation`` (lanes 6 and 7 with the same
       stimulus, bit-exact)
   * - R5
     - low
     - With ``in_valid`` low, a write of ``SEC_GAIN`` leaves
       ``SEC_STATUS[0]`` at one indefinitely, since the powers unit steps only
       at advances. With traffic, the new values reach the correction five
       blocks after busy falls. The interface note says neither.
     - State both in the interface note, or run the 39 steps on clk cycles
       and keep only the swap on an advance.
     - model self-test (busy bit and first use of a new table); no bench run
       reads the bit while the lane is idle
