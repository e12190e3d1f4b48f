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
self-checks, the sign-off command's `lock,design,bench` checks on both levels,
takes the lane through global placement with the project's checks (constraints,
placement, supplies, floorplan and scan targets) and `signoff run --early`, and
synthesizes the top on the lane's placed views for its own early run.

Other targets: `make lane-place`, `make lane-report` and `make lane-picture`
for the lane, `make top-place` for the top. `python3 tests/gen_cases.py`
regenerates the vectors in tests/cases/ and `--check` compares them with the
committed ones; the channel's random streams are those of NumPy 2.4, so the
check runs outside CI.

## Tools

The project needs, as installed on the build machine: OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Python 3 with NumPy, GNU make, and the sign-off
command `signoff`, which is the project's only sign-off. Only a run that ends in
SIGNOFF PASS is signed off.

## Status

The design is not signed off. This revision holds the full-size RTL of both
levels, the reference model and its vectors, the testbench, the constraints,
and the flows through placement. The figures below come from commit 85e8c27
(RTL with three sections) and the runs recorded in runs/.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, placed lane at SS | 979 ps (timed at 978.8), within 5% after placement | WNS -819 ps, TNS -835.6 ns | runs/lane_place.rst |
| ECO trial clock, placed lane | 941 ps reported | WNS -857 ps | runs/lane_place.rst |
| Symbols per cycle, eight lanes | at least 416 | 416 | runs/bench.rst |
| Lane cells | 26,000 planned (52,000 in the limits) | 178,665 at three sections | runs/lane_synthesis.rst |
| Top cells, own logic | 14,000 planned (28,000 in the limits) | 18,114 (correlator 16,196), flow synthesis on the placed lane views | runs/lane_synthesis.rst |
| SRAMs | 80 | 64 (8 a lane at three sections) | runs/lane_synthesis.rst |
| Lane outline | twice as tall as wide, 52% routed | 170.6 x 337.0 um, 48.4% placed | runs/lane_place.rst |
| Top outline, channels | about 4.5 to 1, channels at most 12 um | not yet measured on the real lane | |
| SLVT share | at most 15% (base) | not measured | |
| IR drop, DRC, LVS, routing | sign-off | not reached | |

Closed in this revision:

- Specification, interface note, review table and verification plan (doc/).
- Bit-exact reference model, the case generator and its self-checks.
- RTL of both levels at full size, with the second review's four cases fixed
  in the specification and the design.
- The testbench: ten runs pass bit-exact on the RTL of both levels.
- Lane floorplan, scan swap and stitch (8 chains of 1,557 flops), power grid
  and placement, with the floorplan checks passing.
- ``signoff run --early`` passes (PARTIAL) on the globally placed lane and on
  the top's synthesized netlist.
- The top is synthesized on the lane's placed views (18,114 cells of its own).
  Its placement on the real lane views, outline ratio and channel widths are
  not yet recorded.

Open, each with its row in signoff/pending where the sign-off command judges it:

- The look-ahead section costs 47,400 cells, so the lane is about seven times
  its planned size. The section arithmetic needs a cheaper form and a new
  review.
- Placed timing misses by 819 ps. The adaptation step, the state products and
  the loop need more pipeline stages.
- The bench's runs take 145 s against the 40 s that mutant runs need, so
  mutants are not in CI yet. Coverage is not measured.
- The streams rely on the SRAM holding its output across idle cycles (plan,
  "Lane pipeline").
- CI takes about 76 minutes on a clean checkout (58 through the lane's early
  run, 18 for the top's synthesis and early run), against an aim of 20
  minutes, because lane synthesis and global placement take about 20 minutes
  each at this size.
- Nothing is routed. Clock trees, hand-off views and sign-off of layouts are
  the next revision's work.
