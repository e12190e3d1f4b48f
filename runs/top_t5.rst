Top run t5: hold ECO on the routed top
======================================

Run t5 is run t4 (runs/top_t4.rst) taken through the top's timing ECO of
commit f316e03 and finished again. Run t4 missed hold at FF by 2.8 ps in func
and 7.9 ps in shift at sign-off, and flat timing read its sample inputs up to
8.9 ps short. No Vt swap could mend them, since the cells left on those paths
were RVT already.

Cause and fix
-------------

The repairs after the tree and at global routing work with estimated wires
and a 10 ps margin, and routing used that margin up. The lanes' views also
carry no derates, so flat timing reads the lanes' sample inputs about 6 ps
worse than the views do, and a repair that works to the views cannot see it.

The ECO therefore works on the finished database (clock trim and Vt swap
done) with its extracted parasitics (``flow/top/eco.tcl``):

- hold repair at the 8 ps margin, with ``scan_en`` free and the scan inputs
  timed against ``clk``, so that the shift-mode paths are repaired in the
  same session;
- the sample inputs 10 ps beyond that margin;
- LVT ``BUFx2`` hold buffers, legalized with every old cell locked and the
  channels blocked;
- every signal net routed again from a fresh global route
  (``flow/top/eco_route.tcl``), then the finishing stage a second time.

The first finish of run t4 is the ECO's input, so ``make top-views`` built
run t5 from run t4's database without repeating it.

::

    [INFO RSZ-0046] Found 3325 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -12.833 | -13658.126 | g_lane[5].u_lane/in_data[376]
    final |       0 |    4672 |            0 |    +0.1% |   8.008 |   0.000 | g_lane[3].u_lane/in_data[311]
    [INFO FLW-0980] ECO: 5594 new cells, 0 cells moved.
    [INFO FLW-0981] ECO: 38893 nets lose their wires.

The database gains 5,594 ``BUFx2_ASAP7_75t_L`` cells, against the 4,672 that
RSZ-0032 reports. The legalizer moved none by more than 1.6 um.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Edits
     - 20
     - 5,594 hold buffers, global route without overflow
   * - Detailed route
     - 30
     - 0 violations after seven passes (5,984, 861, 482, 24, 1, 1, 0),
       10.5 GB, 218,674 um of wire
   * - Second finish
     - 10
     - clock trim of the lane pins from 10.9 to 8.9 ps, 30 cells to SLVT
   * - GDS and views
     - 4
     -

The second finish's Vt swap:

::

    start: setup -4.6 ps at SS, hold 8.8 ps at FF
    setup round 1: 30 cells to SLVT, setup 1.4 ps, hold 8.8 ps
    end: setup 1.4 ps at SS, hold 8.8 ps at FF, 30 cells swapped

Sign-off run
------------

We ran the whole sign-off command on run t5 (``signoff run signoff/mactan.toml
-j 6 --record``, 139 minutes, drc most of it). It ended SIGNOFF OPEN with 28
checks passing and only levels open, since the lane of run r8 is not signed
off. Run t4's slack row in signoff/pending was removed before this run, after
a first start of the same run reported that nothing failed under it.

::

    PASS  slack        39 of 39 items passed, 194 s
    PASS  drc          3 of 3 items passed, 8326 s
            note: the deck ran on 1029 of the die's 5145 windows; --seed draws others
            note: 339749 markers lie in 17 rules that stock blocks break too, and are not judged
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN mactan (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Bench, coverage (98.1% of lines, 96.8% of branches), mutants (26 of 30, 20 of
20 in control logic), equivalence, gate-level simulation, LVS by pin tracing,
and IR drop (1.07% on VDD and 1.04% on VSS against 1.5%, 698.4 mW with the
lanes at run r8's 85.3 mW) all pass. The slack items:

.. list-table::
   :header-rows: 1

   * - Item, worst endpoint
     - Run t4
     - Run t5
   * - Setup at SS, func
     - +4.4 ps
     - +1.4 ps
   * - Hold at FF, func
     - -2.8 ps (5 endpoints)
     - +8.8 ps
   * - Hold at FF, shift
     - -7.9 ps (283 endpoints)
     - +2.0 ps (``scan_in[0]`` into lane 0)
   * - Sample inputs at FF, func and shift
     - -2.8 and -4.1 ps
     - +14.3 and +13.1 ps
   * - Cells of the top
     - 36,139
     - 41,733

Flat timing
-----------

``make flat-timing`` on run t5's netlist and parasitics with the r8 lane
views' netlist and parasitics:

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup WNS
     - Hold WNS
     - Hold TNS
     - Top to lane hold
   * - SS func
     - +0.6 ps
     - +3.3 ps
     - 0
     - +63.0 ps
   * - SS shift
     - +4,545.0 ps
     - +3.3 ps
     - 0
     - +53.6 ps
   * - FF func
     - +290.1 ps
     - +4.9 ps
     - 0
     - +6.7 ps
   * - FF shift
     - +4,743.3 ps
     - -2.8 ps
     - -2.8 ps
     - -2.8 ps

Against run t4 (FF func -8.9 ps, FF shift -12.4 ps) the sample inputs now
meet hold in flat timing too, lane 6's ``input_data[0]`` by 2.2 ps at FF in
shift. One endpoint misses: ``scan_in[0]`` into lane 0's ``u_samples`` chain
at FF in shift, 2.8 ps short where the view reads +2.0 ps. The ECO gave its
extra 10 ps to the sample inputs only. ``flow/top/eco.tcl`` now gives it to the
scan inputs as well, which takes effect at the next build of the top. The
shift sessions list the same 256 unconstrained clock gate SE pins as in run
t4.

::

    g_lane[0].u_lane/u_samples/input_data[33]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  820.66  817.89   -2.76 (VIOLATED)
    g_lane[0].u_lane/u_samples/middle_data[13]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  819.99  820.98    0.99 (MET)
    g_lane[6].u_lane/u_samples/input_data[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  826.60  828.79    2.20 (MET)

Checks of our own
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Run t4
     - Run t5
   * - Top floorplan check
     - passes all 58 checks
     - passes all 58 checks
   * - SLVT share, top and chip
     - 0.6% and 0.3%
     - 0.6% (243 of 41,733) and 0.3% (4,723 of 1,416,565)
   * - clk at SS, mean insertion and skew
     - 1,087.6 ps, 22.0 ps
     - 1,095.4 ps, 18.8 ps
   * - clk at FF
     - 725.3 ps, 17.8 ps
     - 728.9 ps, 15.6 ps
   * - Lane clock pins at SS and FF, spread
     - 6.6 ps and 9.0 ps
     - 7.3 ps and 8.7 ps
   * - hclk at SS
     - 117.4 ps, 6.2 ps
     - 116.4 ps, 5.5 ps
   * - Scan shift, 9 chains
     - pass
     - pass (718 s)
   * - Four-state reset check
     - pass
     - pass (224 s)

Picture: runs/top_routed.png (``make top-picture TOP_PICTURE_STAGE=6_final``),
which at this scale does not change from run t4's.
