Top run t6: the R4 top on the lane of run r9
============================================

Run t6 builds the top from synthesis with ``make top-views`` on the views of
lane run r9 (runs/lane_r9.rst), the first lane of the RTL with the R4 fix,
and with the flow of commit a3e8e38. It ran on six threads
(``TOP_THREADS=6``), beside the lane's run r10 on eight, and took the lane's
views from a copy of run r9's set (``TOP_LANE_RESULTS`` and
``TOP_LANE_HANDOFF``), since run r10 was rebuilding the lane's own folder.
Run r9's lane misses hold inside itself by up to 10 ps, which its views do
not show, so run t6 is the top of this RTL but not the one to sign off.

Against run t5 the lane grew from 164.2 x 324.0 um to 170.6 x 334.8 um, so
the die grew to 1481.8 x 349.7 um.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis to placement
     - 5
     - 17,934 cells of own logic at synthesis, as in run t5
   * - Tree and shift-mode hold
     - 7 and 1
     - 5,064 hold buffers after the tree, 4,105 in shift mode
   * - Global route
     - 3
     - no overflow, setup -75.8 ps at SS on lane 7's first reset stage,
       hold +10.0 ps at FF
   * - Detailed route
     - 33
     - 0 violations after five passes (5,540, 677, 537, 23, 0), 12.1 GB,
       222,405 um of wire
   * - First finish
     - 9
     - clock trim and Vt swap, 174 cells to SLVT, setup +7.8 ps at SS,
       one slew miss
   * - ECO edits and reroute
     - 6 and 37
     - 1,104 hold buffers, 0 violations after seven passes (5,562, 758, 530,
       26, 1, 1, 0)
   * - Second finish, GDS and views
     - 14
     - 31 cells to SLVT, setup +3.3 ps at SS, hold +9.0 ps at FF

The whole build took 1 hour 54 minutes. Lane 7's reset branch again needed the Vt
swap: its first hop read -75.8 ps at global route (run t4: -18.8 ps).

::

    start: setup -30.5 ps at SS, hold 9.0 ps at FF
    setup round 1: 31 cells to SLVT, setup 3.3 ps, hold 9.0 ps
    slew round 1: 1 cells undone, slew misses 1, setup 3.3 ps, hold 9.0 ps
    end: setup 3.3 ps at SS, hold 9.0 ps at FF, 31 cells swapped

Slew into lane 7's second reset stage
-------------------------------------

The one slew miss that the swap left is the net from lane 7's first reset
stage to its second. Repair had sized the first stage's output inverter up
to ``CKINVDCx5p33`` at x = 1050 um, and that one cell drives 333 um of wire
to the second stage at x = 1384 um. Our extraction read 463 ps there in the
ECO's session, and the sign-off command 774 ps at SS, against 320 ps.

The ECO repairs only hold. It now runs ``repair_design`` on its extracted
parasitics first (commit 85aed94). A trial on run t6's ECO input buffered
that net with two cells and left setup at +7.8 ps. It takes effect at the
next build of the top.

The same inverter stopped our floorplan check, which traced the reset
branches through cells named BUF or INV only and so lost lane 7's first
stage. It now takes CKINVDC cells as inverters too (commit 4d83d7f), and
passes all 58 checks on run t6.

Sign-off run
------------

We ran the whole sign-off command on run t6 (``signoff run
signoff/mactan.toml -j 4 --record``, 199 minutes, drc 3.3 hours of it on four
threads beside the lane's run r10). It ended SIGNOFF FAIL with 27 checks
passing, electrical failing on the slew pin above and levels open:

::

    FAIL  electrical   7 of 13 items passed, 362 s
            fail slew/func/SS: 1 pins over; worst u_reset_control/g_branch[7].u_second/rst_n_out$_DFF_P_/D 0.7737 ns (at most 0.32)
    PASS  drc          3 of 3 items passed, 11924 s
            note: the deck ran on 1043 of the die's 5215 windows; --seed draws others
            note: 355301 markers lie in 17 rules that stock blocks break too, and are not judged
    OPEN  levels       0 of 1 items passed, 0 s
            fail mactan_lane: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL mactan (not signed off): 27 passed; failed: electrical; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The levels item reads the lane's GDS in the top's copy of the views, run
r9's, which no whole lane run has judged. It stays open on its pending row
until a lane run passes.

.. list-table::
   :header-rows: 1

   * - Item
     - Run t5
     - Run t6
   * - Setup at SS, func
     - +1.4 ps
     - +3.3 ps
   * - Hold at SS, TT and FF, func and shift
     - +8.8 ps at FF func, +2.0 ps at FF shift
     - +30.0, +17.3 and +9.0 ps in both modes
   * - Slew pins over the limit
     - 0
     - 1 (774 ps)
   * - IR drop
     - 1.07% VDD, 1.04% VSS
     - 1.04%
   * - Power at TT
     - 698.4 mW
     - 696.2 mW, 682.4 mW of it in the lanes
   * - Coverage, mutants
     - 98.1% and 96.8%, 26 of 30
     - 98.7% and 97.8%, 90% and 100% in control logic

Bench (17 items), equivalence, rtl, gate-level simulation, LVS by pin
tracing, crossings, clocks, constrained, exceptions, sdc, routing, grid,
macros and placement pass. The mutant check's three survivors are the ones
listed in runs/mutants.rst. The figures went to runs/signoff.csv.

Flat timing
-----------

``make flat-timing`` on run t6's netlist and parasitics with run r9's lane
netlist and parasitics (``FLAT_LANE_NETLIST`` and ``FLAT_LANE_SPEF`` on the
copy of run r9's views), 14 to 18 minutes and 16.7 GB a session:

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup WNS
     - Hold WNS
     - Hold TNS
     - Top to lane hold
     - Lane to top hold
   * - SS func
     - +0.9 ps
     - -10.1 ps
     - -326.1 ps
     - +69.9 ps
     - +78.3 ps
   * - SS shift
     - +4,563.6 ps
     - -10.1 ps
     - -326.2 ps
     - +64.9 ps
     - +78.3 ps
   * - FF func
     - +281.8 ps
     - -9.4 ps
     - -314.0 ps
     - +0.3 ps
     - +27.9 ps
   * - FF shift
     - +4,760.1 ps
     - -9.4 ps
     - -321.6 ps
     - -1.5 ps
     - +27.9 ps

The worst hold paths lie inside the lanes: run r9's own misses from stream
3's gated branch, the same endpoints in all eight lanes
(``g_section[2].u_section/u_adapt/tap_positive[19]`` at SS,
``u_chain/rsp_out_feed_decision[17]`` at FF). Run r10 mends them
(runs/lane_r10.rst).

Between the levels one path misses: ``in_data[1270]`` into lane 3's
``u_samples/input_data[22]`` at FF in shift mode, 1.5 ps short, where the
top's sign-off on the views passes. The ECO's 10 ps beyond its margin on the
lanes' inputs (runs/top_t5.rst) leaves this gap at 1.5 ps, against 2.8 ps on
``scan_in[0]`` in run t5. The shift sessions list the same 256 unconstrained
clock gate SE pins as before.

::

    Startpoint: in_data[1270] (input port clocked by scan_clk)
    Endpoint: g_lane[3].u_lane/u_samples/input_data[22]$_DFF_P_
             818.81   data arrival time
             820.32   data required time
              -1.51   slack (VIOLATED)

Checks of our own
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Run t5
     - Run t6
   * - Top floorplan check
     - passes all 58 checks
     - passes all 58 checks (after commit 4d83d7f), die 1481.8 x 349.7 um,
       ratio 4.24, channels 10.8 um
   * - SLVT share, top and chip
     - 0.6% and 0.3%
     - 0.6% (215 of 35,320) and 0.7% (9,895 of 1,466,184, lanes of run r9)
   * - clk at SS, mean insertion and skew
     - 1,095.4 ps, 18.8 ps
     - 1,069.0 ps, 19.7 ps
   * - clk at FF
     - 728.9 ps, 15.6 ps
     - 719.8 ps, 27.8 ps
   * - Lane clock pins at SS and FF, spread
     - 7.3 ps and 8.7 ps
     - 4.8 ps and 3.3 ps
   * - hclk at SS
     - 116.4 ps, 5.5 ps
     - 119.4 ps, 8.6 ps
   * - Scan shift, 9 chains
     - pass (718 s)
     - pass, 8 chains of 13,256 flops and chain 8 of 1,995 (619 s)
   * - Four-state reset check
     - pass (224 s)
     - pass (218 s)

The scan and reset simulations read run r9's lane netlist. Picture:
runs/top_routed.png (``make top-picture TOP_PICTURE_STAGE=6_final``).

Not run or open
---------------

- The slew miss above, fixed in the flow and not built.
- Run t6 stands on lane run r9, whose own hold misses its views hide. The
  top is to be built again on the views of the next lane run.
