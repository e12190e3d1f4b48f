Mactan-IIR plan
===============

Mactan-IIR cancels the long reflection tails of eight PAM4 backplane lanes in
a 100G receiver. Each lane takes one block of 52 equalized 8-bit samples per
core cycle, subtracts the sum of ``NUM_SECTIONS`` decaying tails built from its
own past decisions, slices PAM4 decisions and errors, and passes 52 corrected
samples to the sequence detector. The kit is ASAP7 and the flow is
OpenROAD-flow-scripts. The base revision is timed at 978.8 ps (979 ps
specified) and a later timing ECO takes the routed database to 941 ps.

The design has two levels. The lane ``mactan_lane`` is hardened once and placed
eight times. The top ``mactan`` holds the AHB-Lite slave and register file, the
clock-domain bridge, the reflection-search correlator, reset and test control,
and the wiring between lanes. Ports and registers are specified in the
interface note.

Clocks and block time
---------------------

``clk`` is the lane's recovered clock divided by 52 and locked to the line, so
blocks arrive at one per cycle on average and ``in_valid`` marks only the gaps
that the equalizer inserts. At 53.125 GBd the period is 978.8 ps, which the
constraints use. ``hclk`` (4.0 ns) and ``scan_clk`` (10 ns) are asynchronous to
``clk`` and to each other.

Blocks of a lane are numbered 0, 1, 2 and so on in the order in which they are
sliced after the core reset. An *advance* is a clk edge at which a lane slices
a valid block. The sample path runs in clk cycles. The correction path runs in
block time: its registers change only at advances (and during reset), so an
idle cycle on ``in_valid`` only adds time and never changes a result. All
results below are therefore stated per block, and the reference model steps
once per block.

Number formats
--------------

The sample unit is one LSB of the 8-bit input. The four nominal PAM4 levels of
an equalized sample are -96, -32, 32 and 96 (a unit decision is 32 LSB).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - Sample x, corrected sample y
     - signed 8 bits, LSB
     - -128 to 127
   * - Decision code
     - 2 bits: 00, 01, 10, 11 for -3, -1, +1, +3
     - 
   * - Gain g
     - signed 10 bits, 1/64 LSB per unit decision
     - odd, -511 to 511 (about +-8 LSB)
   * - Decay a
     - unsigned 12 bits, a / 4096 per symbol
     - 0 to 4,064
   * - Group decay and powers P_k = A^k
     - unsigned 12 bits, P / 4096
     - 
   * - Table entry T_p
     - signed 14 bits, 1/64 LSB
     - 
   * - Group sums w
     - signed 18 bits, 1/64 LSB
     - at most 79,716 in size
   * - State s
     - signed 19 bits, 1/64 LSB
     - not saturated, at most 236,065 in size (about 3,690 LSB)
   * - Section value t
     - signed 19 bits, 1/64 LSB
     - not saturated, at most 236,190 in size
   * - Correction c
     - signed 10 bits, LSB
     - saturated to -512 to 511

Shifts written ``>>>`` are arithmetic, so they round towards minus infinity.

Error budget
~~~~~~~~~~~~

The widths hold every value that the formulas of "Sections" produce, so the
arithmetic error of the correction comes only from their truncations.

- The gain LSB of 1/64 LSB gives an adaptation dither of 2/64 LSB per unit
  decision, 0.1 LSB on a +-3 decision.
- The gain and decay registers and adaptation can reach g = 511 at a_max on
  any channel, so the loop does not saturate and its widths hold the largest
  state instead. Every term is at most T_0 = 1,022 in size and a group sum at
  most 6, so a block sum holds at most 13 x 6 x 1,022 = 79,716, and with
  P_13 = 2,715 and P_26 = 1,796 at a_max the loop keeps
  |s| <= (1,796 |s| + (4,096 + 2,715) 79,716) / 4,096 + 1, that is
  |s| <= 236,065. The same figures bound |t_B[j]| by 236,190. Both are below
  2^18 = 262,144, so 19 bits hold s and t exactly. A smaller gain or decay
  only lowers the terms and powers, so no table swap takes the state past
  this bound. Only the correction saturates, at 10 bits.
- a_max = 4,064/4,096 = 0.992 per symbol bounds the group decay at
  A = 0.969, which keeps the loop stable with truncation and bounds the tail's
  time constant at 128 symbols.

We measure the error of one section against the exact tail at four-symbol
resolution, tau_j = A tau_(j-1) + 2 g n_j in units of 1/64 LSB with
A = (a / 4096)^4, before the final rounding of the correction, which adds up
to half an LSB.

- A table entry T_p is truncated once (T_0 = 2 g is exact), but a term is
  n T_p with |n| up to 6, so a term can be up to 6 units low, and w_B[j]
  holds j such terms.
- Every multiply of the power chain truncates, so P_k / 4096 falls short of
  A^k by e_k / 4096. Over every a from 0 to 4,064, e_1 < 2.8, e_13 < 21.2,
  e_26 < 23.4 and no e_k reaches 23.6. A power error scales whatever it
  multiplies, so a term loses up to 2 |g| |n| e_p / 4096 more, a state
  product |s| e_(j+1) / 4096, and the loop |s| e_26 / 4096 + |v| e_13 / 4096.
- The loop's error e(B) obeys |e(B)| <= A^26 |e(B-2)| + r, where r holds the
  loop's one truncation, its two power errors and the term errors of v(B-2)
  and v(B-1). It therefore stays below r / (1 - A^26), at most 1.8 r.

With sigma the largest |s| that the section carries and nu the largest |v|,
the error of group j is bounded, in units of 1/64 LSB, by

    E_w(j) = 6 sum over p = 1 to j of (1 + 2 |g| e_p / 4096)

    E_s = (1 + (1 + A^13) E_w(12) + (sigma e_26 + nu e_13) / 4096) / (1 - A^26)

    |tau_B[j] - t_B[j]| <= A^(j+1) E_s + sigma e_(j+1) / 4096 + 1 + E_w(j)

The exact block sum is the exact s(B + 1) - A^13 s(B), so nu is at most the
smaller of 6 (|T_0| + ... + |T_12|) and (1 + A^13) (sigma + E_s) + E_w(12),
which the figures below take. The bound grows with the state by about 1 LSB
per 100 LSB. Its largest value over every a from 0 to 4,064 and every group,
in LSB:

.. list-table::
   :header-rows: 1

   * - Gain |g|
     - |s| up to 32 LSB
     - |s| up to 128 LSB
     - |s| up to the state bound (3,689 LSB)
   * - 25
     - 4.0
     - 4.8
     - 38.7
   * - 64
     - 4.4
     - 5.5
     - 39.6
   * - 128
     - 5.2
     - 6.9
     - 41.0
   * - 256
     - 7.0
     - 8.8
     - 43.9
   * - 511
     - 10.8
     - 12.4
     - 49.6

A tail inside the sample range therefore stays within 12.4 LSB of the exact
tail before rounding, and within 4.8 LSB for gains up to 25. With exact powers
the same bound would be 4.4 LSB at a_max, so the truncations of the table and
the loop set the error of small gains, and the power chain its growth with the
gain and the state. The bound holds for any decisions.

Lane pipeline
-------------

The sample path has a fixed latency of 4 cycles and ``out_valid`` is
``in_valid`` delayed by 4.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Place
   * - 1
     - input register of ``in_data``, ``in_valid``
     - south edge
   * - 2
     - raw samples re-registered after crossing the lane
     - middle
   * - 3
     - corrected sample, decision and error sign registered (the slice)
     - north band
   * - 4
     - ``out_data``, ``out_valid``
     - north edge

The slicer takes v = x - c, where c is the correction of the sample's group,
and decides +3 for v >= 64, +1 for 0 <= v < 64, -1 for -64 <= v < 0 and -3 for
v < -64. The error is e = v - 32 d and its sign bit is one when e < 0. The
corrected sample y is v saturated to 8 bits. Comparing x with c plus each
threshold lets subtraction and slicing share one cycle.

The correction path is counted in advances from the slice of block B:

.. list-table::
   :header-rows: 1

   * - Advance
     - Step
   * - 0
     - block B sliced, its 104 decision bits registered
   * - 1
     - written to all five SRAM pairs at address B mod 64
   * - 2
     - every stream issues the SRAM read for block B + 9 (the word of block
       B + 9 - Q, below)
   * - 3
     - SRAM output captured through the realignment shifter
   * - 4 to 7
     - section arithmetic, four stages
   * - 8
     - sections summed into the correction register, which then holds c of
       block B + 9
   * - 9
     - block B + 9 sliced

The shortest tail starts 468 UI, exactly 9 blocks, after its decision, so the
newest decision that a tail needs has exactly this budget. The SRAM output is
captured at the advance after each read. With idle cycles between the two the
capture relies on the macro holding its output, which its pin description
states but the kit's own simulation model does not do. We keep this as an open
point: a capture register at the edge after each read would remove it. Every
clock gate enable in the correction path is the advance OR the reset, so a core reset in mid-traffic reaches all of it.

History memory
--------------

Each block's 104 decision bits go to the same address of NUM_SECTIONS + 1
SRAM pairs (five at four sections). A pair is two ``fakeregfile_64x64`` behind
the wrapper ``history_ram``: the west macro holds symbols 0 to 31 and the east
one symbols 32 to 51 in its low 40 bits, with the write mask covering only
those. Each pair keeps the last 64 blocks and serves one read stream. Streams 0
to NUM_SECTIONS - 1 feed the sections, and the last stream, which the
documents call stream 4 as at the planned four sections, feeds the correlator.
Each section is thus worth two SRAMs.

A stream reads one word per advance and keeps the two previous ones, which
gives a window of 156 symbols. A section needs 54 of them for block B: the
symbols 52 B + i - D for i = -1 to 52, that is the 52 it uses and one either
side for the early/late detector. A seven-level shifter selects them.

Anchoring. A write of the delay anchors the stream at

    Q = max(9, floor((D_w - 26) / 52))

so the read issued for block B is the word of block B - Q, and the window holds
blocks B - Q - 2 to B - Q. The window then covers every delay D from
52 Q + 1 to 52 Q + 103 completely, and D_w lies at least 25 UI from either end.
Delay tracking is therefore held to 25 UI either side of D_w. At D = 468 the
anchor is 9 and the early symbol of symbol 51 would be block B - 8, which is
not yet written, so that one early/late product is left out. For the correlator
stream, Q follows ``feed_delay`` in the same way.

Block B is written at the advance after its slice, so after N blocks the fill
is min(N - 1, 64), and the first advance after reset writes nothing.

Unwritten history. SRAM contents are unknown after reset, so every window word
carries a written flag. A word is written if its block was sliced since the
core reset. A fill counter gives this at the read. An anchor change also clears
the flags of the two previous words, which still hold words of the old anchor.
A decision symbol is written if its word is. Decisions are never replaced by a
code, since every 2-bit code is a real level. Instead:

- a group with any unwritten symbol contributes a group sum of zero;
- an early/late product with an unwritten decision is left out;
- the correlator feed of a block is marked invalid if any of its 52 decision
  symbols is unwritten;
- a block with any unwritten centre symbol does not count in the
  adaptation (regressor-valid flag, below).

The ring depth covers the longest delay. At D = 3,200 + 25 the anchor is at
most 61 and the oldest word held is block B - 63, still in the ring.

Sections
--------

A section models one tail with delay D, per-symbol decay a and gain g. At
four-symbol resolution the 13 groups of a block each get one value. The group
input of group j of block B is the group sum

    n_B[j] = (d(52 B + 4 j - D) + ... + d(52 B + 4 j + 3 - D)) / 2

from -6 to 6, or zero if any of the four symbols is unwritten. The tail
recursion from group to group would need 13 chained multiply-adds per cycle.
We use the block look-ahead form instead.

Table. The powers unit holds, for the active parameters (g, a),

- a2 = (a * a) >> 12, P_1 = (a2 * a2) >> 12, P_k = (P_(k-1) * P_1) >> 12 for
  k = 2 to 26, with P_0 taken as 4096;
- T_p = (P_p * 2 g) >>> 12 for p = 0 to 12, so T_0 = 2 g exactly.

A table term is term(p, n) = n T_p, formed by selecting among T_p, 3 T_p and
5 T_p and their doubles and negatives.

Feed-forward sums. For j = 0 to 12,

    w_B[j] = sum over k = 0 to j of term(j - k, n_B[k]),   v(B) = w_B[12]

State. The state s(B) is the tail entering block B. The loop moves two blocks
per step:

    s(B) = ((P_26 * s(B-2) + P_13 * v(B-2)) >>> 12) + v(B-1)

with s and v of negative blocks taken as zero. The two products are added
exactly and shifted once, so the loop's product part has a single truncation.
The loop holds one multiply-add over two register stages, and v(B-1) enters in
the second.

The state is not saturated, and its bound in the number formats keeps it
within 19 bits. The loop carries even and odd blocks in two separate chains,
so a saturated state would let them decay apart, and the tail would jump at
every block boundary.

Group values.

    t_B[j] = ((P_(j+1) * s(B)) >>> 12) + w_B[j]

Correction. For each group j the correction is

    c_B[j] = sat10( (sum over enabled sections of t_B[j] + 32) >>> 6 )

and it applies to the four symbols of group j. A section's values are masked
as soon as its enable is written clear, so a write that clears it before the
slice of block X removes the section from the correction of block X + 1 on.

Stage timing. The arithmetic of block B happens at fixed advances, and each
step reads the table that is active at that advance:

.. list-table::
   :header-rows: 1

   * - Registered at the slice of
     - Step
   * - B - 5
     - group sums n_B and the first half of w_B (terms from the table); the
       loop's product part of s(B), using P_26 and P_13 on s(B - 2) and
       v(B - 2); for the adaptation, the block's regressor-valid flag and the
       sign of this table's T_0
   * - B - 4
     - w_B and v(B) complete; s(B) = product part + v(B - 1)
   * - B - 3
     - products (P_(j+1) * s(B)) >>> 12
   * - B - 2
     - t_B[j]
   * - B - 1
     - correction register c_B

The loop's product part and the state products each span two stages. The
first stage may hold them unshifted in partial form, for example as carry-save
rows, and the second completes, shifts and adds them. Only the table of the
first stage is read, and the results are exactly those of the formulas above.

Powers unit. A sequential unit recomputes the table after each change of the
section's gain or decay, one multiply per advance: a2, P_1, P_2 to P_26 and
T_1 to T_12 (39 steps). The unit keeps the source values, the gain and decay
from which its table or its running computation was started. At every advance
it compares the programmed gain and decay, as they stand before that edge, with
the source values. If they differ, that advance only captures the programmed
values into the source registers and abandons any running computation. Steps 1
to 39 follow at the next 39 advances, unless another difference captures
again, and take their operands only from the source and working registers.

The new table is built in working registers and replaces the active one as a
whole at the 39th step, until which every stage reads the old table, T_0 = 2 g
of the old gain included. If the capture is at the advance of block B, the
39th step is at the advance of block B + 39, and every step registered at the
advance of block B + 40 or later uses the new table. A parameter changed at
the advance of block B (an adaptation step) is therefore captured at the
advance of B + 1 and first used at the advance of B + 41. The unit is busy
while the programmed values differ from the source values or a computation is
running.

A disabled section has all its pipeline and state registers cleared at every
advance and adds nothing to the correction. Its table keeps following its
parameters.

Adaptation
----------

Adaptation is sign-sign output-error LMS, decimated. While ``LANE_CTRL[8]`` is
set, every enabled section counts, for each sliced block B, with e the error
sign of each of the 52 symbols:

- gain: the sum over the symbols of sign(e) sign(t_B[j]) sign(g), where j is
  the symbol's group and sign(g) is the sign of T_0 = 2 g of the table that
  the first stage of block B read. This is the sign of the tail without the
  gain, so a gain that must change sign is driven through zero, and bit 0 of
  g is held at one so it never rests there. Since sign(g) travels with the
  block from its first stage, a block whose group sums were formed with the
  old table keeps the old sign of g when the gain is written or stepped
  through zero.
- decay: the sum of sign(e) sign(s(B)).
- delay: for the last symbol k = 4 j + 3 of each group, whose correction sees
  the tail at exactly the delay D, minus the sum of sign(e) sign(g) (sign(d_late)
  + sign(d_centre) + 8 sign(d_early)), with d_late = d(52 B + k - D - 1),
  d_centre = d(52 B + k - D) and d_early = d(52 B + k - D + 1), each product
  left out if its decision is unwritten or outside the window. A tail that
  starts later than D leaves an over-correction at d_centre and d_late, and one
  that starts earlier leaves residue at d_early that decays as a^(n-1) with the
  offset n. The weight of 8 keeps the early evidence ahead of the centre's
  over-correction for offsets up to the 25 UI tracking range at a = 0.95.
  Symbols 0 to 2 of a group are not used, since their correction already holds
  decisions up to 3 UI newer than D.

Here sign(x) is -1 if x < 0 and +1 otherwise, and the sign of a decision is
that of its level. Each count is 16 bits and saturates.

Pipeline. The three sums above are the contributions of block B. We form
them, count them and step the parameters over four advances after the slice
of block B, and every stage registers only at advances:

.. list-table::
   :header-rows: 1

   * - Advance
     - Registered in each section
   * - B + 1
     - copy: the 52 error signs of block B (registered at its slice in the
       north band), the regressors of block B carried along from its section
       stages (sign(t_B[j]), sign(s(B)), the late, centre and early taps of
       the last symbol of each group with their written flags, sign(g) of
       the table of its first stage and its regressor-valid flag) and the
       last-of-period flag of block B
   * - B + 2
     - contribution: the gain, decay and delay contributions of block B and
       its last-of-period flag
   * - B + 3
     - counts: each count becomes sat16(count + contribution). After the last
       block of a period the sums are kept as the final counts, a step is
       marked pending and the counts restart at zero, so block B + 1 is the
       first of the next period
   * - B + 4
     - step: with a step pending, every unfrozen parameter steps by the sign
       of its final count

Regressor-valid flag. Each block B carries a flag from its first section
stage, at the advance of B - 5, to the copy at B + 1. The flag is set only if,
at that advance, the section is enabled and all 52 centre taps of block B
(taps 1 to 52, the symbols of its 13 groups) are written. A copy whose block
has the flag clear is invalid. The cleared pipeline of a disabled section
and blocks with unwritten history therefore never count. After the enable is
written before the advance of block X, block X + 5 is the first that can
count, and after reset the first that can count is the first block whose 52
centre symbols are all written.

Period end. The period is 2^N valid blocks (N from ``LANE_CTRL``). Block B is
the last of a period when B + 1 is a multiple of 2^N and its copy is valid.
We decide this at the copy advance B + 1 from the block number since reset and
N as they stand before that edge, and the flag travels with block B, so a new
N applies to the blocks copied after it is written.

Step. The step passes the limiter of the interface note:

- g becomes g + 2^gain_step for a positive final count and g - 2^gain_step for
  a negative one;
- a becomes a + 2^decay_step or a - 2^decay_step;
- D becomes D + 1 for a positive final count and D - 1 for a negative one.

A zero final count leaves the parameter alone. The freeze bits, step sizes,
D_w and decay bounds are those that stand at the step advance. A delay step
taken at the slice of block B + 4 is first used by the read of block B + 12,
which is issued at the next advance. A gain or decay step is captured by the
powers unit at the next advance.

Clears. A section adapts while it is enabled and ``LANE_CTRL[8]`` is set, both
as they stand before the edge. At an advance where either is clear, all four
stages clear: the copy is invalid, the contribution is zero and not last, the
counts and final counts are zero, and no step is pending. A pending step is
therefore lost if the section or adaptation is off at its advance. The first
advance after reset has no block before it, so its copy is invalid, and an
invalid copy gives a zero contribution that is not last. When adaptation is
turned on again, counting starts with the block copied at the first advance
that adapts, and the first step follows the end of the period that is then
running.

Restart. A bus write of a section's ``SEC_CTRL``, ``SEC_DELAY``,
``SEC_DECAY`` or ``SEC_GAIN`` marks that section's adaptation for restart. At
the next advance after the clk edge of the write, strictly later, all four
stages of the section clear as above and the mark clears. A pending step is
lost, and the counts of the period restart with the block copied at the
advance after that one, so a step never applies counts taken with the
parameters that the write replaced. A write at the same clk edge as a step
wins over the step of the parameter that it writes, and the section's other
parameters still step at that edge. Writes of ``LANE_CTRL``, ``DECAY_MIN`` and
``DECAY_MAX`` do not restart. The reference model applies writes between
blocks, so a write before the slice of block X clears the four stages at the
advance of block X.

Top
---

AHB-Lite slave. The slave decodes every transfer in its address phase. Top
registers answer in the data phase with no wait state. A core-side access
holds ``hreadyout`` low from its data phase until the bridge returns.

Bridge. A four-phase request and acknowledge handshake crosses between
``hclk`` and ``clk``, each level through a two-flop synchronizer. The AHB half
holds address, write flag and write data stable while the request is high.
The core half holds the read data and the error flag stable while the
acknowledge is high. Each half is held in reset by its own reset and by a
synchronized copy of the other, so either reset returns the handshake to idle.
The response data registers of the core half have no reset and are loaded only
with a new response, so an access whose acknowledge has crossed completes with
its true data even if the core reset asserts meanwhile. An access waiting in
the AHB half when the synchronized core reset asserts ends with ERROR.

Stale responses. ``hresetn`` does not reach the chains, and responses carry no
tag. After the synchronized ``hresetn`` copy releases, the core half therefore
ignores the response chain and issues no request for 32 clk cycles, longer than
the 18-cycle round trip to lane 7. The AHB half can accept a transfer in this
time and holds it with wait states.

Chains. Lanes are reached by the registered request chain (west to east) and
response chain (east to west) through the partitions. Every hop is one cycle,
so no top net runs the length of the die except the clock, the reset, scan
enable and the scan returns.

Correlator. For the selected lane the correlator accumulates, over 2^N blocks,
sign(error) x sign(decision) for 64 candidate delays from Dc to Dc + 63 UI on
one symbol in each group, in 64 saturating counters (interface note). Stream 4
runs at Dc, so the products reach back 63 symbols before the feed word, and the
correlator keeps the two previous feed words. A write of the lane, phase,
window or Dc clears the counters and restarts the window once the new setting
has crossed the chain.

Resets. ``hresetn`` is deasserted synchronously to ``hclk``, so the ``hclk``
domain uses it directly as a synchronous reset and accepts a transfer in the
first cycle after it. ``rst_n`` is asynchronous. It passes a two-stage
synchronizer of ``DFFASRHQNx1`` cells (bypassed in test mode) and a balanced
two-stage register tree at the top, and each lane registers its ``rst_n`` pin
and distributes it through one more stage. The synchronizer clears its output
as soon as ``rst_n`` falls, and the first stage of each of the nine branches
(lanes 0 to 7 and the top's own clk logic) and the core-ready register sample
that fall on their own. Counting the first clk edge after ``rst_n`` changes as
edge 1, a branch is in reset from edge 5, or from edge 6 where it resolves the
fall one edge late, so lanes can enter reset one cycle apart. Release is
common, since the synchronizer releases on a clk edge, and the first block
kept is the one sampled at edge 7. A copy of each reset is synchronized into the other domain for
the bridge and for ``STATUS[0]``. The minimum ``rst_n`` of 20 ns is three hclk
periods (so the AHB side always sees it) plus the 6-cycle tree. The minimum
``hresetn`` of 2 hclk cycles is 8 clk cycles, which the two-flop copy always
captures.

Clocks, test and scan
---------------------

In shift mode (``test_mode`` 1, ``scan_en`` 1) two clock muxes at the top put
``scan_clk`` on both the core and the AHB tree, so the whole block shifts as one
domain. The AHB mux takes its test clock from the core mux's output, and the
flow connects that input to the point of the core tree whose arrival, plus the
AHB tree's own insertion, matches the core registers' mean arrival. The core
tree is balanced to the lanes' internal insertion (about 1.27 ns at SS), while
the AHB tree is about 0.12 ns deep, so an AHB tree fed straight from the
``scan_clk`` port would shift its registers more than a nanosecond ahead of the
core's. The lanes see only their ``clk`` port. Logic uses synchronous resets,
because no ASAP7 scan flop has an asynchronous reset, and only the reset
synchronizer uses ``DFFASRHQNx1``, off the chains. Clock gates are
``ICGx1_ASAP7_75t_R`` cells behind the wrapper ``clock_gate``, with SE on
``scan_en``. Synchronizers are behind the wrapper ``synchronizer`` and clock
muxes behind ``clock_mux``.

Scan is full scan with ``SDFHx1`` flops, which have QN only, so chains invert.
The flow swaps and stitches them with our own odb script. Each lane has 8
chains entering on its west edge and leaving on its east edge. The top strings
chain k through lanes 0 to 7 and returns it along the south strip to
``scan_out[k]``. Chain 8 holds the top's own flops. ``DLLx1`` lockup latches go
where a chain changes clock tree. Chain 8 is stitched by clock tree first and
by place second, so it changes tree only once. The first stages of the
synchronizers stay plain flops, off every chain, so that nothing but the second
stage reads them.

The lane's tree is built by the tree builder with BUFx12 buffers. Afterwards
each SRAM gets a BUFx12 of its own beside its two clock pins, fed from the net
that feeds the nearest ungated register leaf, so that the SRAM is clocked with
that leaf's registers but adds no load to their net. The builder
balances the 32 gated branches only coarsely, so after the tree each clock gate
is moved up the tree or given delay buffers until the mean arrival of its
registers is within about 15 ps of the ungated registers'. From the tree on,
the flow leaves ``scan_en`` free, so that its buffer tree is built and hold
repair covers the shift paths. Sign-off's functional mode holds it at 0 again.
The shift mode leaves it free at both levels, with an input budget against
``scan_clk`` (half the period at the lane, the tester's 2.0 ns at the top), so
its switching into and out of shift is timed to every scan flop and clock gate
test input, and flat timing checks the top's delivery against the lane's
budget at its pin.

Floorplan
---------

Lane. The pairs stand at NUM_SECTIONS + 1 heights, one SRAM of each pair on the west edge
(mirrored, pins east) and one on the east edge (pins west), with that stream's
realignment and section between them. The north band holds the correction,
slicer and output registers, and the south band the input registers. Sample
pins are on the south edge and corrected samples on the north, in bit order.
``clk``, ``rst_n`` and ``scan_en`` sit at the centre of the south edge. Chain
pins (``req_in_*``, ``rsp_out_*``, ``scan_in``) are on the west edge and their
partners (``req_out_*``, ``rsp_in_*``, ``scan_out``) on the east edge at the
same heights on M6, so neighbours connect straight across the channel. The lane
routes on M1 to M6 with supply straps on M5 and M6 and supply pins on M6. The
outline is set from the scan netlist's area for 52% utilization on the routed
lane, about twice as tall as wide (see the sizing note in runs/).

Top. The eight lanes stand in one row, lane 0 at the west, with 12 um channels.
A west end of about 30 um holds the AHB slave, bridge, correlator and reset
and clock control, behind the west-edge pins. A south strip holds the input
port buffers under each lane, the clock trunk, reset and scan-enable
distribution and the scan returns, and a north strip the output port buffers.
The clock enters on the west edge, passes the mux, runs on a trunk to the
middle of the row and splits in a balanced binary tree to the eight lane
``clk`` pins. The trunk runs in the strip's lower rows and the tree in its
upper rows, and both keep twice the normal wire spacing, because a branch
routed beside the trunk was slowed by the coupling. The top routes M1 to M7
and its grid ends on M7 straps, which also feed the lanes' M6 pins.

No cell but taps and fill should stand in the channels. Before the tree,
the buffers that placement's legalization left there move into the south
strip. Repair after global routing can still leave a few, which our
floorplan check reports.

Both levels end with a Vt swap on the routed database, ahead of the final
report. Cells on paths that miss setup at SS take their SLVT twins, and LVT
cells on paths that miss hold at FF their RVT twins. A twin keeps the cell's
footprint and pins, so no wire changes. SLVT stays out of synthesis and of
every repair before this step, which leaves most of the 15% for the timing
ECO.

Each level also takes a timing ECO on its routed database. Its edits are made
against the extracted parasitics with ``scan_en`` left free, so that the scan
paths of shift mode get their hold repair in the same session. The ECO first
repairs slew on those parasitics, since a long routed net can break the limit
where the earlier estimates did not, and the lane does so with a 20% margin
because its full reroute makes some nets slower than their old wires. The sample
inputs are repaired 10 ps beyond the 8 ps hold margin. The lane's views carry
no derates, so flat timing reads these inputs several ps worse than the views
do, and the top can only see that margin through its own repair. Every
signal net is then routed again from a fresh global route. The lane's ECO
runs ahead of its Vt swap. The top is finished once, and its ECO starts from
that database, so that the clock trim and the swap are already in the slack
that it repairs. The top is then finished a second time.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Core clock
     - 978.8 ps base, 941 ps after ECO, SS 0.63 V 100 C, 5% OCV, hold also at
       FF
   * - Uncertainty
     - setup 30 ps, hold 8 ps, every clock
   * - Sample ports at the top
     - input and output 380 ps from the mean clock arrival
   * - Sample ports at the lane
     - 430 ps (380 ps plus 50 ps for the top's port buffer and margin)
   * - Chain ports at the lane
     - registered at the pin on both sides, half the period each way
   * - AHB-Lite ports
     - 2.0 ns in and out against ``hclk``
   * - Port driver and load
     - ``BUFx4_ASAP7_75t_R``, 5 fF
   * - IR drop
     - 1.5% in the lane plus 1.5% at the top, 2.0 mW for each SRAM
   * - SLVT
     - at most 25% of cells at every level, base revision at most 15%

For the ECO the RTL must already allow 941 ps. At SS an LVT flop costs about
59 ps clock to output and 13 ps setup, scan 18 ps and the derate 5%, so a path
at 941 ps leaves about 750 ps of logic after placement. The RTL is pipelined to
that depth and the placed lane is also timed at a 941 ps trial clock.

Measured by our scripts
-----------------------

The sign-off command does not judge the floorplan, SLVT, clock and scan
targets, so we measure them with scripts of our own. Each prints a ``pass:``
or ``FAIL:`` line for every check and one verdict line, and exits nonzero on a
failure or when it cannot read its input.

.. list-table::
   :header-rows: 1

   * - Target
     - Script and make target
     - What it judges
   * - Lane utilization, 52% when routed
     - ``scripts/check_floorplan.py``, ``make lane-floorplan-check``
     - Cells and macros over the core, without fill, decap and taps, within 3
       points of 52% once routed. Before routing, the placed area must leave 8
       to 24% of cell growth to 52%. Macros, halos, pins, grid and chains too.
   * - Channels at most 12 um, outline about 4.5 to 1
     - ``scripts/check_top_floorplan.py``, ``make top-floorplan-check``
     - Channels of 10 to 12 um and an outline ratio of 4.0 to 5.0. Once the top
       is routed, no cell but taps and fill stands in a channel.
   * - SLVT at most 25% of cells at every level, 15% in the base revision
     - ``scripts/vt_share.py``, ``make vt-share-check``
     - The share of the lane, of the top's own cells and of the whole chip (the
       top's cells and eight times the lane's).
   * - Clock skew and insertion at each level
     - ``scripts/clock_report.tcl``, ``make lane-clock-report``, ``make
       top-clock-report``
     - Mean insertion, earliest and latest register arrival and skew for each
       clock, and each gate's branch. A register or macro clock pin without a
       clock, or not on a tree, fails. No bar is set on the figures.
   * - Scan shift through every chain
     - ``scripts/scan_shift.py``, ``make scan-sim-lane``, ``make scan-sim-top``
     - Each chain traced against the stitcher's report and shifted in Icarus
       from an all-X start.
   * - No control output unknown after reset
     - ``scripts/reset_xcheck.py``, ``make xcheck-lane``, ``make xcheck-top``
     - A four-state Icarus run of the netlist from every register at X.
   * - Flat timing across the hierarchy
     - ``scripts/flat_timing.tcl``, ``make flat-timing``
     - The top's and the lanes' netlists and parasitics in one sta session for
       each corner and mode. Negative setup or hold slack, in all paths or in
       those across the lane boundary, fails, and so does any unconstrained
       endpoint.

The band of 3 points around 52% and the channel rule after routing are ours,
since the specification gives only the targets. A database counts as routed
once its signal nets carry wires.

``make signoff`` rebuilds both levels from a clean checkout to GDS and views,
runs the sign-off command on the lane and then the top, and then the flat
timing, the simulations and the scripts above, one make step after another. A
failed step does not stop the rest. build/signoff_steps/summary.txt holds each
step's outcome and wall time, and the make exits nonzero if any step failed. A
sign-off step passes only on SIGNOFF PASS. The run takes hours and is not part
of CI.
