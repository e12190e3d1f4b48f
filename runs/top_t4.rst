Top run t4: from synthesis on the ECO lane
==========================================

Run t4 builds the top from synthesis with ``make top-views`` on the views of
lane run r8 (runs/lane_eco.rst), with the flow of commit 577a836. Unlike
run t3, no stage of it reuses another run's database. It carries two
floorplan fixes for run t3's channel miss.

Cause and fix of the channel cells
----------------------------------

Run t3's routed top had 161 cells in the channels. 138 were the tie cells of
lane 7's response-chain inputs, whose pins are on lane 7's east edge. The
fence release moves each cell that global placement left over a lane to the
nearest channel, and it offered no target east of lane 7, since the strip
there (6 um) was narrower than its 10 um threshold. The other 23 were
repair buffers that the tree and global-route steps legalized into the
channels after the tree step had moved the placement's buffers out.

- The fence release now offers the middle of the east strip, so the tie
  cells stand east of lane 7 (``flow/top/fence.tcl``).
- The tree step blocks each channel for placement, stopping short of the
  rows' end caps, and ``flow/top/global_route_pre.tcl`` removes the
  blockages before global routing (``flow/top/cts_pre.tcl``).

The first tree step of run t4 then stopped with DPL-0036: three wire buffers
that repair had put into a blocked channel lay beyond the legalizer's default
reach of about 27 um from a free row. The legalizations of the tree and
shift-hold steps now reach 400 um. A trial on the r7 views had passed the
same step by chance.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis to placement
     - 5
     - 17,934 cells of own logic at synthesis (run t2: 18,114)
   * - Tree and shift-mode hold
     - 4 and 1
     - 10,260 hold buffers after the tree, 856 in shift mode (run t3: 3,199)
   * - Global route
     - 4
     - no overflow, setup -18.8 ps at SS on lane 7's first reset stage, hold
       +10.0 ps at FF
   * - Detailed route
     - 40
     - 0 violations after five passes (6,021, 907, 464, 14, 0), 12.4 GB,
       214,407 um of wire
   * - Finishing
     - 21
     - clock trim of the lane pins from 19.6 to 9.1 ps, Vt swap of 1,432
       cells

The reset branch of lane 7 has two registers, the first halfway along the
south strip. Both hops are close to a cycle at SS, and they read +4.6 and
+10.7 ps at global route in run t3 and -32.6 and +9.1 ps in a trial of run
t4. The finishing Vt swap takes the last of it:

::

    start: setup -52.3 ps at SS, hold -3.7 ps at FF
    setup round 1: 208 cells to SLVT, setup 4.4 ps, hold -3.7 ps
    hold round 1: 1224 cells to RVT, setup 4.4 ps, hold -2.8 ps
    end: setup 4.4 ps at SS, hold -2.8 ps at FF, 1432 cells swapped

The hold round stops with lane 5's ``in_data[376]`` 2.8 ps short at FF,
since every cell left on that path is RVT already.

Sign-off run
------------

We ran every check but drc, bench, coverage and mutants
(``signoff run signoff/mactan.toml -j 6 --only ...``, 25 minutes). RTL and
testbench are those of run t2, whose whole run passed the four left out.
It ended SIGNOFF FAIL with 22 checks passing, slack failing and levels open:

::

    FAIL  slack        37 of 39 items passed, 142 s
            fail hold/func/FF: -0.0028 ns (at least 0), in_data[2456] to g_lane[5].u_lane/in_data[376]; 5 of 8836 endpoints miss, by 0.008136 ns in all
            fail hold/shift/FF: -0.007935 ns (at least 0), scan_in[0] to g_lane[0].u_lane/scan_in[0]; 283 of 8850 endpoints miss, by 0.2112 ns in all
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL mactan (not signed off): 22 passed; failed: slack; open: levels; not run: bench, coverage, mutants, frozen, antenna, drc, rebuilt, goals, faults, record

Setup passes at every corner in both modes (+4.4 ps at SS), and so do the
clocks, crossings, constrained, exceptions, sdc, electrical, LVS, IR drop
(1.07% on VDD and 1.04% on VSS against 1.5%, 694.9 mW with the lanes) and
routing checks. The levels check ran before the lane's own run had written
its report. Once run r8's sign-off had ended, ``--only levels,slack`` read
the lane's report as OPEN (size and clocks) and both checks as open on their
pending rows.

The func miss is the finishing stage's -2.8 ps. In shift mode run t3 had
+4.7 ps at FF after 3,199 shift-mode hold buffers, while run t4's repair took
856 against the r8 views with placement wires and its 10 ps margin, and the
routed wires used that margin up. The misses are a few picoseconds each
(TNS -0.21 ns over 283 endpoints), on the tester's inputs into the lanes and
on ``rst_n`` into the reset synchronizer. No Vt swap mends them, since the
cells on these paths are RVT already. The fix is a hold ECO on the routed top
as the lane's, or a larger margin in the shift-mode repair.

Flat timing
-----------

``make flat-timing`` on run t4's netlist and parasitics with the r8 lane
views' netlist and parasitics:

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup WNS
     - Hold WNS
     - Hold TNS
     - Worst hold group
   * - SS func
     - +0.6 ps
     - +3.3 ps
     - 0
     - top to lane, +39.7 ps
   * - FF func
     - +290.2 ps
     - -8.9 ps
     - -6.99 ns
     - top to lane (sample inputs of lanes 4 to 6)
   * - FF shift
     - +4,746.6 ps
     - -12.4 ps
     - -15.76 ns
     - top to lane

SS shift was not run this time (run t3: hold +3.2 ps). The FF shift session
lists 256 unconstrained endpoints, the SE pins of the lanes' clock gates,
which shift mode holds by case analysis; run t3's session listed the same
256. Against run t3 (FF func -2.6 ps, FF shift -5.6 ps) the top-to-lane hold
got worse, while the top's sign-off on the views reads -2.8 and -7.9 ps.

The lane's ECO gave its sample inputs 10 ps of hold beyond its repair
margin, meant for the flat-versus-view gap of run t3. The view carries that
margin into the hold requirement at the lane pins, so the top's own repair,
which works to the view, added that much less delay, and the gap stays at
about 6 ps. A margin at the top's lane pins, or lane views that carry the
lane's derates, would close it.

Checks of our own
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Run t3
     - Run t4
   * - Top floorplan check (``make top-floorplan-check``)
     - fails, 161 cells in the channels
     - passes all 58 checks, no cell but end caps in the channels
   * - SLVT share, top and chip
     - 0.4% and 0.7%
     - 0.6% (213 of 36,139) and 0.3% (4,693 of 1,410,971)
   * - clk at SS, mean insertion and skew
     - 1,075.9 ps, 16.8 ps
     - 1,087.6 ps, 22.0 ps
   * - clk at FF
     - 717.4 ps, 20.2 ps
     - 725.3 ps, 17.8 ps
   * - Lane clock pins at SS and FF, spread
     - 6.0 ps at SS
     - 6.6 ps and 9.0 ps
   * - hclk at SS
     - 119.0 ps, 13.4 ps
     - 117.4 ps, 6.2 ps

Picture: runs/top_routed.png (``make top-picture TOP_PICTURE_STAGE=6_final``).
