# Routing of emlu_top: global route, repair, detailed route, fill

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
flow_read_sdc [flow_env FLOW_SDC]
set_dont_use $unused_cells
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layers {M6 M7}

# Global route
# Over the partitions only M7 is open, less the chip's third. The strips and channels have all
# layers, and the south strip carries the chain from u_stage3 to u_stage4.
set_global_routing_layer_adjustment M2-M7 0.15
global_route -congestion_report_file $build_dir/5_1_congestion.rpt -verbose

# Repair on global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 15
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
set_case_analysis 0 [get_ports scan_en]

# Hold buffers on the chain inputs lengthen the functional budget paths from the scan_in ports,
# so setup is repaired once more behind them.
repair_timing -setup -setup_margin 15
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion.rpt
global_connect
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $build_dir/5_1_global.timing.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -digits 1 > $build_dir/5_1_global.hold.rpt
save_step 5_1_global

# Detailed route
detailed_route -output_drc $build_dir/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# Antennas
# The kit's LEF has no antenna rules, so this records an empty report.
check_antennas -report_file $build_dir/5_2_antenna.rpt

# Fill
# Plain fillers of every Vt, since each gap takes the implant of its neighbours. Decaps
# placed after routing can break the spacing to the wires beside them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Final database
# It is written before any extraction, which drops the router's patches.
save_step 5_route
write_verilog $build_dir/5_route.v

# Checks
flow_check_layout
report_design_area
