Timing ECO on the routed lane (run r8)
======================================

The ECO stage (``make lane-eco``) takes the routed and filled lane of run r6,
edits it for the timing items that its sign-off left open, routes it again
and hands the result to the finishing stage, whose Vt swap then closes setup.
Run r8 is this stage and the finishing stage on run r6's route. It is the
lane that the top of run t4 is built on.

The edits
---------

The edit session (``flow/lane/eco.tcl``) reads the filled lane with parasitics
from our own extraction, which give the sign-off figures back: setup
-31.6 ps at SS (123 endpoints, TNS -0.99 ns) and hold -41.0 ps on the
scan-enable pins once ``scan_en`` is free and has its input delay. It then
makes these changes and legalizes with every unchanged cell locked.

- The eight SRAM leaf drivers become BUFx24_ASAP7_75t_L.
- ``scan_en`` and the eight ``scan_out`` ports get a BUFx4_ASAP7_75t_R each.
- Setup repair with 10 ps of margin.
- Hold repair with 8 ps of margin, with ``scan_en`` free, so that shift-mode
  hold on the scan-enable pins is repaired too. The sample inputs
  (``in_data``, ``in_valid``) are repaired 10 ps beyond that margin. The
  lane's views carry no derates, so the top's check at a sample input
  leaves out the late derate on the lane's own clock path, and flat timing
  of run t3 read lane 4's sample inputs about 10 ps worse than the view did.
  This is our reading of the gap, not a traced result. The margin turned
  out to be in the wrong place: the lane's view carries it into the hold
  requirement at its pins, so the top's repair, which works to the view,
  simply adds less delay of its own. Flat timing of run t4 still reads the
  sample inputs about 6 ps worse than the view (runs/top_t4.rst).

The session resized 341 cells (250 of them a Vt swap), cloned 11 and added
495 hold buffers for 454 endpoints, and took about eight minutes on eight
threads.

Routing
-------

The ECO of the last session kept the wires of untouched nets and routed only
the 1,515 nets that had lost theirs. Detailed routing of that database
reached 1.9 million violations in its first pass, against 160 for the
unedited lane read the same way, and never finished. We did not find which
edit the router objected to. The edit session now destroys every signal
wire after the edits (170,015 nets) and runs a fresh global route, and the
route session (``flow/lane/eco_route.tcl``) runs the route stage's
``detailed_route`` on those guides. It stops with an error if any net still
has a wire or lacks guides.

Global routing had no overflow (M3 at 52.2%, 32.0% in all). Detailed
routing ended with no violation after six passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Minutes
   * - 1
     - 45,324
     - 21.6
   * - 2
     - 8,291
     - 30.6
   * - 3
     - 6,671
     - 17.7
   * - 4
     - 273
     - 9.3
   * - 5
     - 4
     - 1.1
   * - 6
     - 0
     - 0.1

The session took 82 minutes on eight threads with a peak of 47.8 GB, close
to the route stage of run r6 (93 minutes, 47.8 GB). Antenna checking found
no violation.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure (extracted)
     - Run r6 route
     - After the ECO route
     - After the finishing Vt swap
   * - Setup WNS at SS
     - -31.6 ps
     - -87.3 ps (120 endpoints)
     - +0.6 ps
   * - Setup TNS at SS
     - -0.99 ns
     - -3.02 ns
     - 0
   * - Hold WNS, ``scan_en`` free
     - -41.0 ps
     - +1.4 ps
     - +3.4 ps at FF
   * - Cells taken to SLVT
     - 
     - 
     - 560 (run r7: 1,186)

The new route costs setup on the wires that it lays differently, and the
finishing stage's Vt swap recovers it with fewer SLVT cells than run r7
needed.

Sign-off run
------------

The first sign-off run of r8 stopped when the build disk filled, with slack
and electrical passing but failing on their pending rows, which had nothing
left to fail. We removed the two rows and ran it again whole
(``signoff run signoff/mactan_lane.toml -j 6 --record``, 104 minutes):

::

    OPEN  size         1 of 2 items passed, 59 s
    fail cells: 1.4727e+05 cells (at most 78000), buffers and ties aside; 52000 planned [open: 160,521 cells at three sections against 1.5 times the planned 52,000; the look-ahead section costs about 43,0
    OPEN  clocks       8 of 10 items passed, 5653 s
    fail slew/func/TT: 71.091 ps (at most 60), u_samples/slice_data[1]$_DFF_P_/CLK; 10 of 13136 pins over [open: 27 of 13,136 clock pins exceed the 60 ps slew limit at TT (84.5 ps at u_chain's req_out_wda
    fail slew/shift/TT: 71.091 ps (at most 60), u_samples/slice_data[1]$_DFF_P_/CLK; 10 of 13136 pins over [open: 27 of 13,136 clock pins exceed the 60 ps slew limit at TT (84.5 ps at u_chain's req_out_wd
    SIGNOFF OPEN mactan_lane (not signed off): 25 passed; open: size, clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Against run r7, slack and electrical now pass: setup and hold are met at
SS, TT and FF in both modes, ``scan_en``'s shift-mode hold included, and the
scan ports have their buffers. Ten clock pins still exceed the 60 ps slew
limit at TT, against 27 in run r7, and size stays open. DRC ran on 113 of
561 windows and passed. IR drop is 1.22% on VDD and 1.13% on VSS against
1.5%, with 85.3 mW at TT.

Report lines are in runs/excerpts/lane_eco_r8.txt.

Open
----

- The worst clock pins still see 80 to 89 ps at SS after the leaf upsizing
  (an SRAM's read clock and ``u_samples``' slice registers), so the leaf
  nets' wire, not their drivers, sets the slew.
- A full reroute costs 80 minutes and 48 GB each round. An ECO that keeps
  the untouched wires would take minutes, once the cause of its violations
  is known.
- The hold repair belongs in the tree stage, where the lane's flow would
  repair shift-mode hold before routing as the top's does.
