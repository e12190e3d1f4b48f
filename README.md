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
machine's 47 GB, so that machine needs about 40 GB of swap besides, and no
other large job beside it: a flat timing session takes 17 GB, and two of them
beside the routing ran the machine out of memory. CI does not route.

## Status

The design is not signed off. This revision holds the full-size RTL of both
levels, the reference model and its vectors, the testbench, the constraints,
the flows of both levels to GDS and hand-off views, the sign-off targets, and
the project's own target scripts and simulations. Its RTL carries the fix of
review finding R4 (commit 4b27fd1, a 19-bit section state). The routed lane
is run r11: this RTL from synthesis with the flow of commit 216e144, whose
ECO repairs slew before timing, and a whole sign-off run on it that ends
SIGNOFF OPEN with only size open (runs/lane_r11.rst). The routed top is run
t7: this RTL from synthesis on run r11's views with the flow of commit
216e144, whose shift constraints leave `scan_en` free with the tester's
budget. Its whole sign-off run, with the sign-off configuration of this
revision, ends SIGNOFF OPEN with only levels open, and times `scan_en` into
every lane in the shift mode. Flat timing of runs t7 and r11 with the flat
script of commit 216e144 passes at both corners in both modes, and the
routed-netlist simulations and our target scripts pass on run t7
(runs/top_t7.rst).
The figures of runs r10 and t6 and earlier come from a build machine that
has since been replaced. The bench, coverage and mutant figures are of this
revision's RTL and bench (the CI command on a clean checkout of commit
20611c9). The whole sign-off runs of runs t7 and r11, gate-level simulation
included, ran the bench of commit b498717, whose `correlator_change` case
kept Dc at the pause. Earlier figures name their run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, placed lane at SS | 979 ps (timed at 978.8), within 5% after placement | WNS -3.7 ps, TNS -0.01 ns | runs/lane_pipeline.rst |
| ECO trial clock, placed lane | 941 ps reported | WNS -41.5 ps | runs/lane_pipeline.rst |
| Core clock, placed top at SS | 979 ps, within 5% after placement | WNS -3.2 ps (hclk +1,423 ps) | runs/top_place.rst |
| Symbols per cycle, eight lanes | at least 416 | 416 | runs/bench.rst |
| Bench runs | under 40 s of simulation | 12 runs, 249 us simulated, 8.0 s of CPU time (signoff run --only bench on 20611c9) | doc/verification.rst |
| Mutants | 26 of 30, 14 of 20 in control logic | top 27 of 30 and 20 of 20, lane 29 of 30 and 19 of 20 (the CI command on 20611c9) | runs/mutants.rst |
| Coverage | 90% of lines and branches | top 98.7% and 97.8%, lane 99.9% and 98.4% (the CI command on 20611c9) | runs/mutants.rst |
| Lane cells | 26,000 planned (52,000 in the limits) | 167,226 at three sections with the R4 fix (run r9; 160,521 before it, runs r6 to r8); three attempts leave it above 130,000 | runs/lane_size.rst |
| Top cells, own logic | 14,000 planned (28,000 in the limits) | 17,934 at synthesis (correlator 16,016); 35,482 on the routed top (run t7; run t6 35,320) | runs/top_t7.rst |
| SRAMs | 80 | 64 (8 a lane at three sections) | runs/lane_synthesis.rst |
| Lane outline | twice as tall as wide, 52% routed | 170.6 x 334.8 um, 45.8% routed without taps, outside our 49 to 55% band (runs r9 to r11; run r6 164.2 x 324.0 um, 45.7%) | runs/lane_r11.rst |
| Top outline, channels | about 4.5 to 1, channels at most 12 um | 1481.8 x 349.7 um, 4.24 to 1, channels 10.8 um, no cell but end caps in the channels of the routed top; our floorplan check passes all 58 checks (run t7) | runs/top_t7.rst |
| Lane after clock tree and repair at SS | 979 ps (timed at 978.8) | WNS -40.6 ps, hold +9.9 ps, 5,724 hold buffers (runs r10 and r11; run r9 -39.7 ps and 5,800) | runs/lane_r11.rst |
| Lane after global route at SS | 979 ps (timed at 978.8) | WNS -55.2 ps, TNS -4.36 ns, hold +8.9 ps, no overflow (runs r10 and r11) | runs/lane_r11.rst |
| Lane detailed routing | no violations | 0 after six passes, 103.4 min on eight threads, 47.8 GB peak with up to 18 GB of swap; the ECO's full reroute 0 after seven passes, 112.5 min, 47.8 GB (run r11) | runs/lane_r11.rst |
| Routed lane at sign-off | 979 ps, both modes, every corner | setup +0.4 ps at SS, hold +14.5 ps at SS, +9.3 ps at TT and +3.0 ps at FF in both modes after the ECO and a Vt swap of 1,111 cells; no pin over the slew limit (worst 315.5 ps at SS); SIGNOFF OPEN with 26 checks passing and size open (whole signoff run of run r11) | runs/lane_r11.rst |
| Lane clock tree | skew and insertion reported | SS 410.2 ps mean insertion, 86.9 ps skew; FF 256.0 ps, 67.3 ps (scripts/clock_report.tcl on run r11); worst clock pin 51.2 ps at TT in the sign-off command's clocks check, which passes (run r11) | runs/lane_r11.rst |
| Lane IR drop, DRC, LVS | sign-off | IR drop 1.37% (VDD) and 1.16% (VSS) with supplies at the M6 pins, 86.1 mW at TT; DRC passes on 123 of 612 windows (34,135 markers in 15 rules that stock blocks break too, not judged); LVS passes by pin tracing (run r11) | runs/lane_r11.rst |
| Top after global route on the routed lane's views at SS | 979 ps (timed at 978.8) | WNS -67.4 ps on lane 7's first reset stage, hold +10.0 ps at FF, no overflow (run t7; run t6 -75.8 ps) | runs/top_t7.rst |
| Top detailed routing | no violations | 0 after five passes, 40.2 min on eight threads, 12.2 GB peak; the ECO's full reroute 0 after six passes, 42 min (run t7) | runs/top_t7.rst |
| Routed top at sign-off | 979 ps, both modes, every corner | every setup and hold item met in both modes at SS, TT and FF: setup +2.0 ps at SS, hold +30.3, +17.5 and +9.2 ps at SS, TT and FF; shift setup from `scan_en` to lane 7's `scan_en` pin +3,176.4 ps at SS; no pin over the slew limit (worst 275.3 ps at SS); SIGNOFF OPEN with 28 checks passing and levels open (whole signoff run of run t7 on run r11's views) | runs/top_t7.rst |
| Top clock tree | skew and insertion reported | clk registers 1,082.9 ps mean insertion and 17.4 ps skew at SS (724.3 and 27.3 ps at FF), lane clock pins 673.2 ps with 5.4 ps spread (6.2 ps at FF), hclk 119.5 ps and 9.7 ps, scan_clk 52.2 ps skew at SS (scripts/clock_report.tcl on run t7) | runs/top_t7.rst |
| Top IR drop, DRC, LVS | sign-off | IR drop 1.02% (VDD) and 1.05% (VSS) against 1.5% with 702.7 mW, DRC passes on 1,043 of 5,215 windows (354,809 markers in 17 rules that stock blocks break too, not judged), LVS passes by pin tracing, since the kit has no LVS deck (run t7) | runs/top_t7.rst |
| Flat timing, both levels | every corner and mode | run t7 with run r11's lanes: every check passes at SS and FF in both modes; setup +0.4 ps at SS, hold +14.5 ps at SS and +2.0 ps at FF (shift, `in_data[76]` into lane 0), no unconstrained endpoint (make flat-timing on runs t7 and r11) | runs/top_t7.rst |
| SLVT share | at most 15% (base) | 0.6% on the routed lane (1,111 of 178,857 cells, run r11; run r10 0.5%), 0.4% on the routed top (159 of 35,482 cells, run t7), 0.6% on the chip of runs t7 and r11 (9,047 of 1,466,338 cells) | runs/lane_r11.rst, runs/top_t7.rst |
| Scan shift, reset X check | every chain, no control output unknown | pass on the routed netlists: lane 8 chains of 1,657 flops (run r11), top 8 chains of 13,256 flops through the lanes and chain 8 of 1,995 flops (run t7 on run r11) | runs/lane_r11.rst, runs/top_t7.rst |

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
- The lane built again from the tree with the long clock nets split in the
  tree stage (run r10). It meets setup and hold at SS, TT and FF in both modes
  at sign-off, and the clocks, DRC, LVS, equivalence and gate-level checks
  pass on it (runs/lane_r10.rst).
- The lane rebuilt from synthesis with the ECO's slew repair (run r11). Its
  whole sign-off run ends SIGNOFF OPEN with 26 checks passing and only size
  open: setup and hold are met at SS, TT and FF in both modes, no pin breaks
  the slew limit, and IR drop, power, routing, crossings, the bench and
  mutants pass (runs/lane_r11.rst).
- The top of this revision's RTL built from synthesis on run r11's views
  (run t7). Its whole sign-off run ends SIGNOFF OPEN with 28 checks passing
  and only levels open: setup and hold are met at SS, TT and FF in both
  modes, the shift mode times `scan_en` to every lane's `scan_en` pin and
  every scan enable and clock gate test input, no pin breaks the slew limit,
  and crossings, IR drop, power, DRC and LVS pass (runs/top_t7.rst). With
  run r11, both levels of this RTL have passed their bench, equivalence and
  timing checks in one build.
- The fix of review finding R4 in the plan, the model, the RTL and the
  vectors, and bench checks that catch the stream clock gate's reset term and
  the delay hold register, two former mutant survivors.
- A bench check of the correlator feed hold: the `correlator_change` pause
  writes Dc from 800 to 900 UI with history written, and the bench fails on
  a hold counter whose reset condition is inverted (runs/mutants.rst).
- Flat timing of the whole design from the final netlists and parasitics of
  runs t7 and r11: every check passes at SS and FF in both modes, with no
  unconstrained endpoint. The script fails on a negative setup or hold slack,
  a missing boundary class or an unconstrained endpoint
  (runs/shift_scan_en.rst, runs/top_t7.rst).
- Scan shift and four-state reset simulations of both levels on the routed
  netlists, and the target scripts for utilization, channels, outline, SLVT
  share and clock skew on the routed databases, each seen to fail on a
  damaged input. `make signoff` runs both levels to GDS and all of these
  (doc/plan.rst, "Measured by our scripts"); it has not been run whole.

Open, each with its row in signoff/pending where the sign-off command judges it:

- Hold at FF is thin at both levels: +3.0 ps at the lane's sign-off (run
  r11), +9.2 ps at the top's (run t7), and +2.0 ps in flat timing from
  `in_data[76]` into lane 0 in the shift mode (runs/top_t7.rst).
- The top cannot pass the levels check while the lane is not signed off.
- The reset branch of lane 7 crosses the row in two register hops, each
  close to a full cycle at SS. Runs t4, t6 and t7 met it only after the
  finishing Vt swap (-18.8, -75.8 and -67.4 ps at global route), so it is a
  weakness of the floorplan.
- The lane synthesizes to 160,521 cells at three sections, twice the size
  check's bar of 78,000, and 167,226 with the R4 fix. Three attempts
  (section count, synthesis settings, restructured arithmetic) left it above
  130,000, since the block look-ahead form at the specified four-symbol
  resolution sets the section's size (runs/lane_size.rst). The size stays
  open with this cause.
- At 941 ps the placed lane misses by 41.5 ps, in the powers unit's
  multiplier, the group sums' first stage and the values into the correction
  register.
- The routed lane fills 45.8% of its core (runs r9 to r11; run r6 45.7%), outside
  our band of 52% +-3 points, so the lane floorplan check fails on the
  routed database.
- The lane's detailed routing needs 48 GB, more than the build machine's
  memory, and runs with swap (up to 18 GB of it in run r11).
- Two lane mutants and three top mutants survive within the bars: the
  correlator stream's anchor flag and the final decay sign while adaptation
  is off in the lane, and a decay term bit, a gain step mask bit and the
  clock gate's test enable at the top (runs/mutants.rst).
- The feed hold of a single lane other than lane 6 shows in no bench
  output, since only lane 6 is read after a change of Dc. This includes the
  lane level, whose mutants are drawn in lane 0 (doc/verification.rst, "Not
  covered").
- The gate-level simulations of runs t7 and r11 ran the `correlator_change`
  vectors from before the Dc write at the pause. The new vectors have run
  on the RTL only.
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
