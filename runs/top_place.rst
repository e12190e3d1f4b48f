Top placement on the placed lane
================================

We built the top on the views of the lane's runs r3 and r4 (lane_pipeline.rst,
commits b7631bd and 399ec09): ``make top-place`` writes the lane's abstract and one Liberty file
per corner from its placed database, synthesizes the top's own logic,
floorplans the row of eight lanes and places it. ``make top-report`` times the
placed top at the slow corner with the functional SDC and runs
``scripts/check_top_floorplan.py`` and ``scripts/vt_share.py``. The last run
used the flow of commit 4b37224.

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

On the lane of run r4:

::

   die 1467.504 x 343.170 um, outline ratio 4.28
   channels 11.232 11.232 11.232 11.232 11.232 11.232 11.232 um
   west end 30.672 um, east end 6.048 um
   utilization 90.0% of the core, 6.9% of the area outside the lanes
   west end 10393.2 um2, its cells 2469.4 um2, 23.8%
   check_top_floorplan: all passed
   mactan: 24651 cells, LVT 4398, RVT 20253, SLVT 0 (0.0%)

Timing
------

On the lane of run r4:

::

   [INFO RSZ-0094] Found 117 endpoints with setup violations.
   [INFO RSZ-0094] Found 9 endpoints with setup violations.
   clk: worst setup slack -3.2 ps at u_correlator/delta[0][34]$_DFF_P_/D
   hclk: worst setup slack 1422.6 ps at u_ahb_slave/bridge_addr[4]$_DFFE_PP_/D
   {path delay}: worst setup slack 432.4 ps at u_ahb_slave/hrdata[30]$_SDFFE_PN0P_/D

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
   * - Second run
     - r3 (b7631bd)
     - 1481.8 x 345.3
     - 10.800 um
     - +3.5 ps
     - +1450.2 ps
   * - Last run
     - r4 (399ec09)
     - 1467.5 x 343.2
     - 11.232 um
     - -3.2 ps
     - +1422.6 ps

The top is within 5% of 978.8 ps at placement (-3.2 ps against -49 ps). Its
closest paths are in the correlator: the read mux from the bridge's
registered address through 64 counters into the read data register, and the
counters' own update. The top's own logic is 18,114 cells (2,013 flops), against the
planned 14,000, and the correlator is 16,196 of them.

What failed or went unchecked
-----------------------------

- The outline ratio is 4.28 against about 4.5. The lane is twice as tall as
  wide, so the ratio follows from the lane and the 12 um channels. A wider
  west end would raise it without purpose.
- Chain 8 of the top holds 1,999 flops with 56 lockup latches (116 in the
  second run), because the
  stitching orders flops by location and the chain crosses between the clk and
  hclk trees many times. The scan script needs grouping by clock root.
- The timing rests on the lane's placed views, with ideal clocks. Hold and the
  clock tree were not judged, and the lane's views have no routed parasitics.
