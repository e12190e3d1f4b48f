Vt swap on the routed lane (run r7)
===================================

Run r7 is the routed lane of run r6 with a Vt swap in its finishing stage
(``flow/lane/final_vt_swap.tcl`` and ``flow/vt_swap.tcl``, run by ``make
lane-final`` ahead of the final report). The ECO of runs/lane_eco.rst did not
route, so we looked for a repair that needs no routing at all.

Cause and fix
-------------

The r6 sign-off run missed setup by 31.6 ps at SS on 123 endpoints behind
the powers unit's ``term_step`` register. The flow repairs timing last after
global routing, and detailed routing then moved these paths by a few tens of
picoseconds. An ASAP7 cell and its twins of the other Vt flavours share one
footprint and one pin layout, so a swap changes no wire and no placement.

The swap extracts the routed lane, reads the parasitics at both corners and
then works in rounds. Each round takes every standard cell on a path that
misses setup at SS, outside the clock network, to its SLVT twin, and undoes
the round if hold at FF gets worse. A second loop takes LVT cells on paths
that miss hold at FF to their RVT twins, and undoes a round that costs setup.
SLVT stays out of synthesis and of every repair before this step. The lane's
flow loads only LVT and RVT, so the step reads the SLVT abstract and Liberty
files itself.

The first attempt found only 50 cells. It looked instances up by their
timing names, and odb stores the lane's bracketed names escaped, so most
cells on the failing paths were skipped. The step now maps each timing
instance to its database instance directly. Its report
(``vt_swap.rpt`` beside the final report):

::

    start: setup -31.6 ps at SS, hold 0.0 ps at FF
    setup round 1: 1125 cells to SLVT, setup -1.3 ps, hold 0.0 ps
    setup round 2: 61 cells to SLVT, setup 0.6 ps, hold 0.0 ps
    end: setup 0.6 ps at SS, hold 0.0 ps at FF, 1186 cells swapped

The merged GDS of that run then lacked the 1,168 swapped cells that
sign-off's LVS looked for, since the GDS merge reads the cells' LEF to place
them and knew no SLVT LEF. The lane's finishing settings now add the SLVT
abstract and layout. LVS then still found eleven M2 wires of the database
missing from the GDS, each a 3 nm stub on a net that the swap had not
touched. The step had extracted parasitics in the finishing session itself,
which rewrote the database's wires before the DEF was written, and the DEF
lost the stubs. A probe run of LVS alone on the r6 database and GDS passed,
which placed the fault in our rerun. The step now extracts in a session of
its own on the stage's input database, and LVS passes.

Sign-off run
------------

We ran the sign-off command on run r7 in both modes
(``signoff run signoff/mactan_lane.toml -j 6 --record``, 85 minutes). It
ended SIGNOFF OPEN: 23 checks pass, and size, slack, clocks and electrical
fail only on their pending rows. The run's own lines for the open checks:

::

    OPEN  size         cells: 1.4727e+05 cells (at most 78000), buffers and ties aside
    OPEN  electrical   port_buffers: 9 ports meet logic with no buffer or pad between: scan_en, scan_out[0] ...
    OPEN  slack        hold/func/FF: -0.008808 ns, in_data[396] to u_samples/input_data[396]$_DFF_P_/D; 9 of 26828 endpoints
                       hold/func/TT: -0.00405 ns, same path, 1 endpoint
                       hold/shift/SS: -0.042566 ns, scan_en to u_samples/input_data[215]$_DFF_P_/SE; 20 of 39996 endpoints
    OPEN  clocks       slew/func/TT: 84.514 ps (at most 60), u_chain/req_out_wdata[4]$_DFF_P_/CLK; 27 of 13136 pins over
    SIGNOFF OPEN mactan_lane (not signed off): 23 passed; open: size, slack, clocks, electrical

Setup now passes at every corner in both modes (+0.6 ps at SS). DRC, LVS,
IR drop (static, supplies at the M6 pins), routing, power (85.1 mW at TT),
equivalence, the rtl check, gate-level simulation, mutants and coverage
pass.

The hold miss at FF on ``in_data[396]`` did not show in the swap's own
timing, which read 0.0 ps as the worst hold at FF, so no hold round ran.
The cause is the SDC that the flow writes at each stage: its input delays
are numbers, fixed when the tree step read our SDC with estimated clock
wires. Sign-off computes the budgets from the extracted tree. A probe on
the r7 database with the same parasitics read 0.0 ps with the written SDC
and -8.3 ps on ``u_samples/input_data[396]`` with ours. The swap now reads
the lane's own SDC once the parasitics are in (commit 3b78193). On the same
database it took the same 1,186 cells and now reports the miss:

::

    start: setup -31.6 ps at SS, hold -8.3 ps at FF
    end: setup 0.6 ps at SS, hold -8.3 ps at FF, 1186 cells swapped

No hold round can mend it. The input registers are clocked about 30 ps
after the lane's mean arrival, and the path holds only the input buffer,
which is RVT already, and the capture register, which the swap leaves
alone. The ``scan_en`` tree is RVT already too, so a swap cannot slow it,
and the shift-mode hold miss stays. The clock slew and port buffer items
are those of run r6.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r6 at sign-off
     - Run r7 at sign-off
   * - Setup, worst corner
     - -31.6 ps at SS (123 endpoints)
     - +0.6 ps
   * - Hold at FF, func
     - -8.8 ps (9 endpoints)
     - -8.8 ps (9 endpoints)
   * - Hold in shift mode at SS
     - -42.6 ps
     - -42.6 ps
   * - Verdict
     - SIGNOFF FAIL
     - SIGNOFF OPEN, 23 checks pass
   * - Power at TT
     - 85.09 mW
     - 85.11 mW
   * - SLVT share
     - 0%
     - 0.7% (1,186 of 171,339 cells)

The top has not been built on the r7 views to the end yet (runs/top_t2.rst).
