# Repair on extracted wires after detailed routing, with incremental rerouting
# of the nets that change (place-and-route tool's own command). The top sets
# ::route_top_layer to M7; a partition routes up to M6. ::route_hold_margin
# sets the hold margin in ps (5 unless set).
set route_top [expr {[info exists ::route_top_layer] ? $::route_top_layer : "M6"}]
set hold_margin [expr {[info exists ::route_hold_margin] ? $::route_hold_margin : 5}]
repair_routed_timing -rounds 2 -setup_margin 10 -hold_margin $hold_margin \
    -extract_args [list -ext_model_file [file join [flow_env PLATFORM_DIR] rcx_patterns.rules]] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer $route_top]
