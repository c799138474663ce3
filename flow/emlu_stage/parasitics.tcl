# Parasitics and timing of the routed emlu_stage at SS and FF

source [file join [file dirname [info script]] .. lib.tcl]

set build_dir [flow_env FLOW_BUILD_DIR build/emlu_stage]
set_thread_count [flow_env FLOW_THREADS 6]

# Views
# OpenROAD reads the routed layout as DEF. The setup's wire values need a
# design that is already linked, so the views are read here instead.
foreach lef [flow_env LEF_FILES] { read_lef $lef }
set corners [flow_env FLOW_CORNERS]
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [flow_env LIBERTY_$corner] [flow_env MACRO_LIBERTY]] { read_liberty -corner $corner $lib }
}
read_def $build_dir/5_route.def
set ::clock_tree_built 1

# Extraction
# ASAP7 has one set of extraction rules, so every corner reads the same SPEF.
extract_parasitics -ext_model_file [file join [flow_env PLATFORM_DIR] rcx_patterns.rules]
write_spef $build_dir/5_route.spef
foreach corner $corners { read_spef -corner $corner $build_dir/5_route.spef }
flow_read_sdc [flow_env FLOW_SDC]

# Reports
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/5_route.timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/5_route.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/5_route.electrical.rpt
