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
The top is finished once, taken through a hold ECO that routes every net again
(`make top-eco`, runs/top_t5.rst) and finished a second time.
`make lane-eco` edits the routed lane for timing and routes every net
again (runs/lane_eco.rst), and `make lane-final` takes the result through a
Vt swap to the final report and GDS (runs/lane_vt_swap.rst); the top's
finishing stage applies the same swap. `make scan-sim-lane`, `scan-sim-top`, `xcheck-lane`, `xcheck-top`,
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
the project's own target scripts and simulations. Its RTL carries the fix of
review finding R4 (commit 4b27fd1, a 19-bit section state). The routed lane
is run r9: this RTL from synthesis to GDS and views with the flow of commit
5eaa26e, with our scripts and the timing part of a sign-off run on it
(runs/lane_r9.rst). The routed top is still run t5, built on the lane of run
r8 from the RTL before the R4 fix: run t4's database (RTL of commit af6b2cd,
flow of commit 577a836, runs/top_t4.rst) taken through the top's hold ECO of
commit f316e03, with a whole sign-off run, flat timing at both corners in
both modes, the routed-netlist simulations and our target scripts
(runs/top_t5.rst). The lane of run r8 (runs/lane_eco.rst) has a whole
sign-off run; run r9 does not yet. The bench, coverage and mutant figures
are of this revision's RTL and bench (commit 1f567b4). Earlier figures name
their run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, placed lane at SS | 979 ps (timed at 978.8), within 5% after placement | WNS -3.7 ps, TNS -0.01 ns | runs/lane_pipeline.rst |
| ECO trial clock, placed lane | 941 ps reported | WNS -41.5 ps | runs/lane_pipeline.rst |
| Core clock, placed top at SS | 979 ps, within 5% after placement | WNS -3.2 ps (hclk +1,423 ps) | runs/top_place.rst |
| Symbols per cycle, eight lanes | at least 416 | 416 | runs/bench.rst |
| Bench runs | under 40 s of simulation | 12 runs, 249 us simulated, 8.0 s of CPU time (1f567b4) | doc/verification.rst |
| Mutants | 26 of 30, 14 of 20 in control logic | top 27 of 30 and 20 of 20, lane 29 of 30 and 19 of 20 (signoff run --only of 1f567b4's RTL and bench) | runs/mutants.rst |
| Coverage | 90% of lines and branches | top 98.7% and 97.8%, lane 99.9% and 98.4% (signoff run --only of 1f567b4's RTL and bench) | runs/mutants.rst |
| Lane cells | 26,000 planned (52,000 in the limits) | 167,226 at three sections with the R4 fix (run r9; 160,521 before it, runs r6 to r8); three attempts leave it above 130,000 | runs/lane_size.rst |
| Top cells, own logic | 14,000 planned (28,000 in the limits) | 17,934 at synthesis (correlator 16,016); 41,733 on the routed top, 24,704 of them timing repair buffers (run t5) | runs/top_t5.rst |
| SRAMs | 80 | 64 (8 a lane at three sections) | runs/lane_synthesis.rst |
| Lane outline | twice as tall as wide, 52% routed | 170.6 x 334.8 um, 45.8% routed without taps, outside our 49 to 55% band (run r9; run r6 164.2 x 324.0 um, 45.7%) | runs/lane_r9.rst |
| Top outline, channels | about 4.5 to 1, channels at most 12 um | 1467.5 x 343.2 um, 4.28 to 1, channels 11.2 um, no cell but end caps in the channels of the routed top; our floorplan check passes all 58 checks (run t5) | runs/top_t5.rst |
| Lane after clock tree and repair at SS | 979 ps (timed at 978.8) | WNS -39.7 ps, hold +9.9 ps, 5,800 hold buffers (run r9; run r6 -39.1 ps and 9,191) | runs/lane_r9.rst |
| Lane after global route at SS | 979 ps (timed at 978.8) | WNS -56.9 ps, TNS -3.76 ns, hold +9.7 ps, no overflow (run r9) | runs/lane_r9.rst |
| Lane detailed routing | no violations | 0 after six passes, 74.7 min on eight threads, 47.7 GB peak; the ECO's full reroute 0 after six passes, 72.8 min, 47.7 GB (run r9) | runs/lane_r9.rst |
| Routed lane at sign-off | 979 ps, both modes, every corner | setup met at SS, TT and FF in both modes after the ECO and a Vt swap of 1,210 cells, slew and capacitance pass; hold misses by up to 10.1 ps at SS on 15 endpoints launched from stream 3's gated branch (signoff run --only parasitics,slack,clocks,electrical,corners on run r9). Run r8 met every item in both modes in a whole run | runs/lane_r9.rst |
| Lane clock tree | skew and insertion reported | SS 408.4 ps mean insertion, 89.3 ps skew; FF 255.0 ps, 69.4 ps (scripts/clock_report.tcl on run r9); clock slew at TT 55.9 ps at worst, no pin over the 60 ps limit (signoff run --only on run r9; run r8: 10 pins over, 71.1 ps); SRAM clock pins 49.3 to 52.0 ps at SS | runs/lane_r9.rst |
| Lane IR drop, DRC, LVS | sign-off | not yet run on run r9. Run r8: DRC passes on 113 of 561 windows (32,237 markers in 15 rules that stock blocks break too, not judged), LVS passes by pin tracing, IR drop 1.22% (VDD) and 1.13% (VSS) with supplies at the M6 pins, 85.3 mW | runs/lane_eco.rst |
| Top after global route on the routed lane's views at SS | 979 ps (timed at 978.8) | WNS -18.8 ps on lane 7's first reset stage, hold +10.0 ps at FF, no overflow (run t4) | runs/top_t4.rst |
| Top detailed routing | no violations | 0 after five passes, 39.8 min on eight threads, 12.4 GB peak (run t4); the ECO's full reroute 0 after seven passes, 28.5 min, 10.5 GB (run t5) | runs/top_t5.rst |
| Routed top at sign-off | 979 ps, both modes, every corner | every setup, hold and removal item met in both modes at SS, TT and FF after the hold ECO: setup +1.4 ps at SS, hold +8.8 ps at FF in func and +2.0 ps in shift (sample inputs +14.3 and +13.1 ps), no slew miss; SIGNOFF OPEN with 28 checks passing and levels open (whole signoff run of run t5) | runs/top_t5.rst |
| Top clock tree | skew and insertion reported | clk registers 1,095.4 ps mean insertion and 18.8 ps skew at SS (728.9 and 15.6 ps at FF), lane clock pins 677.9 ps with 7.3 ps spread (8.7 ps at FF), hclk 116.4 ps and 5.5 ps (scripts/clock_report.tcl on run t5) | runs/top_t5.rst |
| Top IR drop, DRC, LVS | sign-off | IR drop 1.07% (VDD) and 1.04% (VSS) against 1.5% with 698.4 mW, DRC passes on 1,029 of 5,145 windows (339,749 markers in 17 rules that stock blocks break too, not judged), LVS passes by pin tracing, since the kit has no LVS deck (run t5) | runs/top_t5.rst |
| Flat timing, both levels | every corner and mode | SS func setup +0.6 ps and hold +3.3 ps; SS shift hold +3.3 ps; FF func setup +290.1 ps and hold +4.9 ps; FF shift hold -2.8 ps on one endpoint, `scan_in[0]` into lane 0 (make flat-timing on runs t5 and r8; run t4: FF func -8.9 ps, FF shift -12.4 ps) | runs/top_t5.rst |
| SLVT share | at most 15% (base) | 0.7% on the routed lane (1,210 of 178,858 cells, run r9), 0.6% on the routed top (243 of 41,733 cells, run t5), 0.3% on the chip of runs t5 and r8 (4,723 of 1,416,565 cells) | runs/lane_r9.rst, runs/top_t5.rst |
| Scan shift, reset X check | every chain, no control output unknown | pass on the routed netlists: lane 8 chains of 1,657 flops (run r9), top 8 chains through the lanes and chain 8 of 1,995 flops (run t5 on run r8) | runs/lane_r9.rst, runs/top_t5.rst |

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
- The timing ECO on the routed lane (run r8): SRAM leaf drivers upsized,
  port buffers on `scan_en` and `scan_out`, setup and hold repair with
  `scan_en` free, and every net routed again on fresh guides without a
  violation. After the finishing Vt swap its whole sign-off run passes
  slack and electrical in both modes (runs/lane_eco.rst).
- The top built from synthesis on the r8 views (run t4): no cell but end
  caps in the channels, so our top floorplan check passes, and a sign-off run
  without drc, bench, coverage and mutants in which every check but slack and
  levels passes (runs/top_t4.rst).
- The hold ECO on the routed top (run t5): hold repair on the finished
  database with its extracted parasitics, the scan paths and the sample
  inputs' extra margin, every net routed again, and a second finish. Its
  whole sign-off run, drc included, passes every check but levels, which
  waits for the lane (runs/top_t5.rst).
- Three attempts at the lane's size limit, recorded with their cause
  (runs/lane_size.rst).
- The lane of this revision's RTL built from synthesis to GDS and views (run
  r9), with a BUFx12 of its own beside each SRAM's clock pins and the split of
  long clock nets in the ECO. Setup is met at every corner in both modes, no
  pin breaks the slew or capacitance limits, the sign-off command's clocks
  check passes (worst clock pin 55.9 ps at TT), and our scan shift and reset
  checks pass on its netlist
  (runs/lane_r9.rst).
- The fix of review finding R4 in the plan, the model, the RTL and the
  vectors, and bench checks that catch the stream clock gate's reset term and
  the delay hold register, two former mutant survivors.
- Flat timing of the whole design at both corners and modes, from the top's
  and the lane's final netlists and parasitics.
- Scan shift and four-state reset simulations of both levels on the routed
  netlists, and the target scripts for utilization, channels, outline, SLVT
  share and clock skew on the routed databases, each seen to fail on a
  damaged input. `make signoff` runs both levels to GDS and all of these
  (doc/plan.rst, "Measured by our scripts"); it has not been run whole.

Open, each with its row in signoff/pending where the sign-off command judges it:

- The top is still run t5, built on the lane of run r8 from the RTL before
  the R4 fix, and must be built again on the views of run r9 (then of the
  next lane run). RTL freeze is declared once both levels on this RTL have
  passed their bench, equivalence and timing checks.
- The routed lane of run r9 misses hold by up to 10.1 ps at SS (15
  endpoints), 7.7 ps at TT and 8.4 ps at FF, on paths launched from stream
  3's gated branch, which the ECO's clock split made 31 to 35 ps faster after
  its hold repair had timed it. Commit 7883839 moves the split into the tree
  stage; it is not yet built (runs/lane_r9.rst). The sign-off command's
  clocks check passes on run r9, so the lane's clock slew row is closed.
- Run r9 has had only the timing part of a sign-off run; DRC, LVS, IR drop
  and the rest wait for the next lane build.
- Flat timing of run t5 misses hold at FF in shift by 2.8 ps on one endpoint,
  `scan_in[0]` into lane 0, 4.8 ps below the lane's view. The ECO of run t5
  gave its extra margin to the sample inputs only; `flow/top/eco.tcl` now
  gives it to the scan inputs too, for the next build of the top.
- The top cannot pass the levels check while the lane is not signed off.
- The reset branch of lane 7 crosses the row in two register hops, each
  close to a full cycle at SS. Run t4 met it only after the finishing Vt
  swap (-18.8 ps at global route), so it is a weakness of the floorplan.
- The lane synthesizes to 160,521 cells at three sections, twice the size
  check's bar of 78,000, and 167,226 with the R4 fix. Three attempts
  (section count, synthesis settings, restructured arithmetic) left it above
  130,000, since the block look-ahead form at the specified four-symbol
  resolution sets the section's size (runs/lane_size.rst). The size stays
  open with this cause.
- At 941 ps the placed lane misses by 41.5 ps, in the powers unit's
  multiplier, the group sums' first stage and the values into the correction
  register.
- The routed lane fills 45.8% of its core (run r9; run r6 45.7%), outside
  our band of 52% +-3 points, so the lane floorplan check fails on the
  routed database.
- The lane's detailed routing needs 48 GB, more than the build machine's
  memory, and runs with swap.
- Two lane mutants and three top mutants survive within the bars: the
  correlator stream's anchor flag and the final decay sign while adaptation
  is off in the lane, and a decay term bit, a gain step mask bit and the
  clock gate's test enable at the top (runs/mutants.rst).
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
