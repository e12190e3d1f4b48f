Pipelined lane at placement
===========================

The first placement (lane_place.rst) missed 978.8 ps by 819 ps, and a later
run of the same RTL with a larger outline by 1,027 ps. Its worst paths ran
from the error sign registers in the north band through the adaptation count,
the step and the limiter into the section registers in one cycle (1.7 ns), and
from the state through the 13 state products, the loop's two products and the
powers unit's restart compare into its multiplier. A single lane reset
register drove 2,300 endpoints.

Cause and fix
-------------

The paths were long in the RTL, not in the layout, so we changed the RTL and
the specification together (commit 98ea36c):

- Adaptation runs over four advances after the slice of a block: a copy of
  the error signs in each section, the block's contributions, the counts, and
  the step through the limiter (plan, Adaptation).
- The loop's two products are added exactly and shifted once, so its product
  part is carried as carry-save rows between its two stages. The 13 state
  products are split over their two stages in the same way.
- The powers unit only captures a changed gain or decay at the first advance,
  and its 39 steps take operands from registers only.
- The lane reset is copied once per unit at the same depth.

The model, the interface note and every case changed with it, and the bench
passed on both levels. The first placement of that revision (run r2 below)
left the group sums, the adaptation contributions and the limiters as the
longest paths. Commit b7631bd shortened them without a change at any port: the
sums clear at their output register instead of in the decode, the
contributions are kept as carry-save rows, and the limiter's bounds are formed
ahead of the step. The outline's growth allowance went from 24% to 20%,
because run r2 placed with no growth over the scan netlist and its 24.5% of
room failed the floorplan check.

Run r4 is the revision after the review of the pipelined revision (commit
399ec09: a regressor-valid flag per block, a restart of adaptation on a
parameter write, the table sign carried with each block), with the same flow.

Every run ends placement with one round of setup repair on the legalized
placement (``flow/lane/detail_place_post.tcl``).

Runs
----

``make lane-place`` and ``make lane-report``, 6 threads, slow corner, scan
flops, clock gates, 5% derates and 30 ps of uncertainty, ideal clocks.

Run r2, commit 98ea36c with the flow's uncommitted 24% allowance:

::

   [INFO RSZ-0094] Found 1557 endpoints with setup violations.
   Took 953 seconds: repair_timing -repair_tns 100 -setup -verbose
   PLACED TIMING, clk at 978.8 ps ... wns max -15.03
   FAIL: cell growth allowance 24.5% within 8 to 24%

Run r3, commit b7631bd with the 20% allowance:

::

   total  163101 cells  14067 flops  20561.3 um2  8 macros   (synthesis)
   core 166.32 x 326.16 um, utilization 43.1%, room for 22.3% cell growth to 52%
   [INFO RSZ-0094] Found 190 endpoints with setup violations.
   Took 225 seconds: repair_timing -repair_tns 100 -setup -verbose
   PLACED TIMING, clk at 978.8 ps ... tns max -57.74  wns max -6.21
   PLACED TIMING, clk at 941 ps ... tns max -8833.48  wns max -44.01
   pass: chain lengths 1735 to 1736
   FLOORPLAN CHECK PASSED

Run r4, commit 399ec09 with the flow of commit 4b37224:

::

   total  160521 cells  13317 flops  20135.4 um2  8 macros   (synthesis)
   core 164.16 x 324.00 um, utilization 43.0%, room for 22.7% cell growth to 52%
   [INFO RSZ-0094] Found 132 endpoints with setup violations.
   Took 240 seconds: repair_timing -repair_tns 100 -setup -verbose
   PLACED TIMING, clk at 978.8 ps ... tns max -13.34  wns max -3.71
   PLACED TIMING, clk at 941 ps ... tns max -9899.85  wns max -41.51
   pass: chain lengths 1642 to 1642
   FLOORPLAN CHECK PASSED

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Cells (synthesis)
     - Die (um)
     - WNS at 978.8 ps
     - TNS at 978.8 ps
     - WNS at 941 ps
   * - First placement
     - 85e8c27
     - 178,665
     - 170.64 x 336.96
     - -819 ps
     - -835.6 ns
     - -857 ps
   * - r2
     - 98ea36c
     - 164,773
     - 172.80 x 336.96
     - -15.0 ps
     - -0.18 ns
     - -52.8 ps
   * - r3
     - b7631bd
     - 163,101
     - 170.64 x 330.48
     - -6.2 ps
     - -0.06 ns
     - -44.0 ps
   * - r4
     - 399ec09
     - 160,521
     - 168.48 x 328.32
     - -3.7 ps
     - -0.01 ns
     - -41.5 ps

The lane now stays within 5% of the period after placement (-49 ps) at
978.8 ps. At 941 ps run r4 misses by 41.5 ps on the same database, which was
repaired for 978.8 ps only.

What is left
------------

- The 7 failing endpoints of run r4 at 978.8 ps are all in the powers unit's
  multiplier (a 12 by 13 bit product from a step register through the operand
  select). At 941 ps it fails on 621 endpoints, led by the same multiplier,
  the group sums' first stage (stream taps into the compression, 120
  endpoints) and the section values into the correction register. The powers unit can
  take two advances a step if the ECO needs it, which changes its latency in
  the specification.
- The lane is still six times its planned size (lane_synthesis.rst), so the
  size check fails.
- No clock tree was built, so skew, insertion delay and hold were not judged.
  Routing congestion was not estimated.

Threshold voltages
------------------

The flow loads only LVT and RVT cells, so no SLVT cell can appear.
``scripts/vt_share.py`` counts the placed databases by master name (``make
lane-report`` and ``make top-report`` run it against the base revision's 15%):

::

   mactan_lane: 156890 cells, LVT 58210, RVT 98680, SLVT 0 (0.0%)      (run r4)
   mactan: 24648 cells, LVT 4448, RVT 20200, SLVT 0 (0.0%)

On a copy of the top's database with every third RVT cell swapped to its SLVT
twin it fails, as it should (``FAIL: SLVT share 27.3% over 15.0%``).
