Lane size: three attempts at the cell limit
===========================================

The specification plans 52,000 cells for the lane, and the size check fails
a synthesized netlist above 1.5 times that, 78,000 cells. The lane of runs r6
to r8 synthesizes to 160,521 cells at three sections, and each section holds
about 47,000 of them. Before RTL freeze we made three attempts at the limit.
None comes near it, and this record gives the figures and the cause.

Attempt 1: section count
------------------------

The first synthesis counted cells by unit and set ``NUM_SECTIONS`` to the
count within three to five whose lane figure came nearest the planned 26,000,
as finding B1 of the design review asks (runs/lane_synthesis.rst). Four
sections gave 230,487 cells and three 178,665, and the present RTL gives
160,521 at three. Fewer than three sections is outside the specification.

Attempt 2: synthesis settings
-----------------------------

Run s1 synthesized the module ``section`` alone at the lane's parameters with
the ORFS synthesis scripts, the lane's Liberty files and its DONT_USE list, on
four pinned threads. Alone it comes to 42,757 cells, against about 41,800 a
section inside the lane, so the lane projections below scale by that ratio. A
repeated run gave the same netlist.

.. list-table::
   :header-rows: 1

   * - Settings
     - Section
     - ``u_sums``
     - ``u_values``
   * - Lane's (no ABC in ``synth``, no adder map, ABC speed script)
     - 42,757
     - 17,313
     - 15,616
   * - Stock (stock adder map)
     - 33,767
     - 14,136
     - 11,471
   * - Full adders only, ABC area script
     - 32,748
     - 13,772
     - 10,783
   * - Lane's, ABC area script
     - 56,068
     - 22,684
     - 21,198

About a fifth of the section follows from the settings, most of it from the
full adders: with a map, the carry-save trees take ``FAx1`` cells in place of
XNOR and majority networks. The stock map also places 1,908 ``HAxp5`` half
adders directly, which the DONT_USE list bars but does not stop. A map of
full adders alone keeps the netlist inside the list, and with ABC's area
script it gives the smallest legal section, 32,748 cells. Timing was not
checked for any of these settings.

Attempt 3: restructured arithmetic
----------------------------------

In the same run we rewrote ``section_sums.sv`` and ``section_values.sv`` in
ways that keep the plan's arithmetic and stage boundaries, and ran the
testbench on each through ``signoff run signoff/mactan_lane.toml --only
lock,design,bench``. Every variant passed the bench, and a variant with a
planted error in the state products failed it.

.. list-table::
   :header-rows: 1

   * - Variant, lane's settings
     - Section
     - Change
   * - Present RTL
     - 42,757
     -
   * - Each term selects T, 3T or 5T and then shifts
     - 41,832
     - -925
   * - As above, with the terms' sign bits inverted and a constant taken off
       in the second half, so that no row is sign extended
     - 40,948
     - -1,809
   * - Booth rows of the state products without sign extension
     - 42,149
     - -608
   * - Both sign-extension forms
     - 40,373
     - -2,384
   * - Two kept carry-save rows in place of four
     - 43,593
     - +836
   * - State products completed at B - 3
     - 43,988
     - +1,231
   * - Sums from plain ``*`` and ``+`` (with yosys ``booth``)
     - 54,371 (77,571)
     - +11,614
   * - State products from plain ``*`` and ``+`` (with ``booth``)
     - 46,331 (49,540)
     - +3,574

Only the selection by odd factor and shift and the two sign-extension forms
lower the count, together by about 6%. Handing the arithmetic to yosys costs
far more, and keeping fewer rows in registers costs more logic than the
flops it saves.

Result
------

.. list-table::
   :header-rows: 1

   * - Section
     - Lane at three sections
     - Lane at four sections
   * - Present RTL and settings
     - 160,521
     - 208,157
   * - Both sign-extension forms
     - 153,529
     - 198,834
   * - Present RTL, full adders only, ABC area script
     - 131,166
     - 169,017

The limit would take sections of at most 14,300 cells at three sections and
9,300 at four. ``u_sums`` and ``u_values`` alone stay above 23,000 cells in
every run: the 91 selected table terms and the 13 state products of the block
look-ahead form set the size. A section that small needs fewer groups a block,
which is coarser than the four-symbol resolution that the specification asks
for. The size check therefore stays open with the figure of 160,521 cells and
this cause. We keep the present RTL and settings, since neither saving changes
the verdict and neither has been timed.

Not checked
-----------

- Timing of every variant and setting.
- The other lane units were not synthesized again, and the growth of
  ``u_correction`` at four sections is taken from the first synthesis.
- No variant's netlist was simulated. A formal equivalence proof against the
  present RTL passed for the odd-factor selection and for the two kept rows,
  and timed out on the first sign-extension form. It was not tried on the
  state product variants, whose equality rests on the testbench.
- The variants and run s1's synthesis scripts are not in the repository, so
  these figures cannot be rebuilt from it.
