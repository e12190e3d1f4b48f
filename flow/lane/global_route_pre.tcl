# Repair after global routing works on the worst tenth of the endpoints. The full pass on the lane
# took two hours and moved the total slack by less than the routed wires did.
set ::env(TNS_END_PERCENT) 10

# LAYER ADJUSTMENT
# M2 keeps half its tracks for pin access between the rails. Run r5, at the stock 0.25 on every layer,
# left most of its first-pass violations on M2 and M3.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
