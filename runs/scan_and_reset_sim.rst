Scan shift and reset simulations on the placed netlists
=======================================================

The sign-off command neither shifts our chains nor asks whether a control
output is known after reset, so we wrote two checks of our own and ran them on
the placed databases of the RTL of commit 170b9a1. Both run in Icarus with
four-state values from netlists that ``make sim-netlists`` writes out of the
databases. They are make targets of their own (``scan-sim-lane``,
``scan-sim-top``, ``xcheck-lane``, ``xcheck-top``), run in the sign-off steps
and not in CI.

- The lane's database is ``3_place.odb`` of the lane flow, 163,319 instances
  with 13,136 scan flops.
- The top's database is ``3_place.odb`` of ``make top-place``, built on the
  views of that same lane database (10 min 9 s, 3.5 GB at most, exit 0). The
  top netlist holds 48,421 instances, 1,999 of them scan flops, and the eight
  lanes as blocks.

::

   make sim-netlists
   make scan-sim-lane SIM_LANE_NETLIST=$PWD/build/sim_check/netlists/lane_3_place.v
   make xcheck-lane SIM_LANE_NETLIST=$PWD/build/sim_check/netlists/lane_3_place.v
   make scan-sim-top SIM_LANE_NETLIST=$PWD/build/sim_check/netlists/lane_3_place.v \
        SIM_TOP_NETLIST=$PWD/build/sim_check/netlists/top_3_place.v
   make xcheck-top SIM_LANE_NETLIST=$PWD/build/sim_check/netlists/lane_3_place.v \
        SIM_TOP_NETLIST=$PWD/build/sim_check/netlists/top_3_place.v

Without these settings the four checks take the routed netlists
``6_final.v`` of both levels, as the sign-off steps want.

Scan shift
----------

The check first traces every chain backwards from its ``scan_out`` bit through
buffers, inverters, scan flops (QN to SI), lockup latches and, at the top, the
lane chains. It compares each chain with the stitcher's chain report (length,
first and last flop, lockup latches) and checks that every SE comes from
``scan_en``.

It then simulates shift mode. For each chain it keeps only the fan-in of the
chain's ``scan_out`` bit, cut at every scan flop's D pin and every clock gate's
ENA pin, which are tied to X. X only ever spreads, so a known value at
``scan_out`` cannot depend on anything that was cut away, and the cone gives
the same ``scan_out`` as the whole netlist wherever it gives no X. Each cone
starts with every flop at X and shifts a random pattern for its length plus
256 cycles. A chain passes only if ``scan_out`` stays X for exactly the
expected length, as given by the chain report, and then repeats the pattern
with the chain's polarity, with no X or mismatch in the 256 cycles after.

We use our own model of the scan flop in these runs, a registered select that
turns X on an unknown clock edge, since an edge into X counts as a rising edge
in Verilog and would hide a clock gate that shift mode leaves unknown. The
check compares the next-state function of each SDFH cell's Liberty view with
that model's before it runs. Everything else comes from the typical-corner
Liberty, with the clock gate's hand-written model, and the runs take at most
three threads.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Expected and measured length
     - Polarity
     - Lockup latches
     - Result
   * - Lane
     - 0 to 7
     - 1,642 each
     - non-inverting
     - 0
     - pass
   * - Top
     - 0 to 7, each through lanes 0 to 7
     - 13,136 each
     - non-inverting
     - 0
     - pass
   * - Top
     - 8, the top's own flops
     - 1,999
     - inverting
     - 56
     - pass

Each lane chain has 1,642 SDFH flops and 5 to 18 clock gates in its cone. At
the top, chains 0 to 7 pass 16 to 18 buffers of the south strip, and chain 8
runs through 53 buffers, both clock muxes and the lockup latches.

::

   chain 0: expected 13136, traced 13136, first known value at cycle 13136, non-inverting  PASS
   chain 8: expected 1999, traced 1999, first known value at cycle 1999, inverting  PASS
   SCAN SHIFT top: PASS, 9 chains, 766 s

Reset
-----

The reset check simulates the whole netlist from every register at X. At the
lane, ``rst_n`` is held low for 20 ns with the request and response valids
low and all payload inputs at X, as the top's unreset payload registers leave
them. After the release the bench sends 96 valid blocks, a read that the lane
takes, a read that it passes east and a response that it passes west, and
samples the control outputs at every falling edge for 240 cycles.

At the top, both resets are low for 20 ns from time 0. Then every lane gets 96
blocks and the bus reads ``ID``, lane 3's ``LANE_STATUS`` through the bridge
and the chains, and ``CORR_STATUS``. Icarus needs about 2.4 GB for each lane
netlist, so each of four runs takes two lanes from the lane netlist and six
from the lane RTL, and together the runs put the netlist in every position.

.. list-table::
   :header-rows: 1

   * - Level
     - Outputs sampled
     - Unknown samples
     - Reads
     - Result
   * - Lane
     - ``out_valid``, ``req_out_valid``, ``rsp_out_valid``,
       ``rsp_out_feed_valid``, ``req_out_feed_lane``,
       ``req_out_feed_delay``, 240 cycles each
     - 0
     - 
     - pass
   * - Top, four runs
     - ``out_valid`` over 240 clk cycles, ``hreadyout``, ``hresp`` and
       ``hrdata`` over 59 hclk cycles
     - 0
     - 0x4D494952, 0x00260025 after 8 wait states, 0x00000000 after 6
     - pass

Run time and memory
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Wall time
     - Memory at most
   * - ``sim-netlists``
     - 3 s
     - 0.3 GB
   * - ``scan-sim-lane``
     - 27 to 29 s
     - under 0.3 GB
   * - ``xcheck-lane``
     - 66 to 78 s
     - 2.2 GB in the compile
   * - ``scan-sim-top``
     - 767 s
     - 0.3 GB for three runs together
   * - ``xcheck-top``
     - 280 s
     - 9.6 GB, two compiles at once

Eight top chains of 13,136 flops on three threads take three rounds of 250 to
270 s and give most of the top's scan time. The first version of the scan
check built the lane netlist in Verilator, which took 568 s of its 590 s on a
netlist of the same run, and could not show an X.

Bad inputs
----------

Each check was run once on an edited copy of the placed lane netlist in our
build folder. All four fail.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edit
     - Failure lines
   * - SI of ``g_section[1].u_section/u_powers/work_power[62]``, flop 800 of
       chain 3, tied to 1'b0
     - ``chain to scan_out[3] is tied to 1'b0 at ...work_power[62]$_DFF_P_.SI``
       and ``chain 3: expected 1642, trace failed, first known value at cycle 843,
       non-inverting, 127 of 256 samples differ``
   * - SI nets of flop 500 of chain 1 and flop 1200 of chain 6 swapped
     - ``scan_out[1] is fed from scan_in[6], not scan_in[1]``, then ``chain 1:
       expected 1642, trace failed, X in all 1898 samples`` and ``chain 6: ...
       first known value at cycle 942``
   * - SE of the clock gate ``g_section[1].u_section/u_block_gate/u_gate``
       tied to 1'b0
     - The trace passes. ``chain 1: expected 1642, traced 1642, X in all 1898
       samples`` and the same for chains 2 to 5, whose flops sit behind that
       gate
   * - Reset removed from ``u_feed/hold[3]``, the feed hold counter, by tying
       the reset input of its D gate (``u_feed/_776_``, pin B) to 1'b0
     - ``rsp_out_feed_valid 240 87 0 FAIL qualifies a correlator feed word;
       first unknown at clk 21: x``

A missing chain report or tool also fails, as ``FAIL no chain report`` and
``FAIL yosys read_liberty cannot start``.

Routed netlists
---------------

We ran both checks again on the final netlists of the routed lane (run r6)
and the routed top (run t1) with the default targets (``make scan-sim-lane
scan-sim-top xcheck-lane xcheck-top``). Each chain shifted its full length
with the clock tree, the hold buffers and the port buffers in place:

.. list-table::
   :header-rows: 1

   * - Check
     - Chains or runs
     - Result
     - Time
   * - Lane scan shift
     - 8 chains of 1,642 flops, non-inverting
     - PASS
     - 35 s
   * - Top scan shift
     - 8 chains of 13,136 flops through the lanes, and chain 8 of 1,999 flops
       with 84 lockup latches, inverting
     - PASS
     - 1,258 s
   * - Lane reset X check
     - one run
     - PASS
     - 84 s
   * - Top reset X check
     - four runs, two lanes as netlists in each
     - PASS
     - 421 s

What was not covered
--------------------

- The placed netlists had no clock tree and no hold buffers. The routed
  ones have both, but the simulations still carry no delays.
- The simulations have no delays. Hold on the chains, clock skew and the half
  cycle of the lockup latches are not seen.
- Two flops swapped inside one chain shift the same data. Only the chain
  report's first and last flop would show such a swap, and only at an end.
- The lockup latch comes from its Liberty view, whose model holds rather than
  turns X on an unknown clock. Chain 8's 84 latches on the routed top are
  checked for data only.
- Only shift is simulated. Capture with ``scan_en`` low and patterns for test
  are not.
- The reset check reads outputs only, for one reset from power-up with both
  resets together. A register without reset that is written before any output
  reads it is not seen, nor is a reset in mid-traffic.
- Each top reset run has six lanes in RTL, judged at register level, and only
  lanes 0 and 1, 2 and 3, 4 and 5, 6 and 7 are ever netlists side by side.
- The top's placed database was built with ``make top-place
  TOP_LANE_STAGE=3_place``, which pins its lane views to the placed lane while
  the lane's clock tree was being built.
