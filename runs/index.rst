Runs
====

Each run that decided something has a record in this folder. Figures are at
the slow corner with the SDC's derates and uncertainty, ideal clocks before the
tree. A dash means the stage was not reached or the figure does not apply.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - Lane, first synthesis, four sections
     - RTL before 85e8c27
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 230,487 cells, 28,329 um2
     - lane_synthesis.rst
   * - Lane, synthesis, three sections
     - 85e8c27
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 178,665 cells, 21,991 um2
     - lane_synthesis.rst
   * - Lane, placement at 978.8 ps
     - 85e8c27
     - detailed placement
     - -819
     - -835.6
     - not judged
     - not run
     - not run
     - core 55,325 um2, 48.4% used
     - lane_place.rst
   * - Lane, same database at 941 ps
     - 85e8c27
     - detailed placement
     - -857
     - -989.8
     - not judged
     - not run
     - not run
     - as above
     - lane_place.rst
   * - Bench on RTL, both levels (``signoff run --only lock,design,bench``)
     - 85e8c27
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 10 runs pass, 416 symbols per cycle, 145 s of runs
     - bench.rst
   * - Lane r2, pipelined RTL, placement at 978.8 ps
     - 98ea36c
     - detailed placement with setup repair
     - -15.0
     - -0.18
     - not judged
     - not run
     - not run
     - 164,773 cells, core 168.5 x 332.6 um, 42.4% used
     - lane_pipeline.rst
   * - Lane r3, placement at 978.8 ps
     - b7631bd
     - detailed placement with setup repair
     - -6.2
     - -0.06
     - not judged
     - not run
     - not run
     - 163,101 cells, core 166.3 x 326.2 um, 43.1% used
     - lane_pipeline.rst
   * - Lane r3, same database at 941 ps
     - b7631bd
     - detailed placement
     - -44.0
     - -8.8
     - not judged
     - not run
     - not run
     - as above
     - lane_pipeline.rst
   * - Bench on RTL after the shifter rewrite, both levels
     - 98ea36c
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 10 runs pass, 416 symbols per cycle, 19.9 s of runs
     - bench.rst
   * - Mutants and coverage, both levels
     - 9211601
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - see mutants.rst
     - mutants.rst
   * - Top trial on the lane r2 views, placement at 978.8 ps
     - 98ea36c
     - detailed placement with setup repair
     - +0.2
     - 0
     - not judged
     - not run
     - not run
     - die 1508.1 x 351.8 um, channels 12.096 um (fail)
     - top_place.rst
   * - Top on the lane r3 views, placement at 978.8 ps
     - b7631bd
     - detailed placement with setup repair
     - +3.5
     - 0
     - not judged
     - not run
     - not run
     - 18,114 own cells, die 1481.8 x 345.3 um, ratio 4.29, channels 10.8 um
     - top_place.rst
   * - Lane r4, review fixes, placement at 978.8 ps
     - 399ec09
     - detailed placement with setup repair
     - -3.7
     - -0.01
     - not judged
     - not run
     - not run
     - 160,521 cells, core 164.2 x 324.0 um, 43.0% used
     - lane_pipeline.rst
   * - Lane r4, same database at 941 ps
     - 399ec09
     - detailed placement
     - -41.5
     - -9.9
     - not judged
     - not run
     - not run
     - as above
     - lane_pipeline.rst
   * - Top on the lane r4 views, placement at 978.8 ps
     - 399ec09
     - detailed placement with setup repair
     - -3.2
     - 
     - not judged
     - not run
     - not run
     - 18,114 own cells, die 1467.5 x 343.2 um, ratio 4.28, channels 11.2 um
     - top_place.rst
   * - Lane r4, clock tree and repair (flow 57f6488)
     - 399ec09
     - clock tree with setup and hold repair
     - -82.2
     - -1.97
     - +9.7 ps
     - not run
     - not run
     - tree skew 317 ps at placement parasitics
     - lane_clock_tree.rst
   * - Lane r4, global route and repair (flow 57f6488)
     - 399ec09
     - global route
     - -95.5
     - -3.37
     - +9.7 ps
     - 0 (26.6% used)
     - not run
     - 168,456 cells, 45.2% used
     - lane_clock_tree.rst
   * - Top on the lane r4 tree views, clock tree and global route
     - 399ec09
     - global route
     - 0.0
     - 0
     - -20.7 ps at FF
     - 0
     - not run
     - 66,326 instances, 17,191 hold buffers
     - top_clock_tree.rst
   * - Lane r5, clock tree with gate balancing and the scan_en tree (flow 49f1797)
     - 399ec09
     - clock tree with setup and hold repair
     - -40.3
     - -0.35
     - +9.8 ps
     - not run
     - not run
     - 16 delay buffers, 11 gates moved, 7,575 hold buffers
     - lane_clock_balance.rst
   * - Lane r5, global route and repair (flow 49f1797)
     - 399ec09
     - global route
     - -52.7
     - -1.94
     - +10.0 ps
     - 0 (26.7% used)
     - not run
     - 168,421 cells, 45.5% used, 0% SLVT
     - lane_clock_balance.rst
   * - Lane r5, detailed routing first pass (flow f3b4671, four threads)
     - 399ec09
     - detailed routing, first of up to 64 passes
     - 
     - 
     - 
     - 
     - 54,324 violations (M2 end-of-line keep-out 25,152)
     - 47.3 GB peak, 44.8 min for the pass
     - lane_clock_balance.rst
   * - Lane r6, padded placement (flow 5768edb)
     - 399ec09
     - detailed placement
     - -5.0
     - 
     - 
     - 
     - 
     - densest bins 41 to 45% cell area
     - lane_route.rst
   * - Lane r6, clock tree and repair
     - 399ec09
     - clock tree with setup and hold repair
     - -39.1
     - -0.83
     - +9.8 ps
     - not run
     - not run
     - 17 delay buffers, 8 gates moved, 9,191 hold buffers
     - lane_route.rst
   * - Lane r6, global route and repair
     - 399ec09
     - global route
     - -55.6
     - -3.18
     - +9.7 ps
     - 0 (31.9% used)
     - not run
     - 
     - lane_route.rst
   * - Lane r6, detailed routing, fill and GDS (eight threads)
     - 399ec09
     - GDS and hand-off views
     - 
     - 
     - 
     - 
     - 0 after six passes, 47.8 GB peak
     - 171,339 cells, 45.7% routed
     - lane_route.rst
   * - Lane r6, sign-off run, both modes
     - 399ec09
     - signoff run (FAIL on 17 stale pending rows, since removed)
     - -31.6
     - -0.99
     - -8.8 ps func, -42.6 ps shift
     - 
     - DRC and LVS pass
     - 22,410 um2 cells, 85.1 mW
     - lane_route.rst
   * - Top on the lane's r6 views (flow 01bd65d)
     - 399ec09
     - global route
     - -28.5
     - -0.04
     - +10.1 ps
     - 0
     - not run
     - 14,424 hold buffers after the tree
     - lane_route.rst
   * - Scan shift and reset simulations, placed netlists of both levels (flow 170b9a1)
     - 399ec09
     - placed netlist simulation
     - 
     - 
     - 
     - 
     - 
     - lane 8 chains of 1,642, top 8 of 13,136 and 1 of 1,999, no X after reset
     - scan_and_reset_sim.rst
   * - Lane r6 ECO, edits and routing (flow 57c8c53)
     - 399ec09
     - edits; routing failed in both attempts
     - -6.1 (estimated)
     - -0.01 (estimated)
     - +8.0 ps (estimated)
     - 
     - 1,890,348 at 30% of the first pass
     - 167 new cells, 341 resized
     - lane_eco.rst
   * - Top t1 on the lane's r6 views (flow 1e17635)
     - 399ec09
     - GDS and hand-off views
     - -65.5
     - -1.52
     - -7.8 ps
     - 0
     - 0 after seven passes, 10.8 GB peak
     - 39,852 own cells
     - top_route.rst
   * - Top t1, sign-off run, both modes
     - 399ec09
     - signoff run (FAIL, partly on stale pending rows, since removed or reworded)
     - -65.5
     - -1.52
     - -6.7 ps func, -1,143 ps shift
     - 
     - DRC and LVS pass (1,029 of 5,145 windows)
     - 696.4 mW, die 503,603 um2
     - top_route.rst
   * - Flat timing, top t1 with eight r6 lanes
     - 399ec09
     - ``make flat-timing``
     - -65.5
     - -9.42
     - -44.2 ps func (FF), -1,136 ps shift (SS)
     - 
     - 
     - 1,415,689 leaf instances
     - top_route.rst
   * - Scan shift and reset simulations, routed netlists (r6 and t1)
     - 399ec09
     - routed netlist simulation
     - 
     - 
     - 
     - 
     - 
     - all 17 chains and both reset checks pass
     - scan_and_reset_sim.rst
   * - Top t1, sign-off run of every check but drc, current settings
     - 399ec09
     - signoff run --only (PARTIAL: 23 pass, 6 open on their pending rows)
     - -65.5
     - -1.52
     - -6.7 ps func, -1,143 ps shift
     - 
     - not run
     - 
     - top_route.rst
   * - Lane r7, Vt swap at finishing on run r6's routed lane
     - 399ec09
     - GDS and hand-off views
     - +0.6
     - 0
     - 0.0 ps (the swap's own timing)
     - 
     - 
     - 1,186 cells to SLVT
     - lane_vt_swap.rst
   * - Lane r7, sign-off run, both modes
     - 399ec09
     - signoff run (OPEN: 23 pass, size, slack, clocks and electrical on their pending rows)
     - +0.6
     - 0
     - -8.8 ps func (FF), -42.6 ps shift (SS)
     - 
     - DRC and LVS pass
     - 85.1 mW, 0.7% SLVT
     - lane_vt_swap.rst
   * - Top t2 on the lane's r7 views (flow 075d635 and the placement fix)
     - af6b2cd
     - global route and repair (a first global route was not usable)
     - +0.6
     - 0
     - +10.0 ps
     - 0 (28 extra iterations)
     - not run
     - 340,471 um of wire, 15,202 hold buffers at the tree
     - top_t2.rst

   * - Top t2, detailed routing
     - af6b2cd
     - detailed routing, fill (five passes, 42.7 min)
     - 
     - 
     - 
     - 
     - 0 routing violations
     - 273,144 um of wire
     - top_t2.rst
   * - Top t2, finishing with the Vt swap alone
     - af6b2cd
     - GDS (first finishing run, replaced)
     - +11.0
     - 0
     - -17.9 ps (FF)
     - 
     - 
     - 190 cells to SLVT, 10,199 to RVT
     - top_t2.rst
   * - Top t2, finishing with the clock trim (flow 9a29b14)
     - af6b2cd
     - GDS and hand-off views
     - +11.0
     - 0
     - +0.3 ps (FF)
     - 
     - 
     - 40,352 cells, 197 SLVT
     - top_t2.rst
   * - Top t2, sign-off run, both modes
     - af6b2cd
     - signoff run (see the record for the verdict)
     - 
     - 
     - -168 ps shift (SS), func met
     - 
     - see the record
     - 
     - top_t2.rst
   * - Top t3, tree with shift-mode hold repair (flow 7e0de47, placement of t2)
     - af6b2cd
     - tree and shift hold repair
     - +20.9
     - 0
     - +9.8 ps func, +10.0 ps shift (FF)
     - 
     - 
     - 3,199 shift hold buffers
     - top_t3.rst
   * - Top t3, global and detailed routing
     - af6b2cd
     - detailed routing, fill (seven passes, 44.5 min)
     - +3.0 (global route)
     - 0
     - +10.0 ps (FF)
     - 0 (28 extra iterations)
     - 0 routing violations
     - 275,750 um of wire
     - top_t3.rst
   * - Top t3, finishing with trim, Vt swap and slew round
     - af6b2cd
     - GDS and hand-off views
     - +2.4
     - 0
     - +7.1 ps (FF)
     - 
     - 
     - 43,552 cells, 174 SLVT
     - top_t3.rst
   * - Top t3, sign-off run without drc
     - af6b2cd
     - signoff run --only (every check but drc, bench, coverage, mutants)
     - met in both modes with the SDC of 29ecef4
     - 
     - +4.7 ps shift (FF), +7.0 ps func (FF)
     - 
     - not run
     - 697.5 mW, 1.07% IR drop
     - top_t3.rst
   * - Lane r8, timing ECO on run r6's route, every net routed again
     - 834e255
     - ECO edits, global and detailed routing (six passes, 82 min)
     - -87.3 (extracted)
     - -3.02
     - +1.4 ps, scan_en free
     - 0
     - 0 routing violations
     - 495 hold buffers, 341 resized
     - lane_eco.rst
   * - Lane r8, finishing with the Vt swap, and its sign-off run
     - 834e255
     - GDS, hand-off views, signoff run --record
     - +0.6
     - 0
     - +3.4 ps (FF)
     - 
     - pass (113 of 561 windows)
     - 560 SLVT cells
     - lane_eco.rst
   * - Top t4, from synthesis on the r8 views
     - 577a836
     - detailed routing, fill (five passes, 39.8 min)
     - -18.8 (global route)
     - -0.02
     - +10.0 ps (FF)
     - 0
     - 0 routing violations
     - 214,407 um of wire
     - top_t4.rst
   * - Top t4, finishing and sign-off run without drc
     - 577a836
     - GDS, hand-off views, signoff run --only
     - +4.4
     - 0
     - -2.8 ps func, -7.9 ps shift (FF)
     - 
     - not run
     - 36,139 cells, 694.9 mW, 1.07% IR drop
     - top_t4.rst
   * - Top t5, hold ECO on run t4's finished database, every net routed again
     - f316e03
     - ECO edits, global and detailed routing (seven passes, 28.5 min)
     - -105.3 (global route)
     - -15.99
     - +1.6 ps (FF, global route)
     - 0
     - 0 routing violations
     - 5,594 hold buffers, 218,674 um of wire
     - top_t5.rst
   * - Top t5, second finish and whole sign-off run
     - f316e03
     - GDS, hand-off views, signoff run --record
     - +1.4
     - 0
     - +8.8 ps func, +2.0 ps shift (FF)
     - 
     - pass (1,029 of 5,145 windows)
     - 41,733 cells, 698.4 mW, 1.07% IR drop
     - top_t5.rst
   * - Lane r9, R4 RTL from synthesis, SRAM clock buffers (flow 1578303)
     - 1578303
     - detailed routing, fill (six passes, 74.7 min)
     - -56.9 (global route)
     - -3.76
     - +9.7 ps (global route)
     - 0
     - 0 routing violations
     - 167,226 cells at synthesis, 1,523,566 um of global route
     - lane_r9.rst
   * - Lane r9, ECO with two clock splits, finishing, timing sign-off
     - 5eaa26e
     - ECO, GDS, views, signoff run --only of the timing checks
     - +0.2
     - 0
     - -10.1 ps (SS), -8.4 ps (FF)
     - 
     - not run
     - 178,858 cells, 1,210 SLVT
     - lane_r9.rst
   * - Lane section size, run s1
     - 6956035
     - synthesis of ``section`` alone, settings and restructured arithmetic
     - 
     - 
     - 
     - 
     - 
     - 42,757 cells a section, 32,748 at best
     - lane_size.rst
   * - Lane r10, clock splits in the tree stage, from the tree to GDS
     - 7883839
     - detailed routing (six passes, 83.7 min), ECO, GDS, views
     - -55.2 (global route)
     - -4.36
     - +8.9 ps (global route)
     - 0
     - 0 routing violations
     - 1,523,226 um of global route, 1,159 ECO hold buffers
     - lane_r10.rst
   * - Lane r10, signoff run --only of the timing, layout and netlist checks
     - 7883839
     - signoff run --only (56 min)
     - +0.1
     - 0
     - +10.4 ps (SS), +1.2 ps (FF)
     - 
     - pass (123 of 612 windows)
     - 178,827 cells, 927 SLVT, 9 slew pins over
     - lane_r10.rst
   * - Top t6, R4 RTL from synthesis on lane r9's views, ECO, second finish
     - a3e8e38
     - GDS, hand-off views (detailed routing five passes, 32.8 min)
     - -75.8 (global route)
     - -0.12
     - +10.0 ps (FF, global route)
     - 0
     - 0 routing violations
     - 1,104 ECO hold buffers, 222,405 um of wire
     - top_t6.rst
   * - Top t6, whole sign-off run
     - a3e8e38
     - signoff run --record (199 min)
     - +3.3
     - 0
     - +9.0 ps (FF, both modes)
     - 
     - pass (1,043 of 5,215 windows)
     - 35,320 cells, 696.2 mW, 1.04% IR drop, 1 slew pin over
     - top_t6.rst
   * - Trial tops on lane r11's placed and tree views, shift mode and flat timing
     - 216e144
     - tree (top and lane), estimated parasitics
     - -107.9 (flat, SS func)
     - -175.9 (flat, SS func)
     - -107.3 ps (flat, FF shift)
     - 
     - 
     - 2,003 endpoints timed from scan_en; flat script FAIL, exit 1
     - shift_scan_en.rst
   * - Lane r11, from synthesis with the ECO's slew repair, to GDS and views
     - 216e144
     - detailed routing (six passes, 103.4 min), ECO (reroute seven passes, 112.5 min), GDS, views
     - -55.2 (global route)
     - -4.36
     - +8.9 ps (global route)
     - 0
     - 0 routing violations
     - 31 ECO slew buffers, 1,159 ECO hold buffers, 1,111 cells to SLVT
     - lane_r11.rst
   * - Lane r11, whole sign-off run
     - 216e144
     - signoff run --record (154 min), SIGNOFF OPEN on size
     - +0.4
     - 0
     - +14.5 ps (SS), +3.0 ps (FF)
     - 
     - pass (123 of 612 windows)
     - 178,857 cells, 86.1 mW, 1.37% IR drop, no slew pin over
     - lane_r11.rst
   * - Top t7, from synthesis on lane r11's views with scan_en free in shift, ECO, second finish
     - 216e144
     - GDS, hand-off views (detailed routing five passes, 40.2 min)
     - -67.4 (global route)
     - -0.10
     - +10.0 ps (FF, global route)
     - 0
     - 0 routing violations
     - 1,908 ECO hold buffers, 221,448 um of wire, setup +2.0 ps and hold +9.2 ps at the flow's finish
     - top_t7.rst
   * - Top t7, whole sign-off run (hresetn's reset crossing in the functional mode only)
     - 216e144
     - signoff run --record (156 min), SIGNOFF OPEN on levels
     - +2.0
     - 0
     - +9.2 ps (FF, both modes)
     - 
     - pass (1,043 of 5,215 windows)
     - 35,482 cells, 702.7 mW, 1.05% IR drop, no slew pin over, shift setup +3,176.4 ps from scan_en
     - top_t7.rst
   * - Flat timing of top t7 with lane r11
     - 216e144
     - make flat-timing, four sessions of 27 to 33 min
     - +0.4 (SS func)
     - 0
     - +2.0 ps (FF shift)
     - 
     - 
     - 0 unconstrained endpoints, PASS in every session
     - top_t7.rst
   * - Flat timing of top t7 with lane r11, FF shift, scan_en without input delay
     - 216e144, shift constraints damaged
     - one flat session (22 min)
     - +4,759.9 (FF shift)
     - 0
     - +2.0 ps (FF shift)
     - 
     - 
     - 108,299 unconstrained endpoints; flat script FAIL, exit 1
     - shift_scan_en.rst
   * - Feed hold fault of lane_feed, bench with the Dc write at the correlator_change pause
     - 20611c9, fault applied in a scratch copy
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - correlator_change fails on the fault, passes without it; mutants top 27 of 30 and 20 of 20, lane 29 of 30 and 19 of 20
     - mutants.rst
