Lane run r9: the R4 RTL from synthesis to GDS
=============================================

Run r9 builds the lane from synthesis on the RTL with the fix of review
finding R4 (a 19-bit section state, commit 4b27fd1), with the flow of commit
1578303 up to detailed routing and the ECO of commit 5eaa26e. Runs r6 to r8
were built on the RTL before that fix. Every stage ran from ``make
lane-route``, ``make lane-eco``, ``make lane-final`` and ``make lane-views``
on eight threads from the tree on.

Cause and fix
-------------

Run r8 left 10 of 13,136 clock pins over the 60 ps slew limit at TT, all on
the register leaves that the SRAM clock pins were hung on after the tree.
Each SRAM adds two pins of about 25 fF each and the wire to them, and
upsizing those leaf drivers to BUFx24 in the ECO had taken the worst pin
only from 84.5 to 71.1 ps. So the tree stage now gives each SRAM a BUFx12
of its own beside its clock pins, fed from the net that feeds the nearest
register leaf's driver, and the ECO no longer upsizes leaf drivers. The SRAM
is clocked one buffer after the same net as that leaf, so its arrival stays
close to the leaf's registers, and the leaf keeps only its registers.

On run r8's tree database with placement parasitics this took the worst
register clock pin from 91.6 to 70.5 ps at SS and the SRAM pins from 105.8
to 50.8 ps.

The routed lane of run r9 then showed a fault of another kind. The tree
builder had left one flop of stream 3's gated branch (``read_shift_valid``)
114 um east of the branch's other sinks, directly on an inner net of that
branch, at 171.0 ps at SS, and another (``read_written``) at 72.2 ps. The ECO
now finds every clock net with a register pin over 60 ps at SS after
extraction and hangs those pins on a BUFx12 halfway between the net's driver
and them. On the tree database with placement parasitics the two pins went
from 212.9 and 79.9 ps to 55.9 ps and under 53 ps.

Synthesis to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r6 (RTL before R4)
     - Run r9
   * - Cells after synthesis
     - 160,521
     - 167,226
   * - Lane outline
     - 164.2 x 324.0 um
     - 170.6 x 334.8 um
   * - Placed WNS at SS
     - -5.0 ps
     - -10.1 ps
   * - After the tree, WNS and hold buffers
     - -39.1 ps, 9,191
     - -39.7 ps, 5,800
   * - Global route WNS, TNS, hold
     - -55.6 ps, -3.18 ns, +9.7 ps
     - -56.9 ps, -3.76 ns, +9.7 ps
   * - Global route overflow, wire
     - 0, 1,460,348 um
     - 0, 1,523,566 um

The tree stage took 27 minutes (run r6: 41). The SRAM buffers stand 6.6 to
19.9 um from the leaf drivers whose input nets feed them. The gate balancing
ran its six rounds (31 delay buffers, 14 gates moved up, 4 tree buffers
removed, worst gate offset 17.7 ps). Hold repair after the tree needed 5,800
buffers against 9,191 in run r6.

Detailed routing
----------------

The route stage routed without a violation after six passes in 74.7 minutes
on eight threads, with a peak of 47.7 GB and up to 17 GB of swap:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Minutes
   * - 0
     - 48,033
     - 21.3
   * - 1
     - 9,188
     - 27.8
   * - 2
     - 7,028
     - 16.1
   * - 3
     - 270
     - 8.5
   * - 4
     - 6
     - 0.8
   * - 5
     - 0
     - 0.1

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 09:11:09, elapsed time = 01:14:40, memory = 40981.00 (MB), peak = 47735.62 (MB)
    Total wire length = 1219335 um.
    Total number of vias = 1776471.

The ECO
-------

The ECO's edit session read the filled lane with our extraction: setup
-44.8 ps at SS (106 endpoints, TNS -1.06 ns), hold -76.6 ps on the
scan-enable pins of ``u_samples``' input registers once ``scan_en`` is free,
and the two long clock pins above. It split those two nets, buffered the
ports, repaired setup to -14.1 ps against its 10 ps margin and hold with
1,132 buffers for 728 endpoints, and then destroyed the wires of all 175,800
signal nets. Routing them again took 72.8 minutes, six passes and 47.7 GB:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Minutes
   * - 0
     - 47,633
     - 19.7
   * - 1
     - 9,079
     - 27.1
   * - 2
     - 7,254
     - 16.5
   * - 3
     - 253
     - 8.6
   * - 4
     - 16
     - 0.9
   * - 5
     - 0
     - 0.0

The ECO's report on the new route reads setup -63.1 ps at SS (201
endpoints, TNS -3.35 ns), hold -10.1 ps (18 endpoints), and nine data pins
over the 320 ps slew limit on two long nets in ``u_samples``' slicers. The
worst register clock pin is now 60.8 ps at SS, the split stream flop, and
the SRAM clock pins are 49.3 to 52.0 ps (run r8 after its ECO: 89.3 ps at an
SRAM and 80.1 ps at a register).

::

      60.8 ps  g_stream[3].u_stream/read_shift_valid$_SDFF_PN0_/CLK         net41479 BUFx12_ASAP7_75t_L
      55.6 ps  u_samples/decision_code[60]$_SDFF_PN0_/CLK                   clknet_4_5__leaf_u_samples/block_clock BUFx12_ASAP7_75t_L
      55.4 ps  stream_rst_n[2]$_DFF_P_/CLK                                  clknet_leaf_149_clk_regs BUFx12_ASAP7_75t_L
      52.0 ps  g_stream[0].u_stream/u_ram/u_east/rclk                       ram_clock_0 BUFx12_ASAP7_75t_L

Finishing
---------

The finishing stage's Vt swap took 1,207 cells to SLVT for setup and three
slew drivers, and left hold as it found it, since the cells on the failing
hold paths have no LVT twin to give up:

::

    start: setup -63.1 ps at SS, hold -8.4 ps at FF
    setup round 1: 1207 cells to SLVT, setup 0.2 ps, hold -8.4 ps
    slew round 1: 3 drivers to SLVT, slew misses 9 to 0
    end: setup 0.2 ps at SS, hold -8.4 ps at FF, 1210 cells swapped

Our scripts on the routed lane
------------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Run r8
     - Run r9
   * - ``make lane-floorplan-check``, utilization without taps
     - 45.7%, fail
     - 45.8%, fail (band 49 to 55%)
   * - ``make lane-clock-report``, SS mean insertion and skew
     - 412.4 ps, 67.0 ps
     - 408.4 ps, 89.3 ps
   * - Same at FF
     - 257.7 ps, 54.8 ps
     - 255.0 ps, 69.4 ps
   * - ``make scan-sim-lane``
     - pass, 8 chains
     - pass, 8 chains of 1,657 flops, 22 s
   * - ``make xcheck-lane``
     - pass
     - pass, 49 s
   * - SLVT cells after the Vt swap
     - 560
     - 1,210

The lane's skew grew by 22 ps at SS, almost all of it in stream 3's gated
branch, whose 219 registers arrive between 352.0 and 438.8 ps. Its earliest
registers hang on an inner net of that branch, as the split flop did, one
leaf stage ahead of the rest. The clock balancing script moves whole gates
and cannot see this.

The picture of the routed lane is ``lane_r9.png``, with the SRAM pairs on
both long edges, the three sections (red, gold and pink) stacked from south
to north, and the streams (blue) along the long edges.

Timing at sign-off
------------------

We ran the timing part of the sign-off command on run r9
(``signoff run signoff/mactan_lane.toml --only
parasitics,slack,clocks,electrical,corners -j 6``, 52 minutes). Setup is met at SS, TT and FF
in both modes, and no pin breaks the slew or capacitance limits. Hold misses
by up to 10.1 ps, on 15 of 27,068 endpoints at SS:

::

    FAIL  slack        30 of 36 items passed, 1226 s
        fail hold/func/SS: -0.010137 ns (at least 0), g_stream[3].u_stream/read_shift[6]$_SDFF_PN0_/QN to g_section[2].u_section/u_adapt/tap_positive[19]$_DFF_P_/SI; 15 of 27068 endpoints miss, by 0.05863 ns in all
        fail hold/func/TT: -0.007721 ns (at least 0), g_stream[3].u_stream/read_shift[2]$_SDFF_PN0_/QN to g_section[2].u_section/u_powers/term[41]$_SDFF_PN0_/SI; 8 of 27068 endpoints miss, by 0.0406 ns in all
        fail hold/func/FF: -0.008371 ns (at least 0), g_stream[3].u_stream/tap_code[15]$_SDFF_PN0_/QN to u_chain/rsp_out_feed_decision[17]$_DFF_P_/SI; 10 of 27068 endpoints miss, by 0.03717 ns in all
    PASS  electrical   13 of 13 items passed, 1225 s

The clocks check passes in both modes. The worst clock pin at TT is the
split stream flop at 55.9 ps, and no pin of 13,256 is over the 60 ps limit
(run r8: 10 pins, 71.1 ps). Port skew is 39.4 ps at SS against 48.9 ps.
Its only failing item was our pending row for the clock slew, which has
nothing left to cover and is removed:

::

    pass slew/func/TT 55.854 ps (at most 60), g_stream[3].u_stream/read_shift_valid$_SDFF_PN0_/CLK; 0 of 13256 pins over
    pass port_skew/func/SS/clk 0.039369 ns (at most 0.04894), u_chain/feed_delay_write$_DFF_P_/CLK at 0.4766, mean 0.4372; 0 of 1057 port registers over
    fail pending/* nothing fails under the pending row mactan_lane:clocks: remove the row

Every failing hold path starts in stream 3's gated branch. We timed two of them at
SS on the routed database before the ECO (``5_3_fillcell.odb`` with the
ECO's own extraction) and on the final database:

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Before the ECO
     - Final
   * - ``g_stream[3].u_stream/read_shift[6]`` (launch)
     - 485.8 ps
     - 455.1 ps
   * - ``g_section[2].u_section/u_adapt/tap_positive[19]`` (capture)
     - 489.3 ps
     - 487.4 ps
   * - ``g_stream[3].u_stream/previous_code[0][25]`` (launch)
     - 499.9 ps
     - 465.1 ps
   * - ``u_samples/out_data[21]`` (capture)
     - 474.2 ps
     - 472.2 ps

So the branch got 31 to 35 ps faster in the ECO, while the capturing
registers stayed put. The two nets that the ECO split belong to this branch,
and with the long wires gone its upper nets carry less load. The ECO's hold
repair ran after the split, but the split nets still had the old route's
parasitics or none, which would hide the change. That last step is our
reading and was not traced further. The fix is to split such nets in the
tree stage, before the repairs there and before routing, and to keep the
ECO's split only as a check that finds nothing.

Commit 7883839 does this; it has not been built yet.

Report lines of every stage are in excerpts/lane_r9.txt.

Not run or open
---------------

- The rest of the sign-off command's checks (DRC, LVS, IR drop, power,
  routing, gate-level simulation, equivalence and the others) were not run on
  run r9. Run r8 passed them on the RTL before the R4 fix.
- The hold misses above.
- Utilization stays outside our band, as in runs r6 to r8.
- The top has not been built on run r9's views.
