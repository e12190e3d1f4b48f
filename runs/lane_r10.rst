Lane run r10: clock splits in the tree stage
============================================

Run r10 is run r9 (runs/lane_r9.rst) built again from the tree stage with
the flow of commit 7883839, which splits long clock nets in the tree stage
instead of the ECO. Synthesis, floorplan and placement are run r9's, since
their inputs did not change. Every stage ran from ``make lane-route``,
``make lane-eco``, ``make lane-final`` and ``make lane-views`` on eight
threads, while the top's run t6 (runs/top_t6.rst) was built beside it on six.

Cause and fix
-------------

Run r9 missed hold by up to 10.1 ps at SS on paths launched from stream 3's
gated branch. The ECO had split two clock nets of that branch after its own
hold repair had timed them with the old route's parasitics, and once routed
the branch arrived 31 to 35 ps earlier than that repair had assumed. The tree
stage now finds every clock net with a register pin over 60 ps at SS after
the tree is built and hangs those pins on a BUFx12 halfway from the driver,
before the gate balancing, the repairs and routing. The ECO keeps the same
search as a last resort.

In run r10 the tree stage split the same two nets as run r9's ECO had, and
the ECO found none:

::

    net30921: 1 pins on tree_split_0 at (72.6, 170.9)
    clknet_1_1_0_g_stream[3].u_stream/block_clock: 1 pins on tree_split_1 at (95.3, 236.7)
    Clock nets split: 2
    ...
    Clock nets with a pin over 60.0 ps at SS: 0

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r9
     - Run r10
   * - Tree, minutes
     - 27
     - 27
   * - After the tree, WNS and hold buffers
     - -39.7 ps, 5,800
     - -40.6 ps, 5,724
   * - Global route WNS, TNS, hold
     - -56.9 ps, -3.76 ns, +9.7 ps
     - -55.2 ps, -4.36 ns, +8.9 ps
   * - Global route overflow, wire
     - 0, 1,523,566 um
     - 0, 1,523,226 um
   * - Detailed route
     - 0 after six passes, 74.7 min, 47.7 GB
     - 0 after six passes, 83.7 min, 48.5 GB
   * - ECO input, setup and hold at SS
     - -44.8 ps, -76.6 ps
     - -45.0 ps, -78.4 ps
   * - ECO edits
     - 2 clock splits, 1,132 hold buffers
     - no clock split, 1,159 hold buffers
   * - ECO reroute
     - 0 after six passes, 72.8 min
     - 0 after six passes, 91.6 min, 42.7 GB
   * - After the reroute, setup and hold
     - -63.1 ps at SS, -10.1 ps
     - -53.5 ps at SS, +1.2 ps at FF
   * - Vt swap
     - 1,210 cells, setup +0.2 ps
     - 927 cells, setup +0.1 ps

The detailed route passes left 47,995, 8,948, 7,211, 326, 4 and 0
violations, and the ECO's reroute 47,838, 9,043, 7,220, 292, 3 and 0. Both
ran slower than in run r9 because the top's detailed routing and sign-off
run shared the machine and the lane swapped up to 22 GB.

The worst register clock pin after the ECO's reroute is 57.7 ps at SS
(run r9: 60.8 ps, the split stream flop), and the SRAM clock pins stay at
51.3 to 51.9 ps:

::

      57.7 ps  u_chain/feed_stream_write$_DFF_P_/CLK                        clknet_leaf_234_clk_regs BUFx12_ASAP7_75t_L
      57.4 ps  u_samples/decision_code[60]$_SDFF_PN0_/CLK                   clknet_4_5__leaf_u_samples/block_clock BUFx12_ASAP7_75t_L
      51.9 ps  g_stream[0].u_stream/u_ram/u_east/rclk                       ram_clock_0 BUFx12_ASAP7_75t_L

Slew after the reroute
----------------------

The finishing Vt swap left nine data pins over the 320 ps slew limit:

::

    start: setup -53.5 ps at SS, hold 1.2 ps at FF
    setup round 1: 924 cells to SLVT, setup 0.1 ps, hold 1.2 ps
    slew round 1: 3 drivers to SLVT, slew misses 26 to 9
    end: setup 0.1 ps at SS, hold 1.2 ps at FF, 927 cells swapped

The ECO's input already had nine pins over the limit, up to 385 ps in
``u_samples``' slicer of symbol 6, and the ECO repairs only timing. After its
full reroute there were 33, among them a net of section 0's ``u_sums`` that
read 361 ps where the old route had stayed under the limit. Run r9 had the
same kind of misses and its swap happened to clear them.

The ECO now runs ``repair_design -slew_margin 20`` before its timing repairs
(commit 94622df). A trial on run r10's ECO input with its extracted
parasitics buffered 24 nets with 31 cells, resized two, left no pin over the
limit and left setup at -45.0 ps. It has not been built; the next lane run
starts from the ECO.

Sign-off
--------

We ran the sign-off command's timing, layout and netlist checks on run r10
(``signoff run signoff/mactan_lane.toml --only
parasitics,slack,clocks,electrical,corners,drc,lvs,equiv,gatesim -j 8``, 56
minutes). Setup and hold are met at SS, TT and FF in both modes, so the hold
misses of run r9 are gone. The slack check failed on one item only, our
pending row for run r9's hold misses, which had nothing left to cover and is
removed:

::

    FAIL  slack        36 of 37 items passed, 1441 s
            fail pending/*: nothing fails under the pending row mactan_lane:slack: remove the row
    figures: period_ns=0.9788 setup_slack_ns=5.3e-05 hold_slack_ns=0.001205

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, func
     - Hold, func and shift
   * - SS
     - +0.1 ps
     - +10.4 ps
   * - TT
     - +139.8 ps
     - +5.1 ps
   * - FF
     - +213.0 ps
     - +1.2 ps

The worst hold path at FF runs from a powers unit register of section 0 into
the scan input of a ``u_samples`` register through one hold buffer. The
margin of 1.2 ps is thin: flat timing of runs t5 and r8 read hold inside a
lane a few picoseconds worse than the lane alone.

The electrical check fails on the nine slew pins above, now under a pending
row:

::

    FAIL  electrical   7 of 13 items passed, 1438 s
            fail slew/func/SS: 9 pins over; worst clone41614/A 0.3531 ns (at most 0.32), g_section[0].u_section/u_sums/place23271/A 0.3516 ns (at most 0.32)
            fail slew/func/TT: 7 pins over; worst clone41614/A 0.3475 ns (at most 0.32), g_section[0].u_section/u_sums/place23271/A 0.346 ns (at most 0.32)

Clocks (10 of 10 items), parasitics, corners, DRC (123 of 612 windows,
34,201 markers in 15 rules that stock blocks break too, not judged), LVS by
pin tracing, equivalence with ``scan_en`` at 0, and the gate-level
simulation (24 of 24 items) pass.

Our scripts on the routed lane
------------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Run r9
     - Run r10
   * - ``make lane-floorplan-check``, utilization without taps
     - 45.8%, fail
     - 45.8%, fail (band 49 to 55%)
   * - ``make lane-clock-report``, SS mean insertion and skew
     - 408.4 ps, 89.3 ps
     - 408.2 ps, 86.3 ps
   * - Same at FF
     - 255.0 ps, 69.4 ps
     - 254.8 ps, 67.2 ps
   * - ``make scan-sim-lane``
     - pass, 8 chains of 1,657 flops, 22 s
     - pass, 8 chains, 22 s
   * - ``make xcheck-lane``
     - pass, 49 s
     - pass, 51 s
   * - SLVT cells after the Vt swap
     - 1,210 (0.7%)
     - 927 of 178,827 (0.5%)

Picture: runs/lane_r10.png (``make lane-picture`` on ``6_final.odb``), with
the same layout as run r9's.

Not run or open
---------------

- The nine slew pins above, fixed in the flow by commit 94622df and not
  built. The next lane run starts from the ECO.
- Size, routing, IR drop, power, crossings, rtl, the bench and the other
  checks of a whole sign-off run were not run on run r10. Run r8 passed them
  on the RTL before the R4 fix.
- Utilization stays outside our band, as in runs r6 to r9.
- The top has not been built on run r10's views. Run t6 stands on run r9's.
