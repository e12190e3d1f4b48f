Lane detailed routing with padded placement (run r6)
====================================================

Run r6 takes the lane of RTL commit 399ec09 from placement to detailed
routing with the flow of commit 5768edb. It differs from run r5 in three
settings, all aimed at the first routing pass of run r5, which ended with
54,324 violations at 47.3 GB:

- Each cell is padded by one site on both sides, in global placement and in
  every legalization after it, at a density target of 0.60 (r5: no padding,
  0.62).
- Global routing keeps half of M2 and 30% of M3 back (r5: 25% on every
  layer), so that the guides leave M2 to pin access between the rails.
- Detailed routing runs on eight threads (r5: four), since its memory did not
  follow the thread count.

Placement
---------

The placer now spreads the cells over the whole core. The densest 10 um bins
hold 41 to 45% cell area and 14 to 15 signal pins per um2, against 54 to 59%
and 18 pins in run r5 (scripts/pin_density.py on ``3_place.odb``). Global
placement took 6.7 minutes (r5: 18), and the placement stage 13 minutes in
all. Setup repair after placement left -5.0 ps (r5: -3.7 ps).

Clock tree and global route
---------------------------

The balancing script ran its six rounds as in run r5 (17 delay buffers, 8
gates moved up, 4 tree buffers removed, worst gate offset 17.3 ps). Repair
after the tree reached -39.1 ps with 9,191 hold buffers (r5: 7,575), and the
stage took 41 minutes.

Global routing found no overflow. M2 is at 43% of its reduced capacity and M3
at 52%. The wires are 8% longer than in run r5, and the repair after global
routing ends at -55.6 ps. No pin exceeds the slew limit (r5: 41 pins).

::

    M2              920009        396328           43.08%             0 /  0 /  0
    M3             1706654        889242           52.10%             0 /  0 /  0
    Total          6329382       2019218           31.90%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1460348 um
    worst slack max -55.59
    worst slack min 9.68
    tns max -3182.54

Detailed routing
----------------

Pin access took 8 seconds (r5: 11 minutes), since padded cells no longer
share access points with their neighbours. The first pass took 24.9 minutes
on eight threads and ended with 44,419 violations, 21,558 of them M2
end-of-line keep-outs. Padding removed only a fifth of them, so most
keep-outs do not come from abutting cells. The later passes cleared them,
and the router stopped after the sixth pass with none left, 93 minutes after
it started:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time (min)
     - Memory (GB)
   * - 0
     - 44,419
     - 24.9
     - 46.7
   * - 1
     - 8,506
     - 33.5
     - 43.8
   * - 2
     - 6,796
     - 21.3
     - 42.5
   * - 3
     - 256
     - 11.5
     - 42.1
   * - 4
     - 3
     - 1.3
     - 42.1
   * - 5 (guide tiles)
     - 0
     - 0.0
     - 42.1

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 11:28:44, elapsed time = 01:32:38, memory = 42119.75 (MB), peak = 47753.45 (MB)
    [INFO ANT-0002] Found 0 net violations.
    Total wire length = 1167400 um.
    Total number of vias = 1703596.

The peak was 47.8 GB, the same as on four threads in run r5, and the
machine swapped up to 7 GB in the second pass. The route stage with fill
took 95.7 minutes. The log lines are in excerpts/lane_drt_r6.txt, and the
tree and global-route lines in excerpts/lane_cts_r6.txt and
excerpts/lane_grt_r6.txt.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r5
     - Run r6
   * - Densest bins, cell area and pins per um2
     - 54 to 59%, 18
     - 41 to 45%, 15
   * - Placed WNS
     - -3.7 ps
     - -5.0 ps
   * - After the tree, WNS and hold buffers
     - -40.3 ps, 7,575
     - -39.1 ps, 9,191
   * - Global route WNS, TNS, slew misses
     - -52.7 ps, -1.94 ns, 41
     - -55.6 ps, -3.18 ns, 0
   * - Global-route wire length
     - 1,346,558 um
     - 1,460,348 um
   * - First routing pass
     - 54,324 violations, 44.8 min on four threads
     - 44,419, 24.9 min on eight
   * - Detailed routing
     - stopped in the second pass
     - 0 violations after six passes, 92.6 min

Final stage and hand-off views
------------------------------

``make lane-final`` (fill, final report and GDS merge) took 10.8 minutes, and
``make lane-views`` wrote the GDS, LEF, netlist, SPEF, SDC and one Liberty
view for each of SS, TT and FF, each corner in a session of its own, in 16
minutes. Against the extracted wires, the project's clock report reads
(``make lane-clock-report``, flow of commit 5768edb)::

    clk: 13136 registers, insertion 411.4 ps (mean), early 378.5, late 448.6, skew 70.1 ps   (SS)
    clk: 13136 registers, insertion 257.1 ps (mean), early 235.9, late 288.0, skew 52.0 ps   (FF)

The routed cell area fills 45.7% of the core without taps, below the 49 to
55% band that the floorplan check allows around the planned 52%, so that
check fails::

    routed (171707 nets with wires), utilization without taps 45.7%
    FAIL: routed utilization 45.7% within 3 points of 52%

The core was sized for 20% growth after placement, and the tree, hold
repair and routing added less. A smaller core is the fix, at the risk of
routing that needs more passes. The SLVT count is 0 of 171,339 cells.

Sign-off run
------------

We ran ``signoff run signoff/mactan_lane.toml -j 8 --record`` on the routed
lane, every check in both modes. It took 74 minutes and ended in SIGNOFF FAIL.
Seventeen checks failed only because their pending rows, written while the
lane was unrouted, no longer covered a failure. We removed those rows after
the run and have not yet run the command again. The run wrote
runs/signoff.csv (figures of the command, generated by ``--record``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - setup, func, SS
     - open
     - -31.6 ps, 123 of 26,828 endpoints, -0.99 ns in all, from the powers
       unit's ``term_step`` register to ``work_power`` and ``term``
   * - hold, func, TT and FF
     - open
     - -8.8 ps at FF on ``in_data[396]``, 9 endpoints. The port budget takes
       its reference at a register clocked 30 ps before the sample register.
   * - hold, shift, SS, TT and FF
     - open
     - -42.6 ps from ``scan_en`` to 20 to 50 scan-enable pins. The flow repairs
       hold only against the func constraints.
   * - clocks
     - open
     - 27 clock pins over the 60 ps slew limit at TT (84.5 ps at ``u_chain``'s
       ``req_out_wdata`` registers), cause not traced yet
   * - electrical
     - open
     - ``scan_en`` and the eight ``scan_out`` ports have no port buffer
   * - size
     - open
     - 147,270 cells without buffers and ties, against at most 78,000
   * - drc, lvs
     - pass
     - The deck ran on 113 of the die's 561 windows. LVS traced metal and vias
       to the cells' pins, since the kit has no LVS deck, and the SRAMs are
       black boxes.
   * - ir, power
     - pass
     - 85.1 mW, static drop 1.22% on VDD and 1.13% on VSS, with ideal supplies
       at the 60 M6 pin shapes of each net
   * - routing, antenna, parasitics, corners, grid, placement, macros
     - pass
     - 
   * - gatesim, equiv, rtl, structure, crossings, mutants, bench, coverage
     - pass
     - Equivalence compares with ``scan_en`` at 0. In the RTL check, 1 of
       42,544 compare points rests on 20,000 random cycles.

Top on the routed lane's views
------------------------------

With the lane's views in place, ``make top-global-route`` (flow of commit
01bd65d, four threads) ran synthesis to global routing in 24 minutes. The
lane's clock insertion from the routed database is 402.8 ps at SS and 252.6
ps at FF. After the tree and repair the top met setup by 15.7 ps and hold by
9.8 ps with 14,424 hold buffers. Global routing found no overflow and no
antenna violation, and the top ends at -28.5 ps setup (TNS -0.04 ns) in lane
7's first reset register, with hold +10.1 ps::

    slow  setup    -28.5 ps at u_reset_control/g_branch[7].u_first/rst_n_out$_DFF_P_/D
    fast  hold      10.1 ps at u_correlator/decision_window[52]$_DFFE_PP_/SI

We then started the top's detailed routing (``make top-route``, four
threads) beside a CI run. Its first pass took 28 minutes at 10.7 GB and left
6,711 violations, and the second pass had brought the count to about 4,100
at 30% when we stopped it before landing. The top's GDS, views and sign-off
run were not reached.

Open
----

- The sign-off command has not been run again since the stale rows were
  removed.
- Setup at the powers unit needs ``term_step`` duplicated or its fanout
  buffered before the tree. Sample-input and ``scan_en`` hold need repair
  against the sign-off budgets, ideally as an ECO stage on the routed
  database, and the port buffers on ``scan_en`` and ``scan_out`` belong in the
  scan stitch.
- The routed utilization is 6.3 points under the plan's 52%.
- Detailed routing still needs 48 GB, and the build machine needs swap.
