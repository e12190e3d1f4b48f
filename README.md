# Mactan-IIR

Mactan-IIR is the eight-lane recursive reflection canceller of a 100G PAM4
backplane receiver, in ASAP7 with OpenROAD-flow-scripts. Each lane takes a
block of 52 equalized 8-bit samples per core cycle, subtracts the sum of
`NUM_SECTIONS` decaying reflection tails built from its own past decisions,
slices PAM4 decisions and errors, and passes 52 corrected samples to the
sequence detector. One lane partition (`mactan_lane`) is hardened once and
placed eight times under the top (`mactan`), which holds the AHB-Lite register
file, the clock-domain bridge and a reflection-search correlator.

LAYOUT_PICTURE

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the review findings in doc/design_review.rst and the test
plan in doc/verification.rst. Runs and their records are in runs/.

## Test command

```
make ci
```

`.ci/run` calls it on a clean checkout. It checks the locked limits, the
reference model and the generated vectors, runs the sign-off command's
`lock,design,bench` checks on both levels, takes the lane through global
placement with the project's floorplan checks, and runs `signoff run --early`
on both levels.

## Tools

The project needs, as installed on the build machine: OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Python 3 with NumPy, GNU make, and the sign-off
command `signoff`, which is the project's only sign-off. Only a run that ends in
SIGNOFF PASS is signed off.

STATUS_TABLES
