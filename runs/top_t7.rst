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

These are the flow's own figures with its extraction.

Picture: runs/top_t7.png (``make top-picture TOP_PICTURE_STAGE=6_final``).

Crossings in the shift mode
---------------------------

The first whole sign-off run on run t7 failed the crossings check, which no
earlier top had failed:

::

    FAIL  crossings    10 of 11 items passed, 209 s
            fail unlisted/shift: 73 crossings with no [[crossing]] entry: hresetn (asynchronous) to u_bridge_ahb.request (scan_clk).

The check takes an input as asynchronous in every mode where a
``[[crossing]]`` entry names it, and the entry for ``hresetn`` named no mode.
While the shift constraints held ``scan_en`` at 1, every AHB register's D
input selected its scan input, so the check found no path from ``hresetn``.
With ``scan_en`` free it takes ``scan_en`` as 0 and finds the synchronous
reset of the 73 AHB registers (``hrdata``, ``scratch``, ``phase``,
``hreadyout``, ``hresp``, ``scratch_write`` and the bridge's ``request`` and
``pending``). In the shift mode the tester drives ``hresetn`` against
``scan_clk`` with the same budget as ``rst_n``, and the shift constraints time
it, so its entry now names the functional mode only, as the entry for
``rst_n`` already did. ``signoff run --only crossings`` then passed with no
crossing in the shift mode, and we stopped the first run and started the
whole run again.

Sign-off run
------------

We ran the whole sign-off command on run t7 again with that entry
(``signoff run signoff/mactan.toml -j 8 --record``, 156 minutes, about two
hours of it in drc, beside the flat sessions and a CI run). It ends SIGNOFF OPEN with
28 checks passing and only levels open:

::

    PASS  crossings    11 of 11 items passed, 213 s
    PASS  electrical   13 of 13 items passed, 239 s
    PASS  slack        39 of 39 items passed, 239 s
    PASS  drc          3 of 3 items passed, 9318 s
            note: the deck ran on 1043 of the die's 5215 windows; --seed draws others
            note: 354809 markers lie in 17 rules that stock blocks break too, and are not judged
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN mactan (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The levels item fails because the lane's own run (run r11) ends OPEN on
size. Its pending row stays.

.. list-table::
   :header-rows: 1

   * - Item
     - Run t6
     - Run t7
   * - Setup at SS, func
     - +3.3 ps
     - +2.0 ps, in the correlator
   * - Hold at SS, TT and FF, func and shift
     - +30.0, +17.3 and +9.0 ps
     - +30.3, +17.5 and +9.2 ps
   * - Setup in shift at SS, TT and FF
     - not in its record, and no path from ``scan_en`` timed
     - +3,176.4 and +4,217.2 ps from ``scan_en`` to lane 7's ``scan_en``
       pin, +4,759.8 ps at FF (the first path from ``scan_en`` +4,838.5 ps)
   * - Timed endpoints
     - 24,446
     - 26,449
   * - Worst slew at SS (limit 320 ps)
     - 774 ps, 1 pin over
     - 275.3 ps, none over
   * - IR drop
     - 1.04%
     - 1.02% VDD, 1.05% VSS
   * - Power at TT
     - 696.2 mW
     - 702.7 mW, 688.8 mW of it in the lanes
   * - Clock slew at TT (limit 60 ps)
     - not in its record
     - 22.8 ps

The shift mode now times ``scan_en``. At SS and TT its worst setup path runs
from the port to lane 7's ``scan_en`` pin, against the setup that the lane's
view gives that pin from the lane's own shift budget:

::

    slack setup/shift/SS pass 3.1764 ns (at least 0), scan_en to g_lane[7].u_lane/scan_en
    slack setup/shift/TT pass 4.2172 ns (at least 0), scan_en to g_lane[7].u_lane/scan_en
    slack setup/shift/FF pass 4.7598 ns (at least 0), scan_lockup_0_0/Q to u_correlator/count[7][14]$_SDFFCE_PN0P_/SI

    Startpoint: scan_en (input port clocked by scan_clk)
    Endpoint: g_lane[7].u_lane (rising edge-triggered flip-flop clocked by scan_clk)

Twenty of the worst setup paths in the SS report of the shift mode start at
``scan_en``, twelve at FF. The timed endpoints rose by 2,003 over run t6, the
count of endpoints that the trial top reached from ``scan_en``
(runs/shift_scan_en.rst). The worst hold paths in shift are the top's own
scan shift paths, as in the functional mode.

Bench (17 items), coverage, mutants, equivalence, rtl, gate-level
simulation, structure, LVS by pin tracing, clocks, constrained, exceptions,
sdc, routing, grid, macros and placement pass. The figures went to
runs/signoff.csv. The top's power counts each lane at 86.1 mW, the TT power
of run r11's own run.

Flat timing
-----------

``make flat-timing FLAT_BUILD=build/flat_t7``, split into one invocation a
corner (``FLAT_CORNERS=slow`` and ``FLAT_CORNERS=fast``) run side by side
beside the sign-off run, read the routed top of run t7 with the netlist and
parasitics of run r11's lane in every copy. Each session took 27 to 33
minutes and 16.4 to 17.0 GB. Every session passes every check:

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup WNS
     - Hold WNS
     - Worst hold between levels
     - Unconstrained endpoints
     - Verdict
   * - SS func
     - +0.4 ps
     - +14.5 ps
     - +75.6 ps top to lane
     - 0
     - PASS
   * - SS shift
     - +2,994.1 ps
     - +14.5 ps
     - +67.4 ps top to lane
     - 0
     - PASS
   * - FF func
     - +294.4 ps
     - +4.2 ps
     - +4.2 ps top to lane
     - 0
     - PASS
   * - FF shift
     - +4,724.2 ps
     - +2.0 ps
     - +2.0 ps top to lane
     - 0
     - PASS

Setup at SS in the functional mode is the lane's own worst path
(``u_sums`` of section 1, +0.44 ps in every copy, as in run r11's sign-off
run). The worst hold at FF is from the top into the lanes' sample input
registers, ``in_data[76]`` into lane 0 at +2.0 ps in the shift mode and +4.2 ps
from the top's input register in the functional mode. Hold inside the lanes
is not the worst at FF here, unlike run t6.

The shift sessions have no unconstrained endpoint, where those of runs t4
to t6 had 256. Their worst setup path from the top into a lane starts at
``scan_en``:

::

    == flat timing, slow corner, shift mode (ps)
    ...
    pass: top_to_lane setup slack 2994.1 ps
    pass: 0 unconstrained endpoints
    flat_timing: PASS at slow shift

    Startpoint: scan_en (input port clocked by scan_clk)
    Endpoint: g_lane[7].u_lane/u_samples/out_data[36]$_DFF_P_
                            10955.9   data required time
                            -7961.8   data arrival time

Checks of our own
-----------------

The target scripts ran with ``SIGNOFF_BUILD=build/checks_t7`` and the
simulations with ``SIM_BUILD=build/checks_t7/sim``, on the routed netlists of
runs t7 and r11.

.. list-table::
   :header-rows: 1

   * - Check
     - Run t6
     - Run t7
   * - Top floorplan check
     - passes all 58 checks
     - passes all 58 checks, die 1481.8 x 349.7 um, ratio 4.24, channels
       10.8 um
   * - SLVT share, top and chip
     - 0.6% and 0.7%
     - 0.4% (159 of 35,482) and 0.6% (9,047 of 1,466,338, lanes of run r11)
   * - clk at SS, mean insertion and skew
     - 1,069.0 ps, 19.7 ps
     - 1,082.9 ps, 17.4 ps
   * - clk at FF
     - 719.8 ps, 27.8 ps
     - 724.3 ps, 27.3 ps
   * - Lane clock pins at SS and FF, spread
     - 4.8 ps and 3.3 ps
     - 5.4 ps and 6.2 ps
   * - hclk at SS
     - 119.4 ps, 8.6 ps
     - 119.5 ps, 9.7 ps
   * - scan_clk at SS and FF, skew
     - not in its record
     - 52.2 ps and 44.1 ps
   * - Scan shift, 9 chains
     - pass (619 s)
     - pass, 8 chains of 13,256 flops and chain 8 of 1,995 (1,391 s)
   * - Four-state reset check
     - pass (218 s)
     - pass (502 s)

The simulations ran beside the sign-off run and the flat sessions, which
accounts for their longer times.

Not run or open
---------------

- The top cannot pass the levels check while the lane ends OPEN on size.
- Hold at FF is thin at both levels: +9.2 ps at the top's sign-off, +3.0 ps
  at the lane's, and +2.0 ps in flat timing from ``in_data[76]`` into lane 0
  in the shift mode.
- Lane 7's reset branch met setup only after the Vt swap, as in runs t4
  and t6.
- The drc check ran on 1,043 of the die's 5,215 windows, the sample that the
  command draws.
