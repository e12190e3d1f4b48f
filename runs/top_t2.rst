Top run t2 on the lane's run r7 views
=====================================

Run t2 rebuilds the top from synthesis on the views of lane run r7
(runs/lane_vt_swap.rst), with the fixes for the faults that run t1 and its
sign-off run found (runs/top_route.rst). The RTL is that of commit af6b2cd
and the flow that of commit 075d635 with the placement fix below, up to
detailed routing. The finishing stage is that of commit 9a29b14, which adds
the clock trim described below. The lane views are those of the lane's
finishing stage at commit 3b78193, whose database is the same as run r7's
(the Vt swap now reads the lane's own SDC after extraction and took the
same 1,186 cells).

Causes and fixes
----------------

- Shift mode. The ``clk`` tree is balanced to the lanes' internal insertion
  and reaches the core's registers about 1.27 ns after ``scan_clk`` enters,
  while the ``hclk`` tree is 0.12 ns deep. With both trees on ``scan_clk``,
  run t1 missed hold by 1.14 ns into the bridge's request synchronizer,
  output hold on ``hresp`` by 0.88 ns, removal on ``rst_n`` by 0.24 ns, and
  port skew on ``scan_clk`` was 1.03 ns. The AHB clock mux now takes its
  test clock from the core mux's output (RTL), and after the tree the flow
  connects that input to the core tree's net in the west end whose arrival,
  plus the AHB tree's own insertion, matches the core registers' mean arrival
  at both corners. The functional modes do not see the connection, since
  ``test_mode`` is 0 there.
- Chain 8. The first stages of the request, acknowledge, core-ready and
  ``hresetn`` synchronizers stay plain flops, off the chain, so that only the
  second stage reads them. Chain 8 is stitched by clock tree first, which
  takes its lockup latches from 84 to 1.
- The rtl check. Synthesis packed the correlator's 64 sums, one array in the
  RTL, into two words of 160 bits, so that the check paired the netlist's
  ``delta[1][1..4]`` with the RTL's ``delta[1]`` while they hold candidate
  32, and left ``count[1]`` without partners. Each sum is now a register in
  its own generate block. A simulation of the old synthesized correlator
  against the RTL, 992 counter reads over 12 runs, found no difference, so
  the old netlist was right and only the names were shuffled.
- Lane clock pins. After detailed routing the eight lane pins were 67.8 ps
  apart. The extracted parasitics showed why: each westward branch of the
  binary tree ran on the M4 track next to the trunk, with 7 to 9 fF of
  coupling to it, against under 1 fF for the eastward ones. The trunk now
  runs in the south strip's lower rows and the tree and delay lines in its
  upper rows, and all our clock nets keep double spacing.
- Slew. Detailed routing added up to 17% to the worst slews, so every repair
  from placement on keeps 20% of slew and load margin.
- Setup after detailed routing. A Vt swap on the routed database takes the
  cells of failing setup paths to SLVT and the LVT cells of failing hold
  paths to RVT, with no wire changed (runs/lane_vt_swap.rst). On run t1's
  database it took setup from -65.5 to +5.1 ps in two rounds (571 cells) and
  hold at FF from -7.8 to -1.7 ps (1,469 cells).

Placement
---------

The first placement of run t2 never left the detailed placer: after
``DPL-0005`` it ran for 15 minutes and more without a line of output. We
first suspected our own changes and tried the placed database without them,
each time with the same result: without the slew and load margins, without
chain 8's grouping by clock tree, without SLVT in synthesis, without the four
plain synchronizer flops, without the SLVT obstructions of the lane's new
abstract, and with the buffers over the lanes moved into the channels. Run
t1's database, with the same tools and hooks, legalized in 13 seconds. The
global placer's log held the cause:

::

    [INFO GPL-0053] Target density 1.2548 exceeds the maximum allowed 0.9900 in group west_end.
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [WARNING GPL-0999] Revert to iter:   13 overflow: 0.055 HPWL: 114670296

The routability loop inflated the west end's cells beyond what its fence
holds, the placer diverged and went back to an early iteration, and the
detailed placer was left with thousands of stacked cells. Run t1 had passed
the same loop (its west end finished at iteration 375). The top now places
with the routability loop off, as the lane does.

Two attempts at keeping cells out of the channels failed and were taken
back. Hard placement blockages over the channels left the legalizer no room
for the repair buffers that placement leaves over the lanes (DPL-0036 on 115
cells), and moving those buffers into the strips before legalization kept
the legalizer busy for 15 minutes without progress. The top keeps run t1's
handling, which moves the channels' buffers into the south strip before the
tree.

A first placement with the routability loop off then put the buffers that
stand over lane 0's west part into the channel east of lane 0, 168 um away,
since the sideways move knew only the channels. The core registers behind
the response chain missed setup by 285 ps after the tree. The move now
also takes the free side of the west end, and the next placement reached
the tree with setup met.

Clock tree
----------

The tree step of run t2 (``4_1_cts.log``):

::

    [INFO FLW-0964] AHB test clock from clknet_0_clock_west_3_clk, 15.6 ps from the target 1112.4 ps (slow) and 770.9 ps (fast).
    [INFO RSZ-0032] Inserted 15202 hold buffers.
    == slack, after repair
    slow  setup     20.9 ps at u_correlator/g_sum[7].delta[3]$_DFF_P_/D
    slow  hold      30.6 ps at u_correlator/count[30][15]$_SDFFCE_PN0P_/SI
    fast  setup    296.2 ps at g_lane[7].u_lane/in_valid
    fast  hold       9.8 ps at g_lane[1].u_lane/in_data[397]

Chain 8 holds 1,995 flops with one lockup latch (84 in run t1), and the
four synchronizer first stages are off it. The lane clock pins are 4.9 ps
apart at SS with placement wires. The tree report now counts the AHB mux's
test input among the west line's sinks, which shows as an early sink
(1,105 ps) and a spread of 141 ps there. It is a reporting artifact, and the
report should leave that pin out.

.. list-table::
   :header-rows: 1

   * - After the tree, placement wires
     - Run t1
     - Run t2
   * - Setup at SS
     - +15.7 ps
     - +20.9 ps
   * - Hold at FF
     - +9.8 ps
     - +9.8 ps
   * - Lockup latches on chain 8
     - 84
     - 1
   * - Hold buffers from the tree's repair
     - not recorded
     - 15,202

Global routing
--------------

The first global routing of t2 ran twice at once in the same folder: a tree
step that we had stopped by its make went on into global routing, beside
the run that replaced it, and both wrote the same database. We ran global
routing again alone on the tree step's database. It needed 28 extra
iterations to remove overflow, against 2 in run t1, and ended with none.
Its wire is 340,471 um against 293,870 in run t1, 16% more, which we take
as the price of placing without the routability loop. Repair then met
setup:

::

    == slack, with global-route wires
    slow  setup      0.6 ps at u_correlator/access_rdata[7]$_SDFFE_PN0P_/D
    slow  hold      31.7 ps at u_correlator/count[30][15]$_SDFFCE_PN0P_/SI
    fast  setup    283.1 ps at g_lane[7].u_lane/in_valid
    fast  hold      10.0 ps at g_lane[3].u_lane/in_data[66]
    == clk tree, with global-route wires
    lane clk pins                slow      897.4    894.8    900.5      5.7      0.0     8

One pin misses the slew limit with global-route wires, 333.7 ps against
320 ps on the D pin of lane 7's second reset register. No antenna
violation was found.

.. list-table::
   :header-rows: 1

   * - After global routing and repair
     - Run t1
     - Run t2
   * - Setup at SS
     - -28.5 ps
     - +0.6 ps
   * - Hold at FF
     - +10.1 ps
     - +10.0 ps
   * - Overflow, extra iterations
     - 0, 2
     - 0, 28
   * - Wire
     - 293,870 um
     - 340,471 um
   * - Lane clock pin spread at SS
     - 3.3 ps
     - 5.7 ps

Detailed routing
----------------

Detailed routing ran alone on eight threads from the global-route database
above. It took five passes and 42.7 minutes, with 12.9 GB at its peak, and
ended clean.

::

    [INFO DRT-0199]   Number of violations = 5976.
    [INFO DRT-0199]   Number of violations = 940.
    [INFO DRT-0199]   Number of violations = 425.
    [INFO DRT-0199]   Number of violations = 22.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 273144 um.

Clock trim
----------

The first finishing run, with the Vt swap alone, read the extracted tree
quite differently from the global-route estimate. The lane pins arrived
about 250 ps earlier at SS than estimated (650 against 897 ps) and were
21.2 ps apart, with lanes 4 and 5 about 20 ps behind the others, since
both hang on the same quarter of the binary tree. The west-end registers
came out 43 ps (SS) and 27 ps (FF) ahead of the lane pins plus the lanes'
own insertion, where global routing had them 17 ps behind. The sample
inputs count their budget from the top registers' mean arrival, so they
launched early into late lanes, and the swap ended with hold at -17.9 ps
at FF on lane 4's ``in_data[140]``. The Vt swap cannot mend that path,
since its buffers were RVT already.

The finishing stage now trims the tree by Vt before the swap
(flow/top/clock_trim.tcl). With the extracted parasitics and the top's own
SDC loaded, it gives the binary tree's buffers the flavors that bring the
lane pins closest together, then gives each delay line's buffers, and the
west line's route buffers, the flavors that bring its registers closest to
the lane pins' mean arrival plus the lanes' insertion, judged at both
corners. A Vt twin keeps its footprint and pins, so no wire changes, and
the swap runs after it as before.

::

    [INFO FLW-0970] Clock trim lane pin spread: 21.2 ps to 8.4 ps in 5 changes.
    [INFO FLW-0970] Clock trim clock_delay_lane0 error: 20.5 ps to 14.2 ps in 3 changes.
    [INFO FLW-0970] Clock trim clock_delay_west error: 33.9 ps to 7.5 ps in 5 changes.
    end: setup 11.0 ps at SS, hold 0.3 ps at FF, 190 cells swapped
    == slack, extracted
    slow  setup     11.0 ps at u_correlator/g_sum[5].delta[4]$_DFF_P_/D
    fast  hold       0.3 ps at g_lane[4].u_lane/in_data[140]

The line errors left at FF (up to -14.8 ps on lanes 0 and 1) are where RVT
adds more delay at SS than at FF, so one flavor cannot meet both corners.

.. list-table::
   :header-rows: 1

   * - Routed top, flow's extracted timing
     - Vt swap alone
     - Clock trim, then the swap
   * - Setup at SS
     - +11.0 ps
     - +11.0 ps
   * - Hold at FF
     - -17.9 ps
     - +0.3 ps
   * - Lane clock pin spread, SS and FF
     - 21.2 and 18.3 ps
     - 6.0 and 8.3 ps
   * - West-end registers against the lanes' registers, SS and FF
     - -43.0 and -26.7 ps
     - +4.5 and -7.5 ps
   * - Cells swapped by the Vt swap
     - 190 to SLVT, 10,199 to RVT
     - 190 to SLVT
   * - Finishing stage
     - 9 minutes
     - 22 minutes (the trim 13)

The slew miss of global routing grew with the extracted wires: the D pin of
lane 7's second reset register sees 348.6 ps against 320 ps, driven by an
RVT BUFx3 about 200 um away. The swap had no slew round then, so it stays in
run t2. The swap now has one (commit 4f52fba), which gives the drivers of
nets over the slew limit their SLVT twins. A probe of that round on the
t2 database, with its parasitics and our SDC, took this one driver to SLVT
and left no slew miss.

Sign-off
--------

We ran the whole command on run t2 (``signoff run signoff/mactan.toml -j 8
--record``) with the pending list of the previous revision. Every
functional-mode timing item passed at SS, TT and FF. The misses are in
shift mode and one slew pin:

::

    OPEN  slack        33 of 39 items passed
          fail removal/shift/SS: -0.16774 ns (at least 0), rst_n to u_reset_control/u_synchronizer/u_second/SETN
          fail hold/shift/SS: -0.12691 ns (at least 0), scan_in[8] to u_ahb_slave/hrdata[23]$_SDFFE_PN0P_/SI; 118 of 8850 endpoints miss
          fail hold/shift/FF: -0.093512 ns (at least 0), haddr[6] to u_ahb_slave/bridge_addr[6]$_DFFE_PP_/D; 234 of 8850 endpoints miss
    OPEN  electrical   11 of 13 items passed
          fail slew/func/SS: 1 pins over; worst u_reset_control/g_branch[7].u_second/rst_n_out$_DFF_P_/D 0.3486 ns (at most 0.32)
    FAIL  constrained  18 of 19 items passed
          fail crossings/func: clk to hclk: no bound on the paths to u_ahb_slave/hrdata[23]$_SDFFE_PN0P_/SI
    FAIL  crossings    9 of 10 items passed
          fail pending/*: nothing fails under the pending row mactan:crossings: remove the row

The crossings, clocks and rtl checks failed only on their pending rows,
which no longer covered a failure: the synchronizer first stages are off
chain 8, the AHB tree carries the core tree's ``scan_clk`` within the port
skew limit, and every correlator sum now has its own register name (71 of
14,458 compare points rest on 20,000 random cycles, as the check allows).
We removed the three rows.

- Shift-mode hold. The tester's inputs count from ``scan_clk``'s mean
  arrival, 1.1 ns down the core tree, and the 5% derates on that tree give
  about 110 ps between an early launch reference and a late capture, with
  no common path credit for an input delay. The functional constraints
  never ask the flow for these buffers. Repairing hold with the shift
  constraints inside the tree step's own session crashed OpenSTA
  (``ORD-2018`` in ``enqueueRefPinInputDelays``, after ``delete_clock``), so
  the tree stage now runs a session of its own after the tree
  (flow/top/shift_hold.tcl). At run t3's tree it took shift hold from
  -184.3 to +10.0 ps with 3,199 buffers, and left the functional slack as
  it was.
- Constrained. Chain 8 now starts on a bus-tree register, and the func SDC's
  false path from ``scan_in`` took away the core-to-bus bound of that one
  crossing. The false path now ends at the core clock. A run of the
  constrained and exceptions checks on the t2 database with the new SDC
  passed both (19 of 19 and 3 of 3).
- Slew. See the clock trim above. The Vt swap's slew round came after the
  run.

Flat timing
-----------

``make flat-timing`` read the top's and the lane's final netlists and
parasitics. The SS func session ran with the func SDC of commit 9a29b14,
before the scan-input change, so it counts chain 8's first scan input among
nine unconstrained endpoints. The FF func session ran with the new SDC and
found none.

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup WNS (ps)
     - Hold WNS, TNS (ps)
     - Top to lane, setup and hold
     - Lane to top, setup and hold
   * - SS func
     - +0.9
     - +3.2, 0
     - +83.2, +48.5
     - +222.3, +79.9
   * - SS shift
     - +4,576.4
     - -168.1, -9,043.1
     - +7,414.9, -7.0
     - +5,503.8, +79.9
   * - FF func
     - +162.0
     - -9.6, -3,296.9
     - +292.9, -9.6
     - +425.0, +37.7
   * - FF shift
     - +4,754.7
     - -108.0, -15,404.3
     - +7,663.6, -37.2
     - +6,417.3, +37.7

Each session took 20 to 26 minutes and at most 16 GB. The hold misses in
shift mode are those of the tester's inputs above. In func mode at FF the
flat run finds lane 4's sample inputs 9.6 ps short, where the top's
sign-off through the lane's FF view found them met and the flow's own
timing read +0.3 ps. The gap between the lane's view and its netlist in
place is 10 ps, against 37 ps on run t1. We have not traced it, and the
top keeps no hold margin on the lane inputs for it yet.

The whole run took 148 minutes on eight jobs, and the DRC deck ran for
nearly all of it. It passed on 1,029 of the die's 5,145 windows (338,237 markers lie
in 17 rules that stock blocks break too, and are not judged). LVS passed by
tracing the GDS's metal to the cells' pins, since the kit has no LVS deck.
Power (15.8 mW) and IR drop (0.55%) count only the top's own logic, since
the lane's run lies in a folder of another name and the configuration did
not yet state the lanes' power. The run ended in SIGNOFF FAIL: rtl,
crossings and clocks on their stale pending rows, constrained on chain 8's
scan input, slack and electrical open on their rows, and levels open since
the lane is not signed off.

Report lines are in runs/excerpts/top_t2.txt.
