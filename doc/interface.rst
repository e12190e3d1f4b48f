Mactan-IIR interface
====================

This note gives what is seen at the ports and registers of the top level
``mactan`` and of the lane partition ``mactan_lane``. It is written to verify
from. Numeric formats and the arithmetic behind each register are in the plan
(sections "Number formats" and "Sections").

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, the recovered symbol clock divided by 52 (978.8 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted and released asynchronously
   * - ``in_data``
     - in
     - 3328
     - clk
     - Lane l, symbol k at bits 8(52 l + k) + 7 down to 8(52 l + k), signed
   * - ``in_valid``
     - in
     - 8
     - clk
     - Bit l qualifies lane l's block in the same cycle
   * - ``out_data``
     - out
     - 3328
     - clk
     - Corrected samples, same order, signed, saturated to 8 bits
   * - ``out_valid``
     - out
     - 8
     - clk
     - Bit l is ``in_valid[l]`` delayed by exactly 4 cycles
   * - ``hclk``
     - in
     - 1
     - 
     - AHB-Lite clock, 4.0 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB reset, active low, released synchronously to ``hclk``
   * - ``hsel`` ``haddr[15:0]`` ``htrans[1:0]`` ``hwrite`` ``hsize[2:0]``
       ``hburst[2:0]`` ``hprot[3:0]`` ``hmastlock`` ``hready`` ``hwdata[31:0]``
     - in
     - 
     - hclk
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]`` ``hreadyout`` ``hresp``
     - out
     - 
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_clk``
     - in
     - 1
     - 
     - Scan shift clock, 10 ns
   * - ``test_mode``
     - in
     - 1
     - static
     - Selects ``scan_clk`` for both clock trees and bypasses the reset
       synchronizer
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - Scan shift enable
   * - ``scan_in[8:0]`` ``scan_out[8:0]``
     - in, out
     - 9
     - scan_clk
     - Chains 0 to 7 run through lanes 0 to 7, chain 8 holds the top's own
       flops

The sample ports of one lane are independent of the other lanes. ``out_data``
of a lane is only meaningful in a cycle where its ``out_valid`` bit is set.

Lane ports
----------

Every lane output and every lane input except ``clk`` is registered at the
pin. ``rst_n`` is a synchronous reset driven by the top's reset tree.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     - south centre
     - Clock, synchronous reset (active low), scan enable
   * - ``in_data``, ``in_valid``
     - in
     - 416, 1
     - south
     - Samples of this lane
   * - ``out_data``, ``out_valid``
     - out
     - 416, 1
     - north
     - Corrected samples
   * - ``req_in_valid`` ``req_in_write`` ``req_in_hop[2:0]``
       ``req_in_addr[7:0]`` ``req_in_wdata[31:0]`` ``req_in_feed_lane[2:0]``
       ``req_in_feed_delay[11:0]``
     - in
     - 60
     - west
     - Request chain from the west neighbour or the top
   * - ``req_out_*``
     - out
     - 60
     - east
     - Request chain to the east neighbour, same fields
   * - ``rsp_in_valid`` ``rsp_in_rdata[31:0]`` ``rsp_in_feed_valid``
       ``rsp_in_feed_error[51:0]`` ``rsp_in_feed_decision[51:0]``
     - in
     - 138
     - east
     - Response chain from the east neighbour (tied to zero at lane 7)
   * - ``rsp_out_*``
     - out
     - 138
     - west
     - Response chain to the west neighbour or the top, same fields
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8 each
     - west, east
     - Scan chains, stitched after synthesis

Request chain
~~~~~~~~~~~~~

A request is one cycle with ``req_*_valid`` set. A lane that sees a valid
request with ``hop`` equal to zero takes it and sends nothing east in the next
cycle. Otherwise it passes the request east with ``hop`` decremented by one.
``addr`` is the byte offset inside the lane's 256-byte window (bits 1 and 0 are
zero). ``feed_lane`` and ``feed_delay`` are not part of a request: they are
carried in every cycle. Each lane passes ``feed_lane`` minus one (modulo 8)
east and ``feed_delay`` unchanged, and supplies the correlator feed when the
``feed_lane`` it receives is zero.

Response chain
~~~~~~~~~~~~~~

Every request, read or write, gets exactly one response: ``rsp_*_valid`` set
for one cycle, with the read data (zero for a write). A lane that takes a
request places its response on ``rsp_out`` exactly 2 cycles after the request
was on its ``req_in`` pins. Otherwise a lane passes ``rsp_in`` to ``rsp_out``
with one cycle of delay. The feed fields are passed the same way, except at the
lane selected by ``feed_lane``, which replaces them with its own feed. Only one
request is in flight at any time, so a lane never has to merge two responses.

The round trip to lane l, from the request leaving the top to the response
reaching it, is about 2 l + 4 cycles (18 cycles for lane 7). A core-side access
that sees no response within 127 clk cycles ends with ERROR, followed by the
32-cycle discard of the next section. Working lanes never reach this limit.

Correlator feed
~~~~~~~~~~~~~~~

In each cycle in which the selected lane slices a valid block X, it sends one
feed word with ``feed_valid`` set: the 52 error sign bits of block X and the 52
decision sign bits of stream 4 for block X (symbol i is the decision 52 X + i
minus Dc). A sign bit is one for a negative value. ``feed_valid`` is clear for
blocks in which any of stream 4's symbols for block X is unwritten (see
"Unwritten history" in the plan) and for the 10 valid blocks after the lane sees
a change of ``feed_delay``.

AHB-Lite slave
--------------

The slave has a single 32-bit register space at ``haddr[15:0]``. Only 32-bit,
aligned transfers are supported: a NONSEQ or SEQ transfer with ``hsize`` other
than 2, or with ``haddr[1:0]`` not zero, gets an ERROR response. IDLE and BUSY
get a zero-wait OKAY. ``hburst``, ``hprot`` and ``hmastlock`` are ignored, so a
burst is served beat by beat. A transfer is accepted in the cycle in which
``hsel``, ``hready`` and ``htrans[1]`` are set.

ERROR uses the two-cycle response of AHB-Lite: ``hresp`` high with
``hreadyout`` low, then ``hresp`` high with ``hreadyout`` high.

.. list-table:: Address map
   :header-rows: 1

   * - Range
     - Target
     - Wait states
   * - 0x0000 to 0x000C
     - Top registers (hclk domain)
     - none
   * - 0x0100 to 0x0108, 0x0200 to 0x02FC
     - Correlator (clk domain, through the bridge)
     - yes
   * - 0x1000 + 0x100 l + offset, l = 0 to 7
     - Lane l (clk domain, through the bridge and the chains)
     - yes
   * - anything else, or a lane offset that the lane map below does not hold
     - none
     - ERROR

A write to a read-only register is ignored and answered OKAY. Reserved bits
read as zero and ignore writes. ``hrdata`` is zero for writes, ERROR responses,
idle cycles and data phases of other slaves. A register field narrower than 32
bits takes the low bits of the written word and then passes its limiter, so
0x8000_03E8 written to ``SEC_DELAY`` gives 1,000. Only ``SEC_GAIN`` takes the whole word as a signed
value.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D494952
     - Block identifier
   * - 0x0004
     - ``CONFIG``
     - RO
     - 
     - [3:0] number of lanes (8), [7:4] ``NUM_SECTIONS``
   * - 0x0008
     - ``SCRATCH``
     - RW
     - 0
     - [31:0] free for software
   * - 0x000C
     - ``STATUS``
     - RO
     - 
     - [0] core ready (the core is out of reset, as seen in hclk), [1] bridge
       busy (a core-side access is in the bridge, from its data phase until
       the handshake has returned to idle as seen in hclk, and never during
       the 32-cycle discard after ``hresetn``)

Correlator registers
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0100
     - ``CORR_CTRL``
     - RW
     - 0x0000_0800
     - [2:0] lane, [5:4] phase, [11:8] window length log2 (4 to 11, a
       written value is clipped to that range), [16] enable
   * - 0x0104
     - ``CORR_DELAY``
     - RW
     - 468
     - [11:0] Dc, clipped to 468 to 3,137 on write
   * - 0x0108
     - ``CORR_STATUS``
     - RO
     - 0
     - [0] done, [1] counting (enable set, the restart past and done clear),
       [27:16] blocks counted in this window
   * - 0x0200 + 4 k, k = 0 to 63
     - ``CORR_COUNT[k]``
     - RO
     - 0
     - Counter for candidate delay Dc + k, signed 16 bits, sign-extended

A write to ``CORR_CTRL`` or ``CORR_DELAY`` clears every counter, ``done`` and
the block count, and restarts the window 24 clk cycles later, once the new
``feed_lane`` and ``feed_delay`` have crossed the chain and every feed word from
the previous setting has arrived. While ``enable`` is clear, nothing is counted.

From the restart, every feed word with ``feed_valid`` set is kept as the newest
of three feed words. A block X is counted when its word and the words of X-1 and
X-2 are all valid and arrived since the restart. Counting block X adds, for each
candidate k, the sum over the 13 groups j of the product of the error sign of
symbol 4 j + p (p is the phase) and the decision sign of symbol 4 j + p - k, a
product being +1 when the two sign bits are equal and -1 when they differ.
Symbol indices below zero are taken from the two previous words (index -1 is
symbol 51 of block X-1). Counters saturate at -32,768 and 32,767. After 2^N
counted blocks (N from ``CORR_CTRL``) ``done`` is set and the counters hold
until the next restart.

Lane registers
~~~~~~~~~~~~~~

Offsets are relative to 0x1000 + 0x100 l. Section s (0 to ``NUM_SECTIONS`` - 1)
occupies offsets 0x20 + 0x20 s to 0x34 + 0x20 s.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``LANE_CTRL``
     - RW
     - 0x0000_0007
     - [3:0] adaptation period log2 (7 to 15, clipped on write), [8] adaptation
       enable
   * - 0x04
     - ``LANE_STATUS``
     - RO
     - 0
     - [6:0] history fill (blocks written since reset, 0 to 64), [31:16] valid
       blocks sliced since reset, modulo 2^16
   * - 0x08
     - ``DECAY_MIN``
     - RW
     - 0
     - [11:0] lower decay bound
   * - 0x0C
     - ``DECAY_MAX``
     - RW
     - 4064
     - [11:0] upper decay bound, clipped to 4,064 on write
   * - 0x20 + 0x20 s
     - ``SEC_CTRL``
     - RW
     - 0x0000_0100
     - [0] enable, [1] freeze gain, [2] freeze decay, [3] freeze delay,
       [10:8] gain step log2 (1 to 7, clipped on write), [14:12] decay step
       log2 (0 to 7)
   * - 0x24 + 0x20 s
     - ``SEC_DELAY``
     - RW
     - 468 + 520 s
     - [11:0] delay D in UI. Reads return the tracked delay.
   * - 0x28 + 0x20 s
     - ``SEC_DELAY_WRITTEN``
     - RO
     - 468 + 520 s
     - [11:0] the last written delay D_w
   * - 0x2C + 0x20 s
     - ``SEC_DECAY``
     - RW
     - 0
     - [11:0] per-symbol decay a, unsigned, a / 4096
   * - 0x30 + 0x20 s
     - ``SEC_GAIN``
     - RW
     - 1
     - [9:0] gain g, signed, g / 64 sample LSB per unit decision,
       sign-extended on read
   * - 0x34 + 0x20 s
     - ``SEC_STATUS``
     - RO
     - 0
     - [0] powers unit busy: the gain or decay differs from the values of
       the table or a computation is running

A section resets disabled, with nothing frozen, a gain step of 2 and a decay
step of 1. A disabled section contributes nothing and does not adapt.

The powers unit steps only at advances. ``SEC_STATUS[0]`` therefore stays set
while no valid blocks arrive, however long the lane is idle, and the capture
of a gain or decay written meanwhile waits for the next valid block. With
traffic, the bit falls at the advance of the 39th step. Let A be
the block sliced at that advance. The new table is read from the advance of
block A + 1, so a new decay first reaches the correction of block A + 4,
through the state products, and a new gain that of block A + 6, through the
group sums and the loop. Block A + 6 is the first whose every section stage
read the new table.

Limiter
~~~~~~~

Every write and every adaptation step passes one limiter per parameter.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Written value
     - Adaptation step
   * - Delay
     - Clipped to 468 to 3,200. Sets both D_w and the tracked delay.
     - One UI, kept within max(468, D_w - 25) to min(3,200, D_w + 25)
   * - Decay
     - Projected to [a_lo, a_hi]
     - a plus or minus 2^step, projected to [a_lo, a_hi]
   * - Gain
     - Taken as a signed 32-bit value, saturated to -511 to 511, bit 0 set
     - g plus or minus 2^step, saturated to -511 to 511

Here a_hi is ``DECAY_MAX`` (at most 4,064) and a_lo is the smaller of
``DECAY_MIN`` and a_hi. The decay of every section is also projected at each
block boundary, so a bound written below a frozen section's decay takes effect
at the next valid block.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Bus write of a parameter and an adaptation step of it in the same clk
       cycle
     - The write wins and the step of that parameter is lost. The section's
       other parameters still step at that edge, and the restart (next row)
       follows at the next advance. The powers unit captures the written value
       at the next advance.
   * - Bus write of ``SEC_CTRL``, ``SEC_DELAY``, ``SEC_DECAY`` or
       ``SEC_GAIN`` during a period or with a step pending
     - The written value stands. At the next advance after the write's clk
       edge the section's adaptation restarts: the copy, contribution, counts,
       final counts and pending step clear, so a pending step is lost even
       after the period has ended. Counting starts again with the block
       copied at the advance after that one. Writes of ``LANE_CTRL``,
       ``DECAY_MIN`` and ``DECAY_MAX`` do not restart.
   * - Section enabled with adaptation on, or history unwritten
     - A block counts only if its first section stage, at the advance of
       B - 5, was registered with the section enabled and all 52 centre
       symbols written. After an enable written before block X, the blocks up
       to X + 4 do not count, whatever their error signs.
   * - Bus write of the gain through zero with adaptation on
     - Each block counts with sign(g) of the table that its first stage read.
       Blocks formed with the old table keep its sign after the new table
       becomes active.
   * - Bus write of the gain or decay while the powers unit computes
     - The next advance captures the programmed values and abandons the
       running computation. The 39 steps follow, and the new table is used
       from the 40th advance after the capture. Until then the old table
       stays active.
   * - ``LANE_CTRL[8]`` or the section's enable cleared during a period or
       with a step pending
     - The counts, the final counts and the pending step clear at every
       advance while either is clear, so a pending step is lost. Counting
       starts again with the block copied at the first advance with both set
       and no restart (a write of ``SEC_CTRL`` restarts, above).
       The period then running still ends at the next block B with B + 1 a
       multiple of 2^N and its copy valid, so its first step may count fewer
       than 2^N blocks.
   * - ``LANE_CTRL`` N written during a period
     - Blocks already copied keep their last-of-period flags. Blocks copied
       afterwards take the new N, so the running period ends at the first
       block B copied after the write with B + 1 a multiple of the new 2^N.
   * - Bus write of a delay while it is being tracked
     - D_w and the tracked delay take the written value, and the section's
       adaptation restarts (above). The stream is anchored again, and its two
       previous window words count as unwritten until they are read afresh.
   * - Bus write of ``SEC_DELAY`` between the read of a block and its slicing
     - Blocks already read keep the old delay. Reads issued in the three clk
       cycles after the register changes still use the previous delay and
       anchor as a pair, and every later read uses the new ones, so a window
       never mixes the two. Every write re-anchors, even of the same value.
   * - Bus read of a parameter in the cycle of a step
     - Returns the value before the step.
   * - ``CORR_CTRL`` or ``CORR_DELAY`` written during accumulation
     - Counters cleared, window restarted as above. A read of a counter in
       the same cycle returns the value before clearing.
   * - Two bus accesses
     - The bridge carries one access at a time, so they never meet in the core.
   * - Any access while the core is in reset
     - ERROR, with no effect.
   * - A core-side access waiting when the core reset asserts
     - ERROR, unless its acknowledge had already crossed to hclk, in which case
       it ends OKAY with its true read data.
   * - An access in the first hclk cycle after ``hresetn`` rises
     - Accepted. A core-side access is held with wait states until the core
       half has finished discarding stale responses (below).
   * - A core-side write accepted before ``hresetn`` asserts and cut off by it
     - The write may or may not take effect. It does if its request reached
       the core half before the synchronized ``hresetn`` copy, and not
       otherwise.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What the other domain sees
     - First accepted transfer
   * - ``rst_n`` alone
     - 20 ns, with ``clk`` and ``hclk`` running
     - Every clk control and state register: valid bits of the sample
       pipeline, history fill, stream anchors and written flags, section
       state, tables and parameters to their reset values, adaptation,
       correlator, core half of the bridge. Pure data registers (samples,
       chain payloads, window words) and the bridge's response data have no
       reset and are never used while their valid bit is clear.
     - ``STATUS[0]`` falls within 3 hclk cycles of ``rst_n`` falling.
       Core-side accesses get ERROR,
       a waiting one ends with ERROR. Top registers keep working.
     - Samples: the first block with ``in_valid`` in the cycle after the
       release reaches the lanes (6 clk cycles after ``rst_n`` rises). Bus:
       the first core-side access after ``STATUS[0]`` rises.
   * - ``hresetn`` alone
     - 2 hclk cycles
     - Every hclk register but the core-ready copy: the AHB half of the
       bridge, ``SCRATCH``. The core half of the bridge is reset by its
       synchronized copy. ``STATUS[0]`` is
       not reset by ``hresetn``, so it keeps its value and reads one in the
       first cycle after it when the core is up.
     - The sample path, lanes and correlator run on. After the copy releases,
       the core half discards chain responses and issues no request for 32
       clk cycles.
     - The first hclk cycle after ``hresetn`` rises (every core-side transfer,
       the correlator's included, waits out the 32 cycles).
   * - Both together
     - 20 ns
     - Everything above
     - 
     - As above, each on its own clock

The core reset passes 2 synchronizer stages, a 2-stage balanced tree at the
top and 2 stages in each lane. Counting the first clk edge after ``rst_n``
changes as edge 1, the registers of a branch of the tree (a lane, or the top's
own clk logic) are in reset from edge 5, or from edge 6 where that branch
resolves the fall one edge late. The synchronizer clears its output as soon as
``rst_n`` falls, and the first stage of each of the nine branches samples that
fall on its own, so lanes can enter reset one cycle apart, and the bridge and
correlator a cycle before or after the lanes. Release is common, because the
synchronizer releases on a clk edge: all clk registers leave reset together,
and the first block kept is the one sampled at edge 7. A sample block that
enters a lane while its reset is asserted is dropped: ``out_valid`` stays low
for it.
