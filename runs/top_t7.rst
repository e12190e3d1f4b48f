Top run t7: the top on the views of lane run r11
================================================

Run t7 builds the top from synthesis with ``make top-views TOP_THREADS=8``
on the views of lane run r11 (runs/lane_r11.rst) and the flow of commit
216e144. It is the first top with the shift constraints of that commit,
which leave ``scan_en`` free with the tester's budget against ``scan_clk``,
and the first built top with the slew repair that commit 85aed94 puts ahead
of the ECO's hold repair. It ran beside the lane's whole sign-off run on six
cores.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Tree and repair
     - 4,422 hold buffers, setup -8.9 ps at SS on lane 7's first reset
       stage, hold +9.9 ps at FF
   * - Shift-mode hold repair
     - 4,093 hold buffers (run t6: 4,105), hold +10.0 ps at FF
   * - Global route
     - no overflow, setup -67.4 ps at SS on lane 7's first reset stage,
       hold +10.0 ps at FF, one slew pin, 562 ps into lane 7's second reset
       stage
   * - Detailed route
     - 0 violations after five passes (5,397, 629, 437, 26, 0), 43 min,
       12.2 GB, 221,448 um of wire
   * - First finish
     - clock trim and Vt swap, 127 cells to SLVT, setup +1.7 ps at SS,
       hold +8.7 ps at FF, one slew pin
   * - ECO edits
     - slew repair of one net with 2 buffers, 1,908 hold buffers
   * - ECO reroute
     - 0 violations after six passes (5,340, 668, 466, 30, 1, 0), 42 min,
       10.6 GB
   * - Second finish
     - clock trim and Vt swap, 26 cells to SLVT, setup +2.0 ps at SS,
       hold +9.2 ps at FF, no slew pin

With ``scan_en`` free, the shift mode's worst setup path after the tree ends
at a lane's ``scan_en`` pin, where the constraints of run t6 timed nothing
from that port:

::

    == slack, shift mode, before hold repair
    slow  setup   3464.7 ps at g_lane[7].u_lane/scan_en
    slow  hold    -193.7 ps at u_reset_control/u_synchronizer/u_second/SETN
    fast  setup   4722.9 ps at u_correlator/count[7][14]$_SDFFCE_PN0P_/SI
    fast  hold    -140.5 ps at u_bridge_ahb/request_wdata[23]$_DFFE_PP_/SI
    == slack, shift mode, after hold repair
    slow  setup   3178.9 ps at g_lane[7].u_lane/scan_en
    slow  hold      28.3 ps at u_bridge_ahb/u_core_ready_sync/first_stage$_DFF_P_/D
    fast  setup   4722.9 ps at u_correlator/count[7][14]$_SDFFCE_PN0P_/SI
    fast  hold      10.0 ps at g_lane[3].u_lane/in_data[10]

Lane 7's reset branch again needed the Vt swap, as in runs t4 and t6: its
first hop read -67.4 ps at global route (run t6: -75.8 ps).

The ECO's input missed hold at FF by 9.8 ps at ``g_lane[0].u_lane/scan_in[0]``
and by under 1 ps at a few of lane 6's sample inputs, which the ECO's extra
margin on sample inputs covers. Its slew repair took the net into lane 7's
second reset stage from 456 ps (our extraction) below the limit:

::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
    [INFO RSZ-0032] Inserted 1908 hold buffers.
    ...
    start: setup -14.8 ps at SS, hold 9.2 ps at FF
    setup round 1: 26 cells to SLVT, setup 2.0 ps, hold 9.2 ps
    end: setup 2.0 ps at SS, hold 9.2 ps at FF, 26 cells swapped

These are the flow's own figures with its extraction. Run t7 has had no
sign-off run and no flat timing yet.

Picture: runs/top_t7.png (``make top-picture TOP_PICTURE_STAGE=6_final``).

Not run or open
---------------

- The whole sign-off run of the top, which shows the shift mode's timing of
  ``scan_en`` at both corners, and flat timing of run t7 with run r11's
  lanes at both corners and modes.
- Our scripts and the routed-netlist simulations of the top.
