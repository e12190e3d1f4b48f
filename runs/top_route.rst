Top routed on the lane's run r6 views (run t1)
==============================================

Run t1 takes the top from synthesis to GDS and hand-off views on the
lane's run r6 views (GDS, LEF and one Liberty view a corner), with the flow
of this commit. It is the first routed top, and the first whole sign-off run
on it. The lane inside it is run r6 unchanged: the lane's ECO did not route
(runs/lane_eco.rst).

Detailed routing
----------------

The first detailed route on these views, with the lanes' macro grid at no
halo, fell to 56 violations after seven passes and then stayed between 50
and 77 for thirteen more, until we stopped it. Every one of them lay between
x = 740.44 and 740.68 um, on lane 3's east edge at 740.448 um: M6 spacing to
VDD, and M4 and M5 shorts between chain nets and the lane. A probe of the
floorplan database found the cause. The core grid's M6 stripes ended 0.104
to 0.94 um from each lane edge, about 60 ends an edge and layer, which left
the router no legal track beside the lane's pins.

With a 1 um halo on the lanes' macro grid (``flow/top/pdn.tcl``) no core
stripe ends within 1 um of a lane. The lanes keep their 14,640 grid vias,
and M7 has 275 shapes against 272. Global routing is unchanged (no
overflow, setup -28.5 ps, hold +10.1 ps). The router then finished clean:

.. list-table::
   :header-rows: 1

   * - Pass
     - Halo 0 (stopped)
     - Halo 1 um (run t1)
   * - 0
     - 6,711
     - 6,440
   * - 1
     - 1,566
     - 1,509
   * - 2
     - 1,142
     - 1,132
   * - 5
     - 83
     - 25
   * - last
     - 72 after 20 passes
     - 0 after 7 passes, 33 minutes, 10.8 GB

Antenna checks found no violation. The finishing stage first stopped in the
GDS merge, since the lane's register files are the platform's
fakeregfile_64x64, which has no layout. The top now allows them as empty
cells, as the lane's own merge does. Report lines are in
runs/excerpts/top_drt_r6.txt and runs/excerpts/top_drt_halo0.txt, and the
routed top is in runs/top_routed.png.

Timing
------

The final report times the routed top with its extracted parasitics and the
lane's Liberty views:

::

    slow  setup    -65.5 ps at u_correlator/delta[0][79]$_DFF_P_/D
    slow  hold      31.3 ps at scan_lockup_0_27/D
    fast  setup    255.7 ps at g_lane[7].u_lane/in_valid
    fast  hold      -7.8 ps at g_lane[0].u_lane/in_data[290]
    tns max -1518.7

Setup went from -28.5 ps at global route to -65.5 ps, now in the
correlator's delta paths rather than lane 7's reset hop. The spread of the
eight lane clock pins grew from 3.3 ps at global route to 67.8 ps at SS
(805.2 to 873.0 ps). Detailed routing of the top's binary tree caused it,
and the section on our own checks traces it to the branches. 70 pins in
the correlator, the chain master and the bridge exceed the 320 ps slew
limit, the worst by 54 ps on ``u_chain_master/_458_/Y``.

Sign-off run
------------

We ran the sign-off command on the routed top in both modes
(``signoff run signoff/mactan.toml -j 8 --record``), which took 175
minutes, 2.9 hours of it in the DRC deck. The run read the pending list as
it stood for the unrouted top, so 15 checks failed only because their
pending rows no longer covered a failure. We removed those
rows afterwards. The run's own lines:

::

    PASS  lock, design, bench, coverage, mutants, sdc, constrained, exceptions
    FAIL  size, antenna, placement, parasitics, grid, corners, macros, equiv,
          power, routing, gatesim, ir, lvs   (only "nothing fails under the pending row")
    OPEN  structure    84 lockup latches and 9 AHB inputs not listed under [[allow]]
    OPEN  crossings    127 crossings with no [[crossing]] entry
    OPEN  electrical   slew/func/SS: 70 pins over; worst u_chain_master/_458_/Y 0.3742 ns
    OPEN  slack        setup/func/SS -0.065461 ns, hold/func/FF -0.006666 ns,
                       hold/shift/SS -1.1433 ns, output_hold/shift/SS -0.87908 ns,
                       removal/shift/SS -0.24115 ns
    OPEN  clocks       port_skew/shift/SS/scan_clk: 1.0317 ns (at most 0.5)
    OPEN  rtl          19 of 2064 registers' next states differ from the RTL
    FAIL  drc          only "nothing fails under the pending row"; 1029 of 5145
                       windows, 343105 markers in 17 rules that stock blocks break too
    FAIL  record       only "nothing fails under the pending row"; 15 figures written
    OPEN  levels       build/signoff/lane_r6/report.json says FAIL
    SIGNOFF FAIL mactan (not signed off): 9 passed

After the run we listed the lockup latches and the inputs that the AHB-Lite
slave ignores (``hburst``, ``hprot``, ``hmastlock`` and ``htrans[0]``, as the
interface note says), and gave the bridge's handshake, its resets and
``scan_in`` their crossing entries. A run of structure and crossings alone
then passed structure. Crossings found one real fault: the first stages of
the request and acknowledge synchronizers are stitched into chain 8, so
each also feeds a lockup latch. The top's stitch must leave synchronizer
stages out, and that needs a new placement.

We then ran every check but drc again on the same database (``--only``,
``-j 8``, 38 minutes), with the pending list, the allowed items and the
crossing entries brought up to date. It ended SIGNOFF PARTIAL with 23
checks passing, antenna not applicable (the kit has no antenna rules), and
rtl, crossings, slack, clocks, electrical and levels open, each on its
pending row. The DRC result above is from the whole run.

The misses that remain:

- Setup, -65.5 ps at SS in the correlator's delta registers (84 endpoints,
  TNS -1.52 ns). The lane clock pins' spread is the likely cause, since the
  correlator's inputs come from the lanes.
- Hold, -6.7 ps at FF on lane 0's ``in_data[290]`` (243 endpoints, -0.74 ns
  in all), judged through the lane's FF view. Flat timing finds these paths
  37 ps worse (below).
- Shift mode. The clk tree is balanced to the lanes' internal insertion and
  reaches the core's registers at 1.27 ns, while the hclk tree reaches the
  AHB registers at 115 ps, and both carry ``scan_clk``. Hold from
  ``u_bridge_ahb/request`` into the request synchronizer misses by 1.14 ns,
  ``hresp`` misses output hold by 0.88 ns, ``rst_n`` misses removal by
  0.24 ns, and port skew on ``scan_clk`` is 1.03 ns against 0.5 ns.
- Slew, 70 pins over 320 ps at SS, the worst 374 ps. The flow repairs
  slew after global routing but not after detailed routing.
- The rtl check leaves 19 registers unproved or differing, around the
  correlator's ``count[1]``, whose 15 low bits have no partner in the final
  netlist. The equivalence check from synthesis to the final netlist and
  the gate-level bench both pass, so we suspect that synthesis merged or
  renamed these registers, but we have not traced it.

The run's figures, which it wrote to runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed top, run t1
   * - Setup and hold slack
     - -65.5 ps (func, SS) and -1,143 ps (shift, SS)
   * - Power at TT on the workload
     - 696.4 mW, 680.7 mW of it in the eight lanes at 85.09 mW each
   * - IR drop, supplies at the M7 pins
     - 1.07% on VDD and 1.04% on VSS (limit 1.5%), worst in lane 5
   * - Die and core
     - 503,603 and 495,800 um2
   * - Top's own logic
     - 16,777 cells at synthesis, buffers and ties aside (limit 42,000)
   * - Wire
     - 226,849 um, 325,465 vias, nothing above M7
   * - LVS by pin tracing
     - 0 shorts, 0 of 48,271 nets open
   * - Timed endpoints
     - 24,619, with 13 exceptions over 367 endpoints

Our own checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the routed top
   * - ``make top-floorplan-check``
     - FAIL, 1 of 58: 7 repair buffers (``wire8641`` and others) stand in
       the channels between lanes
   * - ``make vt-share-check``
     - PASS, 0% SLVT on the top (39,852 cells) and the chip (1,410,564)
   * - ``make top-clock-report``
     - PASS at SS and FF in both modes: clk registers 1,274.1 ps, 70.4 ps
       skew, lane pins 847.4 ps with 67.8 ps spread, hclk 114.6 ps with
       6.2 ps at SS
   * - ``make scan-sim-top``, ``make xcheck-top``
     - PASS (runs/scan_and_reset_sim.rst)

The lane clock pins were 3.3 ps apart at global route. Tracing each pin
back to the trunk shows where the spread arises: the outer branches of the
binary tree (``clock_tree_west_west_*``, ``clock_tree_east_west_*``) take 53
to 61 ps a buffer stage, the inner ones (``clock_tree_west_east_*``,
``clock_tree_east_east_*``) 37 to 44 ps, over the same 90 um spans. So the
router gave these branches different layers or lengths. We have not read
their wires yet. Routing the tree's nets on fixed layers before the rest is
the fix we will try first.

Flat timing
-----------

``make flat-timing`` reads the top's and the lane's final netlists and
parasitics, each lane with its own placement, 1,415,689 leaf instances in
all, and times each corner and mode in a session of its own:

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup WNS, TNS (ps)
     - Hold WNS, TNS (ps)
     - Lane to lane, setup and hold
     - Top to lane, setup and hold
     - Lane to top, setup and hold
   * - SS func
     - -65.5, -9,419.1
     - -0.1, -0.1
     - +114.2, +76.7
     - +35.5, -0.1
     - +72.7, +84.4
   * - SS shift
     - +3,545.3, 0
     - -1,136.2, -83,271.4
     - +9,135.4, +76.7
     - +7,407.8, -63.4
     - +4,921.9, +92.1
   * - FF func
     - +255.0, 0
     - -44.2, -53,612.5
     - +445.4, +1.3
     - +255.0, -44.2
     - +401.6, +25.3
   * - FF shift
     - +3,969.3, 0
     - -836.1, -135,743.7
     - +9,466.6, +1.3
     - +7,660.1, -86.3
     - +6,003.4, +29.9

Each session took 25 to 33 minutes and at most 16.7 GB. The setup TNS at SS
adds the eight lanes' own misses to the top's. Nine endpoints are
unconstrained in func mode and 256 in shift mode.

The worst hold at FF in func mode is 37 ps worse than the top's sign-off
run sees through the lane's FF view. On the worst path, ``in_data[47]``
into lane 0's ``u_samples/input_data[47]``, the flat run puts the capture
clock 322.8 ps after lane 0's ``clk`` pin, where the lane's own clock report
gives the ``u_samples`` registers 256.5 ps on average. We have not traced
the difference. Derates on the lane's clock paths, the slew at the lane's
clock pin and the parasitics could each explain part of it. In shift mode
the hold misses are those of the bridge and the AHB ports above, and the
lanes' inputs.

What was not run or not checked
-------------------------------

- The top is built on run r6 of the lane. The lane's ECO did not route, so
  its views did not change.
- No repair ran after detailed routing, and no ECO on the routed top.
- The sign-off command ran whole once on the routed top, before the pending
  list, the allowed items and the crossing entries were brought up to date.
  The second run left out drc, so no whole run on the current settings
  exists.
