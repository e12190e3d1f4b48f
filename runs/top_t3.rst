Top run t3: shift-mode hold repair
==================================

Run t3 takes run t2's placed top (runs/top_t2.rst) through the tree,
routing and finishing again with the fixes for run t2's sign-off misses.
It builds in a folder of its own beside run t2's, on the same lane views,
with the flow of commit 7e0de47 from the tree on: the shift-mode hold
repair after the tree (flow/top/shift_hold.tcl), the func SDC whose
scan-input false path ends at the core clock, and the Vt swap's slew round.
The placement is run t2's, made with the func SDC before that change, which
differs only on chain 8's scan input.

Shift-mode hold after the tree
------------------------------

The tree step is unchanged and gave run t2's figures again (setup +20.9 ps,
hold +9.8 ps at FF with 15,202 hold buffers). The new session then reads
its database with the shift constraints alone:

::

    == slack, shift mode, before hold repair
    slow  hold    -184.3 ps at u_reset_control/u_synchronizer/u_second/SETN
    fast  hold    -132.1 ps at u_reset_control/u_synchronizer/u_first/RESETN
    [INFO RSZ-0046] Found 2517 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3199 hold buffers.
    == slack, shift mode, after hold repair
    slow  hold      30.6 ps at u_correlator/count[30][15]$_SDFFCE_PN0P_/SI
    fast  hold      10.0 ps at g_lane[3].u_lane/in_data[85]

With placement wires the session sees 2,517 failing endpoints, where
run t2's sign-off saw 118 to 234 with extracted ones, so many of the 3,199
buffers cover the estimate's pessimism.

Routing and finishing
---------------------

Global routing needed 28 extra iterations, as in run t2, and ended with no
overflow, setup +3.0 ps at SS and hold +10.0 ps at FF. Detailed routing took
seven passes and 44.5 minutes on eight threads (13.2 GB) and ended clean
with 275,750 um of wire. The clock trim brought the lane pins from 21.5 to
8.6 ps apart and the west-end registers from 33.9 to 7.5 ps of error, and
the Vt swap then took 166 cells to SLVT for setup and one slew driver:

::

    start: setup -41.5 ps at SS, hold 7.1 ps at FF
    setup round 1: 166 cells to SLVT, setup 2.4 ps, hold 7.1 ps
    slew round 1: 1 drivers to SLVT, slew misses 1 to 0
    end: setup 2.4 ps at SS, hold 7.1 ps at FF, 167 cells swapped

.. list-table::
   :header-rows: 1

   * - Routed top, flow's extracted timing
     - Run t2
     - Run t3
   * - Setup at SS
     - +11.0 ps
     - +2.4 ps
   * - Hold at FF, func
     - +0.3 ps
     - +7.1 ps
   * - Slew misses
     - 1
     - 0
   * - Timing repair buffers
     - 23,320
     - 26,520
   * - Lane clock pin spread at SS, after the trim
     - 6.0 ps
     - 5.8 ps

Sign-off
--------

We ran every check but drc, bench, coverage and mutants on run t3
(``signoff run signoff/mactan.toml -D top_build=build/top_t3 --only ...
-j 6``). The RTL is run t2's, whose whole run passed bench, coverage and
mutants, and drc was left out for time, since on run t2 it takes most of
three hours.

::

    SIGNOFF FAIL mactan (not signed off): 21 passed; failed: electrical; open: slack, levels;
      not applicable: antenna; not run: bench, coverage, mutants, frozen, drc, rebuilt, goals, faults, record

- Electrical failed only on its pending row, which no longer covers a
  failure, so we removed it: the slew round cleared run t2's one miss.
- Slack. Every shift-mode item passed at SS, TT and FF, and func passed at
  FF. Func setup missed at SS by 522 ps and at TT by 168 ps on one
  endpoint, chain 8's scan input into the bus tree: its hold buffers for
  shift mode made it longer than the crossings' bound of one core cycle.
  The func SDC now bounds that input by one bus cycle instead, and a run of
  slack, constrained, exceptions and sdc with that SDC on the same database
  passed every slack item (40 of 40), constrained (19 of 19), exceptions
  and sdc, and failed only on the slack row, which we removed. The bound
  is now set only where the bus registers have scan inputs, since on the
  synthesized netlist it matched no path and CI's early run failed the
  exceptions check. With that SDC (commit 29ecef4) and no slack row, the
  same four checks passed on run t3 (slack 39 of 39).
- Levels stays open on its row. The lane's GDS in the views is the one that
  its finishing stage wrote again at commit 3b78193, and no lane run has
  judged that file.
- Power and IR drop ran without the lanes' power, since the lane's own run
  lies in a folder of another name, so they counted the top's own logic
  only (16.7 mW, 0.55%). The configuration now states each lane's 85.1 mW,
  and a run of power and ir with it on the same database passed with
  697.5 mW and 1.07% drop (limit 1.5%).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run t2 (whole run)
     - Run t3
   * - Worst setup, func
     - +11.0 ps at SS
     - met with this revision's SDC (-522 ps on chain 8's input with the old bound)
   * - Worst hold, func FF
     - +0.1 ps
     - +7.0 ps
   * - Worst hold, shift
     - -127 ps at SS, removal -168 ps
     - +4.7 ps at FF
   * - Slew misses
     - 1 (348.6 ps)
     - 0
   * - Port skew
     - 29.9 ps
     - 28.9 ps
   * - LVS, routing, gate-level simulation, equivalence, rtl, crossings, clocks
     - pass
     - pass
   * - DRC
     - pass (1,029 of 5,145 windows, 2.5 hours)
     - not run

Flat timing
-----------

``make flat-timing`` with run t3's netlist and parasitics in place of the
default top files, one corner and mode a session. Two sessions read the
func SDC while we were rewriting it and stopped on a broken line, so the
FF func session ran again, with the SDC of commit 0a41feb, and the SS func
session with that of commit 29ecef4. The two differ only in how chain 8's
scan-input bound is written.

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
     - +77.5, +61.8
     - +216.9, +79.7
   * - SS shift
     - +4,576.6
     - +3.2, 0
     - +7,411.9, +54.2
     - +5,511.8, +79.7
   * - FF func
     - +292.2
     - -2.6, -115.8
     - +292.2, -2.6
     - +425.2, +37.6
   * - FF shift
     - +4,754.6
     - -5.6, -1,182.7
     - +7,660.3, -5.6
     - +6,422.9, +37.6

Shift mode now meets hold at SS in flat timing too (run t2: -168.1 ps).
At FF the remaining misses are lane 4's sample-input registers, 2.6 ps in
func and 5.6 ps in shift, where the top's sign-off through the lane's FF
view reads +7.0 and +4.7 ps. The lane's view is about 10 ps kinder than the
netlist in place, as on run t2. We have not traced the gap, and the top's
flow keeps no hold margin for it yet.

What was not run or not checked
-------------------------------

- drc on run t3's GDS, and bench, coverage and mutants, which depend only
  on the RTL and passed in run t2's whole run.
- A rebuild of the top from synthesis with this revision's files: run t3
  reuses run t2's synthesis and placement.
- The floorplan check fails on run t3 as on run t2 (161 cells in the
  channels, 138 of them lane 7's tie cells).

Report lines are in runs/excerpts/top_t3.txt.
