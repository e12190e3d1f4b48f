# Mactan-IIR

Mactan-IIR is the eight-lane recursive reflection canceller of a 100G PAM4
backplane receiver, in ASAP7 with OpenROAD-flow-scripts. Each lane takes a
block of 52 equalized 8-bit samples per core cycle, subtracts the sum of
`NUM_SECTIONS` decaying reflection tails built from its own past decisions,
slices PAM4 decisions and errors, and passes 52 corrected samples to the
sequence detector. One lane partition (`mactan_lane`) is hardened once and
placed eight times under the top (`mactan`), which holds the AHB-Lite register
file, the clock-domain bridge and a reflection-search correlator.

![Placed lane: sections in red, gold and pink, streams in blue, SRAM pairs on both long edges](runs/lane_placed.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the review findings in doc/design_review.rst and the test
plan in doc/verification.rst. Runs and their records are in runs/.

## Test command

```
make ci
```

`.ci/run` calls it on a clean checkout. It runs the reference model's
self-checks and the sign-off command's `lock,design,bench,coverage` checks on
both levels, then two jobs side by side: the `mutants` checks of both levels, and
the lane through global placement with the project's checks (constraints,
placement, supplies, floorplan and scan targets) and `signoff run --early`,
followed by the top's synthesis on the lane's placed views and its own early
run.

Other targets: `make lane-place`, `make lane-report` and `make lane-picture`
for the placed lane, `make lane-cts`, `make lane-global-route`, `make
lane-route` and `make lane-final` for its clock tree, routing and GDS (each
stage reruns only when the content of its inputs changes), `make top-place`, `make top-report` and `make top-picture` for
the top. `make lane-views` writes the lane's hand-off views from its final
database, and `make top-views` takes the top on them to GDS and its own
views (`make top-picture TOP_PICTURE_STAGE=6_final` draws the routed top).
`make lane-eco` edits the routed lane and routes it again, but its routing
does not finish yet (runs/lane_eco.rst), so `make lane-final` reads the
stock routed lane and applies a Vt swap to it before the final report
(runs/lane_vt_swap.rst); the top's finishing stage does the same. `make scan-sim-lane`, `scan-sim-top`, `xcheck-lane`, `xcheck-top`,
`flat-timing`, `lane-floorplan-check`, `top-floorplan-check`,
`vt-share-check`, `lane-clock-report` and `top-clock-report` run the
project's own checks, and `make signoff` rebuilds both levels to GDS and runs
the sign-off command and all of these (doc/plan.rst, "Measured by our
scripts"). It takes hours and runs outside CI. `python3 tests/gen_cases.py` regenerates the vectors in tests/cases/
and `--check` compares them with the committed ones; the channel's random
streams are those of NumPy 2.4, so the check runs outside CI.

## Tools

The project needs, as installed on the build machine: OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Python 3 with NumPy, GNU make, and the sign-off
command `signoff`, which is the project's only sign-off. Only a run that ends in
SIGNOFF PASS is signed off.

The lane's detailed routing needs about 50 GB of memory, more than the build
machine's 47 GB, so that machine has 40 GB of swap besides. CI does not route.

## Status

The design is not signed off. This revision holds the full-size RTL of both
levels, the reference model and its vectors, the testbench, the constraints,
the flows of both levels to GDS and hand-off views, the sign-off targets, and
the project's own target scripts and simulations. The routed lane is run r7:
run r6 (RTL of commit 399ec09, flow of commit 5768edb, runs/lane_route.rst)
with the Vt swap of the finishing stage, and a whole sign-off run on it
(runs/lane_vt_swap.rst). The routed top is run t3 (RTL of commit af6b2cd,
placement of run t2, flow of commit 7e0de47 from the tree on, SDC of commit
29ecef4, runs/top_t3.rst) on the r7 lane views, with a sign-off run of every
check but drc, flat timing, the routed-netlist simulations and our target
scripts. The last whole sign-off run of the top, drc included, is that of
run t2 (runs/top_t2.rst). Earlier figures name their run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, placed lane at SS | 979 ps (timed at 978.8), within 5% after placement | WNS -3.7 ps, TNS -0.01 ns | runs/lane_pipeline.rst |
| ECO trial clock, placed lane | 941 ps reported | WNS -41.5 ps | runs/lane_pipeline.rst |
| Core clock, placed top at SS | 979 ps, within 5% after placement | WNS -3.2 ps (hclk +1,423 ps) | runs/top_place.rst |
| Symbols per cycle, eight lanes | at least 416 | 416 | runs/bench.rst |
| Bench runs | under 40 s of simulation | 12 runs, 19.5 s (399ec09) | runs/mutants.rst |
| Mutants | 26 of 30, 14 of 20 in control logic | top 26 of 30 and 20 of 20, lane 29 of 30 and 17 of 20 (CI run of 4b37224) | runs/mutants.rst |
| Coverage | 90% of lines and branches | top 98.1% and 96.8%, lane 99.0% and 96.8% (clean-checkout CI run of 57f6488) | runs/mutants.rst |
| Lane cells | 26,000 planned (52,000 in the limits) | 160,521 at three sections | runs/lane_pipeline.rst |
| Top cells, own logic | 14,000 planned (28,000 in the limits) | 18,114 at synthesis (correlator 16,196); 43,552 on the routed top, 26,520 of them timing repair buffers (run t3) | runs/top_t3.rst |
| SRAMs | 80 | 64 (8 a lane at three sections) | runs/lane_synthesis.rst |
| Lane outline | twice as tall as wide, 52% routed | 164.2 x 324.0 um, 45.7% routed without taps, outside our 49 to 55% band (run r6) | runs/lane_route.rst |
| Top outline, channels | about 4.5 to 1, channels at most 12 um | 1467.5 x 343.2 um, 4.28 to 1, channels 11.2 um; on the routed top 161 cells stand in the channels, 138 of them the tie cells of lane 7's response-chain inputs, which fails our check (runs t2 and t3) | runs/top_t2.rst |
| Lane after clock tree and repair at SS | 979 ps (timed at 978.8) | WNS -39.1 ps, TNS -0.83 ns, hold +9.8 ps (run r6) | runs/lane_route.rst |
| Lane after global route at SS | 979 ps (timed at 978.8) | WNS -55.6 ps, TNS -3.18 ns, hold +9.7 ps, no overflow, no slew miss (run r6) | runs/lane_route.rst |
| Lane detailed routing | no violations | 0 after six passes, 93 min on eight threads, 47.8 GB peak (run r6) | runs/lane_route.rst |
| Routed lane at sign-off | 979 ps, both modes, every corner | setup met at every corner after the Vt swap (run r6: -31.6 ps at SS); hold -8.8 ps at FF and -4.1 ps at TT on 9 sample inputs, -42.6 ps on scan_en in shift mode (signoff run of run r7) | runs/lane_vt_swap.rst |
| Lane clock tree | skew and insertion reported | SS 411 ps mean insertion, 70 ps skew; FF 257 ps, 52 ps (scripts/clock_report.tcl on the routed lane with its SPEF, run r6); 27 clock pins over the 60 ps slew limit at TT | runs/lane_route.rst |
| Lane IR drop, DRC, LVS | sign-off | IR drop 1.22% (VDD) and 1.13% (VSS) with supplies at the M6 pins, 85 mW; DRC and LVS pass (signoff run of run r6, with the notes in the record) | runs/lane_route.rst |
| Top after global route on the routed lane's views at SS | 979 ps (timed at 978.8) | WNS +3.0 ps, hold +10.0 ps at FF, no overflow (run t3) | runs/top_t3.rst |
| Top detailed routing | no violations | 0 after seven passes, 44.5 min on eight threads, 13.2 GB peak (run t3) | runs/top_t3.rst |
| Routed top at sign-off | 979 ps, both modes, every corner | every setup, hold and removal item met in both modes at SS, TT and FF, worst hold +4.7 ps (shift, FF), no slew miss (signoff run of run t3 with the SDC of commit 29ecef4; drc not run) | runs/top_t3.rst |
| Top clock tree | skew and insertion reported | clk registers 1,075.9 ps mean insertion and 16.8 ps skew at SS (717.4 and 20.2 ps at FF), lane clock pins 661.9 ps with 6.0 ps spread, hclk 119.0 ps and 13.4 ps (scripts/clock_report.tcl on run t3) | runs/top_t3.rst |
| Top IR drop, DRC, LVS | sign-off | DRC passes on 1,029 of 5,145 windows (338,237 markers in 17 rules that stock blocks break too, not judged) and LVS passes by pin tracing, since the kit has no LVS deck (signoff run of run t2); IR drop 1.07% against 1.5% with 697.5 mW, the eight lanes at their own run's 85.1 mW each (run t3, power and ir checks with the configuration of this revision) | runs/top_t2.rst |
| Flat timing, both levels | every corner and mode | FF func setup +292.2 ps, hold -2.6 ps on lane 4's sample inputs (TNS -0.12 ns), about 10 ps below the lane view's figure; SS shift hold +3.2 ps; FF shift hold -5.6 ps on the same inputs; SS func setup +0.9 ps and hold +3.2 ps (make flat-timing on runs t3 and r7) | runs/top_t3.rst |
| SLVT share | at most 15% (base) | 0.7% on the routed lane (1,186 of 171,339 cells, run r7), 0.4% on the routed top (174 of 43,552 cells, run t3), 0.7% on the chip (9,662 of 1,414,264 cells) | runs/top_t3.rst |
| Scan shift, reset X check | every chain, no control output unknown | pass on the routed netlists: lane 8 chains of 1,642 flops (run r6), top 8 chains of 13,136 through the lanes and chain 8 of 1,995 with one lockup latch (runs t2 and t3) | runs/top_t3.rst |

Closed in this revision:

- Specification, interface note, review table and verification plan (doc/).
- Bit-exact reference model, the case generator and its self-checks.
- RTL of both levels at full size, pipelined for the clock: adaptation over
  four advances, the loop's product part and the state products in
  carry-save form over two stages, the powers unit's capture advance, and a
  lane reset copy per unit.
- The testbench: twelve runs pass bit-exact on the RTL of both levels in
  19.5 s, and the mutant checks pass on both levels.
- Lane floorplan, scan swap and stitch (8 chains of 1,642 flops), power grid
  and placement with setup repair, with the floorplan checks passing.
- The top placed on the lane's placed views, with its floorplan check.
- `signoff run --early` passes (PARTIAL) on the globally placed lane and on
  the top's synthesized netlist.
- The lane's clock tree with its gated branches balanced after the tree, the
  `scan_en` buffer tree, and global routing without overflow.
- The lane routed without violations, with fill, GDS and hand-off views
  (run r6), and a whole sign-off run on it in both modes: DRC, LVS, IR drop,
  routing, antenna, gate-level simulation and equivalence pass
  (runs/lane_route.rst).
- The Vt swap on the routed lane (run r7): setup met at every corner with
  1,186 cells taken to SLVT and no wire changed, and a whole sign-off run that
  ends SIGNOFF OPEN with 23 checks passing and size, slack, clocks and
  electrical on their pending rows (runs/lane_vt_swap.rst).
- The top routed without violations on the lane's run r7 views, with fill,
  GDS and hand-off views (runs t2 and t3), after a clock trim by Vt on the
  extracted tree that brings the lane pins within 6 ps and the top's
  registers within 15 ps of the lanes' registers. Run t2's whole sign-off
  run passed every functional-mode timing item, LVS, IR drop, routing,
  gate-level simulation and equivalence, and the crossings, clocks and rtl
  items that run t1 failed. Run t3 adds shift-mode hold repair after the
  tree and the Vt swap's slew round, and its sign-off run, drc left out,
  meets every setup, hold and removal item in both modes at every corner,
  with no slew miss (runs/top_t2.rst, runs/top_t3.rst).
- Flat timing of the whole design at both corners and modes, from the top's
  and the lane's final netlists and parasitics.
- Scan shift and four-state reset simulations of both levels on the routed
  netlists, and the target scripts for utilization, channels, outline, SLVT
  share and clock skew on the routed databases, each seen to fail on a
  damaged input. `make signoff` runs both levels to GDS and all of these
  (doc/plan.rst, "Measured by our scripts"); it has not been run whole.

Open, each with its row in signoff/pending where the sign-off command judges it:

- The routed top of run t3 has not been through drc; its last drc run is
  run t2's. Its sign-off run reused run t2's placement, which was made with
  the func SDC from before the scan-input change, and left out the RTL
  checks that run t2's whole run passed on the same RTL.
- The top cannot pass the levels check while the lane is not signed off.
- The lane's finishing stage has not run since the Vt swap gained its slew
  round (commit 4f52fba), so `make lane-final` will run it again; the lane
  sign-off of run r7 found no slew miss on data nets, so the round should take none.
- On the routed top 138 tie cells of lane 7's response-chain inputs and 23
  buffers stand in the channels, which our floorplan check fails. The move
  that clears cells from over the lanes sends them to the channel west of
  lane 7.
- Flat timing of run t3 finds lane 4's sample inputs 2.6 ps short of hold
  at FF in func and 5.6 ps in shift, about 10 ps below what the lane's FF
  view gives the top's sign-off. We have not traced the gap, and the top
  keeps no hold margin for it yet.
- The lane of run r7 misses hold by 8.8 ps at FF on nine sample inputs, whose
  input registers are clocked about 30 ps after the lane's mean arrival,
  and by 42.6 ps on `scan_en` in shift mode. 27 clock pins exceed the slew
  limit, and `scan_en` and `scan_out` have no port buffers
  (runs/lane_vt_swap.rst, runs/lane_eco.rst). The lane's tree stage needs
  the shift-mode hold repair that the top now has, and a rerun from the tree
  takes about five hours.
- The look-ahead section costs about 43,000 cells, so the lane is six times
  its planned size and the size check fails. The section arithmetic needs a
  cheaper form and a new review, so RTL freeze is not declared.
- At 941 ps the placed lane misses by 41.5 ps, in the powers unit's
  multiplier, the group sums' first stage and the values into the correction
  register.
- The routed lane fills 45.7% of its core, outside our band of 52% +-3
  points, so the lane floorplan check fails on the routed database.
- The lane's detailed routing needs 48 GB, more than the build machine's
  memory, and runs with swap.
- Four lane mutants and four top mutants survive within the bars; the top is
  at its bar of 26, and the L5 reset check lost its mutant to the R1 fix
  (runs/mutants.rst).
- The streams rely on the SRAM holding its output across idle cycles (plan,
  "Lane pipeline").
- CI takes 30 to 80 minutes on a clean checkout against an aim of 20
  minutes. Lane synthesis and global placement take most of it.
- The top's stitcher counts a synchronizer's second stage as a first stage
  when the first stage is a plain flop, so it keeps those second stages off
  the chain ends too. This only costs freedom in ordering.
- `make signoff` has not been run whole. From the stage times in runs/ we
  estimate about eight hours for both levels to GDS and both sign-off runs,
  longer than one working session.
