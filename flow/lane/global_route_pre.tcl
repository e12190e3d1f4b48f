# Repair after global routing works on the worst tenth of the endpoints. The full pass on the lane
# took two hours and moved the total slack by less than the routed wires did.
set ::env(TNS_END_PERCENT) 10
