Lane run r11: the lane rebuilt with the slew repair in the ECO
==============================================================

Run r11 builds the lane from synthesis with the RTL of run r10 and the flow
of commits 57d0ec4 and 216e144, whose ECO repairs slew before timing
(commit 94622df). The build machine had been replaced, so nothing of run r10
was left to start from. Every stage ran from ``make lane-route``, ``make
lane-final`` and ``make lane-views`` on eight threads.

Synthesis to global route
-------------------------

Synthesis, floorplan, placement, the tree and global routing repeat run r10
exactly, since their inputs and thread count are the same: 5,724 hold buffers
after the tree (setup -40.6 ps, hold +9.85 ps at SS), and at global route
setup -55.2 ps, TNS -4.36 ns and hold +8.9 ps with no overflow and
1,523,226 um of wire.

The first detailed routing was ended by the kernel's out-of-memory killer
after 50 minutes, because two flat timing sessions of 17 GB ran beside it.
Alone, it routed without a violation after six passes (47,995, 8,948, 7,211,
326, 4 and 0) in 103.4 minutes, with a peak of 47.8 GB and up to 18 GB of
swap.

ECO
---

The ECO's input equals run r10's: setup -45.0 ps and hold -78.4 ps at SS,
and nine data pins over the 320 ps slew limit, up to 384.8 ps in
``u_samples``' slicer of symbol 6. The slew repair that commit 94622df puts
first did what the trial on run r10's input had shown:

::

    [INFO RSZ-0034] Found 24 slew violations.
    [INFO RSZ-0039] Resized 2 instances.
    [INFO RSZ-0038] Inserted 31 buffers in 24 nets.
    [INFO RSZ-0051] Resized 331 instances: 91 up, 0 up match, 0 down, 240 VT
    [INFO RSZ-0032] Inserted 1159 hold buffers.

No clock net needed a split. Every net but the supplies lost its wires, and
the reroute ended without a violation after seven passes (48,069, 9,299,
7,037, 326, 9, 1 and 0) in 112.5 minutes with a peak of 47.8 GB. With the
ECO's own extraction after the reroute, setup read -56.6 ps at SS, hold
+3.0 ps, and no pin was over the slew limit, so the finishing Vt swap needed
no slew round:

::

    start: setup -56.6 ps at SS, hold 3.0 ps at FF
    setup round 1: 1077 cells to SLVT, setup -8.3 ps, hold 3.0 ps
    setup round 2: 34 cells to SLVT, setup 0.4 ps, hold 3.0 ps
    end: setup 0.4 ps at SS, hold 3.0 ps at FF, 1111 cells swapped

.. list-table::
   :header-rows: 1

   * - Item
     - Run r10
     - Run r11
   * - ECO slew repair
     - none
     - 31 buffers in 24 nets, 2 resized
   * - ECO hold buffers
     - 1,159
     - 1,159
   * - ECO reroute
     - 0 after six passes, 91.6 min
     - 0 after seven passes, 112.5 min
   * - After the reroute, setup and hold
     - -53.5 ps at SS, +1.2 ps at FF
     - -56.6 ps at SS, +3.0 ps at FF
   * - Slew pins over the limit after the reroute
     - 33
     - 0
   * - Vt swap
     - 927 cells, setup +0.1 ps
     - 1,111 cells, setup +0.4 ps

Sign-off
--------

We ran the whole sign-off command on run r11 (``signoff run
signoff/mactan_lane.toml -j 6 --record``, 154 minutes, beside the top's run
t7 on eight threads). It ends SIGNOFF OPEN with 26 checks passing and only
size open, on its pending row:

::

    OPEN  size         1 of 2 items passed, 78 s
            fail cells: 1.5319e+05 cells (at most 78000), buffers and ties aside; 52000 planned [open: ...]
    PASS  electrical   13 of 13 items passed, 3622 s
    PASS  slack        36 of 36 items passed, 3627 s
    PASS  ir           2 of 2 items passed, 8176 s
    PASS  routing      6 of 6 items passed, 9224 s
    figures: ... power_mw=86.108 period_ns=0.9788 setup_slack_ns=0.00044 hold_slack_ns=0.003003 ...
    SIGNOFF OPEN mactan_lane (not signed off): 26 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The electrical check passes, so the pending row for run r10's slew pins is
removed. Its worst pin is ``u_samples/slice_data[19]`` at 315.5 ps at SS.

.. list-table::
   :header-rows: 1

   * - Item
     - Run r10
     - Run r11
   * - Setup at SS, func
     - +0.1 ps
     - +0.4 ps
   * - Hold at SS, TT and FF, func and shift
     - +10.4, +5.1 and +1.2 ps
     - +14.5, +9.3 and +3.0 ps
   * - Slew pins over the limit at SS
     - 9 (353 ps)
     - 0 (315.5 ps)
   * - Clock slew at TT
     - 
     - 51.2 ps, none over 60 ps
   * - IR drop, VDD and VSS
     - not run
     - 1.37% and 1.16%
   * - Power at TT
     - not run
     - 86.1 mW, 61.0 mW of it in the SRAMs

The worst hold path at FF runs from ``u_samples/out_data[100]`` into the scan
input of a section 2 ``u_sums`` register. Bench (15 items), coverage, mutants
(three survivors, those of runs/mutants.rst), crossings, rtl, equivalence with
``scan_en`` at 0, gate-level simulation (24 items), LVS by pin tracing, DRC
(123 of 612 windows, 34,135 markers in 15 rules that stock blocks break too,
not judged), grid, macros, placement, parasitics, corners, clocks,
exceptions, constrained, sdc, power, IR drop and routing pass. The figures
went to runs/signoff.csv.

Our scripts on the routed lane
------------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Run r10
     - Run r11
   * - ``make lane-floorplan-check``, utilization without taps
     - 45.8%, fail
     - 45.8%, fail (band 49 to 55%)
   * - ``make lane-clock-report``, SS mean insertion and skew
     - 408.2 ps, 86.3 ps
     - 410.2 ps, 86.9 ps
   * - Same at FF
     - 254.8 ps, 67.2 ps
     - 256.0 ps, 67.3 ps
   * - ``make scan-sim-lane``
     - pass, 8 chains
     - pass, 8 chains of 1,657 flops, 40 s
   * - ``make xcheck-lane``
     - pass, 51 s
     - pass, 100 s
   * - SLVT cells after the Vt swap (scripts/vt_share.py)
     - 927 of 178,827 (0.5%)
     - 1,111 of 178,857 (0.6%)

The scan and reset simulations ran beside the sign-off run and the top's
build, which explains their longer times. Picture: runs/lane_r11.png (``make
lane-picture`` on ``6_final.odb``), with the same layout as run r10's.

Not run or open
---------------

- Size stays open on its pending row, and utilization outside our band, as
  in runs r6 to r10.
- Hold at FF is +3.0 ps. Flat timing has read hold inside a lane a few
  picoseconds worse than the lane alone, so the flat timing of the whole
  design may still show misses inside the lanes.
