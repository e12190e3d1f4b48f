# SETUP REPAIR ON LEGAL PLACEMENT
# A second round on the legalized placement, whose wires are the real ones,
# recovers about 20 ps more on the correlator's read mux.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
