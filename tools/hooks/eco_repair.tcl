# Setup repair of the ECO revision on extracted wires, with incremental rerouting of the nets
# that change (place-and-route tool's own command). Hold is left to routed_repair.tcl. Logic is
# never rebuilt and no register is copied, so that the revision keeps the base's logic. The
# margin, ECO_SETUP_MARGIN (40 ps by default), covers what sign-off's timing of the port paths took
# off this tool's: with 10 ps, scan_in[1] into u_stage0 read +25 ps here and -0.4 ps at sign-off.
repair_routed_timing -rounds 4 -setup_margin [flow_env ECO_SETUP_MARGIN 40] -skip_hold \
    -repair_args [list -skip_remap -copy_registers off] \
    -extract_args [list -ext_model_file [file join [flow_env PLATFORM_DIR] rcx_patterns.rules]] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
