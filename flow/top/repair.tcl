# SETUP REPAIR
# ORFS repairs timing only after the clock tree, but the correlator's sums miss
# the core clock by about 90 ps once placed wires and fanout buffers count.
# Setup is repaired here; the next step legalizes.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
