# Routed-timing repair for flow/eco.tcl: the router repairs setup and hold on
# extracted wires, routes and extracts again, and takes back rounds that lose
set eco_extract [list -ext_model_file $::env(RCX_RULES)]
repair_routed_timing -rounds 3 -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -extract_args $eco_extract
