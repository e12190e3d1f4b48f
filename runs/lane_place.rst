First placement of the lane
===========================

We took the three-section lane through floorplan, scan swap, power grid,
global placement, scan stitching, resizing and detailed placement with
``make lane-place`` (6 threads), from commit 85e8c27 of the RTL, and timed the
placed database with ``make lane-report`` at the slow corner with scan flops,
clock gates, 5% derates and 30 ps of uncertainty, ideal clocks.

Floorplan
---------

``flow/lane/floorplan.py`` sized the core from the scan netlist:

::

   scan netlist: 22912.2 um2 of cells (12637 flops as SDFH), 1872.6 um2 of 8 SRAMs
   core 166.32 x 332.64 um (55325 um2), die 170.64 x 336.96 um
   SRAM pairs at y = 30.24 112.32 196.56 278.64 um

The four SRAM pairs stand on the two long edges, the west macro of each pair
mirrored so that its pins face east. ``scripts/check_floorplan.py`` on the
placed database:

::

   core 166.32 x 332.64 um, utilization 48.4%, room for 8.1% cell growth to 52%
   scan flops 12456, lockup latches 0, synchronizer first stages 0
   FLOORPLAN CHECK PASSED

Each of the 8 chains holds 1,557 flops. The picture (``lane_placed.png``)
shows section 0 in red at the south, section 1 in gold in the middle and
section 2 in pink at the north, with the streams in blue and the sample path in
green.

Timing
------

Global placement took 1,059 s and detailed placement 217 s. The placed lane
misses the clock by far:

::

   PLACED TIMING, clk at 978.8 ps, slow corner, derates and uncertainty of the SDC
   tns max -835578.69
   wns max -818.93

The worst path runs from an error sign register of the sample path through
the adaptation count of section 0, its saturation and the parameter step into
the gain register, 1,745 ps of arrival in one cycle. The failing endpoints by
unit are, in order, the section registers (parameter steps), the adaptation
counts, the 13 state products (``u_values``), the loop, the powers unit and the
group sums. The history streams, slicer and correction register do not appear
among the 2,000 worst endpoints.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock
     - WNS
     - TNS
     - Target
   * - placed lane, 85e8c27
     - 978.8 ps
     - -819 ps
     - -835.6 ns
     - within 5% (-49 ps)
   * - same database, trial clock
     - 941 ps
     - -857 ps
     - -989.8 ns
     - reported (finding B2)

Cause and next fix
------------------

The adaptation step is computed in the same cycle as the count of the last
block of the period, and the multipliers are built as ripple arrays. The next
changes are RTL ones: register the count before the step (the step then lands
one advance later, which the plan and the model must follow), split the state
products and the loop multiply-add over their two stages with carry-save rows,
and give the flow parallel-prefix adders. The section's size (runs of the first
synthesis) comes first, because a smaller arithmetic form also shortens these
paths.

What was not checked
--------------------

No clock tree was built, so skew and hold were not judged. Routing
congestion was not estimated.
