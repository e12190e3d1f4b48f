Top placement on the placed lane
================================

We built the top on the views of the lane's run r3 (lane_pipeline.rst, commit
b7631bd): ``make top-place`` writes the lane's abstract and one Liberty file
per corner from its placed database, synthesizes the top's own logic,
floorplans the row of eight lanes and places it. ``make top-report`` times the
placed top at the slow corner with the functional SDC and runs
``scripts/check_top_floorplan.py``. The flow edits of commit 3b7e5ac are those
of this run.

Floorplan
---------

Two changes came from a trial on the lane's run r2:

- The lane pitch was rounded up to the 1.728 um step, which gave channels of
  12.096 um against the specification's 12 um at most. The pitch now rounds
  down, and the check, which had accepted 12 to 13 um, now wants 10 to 12 um.
  On the trial database it fails (``FAIL: channels of at most 12 um and at
  least 10 um``), on this one it passes.
- Each lane's two reset branch registers are fenced along the south strip
  through global placement, the second under the lane's ``rst_n`` pin and the
  first halfway from the west end, so that no hop crosses more than half the
  row in one cycle.

::

   die 1481.760 x 345.330 um, outline ratio 4.29
   channels 10.800 10.800 10.800 10.800 10.800 10.800 10.800 um
   west end 30.672 um, east end 6.048 um
   utilization 90.3% of the core, 7.0% of the area outside the lanes
   west end 10459.5 um2, its cells 2477.4 um2, 23.7%
   check_top_floorplan: all passed

Timing
------

::

   [INFO RSZ-0094] Found 142 endpoints with setup violations.
   [INFO RSZ-0094] Found 4 endpoints with setup violations.
   clk: worst setup slack 3.5 ps at u_correlator/access_rdata[3]$_SDFFE_PN0P_/D
   hclk: worst setup slack 1450.2 ps at u_ahb_slave/hresp$_SDFFE_PN0P_/D
   {path delay}: worst setup slack 401.5 ps at u_ahb_slave/hrdata[30]$_SDFFE_PN0P_/D

.. list-table::
   :header-rows: 1

   * - Run
     - Lane views
     - Die (um)
     - Channels
     - clk WNS
     - hclk WNS
   * - Trial
     - r2 (98ea36c)
     - 1508.1 x 351.8
     - 12.096 um
     - +0.2 ps
     - +1450.8 ps
   * - This run
     - r3 (b7631bd)
     - 1481.8 x 345.3
     - 10.800 um
     - +3.5 ps
     - +1450.2 ps

The top meets 978.8 ps at placement. Its closest path is the correlator's read
mux, from the bridge's registered address through 64 counters into the read
data register. The top's own logic is 18,114 cells (2,013 flops), against the
planned 14,000, and the correlator is 16,196 of them.

What failed or went unchecked
-----------------------------

- The outline ratio is 4.29 against about 4.5. The lane is twice as tall as
  wide, so the ratio follows from the lane and the 12 um channels. A wider
  west end would raise it without purpose.
- Chain 8 of the top holds 1,999 flops with 116 lockup latches, because the
  stitching orders flops by location and the chain crosses between the clk and
  hclk trees many times. The scan script needs grouping by clock root.
- The timing rests on the lane's placed views, with ideal clocks. Hold and the
  clock tree were not judged, and the lane's views have no routed parasitics.
