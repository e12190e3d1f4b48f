Timing ECO on the routed lane of run r6 (not landed)
===================================================

The ECO stage (``make lane-eco``) edits the routed and filled lane of run r6
in place, routes the changed nets again and reports timing with extracted
parasitics. It was meant to close the open timing items of the r6 sign-off
run before the top is built on the lane's views. The edits work and are
repeatable, but detailed routing of the edited database did not finish in
either attempt, so the lane that the top and sign-off read is still run r6.
The finishing stage reads the stock ``5_route.odb``, and ``5_4_eco.odb``
stays a side result.

Causes on the r6 database
-------------------------

We read the r6 database with the SPEF that our own extraction writes, and
it gave the sign-off figures back: setup -31.6 ps at SS (123 endpoints, TNS
-0.99 ns) and hold -7.8 ps at FF (sign-off: -8.8 ps). With ``scan_en`` left
free and its input delay set, hold on the scan-enable pins was -41.0 ps at
47 endpoints.

- Setup. The capture registers of the powers unit sit on the fill-clock
  branch, whose mean arrival is 411 ps at SS. The ``term_step`` register
  launches from the control-gate branch at 471 ps, 60 ps later, and about
  0.93 ns of logic follows in the powers unit.
- Clock slew. The tree built after the SRAM clock pins were hung on the
  register tree left each SRAM's write and read clock pins (about 50 fF
  together) on an ordinary leaf buffer. These eight leaf nets carry about
  60 fF on a BUFx12, against 7 to 9 fF for the other leaves, and their pins
  see 80 to 105 ps at SS.
- Scan-enable hold. The flow frees ``scan_en`` after the tree without an
  input delay, so hold repair never saw these paths. The tree behind
  ``scan_en`` is a chain of about 20 BUFx16f buffers (about 1.8 ns from the
  port to the SE pins at SS). That is harmless at the 10 ns shift period
  but it is a weakness of the tree.

The edits
---------

The edit session (``flow/lane/eco.tcl``) makes these changes, then
legalizes with every unchanged cell locked and strips the wires of every net
whose pins changed or moved:

- The eight SRAM leaf drivers become BUFx24_ASAP7_75t_L.
- ``scan_en`` and the eight ``scan_out`` ports get a BUFx4_ASAP7_75t_R each.
- Setup repair with 10 ps of margin, without buffer removal, since removal
  merges nets whose wires would all have to go.
- Hold repair with 8 ps of margin, with ``scan_en`` free and its input
  delay set. Its setup paths are false in this session only, since the
  shift constraints judge them at sign-off.

Changed nets have no wires in this session, so their delay comes from
wire-load estimates (EST-0027) until they are routed. The session takes ten
minutes on eight threads and gave the same result twice.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (r6, extracted)
     - After the edits (estimated)
   * - Setup WNS at SS
     - -31.6 ps
     - -6.1 ps (7 endpoints)
   * - Setup TNS at SS
     - -0.99 ns
     - -0.01 ns
   * - Hold WNS at FF, func
     - -7.8 ps
     - +8.0 ps
   * - Changes
     -
     - 341 resized (250 of them a Vt swap), 11 cloned, 147 hold buffers,
       1,489 nets to route again

Routing
-------

With the timing data still loaded, the router reached 61 GB of virtual
memory and swapped for most of its run, so routing now has a session of
its own. In that session the router read the guides of every net and
routed all of them again on top of the wires that were kept. Track
assignment took 1.32 million wires, the first pass held 47 GB, and it had
1,890,152 violations by 30% of the die. At the end of the pass the router
reported 79 nets as disconnected, among them nets that the edits never
touched (``advance``, ``blocks_rst_n``, ``in_data[353]``), and stopped with
a segmentation fault after 51 minutes.

In the second attempt, the nets that keep their wires lose their guides
before routing (``flow/lane/eco_route.tcl``). Track assignment then took
25,112 wires for 1,515 nets. The first pass still grew to 46 GB, and it
reached the same 1,890,348 violations at the same 30% point, so the
violations come from the kept wiring as the router reads it, not from the
nets it routes. We stopped the run after 16 minutes. The router writes its
violation report only at the end, so we have not seen where they lie.

A probe then read the unedited r6 database the same way, with every net
keeping its wires and dropping its guides but one net, whose wire we
removed. Its first pass had 160 violations at the same 30% point, with the
same memory. Reading a routed lane in a new session is therefore sound, and
the 1.89 million violations come from the edited database: from the cells
that the edits resized or moved, the fillers that the edit session removed,
or the wires it destroyed.

Report lines are in runs/excerpts/lane_eco_r6.txt.

Open
----

- The edited database is not routed, so no slack after the ECO exists.
  The estimated figures above leave out the wires of 1,489 nets.
- The next step is to find what in the edited database the router objects
  to, by routing it in pieces of the die, with the violation report written
  after the first pass. A full reroute with every wire removed and the
  guides kept is the fallback, which needs about 95 minutes and the whole
  machine's memory.
- Repairing ``scan_en`` hold belongs in the flow after the tree, where the
  input delay should be set before ``scan_en`` is freed. We left that
  stage unchanged, so that its key and run r6 still match.
