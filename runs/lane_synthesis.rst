First synthesis of the lane
===========================

We synthesized the full-size lane with the project flow (``make lane-synth``,
hierarchical Yosys with ``read_slang``, no adder map, LVT first, ``DFFHQx4``
barred) and counted cells by unit with ``flow/lane/unit_cells.py`` on
``1_synth.odb``. This settles finding B1 of the design review.

Run at four sections
--------------------

The first run had ``NUM_SECTIONS`` at the planned four. Synthesis took 37
minutes on 6 threads. The full report is in
``excerpts/lane_synth_4_sections_units.txt``. The main lines:

::

   unit                  cells  flops       um2 macros
   g_section[0]          46601   2749    5764.7      0
       u_sums            17334    999    2226.4      0
       u_values          18846    468    2212.5      0
       u_loop             3174     34     364.9      0
       u_powers           3008    639     406.5      0
       u_adapt            2862    553     396.0      0
   g_stream[0]            5171    421     583.5      2
   u_samples             10743   1824    1424.4      0
   u_correction           5241    130     635.3      0
   total                230487  15643   28329.0     10

A section costs about 46,600 cells, not the 5,000 of the mission or the 8,000
of the plan. Four fifths of it are the 91 selected table terms with their
adder trees (``u_sums``) and the 13 state products with their adders
(``u_values``). The widths are already the exact ranges of the plan's number
formats, and no register in these units is redundant, so the figure follows
from the block look-ahead form itself at 13 groups a block.

Decision
--------

``NUM_SECTIONS`` is set to the count, within 3 to 5, whose lane figure comes
nearest 26,000 cells, which is 3. Nothing was added or removed to reach a
number. The SRAM count follows the section count (two a section plus two for
the correlator stream), so a lane holds 8 SRAMs and the chip 64.

Run at three sections
---------------------

``excerpts/lane_synth_3_sections_units.txt`` holds the report of the run at
three sections (22 minutes on 6 threads):

::

   unit                  cells  flops       um2 macros
   g_section[0]          47428   2749    5851.2      0
   g_stream[0]            5024    462     576.2      2
   u_samples             10743   1824    1424.4      0
   u_correction           3975    130     470.2      0
   total                178665  12637   21991.0      8
   ties and buffers among them: 12485

Corrected sizes
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Planned
     - From this synthesis
   * - Cells a section
     - 5,000 to 8,000
     - 47,400
   * - Lane cells
     - 26,000
     - 178,700
   * - Top cells (own logic, lanes as macros)
     - 14,000
     - 18,114, of which the correlator is 16,196 (``make top-synth``)
   * - Chip cells
     - 222,000
     - about 1,447,000
   * - SRAMs
     - 80
     - 64
   * - Lane outline at 52% after growth to routing
     - 86 x 171 um
     - 170.6 x 337.0 um (``flow/lane/floorplan.py`` from the scan netlist's
       22,912 um2 of cells and 1,873 um2 of SRAM)

What stays open
---------------

- The lane is about seven times its planned size. It exceeds the lock's
  planned 52,000 cells for the lane, so sign-off's ``size`` check will fail
  until the section arithmetic is reworked. A cheaper form of the group sums
  (fewer selected terms, or a partial recursion inside the block) is the next
  step, and it needs the plan's review again.
- Placement run times grow with the cell count. Lane synthesis alone takes
  22 minutes, which puts the CI flow well past its 20-minute aim.
