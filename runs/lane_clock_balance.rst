Lane clock tree with balanced gate branches, run r5
===================================================

Run r5 takes the same RTL as run r4 (commit 399ec09) through placement again,
with the flow of commit 49f1797 (``make lane-place`` on six threads, then
``make lane-cts`` and ``make lane-global-route`` on eight). Placement gives
the same database as in run r4. The change is in the clock tree stage.

Gate balancing
--------------

In run r4 the tree builder left the 32 clock gates' branches up to 50 ps
apart in mean register arrival, and the repair ended at -82.2 ps
(lane_clock_tree.rst). flow/lane/clock_balance.tcl now runs after the tree,
ahead of repair. It reads the mean arrival of the registers below each gate
and of the 2,582 ungated sinks at the slow corner, then works in two phases:

- A late gate moves its CLK pin up to the input net of the tree buffer that
  drives it. Where the gate was that buffer's only load, the buffer is
  removed. This phase runs first and alone, since removing a buffer after
  ``insert_buffer`` has run in the same session stopped the estimator with
  EST-0104 in a trial.
- An early gate then gets BUFx2 delay buffers ahead of its CLK pin, one for
  each 27 ps of offset.

::

    Clock balance round 1: target 472.2 ps, worst offset 49.6 ps, sinks from 313.6 to 527.7 ps
    Clock balance round 4: target 472.2 ps, worst offset 16.5 ps, sinks from 313.6 to 524.6 ps
    Clock balance: 16 delay buffers inserted, 11 gates moved up, 4 tree buffers removed

Three gates stay 15 to 17 ps late. Each of them sits behind a delay buffer of
the second phase, which the script does not take out again. The sinks still
spread from 314 to 525 ps, because the leaves within one branch differ. A
trial that also gave each early leaf buffer delay buffers up to the arrival of
nine leaves in ten (1,374 leaves) made the worst slack -213.9 ps after its
first round, since a BUFx2 ahead of a BUFx12 leaf adds far more than 27 ps.
That trial is not in the flow.

Scan enable
-----------

After the tree the flow takes ``scan_en`` out of case analysis. The resizer
then buffers it (623 buffers on one net), and hold repair also sees the shift
paths into each SI pin. The SDC that the stage writes keeps ``scan_en`` free
for the later stages. Sign-off holds it again in its functional mode.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Run r4 WNS (ps)
     - Run r5 WNS (ps)
     - Run r5 TNS (ns)
     - Run r5 hold (ps)
   * - Tree, before balancing
     - -103.9
     - -103.9
     - 
     - -106.5
   * - After balancing and the scan_en tree, before repair
     - 
     - -76.9
     - 
     - -80.4
   * - After setup and hold repair
     - -82.2
     - -40.3
     - -0.35
     - +9.8

Setup repair ended with 21 violating endpoints, the worst in the powers
unit's ``work_power`` register. Hold repair inserted 7,575 buffers on 3,861
endpoints, the worst of them the SI pins of the shift paths that the flow now
times. The stage took 33.4 minutes. The excerpt is in
excerpts/lane_cts_r5.txt.

In a trial on a tree database built by the same commands outside the flow,
the same balancing gave -53.6 ps before repair, against -76.4 ps in the flow. The trial ran two more rounds of the
late phase, which changed nothing, so we have not found the cause of the
difference.

Global route
------------

Global routing (``make lane-global-route``, 22.5 minutes against 124 in run
r4) found no overflow at 26.7% use (M3 45.5%, M6 1.0%) and no antenna
violation. With the routed wires the lane reads -52.7 ps. The repair after
global routing now works on the worst tenth of the endpoints (107 of 1,071)
and took 11 minutes::

    [INFO RSZ-0094] Found 1071 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 107 out of 1071 (10.00%) violating endpoints...
        final |  4 | 1340 | 34 | 6 | 80 | +0.0% | -51.843 | -1837.8 | -1837.6 | 266 | ...work_power[9]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 79 hold buffers.
    worst slack max -52.74
    worst slack min 10.00
    tns max -1937.39

.. list-table::
   :header-rows: 1

   * - Global route
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - Time
   * - Run r4
     - -95.5
     - -3.37
     - +9.7
     - 0
     - 124 min
   * - Run r5
     - -52.7
     - -1.94
     - +10.0
     - 0
     - 22.5 min

The report after global routing lists 41 input pins over the 320 ps slew
limit by up to 12 ps, all in section 0's values and sums units, on nets that
setup repair changed after ``repair_design`` had run. The excerpt is in
excerpts/lane_grt_r5.txt.

Detailed routing
----------------

The first attempt (``make lane-route`` on eight threads) was killed by the
kernel 12 minutes in, at 30% of the first pass, with 38 GB in use beside a CI
run. Its memory had climbed from 5.9 GB after track assignment to 17 GB at
10% and 32 GB at 20%. A second attempt with two malloc arenas (to rule out
allocator growth across threads) spent over 25 minutes in pin access, which
had taken 7 minutes before, so we stopped it. The third, on four threads,
used 16 GB at 10% and 32 GB at 20%, as the first did, so the memory follows
the routed area and not the thread count. The route stage now runs on four
threads, and we added 40 GB of swap to the build machine for it. The swap is
not part of the repository.

The first pass took 44.8 minutes and ended at 47.3 GB with 54,324
violations, almost all of them on M2 and M3::

    [INFO DRT-0199]   Number of violations = 54324.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0      0    283      0    156      0      1      0
    EOL                  0      0   3980      0    639      0    109      0      2      0      0
    Metal Spacing      178      0   1256      0   2558      0     94      0     70      0      1
    Recheck             18      0   6992      0   4068      0    822      0    117      0      1
    Short                0      1   3944    117    964     22     82     22     80      0      0
    eolKeepOut           0      0  25152      0   2140      0    446      0      9      0      0

The log updates the count in three steps of about 10,700 (at 30%, 60% and
80% of the pass), so it does not show where the violations lie. Global
routing had put M2 at 30% and M3 at 45% use, so the routing resources
themselves are not short. M2 end-of-line keep-outs at 45% cell utilization
with 168,000 small cells point at pin access between abutting cells. A count
of signal pins in 10 um bins of the global-route database
(scripts/pin_density.py, a diagnostic run by hand) gives 11.2 pins per
um2 on average and up to 19.5, with cell area up to 75% of the bin in the
south band near the centre (x 50 to 70 um), where the input registers and the
``clk``, ``rst_n`` and ``scan_en`` pins sit, and about 55 to 60% in the
densest bins elsewhere. We have not yet matched the violations to these
bins, since the router writes its markers only at its report steps. The run went on into its second pass, and
excerpts/lane_drt_r5.txt holds the log lines.

Target scripts after global routing
-----------------------------------

We ran the project's target scripts on ``5_1_grt.odb`` of this run (flow of
commit 828dcab, ``make lane-clock-report lane-floorplan-check
vt-share-check`` with ``SIGNOFF_LANE_ODB`` pointing at it). The clock report
reads the registers' arrival without derates, port driver or uncertainty, on
placement parasitics::

    clk: 13136 registers, insertion 395.1 ps (mean), early 372.4, late 437.4, skew 65.0 ps   (SS)
    clk: 13136 registers, insertion 248.7 ps (mean), early 230.5, late 288.1, skew 57.6 ps   (FF)
    fakeregfile_64x64 clock pins   16   mean 273.9  early 265.3  late 294.1   (FF)

The gate branches' means lie within -11.5 and +16.4 ps of the ungated
registers' at SS. The balancing script's own range of 314 to 525 ps counts
every load of the tree at the derated late arrival. We have not reconciled
the two ranges, and the clock report's figures are the ones we quote.

The floorplan check passes (45.5% used, 15.5% left for growth to 52%, height
over width 1.97, chains and scan enables traced), and the SLVT count is 0 of
168,421 cells (62,017 LVT, 106,404 RVT). With the top's placed database and
eight lanes the chip counts 1,372,019 cells, 0% SLVT.

Open
----

- Detailed routing: the regions of the first pass's violations, the memory,
  and cell spacing or global-route layer adjustments to relieve M2.
- The leaves within a branch still spread by about 200 ps. Leaf balancing
  needs a delay element sized to the leaf buffer's input.
- Hold repair cost 7,575 buffers, which adds 2.3% to the area.
